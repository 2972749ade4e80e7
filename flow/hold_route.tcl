source [file join [file dirname [info script]] common.tcl]
source $flow_dir/closure.tcl
load_corners 8_route.odb
set block [ord::get_db_block]

# Hold at the top is repaired once, here, on the extracted routes. Before
# routing, the estimates put the top's registers about 10 ps late against
# the partitions' clock pins at the fast corner, and hold repair there
# buffered a skew that routing takes away. The grade's partitions come here
# too, for the few short scan links that detailed routing takes below the
# margin after the repair on the global routes.
read_spef $reports/route.spef
report_corner_timing hold_start

# the routed level before hold repair, for the hold classes
save_stage 8_prehold
file copy -force $reports/route.spef $reports/prehold.spef

set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] \
    [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}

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

# buffers only: every routed cell keeps its size and place
global_route -start_incremental
set_dont_touch [get_cells [dict keys $start_cells]]
set eco_hold_options {}
if {[info exists ::env(ECO_HOOK)] && $::env(ECO_HOOK) ne ""} {
  source $::env(ECO_HOOK)
}
if {$hold_setup_margin ne ""} {
  lappend eco_hold_options -setup_margin $hold_setup_margin
}
hold_back_setup_cells
repair_hold -hold_margin $hold_margin_routed {*}$eco_hold_options
unset_dont_touch [get_cells [dict keys $start_cells]]

hold_unchanged 1
detailed_placement
hold_unchanged 0
check_placement
global_route -end_incremental -congestion_report_file $reports/hold_congestion.rpt

# nets of the new buffers, and the nets that they split, are routed again
set reroute [dict create]
set added 0
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} {
    continue
  }
  incr added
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
set summary "hold: $added buffers added on the extracted routes, [dict size $reroute] nets routed again"
puts $summary
set out [open $reports/hold_summary.txt w]
puts $out $summary
close $out

detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter $droute_iterations -verbose 1
check_antennas -report_file $reports/antenna.rpt
save_stage 8_route

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $reports/route.spef
read_spef $reports/route.spef
report_corner_timing route
