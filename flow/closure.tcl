# clock tree: LVT buffers of the x12 class, estimated on M5, and the
# memories on buffers of their own
set clock_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_skew_limit 20
set clock_tree_options {}
set clock_ndr half
set memory_masters {fakeregfile_128x64 fakeram_256x64 fakeram7_64x28}
set macro_clock_buffer BUFx4f_ASAP7_75t_L
set memory_clock_levels 2
set clock_followers {}
set clock_delay_buffer BUFx4f_ASAP7_75t_L

# repair after the tree and after global routing
set setup_margin_late 10
set hold_margin_late 10
set repair_rounds 1

# routing: the kit's layers from M2 up, a quarter of every layer's
# capacity held back for the detailed router
set bottom_routing_layer M2
set routing_adjustment 0.25
set droute_iterations 64

# fill
set filler_cells {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L}

# The top's partitions are clocked through their own trees. axi_clk and clk
# are timed as one, so the short AXI tree is delayed to the mean arrival of clk.
if {$level eq "lec_top"} {
  set memory_masters {}
  set clock_followers {axi_clk clk}
  set repair_rounds 3
}

# options that only the team's router takes, from tools/
if {[info exists ::env(LAYOUT_HOOK)] && $::env(LAYOUT_HOOK) ne ""} {
  source $::env(LAYOUT_HOOK)
}

# the settings files win over these too
source_settings

# setup is repaired at the slow corner and hold at the fast one, so the
# stages after placement load both
proc load_corners {db {tree_built 1}} {
  # port budgets count from the tree's mean arrival once it stands
  set ::clock_tree_built $tree_built
  define_corners slow fast
  foreach lib $::env(LIB_FILES) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
  }
  apply_dont_use
  read_db $::results/$db
  read_sdc $::env(SDC_FILE)
  if {$tree_built} {
    set_propagated_clock [all_clocks]
  }
  set_wire_values
}

proc report_stage_timing {stage parasitics} {
  estimate_parasitics $parasitics
  report_corner_timing $stage
}

# worst setup at the slow corner, worst hold at the fast one, and the tree
proc report_corner_timing {stage} {
  set file $::reports/$stage.timing.txt
  tee -quiet -file $file {report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 1}
  tee -quiet -append -file $file {report_checks -path_delay min -corner fast -group_path_count 5 -digits 1}
  tee -quiet -append -file $file {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  tee -quiet -append -file $file {report_clock_skew -digits 1}
  tee -quiet -append -file $file {report_clock_skew -hold -digits 1}
  tee -quiet -append -file $file {report_clock_latency -digits 1}
  set setup [sta::worst_slack -max]
  set tns [sta::total_negative_slack -max]
  set hold [sta::worst_slack -min]
  set hold_tns [sta::total_negative_slack -min]
  set line [format "%-10s  setup %7.1f ps  tns %9.1f ps  hold %7.1f ps  tns %8.1f ps  utilization %5.1f%%" \
    $stage $setup $tns $hold $hold_tns [utilization]]
  puts $line
  set out [open $::reports/$stage.summary.txt w]
  puts $out $line
  close $out
}
