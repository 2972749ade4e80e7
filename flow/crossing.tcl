set corner $::env(CORNER)
set report_file $::env(REPORT)

foreach file [concat $::env(LIB_FILES) $::env(NETLIST_FILE) $::env(SPEF_FILE) $::env(SDC_FILE)] {
  if {![file readable $file]} {
    puts "FAIL crossing $corner: missing input $file"
    exit 1
  }
}

# the top as its sign-off session sees it, partitions by their timing views
foreach library $::env(LIB_FILES) {
  read_liberty $library
}
read_verilog $::env(NETLIST_FILE)
link_design lec_top
read_spef $::env(SPEF_FILE)
if {[info exists ::env(TIMING_HOOK)] && $::env(TIMING_HOOK) ne ""} {
  source $::env(TIMING_HOOK)
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# worst register-to-register path of one direction and side, as slack, start
# and end; paths from and to ports keep their external delays on the moved
# clock and are left out
proc worst {from to side} {
  set paths [find_timing_paths -from [all_registers -clock $from -clock_pins] \
    -to [all_registers -clock $to -data_pins] -path_delay $side -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    puts "FAIL crossing $::corner: no path from $from to $to"
    exit 1
  }
  set path [lindex $paths 0]
  return [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}

# An offset of the axi_clk port against clk moves every crossing path's slack
# by the offset, one way or the other, so the offset is applied too and the
# slacks are taken again.
set out [open $report_file w]
puts $out "corner\toffset_ps\tfrom\tto\tside\tslack_ps\tstartpoint\tendpoint"
foreach offset $::env(OFFSETS) {
  set_clock_latency -source $offset [get_clocks axi_clk]
  foreach {from to} {clk axi_clk axi_clk clk} {
    foreach side {max min} {
      lassign [worst $from $to $side] slack start end
      puts $out [join [list $corner $offset $from $to [expr {$side eq "max" ? "setup" : "hold"}] \
        [format %.1f $slack] $start $end] \t]
    }
  }
}
close $out
puts "crossing $corner: [file normalize $report_file]"
