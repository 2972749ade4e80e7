set report_file $::env(REPORT)
set mode $::env(MODE)
set corner $::env(CORNER)
set lines {}
set failures {}

proc note {args} {
  global lines
  lappend lines [join $args]
}

proc fail {reason} {
  global failures
  lappend failures $reason
  note "FAIL  $reason"
}

proc finish {} {
  global lines failures report_file mode corner
  if {[llength $failures]} {
    note "FAIL flat timing $mode $corner: [llength $failures] faults"
  } else {
    note "PASS flat timing $mode $corner"
  }
  file mkdir [file dirname $report_file]
  set out [open $report_file w]
  puts $out [join $lines \n]
  close $out
  puts [lindex $lines end]
  exit [expr {[llength $failures] ? 1 : 0}]
}

proc captured {command} {
  with_output_to_variable text $command
  return $text
}

# the level of a pin by its first name part
proc level_of {name} {
  if {[regexp {^(u_lane[0-3]|u_density)/} $name -> instance]} { return $instance }
  return top
}

# inputs
set netlists $::env(NETLIST_FILES)
set parasitics $::env(PARASITICS)
set libraries $::env(LIB_FILES)
set sdc_file $::env(SDC_FILE)
set missing {}
foreach file [concat $libraries $netlists [dict values $parasitics] $sdc_file] {
  if {![file readable $file]} { lappend missing $file }
}
note "flat timing of lec_top, mode $mode, corner $corner"
foreach file $netlists { note "netlist    $file" }
dict for {instance file} $parasitics { note "parasitics $instance $file" }
note "constraints $sdc_file"
if {[llength $missing]} {
  foreach file $missing { fail "missing input $file" }
  finish
}

foreach library $libraries { read_liberty $library }
foreach netlist $netlists { read_verilog $netlist }
link_design lec_top

# link check
set resolved [dict create]
set connected [dict create]
set bare [dict create]
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} continue
  set reference [get_property $cell ref_name]
  if {![dict exists $resolved $reference]} {
    dict set resolved $reference [expr {[llength [get_lib_cells -quiet */$reference]] > 0}]
  }
  if {[dict get $resolved $reference]} continue
  if {[llength [get_pins -quiet -of_objects $cell]]} {
    dict incr connected $reference
  } else {
    dict incr bare $reference
  }
}
dict for {reference count} $connected { fail "link: $count instances of $reference have no timing view" }
dict for {reference count} $bare { note "physical only, no signal pins: $count instances of $reference" }

# parasitics, the partitions' at their instances
dict for {instance file} $parasitics {
  if {$instance eq "top"} {
    read_spef $file
  } else {
    read_spef -path $instance $file
  }
}

# a driver whose net reaches no other pin has no wire to extract
set annotation [split [captured {report_parasitic_annotation -report_unannotated}] \n]
set found [lsearch -all -inline -regexp $annotation {^Found \d+ }]
if {[llength $found] != 2
    || ![regexp {^Found (\d+) unannotated drivers} [lindex $found 0] -> unannotated]
    || ![regexp {^Found (\d+) partially unannotated drivers} [lindex $found 1] -> partial]} {
  fail "cannot read the parasitic annotation report"
} else {
  set dangling 0
  set bare_nets {}
  foreach line $annotation {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
    if {[llength $net] && [llength [get_pins -of_objects $net]] > 1} {
      lappend bare_nets [get_full_name $net]
    } else {
      incr dangling
    }
  }
  note "drivers without parasitics: $unannotated, of which $dangling drive no other pin; partly annotated: $partial"
  if {[llength $bare_nets]} {
    fail "[llength $bare_nets] nets with loads have no parasitics: [lrange $bare_nets 0 9]"
  }
  if {$partial > 0} { fail "$partial drivers are partly annotated" }
}

# constraints on the built tree
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# derate the memories by 10% as the partitions' constraints do, because they have
# a typical view only and the top's constraints leave them at the 5% of every cell
set typical_only [get_lib_cells -quiet {*/fakeregfile_128x64 */fakeram_256x64 */fakeram7_64x28}]
if {[llength $typical_only]} {
  set_timing_derate -early 0.90 -cell_delay $typical_only
  set_timing_derate -late 1.10 -cell_delay $typical_only
}
set memories [get_cells -quiet -hierarchical -filter "ref_name =~ fake*"]
note "memories with a typical view only: [llength $memories]; paths through them are estimates"

# slack
foreach side {max min} {
  set text [captured [list report_worst_slack -$side -digits 2]]
  if {![regexp {worst slack (?:max |min )?\s*(-?[\d.]+|INF)} $text -> worst_slack($side)]} {
    fail "cannot read report_worst_slack -$side: [string trim $text]"
    set worst_slack($side) INF
  }
  set text [captured [list report_tns -$side -digits 2]]
  if {![regexp {tns (?:max |min )?\s*(-?[\d.]+)} $text -> total_negative($side)]} {
    fail "cannot read report_tns -$side: [string trim $text]"
    set total_negative($side) 0
  }
}
note ""
note "worst setup slack $worst_slack(max) ps, TNS $total_negative(max) ps"
note "worst hold slack  $worst_slack(min) ps, TNS $total_negative(min) ps"
foreach side {max min} word {setup hold} {
  if {$worst_slack($side) eq "INF"} {
    fail "no constrained $word path"
  } elseif {$worst_slack($side) < 0} {
    fail "negative $word slack $worst_slack($side) ps"
  }
}

# worst endpoint slack by the levels that a path joins
foreach side {max min} word {setup hold} {
  set worst [dict create]
  set failing {}
  foreach path [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1] {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set from [level_of $start]
    set to [level_of $end]
    set key [expr {$from eq $to ? $from : "$from -> $to"}]
    set slack [get_property $path slack]
    if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
      dict set worst $key [list $slack $start $end]
    }
    if {$slack < 0} { lappend failing [list $slack $start $end] }
  }
  note ""
  note "worst $word slack by levels (ps, start, end)"
  foreach key [lsort [dict keys $worst]] {
    lassign [dict get $worst $key] slack start end
    note [format "  %-24s %9.2f  %s  %s" $key $slack $start $end]
  }
  if {[llength $failing]} {
    note "failing $word endpoints: [llength $failing], worst 20"
    foreach item [lrange [lsort -real -index 0 $failing] 0 19] {
      lassign $item slack start end
      note [format "  %9.2f  %-10s %s  ->  %-10s %s" $slack [level_of $start] $start [level_of $end] $end]
    }
  }
}

# clocks at every register, no loops
set text [string trim [captured {check_setup -verbose -no_clock -generated_clocks -loops}]]
if {$text ne ""} {
  fail "clock or loop warnings"
  foreach line [lrange [split $text \n] 0 19] { note "  $line" }
}

# unconstrained endpoints
set text [captured {check_setup -verbose -unconstrained_endpoints}]
set unconstrained {}
set reading 0
foreach line [split $text \n] {
  if {[regexp {unconstrained endpoint} $line]} { set reading 1; continue }
  if {$reading && [regexp {^\s+(\S+)\s*$} $line -> pin]} { lappend unconstrained $pin }
}
if {[regexp {(\d+) unconstrained endpoints?} $text -> count] && $count != [llength $unconstrained]} {
  fail "check_setup counts $count unconstrained endpoints but lists [llength $unconstrained]"
}
set explained [dict create]
set reasons_file $::env(UNCONSTRAINED)
set handle [open $reasons_file]
foreach line [split [read $handle] \n] {
  if {[string trim $line] eq "" || [string index $line 0] eq "#"} continue
  lassign [split $line \t] line_mode pattern reason
  if {$line_mode eq $mode || $line_mode eq "*"} { dict set explained $pattern $reason }
}
close $handle
set unexplained {}
set counted [dict create]
foreach pin $unconstrained {
  set matched ""
  dict for {pattern reason} $explained {
    if {[string match $pattern $pin]} { set matched $pattern; break }
  }
  if {$matched eq ""} { lappend unexplained $pin } else { dict incr counted $matched }
}
note ""
note "unconstrained endpoints: [llength $unconstrained]"
dict for {pattern count} $counted { note "  $count at $pattern: [dict get $explained $pattern]" }
if {[llength $unexplained]} {
  fail "[llength $unexplained] unconstrained endpoints without a reason"
  foreach pin [lrange $unexplained 0 19] { note "  $pin" }
}

# worst paths
foreach side {max min} word {setup hold} {
  set worst_path [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
  note ""
  if {$worst_path eq ""} {
    note "no $word path"
    continue
  }
  set end [get_property $worst_path endpoint]
  set text [captured [list report_checks -path_delay $side -to $end -format full -digits 2]]
  set excerpt [split [string trim $text] \n]
  note "worst $word path"
  foreach line [lrange $excerpt 0 59] { note $line }
  if {[llength $excerpt] > 60} { note "  ... [expr {[llength $excerpt] - 60}] more lines" }
}

note ""
finish
