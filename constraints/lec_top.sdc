source [file join [file dirname [info script]] lec_period.tcl]
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name axi_clk -period $axi_period [get_ports axi_clk]

source [file join [file dirname [info script]] lec_top_common.tcl]
set clk_outside [at_mean_arrival clk]
set axi_outside [at_mean_arrival axi_clk]

# pass-1 and pass-2 streams
set_input_delay {*}$clk_outside -min 0 [get_ports {pass1_valid pass1_data pass1_keep pass1_last}]
set_input_delay {*}$clk_outside -max 450 [get_ports {pass1_valid pass1_data pass1_keep pass1_last}]
set_output_delay {*}$clk_outside -min 0 [get_ports pass1_ready]
set_output_delay {*}$clk_outside -max 450 [get_ports pass1_ready]
set_input_delay {*}$clk_outside -min 0 [get_ports {pass2_valid pass2_data pass2_keep pass2_last}]
set_input_delay {*}$clk_outside -max 450 [get_ports {pass2_valid pass2_data pass2_keep pass2_last}]
set_output_delay {*}$clk_outside -min 0 [get_ports pass2_ready]
set_output_delay {*}$clk_outside -max 450 [get_ports pass2_ready]

# shot outputs
set_input_delay {*}$clk_outside -min 0 [get_ports out_ready]
set_input_delay {*}$clk_outside -max 400 [get_ports out_ready]
set_output_delay {*}$clk_outside -min 0 [get_ports {out_valid out_data out_last}]
set_output_delay {*}$clk_outside -max 400 [get_ports {out_valid out_data out_last}]

# scan chains and their enable
set_input_delay {*}$clk_outside -min 0 [get_ports {scan_en scan_in}]
set_input_delay {*}$clk_outside -max $scan_budget [get_ports {scan_en scan_in}]
set_output_delay {*}$clk_outside -min 0 [get_ports scan_out]
set_output_delay {*}$clk_outside -max $scan_budget [get_ports scan_out]

# axi4-lite slave and interrupt
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr s_axi_wvalid s_axi_wdata s_axi_wstrb s_axi_bready s_axi_arvalid s_axi_araddr s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp s_axi_arready s_axi_rvalid s_axi_rdata s_axi_rresp irq}]
set_input_delay {*}$axi_outside -min 0 $axi_inputs
set_input_delay {*}$axi_outside -max 1100 $axi_inputs
set_output_delay {*}$axi_outside -min 0 $axi_outputs
set_output_delay {*}$axi_outside -max 1100 $axi_outputs
