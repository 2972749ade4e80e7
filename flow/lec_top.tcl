# floorplan
set die_area {0 0 301.32 230.04}
set core_area {1.08 1.08 300.24 228.96}
set top_routing_layer M7
set tap_distance 25
set macro_halo 1.08

# density under the north-west region, the top column east of it and the
# four lanes stacked north to south against the column. Partition corners lie
# on multiples of 0.144 um in x and 0.048 um in y, so that their M4 and M5
# pins sit on the top's tracks.
set macro_plan {
  lec_density R0 {{4.32 2.976}}
  lec_lane R0 {{85.392 177.12} {85.392 119.04} {85.392 61.008} {85.392 2.976}}
}

# channels between the lanes and the strips over and under them
set repeater_channels {
  {85.392 168.99 297.072 177.12}
  {85.392 110.958 297.072 119.04}
  {85.392 52.926 297.072 61.008}
  {85.392 0.00 297.072 2.976}
  {85.392 227.07 297.072 230.04}
}

# each lane's shot port lies beside its lane
set pin_plan {
  left:2.976-146.616 {pass1_*}
  left:147.69-229.00 {pass2_*}
  top:4.32-85.392 {s_axi_* irq axi_clk axi_rst_n}
  bottom:4.32-85.392 {clk rst_n scan_*}
}
foreach lane {0 1 2 3} bottom {177.12 119.04 61.008 2.976} {
  set patterns [list "out_valid\\\[$lane\\\]" "out_ready\\\[$lane\\\]" "out_last\\\[$lane\\\]"]
  for {set bit [expr {64 * $lane}]} {$bit < 64 * $lane + 64} {incr bit} {
    lappend patterns "out_data\\\[$bit\\\]"
  }
  lappend pin_plan right:$bottom-[format %.3f [expr {$bottom + 49.95}]] $patterns
}
set pin_layers_horizontal M4
set pin_layers_vertical M5

# scan swap, reset synchronizers left out
set scan_exclude {u_core_reset.* u_axi_reset.*}

# power grid: mesh on M8 and M9, supply pins on M9, M7 down to the
# partitions' M6 pins; the top's own rows as in the partitions
set supply_pin_layer M9
# The partitions draw their supply through their M6 pins, whose current
# the static drop analysis takes in at each pin's midpoint, on the lanes'
# centre line (x 191.232). A VSS and VDD pair of M7 straps sits either side
# of that line, with one more pair on each side, the M9 pair crosses it,
# and M8 runs every 2.7 um, so that no pin midpoint is more than 1.35 um of
# M7 from a strap of its own net.
set straps {
  M5 0.120 0.072 5.40 2.70
  M6 0.288 0.096 5.40 2.70
  M7 0.544 0.320 10.80 6.12
  M7 0.544 0.320 250.0 187.992
  M7 0.544 0.320 250.0 191.448
  M8 0.600 0.750 2.70 1.35
  M9 1.600 1.000 21.60 14.752
}
# The deck wants the V6 and V8 cuts further apart than pdngen draws them.
set strap_connections {
  M1 M2 -
  M2 M5 -
  M5 M6 -
  M6 M7 0.078
  M7 M8 -
  M8 M9 0.114
}
set macro_connections {
  {lec_lane lec_density} M6 M7 0.078
}

# global placement and scan stitch
set place_density 0.65
set scan_chain_ports 10
set scan_chain_limit 500
set scan_band_height 5.4

# detailed placement
set setup_margin 0
