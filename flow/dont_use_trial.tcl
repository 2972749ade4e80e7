# Run without make as the layout macro of tools/tools.mk runs a stage, with the
# layout tool of that file in place of ROUTER:
#   PLATFORM_DIR=$FLOW_HOME/platforms/asap7 LEF_FILES="TECH.lef CELLS.lef" REPORTS_DIR=DIR \
#   TRIAL_CELLS="NAND2xp5_ASAP7_75t_R AOI21xp5_ASAP7_75t_R" ROUTER -exit -no_splash -threads 4 flow/dont_use_trial.tcl

set reports $::env(REPORTS_DIR)
file mkdir $reports
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
set db [ord::get_db]
set cells $::env(TRIAL_CELLS)

# Every trial cell sits in four groups, between common cells, beside a copy of
# itself and beside the next trial cell. Each pass repeats the groups, starting
# on a row of the other orientation.
set flavour [lindex [split [lindex $cells 0] _] end]
foreach {name base} {inverter INVx1 nand NAND2x1 buffer BUFx2 flop DFFHQNx1} {
  set $name ${base}_ASAP7_75t_$flavour
}
set groups {}
foreach cell $cells next [concat [lrange $cells 1 end] [lrange $cells 0 0]] {
  lappend groups [list $inverter $cell $nand] [list $cell $cell] \
    [list $buffer $cell $next] [list $flop $cell $inverter]
}
set passes 4
set group_gap 2

foreach master [lsort -unique [concat {*}$groups]] {
  if {[$db findMaster $master] eq "NULL"} {
    error "no LEF view of $master"
  }
}

# die, rows and tracks
set chip [odb::dbChip_create $db]
set block [odb::dbBlock_create $chip dont_use_trial]
set dbu [$block getDbUnitsPerMicron]
initialize_floorplan -die_area {0 0 40.0 20.0} -core_area {1.08 1.08 38.92 18.92} -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M6

set rows {}
foreach row [$block getRows] {
  lappend rows [list {*}[$row getOrigin] [$row getOrient] [$row getSiteCount] [[$row getSite] getWidth]]
}
set rows [lsort -integer -index 1 $rows]

# Groups fill the rows in a snake, so that each instance lies next to the ones
# it is wired to, also across a row's end.
set plan {}
set row_index -1
for {set pass 0} {$pass < $passes} {incr pass} {
  incr row_index
  if {$row_index % 2 != $pass % 2} {
    incr row_index
  }
  set used 0
  set first_row $row_index
  foreach group $groups {
    set width 0
    foreach master $group {
      incr width [expr {[[$db findMaster $master] getWidth] / [lindex $rows 0 4]}]
    }
    if {$used + $width > [lindex $rows $row_index 3]} {
      incr row_index
      set used 0
    }
    if {$row_index >= [llength $rows]} {
      error "the trial needs more than [llength $rows] rows"
    }
    set forward [expr {($row_index - $first_row) % 2 == 0}]
    set placed {}
    foreach master $group {
      lappend placed [list $master $row_index $used]
      incr used [expr {[[$db findMaster $master] getWidth] / [lindex $rows 0 4]}]
    }
    incr used $group_gap
    if {$forward} {
      lappend plan {*}$placed
    } else {
      lappend plan {*}[lreverse $placed]
    }
  }
  lappend pass_rows [list $first_row $row_index]
}

# instances, placed from the plan
set instances {}
set count 0
foreach entry $plan {
  lassign $entry master row_index site
  lassign [lindex $rows $row_index] x y orient sites site_width
  set inst [odb::dbInst_create $block [$db findMaster $master] u[incr count]]
  $inst setOrient $orient
  $inst setLocation [expr {$x + $site * $site_width}] $y
  $inst setPlacementStatus PLACED
  lappend instances $inst
}

# Every input takes an output of one of the last few instances, the oldest
# one without a load first. Outputs left without a load and the first
# instance's inputs go to ports.
set reach 6
set open_outputs {}
set recent {}
set port_count 0
proc port_net {direction} {
  set name p[incr ::port_count]
  set net [odb::dbNet_create $::block $name]
  [odb::dbBTerm_create $net $name] setIoType $direction
  return $net
}
foreach inst $instances {
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      set net [odb::dbNet_create $block n[$inst getName]_[[$iterm getMTerm] getName]]
      $iterm connect $net
      lappend outputs $net
      continue
    }
    set net ""
    foreach candidate $open_outputs {
      if {[lsearch -exact $recent $candidate] >= 0} {
        set net $candidate
        break
      }
    }
    if {$net ne ""} {
      set open_outputs [lsearch -all -inline -not -exact $open_outputs $net]
    } elseif {[llength $recent] > 0} {
      set net [lindex $recent [expr {[incr turn] % [llength $recent]}]]
    } else {
      set net [port_net INPUT]
    }
    $iterm connect $net
  }
  lappend open_outputs {*}$outputs
  set recent [lrange [concat $recent $outputs] end-[expr {$reach - 1}] end]
}
foreach net $open_outputs {
  [odb::dbBTerm_create $net p[incr port_count]] setIoType OUTPUT
}
foreach net [$block getNets] {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    error "net [$net getName] has a single pin"
  }
}
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

# power grid as in the lane: rails on M1 and M2, straps on M5 and M6
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 2.70 -offset 0.936
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.40 -offset 2.70
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
pdngen
check_placement

# pin access, then the route
set access_failed [catch {pin_access} access_message]
if {$access_failed} {
  puts "pin access: $access_message"
}
global_route -congestion_report_file $reports/congestion.rpt
# every iteration's violations are kept, to show which cells the router
# struggles with even where the route ends clean
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter 64 -drc_report_iter_step 1 -verbose 1
set wiring_faults [check_wiring -verbose]
drt::check_drc -output_file $reports/check_drc.rpt
write_def $reports/trial.def

# access points of every pin, by instance
set starts {}
set ends {}
foreach inst $instances {
  set box [$inst getBBox]
  dict set starts [$box yMin],[$box xMin] [[$inst getMaster] getName]
  dict set ends [$box yMin],[$box xMax] [[$inst getMaster] getName]
}
proc neighbour {edges y x} {
  if {[dict exists $edges $y,$x]} {
    return [dict get $edges $y,$x]
  }
  return -
}
set out [open $reports/access.tsv w]
puts $out "instance\tmaster\torient\tleft\tright\tpin\taccess_points"
foreach inst $instances {
  set box [$inst getBBox]
  set left [neighbour $ends [$box yMin] [$box xMin]]
  set right [neighbour $starts [$box yMin] [$box xMax]]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    puts $out [join [list [$inst getName] [[$inst getMaster] getName] [$inst getOrient] $left $right \
      [[$iterm getMTerm] getName] [llength [$iterm getAccessPoints]]] \t]
  }
}
close $out

# violations by the instances they touch
proc read_violations {file} {
  set violations {}
  if {![file exists $file]} {
    return $violations
  }
  set reader [open $file]
  set text [read $reader]
  close $reader
  set pattern {violation type: ([^\n]*)\n[^\n]*\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)}
  set found [regexp -all -inline $pattern $text]
  if {[llength $found] / 7 != [regsub -all {violation type:} $text {} -]} {
    error "$file holds violations that the trial cannot read"
  }
  foreach {match rule x1 y1 x2 y2 layer} $found {
    lappend violations [list $rule $layer $x1 $y1 $x2 $y2]
  }
  return $violations
}
proc touched_masters {violations} {
  set touched {}
  foreach violation $violations {
    lassign $violation rule layer x1 y1 x2 y2
    foreach inst $::instances {
      set box [$inst getBBox]
      if {[$box xMin] <= $x2 * $::dbu && [$box xMax] >= $x1 * $::dbu &&
          [$box yMin] <= $y2 * $::dbu && [$box yMax] >= $y1 * $::dbu} {
        dict incr touched [[$inst getMaster] getName]
      }
    }
  }
  return $touched
}
set early [touched_masters [read_violations $reports/route_drc.rpt-1.rpt]]
set final_violations [concat [read_violations $reports/route_drc.rpt] [read_violations $reports/check_drc.rpt]]
set final [touched_masters $final_violations]

# one line a cell: instances, orientations, the fewest access points of any
# pin, violations after the second iteration and at the end
set summary {}
set reader [open $reports/access.tsv]
gets $reader
while {[gets $reader line] >= 0} {
  lassign [split $line \t] name master orient left right pin points
  dict set summary $master instances $name 1
  dict set summary $master orients $orient 1
  if {![dict exists $summary $master fewest] || $points < [dict get $summary $master fewest]} {
    dict set summary $master fewest $points
    dict set summary $master fewest_pin $pin
  }
  if {$points == 0} {
    dict set summary $master no_access $pin 1
  }
}
close $reader
set faults {}
set out [open $reports/cells.tsv w]
puts $out "cell\tinstances\torients\tfewest_access_points\tpin\tpins_without_access\tviolations_iteration_1\tviolations_final\tresult"
foreach master $cells {
  set record [dict get $summary $master]
  set no_access [expr {[dict exists $record no_access] ? [join [dict keys [dict get $record no_access]] ,] : "-"}]
  set early_count [expr {[dict exists $early $master] ? [dict get $early $master] : 0}]
  set final_count [expr {[dict exists $final $master] ? [dict get $final $master] : 0}]
  set result [expr {$no_access eq "-" && $final_count == 0 ? "clean" : "FAIL"}]
  if {$result ne "clean"} {
    lappend faults $master
  }
  puts $out [join [list $master [dict size [dict get $record instances]] [join [lsort [dict keys [dict get $record orients]]] ,] \
    [dict get $record fewest] [dict get $record fewest_pin] $no_access $early_count $final_count $result] \t]
}
close $out

puts "trial: [llength $instances] instances, [llength [$block getNets]] nets, [llength $final_violations] violations at the end, wiring faults $wiring_faults"
if {$access_failed || $wiring_faults > 0 || [llength $final_violations] > 0 || [llength $faults] > 0} {
  error "trial failed: pin access failed $access_failed, wiring faults $wiring_faults, cells [join $faults { }]"
}
