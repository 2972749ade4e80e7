set level $::env(LEVEL)
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/$level.tcl
source $flow_dir/trace.tcl

# targets of the floorplan and of test
set targets {
  lec_lane    {width 212 height 50 routing M6 supply M6 utilization {45 60}}
  lec_density {width 69 height 144 routing M6 supply M6 utilization {45 60}}
  lec_top     {width 300 height 230 routing M7 supply M9 utilization {75 90}}
}
set outline_tolerance 2.0
set chain_limit 500
set macro_orientations {R0 MY}

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures 0
set report [open $::env(REPORT) w]

proc result {ok text} {
  set line "[expr {$ok ? {pass} : {FAIL}}]  $text"
  puts $line
  puts $::report $line
  if {!$ok} {
    incr ::failures
  }
}

proc microns {value} {
  return [expr {$value / $::dbu}]
}

# settings against the targets
set target [dict get $targets $level]
result [expr {$top_routing_layer eq [dict get $target routing]}] \
  "top routing layer $top_routing_layer, target [dict get $target routing]"
result [expr {$supply_pin_layer eq [dict get $target supply]}] \
  "supply pin layer $supply_pin_layer, target [dict get $target supply]"
result [expr {$scan_chain_limit <= $chain_limit}] "chain limit setting $scan_chain_limit, at most $chain_limit"
foreach {master orientation corners} $macro_plan {
  result [expr {$orientation in $macro_orientations}] "planned orientation of $master is $orientation"
}

# outline
set die [$block getDieArea]
set width [microns [$die dx]]
set height [microns [$die dy]]
result [expr {abs($width - [dict get $target width]) <= $outline_tolerance &&
              abs($height - [dict get $target height]) <= $outline_tolerance}] \
  [format "die %.2f x %.2f um, target %s x %s" $width $height [dict get $target width] [dict get $target height]]
lassign $die_area x1 y1 x2 y2
result [expr {abs($width - ($x2 - $x1)) < 0.01 && abs($height - ($y2 - $y1)) < 0.01}] "die as the settings give it"

# utilization: cells, taps and macros over the core
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set utilization [expr {100.0 * $area / $core_area}]
lassign [dict get $target utilization] lowest highest
result [expr {$utilization >= $lowest && $utilization <= $highest}] \
  [format "utilization %.1f%%, target %s to %s%%" $utilization $lowest $highest]

# macros where the settings put them, in R0 or MY
set macro_slots {}
foreach {master orientation corners} $macro_plan {
  foreach corner $corners {
    dict lappend macro_slots $master [list $orientation $corner]
  }
}
set macro_boxes {}
dict for {master slots} $macro_slots {
  set names {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend names [$inst getName]
    }
  }
  set names [lsort -dictionary $names]
  result [expr {[llength $names] == [llength $slots]}] "[llength $names] of $master, plan [llength $slots]"
  foreach name $names slot $slots {
    if {$name eq "" || $slot eq ""} {
      continue
    }
    lassign $slot orientation corner
    set inst [$block findInst $name]
    set box [$inst getBBox]
    lassign $corner x y
    set placed_x [microns [$box xMin]]
    set placed_y [microns [$box yMin]]
    result [expr {[$inst getOrient] eq $orientation && abs($placed_x - $x) < 0.01 && abs($placed_y - $y) < 0.01}] \
      [format "%s at %.2f %.2f %s, plan %s %s %s" $name $placed_x $placed_y [$inst getOrient] $x $y $orientation]
    lappend macro_boxes [list $name \
      [expr {[$box xMin] - $macro_halo * $dbu}] [expr {[$box yMin] - $macro_halo * $dbu}] \
      [expr {[$box xMax] + $macro_halo * $dbu}] [expr {[$box yMax] + $macro_halo * $dbu}]]
  }
}

# keep-outs round the macros, and repeaters alone in the channels
set intruders 0
set strangers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst getPlacementStatus] eq "NONE"} {
    continue
  }
  set box [$inst getBBox]
  set cx [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set cy [expr {([$box yMin] + [$box yMax]) / 2.0}]
  foreach macro $macro_boxes {
    lassign $macro name mx1 my1 mx2 my2
    if {$cx > $mx1 && $cx < $mx2 && $cy > $my1 && $cy < $my2} {
      if {$intruders < 5} {
        puts $report "      [$inst getName] lies in the keep-out of $name"
      }
      incr intruders
    }
  }
  if {[regexp {^(BUF|INV|TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  foreach channel $repeater_channels {
    lassign $channel x1 y1 x2 y2
    if {$cx > $x1 * $dbu && $cx < $x2 * $dbu && $cy > $y1 * $dbu && $cy < $y2 * $dbu} {
      if {$strangers < 5} {
        puts $report "      [$inst getName] ([$master getName]) lies in a repeater channel"
      }
      incr strangers
    }
  }
}
result [expr {$intruders == 0}] "$intruders cells in macro keep-outs of $macro_halo um"
result [expr {$strangers == 0}] "$strangers other cells than repeaters in the channels"

# pins on their edges, on layers the level may use
set top_level [string index $top_routing_layer 1]
foreach {region patterns} $pin_plan {
  lassign [split $region :] edge range
  set misplaced {}
  set count 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set matched 1
      }
    }
    if {!$matched} {
      continue
    }
    incr count
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        switch $edge {
          left {set on_edge [expr {[$box xMin] == [$die xMin]}]; set along $y}
          right {set on_edge [expr {[$box xMax] == [$die xMax]}]; set along $y}
          bottom {set on_edge [expr {[$box yMin] == [$die yMin]}]; set along $x}
          top {set on_edge [expr {[$box yMax] == [$die yMax]}]; set along $x}
        }
        set inside 1
        if {$range ne "*"} {
          lassign [split $range -] from to
          set inside [expr {$along >= $from * $dbu && $along <= $to * $dbu}]
        }
        if {!$on_edge || !$inside || [string index $layer 1] > $top_level} {
          lappend misplaced "$name ($layer)"
        }
      }
    }
  }
  result [expr {$count > 0 && [llength $misplaced] == 0}] \
    "$count pins on $region[expr {[llength $misplaced] ? ", misplaced: [lrange $misplaced 0 4]" : ""}]"
}

# supply pins
foreach net {VDD VSS} {
  set layers {}
  set bterm [$block findBTerm $net]
  if {$bterm ne "NULL"} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
  }
  set layers [lsort -unique $layers]
  result [expr {$layers eq [list $supply_pin_layer]}] "$net pins on [expr {$layers eq {} ? {no layer} : $layers}]"
}

# scan chains, from each scan_in through SI and QN to its scan_out
proc scan_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} {
      lappend found [list flop $inst]
    } elseif {[is_repeater $inst] && $pin eq "A"} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[scan_loads [$output getNet]]
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend found [list port [$bterm getName]]
    }
  }
  return $found
}

set chained [dict create]
for {set port 0} {$port < $scan_chain_ports} {incr port} {
  set net [[$block findBTerm "scan_in\[$port\]"] getNet]
  set flops {}
  set ending none
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      set ending "[llength $loads] scan loads after [llength $flops] flops"
      break
    }
    lassign [lindex $loads 0] kind object
    if {$kind eq "port"} {
      set ending $object
      break
    }
    if {[dict exists $chained [$object getName]] || [llength $flops] > 10000} {
      set ending "a loop"
      break
    }
    dict set chained [$object getName] $port
    lappend flops $object
    set net [[$object findITerm QN] getNet]
    if {$net eq "NULL"} {
      set ending "an open QN"
      break
    }
  }
  set domains {}
  foreach flop $flops {
    lappend domains [flop_domain $flop]
  }
  set domains [lsort -unique $domains]
  result [expr {$ending eq "scan_out\[$port\]"}] "chain $port ends at $ending"
  result [expr {[llength $flops] > 0 && [llength $flops] <= $chain_limit}] \
    "chain $port holds [llength $flops] flops, at most $chain_limit"
  result [expr {[llength $domains] == 1 && $domains ne "none"}] "chain $port runs on clock $domains"
  if {[llength $flops] > 0} {
    result [expr {![first_synchronizer_stage [lindex $flops end]]}] \
      "chain $port does not end on a synchronizer's first stage"
  }
}

set unchained 0
set excluded_in 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set excluded 0
  foreach pattern $scan_exclude {
    if {[string match $pattern $name]} {
      set excluded 1
    }
  }
  if {$excluded && [string match SDF* $master]} {
    incr excluded_in
  }
  if {[string match SDFH* $master] && ![dict exists $chained $name]} {
    incr unchained
  }
  if {!$excluded && [regexp {^DFFHQN} $master]} {
    incr unchained
  }
}
result [expr {$unchained == 0}] "$unchained flops outside the chains"
result [expr {$excluded_in == 0}] "$excluded_in reset synchronizer flops swapped for scan"

puts $report "$failures failures"
close $report
puts "$failures failures"
exit [expr {$failures > 0}]
