set level $::env(LEVEL)
set view $::env(VIEW)

# The abstract must carry every supply terminal of the database as a pin of
# its net's use, with exactly the terminal's shapes on the supply pin layer.
proc check_supply_pins {lef_file layer report_file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set expected {}
  set signal_terms 0
  foreach bterm [$block getBTerms] {
    set type [[$bterm getNet] getSigType]
    if {$type ni {POWER GROUND}} {
      incr signal_terms
      continue
    }
    set shapes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq $layer} {
          lappend shapes [format "%.3f %.3f %.3f %.3f" {*}[lmap value \
            [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]]
        }
      }
    }
    dict set expected [$bterm getName] [list $type [lsort $shapes]]
  }

  set handle [open $lef_file]
  set pins {}
  set pin ""
  set pin_layer ""
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
      dict set pins $pin [list "" {}]
      set pin_layer ""
    } elseif {$pin ne "" && [regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
      set pin ""
    } elseif {$pin ne "" && [regexp {^\s*USE\s+(\w+)} $line -> use]} {
      dict set pins $pin [lreplace [dict get $pins $pin] 0 0 $use]
    } elseif {$pin ne "" && [regexp {^\s*LAYER\s+(\S+)} $line -> found_layer]} {
      set pin_layer $found_layer
    } elseif {$pin ne "" && $pin_layer eq $layer && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x1 y1 x2 y2]} {
      lassign [dict get $pins $pin] use shapes
      lappend shapes [format "%.3f %.3f %.3f %.3f" $x1 $y1 $x2 $y2]
      dict set pins $pin [list $use $shapes]
    }
  }
  close $handle

  set lines {}
  set failures 0
  lappend lines "abstract $lef_file of [$block getName]"
  lappend lines "pins: [dict size $pins] in the abstract, [llength [$block getBTerms]] terminals in the database ($signal_terms signal)"
  if {[dict size $pins] != [llength [$block getBTerms]]} {
    lappend lines "FAIL  the abstract has [dict size $pins] pins for [llength [$block getBTerms]] terminals"
    incr failures
  }
  if {![dict size $expected]} {
    lappend lines "FAIL  the database has no supply terminal"
    incr failures
  }
  dict for {name wanted} $expected {
    lassign $wanted type shapes
    set use [expr {$type eq "POWER" ? "POWER" : "GROUND"}]
    if {![dict exists $pins $name]} {
      lappend lines "FAIL  supply pin $name ($use) is missing"
      incr failures
      continue
    }
    lassign [dict get $pins $name] found_use found_shapes
    set found_shapes [lsort $found_shapes]
    if {$found_use ne $use} {
      lappend lines "FAIL  supply pin $name has USE '$found_use', not $use"
      incr failures
    } elseif {![llength $shapes]} {
      lappend lines "FAIL  supply terminal $name has no shape on $layer"
      incr failures
    } elseif {$found_shapes ne $shapes} {
      lappend lines "FAIL  supply pin $name has [llength $found_shapes] shapes on $layer, the terminal [llength $shapes]"
      incr failures
    } else {
      lappend lines "supply pin $name: USE $use, [llength $shapes] shapes on $layer, as in the database"
    }
  }
  lappend lines [expr {$failures ? "FAIL supply pins of $lef_file: $failures faults" : "PASS supply pins of $lef_file"}]
  set out [open $report_file w]
  puts $out [join $lines \n]
  close $out
  puts [join $lines \n]
  return $failures
}

if {$view eq "lef" || $view eq "lef_check"} {
  source [file join [file dirname [info script]] $level.tcl]
  read_db $::env(DATABASE)
  if {$view eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $::env(OUTPUT)
  }
  if {[check_supply_pins $::env(OUTPUT) $supply_pin_layer $::env(CHECK_REPORT)]} {
    exit 1
  }
} elseif {$view eq "sdc"} {
  # the mode's constraints on the routed database at the corners of the
  # closure, written out with the port budgets' reference registers resolved
  define_corners slow fast
  foreach lib $::env(LIB_FILES) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
  }
  read_db $::env(DATABASE)
  read_spef $::env(SPEF_FILE)
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  write_sdc -no_timestamp $::env(OUTPUT)
} else {
  # one corner a session, from the routed parasitics and the built tree,
  # with the partitions as their views of the same corner
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
  read_db $::env(DATABASE)
  set ::lec_clock_driver 0
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  read_spef $::env(SPEF_FILE)
  write_timing_model -library_name ${level}_$view -cell_name $level $::env(OUTPUT)
}
