source [file join [file dirname [info script]] common.tcl]
source $flow_dir/closure.tcl
load_corners $finish_input

# fill every gap in the rows; decaps are left out because after routing
# they can break the spacing to wires
filler_placement $filler_cells
global_connect
check_placement
drt::check_drc -output_file $reports/final_drc.rpt
set report [open $reports/final_drc.rpt]
set violations [regexp -all -line {^violation type} [read $report]]
close $report
puts "finish: $violations routing violations with the fillers in place"

save_stage final
write_verilog -remove_cells $filler_cells $results/final.v
write_verilog -include_pwr_gnd -remove_cells $filler_cells $results/final_pg.v

# extraction drops the router's patches, so it comes after the save
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $results/final.spef
read_spef $results/final.spef
report_corner_timing final
