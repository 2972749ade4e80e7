# fillers of the three flavours, since the filler beside a cell must match
# its implant and the grade's layout swaps cells to SLVT
set filler_cells {
  FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R
  FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L
  FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL
}
