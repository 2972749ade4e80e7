# Times a routed level, as its sign-off run extracted it, at the period that
# CLOCK_PERIOD_PS gives, and lists every failing endpoint with what its path
# passes through, for flow/period_probe.py to sort by cause.
set level $::env(LEVEL)
set report $::env(REPORT)

foreach library $::env(LIB_FILES) {
  read_liberty $library
}
read_verilog $::env(NETLIST_FILE)
link_design $level
read_spef $::env(SPEF_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# one row an endpoint: slack, clocks, cell stages, memories and the first and
# last instance of the path
set rows {}
set side $::env(SIDE)
foreach path [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
  set stages 0
  set memories {}
  set instances {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {[llength $cell] == 0} {
      continue
    }
    incr stages
    set name [get_full_name $cell]
    lappend instances $name
    set reference [get_property $cell ref_name]
    if {[string match fake* $reference] || [string match lec_* $reference]} {
      lappend memories $name
    }
  }
  set start_clock [get_name [get_property $path startpoint_clock]]
  set end_clock [get_name [get_property $path endpoint_clock]]
  lappend rows [join [list [format %.2f [get_property $path slack]] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
    $start_clock $end_clock $stages [join $memories ,]] \t]
}

set out [open $report w]
puts $out [join {slack_ps startpoint endpoint start_clock end_clock stages macros} \t]
if {[llength $rows]} {
  puts $out [join $rows \n]
}
close $out
report_worst_slack -max -digits 2
report_tns -digits 2
puts "failing endpoints: [llength $rows]"
