source [file join [file dirname [info script]] common.tcl]

# design
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_libraries
read_verilog $results/1_synth.v
link_design $level
read_sdc $::env(SDC_FILE)
set_wire_values

# die, rows and tracks
initialize_floorplan -die_area $die_area -core_area $core_area -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal M2-$top_routing_layer

# macros, found by master and placed in name order
# a master may have several entries, filled in the order of its instances
set macro_slots {}
foreach {master orientation corners} $macro_plan {
  foreach corner $corners {
    dict lappend macro_slots $master [list $orientation $corner]
  }
}
dict for {master slots} $macro_slots {
  set names [instances_of $master]
  if {[llength $names] != [llength $slots]} {
    error "$level holds [llength $names] instances of $master, the settings place [llength $slots]"
  }
  foreach name $names slot $slots {
    lassign $slot orientation corner
    place_macro -macro_name $name -location $corner -orientation $orientation -exact
  }
}

# taps, with the rows cut back around every macro
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# channels that take repeaters only
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach box $repeater_channels {
  lassign $box x1 y1 x2 y2
  set blockage [odb::dbBlockage_create $block \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
  $blockage setSoft
}

# pins by interface and edge, or where a settings file places them
if {[info exists pin_places]} {
  source $pin_places
} else {
  foreach {region patterns} $pin_plan {
    set names {}
    foreach bterm [$block getBTerms] {
      foreach pattern $patterns {
        if {[string match $pattern [$bterm getName]]} {
          lappend names [$bterm getName]
          break
        }
      }
    }
    set_io_pin_constraint -region $region -pin_names $names
  }
  place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical \
    -corner_avoidance 1.0 -min_distance 2 -min_distance_in_tracks
}

report_design_area
save_stage 2_floorplan
