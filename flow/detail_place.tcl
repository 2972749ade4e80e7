source [file join [file dirname [info script]] common.tcl]
load_stage $place_input

# port buffers and electrical repair
hold_back_setup_cells
if {$port_buffer_cell eq ""} {
  buffer_ports
} else {
  buffer_ports -buffer_cell $port_buffer_cell
}
delay_port_buffers
repair_design
clear_repeater_channels
detailed_placement
report_placed_timing legalized

# setup repair on the placement
release_setup_cells
repair_timing -setup -setup_margin $setup_margin
hold_back_setup_cells
clear_repeater_channels
detailed_placement
optimize_mirroring
check_placement
report_placed_timing detailed

save_stage 6_place
