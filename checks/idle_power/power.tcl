set window $::env(WINDOW)
set result_file $::env(RESULT)
set vcd_file $::env(VCD)
set scope $::env(VCD_SCOPE)

# inputs
set missing {}
foreach file [concat $::env(LEF_FILES) $::env(LIB_FILES) $::env(NETLIST_FILES) [dict values $::env(PARASITICS)] $::env(SDC_FILE) $vcd_file] {
  if {![file readable $file]} { lappend missing $file }
}
if {[llength $missing]} {
  puts "Error: missing inputs: $missing"
  exit 1
}

# design, with the partitions' nets kept apart so that each takes its own parasitics
foreach lef $::env(LEF_FILES) { read_lef $lef }
foreach library $::env(LIB_FILES) { read_liberty $library }
foreach netlist $::env(NETLIST_FILES) { read_verilog $netlist }
link_design -hier lec_top
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
dict for {instance spef} $::env(PARASITICS) {
  if {$instance eq "top"} {
    read_spef $spef
  } else {
    read_spef -path $instance $spef
  }
}

with_output_to_variable parasitics_text { report_parasitic_annotation -report_unannotated }
puts $parasitics_text
if {![regexp {Found (\d+) unannotated drivers\.(.*?)Found} $parasitics_text -> drivers_without_parasitics listed]} {
  puts "Error: unparsed parasitic annotation report"
  exit 1
}

# drivers without parasitics are expected only where nothing listens
set loaded_without_parasitics {}
foreach name $listed {
  if {[string first / $name] >= 0} {
    set net [[get_pins $name] net]
  } else {
    set net [lindex [get_nets -quiet -of_objects [get_ports $name]] 0]
  }
  set count 0
  if {$net ne "" && $net ne "NULL"} {
    set others [$net connected_pin_iterator]
    while {[$others has_next]} {
      set other [$others next]
      if {[$other is_leaf] && [get_property $other direction] eq "input"} { incr count }
    }
    $others finish
  }
  if {$count} { lappend loaded_without_parasitics $name }
}
if {[llength $listed] != $drivers_without_parasitics} {
  puts "Error: the parasitic annotation report lists [llength $listed] drivers, not $drivers_without_parasitics"
  exit 1
}

# the dump holds nets, not cell pins
read_vcd -nets -scope $scope $vcd_file
report_power

proc add {name keys value} {
  upvar $name table
  if {[dict exists $table {*}$keys]} { set value [expr {[dict get $table {*}$keys] + $value}] }
  dict set table {*}$keys $value
}

proc level_of {name} {
  if {[regexp {^(u_lane[0-3]|u_density)/} $name -> instance]} { return $instance }
  return top
}

# the clock gate or port that a clock pin hangs from, up through the buffers
set sources [dict create]
proc clock_source {pin} {
  global sources
  set net [$pin net]
  if {$net eq "NULL"} { return none }
  set source none
  set pins [$net connected_pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {[$other is_top_level_port]} {
      set source "port [get_full_name $other]"
    } elseif {[$other is_leaf] && [get_property $other direction] eq "output"} {
      set key [get_full_name $other]
      if {![dict exists $sources $key]} {
        set inst [$other instance]
        if {[get_property [$inst liberty_cell] is_clock_gate]} {
          dict set sources $key [get_full_name $inst]
        } else {
          dict set sources $key [clock_source [lindex [get_pins -of_objects $inst -filter "direction == input"] 0]]
        }
      }
      set source [dict get $sources $key]
    }
  }
  $pins finish
  return $source
}

# every leaf instance by level and kind, and the clock network and registers by branch
set scene [sta::cmd_scene]
set sums [dict create]
set branches [dict create]
set pins 0
set annotated 0
set from_clocks 0
set clock_behind_gate 0
set unannotated [dict create]
set bare 0
set macro_pins 0
set macro_annotated 0
foreach inst [sta::network_leaf_instances] {
  set name [get_full_name $inst]
  set level [level_of $name]
  set library_cell [$inst liberty_cell]
  if {$library_cell eq "NULL"} {
    incr bare
    continue
  }
  set cell [get_property $inst ref_name]
  set outputs [get_pins -quiet -of_objects $inst -filter "direction == output"]
  if {[get_property $library_cell is_macro] || [get_property $library_cell is_memory]} {
    set kind macro
  } elseif {1 in [lmap out $outputs { sta::is_clock $out }]} {
    set kind clock
  } elseif {[get_property $library_cell is_sequential]} {
    set kind register
  } else {
    set kind logic
  }
  set power [sta::instance_power $inst $scene]
  foreach part {internal switching leakage total} value $power {
    add sums [list $level $kind $part] $value
  }
  add sums [list $level $kind count] 1

  set clock_inputs {}
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    if {[sta::is_clock $pin]} { lappend clock_inputs $pin }
  }
  if {$kind in {clock register} && [llength $clock_inputs]} {
    set branch [clock_source [lindex $clock_inputs 0]]
    add branches [list $branch $kind power] [lindex $power 3]
    add branches [list $branch $kind count] 1
    if {$kind eq "register"} {
      set toggling [expr {[lindex [get_property [lindex $clock_inputs 0] activity] 0] > 0}]
      add branches [list $branch clocked count] $toggling
      add sums [list $level clocked count] $toggling
    }
  }

  # activity annotation; ungated clock nets take the clock's own activity
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin net] eq "NULL"} continue
    set origin [lindex [get_property $pin activity] 2]
    if {$kind eq "macro"} {
      incr macro_pins
      incr macro_annotated [expr {$origin eq "vcd"}]
      continue
    }
    incr pins
    if {$origin eq "vcd"} {
      incr annotated
      continue
    }
    if {$origin eq "clock"} {
      incr from_clocks
      set probe $pin
      if {[get_property $pin direction] eq "output" || ![sta::is_clock $pin]} {
        set probe [lindex [concat $clock_inputs [get_pins -of_objects $inst -filter "direction == input"]] 0]
      }
      if {![string match "port *" [clock_source $probe]]} { incr clock_behind_gate }
    }
    dict lappend unannotated "$origin $kind $cell/[get_property $pin lib_pin_name]" [get_full_name $pin]
  }
}

# results
set out [open $result_file w]
puts $out "window\t$window"
puts $out "vcd\t$vcd_file"
puts $out "corner\t$::env(CORNER)"
foreach netlist $::env(NETLIST_FILES) { puts $out "netlist\t$netlist" }
dict for {instance spef} $::env(PARASITICS) { puts $out "parasitics\t$instance\t$spef" }
puts $out "drivers_without_parasitics\t$drivers_without_parasitics"
puts $out "loaded_without_parasitics\t[llength $loaded_without_parasitics]"
foreach name [lrange $loaded_without_parasitics 0 4] { puts $out "loaded_example\t$name" }
puts $out "pins\t$pins"
puts $out "annotated\t$annotated"
puts $out "from_clocks\t$from_clocks"
puts $out "clock_behind_gate\t$clock_behind_gate"
puts $out "macro_pins\t$macro_pins"
puts $out "macro_annotated\t$macro_annotated"
puts $out "unlibraried\t$bare"
dict for {what names} $unannotated {
  puts $out "unannotated\t$what\t[llength $names]\t[lindex $names 0]"
}
dict for {level kinds} $sums {
  dict for {kind parts} $kinds {
    if {$kind eq "clocked"} {
      puts $out "clocked\t$level\t[dict get $parts count]"
      continue
    }
    puts $out [join [list power $level $kind [dict get $parts count] \
      [dict get $parts internal] [dict get $parts switching] [dict get $parts leakage] [dict get $parts total]] \t]
  }
}
dict for {branch kinds} $branches {
  set row [list branch $branch]
  foreach kind {clock register} {
    if {[dict exists $kinds $kind]} {
      lappend row [dict get $kinds $kind count] [dict get $kinds $kind power]
    } else {
      lappend row 0 0.0
    }
  }
  lappend row [expr {[dict exists $kinds clocked] ? [dict get $kinds clocked count] : 0}]
  puts $out [join $row \t]
}
puts $out "end"
close $out
puts "RESULT $result_file"
