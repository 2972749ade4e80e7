set result_file $::env(RESULT)
set out_dir $::env(OUT_DIR)
set volts $::env(SUPPLY_VOLTS)
set macro_mw $::env(MACRO_MW)
set block_mw [expr {[info exists ::env(BLOCK_MW)] ? $::env(BLOCK_MW) : {}}]
set power_table [expr {[info exists ::env(POWER_TABLE)] ? $::env(POWER_TABLE) : ""}]

# inputs
set missing {}
foreach file [concat $::env(ODB_FILE) $::env(LIB_FILES) $::env(SDC_FILE) $::env(SPEF_FILE) $::env(VCD_FILE) \
    $::env(PLATFORM_DIR)/setRC.tcl $power_table] {
  if {![file readable $file]} { lappend missing $file }
}
if {[llength $missing]} {
  puts "Error: missing inputs: $missing"
  exit 1
}
file mkdir $out_dir

read_db $::env(ODB_FILE)
foreach library $::env(LIB_FILES) { read_liberty $library }
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_FILE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# parasitics that belong to another layout leave most drivers bare
with_output_to_variable parasitics_text { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated drivers} $parasitics_text -> bare_drivers]} {
  puts "Error: unparsed parasitic annotation report"
  exit 1
}
set net_count [llength [$block getNets]]
if {$bare_drivers > 0.01 * $net_count} {
  puts "Error: $bare_drivers of $net_count nets have no parasitics from $::env(SPEF_FILE)"
  exit 1
}

# layer resistances: the kit's rules, with the upper layers that the kit leaves at zero
source $::env(PLATFORM_DIR)/setRC.tcl
dict for {layer resistance} $::env(UPPER_LAYER_RC) {
  set_layer_rc -layer $layer -resistance $resistance
}

# activity of the window
read_vcd -nets -scope $::env(VCD_SCOPE) $::env(VCD_FILE)

# power by instance; memories get their allowance on top of their Liberty power
set scene [sta::cmd_scene]
set sums [dict create standard 0.0 memory 0.0 allowance 0.0 block 0.0]
set counts [dict create]
set pins 0
set annotated 0
set bare 0
set overrides [dict create]
foreach inst [sta::network_leaf_instances] {
  set library_cell [$inst liberty_cell]
  set db_inst [sta::sta_to_db_inst $inst]
  if {$library_cell eq "NULL"} {
    foreach term [[$db_inst getMaster] getMTerms] {
      if {[$term getSigType] in {SIGNAL CLOCK}} {
        puts "Error: [$db_inst getName] ([[$db_inst getMaster] getName]) has signal pins and no Liberty"
        exit 1
      }
    }
    incr bare
    continue
  }
  set name [$db_inst getName]
  set cell [get_property $inst ref_name]
  set power [lindex [sta::instance_power $inst $scene] 3]
  if {[dict exists $macro_mw $cell]} {
    set allowance [expr {[dict get $macro_mw $cell] * 1e-3}]
    dict set sums memory [expr {[dict get $sums memory] + $power}]
    dict set sums allowance [expr {[dict get $sums allowance] + $allowance}]
    dict incr counts $cell
    dict set overrides $name [expr {$power + $allowance}]
    continue
  }
  if {[get_property $library_cell is_macro] || [get_property $library_cell is_memory]} {
    if {![dict exists $block_mw $name]} {
      puts "Error: $name ($cell) is a macro with neither an allowance nor a power of its own"
      exit 1
    }
    set power [expr {[dict get $block_mw $name] * 1e-3}]
    dict set sums block [expr {[dict get $sums block] + $power}]
    dict incr counts $cell
    dict set overrides $name $power
    continue
  }
  dict set sums standard [expr {[dict get $sums standard] + $power}]
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin net] eq "NULL"} continue
    incr pins
    if {[lindex [get_property $pin activity] 2] eq "vcd"} { incr annotated }
  }
}
dict for {name power} $block_mw {
  if {[$block findInst $name] eq "NULL"} {
    puts "Error: no instance $name for its block power"
    exit 1
  }
}

# with a table of instance powers, those stand in for the computed ones
set tabled 0
if {$power_table ne ""} {
  set table [open $power_table]
  gets $table header
  if {[lindex [split $header \t] 0] ne "instance" || [lindex [split $header \t] end] ne "total_w"} {
    puts "Error: $power_table: unparsed header"
    exit 1
  }
  while {[gets $table line] >= 0} {
    set fields [split $line \t]
    set name [lindex $fields 0]
    set power [lindex $fields end]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      puts "Error: $power_table: no instance $name"
      exit 1
    }
    if {[dict exists $macro_mw [[$inst getMaster] getName]]} {
      set power [expr {$power + [dict get $macro_mw [[$inst getMaster] getName]] * 1e-3}]
    }
    dict set overrides $name $power
    incr tabled
  }
  close $table
}
dict for {name power} $overrides {
  set_pdnsim_inst_power -inst $name -power $power
}

# supply nets at the corner's voltage
set nets {}
foreach net [$block getNets] {
  switch [$net getSigType] {
    POWER { set_pdnsim_net_voltage -net [$net getName] -voltage $volts; lappend nets [$net getName] }
    GROUND { set_pdnsim_net_voltage -net [$net getName] -voltage 0; lappend nets [$net getName] }
  }
}
if {[llength $nets] != 2} {
  puts "Error: expected one power and one ground net, found: $nets"
  exit 1
}

set out [open $result_file w]
puts $out "level\t$::env(LEVEL)"
puts $out "odb\t$::env(ODB_FILE)"
puts $out "spef\t$::env(SPEF_FILE)"
puts $out "vcd\t$::env(VCD_FILE) $::env(VCD_SCOPE)"
puts $out "corner\t$::env(CORNER) $volts"
puts $out "power_table\t[expr {$power_table eq "" ? "none" : "$power_table $tabled"}]"
puts $out "pins\t$pins"
puts $out "annotated\t$annotated"
puts $out "unlibraried\t$bare"
puts $out "bare_drivers\t$bare_drivers $net_count"
dict for {part value} $sums { puts $out "power\t$part\t$value" }
dict for {cell count} $counts { puts $out "instances\t$cell\t$count" }
dict for {name power} $block_mw { puts $out "block\t$name\t$power" }

# each rail is fed at its block pins on their highest layer
foreach name $nets {
  set net [$block findNet $name]
  set top_level 0
  set boxes {}
  foreach term [$net getBTerms] {
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        set level [[$box getTechLayer] getRoutingLevel]
        if {$level > $top_level} { set top_level $level }
        lappend boxes $pin $box
      }
    }
  }
  if {$top_level == 0} {
    puts "Error: $name has no pins to feed it"
    exit 1
  }
  set kept 0
  set dropped 0
  foreach {pin box} $boxes {
    if {[[$box getTechLayer] getRoutingLevel] == $top_level} { incr kept } else { incr dropped }
  }
  # pins below the top layer are rebuilt from their top-layer boxes alone
  if {$dropped} {
    foreach term [$net getBTerms] {
      foreach pin [$term getBPins] {
        set upper {}
        foreach box [$pin getBoxes] {
          if {[[$box getTechLayer] getRoutingLevel] == $top_level} {
            lappend upper [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
        odb::dbBPin_destroy $pin
        if {[llength $upper]} {
          set fresh [odb::dbBPin_create $term]
          foreach box $upper { odb::dbBox_create $fresh {*}$box }
          $fresh setPlacementStatus FIRM
        }
      }
    }
  }
  set layer [$tech findRoutingLayer $top_level]
  puts $out "sources\t$name\t[$layer getName]\t$kept\t$dropped"

  set wire_layers [dict create]
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia]} { dict set wire_layers [[$box getTechLayer] getName] 1 }
    }
  }
  foreach wire_layer [dict keys $wire_layers] {
    set ohms [[$tech findLayer $wire_layer] getResistance]
    puts $out "resistance\t$name\t$wire_layer\t$ohms"
    if {$ohms <= 0} {
      puts "Error: $name has wires on $wire_layer, which has no resistance"
      exit 1
    }
  }

  utl::teeStringBegin
  analyze_power_grid -net $name -voltage_file $out_dir/$name.voltage.csv
  set text [utl::teeStringEnd]
  foreach {key pattern} {total_w {Total power\s*:\s*(\S+)} supply_v {Supply voltage\s*:\s*(\S+)}
      worst_v {Worstcase voltage\s*:\s*(\S+)} drop_v {Worstcase IR drop\s*:\s*(\S+)} drop_pct {Percentage drop\s*:\s*(\S+)}} {
    if {![regexp $pattern $text -> value]} {
      puts "Error: no '[lindex [split $pattern \\] 0]' in the report of $name"
      exit 1
    }
    puts $out "grid\t$name\t$key\t$value"
  }
  puts $out "voltages\t$name\t$out_dir/$name.voltage.csv"
}
puts $out "end"
close $out
puts "RESULT $result_file"
