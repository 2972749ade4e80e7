source [file join [file dirname [info script]] common.tcl]
source $flow_dir/closure.tcl
source $flow_dir/trace.tcl
load_corners 6_place.odb 0

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The tree builder puts the memories on a macro tree of their own, clocked
# well apart from the registers, which costs hold buffers at every memory
# input. Take their clock pins off the clock net, and hang each memory on a
# buffer of its own fed from the register tree once that stands.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $memory_masters} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} {
      continue
    }
    set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
    if {[sta::is_clock $pin]} {
      lappend macro_clocks [list $iterm $net]
    }
  }
}
if {[llength $macro_clocks]} {
  foreach entry $macro_clocks {
    [lindex $entry 0] disconnect
  }
  puts "clock tree: [llength $macro_clocks] memory clock pins taken off the tree"
}

set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffers \
  -apply_ndr $clock_ndr {*}$clock_tree_options
set_propagated_clock [all_clocks]

# leaf nets of the register tree, by the clock net that they descend from
proc tree_root {net} {
  while {1} {
    lassign [net_driver $net] kind driver
    if {$kind ne "cell"} {
      return $net
    }
    set inst [$driver getInst]
    if {![is_repeater $inst] || [string match INV* [[$inst getMaster] getName]]} {
      return $net
    }
    set net [[$inst findITerm A] getNet]
  }
}

if {[llength $macro_clocks]} {
  set leaves [dict create]
  foreach inst [$block getInsts] {
    if {![is_flop $inst]} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
      continue
    }
    lassign [net_driver $net] kind driver
    if {$kind ne "cell" || ![is_repeater [$driver getInst]]} {
      continue
    }
    dict set leaves [$net getName] [list $net [$driver getInst] [tree_root $net]]
  }

  # one buffer a memory, fed from a branch above the leaf buffer nearest
  # it, so that the memory is clocked no later than its registers
  set memories [dict create]
  set roots [dict create]
  foreach entry $macro_clocks {
    lassign $entry iterm root
    dict lappend memories [[$iterm getInst] getName] $iterm
    dict set roots [[$iterm getInst] getName] $root
  }
  set count 0
  dict for {name iterms} $memories {
    set root [dict get $roots $name]
    lassign [[lindex $iterms 0] getAvgXY] found x y
    set best {}
    set best_distance {}
    dict for {leaf_name leaf} $leaves {
      lassign $leaf net buffer leaf_root
      if {$leaf_root ne $root} {
        continue
      }
      lassign [$buffer getLocation] bx by
      set distance [expr {abs($bx - $x) + abs($by - $y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $buffer
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "no leaf of the register tree under [$root getName] for $name"
    }
    set input_net [[$best findITerm A] getNet]
    for {set hop 1} {$hop < $memory_clock_levels} {incr hop} {
      lassign [net_driver $input_net] kind driver
      if {$kind ne "cell" || ![is_repeater [$driver getInst]]} {
        break
      }
      set input_net [[[$driver getInst] findITerm A] getNet]
    }
    set pins {}
    foreach iterm $iterms {
      $iterm connect $input_net
      lappend pins [sta::find_pin $name/[[$iterm getMTerm] getName]]
    }
    set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    insert_buffer -buffer_cell $macro_clock_buffer -load_pins $pins \
      -location $location -buffer_name clkmacro -net_name clkmacro
    incr count
  }
  puts "clock tree: $count memories on buffers of their own"
}

# estimates of the tree before repair
estimate_parasitics -placement
report_corner_timing tree

# A clock timed together with a later one gets a chain of buffers at its
# root, so that its registers are clocked at the other's mean arrival
# instead of taking hold buffers on every crossing path.
set ::clock_tree_built 1
foreach {follower leader} $clock_followers {
  set net [get_nets [[[$block findBTerm $follower] getNet] getName]]
  set start [mean_clock_arrival $follower slow]
  set gap [expr {[mean_clock_arrival $leader slow] - $start}]
  set count 0
  if {$gap > 0} {
    insert_buffer -buffer_cell $clock_delay_buffer -net $net -buffer_name clkdelay -net_name clkdelay
    estimate_parasitics -placement
    set step [expr {[mean_clock_arrival $follower slow] - $start}]
    set count [expr {max(1, round($gap / $step))}]
    for {set index 1} {$index < $count} {incr index} {
      insert_buffer -buffer_cell $clock_delay_buffer -net $net -buffer_name clkdelay -net_name clkdelay
    }
    estimate_parasitics -placement
  }
  puts [format "clock tree: %d buffers ahead of %s, %.1f ps from %s" $count $follower \
    [expr {[mean_clock_arrival $leader slow] - [mean_clock_arrival $follower slow]}] $leader]
}

# port budgets follow the tree: read the constraints again now that it stands
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_corner_timing tree_budgets

# setup at the slow corner, hold at the fast one
hold_back_setup_cells
repair_design
release_setup_cells
repair_timing -setup -setup_margin $setup_margin_late
hold_back_setup_cells

# the tree before hold repair, for the hold classes
save_stage 7_prehold
repair_hold -hold_margin $hold_margin_late

# A hold buffer can land in front of a wide memory input, such as a write
# mask bit that fans out to 16 pins, and break the slew limit there.
repair_design
clear_repeater_channels
detailed_placement
check_placement
report_stage_timing cts -placement

save_stage 7_cts
