# Counts the hold buffers and spare cells of a routed level, by master, area
# and threshold flavour, with the lengths of the hold chains, and sorts each
# hold buffer by the class of the path that it serves: the driver before its
# chain and the sinks after it. The classes are those of flow/hold_classes.py.
# Writes REPORT (text) and REPORT.tsv (one row a hold buffer).
source [file join [file dirname [info script]] trace.tcl]
set report $::env(REPORT)
set root_gate_pattern u_root_gate*

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc is_hold {inst} {
  return [string match hold* [$inst getName]]
}

proc flavour {master} {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> tag]} {
    return [dict get {SL SLVT L LVT R RVT} $tag]
  }
  return other
}

proc area {inst} {
  set master [$inst getMaster]
  return [expr {[$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}]
}

proc out_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc in_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# the kind of an endpoint: port, memory, partition, SI pin, or a cell's pin
proc pin_kind {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    if {[string match fake* [$master getName]]} {
      return memory
    }
    return partition
  }
  if {[[$iterm getMTerm] getName] eq "SI"} {
    return si
  }
  return cell
}

# first driver ahead of a hold buffer other than a hold buffer or repeater,
# with the buffer's place in its chain
proc chain_driver {inst} {
  set length 1
  while {1} {
    set net [in_net $inst]
    if {$net eq "NULL"} {
      return [list none {} $length]
    }
    lassign [net_driver $net] kind driver
    if {$kind eq "port"} {
      return [list port $driver $length]
    }
    if {$kind ne "cell"} {
      return [list none {} $length]
    }
    set previous [$driver getInst]
    if {![is_hold $previous] && ![is_repeater $previous]} {
      return [list [pin_kind $driver] $driver $length]
    }
    set inst $previous
    if {[is_hold $previous]} {
      incr length
    }
  }
}

# every sink behind a hold buffer, through the rest of its chain and through
# repeaters, such as a port's buffer
proc chain_sinks {inst} {
  set sinks {}
  set queue [list $inst]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    set net [out_net $current]
    if {$net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      lappend sinks [list port [$bterm getName]]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set sink [$iterm getInst]
      if {[is_hold $sink] || ([is_repeater $sink] && [llength $queue] < 1000)} {
        lappend queue $sink
      } else {
        lappend sinks [list [pin_kind $iterm] $iterm]
      }
    }
  }
  return $sinks
}

proc behind_root_gate {inst} {
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return 0
  }
  set net [$iterm getNet]
  while {1} {
    lassign [net_driver $net] kind driver
    if {$kind ne "cell"} {
      return 0
    }
    set gate [$driver getInst]
    if {[string match ICG* [[$gate getMaster] getName]]} {
      if {[string match $::root_gate_pattern [$gate getName]]} {
        return 1
      }
      set net [[$gate findITerm CLK] getNet]
    } elseif {[is_repeater $gate]} {
      set net [[$gate findITerm A] getNet]
    } else {
      return 0
    }
  }
}

proc classify {driver_kind driver sinks} {
  set kinds [lmap sink $sinks {lindex $sink 0}]
  if {"si" in $kinds} {
    return "scan shift into SI"
  }
  if {"memory" in $kinds} {
    return "into memories"
  }
  if {$driver_kind eq "memory"} {
    return "out of memories"
  }
  if {"partition" in $kinds} {
    return "into partitions"
  }
  if {$driver_kind eq "partition"} {
    return "out of partitions"
  }
  if {$driver_kind eq "port" || "port" in $kinds} {
    return "from and to ports"
  }
  if {$driver_kind eq "cell"} {
    set start [behind_root_gate [$driver getInst]]
    foreach sink $sinks {
      if {[lindex $sink 0] eq "cell" && [behind_root_gate [[lindex $sink 1] getInst]] != $start} {
        return "across the root clock gate"
      }
    }
  }
  return "flop to flop"
}

set totals [dict create cells 0 area 0.0]
set hold [dict create]
set spare [dict create]
set flavours [dict create]
set rows {}
set chain_ends {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [string match TAPCELL* $name] || [string match FILLER* $name] \
        || [string match DECAP* $name] || [$master getType] eq "CORE_SPACER"} {
    continue
  }
  dict incr totals cells
  dict set totals area [expr {[dict get $totals area] + [area $inst]}]
  dict incr flavours [flavour $name]
  if {[string match spare* [$inst getName]]} {
    dict incr spare $name
  }
  if {[is_hold $inst]} {
    dict incr hold $name
    lassign [chain_driver $inst] driver_kind driver length
    set sinks [chain_sinks $inst]
    set class [classify $driver_kind $driver $sinks]
    set ends_chain 1
    set net [out_net $inst]
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [is_hold [$iterm getInst]]} {
          set ends_chain 0
        }
      }
    }
    if {$ends_chain} {
      lappend chain_ends $length
    }
    lappend rows [list [$inst getName] $name [flavour $name] [format %.4f [area $inst]] $class $driver_kind $length]
  }
}

proc summarize {label counts} {
  set count 0
  set area 0.0
  set by_flavour [dict create]
  set lines {}
  foreach name [lsort [dict keys $counts]] {
    set n [dict get $counts $name]
    set master [[ord::get_db] findMaster $name]
    set a [expr {$n * [$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}]
    incr count $n
    set area [expr {$area + $a}]
    dict incr by_flavour [flavour $name] $n
    lappend lines [format "  %-28s %6d %9.2f um2" $name $n $a]
  }
  set flavour_text [join [lmap {k v} $by_flavour {format "%s %d" $k $v}] ", "]
  return [concat [list [format "%s: %d cells, %.2f um2 (%s)" $label $count $area $flavour_text]] $lines]
}

set out [open $report w]
puts $out "level $::env(LEVEL), database $::env(DB)"
set cells [dict get $totals cells]
puts $out [format "standard cells without taps and fillers: %d, %.2f um2" $cells [dict get $totals area]]
set slvt [expr {[dict exists $flavours SLVT] ? [dict get $flavours SLVT] : 0}]
puts $out [format "flavours: %s; SLVT %.1f%% of cells" \
  [join [lmap {k v} $flavours {format "%s %d" $k $v}] ", "] [expr {100.0 * $slvt / max($cells, 1)}]]
puts $out [join [summarize "hold buffers" $hold] \n]
puts $out [join [summarize "spare cells" $spare] \n]
set lengths [dict create]
foreach length $chain_ends {
  dict incr lengths $length
}
puts $out "hold chains by length (buffers in series): [join [lmap k [lsort -integer [dict keys $lengths]] {format "%d: %d" $k [dict get $lengths $k]}] {, }]"
set classes [dict create]
foreach row $rows {
  dict incr classes [lindex $row 4]
}
puts $out "hold buffers by the class of the path they serve:"
dict for {class n} $classes {
  puts $out [format "  %-28s %6d" $class $n]
}
close $out
set tsv [open $report.tsv w]
puts $tsv [join {instance master flavour area_um2 class driver_kind position} \t]
foreach row $rows {
  puts $tsv [join $row \t]
}
close $tsv
puts "hold buffers [llength $rows], spare cells [expr {[dict size $spare] ? [tcl::mathop::+ {*}[dict values $spare]] : 0}]: $report"
