source $flow_dir/trace.tcl

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_$pin]
    $iterm connect $net
  }
  return $net
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# flops by clock domain
set domains [dict create]
set total 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  dict lappend domains [flop_domain $inst] $inst
  incr total
}
if {[dict exists $domains none]} {
  error "[llength [dict get $domains none]] scan flops have no clock from a port"
}

# chains shared out by flop count, at least one a domain
set names [lsort [dict keys $domains]]
set chains [dict create]
foreach name $names {
  set count [llength [dict get $domains $name]]
  set share [expr {max(1, round(double($scan_chain_ports) * $count / $total))}]
  dict set chains $name $share
}
while {[tcl::mathop::+ {*}[dict values $chains]] > $scan_chain_ports} {
  set largest [lindex [lsort -integer -decreasing -stride 2 -index 1 $chains] 0]
  dict incr chains $largest -1
}
while {[tcl::mathop::+ {*}[dict values $chains]] < $scan_chain_ports} {
  set fullest [lindex $names 0]
  foreach name $names {
    if {[llength [dict get $domains $name]] / [dict get $chains $name] >
        [llength [dict get $domains $fullest]] / [dict get $chains $fullest]} {
      set fullest $name
    }
  }
  dict incr chains $fullest
}

# snake through bands of rows, then cut into chains of even length
set band [expr {round($scan_band_height * $dbu)}]
set report [open $reports/scan_chains.txt w]
puts $report [format "%-6s %-10s %6s  %s" chain clock flops "first .. last"]
set port 0
foreach name $names {
  set keyed {}
  foreach inst [dict get $domains $name] {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along [$inst getName] $inst]
  }
  # lsort is stable: name, then place along the band, then band
  set ordered [lsort -dictionary -index 2 $keyed]
  set ordered [lsort -integer -index 1 $ordered]
  set ordered [lsort -integer -index 0 $ordered]

  # Flops behind different clock gates share little of the tree, so a chain
  # link between them carries their skew and the derate on both branches
  # into the shift path's hold check. With scan_by_gate the chains take the
  # flops gate by gate, the gates in the order of their flops' mean place.
  if {$scan_by_gate} {
    set members [dict create]
    set position 0
    foreach entry $ordered {
      dict lappend members [clock_gate [lindex $entry 3]] [list $position $entry]
      incr position
    }
    set ranked {}
    dict for {gate entries} $members {
      set sum 0
      foreach entry $entries {
        incr sum [lindex $entry 0]
      }
      lappend ranked [list [expr {double($sum) / [llength $entries]}] $gate]
    }
    set regrouped {}
    foreach item [lsort -real -index 0 $ranked] {
      foreach entry [dict get $members [lindex $item 1]] {
        lappend regrouped [lindex $entry 1]
      }
    }
    set ordered $regrouped
    puts "scan stitch: $name flops taken gate by gate, [dict size $members] gates"
  }

  set count [llength $ordered]
  set pieces [dict get $chains $name]
  for {set piece 0} {$piece < $pieces} {incr piece} {
    set first [expr {$piece * $count / $pieces}]
    set last [expr {($piece + 1) * $count / $pieces - 1}]
    set chain {}
    foreach entry [lrange $ordered $first $last] {
      lappend chain [lindex $entry 3]
    }
    if {[llength $chain] > $scan_chain_limit} {
      error "chain $port of $name holds [llength $chain] flops, over $scan_chain_limit"
    }

    # Taken gate by gate, a chain can end far from its scan_out pin, and the
    # top's scan budget has no room for that wire: the flop nearest the pin
    # moves to the chain's end.
    if {$scan_by_gate} {
      set pin_box [[lindex [[$block findBTerm "scan_out\[$port\]"] getBPins] 0] getBBox]
      set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
      set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
      set nearest -1
      set best {}
      set index 0
      foreach inst $chain {
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {![first_synchronizer_stage $inst] && ($best eq "" || $distance < $best)} {
          set nearest $index
          set best $distance
        }
        incr index
      }
      if {$nearest >= 0} {
        set chain [concat [lreplace $chain $nearest $nearest] [list [lindex $chain $nearest]]]
      }
    }

    # no chain may end on the first stage of a synchronizer
    set end [expr {[llength $chain] - 1}]
    for {set index $end} {$index >= 0} {incr index -1} {
      if {![first_synchronizer_stage [lindex $chain $index]]} {
        break
      }
    }
    if {$index < 0} {
      error "chain $port of $name holds synchronizer stages only"
    }
    if {$index != $end} {
      set chain [concat [lreplace $chain $index $index] [list [lindex $chain $index]]]
    }

    # stitch: scan_in, SI to QN along the chain, scan_out
    set scan_in [$block findBTerm "scan_in\[$port\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$port\]"]
      $scan_in connect $net
    }
    foreach inst $chain {
      set scan_input [$inst findITerm SI]
      if {[$scan_input getNet] ne "NULL"} {
        $scan_input disconnect
      }
      $scan_input connect $net
      set net [output_net $inst QN]
    }
    set scan_out [$block findBTerm "scan_out\[$port\]"]
    $scan_out disconnect
    $scan_out connect $net

    puts $report [format "%-6d %-10s %6d  %s .. %s" $port $name [llength $chain] \
      [[lindex $chain 0] getName] [[lindex $chain end] getName]]
    incr port
  }
}
close $report

# tie cells and buffers that drove the old scan outputs
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![regexp {^(TIELO|TIEHI|BUF)} [[$inst getMaster] getName]]} {
      continue
    }
    set loads 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
        incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
      }
    }
    if {$loads == 0} {
      odb::dbInst_destroy $inst
      set removed 1
    }
  }
}
puts "scan stitch: $total flops in $port chains"
