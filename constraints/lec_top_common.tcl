source [file join [file dirname [info script]] lec_margins.tcl]
source [file join [file dirname [info script]] lec_period.tcl]

# drivers and loads
set_load 10 [all_inputs]
set_load 10 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]

# leave the clocks' drivers out (lec_clock_driver 0) when the timing views are written,
# because a view counts them into every arc
if {![info exists ::lec_clock_driver] || $::lec_clock_driver} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk axi_clk}]
}

# rst_n is asserted asynchronously into the core reset synchronizer, so its wire is
# bounded by one clk period and has no hold check
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# axi_rst_n likewise into the axi reset synchronizer, bounded by one axi_clk period
set_max_delay -ignore_clock_latency $axi_period -from [get_ports axi_rst_n]
set_false_path -hold -from [get_ports axi_rst_n]

source /opt/signoff/sdc.tcl
