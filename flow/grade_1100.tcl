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
