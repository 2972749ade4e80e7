set level $::env(LEVEL)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/$level.tcl

# Settings files named in FLOW_SETTINGS (a level's late settings, a speed
# grade's, a trial's) change settings without touching the level's file.
proc source_settings {} {
  if {[info exists ::env(FLOW_SETTINGS)]} {
    foreach file $::env(FLOW_SETTINGS) {
      uplevel #0 [list source $file]
    }
  }
}
source_settings

proc read_libraries {} {
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
  set_dont_use $::env(DONT_USE)
}

proc set_wire_values {} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  # the kit leaves M8 and M9 without resistance
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

proc load_stage {db} {
  read_libraries
  read_db $::results/$db
  read_sdc $::env(SDC_FILE)
  set_wire_values
}

proc save_stage {name} {
  write_db $::results/$name.odb
  write_def $::results/$name.def
}

proc report_placed_timing {stage} {
  estimate_parasitics -placement
  set file $::reports/$stage.timing.txt
  tee -quiet -file $file {report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1}
  tee -quiet -append -file $file {report_checks -path_delay min -group_path_count 2 -digits 1}
  tee -quiet -append -file $file {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  set wns [sta::worst_slack -max]
  set tns [sta::total_negative_slack -max]
  set line [format "%-10s  worst slack %7.1f ps  tns %9.1f ps  utilization %5.1f%%" \
    $stage $wns $tns [utilization]]
  puts $line
  set out [open $::reports/$stage.summary.txt w]
  puts $out $line
  close $out
}

# cells, taps and macros over the core, as the sign-off counts it
proc utilization {} {
  set block [ord::get_db_block]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
      continue
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy]}]
  return [expr {100.0 * $area / $core_area}]
}

# instances of a master, in name order
proc instances_of {master_pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $master_pattern [[$inst getMaster] getName]]} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

# The placer keeps to the soft blockages of the repeater channels, but
# legalization and repair do not: move any other cell back into the column
# west of them before the next legalization.
proc clear_repeater_channels {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set moved 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isFixed] || [regexp {^(BUF|INV|TAPCELL)} [$master getName]]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach channel $::repeater_channels {
      lassign $channel x1 y1 x2 y2
      if {$x > $x1 * $dbu && $x < $x2 * $dbu && $y > $y1 * $dbu && $y < $y2 * $dbu} {
        $inst setLocation [expr {round($x1 * $dbu) - [$master getWidth] - $dbu}] [$box yMin]
        incr moved
      }
    }
  }
  if {$moved > 0} {
    puts "moved $moved cells out of the repeater channels"
  }
}
