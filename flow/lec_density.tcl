# floorplan
set die_area {0 0 69.12 143.64}
set core_area {1.08 1.08 68.04 142.56}
set top_routing_layer M6
set tap_distance 25
set macro_halo 1.08
set repeater_channels {}

# accumulation banks in two columns back to back, the west pair facing the
# pass-1 input and the east pair the drain logic; column-sum buffers face the
# map output in the east. Each lower edge lies on a multiple of 0.048 um so
# that the M4 pins sit on tracks.
set macro_plan {
  fakeregfile_128x64 R0 {{11.40 35.568} {11.40 74.448}}
  fakeregfile_128x64 MY {{21.96 35.568} {21.96 74.448}}
  fakeram_256x64 MY {{44.28 27.072} {44.28 74.592}}
}

set pin_plan {
  left:* {pass1_*}
  right:* {map_* rb_*}
  bottom:2-40 {clk rst_n scan_*}
}
set pin_layers_horizontal M4
set pin_layers_vertical M5

# scan swap
set scan_exclude {}

# power grid: rails on M1 and M2, straps on M5 and M6, supply pins on M6
set supply_pin_layer M6
# M5 every 2.7 um, so that at least two pairs cross each memory's M4 supply
# pins.
set straps {
  M5 0.120 0.072 2.70 2.70
  M6 0.288 0.096 5.40 2.70
}
set strap_connections {
  M1 M2 -
  M2 M5 -
  M5 M6 -
}
set macro_connections {
  {fakeregfile_128x64 fakeram_256x64} M4 M5 -
}

# global placement and scan stitch
set place_density 0.60
set scan_chain_ports 8
set scan_chain_limit 500
set scan_band_height 5.4

# detailed placement
set setup_margin 0
