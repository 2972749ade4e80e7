# floorplan
set die_area {0 0 211.68 49.95}
set core_area {1.08 1.08 210.60 48.87}
set top_routing_layer M6
set tap_distance 25
set macro_halo 1.08
set repeater_channels {}

# map banks and table in the west third, pins facing the centre;
# shot buffers in the east third, pins facing the centre. Every macro's
# lower edge lies on a multiple of 0.048 um, so that its M4 pins sit on tracks.
set macro_plan {
  fakeregfile_128x64 MY {{5.40 8.112} {18.90 8.112} {32.40 8.112} {45.90 8.112}}
  fakeram7_64x28 MY {{58.32 22.032}}
  fakeram_256x64 R0 {{162.96 4.032} {185.08 4.032}}
}

# dealer, broadcast and register bus face the top column in the west,
# the shot sorter the east edge
set pin_plan {
  left:* {shot_* map_* rb_*}
  right:* {out_*}
  bottom:2-40 {clk rst_n scan_*}
}
set pin_layers_horizontal M4
set pin_layers_vertical M5

# scan swap
set scan_exclude {}

# power grid: rails on M1 and M2, straps on M5 and M6, supply pins on M6
set supply_pin_layer M6
# M5 every 2.7 um, so that at least two pairs cross each memory's M4 supply
# pins; the lane's offset keeps its straps off the bars over the memories'
# signal pin edges.
set straps {
  M5 0.120 0.072 2.70 0.936
  M6 0.288 0.096 5.40 2.70
}
set strap_connections {
  M1 M2 -
  M2 M5 -
  M5 M6 -
}
set macro_connections {
  {fakeregfile_128x64 fakeram_256x64 fakeram7_64x28} M4 M5 -
}

# global placement and scan stitch
set place_density 0.60
set scan_chain_ports 8
set scan_chain_limit 500
set scan_band_height 5.4

# detailed placement
set setup_margin 0
