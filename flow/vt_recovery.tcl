source [file join [file dirname [info script]] common.tcl]
source $flow_dir/closure.tcl
source $flow_dir/vt_recovery_settings.tcl
source_settings
set start_time [clock seconds]
load_corners 8_route.odb
set block [ord::get_db_block]
read_spef $reports/route.spef
report_corner_timing recovery_start

# The step changes no cell's function, drive or footprint, so the bars that
# keep synthesis and repair off some cells (such as the scan flops) are lifted.
unset_dont_use $::dont_use_cells

# floors
if {$recovery_setup_floor eq ""} {
  set setup_floor [expr {max(0.0, [sta::worst_slack -max -scene slow])}]
} else {
  set setup_floor $recovery_setup_floor
}
set hold_floor $recovery_hold_floor
if {$setup_floor < 0 || $hold_floor < 0} {
  puts "Error: the recovery floors must not be negative (setup $setup_floor ps, hold $hold_floor ps)"
  exit 1
}
puts [format "recovery: setup floor %.1f ps, hold floor %.1f ps" $setup_floor $hold_floor]

# Setup and hold are held at both corners, end by end. An end may fall to
# the floor, and an end that starts under the floor may not fall at all.
set checks [list [list max slow $setup_floor] [list max fast $setup_floor] \
  [list min fast $hold_floor] [list min slow $hold_floor]]

# the worst path of every end under a figure, by end pin
proc ends_under {delay scene figure} {
  set ends [dict create]
  foreach end [find_timing_paths -path_delay $delay -scenes $scene -slack_max $figure \
      -group_path_count 1000000 -endpoint_path_count 1] {
    set pin [get_full_name [get_property $end endpoint]]
    set slack [get_property $end slack]
    if {![dict exists $ends $pin] || $slack < [lindex [dict get $ends $pin] 0]} {
      dict set ends $pin [list $slack $end]
    }
  }
  return $ends
}

set start_ends [dict create]
foreach check $checks {
  lassign $check delay scene floor
  set under [dict create]
  dict for {pin entry} [ends_under $delay $scene $floor] {
    dict set under $pin [lindex $entry 0]
  }
  dict set start_ends $delay,$scene $under
}

proc limit_violations {} {
  list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]
}
set limits_start [limit_violations]

# Slacks come to six places and differ in the last ones between timing
# runs, so an end counts as worse only beyond a thousandth of a ps.
set slack_tolerance 0.001

# path ends that break their floor, and "limits" when a slew, load or fanout
# limit fails where it did not
proc floor_breaks {} {
  incr ::floor_checks
  set breaks {}
  foreach check $::checks {
    lassign $check delay scene floor
    set start [dict get $::start_ends $delay,$scene]
    if {[dict size $start] == 0 && [sta::worst_slack -$delay -scene $scene] >= $floor - $::slack_tolerance} {
      continue
    }
    dict for {pin entry} [ends_under $delay $scene $floor] {
      lassign $entry slack end
      set limit $floor
      if {[dict exists $start $pin]} {
        set limit [expr {min($floor, [dict get $start $pin])}]
      }
      if {$slack < $limit - $::slack_tolerance} {
        lappend breaks $end
      }
    }
  }
  foreach now [limit_violations] before $::limits_start {
    if {$now > $before} {
      lappend breaks limits
      break
    }
  }
  return $breaks
}

proc check_floors {when} {
  set breaks [floor_breaks]
  if {$breaks ne ""} {
    set first [lindex $breaks 0]
    if {$first ne "limits"} {
      set first [get_full_name [get_property $first endpoint]]
    }
    puts "Error: [llength $breaks] checks break their floor $when, the first at $first"
    exit 1
  }
}

proc corner_figures {} {
  dict create \
    setup [sta::worst_slack -max -scene slow] setup_total [sta::total_negative_slack -max -scene slow] \
    hold [sta::worst_slack -min -scene fast] hold_total [sta::total_negative_slack -min -scene fast] \
    slow_hold [sta::worst_slack -min -scene slow] \
    near_floor [dict size [ends_under max slow [expr {$::setup_floor + 10}]]]
}
set figures_start [corner_figures]

proc flavour_of {master_name} {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master_name -> flavour]} {
    return $flavour
  }
  return ""
}

# logic cells by flavour, with taps, fillers, memories and partitions as "other"
proc flavour_counts {} {
  set counts [dict create R 0 L 0 SL 0 other 0]
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    set flavour [flavour_of [$master getName]]
    if {$flavour eq "" || [$master getType] ne "CORE"} {
      set flavour other
    }
    dict incr counts $flavour
  }
  return $counts
}

proc slvt_share {counts} {
  set logic [expr {[dict get $counts SL] + [dict get $counts L] + [dict get $counts R]}]
  expr {100.0 * [dict get $counts SL] / max(1, $logic)}
}
set counts_start [flavour_counts]

# A cell that drives a clock is found on the timing graph, so that a clock
# mux or a delay cell of the tree is kept as well as the named tree buffers.
proc drives_clock {inst} {
  foreach pin [get_pins -quiet -of_objects [sta::db_to_sta_inst $inst] -filter "direction == output"] {
    if {[sta::is_clock $pin]} {
      return 1
    }
  }
  return 0
}

# Cells that keep their flavour. Hold buffers and delay cells stay in, since a
# slower flavour only adds to their delay, and the hold checks cover them.
set kept_out [dict create block 0 physical 0 spare 0 dont_touch 0 clock_gate 0 clock_tree 0]
set movable [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master isBlock]} {
    dict incr kept_out block
  } elseif {[$master getType] ne "CORE" || [flavour_of $master_name] eq ""} {
    dict incr kept_out physical
  } elseif {[string match spare* $name]} {
    dict incr kept_out spare
  } elseif {[$inst isDoNotTouch]} {
    dict incr kept_out dont_touch
  } elseif {[string match ICG* $master_name]} {
    dict incr kept_out clock_gate
  } elseif {[regexp {^(clkbuf|clkmacro|clkdelay)} $name] || [drives_clock $inst]} {
    dict incr kept_out clock_tree
  } else {
    dict set movable $name 1
  }
}

# The kit's flavours of a cell differ only in their implant layers. Every
# pair is still checked once, on size, pin names and pin shapes, so that a
# swap never needs the routes to change.
set slower {SL L L R}
set pair_checked [dict create]

proc pin_shapes {master} {
  set shapes {}
  foreach term [$master getMTerms] {
    foreach mpin [$term getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$term getName] [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort $shapes]
}

proc slower_master {master} {
  set name [$master getName]
  if {[dict exists $::pair_checked $name]} {
    return [dict get $::pair_checked $name]
  }
  regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $name -> base flavour
  set target ""
  if {[dict exists $::slower $flavour]} {
    set other [[ord::get_db] findMaster $base[dict get $::slower $flavour]]
    if {$other ne "NULL" && [$other getWidth] == [$master getWidth] && [$other getHeight] == [$master getHeight]
        && [llength [get_lib_cells -quiet [$other getName]]] > 0
        && [pin_shapes $other] eq [pin_shapes $master]} {
      set target [$other getName]
    }
  }
  dict set ::pair_checked $name $target
  return $target
}

# Setup slack above the floor that a cell keeps after its swap, in ps. This
# is its worst slack through any pin, less the least rise that the swap
# brings to its delay. The delay is taken as the output's arrival less the
# latest input arrival (the clock's at a flop), which is never more than the
# delay of the arc on the worst path.
proc room_after_swap {inst rise} {
  set worst 1e30
  set inputs {}
  set clocks {}
  set outputs {}
  foreach pin [get_pins -of_objects [sta::db_to_sta_inst $inst]] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
    set arrival [get_property $pin arrival_max]
    if {![string is double -strict $arrival]} {
      continue
    }
    if {[get_property $pin direction] eq "output"} {
      lappend outputs $arrival
    } elseif {[get_property $pin is_register_clock]} {
      lappend clocks $arrival
    } else {
      lappend inputs $arrival
    }
  }
  if {$clocks ne ""} {
    set inputs $clocks
  }
  set delay 0.0
  if {$inputs ne "" && $outputs ne ""} {
    set delay [expr {max(0.0, [tcl::mathfunc::min {*}$outputs] - [tcl::mathfunc::max {*}$inputs])}]
  }
  expr {$worst - $rise * $delay - $::setup_floor}
}

proc swap {swaps index} {
  foreach entry $swaps {
    replace_cell [sta::db_to_sta_inst [lindex $entry 0]] [lindex $entry $index]
  }
}

# The cells of the broken paths, and every cell on their nets, since a swap
# also changes the load that a cell puts on its driver.
proc path_cells {breaks} {
  set cells [dict create]
  foreach end $breaks {
    if {$end eq "limits"} {
      continue
    }
    foreach point [get_property $end points] {
      set iterm [sta::sta_to_db_pin [get_property $point pin]]
      if {$iterm eq "" || $iterm eq "NULL"} {
        continue
      }
      dict set cells [[$iterm getInst] getName] 1
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        foreach other [$net getITerms] {
          dict set cells [[$other getInst] getName] 1
        }
      }
    }
  }
  return $cells
}

# A batch is swapped at once. Where it breaks a floor, its cells on the
# broken paths go back and are tried again on their own. If the rest still
# breaks one, the batch is halved.
proc try_batch {swaps} {
  swap $swaps 2
  set breaks [floor_breaks]
  if {$breaks eq ""} {
    return [llength $swaps]
  }
  if {[llength $swaps] == 1} {
    swap $swaps 1
    incr ::reverted
    return 0
  }
  set cells [path_cells $breaks]
  set suspects {}
  set others {}
  foreach entry $swaps {
    if {[dict exists $cells [[lindex $entry 0] getName]]} {
      lappend suspects $entry
    } else {
      lappend others $entry
    }
  }
  if {$suspects ne "" && $others ne ""} {
    swap $suspects 1
    if {[floor_breaks] eq ""} {
      return [expr {[llength $others] + [try_batch $suspects]}]
    }
    swap $others 1
  } else {
    swap $swaps 1
  }
  set half [expr {[llength $swaps] / 2}]
  set kept [try_batch [lrange $swaps 0 $half-1]]
  incr kept [try_batch [lrange $swaps $half end]]
  return $kept
}

# SLVT to LVT, then LVT to RVT, most room first. A cell is tried only
# where its slack would stay above the floor.
set passes {}
set floor_checks 0
foreach from {SL L} {
  set pass_time [clock milliseconds]
  set rise [dict get $recovery_delay_rise $from]
  set candidates {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![dict exists $movable [$inst getName]] || [flavour_of [$master getName]] ne $from} {
      continue
    }
    set target [slower_master $master]
    if {$target eq ""} {
      continue
    }
    set room [room_after_swap $inst $rise]
    if {$room > 0} {
      lappend candidates [list $inst [$master getName] $target $room]
    }
  }
  set candidates [lsort -real -decreasing -index 3 $candidates]

  # A batch that breaks a floor halves the next one, and one that keeps
  # all its swaps doubles it, so that cells near the floor go in small ones.
  set size $recovery_batch_cells
  set first 0
  set swapped 0
  set reverted 0
  set no_room 0
  while {$first < [llength $candidates]} {
    # earlier batches take slack from the paths that they share
    set batch {}
    foreach entry [lrange $candidates $first [expr {$first + $size - 1}]] {
      if {[room_after_swap [lindex $entry 0] $rise] > 0} {
        lappend batch $entry
      } else {
        incr no_room
      }
    }
    incr first $size
    if {$batch eq ""} {
      continue
    }
    set kept [try_batch $batch]
    incr swapped $kept
    if {$kept == [llength $batch]} {
      set size [expr {min($recovery_batch_cells, 2 * $size)}]
    } else {
      set size [expr {max($recovery_least_batch, $size / 2)}]
    }
  }
  set seconds [expr {([clock milliseconds] - $pass_time) / 1000.0}]
  set to [dict get $slower $from]
  lappend passes [list $from $to [llength $candidates] $swapped $reverted $no_room $floor_checks $seconds]
  puts [format "recovery %-2s to %-2s  %5d candidates  %5d swapped  %4d reverted  %4d out of room  %5d checks  %6.1f s" \
    $from $to [llength $candidates] $swapped $reverted $no_room $floor_checks $seconds]
  set floor_checks 0
}
check_floors "after the swaps"
set figures_end [corner_figures]
set counts_end [flavour_counts]

# record
set out [open $reports/vt_recovery.txt w]
puts $out "written by flow/vt_recovery.tcl"
puts $out [format "setup floor %.1f ps, hold floor %.1f ps, batches of %d to %d cells" \
  $setup_floor $hold_floor $recovery_least_batch $recovery_batch_cells]
puts $out ""
puts $out [format "%-32s %8s %8s" "" before after]
foreach {label key} {"setup, slow, worst (ps)" setup "setup, slow, total (ps)" setup_total
    "hold, fast, worst (ps)" hold "hold, fast, total (ps)" hold_total "hold, slow, worst (ps)" slow_hold} {
  puts $out [format "%-32s %8.1f %8.1f" $label [dict get $figures_start $key] [dict get $figures_end $key]]
}
puts $out [format "%-32s %8d %8d" "setup ends within 10 ps of floor" \
  [dict get $figures_start near_floor] [dict get $figures_end near_floor]]
puts $out ""
puts $out [format "%-8s %8s %8s" flavour before after]
foreach flavour {SL L R other} {
  puts $out [format "%-8s %8d %8d" $flavour [dict get $counts_start $flavour] [dict get $counts_end $flavour]]
}
puts $out [format "SLVT share of the logic cells %.1f%% before, %.1f%% after" \
  [slvt_share $counts_start] [slvt_share $counts_end]]
puts $out ""
puts $out [format "%-8s %10s %8s %8s %11s %8s %8s" pass candidates swapped reverted "out of room" checks seconds]
foreach pass $passes {
  lassign $pass from to candidates swapped pass_reverted no_room pass_checks seconds
  puts $out [format "%-8s %10d %8d %8d %11d %8d %8.1f" "$from->$to" $candidates $swapped $pass_reverted $no_room $pass_checks $seconds]
}
puts $out ""
puts $out "kept out: $kept_out"
close $out

set line [format "recovery    setup %6.1f -> %6.1f ps  tns %7.1f -> %7.1f ps  hold %6.1f -> %6.1f ps  SL %d -> %d (%.1f%%)  L %d -> %d  R %d -> %d" \
  [dict get $figures_start setup] [dict get $figures_end setup] \
  [dict get $figures_start setup_total] [dict get $figures_end setup_total] \
  [dict get $figures_start hold] [dict get $figures_end hold] \
  [dict get $counts_start SL] [dict get $counts_end SL] [slvt_share $counts_end] \
  [dict get $counts_start L] [dict get $counts_end L] [dict get $counts_start R] [dict get $counts_end R]]
puts $line
set out [open $reports/vt_recovery.summary.txt w]
puts $out $line
close $out

save_stage 8_recover

# The saved level is checked once more on its own extraction.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $reports/recover.spef
read_spef $reports/recover.spef
report_corner_timing recover
check_floors "on the extracted level"
puts [format "recovery: %d s in all" [expr {[clock seconds] - $start_time}]]
