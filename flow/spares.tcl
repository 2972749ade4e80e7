source [file join [file dirname [info script]] common.tcl]
source $flow_dir/spares_settings.tcl
source_settings
load_stage 5_gpl.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc cell_function {master} {
  regsub {_ASAP7_75t_(R|L|SL)$} $master {} cell
  regsub {(x[0-9]+(p[0-9]+)?f?|xp[0-9]+)$} $cell {} function
  return $function
}

proc format_count {count} {
  regsub -all {\d(?=(\d{3})+$)} $count {&,}
}

# logic cells: standard cells of class CORE that the layout tool did not insert
proc is_logic_cell {inst} {
  if {[[$inst getMaster] getType] ne "CORE" || [string match spare_* [$inst getName]]} {
    return 0
  }
  foreach pattern $::spare_inserted_patterns {
    if {[string match $pattern [$inst getName]]} {
      return 0
    }
  }
  return 1
}

set logic_cells 0
foreach inst [$block getInsts] {
  incr logic_cells [is_logic_cell $inst]
}

# functions of the synthesized netlist
set uses [dict create]
set channel [open $results/1_synth.v]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*(\S+_ASAP7_75t_(R|L|SL))\s} $line -> cell]} {
    dict incr uses [cell_function $cell]
  }
}
close $channel
if {[dict size $uses] == 0} {
  error "no cells of the kit in $results/1_synth.v"
}
set uses [lsort -integer -decreasing -stride 2 -index 1 $uses]

# A function counts for the first kind whose pattern it matches, so the AOI
# patterns come ahead of the AO ones.
set credit [dict create]
set least_cells 0
foreach {kind patterns cells least} $spare_kinds {
  dict set credit $kind 0
  incr least_cells $least
}
set uncredited {}
dict for {function count} $uses {
  set found {}
  foreach {kind patterns cells least} $spare_kinds {
    foreach pattern $patterns {
      if {[string match $pattern $function]} {
        set found $kind
        break
      }
    }
    if {$found ne ""} {
      break
    }
  }
  if {$found eq ""} {
    lappend uncredited "$function $count"
  } else {
    dict incr credit $found $count
  }
}

# count shared out by weight, largest remainder first, ties to the earlier key
proc share_out {count weights} {
  set total [tcl::mathop::+ 0 {*}[dict values $weights]]
  set shares [dict create]
  set remainders {}
  set given 0
  dict for {key weight} $weights {
    set exact [expr {$total > 0 ? double($count) * $weight / $total : 0.0}]
    set whole [expr {int($exact)}]
    dict set shares $key $whole
    incr given $whole
    lappend remainders [list $key [expr {$exact - $whole}]]
  }
  foreach entry [lrange [lsort -real -decreasing -index 1 $remainders] 0 [expr {$count - $given - 1}]] {
    dict incr shares [lindex $entry 0]
  }
  return $shares
}

# rows, and the sites that no spare may take
set row_ys {}
foreach row [$block getRows] {
  set id [$row getName]
  lassign [$row getOrigin] x y
  set row_x($id) $x
  set row_y($id) $y
  set row_step($id) [$row getSpacing]
  set row_sites($id) [$row getSiteCount]
  set row_orient($id) [$row getOrient]
  set row_height($id) [[$row getSite] getHeight]
  set taken($id) {}
  lappend rows_at($y) $id
  lappend row_ys $y
}
set row_ys [lsort -integer -unique $row_ys]
set row_reach [tcl::mathfunc::max {*}[dict values [array get row_height]]]

proc take {id lo hi} {
  set lo [expr {max(0, $lo)}]
  set hi [expr {min($::row_sites($id), $hi)}]
  if {$hi > $lo} {
    set ::taken($id) [lsort -integer -index 0 [linsert $::taken($id) end [list $lo $hi]]]
  }
}

proc block_rect {x1 y1 x2 y2} {
  foreach y $::row_ys {
    if {$y >= $y2} {
      break
    }
    foreach id $::rows_at($y) {
      if {$y + $::row_height($id) <= $y1} {
        continue
      }
      set step $::row_step($id)
      take $id [expr {int(floor(double($x1 - $::row_x($id)) / $step))}] \
        [expr {int(ceil(double($x2 - $::row_x($id)) / $step))}]
    }
  }
}

proc free_runs {id} {
  set runs {}
  set start 0
  foreach gap [concat $::taken($id) [list [list $::row_sites($id) $::row_sites($id)]]] {
    lassign $gap lo hi
    if {$lo > $start} {
      lappend runs [list $start $lo]
    }
    set start [expr {max($start, $hi)}]
  }
  return $runs
}

# Macros with their halo and hard blockages bound the standard-cell area.
# Spares may stand in the repeater channels (soft blockages), since the
# channels' repeaters need spares within reach as well.
set halo [expr {round($macro_halo * $dbu)}]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    block_rect [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    block_rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
foreach y $row_ys {
  foreach id $rows_at($y) {
    set area_runs($id) [free_runs $id]
  }
}

# fixed cells: taps and endcaps
foreach inst [$block getInsts] {
  if {![$inst isFixed] || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[info exists rows_at([$box yMin])]} {
    foreach id $rows_at([$box yMin]) {
      set step $row_step($id)
      take $id [expr {([$box xMin] - $row_x($id)) / $step}] \
        [expr {int(ceil(double([$box xMax] - $row_x($id)) / $step))}]
    }
  } else {
    block_rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# Sites along every free run, one a micron and both ends, stand for the
# places that later stages may give a cell. They are kept in buckets of
# 10 um for the distance searches.
set bucket [expr {10 * $dbu}]
set site_x {}
set site_y {}
set site_covered {}
foreach y $row_ys {
  foreach id $rows_at($y) {
    set step $row_step($id)
    set every [expr {max(1, $dbu / $step)}]
    set centre_y [expr {$y + $row_height($id) / 2}]
    foreach run [free_runs $id] {
      lassign $run lo hi
      set sites {}
      for {set site $lo} {$site < $hi} {incr site $every} {
        lappend sites $site
      }
      lappend sites $hi
      foreach site $sites {
        set x [expr {$row_x($id) + $site * $step}]
        lappend in_bucket([expr {$x / $bucket}],[expr {$centre_y / $bucket}]) [llength $site_x]
        lappend site_x $x
        lappend site_y $centre_y
        lappend site_covered 0
      }
    }
  }
}

proc sites_near {x y reach} {
  set found {}
  for {set i [expr {int(floor(($x - $reach) / $::bucket))}]} {$i <= int(floor(($x + $reach) / $::bucket))} {incr i} {
    for {set j [expr {int(floor(($y - $reach) / $::bucket))}]} {$j <= int(floor(($y + $reach) / $::bucket))} {incr j} {
      if {[info exists ::in_bucket($i,$j)]} {
        lappend found {*}$::in_bucket($i,$j)
      }
    }
  }
  return $found
}

proc cover {x y reach} {
  foreach index [sites_near $x $y $reach] {
    if {hypot([lindex $::site_x $index] - $x, [lindex $::site_y $index] - $y) <= $reach} {
      lset ::site_covered $index 1
    }
  }
}

proc open_sites_in {x1 y1 x2 y2} {
  set count 0
  foreach index [sites_near [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}] \
                   [expr {max($x2 - $x1, $y2 - $y1) / 2.0}]] {
    set x [lindex $::site_x $index]
    set y [lindex $::site_y $index]
    if {![lindex $::site_covered $index] && $x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
      incr count
    }
  }
  return $count
}

# free run of sites nearest a point, no farther than the limit and, if a box
# is given, with every site in it: {row site centre_x centre_y distance}, or nothing
proc nearest_slot {width_dbu target_x target_y limit {box {}}} {
  set best {}
  set best_distance $limit
  set ordered {}
  foreach y $::row_ys {
    lappend ordered [list $y [expr {abs($y - $target_y)}]]
  }
  foreach entry [lsort -real -index 1 $ordered] {
    set y [lindex $entry 0]
    if {[lindex $entry 1] - $::row_reach > $best_distance} {
      break
    }
    foreach id $::rows_at($y) {
      set step $::row_step($id)
      set width [expr {int(ceil(double($width_dbu) / $step))}]
      set centre_y [expr {$y + $::row_height($id) / 2.0}]
      set first 0
      set last $::row_sites($id)
      if {$box ne ""} {
        lassign $box x1 y1 x2 y2
        if {$centre_y < $y1 || $centre_y > $y2} {
          continue
        }
        set first [expr {max(0, int(ceil(double($x1 - $::row_x($id)) / $step)))}]
        set last [expr {min($last, int(floor(double($x2 - $::row_x($id)) / $step)))}]
      }
      set start 0
      foreach gap [concat $::taken($id) [list [list $::row_sites($id) $::row_sites($id)]]] {
        lassign $gap lo hi
        set run_lo [expr {max($start, $first)}]
        set run_hi [expr {min($lo, $last)}]
        if {$run_hi - $run_lo >= $width} {
          set site [expr {round(double($target_x - $::row_x($id)) / $step - $width / 2.0)}]
          set site [expr {min(max($site, $run_lo), $run_hi - $width)}]
          set centre_x [expr {$::row_x($id) + ($site + $width / 2.0) * $step}]
          set distance [expr {hypot($centre_x - $target_x, $centre_y - $target_y)}]
          if {$distance < $best_distance} {
            set best [list $id $site $centre_x $centre_y $distance]
            set best_distance $distance
          }
        }
        set start [expr {max($start, $hi)}]
      }
    }
  }
  return $best
}

# fewest columns and rows whose cells have their corners within reach of
# the centre, the squarer grid on a tie
proc grid_size {width height reach} {
  set best {}
  for {set rows 1} {$rows <= int(ceil($height / $reach)) + 1} {incr rows} {
    set cell_height [expr {double($height) / $rows}]
    if {$cell_height >= 2.0 * $reach} {
      continue
    }
    set columns [expr {max(1, int(ceil($width / sqrt(4.0 * $reach * $reach - $cell_height * $cell_height))))}]
    set skew [expr {abs(double($width) / $columns - $cell_height)}]
    if {$best eq "" || $columns * $rows < [lindex $best 0] * [lindex $best 1] ||
        ($columns * $rows == [lindex $best 0] * [lindex $best 1] && $skew < [lindex $best 2])} {
      set best [list $columns $rows $skew]
    }
  }
  return [lrange $best 0 1]
}

# Grid areas: one grid over the core, or the standard-cell area cut into
# rectangles, each with a grid of its own. The rectangles are made of the
# rows' bands and the run ends, and the one with the most area not yet in
# another is taken first, until every run lies in one.
set reach [expr {($spare_distance_limit - $spare_cluster_margin) * $dbu}]
set areas {}
if {$spare_grid eq "core"} {
  set core [$block getCoreArea]
  lassign $spare_pitch pitch_x pitch_y
  lappend areas [list [$core xMin] [$core yMin] [$core xMax] [$core yMax] \
    [expr {max(1, int(ceil([$core dx] / ($pitch_x * $dbu))))}] \
    [expr {max(1, int(ceil([$core dy] / ($pitch_y * $dbu))))}]]
} elseif {$spare_grid eq "areas"} {
  set bands {}
  foreach y $row_ys {
    set runs {}
    set top $y
    foreach id $rows_at($y) {
      set top [expr {max($top, $y + $row_height($id))}]
      foreach run $area_runs($id) {
        lappend runs [list [expr {$row_x($id) + [lindex $run 0] * $row_step($id)}] \
          [expr {$row_x($id) + [lindex $run 1] * $row_step($id)}]]
      }
    }
    set runs [lsort -integer -index 0 $runs]
    if {[llength $bands] && [lindex $bands end 1] == $y && [lindex $bands end 2] eq $runs} {
      lset bands end 1 $top
    } elseif {[llength $runs]} {
      lappend bands [list $y $top $runs]
    }
  }
  set edges {}
  foreach band $bands {
    foreach run [lindex $band 2] {
      lappend edges {*}$run
    }
  }
  set edges [lsort -integer -unique $edges]
  set columns [expr {[llength $edges] - 1}]
  for {set j 0} {$j < [llength $bands]} {incr j} {
    lassign [lindex $bands $j] y1 y2 runs
    for {set i 0} {$i < $columns} {incr i} {
      set free($i,$j) 0
      foreach run $runs {
        if {[lindex $run 0] <= [lindex $edges $i] && [lindex $edges [expr {$i + 1}]] <= [lindex $run 1]} {
          set free($i,$j) 1
        }
      }
      set piece($i,$j) [expr {double([lindex $edges [expr {$i + 1}]] - [lindex $edges $i]) * ($y2 - $y1)}]
      set placed_in($i,$j) 0
    }
  }
  set rectangles {}
  for {set j1 0} {$j1 < [llength $bands]} {incr j1} {
    for {set i1 0} {$i1 < $columns} {incr i1} {
      for {set i2 $i1} {$i2 < $columns && $free($i2,$j1)} {incr i2} {
        for {set j2 $j1} {$j2 < [llength $bands]} {incr j2} {
          if {$j2 > $j1 && [lindex $bands $j2 0] != [lindex $bands [expr {$j2 - 1}] 1]} {
            break
          }
          set whole 1
          for {set i $i1} {$i <= $i2} {incr i} {
            set whole [expr {$whole && $free($i,$j2)}]
          }
          if {!$whole} {
            break
          }
          lappend rectangles [list $i1 $i2 $j1 $j2]
        }
      }
    }
  }
  while 1 {
    set best {}
    set best_area 0.0
    foreach rectangle $rectangles {
      lassign $rectangle i1 i2 j1 j2
      set area 0.0
      for {set i $i1} {$i <= $i2} {incr i} {
        for {set j $j1} {$j <= $j2} {incr j} {
          if {!$placed_in($i,$j)} {
            set area [expr {$area + $piece($i,$j)}]
          }
        }
      }
      if {$area > $best_area} {
        set best $rectangle
        set best_area $area
      }
    }
    if {$best eq ""} {
      break
    }
    lassign $best i1 i2 j1 j2
    for {set i $i1} {$i <= $i2} {incr i} {
      for {set j $j1} {$j <= $j2} {incr j} {
        set placed_in($i,$j) 1
      }
    }
    set x1 [lindex $edges $i1]
    set y1 [lindex $bands $j1 0]
    set x2 [lindex $edges [expr {$i2 + 1}]]
    set y2 [lindex $bands $j2 1]
    lappend areas [list $x1 $y1 $x2 $y2 {*}[grid_size [expr {$x2 - $x1}] [expr {$y2 - $y1}] $reach]]
  }
} else {
  error "spare_grid is $spare_grid, core or areas expected"
}

# A grid point takes a cluster on the free sites nearest to it in its own
# cell, unless the clusters before it already reach every site of that cell.
set tie_low_master [$db findMaster $spare_tie_low]
set tie_high_master [$db findMaster $spare_tie_high]
set tie_width [$tie_low_master getWidth]
set anchors {}
set area_notes {}
foreach area $areas {
  lassign $area x1 y1 x2 y2 columns rows
  set step_x [expr {double($x2 - $x1) / $columns}]
  set step_y [expr {double($y2 - $y1) / $rows}]
  set taken_points 0
  set covered_points 0
  set empty_points 0
  for {set j 0} {$j < $rows} {incr j} {
    for {set i 0} {$i < $columns} {incr i} {
      set cell [list [expr {$x1 + $i * $step_x}] [expr {$y1 + $j * $step_y}] \
        [expr {$x1 + ($i + 1) * $step_x}] [expr {$y1 + ($j + 1) * $step_y}]]
      if {[open_sites_in {*}$cell] == 0} {
        incr covered_points
        continue
      }
      set slot [nearest_slot $tie_width [expr {$x1 + ($i + 0.5) * $step_x}] \
        [expr {$y1 + ($j + 0.5) * $step_y}] [expr {2.0 * hypot($step_x, $step_y)}] $cell]
      if {$slot eq ""} {
        incr empty_points
        continue
      }
      lappend anchors $slot
      cover [lindex $slot 2] [lindex $slot 3] $reach
      incr taken_points
    }
  }
  lappend area_notes [format "%8.2f %8.2f %8.2f %8.2f  %2d x %-2d  pitch %5.2f x %5.2f  %3d clusters, %d points reached before, %d without room" \
    [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}] [expr {double($x2) / $dbu}] [expr {double($y2) / $dbu}] $columns $rows \
    [expr {$step_x / $dbu}] [expr {$step_y / $dbu}] $taken_points $covered_points $empty_points]
}
if {[llength $anchors] == 0} {
  error "no grid point of $level holds a spare cluster"
}

# cells of a cluster: each kind its least count, the rest shared by credit,
# and within a kind by the use of each cell's own function
set cluster_cells [expr {max($least_cells, round($spare_share * $logic_cells / [llength $anchors]))}]
set kind_weights [dict create]
foreach {kind patterns cells least} $spare_kinds {
  dict set kind_weights $kind [dict get $credit $kind]
}
proc mix_for {cluster_cells} {
  set extra [share_out [expr {$cluster_cells - $::least_cells}] $::kind_weights]
  set mix {}
  foreach {kind patterns cells least} $::spare_kinds {
    set count [expr {$least + [dict get $extra $kind]}]
    set weights [dict create]
    foreach cell $cells {
      set function [cell_function $cell]
      dict set weights $cell [expr {[dict exists $::uses $function] ? [dict get $::uses $function] : 0}]
    }
    if {[tcl::mathop::+ {*}[dict values $weights]] == 0} {
      foreach cell $cells {
        dict set weights $cell 1
      }
    }
    set ordered [lsort -integer -decreasing -stride 2 -index 1 $weights]
    set counts [dict create]
    foreach {cell weight} $ordered {
      dict set counts $cell 0
    }
    foreach {cell weight} [lrange $ordered 0 [expr {2 * $least - 1}]] {
      dict set counts $cell 1
    }
    dict for {cell more} [share_out [expr {$count - min($least, [llength $cells])}] $ordered] {
      dict incr counts $cell $more
    }
    dict for {cell number} $counts {
      if {$number > 0} {
        lappend mix $kind $cell $number
      }
    }
  }
  return $mix
}
set mix [mix_for $cluster_cells]

# place each cluster around its tie cell, widest cells first, every cell on
# free sites in its row's orientation, fixed so that legalization works around it
proc place_spare {inst id site} {
  $inst setOrient $::row_orient($id)
  $inst setLocation [expr {$::row_x($id) + $site * $::row_step($id)}] $::row_y($id)
  $inst setPlacementStatus FIRM
  set width [expr {int(ceil(double([[$inst getMaster] getWidth]) / $::row_step($id)))}]
  take $id $site [expr {$site + $width}]
}

set cells {}
foreach {kind cell number} $mix {
  for {set index 0} {$index < $number} {incr index} {
    lappend cells [list $kind $cell [[$db findMaster $cell] getWidth]]
  }
}
set cells [lsort -integer -decreasing -index 2 $cells]
set cluster 0
set cluster_places {}
set spare_names {}
set spare_flops {}
set tie_nets {}
foreach anchor $anchors {
  set prefix [format spare_c%02d $cluster]
  lassign $anchor id site anchor_x anchor_y
  set tie [odb::dbInst_create $block $tie_low_master ${prefix}_tielo]
  place_spare $tie $id $site
  set net [odb::dbNet_create $block ${prefix}_low]
  [$tie findITerm L] connect $net
  lappend tie_nets [$net getName]

  set names [dict create]
  set placed [list $tie]
  lappend spare_names ${prefix}_tielo
  foreach entry [concat $cells [list [list tie $spare_tie_high $tie_width]]] {
    lassign $entry kind cell width
    set slot [nearest_slot $width $anchor_x $anchor_y $reach]
    if {$slot eq ""} {
      error "no room for $cell of $prefix near [expr {$anchor_x / $dbu}] [expr {$anchor_y / $dbu}]"
    }
    set function [string tolower [cell_function $cell]]
    if {$kind eq "tie"} {
      set name ${prefix}_tiehi
    } else {
      set name ${prefix}_${function}_[expr {[dict exists $names $function] ? [dict get $names $function] : 0}]
      dict incr names $function
    }
    set inst [odb::dbInst_create $block [$db findMaster $cell] $name]
    place_spare $inst {*}[lrange $slot 0 1]
    lappend placed $inst
    lappend spare_names $name
    if {$kind eq "tie"} {
      continue
    }
    if {$kind eq "flop"} {
      lappend spare_flops $name
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $net
      }
    }
  }

  set sum_x 0.0
  set sum_y 0.0
  foreach inst $placed {
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  lappend cluster_places [list $prefix [expr {$sum_x / [llength $placed]}] [expr {$sum_y / [llength $placed]}] [llength $placed]]
  incr cluster
}
global_connect

# Repair and sizing leave the spares and their tie nets alone.
set touched {}
foreach name $spare_names {
  if {$spare_flops_dont_touch || [lsearch -exact $spare_flops $name] < 0} {
    lappend touched $name
  }
}
set_dont_touch [get_cells $touched]
set_dont_touch [get_nets $tie_nets]

# distances to the nearest cluster's centre: from every site of the
# standard-cell area, and from every placed cell on a row
proc nearest_cluster {x y} {
  set nearest {}
  foreach place $::cluster_places {
    set distance [expr {hypot([lindex $place 1] - $x, [lindex $place 2] - $y)}]
    if {$nearest eq "" || $distance < [lindex $nearest 1]} {
      set nearest [list [lindex $place 0] $distance]
    }
  }
  return $nearest
}

set worst_site {0.0 {} {}}
foreach x $site_x y $site_y {
  lassign [nearest_cluster $x $y] name distance
  if {$distance / $dbu > [lindex $worst_site 0]} {
    set worst_site [list [expr {$distance / $dbu}] [format "%.2f %.2f" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] $name]
  }
}

proc on_rows {x y} {
  set index [lsearch -sorted -integer -bisect $::row_ys [expr {int(floor($y))}]]
  if {$index < 0} {
    return 0
  }
  set row_y [lindex $::row_ys $index]
  foreach id $::rows_at($row_y) {
    if {$y < $row_y + $::row_height($id) &&
        $x >= $::row_x($id) && $x < $::row_x($id) + $::row_sites($id) * $::row_step($id)} {
      return 1
    }
  }
  return 0
}

set worst_cell {0.0 {} {}}
set measured 0
set off_rows 0
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {[string match spare_* [$inst getName]] || ![string match CORE* $type] ||
      $type in {CORE_WELLTAP CORE_SPACER}} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set over_macro 0
  foreach macro $macro_boxes {
    lassign $macro mx1 my1 mx2 my2
    if {$x > $mx1 && $x < $mx2 && $y > $my1 && $y < $my2} {
      set over_macro 1
    }
  }
  if {$over_macro || ![on_rows $x $y]} {
    incr off_rows
    continue
  }
  incr measured
  lassign [nearest_cluster $x $y] name distance
  if {$distance / $dbu > [lindex $worst_cell 0]} {
    set worst_cell [list [expr {$distance / $dbu}] [$inst getName] $name]
  }
}

# report of the mix and the clusters
set spare_count [expr {$cluster * $cluster_cells}]
set share [expr {double($spare_count) / $logic_cells}]
set out [open $reports/spares.txt w]
puts $out "spare cells of $level, written by flow/spares.tcl\n"
puts $out "logic cells [format_count $logic_cells]: standard cells of class CORE (no taps, endcaps,"
puts $out "fillers, tie cells, macros or spares), less those named as the layout tool's"
puts $out "insertions ([join $spare_inserted_patterns {, }])\n"
puts $out "functions in 1_synth.v, size and flavour stripped:"
set line {}
foreach {function count} $uses {
  lappend line "$function [format_count $count]"
}
puts $out "  [join $line {, }]"
if {[llength $uncredited]} {
  puts $out "credited to no kind: [join $uncredited {, }]"
}
puts $out "\nEvery cluster holds each kind's least count. The other\
[expr {$cluster_cells - $least_cells}] of its $cluster_cells cells go to the kinds in\
proportion to the netlist's cells credited to each, and within a kind to its cells\
by the use of each cell's own function.\n"
puts $out [format "%-9s %8s %7s  %s" kind credited share "cells in a cluster"]
set total_credit [tcl::mathop::+ {*}[dict values $credit]]
foreach {kind patterns cells least} $spare_kinds {
  set listed {}
  foreach {mix_kind cell number} $mix {
    if {$mix_kind eq $kind} {
      lappend listed "$number $cell"
    }
  }
  puts $out [format "%-9s %8s %6.1f%%  %s" $kind [format_count [dict get $credit $kind]] \
    [expr {100.0 * [dict get $credit $kind] / $total_credit}] [join $listed {, }]]
}
puts $out "tie       one $spare_tie_low driving every spare input, one $spare_tie_high left open"
puts $out [format "\ngrid over the %s, reach %.2f um (%.1f um less %.1f um for the cluster's own spread)" \
  [expr {$spare_grid eq "core" ? "core" : "rectangles of the standard-cell area"}] \
  [expr {$reach / $dbu}] $spare_distance_limit $spare_cluster_margin]
puts $out [format "%8s %8s %8s %8s  %s" x1 y1 x2 y2 grid]
foreach note $area_notes {
  puts $out $note
}
puts $out [format "\n%d clusters, spares %d (%d a cluster) and %d tie cells, %.2f%% of the logic cells" \
  $cluster $spare_count $cluster_cells [expr {2 * $cluster}] [expr {100.0 * $share}]]
puts $out [format "worst distance %.2f um from the sites of the standard-cell area (%s to %s) over %d sites" \
  {*}$worst_site [llength $site_x]]
puts $out [format "worst distance %.2f um from the placed cells (%s to %s) over %d cells; %d off the rows or over a macro not counted" \
  {*}$worst_cell $measured $off_rows]
puts $out "spare flops under dont_touch: [expr {$spare_flops_dont_touch ? {yes} : {no}}]"
puts $out "\ncluster  x (um)  y (um)  cells"
foreach place $cluster_places {
  puts $out [format "%-7s %7.2f %7.2f  %5d" [lindex $place 0] [expr {[lindex $place 1] / $dbu}] \
    [expr {[lindex $place 2] / $dbu}] [lindex $place 3]]
}
close $out
puts [format "spares: %d clusters, %d cells, %.2f%% of %d logic cells, worst distance %.2f um from a site, %.2f um from a cell" \
  $cluster $spare_count [expr {100.0 * $share}] $logic_cells [lindex $worst_site 0] [lindex $worst_cell 0]]

if {$share < $spare_share_min} {
  error [format "spares hold %.2f%% of the logic cells, under %.1f%%" [expr {100.0 * $share}] [expr {100.0 * $spare_share_min}]]
}
foreach {worst what} [list $worst_site "site" $worst_cell "cell"] {
  if {[lindex $worst 0] > $spare_distance_limit} {
    error [format "%s %s lies %.2f um from the nearest cluster, over %.1f um" $what [lindex $worst 1] \
      [lindex $worst 0] $spare_distance_limit]
  }
}

save_stage 5_spares
