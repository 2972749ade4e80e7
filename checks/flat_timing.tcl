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
set reference_file $::env(REFERENCE)
set clock_file [file rootname $report_file]_clock.tsv
set ports_file [file rootname $report_file]_ports.tsv
set failing_file [file rootname $report_file]_failing.tsv
file delete $clock_file $ports_file $failing_file
set missing {}
foreach file [concat $libraries $netlists [dict values $parasitics] $sdc_file $reference_file] {
  if {![file readable $file]} { lappend missing $file }
}
note "flat timing of lec_top, mode $mode, corner $corner"
foreach file $netlists { note "netlist    $file" }
dict for {instance file} $parasitics { note "parasitics $instance $file" }
note "constraints $sdc_file"
note "reference  $reference_file"
if {[llength $missing]} {
  foreach file $missing { fail "missing input $file" }
  finish
}

foreach library $libraries { read_liberty $library }
foreach netlist $netlists { read_verilog $netlist }
link_design lec_top
if {[info exists ::env(TIMING_HOOK)] && $::env(TIMING_HOOK) ne ""} {
  source $::env(TIMING_HOOK)
}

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

# the top's own mean clock arrival, the same in every mode
set means [dict create]
set handle [open $reference_file]
foreach line [split [read $handle] \n] {
  if {[string trim $line] eq ""} continue
  lassign [split $line \t] line_mode line_corner clock mean signoff_mean difference register
  if {$line_corner ne $corner} continue
  if {![string is double -strict $mean]} {
    fail "cannot read the reference line '$line'"
    continue
  }
  if {[dict exists $means $clock] && abs([dict get $means $clock] - $mean) > 0.001} {
    fail "the mean arrival of $clock differs between modes: [dict get $means $clock] and $mean ps"
  }
  dict set means $clock $mean
  note [format "mean arrival of %s at the top's registers, %s session: %.3f ps (sign-off %s ps), nearest register %s" \
    $clock $line_mode $mean $signoff_mean $register]
}
close $handle
if {![dict size $means]} {
  fail "no mean arrival for corner $corner in $reference_file"
  finish
}

# constraints on the built tree, port budgets against the mean
set ::clock_tree_built 1
source [file join [file dirname [info script]] flat_timing port_budgets.tcl]
::port_budgets::install $means
set sdc_failed [catch {read_sdc $sdc_file} message]
::port_budgets::remove
if {$sdc_failed} {
  fail "cannot read $sdc_file: $message"
  finish
}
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
dict for {clock count} $::port_budgets::applied {
  note [format "port budgets of %s: %d commands, counted from %.3f ps instead of the clock arrival at %s" \
    $clock $count [dict get $means $clock] [dict get $::port_budgets::displaced $clock]]
}
if {![dict size $::port_budgets::applied]} {
  fail "no port delay of $sdc_file is given against a reference register"
}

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

# worst endpoint slack by the levels that a path joins, and every failing
# endpoint in a table beside the report
set failing_rows {}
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
    if {$slack < 0} {
      lappend failing [list $slack $start $end]
      lappend failing_rows [join [list $word [format %.2f $slack] $from $start $to $end] \t]
    }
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

set out [open $failing_file w]
puts $out [join {check slack_ps start_level startpoint end_level endpoint} \t]
if {[llength $failing_rows]} {
  puts $out [join $failing_rows \n]
}
close $out

# clocks at every register, no loops. The spare flops of the grade's
# revision have their clock pins tied low by a tie cell and are unclocked by
# design; each such pin is taken only if its net's driver is a TIELO cell.
proc spare_clock_tied {name} {
  if {![regexp {^(.*/)?spare_c\d+_\w+/CLK$} $name]} { return 0 }
  if {[catch {
    set net [get_nets -of_objects [get_pins $name]]
    set drivers {}
    foreach pin [get_pins -of_objects $net -filter "direction == output"] {
      lappend drivers [get_property [get_cells -of_objects $pin] ref_name]
    }
  }]} { return 0 }
  return [expr {[llength $drivers] == 1 && [string match TIELO* [lindex $drivers 0]]}]
}
set text [string trim [captured {check_setup -verbose -no_clock -generated_clocks -loops}]]
set spare_pins {}
set other {}
foreach line [split $text \n] {
  set line [string trim $line]
  if {$line eq "" || [regexp {^Warning: There (are|is) \d+ unclocked register/latch pins?\.$} $line]} { continue }
  if {[spare_clock_tied $line]} { lappend spare_pins $line } else { lappend other $line }
}
if {[llength $other]} {
  fail "clock or loop warnings"
  foreach line [lrange $other 0 19] { note "  $line" }
}
if {[llength $spare_pins]} {
  note "unclocked by design: [llength $spare_pins] spare flops' clock pins, each tied by a TIELO cell"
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

# port paths, each port's worst with the register at its other end
set port_rows {}
set port_worst [dict create]
foreach port [concat [all_inputs] [all_outputs]] {
  if {[llength [get_property $port clocks]]} continue
  set direction [get_property $port direction]
  set row [list [get_full_name $port] $direction]
  foreach side {max min} word {setup hold} {
    set found [expr {$direction eq "input" ? [list -from $port] : [list -to $port]}]
    set slack INF
    set register -
    foreach path [find_timing_paths {*}$found -path_delay $side -group_path_count 1] {
      set path_slack [get_property $path slack]
      if {$slack eq "INF" || $path_slack < $slack} {
        set slack $path_slack
        set other [get_property $path [expr {$direction eq "input" ? "endpoint" : "startpoint"}]]
        set register [get_full_name $other]
      }
    }
    if {$slack ne "INF"} {
      set slack [format %.2f $slack]
      set key "$direction $word"
      if {![dict exists $port_worst $key] || $slack < [lindex [dict get $port_worst $key] 0]} {
        dict set port_worst $key [list $slack [get_full_name $port] $register]
      }
    }
    lappend row $slack $register
  }
  lappend port_rows [join $row \t]
}
set out [open $ports_file w]
puts $out [join {port direction setup_slack_ps setup_register hold_slack_ps hold_register} \t]
puts $out [join $port_rows \n]
close $out
note ""
note "worst port paths (ps, port, register at the other end), all ports in [file tail $ports_file]"
foreach key {"input setup" "output setup" "input hold" "output hold"} {
  if {![dict exists $port_worst $key]} {
    fail "no constrained $key path"
    continue
  }
  lassign [dict get $port_worst $key] slack port register
  note [format "  %-13s %9.2f  %s  %s" $key $slack $port $register]
}

# clock arrival at every register, midway between early and late as the
# constraints count it, and the slew there
set faults_before [llength $failures]
set levels {top u_density u_lane0 u_lane1 u_lane2 u_lane3}
set registers [dict create]
set unread {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach edge {rise fall} mark {^ v} time [$clock waveform] {
    set head "($name $mark) "
    foreach pin [all_registers -${edge}_clock $name -edge_triggered -clock_pins] {
      set cell [get_property $pin instance]
      if {[get_property $cell is_macro] || [get_property $cell is_memory] || [get_property $cell is_clock_gate]} continue
      set text [captured [list report_arrival -digits 4 $pin]]
      set latency ""
      foreach line [split $text \n] {
        if {[string first $head [string trim $line]] != 0} continue
        foreach transition [regexp -all -inline {[rf] \S+:\S+} $line] {
          if {[scan [lindex $transition 1] %f:%f early late] == 2} {
            set latency [expr {($early + $late) / 2 - [sta::time_sta_ui $time]}]
            break
          }
        }
      }
      set slew [get_property $pin slew_max]
      if {$latency eq "" || ![string is double -strict $slew]} {
        lappend unread [get_full_name $pin]
        continue
      }
      dict set registers [get_full_name $cell] [list [level_of [get_full_name $pin]] $name $latency $slew [get_full_name $pin]]
    }
  }
}
if {[llength $unread]} {
  fail "no clock arrival or slew at [llength $unread] register clock pins: [lrange $unread 0 9]"
}

proc spread {values} {
  set sorted [lsort -real $values]
  list [llength $values] [lindex $sorted 0] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $sorted end]
}

proc arrivals {names level clock} {
  global registers
  set latencies {}
  foreach register $names {
    if {![dict exists $registers $register]} continue
    lassign [dict get $registers $register] register_level register_clock latency
    if {$register_level eq $level && $register_clock eq $clock} { lappend latencies $latency }
  }
  return $latencies
}

set clock_rows {}
proc figure {level clock name value} {
  global clock_rows mode corner
  lappend clock_rows [join [list $mode $corner $level $clock $name $value] \t]
}

note ""
note "clock insertion delay at register clock pins (ps, from the clock port, midway between early and late)"
note [format "  %-10s %-8s %9s %9s %9s %9s %11s" level clock registers min mean max "worst slew"]
set worst_slew {0 -}
foreach level $levels {
  foreach clock [lmap clock [all_clocks] {get_name $clock}] {
    set latencies {}
    set slews {}
    dict for {register values} $registers {
      lassign $values register_level register_clock latency slew pin
      if {$register_level ne $level || $register_clock ne $clock} continue
      lappend latencies $latency
      lappend slews $slew
      if {$slew > [lindex $worst_slew 0]} { set worst_slew [list $slew $pin] }
    }
    if {![llength $latencies]} continue
    lassign [spread $latencies] count least mean most
    set slew [tcl::mathfunc::max {*}$slews]
    note [format "  %-10s %-8s %9d %9.2f %9.2f %9.2f %11.2f" $level $clock $count $least $mean $most $slew]
    figure $level $clock registers $count
    figure $level $clock insertion_min_ps [format %.2f $least]
    figure $level $clock insertion_mean_ps [format %.2f $mean]
    figure $level $clock insertion_max_ps [format %.2f $most]
    figure $level $clock clock_slew_max_ps [format %.2f $slew]
  }
}
foreach level $levels {
  if {![llength [lsearch -all -index 0 [dict values $registers] $level]]} { fail "no register of $level has a clock arrival" }
}
note [format "worst clock slew at a register clock pin: %.2f ps at %s" {*}$worst_slew]
dict for {clock mean} $means {
  set latencies [arrivals [dict keys $registers] top $clock]
  if {![llength $latencies]} continue
  set flat_mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
  note [format "mean arrival of %s at the top's registers here: %.3f ps, %+.3f ps from the port budgets' reference" \
    $clock $flat_mean [expr {$flat_mean - $mean}]]
  figure top $clock port_budget_reference_ps [format %.3f $mean]
}
figure all * clock_slew_max_ps [format %.2f [lindex $worst_slew 0]]

# registers right at the ports: a D input that a port reaches through logic
# alone, or an output that reaches a port so
proc port_registers {pins} {
  set inputs {}
  set outputs {}
  foreach pin $pins {
    if {[get_property $pin direction] eq "input" && ![llength [get_property $pin clocks]]} { lappend inputs $pin }
    if {[get_property $pin direction] eq "output"} { lappend outputs $pin }
  }
  set found {}
  if {[llength $inputs]} {
    foreach pin [get_fanout -from $inputs -endpoints_only -trace_arcs all] {
      if {[get_property $pin name] eq "D"} { lappend found [get_full_name [get_property $pin instance]] }
    }
  }
  if {[llength $outputs]} {
    foreach pin [get_fanin -to $outputs -startpoints_only -trace_arcs all] {
      if {[get_property $pin is_register_clock]} { lappend found [get_full_name [get_property $pin instance]] }
    }
  }
  lsort -unique $found
}

note ""
note "skew between the top's port registers and the partitions' boundary registers (ps, boundary less top)"
note [format "  %-22s %-8s %9s %9s %9s %9s %9s %9s" registers clock count min mean max "of means" largest]
set top_ports [port_registers [concat [all_inputs] [all_outputs]]]
set largest_skew 0
foreach clock [lmap clock [all_clocks] {get_name $clock}] {
  set top [arrivals $top_ports top $clock]
  if {![llength $top]} {
    fail "no port register of the top on $clock"
    continue
  }
  lassign [spread $top] count top_least top_mean top_most
  note [format "  %-22s %-8s %9d %9.2f %9.2f %9.2f" "top port registers" $clock $count $top_least $top_mean $top_most]
  figure top $clock port_registers $count
  figure top $clock port_insertion_min_ps [format %.2f $top_least]
  figure top $clock port_insertion_mean_ps [format %.2f $top_mean]
  figure top $clock port_insertion_max_ps [format %.2f $top_most]
  foreach level [lrange $levels 1 end] {
    set boundary [arrivals [port_registers [get_pins $level/*]] $level $clock]
    if {![llength $boundary]} {
      if {[llength [arrivals [dict keys $registers] $level $clock]]} { fail "no boundary register of $level on $clock" }
      continue
    }
    lassign [spread $boundary] count least mean most
    set of_means [expr {$mean - $top_mean}]
    set largest [expr {max(abs($most - $top_least), abs($top_most - $least))}]
    set largest_skew [expr {max($largest_skew, $largest)}]
    note [format "  %-22s %-8s %9d %9.2f %9.2f %9.2f %+9.2f %9.2f" "$level boundary" $clock $count $least $mean $most $of_means $largest]
    figure $level $clock boundary_registers $count
    figure $level $clock boundary_insertion_min_ps [format %.2f $least]
    figure $level $clock boundary_insertion_mean_ps [format %.2f $mean]
    figure $level $clock boundary_insertion_max_ps [format %.2f $most]
    figure $level $clock skew_of_means_ps [format %.2f $of_means]
    figure $level $clock largest_skew_ps [format %.2f $largest]
  }
}
figure all * largest_skew_ps [format %.2f $largest_skew]

if {[llength $failures] > $faults_before} {
  note "clock figures incomplete, [file tail $clock_file] not written"
} else {
  set out [open $clock_file w]
  puts $out [join {mode corner level clock figure value} \t]
  puts $out [join $clock_rows \n]
  close $out
  note "figures in [file tail $clock_file]"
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
