source [file join [file dirname [info script]] common.tcl]
source $flow_dir/closure.tcl
load_corners 7_cts.odb

# Vias dropped straight onto the memories' M4 pins break the spacing to
# the memories' own M4 obstruction. Keep M5 off the pin edges, so that every
# pin is left on M4 first.
set block [ord::get_db_block]
set pin_layer [[ord::get_db_tech] findLayer M4]
set cover_layer [[ord::get_db_tech] findLayer M5]
set margin [expr {round(0.1 * [$block getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $memory_masters} {
    continue
  }
  set edge {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach shape [$iterm getGeometries] {
      lassign $shape layer rect
      if {[$layer getName] ne [$pin_layer getName]} {
        continue
      }
      set box [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      if {$edge eq ""} {
        set edge $box
      } else {
        lassign $edge x1 y1 x2 y2
        set edge [list [expr {min($x1, [lindex $box 0])}] [expr {min($y1, [lindex $box 1])}] \
          [expr {max($x2, [lindex $box 2])}] [expr {max($y2, [lindex $box 3])}]]
      }
    }
  }
  lassign $edge x1 y1 x2 y2
  odb::dbObstruction_create $block $cover_layer \
    [expr {$x1 - $margin}] $y1 [expr {$x2 + $margin}] $y2
}

# global route
set_routing_layers -signal $bottom_routing_layer-$top_routing_layer -clock $bottom_routing_layer-$top_routing_layer
set_global_routing_layer_adjustment $bottom_routing_layer-$top_routing_layer $routing_adjustment
global_route -congestion_report_file $reports/congestion.rpt
report_stage_timing global_route_first -global_routing

# Repair on the global routes. Legalizing the repaired cells and routing
# them again takes back part of the gain in a crowded top, so the repair
# runs in rounds, each on the routes of the one before.
hold_back_setup_cells
for {set round 1} {$round <= $repair_rounds} {incr round} {
  repair_design
  release_setup_cells
  repair_timing -setup -setup_margin $setup_margin_late
  hold_back_setup_cells
  repair_hold -hold_margin $hold_margin_late
  repair_timing -setup_margin $setup_margin_late -hold_margin $hold_margin_late

  # a hold buffer can land in front of a wide memory input, such as a write
  # mask bit that fans out to 16 pins, and break the slew limit there
  repair_design
  clear_repeater_channels
  detailed_placement
  check_placement
  global_route -congestion_report_file $reports/congestion.rpt
  report_stage_timing global_route_$round -global_routing
}
report_stage_timing global_route -global_routing

# detailed route
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter $droute_iterations -verbose 1
check_antennas -report_file $reports/antenna.rpt
save_stage 8_route

# extraction drops the router's patches, so it comes after the save
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $reports/route.spef
read_spef $reports/route.spef
report_corner_timing route
