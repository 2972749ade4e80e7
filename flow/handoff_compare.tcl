set arcs_file $::env(ARCS)
set report_file $::env(REPORT)

# port arcs of the top's timing view: port, direction, check, clock
set arcs {}
set handle [open $arcs_file]
gets $handle
while {[gets $handle line] >= 0} {
  lappend arcs [split $line \t]
}
close $handle

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}

if {[info exists ::env(MODEL)]} {
  # the view as the chip reads it: one instance of it under a wrapper that
  # has the top's ports
  read_liberty $::env(MODEL)
  set netlist [open $::env(PORTS_NETLIST)]
  set declarations {}
  set names {}
  set inside 0
  while {[gets $netlist line] >= 0} {
    if {[regexp {^module lec_top\M} $line]} {
      set inside 1
    } elseif {$inside && [regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s*)?([A-Za-z_]\w*)\s*;} $line -> direction range name]} {
      lappend declarations " $direction $range$name;"
      lappend names $name
    } elseif {$inside && [regexp {^endmodule} $line]} {
      break
    }
  }
  close $netlist
  if {![llength $names]} {
    puts "ERROR no ports of lec_top in $::env(PORTS_NETLIST)"
    exit 1
  }
  set wrapper [file join [file dirname $report_file] lec_top_model_[file rootname [file tail $report_file]].v]
  set out [open $wrapper w]
  puts $out "module lec_top_model ([join $names {, }]);"
  puts $out [join $declarations \n]
  puts $out " lec_top u_top ([join [lmap name $names {format ".%s(%s)" $name $name}] {, }]);"
  puts $out "endmodule"
  close $out
  read_verilog $wrapper
  link_design lec_top_model
} else {
  # the top and the partitions' routed netlists, each partition instance with
  # the parasitics of its cell
  foreach netlist $::env(NETLIST_FILES) {
    read_verilog $netlist
  }
  link_design lec_top
  dict for {cell file} $::env(PARASITICS) {
    if {$cell eq "lec_top"} {
      read_spef $file
      continue
    }
    set instances [get_cells -quiet -filter "ref_name == $cell" *]
    if {![llength $instances]} {
      puts "ERROR no instance of $cell in lec_top"
      exit 1
    }
    foreach instance $instances {
      read_spef -path [get_full_name $instance] $file
    }
  }

  # a driver whose net reaches no other pin has no wire to extract
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  set bare {}
  foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
    if {[llength $net] && [llength [get_pins -of_objects $net]] > 1} {
      lappend bare [get_full_name $net]
    }
  }
  if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    puts "ERROR cannot read the parasitic annotation report"
    exit 1
  }
  if {[llength $bare] || $partial > 0} {
    puts "ERROR [llength $bare] nets with loads have no parasitics ([lrange $bare 0 9]), $partial drivers partly"
    exit 1
  }
}

# The top's constraints without the clock drivers, as the view was written.
# The port budgets count from the ideal clock edge in both sessions, because
# the view has no registers to take a mean clock arrival from.
set ::lec_clock_driver 0
set ::clock_tree_built 0
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# memories by 10%, as the partitions' constraints and views have them
if {![info exists ::env(MODEL)]} {
  set typical_only [get_lib_cells -quiet {*/fakeregfile_128x64 */fakeram_256x64 */fakeram7_64x28}]
  set_timing_derate -early 0.90 -cell_delay $typical_only
  set_timing_derate -late 1.10 -cell_delay $typical_only
}

# Every port of an arc gets a zero external delay on the arc's clock. It is
# added to the budgets of the constraints, so that ports without a budget
# (scan_en) are timed too. Both sessions get the same, so the slacks differ
# only by the view.
set delayed {}
foreach arc $arcs {
  lassign $arc port direction check clock
  if {[dict exists $delayed $port,$clock]} continue
  dict set delayed $port,$clock 1
  if {$direction eq "input"} {
    set_input_delay 0 -clock $clock -add_delay [get_ports $port]
  } else {
    set_output_delay 0 -clock $clock -add_delay [get_ports $port]
  }
}

# worst slack of each arc, and whether a max-delay exception binds it
set out [open $report_file w]
puts $out "port\tdirection\tcheck\tclock\tslack_ps\tbound_by"
foreach arc $arcs {
  lassign $arc port direction check clock
  set side [expr {$check in {setup late} ? "max" : "min"}]
  if {$direction eq "input"} {
    set paths [find_timing_paths -from [get_ports $port] -to [get_clocks $clock] -path_delay $side -group_path_count 1]
  } else {
    set paths [find_timing_paths -from [get_clocks $clock] -to [get_ports $port] -path_delay $side -group_path_count 1]
  }
  set worst ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set bound [expr {[$path is_path_delay] ? "max_delay" : "check"}]
    }
  }
  if {$worst ne ""} {
    puts $out [join [list $port $direction $check $clock [format %.2f $worst] $bound] \t]
  }
}
close $out
