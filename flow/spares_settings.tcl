# share of the logic cells held as spares, aimed at and at least
set spare_share 0.020
set spare_share_min 0.015

# No placed cell may lie farther than the limit (um) from a cluster's centre.
# The grid keeps every site within the limit less the margin, which a
# cluster's centre may lie from its grid point.
set spare_distance_limit 20.0
set spare_cluster_margin 0.5

# clusters on one grid over the core, with pitch in um (x y)
set spare_grid core
set spare_pitch {25.0 25.0}

# cells that the layout tool inserts count as no logic cells: port buffers,
# clock tree, repair and hold buffers
set spare_inserted_patterns {
  input* output* clkbuf* clkload* clkmacro* clkdelay* cts_*
  rebuffer* split* wire* load_slew* max_length* max_cap* hold*
}

# spare kinds: the functions of the synthesized netlist credited to each kind,
# the RVT cells that it may hold, and how many every cluster holds at least
set spare_kinds {
  flop     {DFF* SDF* DHL* DLL*}              {DFFHQNx1_ASAP7_75t_R} 1
  inverter {INV*}                             {INVx1_ASAP7_75t_R INVx2_ASAP7_75t_R} 2
  buffer   {BUF* HB*}                         {BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R} 2
  aoi      {AOI*}                             {AOI21x1_ASAP7_75t_R AOI22x1_ASAP7_75t_R} 1
  oai      {OAI* OA* O2A1O1I*}                {OAI21x1_ASAP7_75t_R OAI22x1_ASAP7_75t_R} 1
  nand     {NAND* AND*}                       {NAND2x1_ASAP7_75t_R} 1
  nor      {NOR* OR*}                         {NOR2x1_ASAP7_75t_R} 1
  xor      {XOR* XNOR* FA HA MAJ*}            {XOR2x1_ASAP7_75t_R XNOR2x1_ASAP7_75t_R} 1
  andor    {AO* A2O1A1I*}                     {AO21x1_ASAP7_75t_R AO22x1_ASAP7_75t_R AO32x1_ASAP7_75t_R AO221x1_ASAP7_75t_R} 1
}
set spare_tie_low TIELOx1_ASAP7_75t_R
set spare_tie_high TIEHIx1_ASAP7_75t_R

# The tree builder accepts spare flops under dont_touch once their clock pin
# is on the tie net.
set spare_flops_dont_touch 1

# The top's standard-cell area is the region north of the density partition
# and the strips and channels between the partitions. One grid over the core
# would put a point into each channel at every grid column, so each rectangle
# of that area takes a grid of its own.
if {$level eq "lec_top"} {
  set spare_grid areas
}
