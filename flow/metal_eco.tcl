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
apply_dont_use
read_db $::env(ECO_START)
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_wire_values
read_spef [file dirname $::env(ECO_START)]/final.spef
report_corner_timing metal_eco_start

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $::env(CHANGE)

# start state of every cell, fill included
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] \
    [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}

proc cell_function {master} {
  regsub {_ASAP7_75t_(R|L|SL)$} $master {} cell
  regsub {(x[0-9]+(p[0-9]+)?f?|xp[0-9]+)$} $cell {} function
  return $function
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# registers by their name in the sources, without the synthesis suffix
set registers [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^(.*)\$_[A-Z0-9_]+_$} $name -> register]} {
    dict set registers $register $inst
  }
}
proc register {name} {
  if {![dict exists $::registers $name]} {
    error "metal eco: register $name is not in the layout"
  }
  return [dict get $::registers $name]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Free spares: every input on the cluster's tie-low net and the output open.
set free [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^(spare_c[0-9]+)_} [$inst getName] -> cluster] || [string match *_tie* [$inst getName]]} {
    continue
  }
  set tied 1
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && ($net eq "NULL" || [$net getName] ne "${cluster}_low")} {
      set tied 0
    }
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      set tied 0
    }
  }
  if {$tied} {
    dict lappend free [cell_function [[$inst getMaster] getName]] $inst
  }
}

# data gate of a register: the cell that drives its data input
proc data_gate {register_name} {
  set net [[[register $register_name] findITerm D] getNet]
  set gate [driver $net]
  if {$gate eq "NULL"} {
    error "metal eco: nothing drives the data input of $register_name"
  }
  return $gate
}

# pins of a gate in product terms: A1 A2 A3 | B1 B2, or A1 A2 | B
proc product_terms {gate} {
  set terms [dict create]
  foreach iterm [$gate getITerms] {
    if {[$iterm isInputSignal]} {
      dict lappend terms [string index [[$iterm getMTerm] getName] 0] $iterm
    }
  }
  return [dict values $terms]
}

# the register's true value: an inverter on its QN that feeds its data gate
proc value_net {register_name} {
  set gate [data_gate $register_name]
  foreach iterm [[[[register $register_name] findITerm QN] getNet] getITerms] {
    set inst [$iterm getInst]
    if {![string match INV* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    foreach load [$net getITerms] {
      if {[$load getInst] eq $gate} {
        return $net
      }
    }
  }
  error "metal eco: no inverter on $register_name feeds its data gate"
}

# the product term of the data gate that holds the register's value
proc hold_term {register_name} {
  set value [value_net $register_name]
  foreach term [product_terms [data_gate $register_name]] {
    set nets [lmap iterm $term {$iterm getNet}]
    if {[llength $term] == 2 && [lsearch -exact $nets $value] >= 0} {
      return $term
    }
  }
  error "metal eco: the data gate of $register_name has no hold term"
}

proc hold_net {register_name} {
  set value [value_net $register_name]
  foreach iterm [hold_term $register_name] {
    if {[$iterm getNet] ne $value} {
      return [$iterm getNet]
    }
  }
  error "metal eco: the hold term of $register_name holds only its value"
}

# input pin of the data gate with the most setup slack
proc slack_input {register_name} {
  set gate [data_gate $register_name]
  set best {}
  foreach iterm [$gate getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set slack [get_property [get_pins [$gate getName]/[[$iterm getMTerm] getName]] slack_max]
    if {$best eq "" || $slack > [lindex $best 1]} {
      set best [list $iterm $slack]
    }
  }
  return [lindex $best 0]
}

# the hold select's complement: the input of the inverter that drives it
proc hold_complement {register_name} {
  set gate [driver [hold_net $register_name]]
  if {$gate eq "NULL" || ![string match INV* [[$gate getMaster] getName]]} {
    error "metal eco: the hold select of $register_name has no inverter"
  }
  return [[$gate findITerm A] getNet]
}

proc resolve {signal} {
  lassign $signal kind register_name
  switch $kind {
    qn {
      set net [[[register $register_name] findITerm QN] getNet]
    }
    q {
      set net [value_net $register_name]
    }
    hold {
      set net [hold_net $register_name]
    }
    hold_n {
      set net [hold_complement $register_name]
    }
    input {
      set net [[slack_input $register_name] getNet]
    }
    default {
      error "metal eco: signal kind $kind is not known"
    }
  }
  if {$net eq "NULL"} {
    error "metal eco: signal $signal is not connected"
  }
  return $net
}

proc net_box {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [centre [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

proc box_distance {x y box} {
  lassign $box x1 y1 x2 y2
  set dx [expr {max(0.0, max($x1 - $x, $x - $x2))}]
  set dy [expr {max(0.0, max($y1 - $y, $y - $y2))}]
  return [expr {hypot($dx, $dy)}]
}

# Signals that name the layout are found before any pin moves.
set gates {}
set net_of [dict create]
set output_of [dict create]
foreach {name function pins output clusters} $change_gates {
  lappend gates $name
  set gate_function($name) $function
  set gate_pins($name) $pins
  set gate_output($name) $output
  set gate_clusters($name) $clusters
  set gate_boxes($name) {}
  set gate_ends($name) {}
  dict set output_of $output $name
  foreach {pin signal} $pins {
    if {[llength $signal] == 2} {
      set net [resolve $signal]
      dict set net_of $signal $net
      lappend gate_boxes($name) [net_box $net]
    }
  }
}

# Splices: the pins that move to a new net, found before any pin moves. The
# new net's far end is the gate that the pins are on.
set splices {}
foreach {register_name kind output} $change_splices {
  switch $kind {
    hold {
      set iterms [hold_term $register_name]
    }
    input {
      set iterms [list [slack_input $register_name]]
    }
    default {
      error "metal eco: splice kind $kind is not known"
    }
  }
  lappend splices $output $iterms
  lappend gate_ends([dict get $output_of $output]) [centre [data_gate $register_name]]
}

# The cost of a spare is the wire that it adds: its distance to the box of
# each net that it joins, and half its distance to the gates at the far end
# of its new nets, whose paths have room. Gates take their spares in the
# order given, but those that join a register's value go first, the
# register with the least slack at its output first, since that value also
# drives an output port.
proc cost {name inst} {
  lassign [centre $inst] x y
  set total 0.0
  foreach box $::gate_boxes($name) {
    set total [expr {$total + [box_distance $x $y $box]}]
  }
  set ends $::gate_ends($name)
  foreach {pin signal} $::gate_pins($name) {
    if {[dict exists $::output_of $signal] && [info exists ::spare_of([dict get $::output_of $signal])]} {
      lappend ends [centre $::spare_of([dict get $::output_of $signal])]
    }
  }
  foreach other $::gates {
    if {[info exists ::spare_of($other)] && [lsearch -exact $::gate_pins($other) $::gate_output($name)] >= 0} {
      lappend ends [centre $::spare_of($other)]
    }
  }
  foreach end $ends {
    set total [expr {$total + 0.5 * hypot($x - [lindex $end 0], $y - [lindex $end 1])}]
  }
  return $total
}

set valued {}
foreach {register_name kind output} $change_splices {
  if {$kind eq "hold"} {
    set flop [register $register_name]
    lappend valued [list [dict get $output_of $output] [get_property [get_pins [$flop getName]/QN] slack_max]]
  }
}
set first {}
foreach entry [lsort -real -index 1 $valued] {
  lappend first [lindex $entry 0]
}
set order {}
set rest {}
foreach name $gates {
  if {$name in $first} {
    continue
  }
  if {[string match bound_* $name]} {
    lappend rest $name
  } else {
    lappend order $name
  }
}
set order [concat $order $first $rest]

set plan_lines {}
foreach name $order {
  set function $gate_function($name)
  set best {}
  set candidates {}
  dict for {kind insts} $free {
    foreach inst $insts {
      if {[string match $function* [[$inst getMaster] getName]]} {
        lappend candidates $inst
      }
    }
  }
  foreach inst $candidates {
    regexp {^spare_(c[0-9]+)_} [$inst getName] -> cluster
    if {[llength $gate_clusters($name)] && $cluster ni $gate_clusters($name)} {
      continue
    }
    set candidate [cost $name $inst]
    if {$best eq "" || $candidate < [lindex $best 1]} {
      set best [list $inst $candidate]
    }
  }
  if {$best eq ""} {
    error "metal eco: no free $function spare for $name in [expr {[llength $gate_clusters($name)] ? $gate_clusters($name) : {any cluster}}]"
  }
  set inst [lindex $best 0]
  set kind [cell_function [[$inst getMaster] getName]]
  dict set free $kind [lsearch -all -inline -not -exact [dict get $free $kind] $inst]
  set spare_of($name) $inst
  lassign [centre $inst] x y
  lappend plan_lines [format "%-14s %-5s %-22s %-20s %7.1f %7.1f  %6.1f" $name $function [$inst getName] \
    [[$inst getMaster] getName] [expr {$x / $dbu}] [expr {$y / $dbu}] [expr {[lindex $best 1] / $dbu}]]
}

# The router follows the pins that change from here on.
set_routing_layers -signal $bottom_routing_layer-$top_routing_layer -clock $bottom_routing_layer-$top_routing_layer
set_global_routing_layer_adjustment $bottom_routing_layer-$top_routing_layer $routing_adjustment
global_route -start_incremental

set touched [dict create]
proc signal_net {signal} {
  global net_of block touched
  if {![dict exists $net_of $signal]} {
    set net [odb::dbNet_create $block $signal]
    if {$net eq "NULL"} {
      error "metal eco: net $signal exists already"
    }
    dict set net_of $signal $net
  }
  set net [dict get $net_of $signal]
  dict set touched [$net getName] $net
  return $net
}

# The spares and their tie nets are dont_touch from the layout, so that no
# repair takes them. Each is freed for its edit and held again after it.
foreach name $gates {
  set inst $spare_of($name)
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 0
    }
  }
}

# rewire: spare inputs leave the tie net, outputs drive the new nets, and the
# spliced pins move to them
foreach name $gates {
  set inst $spare_of($name)
  foreach {pin signal} $gate_pins($name) {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "metal eco: [[$inst getMaster] getName] has no pin $pin"
    }
    if {$signal eq "low"} {
      continue
    }
    set tie [$iterm getNet]
    dict set touched [$tie getName] $tie
    $iterm disconnect
    $iterm connect [signal_net $signal]
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect [signal_net $gate_output($name)]
    }
  }
}
foreach {output iterms} $splices {
  foreach iterm $iterms {
    set old [$iterm getNet]
    dict set touched [$old getName] $old
    $iterm disconnect
    $iterm connect [signal_net $output]
  }
}
foreach name $gates {
  $spare_of($name) setDoNotTouch 1
}
foreach net [dict values $touched] {
  if {[string match spare_c*_low [$net getName]]} {
    $net setDoNotTouch 1
  }
}

# no cell may be added, removed, moved, resized or turned
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    lappend changed "added $name"
    continue
  }
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  if {$now ne [dict get $start_cells $name]} {
    lappend changed "changed $name [dict get $start_cells $name] -> $now"
  }
}
if {[llength [$block getInsts]] != [dict size $start_cells]} {
  lappend changed "[expr {[dict size $start_cells] - [llength [$block getInsts]]}] cells removed"
}
if {[llength $changed]} {
  error "metal eco: the change touched cells: [join [lrange $changed 0 9] {; }]"
}

# the changed nets, routed again with every other wire in place
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $reports/metal_eco_congestion.rpt
report_stage_timing metal_eco_global_route -global_routing

set out [open $reports/metal_eco_plan.txt w]
puts $out "gates of [file tail $::env(CHANGE)] on the spare cells, in the order they were placed;"
puts $out "distance is from the spare to the farthest pin or gate that it joins\n"
puts $out [format "%-14s %-5s %-22s %-20s %7s %7s  %6s" gate kind spare cell x_um y_um dist_um]
puts $out [join $plan_lines \n]
puts $out "\n[dict size $touched] nets rerouted: [join [lsort [dict keys $touched]] { }]"
close $out

detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter $droute_iterations -verbose 1
check_antennas -report_file $reports/antenna.rpt
save_stage 8_route

# finished layout: the fill stayed in place
check_placement
drt::check_drc -output_file $reports/final_drc.rpt
set report [open $reports/final_drc.rpt]
set violations [regexp -all -line {^violation type} [read $report]]
close $report
puts "metal eco: $violations routing violations"

save_stage final
write_verilog -remove_cells $filler_cells $results/final.v
write_verilog -include_pwr_gnd -remove_cells $filler_cells $results/final_pg.v
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $results/final.spef
read_spef $results/final.spef
report_corner_timing metal_eco_final

# the changed registers and their output ports at both corners
set endpoints {}
foreach {register_name kind output} $change_splices {
  lappend endpoints [get_pins [[register $register_name] getName]/D]
}
lappend endpoints {*}[get_ports {rb_rdata[*] rb_error}]
set file $reports/metal_eco_paths.txt
tee -quiet -file $file [list report_checks -path_delay max -corner slow -to $endpoints -group_path_count 50 -endpoint_path_count 1 -format end -digits 1]
tee -quiet -append -file $file [list report_checks -path_delay min -corner fast -to $endpoints -group_path_count 50 -endpoint_path_count 1 -format end -digits 1]
tee -quiet -append -file $file [list report_checks -path_delay max -corner slow -to $endpoints -digits 1 -fields {slew cap fanout}]
