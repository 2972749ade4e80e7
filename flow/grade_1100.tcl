# fillers of the three flavours, since the filler beside a cell must match
# its implant and the grade's layout swaps cells to SLVT
set filler_cells {
  FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R
  FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L
  FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL
}

# The top's signal pins stand where release 1.0 placed them, so that the chip
# takes either grade in the same place.
if {$level eq "lec_top"} {
  set pin_places $flow_dir/lec_top_pins.tcl
}

# Release 1.2 of the grade: hold fixed at its causes, hold and slew buffers in
# RVT and LVT, spare cells, and leakage recovery after routing.

# Layout cells, by reason. A cell that no group below names is free, also
# where the kit's stock list bars it, such as FILLERxp5, NAND2x1p5, NOR2x1p5
# and the xp cells that drive at least 8 fF.

# delay cells: hold repair frees the RVT and LVT ones through hold_only_cells,
# because as plain buffers the resizer takes them as its smallest buffers
set dont_use_cells {
  HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*
}

# Drive: in RVT at the slow corner these reach the 320 ps transition limit at
# 7.6 fF or less, below the 7.9 fF that 1% of the nets of x1 logic exceed in
# the routed lane. They are barred in every flavour, because repair and
# leakage recovery move cells between flavours.
lappend dont_use_cells \
  INVxp33_ASAP7_75t_* NAND2xp33_ASAP7_75t_* NOR2xp33_ASAP7_75t_* NOR3xp33_ASAP7_75t_* \
  NOR4xp25_ASAP7_75t_* NOR5xp2_ASAP7_75t_* NAND5xp2_ASAP7_75t_* \
  AOI21xp33_ASAP7_75t_* OAI21xp33_ASAP7_75t_* AOI22xp33_ASAP7_75t_* OAI22xp33_ASAP7_75t_* \
  AOI211xp5_ASAP7_75t_* OAI211xp5_ASAP7_75t_* AOI221xp5_ASAP7_75t_* OAI221xp5_ASAP7_75t_* \
  AOI222xp33_ASAP7_75t_* AOI31xp33_ASAP7_75t_* OAI31xp33_ASAP7_75t_* \
  AOI311xp33_ASAP7_75t_* OAI311xp33_ASAP7_75t_* AOI32xp33_ASAP7_75t_* OAI32xp33_ASAP7_75t_* \
  AOI321xp33_ASAP7_75t_* OAI321xp33_ASAP7_75t_* AOI322xp5_ASAP7_75t_* OAI322xp33_ASAP7_75t_* \
  AOI33xp33_ASAP7_75t_* OAI33xp33_ASAP7_75t_* AOI331xp33_ASAP7_75t_* OAI331xp33_ASAP7_75t_* \
  AOI332xp33_ASAP7_75t_* OAI332xp33_ASAP7_75t_* AOI333xp33_ASAP7_75t_* OAI333xp33_ASAP7_75t_* \
  A2O1A1O1Ixp25_ASAP7_75t_* O2A1O1Ixp33_ASAP7_75t_*

# scan flops: the scan swap places its own, and the negative-edge ones have
# no register to serve
lappend dont_use_cells SDFH*_ASAP7_75t_* SDFL*_ASAP7_75t_*

# clock gates: the design places its own from the sources
lappend dont_use_cells ICG*_ASAP7_75t_*

# a flop without a scan twin, negative-edge flops and latches, of which the
# design has none
lappend dont_use_cells DFFHQx4_ASAP7_75t_* DFFLQN*_ASAP7_75t_* DFFLQx4_ASAP7_75t_* \
  DHLx*_ASAP7_75t_* DLLx*_ASAP7_75t_*

# the kit's delay cells, for hold repair only
set hold_only_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
  HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# SLVT for setup repair only
set setup_only_cells {*_ASAP7_75t_SL}

# RVT port buffers
set port_buffer_cell BUFx2_ASAP7_75t_R

# scan links within a clock gate's registers where the placement allows
set scan_by_gate 1

# memories clocked ahead of their launching registers
set memory_clock_levels 3
set macro_clock_buffer BUFx12f_ASAP7_75t_L

# The top's input buffers ahead of its port registers are delay cells, and
# those ahead of a little logic too where setup allows it. A partition's
# input paths count into the top's paths to its pins, whose setup has no
# room for a delay cell, so the partitions' port hold is left to the repair.
if {$level eq "lec_top"} {
  set port_delay_cell HB4xp67_ASAP7_75t_R
  set port_delay_setup_room 150
}

# spare cells and leakage recovery as stages of their own
set place_input 5_spares.odb
set finish_input 8_recover.odb

# hold on the partitions' extracted routes, with room over the targets
if {$level ne "lec_top"} {
  set hold_margin_routed 8
}

# A hold buffer on the extracted routes took the top's pass2_valid path to
# +5 ps of setup in one build, so the top's hold step keeps 20 ps.
if {$level eq "lec_top"} {
  set hold_setup_margin 20
}

# setup repaired with room that the leakage recovery then gives back
set setup_margin 30
set setup_margin_late 30
