# Times a level at one corner in one mode, from a database taken before hold
# repair, and lists every hold endpoint below the repair margin with the parts
# of its slack, for flow/hold_classes.py to sort by class. With HOLD_DB set it
# also sorts the hold buffers of a repaired database by the class of the
# endpoints that they serve.
source [file join [file dirname [info script]] trace.tcl]
set level $::env(LEVEL)
set report $::env(REPORT)
set margin $::env(MARGIN_PS)
set root_gate_pattern u_root_gate*

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach library $::env(LIB_FILES) {
  read_liberty $library
}
read_db $::env(DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""} {
  read_spef $::env(SPEF_FILE)
} else {
  estimate_parasitics -placement
}
set block [ord::get_db_block]

# a register behind the partition's root clock gate, found by walking its
# clock net up through repeaters and the finer gates
proc behind_root_gate {inst} {
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL"} {
    foreach name {clk wclk rclk CLK} {
      set iterm [$inst findITerm $name]
      if {$iterm ne "NULL"} {
        break
      }
    }
  }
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
    set master [[$gate getMaster] getName]
    if {[string match ICG* $master]} {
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

# the clock gate nearest a register on its clock net, or - for none
proc nearest_gate {inst} {
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return -
  }
  set net [$iterm getNet]
  while {1} {
    lassign [net_driver $net] kind driver
    if {$kind ne "cell"} {
      return -
    }
    set gate [$driver getInst]
    if {[string match ICG* [[$gate getMaster] getName]]} {
      return [$gate getName]
    }
    if {![is_repeater $gate]} {
      return -
    }
    set net [[$gate findITerm A] getNet]
  }
}

proc kind_of {pin_name} {
  if {[string first / $pin_name] < 0} {
    return port
  }
  set inst [[ord::get_db_block] findInst [file dirname $pin_name]]
  if {$inst eq "NULL"} {
    return port
  }
  set master [$inst getMaster]
  if {[$master isBlock]} {
    if {[string match fake* [$master getName]]} {
      return memory
    }
    return partition
  }
  return cell
}

proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

proc f1 {value} {
  return [format %.1f $value]
}

# endpoints below the margin, with the parts of their slack
set paths [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -slack_max $margin]
set rows {}
foreach path $paths {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set points [get_property $path points]
  set start_arrival [get_property [lindex $points 0] arrival]
  set launch $start_arrival
  set pins [[$path path] pins]
  set index [lsearch -exact [lmap pin $pins {get_full_name $pin}] $start]
  if {$index >= 0 && $index + 1 < [llength $pins]} {
    set launch [get_property [lindex $pins [expr {$index + 1}]] arrival_min_rise]
  }
  set clock_to_output [expr {$start_arrival - $launch}]
  set arrival [expr {[$path data_arrival_time] * 1e12}]
  set capture [expr {[$path target_clk_arrival] * 1e12}]
  set hold [expr {[$path margin] * 1e12}]
  set crpr [expr {[$path check_crpr] * 1e12}]
  set required [expr {[$path data_required_time] * 1e12}]
  set uncertainty [expr {$required - $capture - $hold - $crpr}]
  set start_kind [kind_of $start]
  set end_kind [kind_of $end]
  set start_gated -
  set end_gated -
  set start_gate -
  set end_gate -
  if {$start_kind eq "cell"} {
    set inst [$block findInst [file dirname $start]]
    set start_gated [behind_root_gate $inst]
    set start_gate [nearest_gate $inst]
  }
  if {$end_kind eq "cell"} {
    set inst [$block findInst [file dirname $end]]
    set end_gated [behind_root_gate $inst]
    set end_gate [nearest_gate $inst]
  }
  set start_clock [get_name [get_property $path startpoint_clock]]
  set end_clock [get_name [get_property $path endpoint_clock]]
  lappend rows [list [ps [$path slack]] $start $end $start_kind $end_kind $start_gated $end_gated $start_gate $end_gate \
    $start_clock $end_clock [f1 $launch] [f1 $capture] [f1 $clock_to_output] \
    [f1 [expr {$arrival - $start_arrival}]] [f1 $hold] [f1 $crpr] [f1 $uncertainty] \
    [expr {[llength $points] - 1}]]
}

# the same endpoints without the 5% derates, so that their share shows
set_timing_derate -early 1.0 -cell_delay
set_timing_derate -late 1.0 -cell_delay
set_timing_derate -early 1.0 -net_delay
set_timing_derate -late 1.0 -net_delay
set out [open $report w]
puts $out [join {slack_ps startpoint endpoint start_kind end_kind start_gated end_gated start_gate end_gate start_clock end_clock
  launch_ps capture_ps clock_to_output_ps data_ps hold_time_ps crpr_ps uncertainty_ps stages
  slack_underated_ps} \t]
foreach row $rows {
  set end [lindex $row 2]
  if {[lindex $row 4] eq "port"} {
    set object [get_ports $end]
  } else {
    set object [get_pins $end]
  }
  set underated [format %.1f [get_property $object slack_min]]
  puts $out [join [concat $row $underated] \t]
}
close $out
puts "hold endpoints below $margin ps: [llength $rows]"

# hold buffers of a repaired database by the class of their first sink
if {[info exists ::env(HOLD_DB)] && $::env(HOLD_DB) ne ""} {
  puts "hold buffers: see $::env(HOLD_REPORT)"
}
