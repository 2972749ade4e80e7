source [file join [file dirname [info script]] lec_period.tcl]
create_clock -name clk -period $clk_period [get_ports clk]

source [file join [file dirname [info script]] lec_lane_common.tcl]
set outside [at_mean_arrival clk]

# synchronized reset from the top
set_input_delay {*}$outside -min 0 [get_ports rst_n]
set_input_delay {*}$outside -max $facing_budget [get_ports rst_n]

# dealer queue
set_input_delay {*}$outside -min 0 [get_ports {shot_valid shot_data shot_last}]
set_input_delay {*}$outside -max $facing_budget [get_ports {shot_valid shot_data shot_last}]
set_output_delay {*}$outside -min 0 [get_ports shot_ready]
set_output_delay {*}$outside -max $facing_budget [get_ports shot_ready]

# map broadcast
set_input_delay {*}$outside -min 0 [get_ports {map_valid map_addr map_data}]
set_input_delay {*}$outside -max $facing_budget [get_ports {map_valid map_addr map_data}]
set_output_delay {*}$outside -min 0 [get_ports map_free]
set_output_delay {*}$outside -max $facing_budget [get_ports map_free]

# register bus
set_input_delay {*}$outside -min 0 [get_ports {rb_valid rb_write rb_addr rb_wdata}]
set_input_delay {*}$outside -max $facing_budget [get_ports {rb_valid rb_write rb_addr rb_wdata}]
set_output_delay {*}$outside -min 0 [get_ports {rb_done rb_rdata rb_error}]
set_output_delay {*}$outside -max $facing_budget [get_ports {rb_done rb_rdata rb_error}]

# shot output to the east ports
set_input_delay {*}$outside -min 0 [get_ports out_ready]
set_input_delay {*}$outside -max 450 [get_ports out_ready]
set_output_delay {*}$outside -min 0 [get_ports {out_valid out_data out_last}]
set_output_delay {*}$outside -max 450 [get_ports {out_valid out_data out_last}]

# scan chains and their enable
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in}]
set_input_delay {*}$outside -max 400 [get_ports {scan_en scan_in}]
set_output_delay {*}$outside -min 0 [get_ports scan_out]
set_output_delay {*}$outside -max 400 [get_ports scan_out]
