set level $::env(LEVEL)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set flow_dir [file dirname [file normalize [info script]]]

# cells that no layout step may choose
set dont_use_cells $::env(DONT_USE)
set dont_use_exceptions {}
# cells that only hold repair may choose, such as the kit's delay cells,
# which the resizer would otherwise take as its smallest buffers
set hold_only_cells {}
# the checkpoints that detailed placement and the finishing stage start from
set place_input 5_gpl.odb
set finish_input 8_route.odb
# cells that only setup repair may choose, such as a speed grade's SLVT;
# buffer insertion, electrical and hold repair keep to the rest
set setup_only_cells {}
# the port buffer, or none for the smallest strongest buffer
set port_buffer_cell {}
# a delay cell for the input buffers of port registers, or none, and the
# setup slack that a port ahead of logic must have to take it too
set port_delay_cell {}
set port_delay_setup_room {}
set port_delay_fanout 4
# scan chains stitched by clock gate first, then by place
set scan_by_gate 0
# setup slack that hold repair on the extracted routes leaves, or none
set hold_setup_margin {}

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

proc apply_dont_use {} {
  set_dont_use $::dont_use_cells
  if {[llength $::dont_use_exceptions]} {
    unset_dont_use $::dont_use_exceptions
  }
}

proc repair_hold {args} {
  if {[llength $::hold_only_cells]} {
    unset_dont_use $::hold_only_cells
  }
  repair_timing -hold {*}$args
  if {[llength $::hold_only_cells]} {
    set_dont_use $::hold_only_cells
  }
}

proc read_libraries {} {
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
  apply_dont_use
}

proc hold_back_setup_cells {} {
  if {[llength $::setup_only_cells]} {
    set_dont_use $::setup_only_cells
  }
}

proc release_setup_cells {} {
  if {[llength $::setup_only_cells]} {
    unset_dont_use $::setup_only_cells
    # the kit's own bars stay
    apply_dont_use
  }
}

# The input buffer of a port register, or of a scan chain's first flop,
# becomes a delay cell. The input's minimum delay counts from the mean clock
# arrival and these registers are clocked later, so each such path needs
# hold delay, which the buffer that the port needs anyway can carry.
proc delay_port_buffers {} {
  if {$::port_delay_cell eq ""} {
    return
  }
  set master [[ord::get_db] findMaster $::port_delay_cell]
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match input* [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    set registers 1
    set blocks 0
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] eq $inst} {
        continue
      }
      set load [[$iterm getInst] getMaster]
      if {![regexp {^(DFF|SDF)} [$load getName]] || [[$iterm getMTerm] getName] ni {D SI}} {
        set registers 0
      }
      incr blocks [$load isBlock]
    }
    if {[llength [$net getBTerms]] > 0} {
      continue
    }
    if {$registers} {
      $inst swapMaster $master
      incr count
    } elseif {$::port_delay_setup_room ne "" && !$blocks && [llength [$net getITerms]] <= $::port_delay_fanout + 1} {
      lappend others $inst
    }
  }
  puts "port buffers: $count input buffers of port registers are $::port_delay_cell"

  # A port that reaches its registers through a little logic takes the
  # delay cell too where its setup slack leaves room for it. A partition's
  # pin is left alone, since the partition's own port buffer may carry one.
  if {![info exists others]} {
    return
  }
  estimate_parasitics -placement
  set roomy {}
  foreach inst $others {
    set slack [get_property [get_pins [$inst getName]/Y] slack_max]
    if {$slack > $::port_delay_setup_room} {
      lappend roomy $inst
    }
  }
  foreach inst $roomy {
    $inst swapMaster $master
  }
  puts "port buffers: [llength $roomy] of [llength $others] input buffers ahead of logic are $::port_delay_cell"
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
