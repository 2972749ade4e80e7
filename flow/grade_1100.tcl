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

# layout cells: the kit's delay cells are kept for hold repair
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}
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

# no input buffer on a top port that nothing reads
if {$level eq "lec_top"} {
  set unbuffer_unread_ports 1
}

# spare cells and leakage recovery as stages of their own
set place_input 5_spares.odb
set finish_input 8_recover.odb

# hold on the partitions' extracted routes, with room over the targets
if {$level ne "lec_top"} {
  set hold_margin_routed 8
}

# setup repaired with room that the leakage recovery then gives back
set setup_margin 30
set setup_margin_late 30
