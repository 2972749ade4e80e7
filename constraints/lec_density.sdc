source [file join [file dirname [info script]] lec_period.tcl]
create_clock -name clk -period $clk_period [get_ports clk]

source [file join [file dirname [info script]] lec_density_common.tcl]
set outside [at_mean_arrival clk]

# synchronized reset from the top
set_input_delay {*}$outside -min 0 [get_ports rst_n]
set_input_delay {*}$outside -max $facing_budget [get_ports rst_n]

# pass-1 stream from the west ports
set_input_delay {*}$outside -min 0 [get_ports {pass1_valid pass1_data pass1_keep pass1_last}]
set_input_delay {*}$outside -max 500 [get_ports {pass1_valid pass1_data pass1_keep pass1_last}]
set_output_delay {*}$outside -min 0 [get_ports pass1_ready]
set_output_delay {*}$outside -max 500 [get_ports pass1_ready]

# map broadcast
set_output_delay {*}$outside -min 0 [get_ports {map_valid map_addr map_data map_done}]
set_output_delay {*}$outside -max $facing_budget [get_ports {map_valid map_addr map_data map_done}]
set_input_delay {*}$outside -min 0 [get_ports map_free]
set_input_delay {*}$outside -max $facing_budget [get_ports map_free]

# register bus
set_input_delay {*}$outside -min 0 [get_ports {rb_valid rb_write rb_addr rb_wdata}]
set_input_delay {*}$outside -max $facing_budget [get_ports {rb_valid rb_write rb_addr rb_wdata}]
set_output_delay {*}$outside -min 0 [get_ports {rb_done rb_rdata rb_error}]
set_output_delay {*}$outside -max $facing_budget [get_ports {rb_done rb_rdata rb_error}]

# scan chains and their enable
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in}]
set_input_delay {*}$outside -max 400 [get_ports {scan_en scan_in}]
set_output_delay {*}$outside -min 0 [get_ports scan_out]
set_output_delay {*}$outside -max 400 [get_ports scan_out]
