proc fail {message} {
  puts "Error: $message"
  exit 1
}

proc read_run {file} {
  if {![file readable $file]} {
    fail "missing leakage run $file"
  }
  set channel [open $file]
  set line [string trim [read $channel]]
  close $channel
  set run [dict create]
  foreach pair $line {
    set cut [string first = $pair]
    dict set run [string range $pair 0 $cut-1] [string range $pair $cut+1 end]
  }
  foreach key {set level stage corner cells_uW total_uW SL L R} {
    if {![dict exists $run $key]} {
      fail "$file holds no $key"
    }
  }
  return $run
}

# The table, run by tclsh over the files of the measuring runs. The top's
# own rows hold its own cells and whatever its partitions' views give. Its
# rows with partitions add each partition's run of the same set, stage and
# corner, as often as the top places it.
if {[info exists ::env(TABLE)]} {
  set runs [dict create]
  foreach file $::env(RUNS) {
    set run [read_run $file]
    dict set runs [dict get $run set],[dict get $run level],[dict get $run stage],[dict get $run corner] $run
  }
  set rows {}
  foreach key [dict keys $runs] {
    lassign [split $key ,] set level stage corner
    if {[list $set $level $stage] ni $rows} {
      lappend rows [list $set $level $stage]
    }
  }

  proc figure {key name} {
    if {![dict exists $::runs $key]} {
      fail "no leakage run for $key"
    }
    dict get $::runs $key $name
  }

  # cells, total and SLVT share of a row at a corner, with partitions or not
  proc row_figures {set level stage corner with_partitions} {
    set key $set,$level,$stage,$corner
    set cells [figure $key cells_uW]
    set total [figure $key total_uW]
    set counts [list [figure $key SL] [figure $key L] [figure $key R]]
    if {$with_partitions} {
      set total [expr {$total - [figure $key partitions_uW]}]
      dict for {name value} [dict get $::runs $key] {
        if {![regexp {^placed_(.+)$} $name -> part]} {
          continue
        }
        set part_key $set,$part,$stage,$corner
        set cells [expr {$cells + $value * [figure $part_key cells_uW]}]
        set total [expr {$total + $value * [figure $part_key total_uW]}]
        set part_counts [list [figure $part_key SL] [figure $part_key L] [figure $part_key R]]
        set counts [lmap count $counts part_count $part_counts {expr {$count + $value * $part_count}}]
      }
    }
    lassign $counts slvt lvt rvt
    list $cells $total [expr {100.0 * $slvt / max(1, $slvt + $lvt + $rvt)}]
  }

  set out [open $::env(TABLE) w]
  puts $out "leakage in uW, written by flow/leakage.tcl"
  foreach source $::env(SOURCES) {
    puts $out "  $source"
  }
  puts $out ""
  puts $out [format "%-26s %-6s %-8s %9s %9s %9s %9s %6s" level set stage "TT cells" "SS cells" "TT total" "SS total" "SLVT"]
  foreach level {lec_lane lec_density lec_top} {
    foreach variant {0 1} {
      if {$variant && $level ne "lec_top"} {
        continue
      }
      set label [expr {$level eq "lec_top" ? ($variant ? "lec_top with partitions" : "lec_top own cells") : $level}]
      foreach row $rows {
        lassign $row set row_level stage
        if {$row_level ne $level} {
          continue
        }
        lassign [row_figures $set $level $stage TT $variant] tt_cells tt_total share
        lassign [row_figures $set $level $stage SS $variant] ss_cells ss_total
        puts $out [format "%-26s %-6s %-8s %9.2f %9.2f %9.2f %9.2f %5.1f%%" \
          $label $set $stage $tt_cells $ss_cells $tt_total $ss_total $share]
      }
    }
  }

  set views 0.0
  dict for {key run} $runs {
    if {[dict exists $run partitions_uW]} {
      set views [expr {$views + [dict get $run partitions_uW]}]
    }
  }
  puts $out ""
  puts $out "Cells are the level's standard cells, spares, tie cells and the clock tree included, and total adds the memories."
  puts $out "The memories' views have a single corner, so they give the same leakage at TT and SS."
  if {$views == 0} {
    puts $out "The partitions' views carry no leakage, so the top's own rows hold the top's own cells only."
  } else {
    puts $out [format "The partitions' views give %.4f uW over all runs, which the top's own totals include and the rows with partitions replace." $views]
  }
  close $out
  exit 0
}

# One run reads one database at the one corner that the cell libraries name.
set missing {}
foreach file [concat $::env(DB) $::env(LIB_FILES)] {
  if {![file readable $file]} {
    lappend missing $file
  }
}
if {[llength $missing]} {
  fail "missing inputs: $missing"
}

set corners {}
foreach lib $::env(LIB_FILES) {
  if {[regexp {asap7sc7p5t_.*_(TT|SS|FF)_nldm} [file tail $lib] -> corner] && $corner ni $corners} {
    lappend corners $corner
  }
}
if {[llength $corners] != 1} {
  fail "the cell libraries name the corners {$corners}, where exactly one is wanted"
}
set corner [lindex $corners 0]

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(DB)
set block [ord::get_db_block]
set scene [sta::cmd_scene]

# Leakage is state dependent in the kit's libraries and is taken at the
# default input duty, so it needs no constraints or activity.
set sums [dict create cells 0.0 macros 0.0 partitions 0.0 R 0.0 L 0.0 SL 0.0]
set counts [dict create cells 0 macros 0 partitions 0 R 0 L 0 SL 0 physical 0]
set placed [dict create]
set bare {}
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set liberty_cell [[sta::db_to_sta_inst $inst] liberty_cell]
  if {$liberty_cell eq "NULL"} {
    set signals 0
    foreach term [$master getMTerms] {
      if {[$term getSigType] in {SIGNAL CLOCK}} {
        incr signals
      }
    }
    if {$signals} {
      lappend bare "[$inst getName] ($name)"
    } else {
      dict incr counts physical
    }
    continue
  }
  set leakage [lindex [sta::instance_power [sta::db_to_sta_inst $inst] $scene] 2]
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
    set group cells
    dict set sums $flavour [expr {[dict get $sums $flavour] + $leakage}]
    dict incr counts $flavour
  } elseif {[$master isBlock] && [get_property $liberty_cell is_memory]} {
    set group macros
  } elseif {[$master isBlock]} {
    set group partitions
    dict incr placed $name
  } else {
    lappend unknown "[$inst getName] ($name)"
    continue
  }
  dict set sums $group [expr {[dict get $sums $group] + $leakage}]
  dict incr counts $group
}
if {[llength $bare]} {
  fail "[llength $bare] cells have pins and no library, among them [lrange $bare 0 4]"
}
if {[llength $unknown]} {
  fail "[llength $unknown] cells are neither kit cells, memories nor partitions, among them [lrange $unknown 0 4]"
}

set total 0.0
foreach group {cells macros partitions} {
  set total [expr {$total + [dict get $sums $group]}]
}

# the sum by cell must agree with the timer's own total
set design_leakage [lindex [sta::design_power $scene] 2]
if {abs($design_leakage - $total) > 1e-6 * abs($design_leakage) + 1e-15} {
  fail [format "leakage by cell %.6g W against %.6g W for the design" $total $design_leakage]
}

# one line a run, powers in uW
set stage [file rootname [file tail $::env(DB)]]
set line "set=$::env(LEAKAGE_SET) level=[$block getName] stage=$stage corner=$corner"
foreach group {cells macros partitions R L SL} {
  append line [format " %s=%d %s_uW=%.4f" $group [dict get $counts $group] $group [expr {[dict get $sums $group] * 1e6}]]
}
dict for {name count} $placed {
  append line " placed_$name=$count"
}
append line [format " total_uW=%.4f physical=%d db=%s written_by=flow/leakage.tcl" \
  [expr {$total * 1e6}] [dict get $counts physical] $::env(DB)]
puts $line
set out [open $::env(REPORT) w]
puts $out $line
close $out
