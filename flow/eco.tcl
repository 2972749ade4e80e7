source [file join [file dirname [info script]] common.tcl]
source $flow_dir/closure.tcl

# the signed-off layout, both corners
set ::clock_tree_built 1
define_corners slow fast
foreach lib $::env(LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
set_dont_use $::env(DONT_USE)
read_db $::env(ECO_START)
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_wire_values

set db [ord::get_db]
set block [ord::get_db_block]
source $::env(ECO_CONE)

proc sequential {master} {
  return [regexp {^(DFF|SDF|DHL|DLL|ICG)} $master]
}

proc loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr count
    }
  }
  return $count
}

# start state, for the count of touched cells and the nets to route again
set start_cells [dict create]
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    continue
  }
  dict set start_cells [$inst getName] \
    [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
read_spef [file dirname $::env(ECO_START)]/final.spef
report_corner_timing eco_start
remove_fillers
global_route -start_incremental

# Synthesis names a register after its RTL name and the kind of flop that it
# inferred, so a register whose reset or enable the change alters comes back
# under a new suffix. It is found in the layout by its RTL name.
proc rtl_name {name} {
  return [regsub {\$_[A-Z0-9]+(_[A-Z0-9]+)*_$} [string map {\\ ""} $name] ""]
}
set layout_registers [dict create]
foreach inst [$block getInsts] {
  if {[sequential [[$inst getMaster] getName]]} {
    dict lappend layout_registers [rtl_name [$inst getName]] $inst
  }
}
proc find_register {name} {
  global block layout_registers
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    return $inst
  }
  set key [rtl_name $name]
  if {[dict exists $layout_registers $key] && [llength [dict get $layout_registers $key]] == 1} {
    return [lindex [dict get $layout_registers $key] 0]
  }
  return NULL
}

# nets of the cone: leaves are found in the layout, the rest are new
set net_map [dict create]
set new_registers {}
foreach entry $cone_registers {
  lassign $entry name master pins siblings
  if {[find_register $name] eq "NULL"} {
    lappend new_registers $name
  }
}
foreach entry $cone_leaves {
  lassign $entry net kind first second
  switch $kind {
    register {
      if {$first in $new_registers} {
        continue
      }
      set inst [find_register $first]
      if {$inst eq "NULL"} {
        error "eco: register $first is not in the layout"
      }
      set found [[$inst findITerm $second] getNet]
      if {$found eq "NULL"} {
        error "eco: $first/$second is not connected in the layout"
      }
      dict set net_map $net $found
    }
    port {
      set found [[$block findBTerm $first] getNet]
      # past the port buffer, which stays the port's only load
      set sinks [$found getITerms]
      if {[llength $sinks] == 1 && [string match BUF* [[[[lindex $sinks 0] getInst] getMaster] getName]]} {
        set found [[[[lindex $sinks 0] getInst] findITerm Y] getNet]
      }
      dict set net_map $net $found
    }
    default {
      error "eco: leaf $net of kind $kind is not handled"
    }
  }
}
proc mapped_net {net} {
  global net_map block
  if {![dict exists $net_map $net]} {
    dict set net_map $net [odb::dbNet_create $block eco$net]
  }
  return [dict get $net_map $net]
}

# cone cells
set added {}
foreach entry $cone_cells {
  lassign $entry name master pins
  set inst [odb::dbInst_create $block [$db findMaster $master] eco$name]
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect [mapped_net $net]
  }
  lappend added $inst
}

# changed and new registers; new ones are scan flops on a sibling's branch
set old_data_nets {}
set stitched {}
foreach entry $cone_registers {
  lassign $entry name master pins siblings
  set inst [find_register $name]
  if {$inst eq "NULL"} {
    regexp {^DFFHQNx([123])_ASAP7_75t_(R|L)$} $master -> size flavour
    # brackets escaped as in the names that the netlist reader gave the others
    set inst [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$flavour] \
      [string map {[ \\[ ] \\]} $name]]
    set sibling NULL
    foreach candidate $siblings {
      set sibling [find_register $candidate]
      if {$sibling ne "NULL"} {
        break
      }
    }
    if {$sibling eq "NULL"} {
      error "eco: no register on the clock branch of $name"
    }
    [$inst findITerm CLK] connect [[$sibling findITerm CLK] getNet]
    [$inst findITerm SE] connect [[$sibling findITerm SE] getNet]
    [$inst findITerm QN] connect [mapped_net [dict get $pins QN]]
    lappend added $inst
    lappend stitched $inst
  } else {
    set data [$inst findITerm D]
    lappend old_data_nets [$data getNet]
    $data disconnect
  }
  [$inst findITerm D] connect [mapped_net [dict get $pins D]]
}

# the new flops join the chain behind the first changed register
set anchor [find_register [lindex [lindex $cone_registers 0] 0]]
set net [[$anchor findITerm QN] getNet]
set next NULL
foreach iterm [$net getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    set next $iterm
  }
}
if {$next eq "NULL"} {
  error "eco: [$anchor getName] feeds no scan input"
}
$next disconnect
foreach inst $stitched {
  [$inst findITerm SI] connect $net
  set net [[$inst findITerm QN] getNet]
}
$next connect $net

# the chain's scan input, for the chain report
set inst $anchor
while 1 {
  # through hold buffers on the way back
  set input [$inst findITerm SI]
  if {$input eq "NULL"} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set input $iterm
      }
    }
  }
  set net [$input getNet]
  set ports [$net getBTerms]
  if {[llength $ports] > 0} {
    regexp {\[(\d+)\]} [[lindex $ports 0] getName] -> chain
    break
  }
  set inst NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
    }
  }
  if {$inst eq "NULL"} {
    error "eco: the chain of [$anchor getName] has no scan input"
  }
}
set source [open [file dirname $::env(ECO_START)]/reports/scan_chains.txt]
set report [open $reports/scan_chains.txt w]
while {[gets $source line] >= 0} {
  if {[regexp {^(\d+)\s+(\S+)\s+(\d+)\s+(.*)$} $line -> port clock flops ends] && $port == $chain} {
    set line [format "%-6d %-10s %6d  %s" $port $clock [expr {$flops + [llength $stitched]}] $ends]
  }
  puts $report $line
}
close $source
close $report

# sweep the old cones: cells whose outputs no longer reach a load
set removed {}
set reroute [dict create]
set sweep 1
while {$sweep} {
  set sweep 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [sequential [$master getName]]} {
      continue
    }
    set used 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [loads [$iterm getNet]] > 0} {
        set used 1
      }
    }
    if {$used} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm getSigType] eq "SIGNAL"} {
        dict set reroute [$net getName] 1
      }
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
    set sweep 1
  }
}
foreach net [$block getNets] {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset reroute [$net getName]
    odb::dbNet_destroy $net
  }
}
puts "eco: [llength $added] cells added, [llength $removed] removed, [llength $stitched] flops stitched into chain $chain"

# new cells start at the mean place of what they connect to
proc neighbours_place {inst placed} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 40} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour ne $inst && [dict exists $placed [$neighbour getName]]} {
        lassign [$neighbour getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if {[llength $xs] == 0} {
    return {}
  }
  return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}
set placed $start_cells
set waiting $added
while {[llength $waiting] > 0} {
  set still {}
  foreach inst $waiting {
    set place [neighbours_place $inst $placed]
    if {$place eq ""} {
      lappend still $inst
      continue
    }
    $inst setLocation {*}$place
    $inst setPlacementStatus PLACED
    dict set placed [$inst getName] 1
  }
  if {[llength $still] == [llength $waiting]} {
    error "eco: [llength $still] new cells connect to nothing placed"
  }
  set waiting $still
}

# legalize what changed, with every unchanged cell held in place
proc hold_unchanged {hold} {
  global block start_cells
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
      continue
    }
    lassign [dict get $start_cells $name] master location status
    if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} {
      $inst setPlacementStatus [expr {$hold ? "LOCKED" : $status}]
    }
  }
}
hold_unchanged 1
detailed_placement
hold_unchanged 0
check_placement

# repair on the global routes of the changed nets
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
report_stage_timing eco_global_route -global_routing
global_route -start_incremental

# the repair may size and buffer the new cells; the rest of the lane stays
# as signed off, unless the router's options below free it
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} {
    lappend held [$inst getName]
  }
}
set_dont_touch [get_cells $held]

# Unchanged nets keep their routes. Their wires are only estimated here, and
# on the estimates the long ones at the top look as if they needed buffers.
set held_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
    continue
  }
  set changed 0
  foreach iterm [$net getITerms] {
    if {![dict exists $start_cells [[$iterm getInst] getName]]} {
      set changed 1
      break
    }
  }
  if {!$changed} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
repair_design
foreach net $held_nets {
  $net setDoNotTouch 0
}

# small margins, so that only what the change breaks is repaired and the
# thin hold margins of the signed-off layout are left alone
set eco_setup_options {}
set eco_hold_options {}
if {[info exists ::env(ECO_HOOK)] && $::env(ECO_HOOK) ne ""} {
  source $::env(ECO_HOOK)
}
repair_timing -setup -setup_margin 5 {*}$eco_setup_options

# a level that repairs hold only on its extracted routes (the top) does so
# after this stage
if {$hold_margin_late >= 0} {
  repair_timing -hold -hold_margin 2 {*}$eco_hold_options
}
unset_dont_touch [get_cells $held]
hold_unchanged 1
detailed_placement
hold_unchanged 0
check_placement
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
report_stage_timing eco_repair -global_routing

# every net on a new, moved or resized cell, and every net that lost a pin,
# is routed again
set resized 0
set moved 0
set new 0
set changes {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name]} {
    lassign [dict get $start_cells $name] master location status
    set changed 0
    if {$master ne [[$inst getMaster] getName]} {
      incr resized
      set changed 1
      lappend changes "resized $name $master [[$inst getMaster] getName]"
    } elseif {$location ne [$inst getLocation]} {
      incr moved
      set changed 1
      lappend changes "moved $name $location [$inst getLocation]"
    }
    if {!$changed} {
      continue
    }
  } else {
    incr new
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] eq "SIGNAL"} {
      dict set reroute [[$iterm getNet] getName] 1
    }
  }
}
foreach name [dict keys $reroute] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set removed_count 0
foreach name [dict keys $start_cells] {
  if {[$block findInst $name] eq "NULL"} {
    incr removed_count
  }
}
set summary [format "eco: %d cells new, %d removed, %d resized, %d moved, %d nets routed again, of %d cells at the start" \
  $new $removed_count $resized $moved [dict size $reroute] [dict size $start_cells]]
puts $summary
set out [open $reports/eco_summary.txt w]
puts $out $summary
puts $out [join $changes \n]
close $out

# detailed route of the changed nets
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter $droute_iterations -verbose 1
check_antennas -report_file $reports/antenna.rpt
save_stage 8_route

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $reports/route.spef
read_spef $reports/route.spef
report_corner_timing eco_route
