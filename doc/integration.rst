Ratonel-LEC integration notes
=============================

Ratonel-LEC is placed in the chip as one hard block, ``lec_top``, of
301.32 x 230.04 um in ASAP7. It contains the top level's logic and five
hardened partitions, the density partition ``u_density`` and the four lanes
``u_lane0`` to ``u_lane3``, which hold the 34 SRAM macros. The core clock
``clk`` runs at 1.0 GHz and the AXI4-Lite port on ``axi_clk`` at half of it.
The function is given in the Ratonel-LEC specification, and the ports and
registers in the Ratonel-LEC interface reference.

The block is signed off. In the sign-off run of release 1.0, one
``make signoff`` from a clean checkout of commit ebc1239, the sign-off command
gave ``SIGNOFF PASS`` on the lane, the density partition and the top, and on
the lane and the top after the late change, and no check stands pending. The
project's own scan, four-state, flat timing, idle-power and target checks
passed, before and after the late change. Release 1.0 is commit 9f7192a,
which differs from ebc1239 only in the project's checks. The figures in these
notes are from that run unless the text names another source (the run record
*Closure: every level signed off, before and after the late change*).

Placement
---------

The outline runs from (0, 0) to (301.32, 230.04) um with its origin at the
lower-left corner, and the core lies 1.08 um inside it (the top's final DEF).
The block was built and checked in R0. MX, MY and R180 are allowed, since
they keep the M4 pins horizontal and the M5 pins vertical, but they swap the
pin edges and no mirrored placement has been routed. R90, R270 and the
rotated mirrors are not allowed, because they would turn the M4 pins north
and south.

Each signal pin centre lies 0.012 um off a multiple of 0.048 um from the
block's origin, in y for the M4 pins and in x for the M5 pins. The width and
the height are each 0.024 um off a multiple of 0.048 um, which puts mirrored
pins on the same grid. The block's lower-left corner must lie on a multiple of
0.144 um in x and 0.048 um in y from the chip's origin, where the router's
tracks start, as the partitions lie in the top. The pins then sit on the
chip's M4 and M5 tracks. The router finds no access to a pin off its tracks.

The chip's rows must be cut back 1.08 um around the outline, the keep-out
that the block holds around its partitions and memories. Each top port has a
buffer between its pin and the logic behind it (electrical check of the
sign-off run).

The top routes its signals up to M7 and carries its supply grid on M7 to M9.
The M7 straps run north to south over the partitions at a pitch of 10.80 um,
with two more pairs beside the lanes' centre line at x = 191.232 um. The M8
straps run east to west every 2.70 um and the M9 straps north to south at a
pitch of 21.60 um. The top's sign-off run found 16,783 um of signal wire on
M7 and none on M8 or M9. The chip must route nothing over the block on any
layer from M1 to M9. Its signals reach the block only at the pins on the
edges, and its grid only at the M9 straps.

Pins
----

Pins on the west and east edges are on M4, and pins on the north and south
edges on M5. Each pin is 0.024 um wide and 0.084 um deep, with its centre
0.042 um inside the edge. The spans are the pin centres in the top's final
DEF, in R0.

=====  =====  ====  ======================  ==================================
edge   layer  pins  span (um)               ports
=====  =====  ====  ======================  ==================================
west   M4     263   y 3.996 to 145.596      ``pass1_*``
west   M4     263   y 166.140 to 196.572    ``pass2_*``
east   M4     67    y 178.812 to 220.284    lane 0: ``out_data[63:0]`` and
                                            bit 0 of ``out_valid``,
                                            ``out_ready``, ``out_last``
east   M4     67    y 120.732 to 162.204    lane 1: ``out_data[127:64]``, bit 1
east   M4     67    y 62.652 to 104.124     lane 2: ``out_data[191:128]``, bit 2
east   M4     67    y 4.668 to 46.140       lane 3: ``out_data[255:192]``, bit 3
north  M5     117   x 4.380 to 85.308       ``s_axi_*``, ``irq``, ``axi_clk``
                                            (x 74.556), ``axi_rst_n``
south  M5     103   x 4.380 to 85.308       ``clk`` (x 11.004), ``rst_n``,
                                            ``scan_en``, ``scan_in``,
                                            ``scan_out``
=====  =====  ====  ======================  ==================================

Supplies
--------

The supply pins are the M9 straps of the block's grid, 14 for each rail, each
1.60 um wide and running from y = 1.071 to 228.969 um. The VSS straps are
centred at x = 15.832 + 21.60 k um and the VDD straps at x = 18.432 + 21.60 k
um, for k = 0 to 13, in the block's coordinates in R0. A chip grid on M9 that
continues them must keep this pitch and offset.

The figures below are at the typical corner (0.70 V), where power and static
drop are judged. The current on each rail is the power over 0.70 V.

=================================  ========  ========  ==============================
load                               power     current   source
=================================  ========  ========  ==============================
whole workload run                 197.1 mW  281.6 mA  power check of the top's
                                                       sign-off run
whole workload run, late change    197.3 mW  281.8 mA  the same after the late change
                                                       (run 15)
full load, densest 3 us of the     270.2 mW  386.0 mA  idle-power check, load window
workload                                               (cells 68.0 mW, memories
                                                       150.2 mW), and 52.0 mW for
                                                       the 34 memories
idle, clocks running, no traffic   10.1 mW   14.5 mA   idle-power check, rest window
                                                       (cells 5.74 mW, memories
                                                       4.38 mW)
idle, with the memory powers of    62.1 mW   88.7 mA   the idle figure and 52.0 mW
the sign-off command                                   for the 34 memories
=================================  ========  ========  ==============================

The sign-off command adds the specification's memory powers (2.0 mW for each
256x64, 1.5 mW for each 128x64 and 0.5 mW for each 64x28 memory, 52.0 mW in
all) to the memories' Liberty power, and the idle-power check counts the
memories by their Liberty power alone. Idle standard-cell power is 8.43% of
the standard-cell power at full load, and 8.41% after the late change
(run 15), against the specification's 15%. No dynamic or peak current has been
analysed.

The specification's static IR-drop limit is 3% of the supply on each rail. It
is split into 2% for the top's grid and 1% for each partition's grid,
because their drops add. The whole 3% is spent below the M9 straps, and none
of it is left to the chip. The block's drop figures were solved with both
rails fed at the nominal supply at all 28 M9 straps, over their full length.
The chip's grid must therefore give the nominal supply at each M9 strap of
both rails, and any drop in the chip's grid must come out of the chip's
supply margin, outside the block's 3%. A grid that feeds the straps only at
their ends can add drop along them that these figures do not hold.

==================  ======  ===================  ===================
grid                share   whole run, VDD/VSS   densest 3 us, VDD/VSS
==================  ======  ===================  ===================
top                 2%      0.75% / 1.04%        not recorded
lane                1%      0.51% / 0.51%        0.51% / 0.41%
density partition   1%      0.35% / 0.33%        0.47% / 0.45%
top and a lane      3%      1.26% / 1.55%
==================  ======  ===================  ===================

The whole-run figures are the sign-off command's, which judges the limits
over the whole workload run, and are the same after the late change. The
command takes each partition's current into the top's grid at the midpoints
of the partition's M6 supply pins. The row for the top and a lane adds the
two worst drops, although they lie at different places. The densest-window
figures are the project's grid solve on the partitions' grids as built (the
run record *Closure: every level signed off, before and after the late
change*, section Partition grids at full load). Over that window the solve
gave the top's grid 0.72% (VSS) on the same layout, in the checkout where the
work was done.

The project's grid solve no longer judges the limits, which the sign-off
command now checks at every level. At the lane its solve with the command's
own instance powers reads 0.32% against the command's 0.51%, so its
densest-window figures above may read low by as much as 37.6%.

Clocks
------

=========  ==================  ========  =======  ===============================
clock      port                func      shift    source
=========  ==================  ========  =======  ===============================
clk        south, x 11.004 um  1.0 ns    10.0 ns  chip
axi_clk    north, x 74.556 um  2.0 ns    10.0 ns  clk divided by two outside the
                                                  block
=========  ==================  ========  =======  ===============================

``axi_clk`` is divided from ``clk`` outside the block, and each rising edge
of ``axi_clk`` at its port must come within the offsets below of a rising
edge of ``clk`` at its port. The constraints define both clocks on their
ports with rising edges at 0 and time the paths between the domains (the
request and acknowledge handshake between the AXI slave and the register-bus
master) against the 1,000 ps between the nearest rising edges. The divided
clock must therefore be neither inverted nor shifted by half a ``clk``
period.

The sign-off runs time the two clocks with no offset between their ports.
These are the worst register-to-register paths between the clocks, from the
top's sign-off run of release 1.0 and of the grade's release 1.4 (run 15,
``make crossing``):

==============  ===========  ==========  ===========  ==========
paths           release 1.0              grade, release 1.4
--------------  -----------------------  -----------------------
\               setup at SS  hold at FF  setup at SS  hold at FF
==============  ===========  ==========  ===========  ==========
clk to axi_clk  +415.9 ps    +18.4 ps    +211.8 ps    +21.3 ps
axi_clk to clk  +344.6 ps    +16.4 ps    +134.7 ps    +13.4 ps
==============  ===========  ==========  ===========  ==========

An ``axi_clk`` edge that reaches its port some picoseconds after the ``clk``
edge takes them from the hold slack of the paths from ``clk`` into
``axi_clk`` and from the setup slack of the paths back, and an earlier edge
from the other two. ``make crossing`` times every such path again with the
``axi_clk`` port moved by 10 ps either way and finds each slack moved by
exactly that. The least slack of each side over SS, TT and FF is therefore
the offset that a release tolerates:

=================================  ==================  ==================  ==========================================
release                            ``axi_clk`` late    ``axi_clk`` early   timed on
                                   by at most          by at most
=================================  ==================  ==================  ==========================================
1.0                                18.4 ps             16.4 ps             the top's sign-off run (run 15, the
                                                                           layout of run 07)
1.1, grade                         10.7 ps             8.5 ps              the layout's own extraction, built again
                                                                           from commit a6a24a1
1.2 and 1.3, grade                 12.4 ps             23.0 ps             the layout's own extraction, built again
                                                                           from commit de4cd5b (1.3 keeps 1.2's top)
1.4, after the late change         18.2 ps             16.4 ps             the top's sign-off run (run 15)
1.4, grade                         21.3 ps             13.4 ps             the top's sign-off run (run 15)
=================================  ==================  ==================  ==========================================

Inside the block the ``axi_clk`` tree is delayed at its root by a chain of
buffers, which brings its arrival at the AXI slave near that of ``clk`` at
the top's registers (Floorplan and power grid, section Clock trees and
routing). The arrivals below are the means over the top's registers of each
clock, from which the port budgets count. The port skew is the largest
distance of a port register from that mean, against the specification's 5%
of the period (50 ps on ``clk``, 100 ps on ``axi_clk``). Both come from the
clock checks of the top's sign-off runs.

=========  ====================  ========  ========  ========  ============
clock      port registers        SS        TT        FF        port skew,
                                                               SS / FF
=========  ====================  ========  ========  ========  ============
clk        539 of the top        438.2 ps  325.3 ps  263.1 ps  5.4 / 6.1 ps
axi_clk    124 of the AXI slave  479.8 ps  347.1 ps  269.7 ps  0.7 / 0.8 ps
=========  ====================  ========  ========  ========  ============

After the late change ``clk``'s figures and port skews are the same, and
``axi_clk``'s means are 480.1, 347.3 and 269.9 ps with a port skew of 0.8 ps
at SS and at FF.

The flat timing check measures the insertion delay from the clock ports to
the register clock pins through both levels, midway between the early and
late arrival. Its means for the top agree with the sign-off run's to within
0.05 ps. The table gives the design as signed off.

===========  ========  =========  ==========================  ==========================
level        clock     registers  SS, min / mean / max (ps)   FF, min / mean / max (ps)
===========  ========  =========  ==========================  ==========================
top          clk       3,767      432.4 / 438.1 / 443.0       259.6 / 263.1 / 269.3
top          axi_clk   128        479.3 / 479.9 / 480.6       268.9 / 269.7 / 270.5
u_density    clk       3,530      422.8 / 427.6 / 434.4       243.4 / 251.6 / 264.3
u_lane0      clk       3,514      417.5 / 427.2 / 432.9       244.7 / 252.8 / 263.5
u_lane1      clk       3,514      413.5 / 423.2 / 428.8       244.6 / 252.7 / 263.4
u_lane2      clk       3,514      416.4 / 426.1 / 431.8       244.2 / 252.3 / 263.1
u_lane3      clk       3,514      411.9 / 421.5 / 427.2       242.7 / 250.9 / 261.6
===========  ========  =========  ==========================  ==========================

On average the partitions' boundary registers are clocked 6.2 to 13.4 ps
earlier than the top's port registers at SS, and 11.0 to 14.2 ps earlier at
FF. The largest difference between a boundary register and a top port
register is 29.4 ps at SS and 26.4 ps at FF, both at ``u_lane3``. The worst
clock slew at a register clock pin is 36.7 ps at SS and 23.5 ps at FF.

After the late change each lane has 3,529 registers and the top's
``axi_clk`` 129. The lanes' means move later by 0.5 ps at SS and 0.3 ps at
FF, and ``axi_clk``'s by 0.3 and 0.2 ps. The boundary registers then lead
the top's port registers by 6.2 to 13.0 ps at SS and 11.0 to 13.9 ps at FF,
the largest difference is 29.1 ps at SS and 26.2 ps at FF, again at
``u_lane3``, and the worst clock slew at a register clock pin is 46.1 ps at
SS and 31.2 ps at FF, at the lane's limit flops (``u_limit``).

The specification's 60 ps of clock slew is judged at TT. The sign-off runs
found 27.4 ps at the top, 27.1 ps in the lane and 26.4 ps in the density
partition as signed off, and 35.9 ps in the lane after the late change, with
the top's figure unchanged.

The port budgets count from the mean clock arrival at the block's
registers, not from the clock pin. The chip's registers that drive or take a
port must be clocked at the same instant as the block's port registers. The
chip's tree must therefore reach the block's ``clk`` and ``axi_clk`` pins
earlier than the chip's registers by the block's insertion delay. Any
difference between the two arrivals comes out of the port budget, for setup
when the chip's edge is early at an output or late at an input, and for hold
the other way round.

Resets
------

=============  ===========  =========================================  ==========
port           domain       assertion and release                      least low
=============  ===========  =========================================  ==========
``rst_n``      core, clk    asynchronous, takes effect at the third    4 cycles
                            rising edge of ``clk`` and ends four
                            rising edges after the port rises
``axi_rst_n``  AXI,         the same on ``axi_clk``                    4 cycles
               axi_clk
=============  ===========  =========================================  ==========

Both resets are active low, and each passes through a synchronizer of its
domain in the top, which lets the chip assert and release them at any time.
The clock of the domain must run during its reset, because the functional
flops take the reset synchronously. Inside the block each reset port has a
maximum delay to its synchronizer (1,000 ps for ``rst_n``, 2,000 ps for
``axi_rst_n``) and no hold check.

A core reset alone clears the pipelines, queues, shot buffers and counters,
returns the core registers to their reset values and lowers ``pass1_ready``,
``pass2_ready`` and ``out_valid``. After it ends, ``pass1_ready`` stays low
for the 128-cycle clear of the accumulation banks. The AXI domain keeps
running, and an access that reaches the core during the reset completes with
SLVERR and changes nothing. Software can therefore read the top's ID register
until it completes with OKAY. From release 1.4, a table write that the core
had taken before the reset is done in all four lanes and completes with OKAY,
and one that the reset stopped completes with SLVERR and changes no lane, so
the response tells software which of the two happened. The edge-bias limit
holds no limit after the reset in both cases, so TABLE[63] is written again,
as after every core reset. An AXI reset alone clears the AXI slave and leaves
the core running with its registers unchanged. An access that the core had
already taken completes there, but its response is lost.

After each core reset, and before the next stripe, software must write:

- GRID into the density partition and the four lanes, the four weights, the
  lanes' SR_GAIN, SUBFIELD and IRQ_ENABLE, which are back at their reset
  values.
- After the late change, TABLE[63] with the edge-bias limit in bits 7:0. The
  limit register returns to 255 (no limit) while the table keeps entry 63.
  A read of TABLE[63] returns the table entry and not the limit, and cannot
  show that the limit was lost.

The CD table keeps its contents through a core reset and is written once after
power-up.

Port budgets
------------

A budget is an external delay counted from the mean clock arrival at the
block's registers. The maximum is the chip's share of the period. The
minimum is 0 on all ports, and the chip's paths must meet hold with no help
from the block. All ports, clocks included, were timed with a driver of
``BUFx4_ASAP7_75t_R`` and a load of 10 fF (Timing budgets, section Port
budgets). A weaker driver or a larger load must be timed again with the
block's Liberty view.

=====  ================================  ========  =========  ========
edge   ports                             clock     func       shift
=====  ================================  ========  =========  ========
west   ``pass1_*``, ``pass2_*``          clk       450 ps     3,000 ps
east   ``out_*``                         clk       400 ps     3,000 ps
north  ``s_axi_*``, ``irq``              axi_clk   1,100 ps   3,000 ps
south  ``scan_in``, ``scan_out``         clk       300 ps     3,000 ps
south  ``scan_en``                       clk       held at 0  3,000 ps
=====  ================================  ========  =========  ========

The scan ports carry nothing in ``func`` and have 30% of the period there only
so that they are timed. ``rst_n`` and ``axi_rst_n`` have no budget (see
Resets). ``out_ready`` is not registered at the lane boundary and drives the
load enables of the lane's output stage in the same cycle, inside its 400 ps
budget.

The worst port paths of the top's sign-off runs show the margin left for the
chip's clock offset. The table holds the worst path of each check in either
state, and the worst functional and AXI inputs. The input hold rows come from
the runs' tables of endpoint slacks, because each run's worst hold path at FF
lies inside the top.

============  ======  ==========  ============  ========================================================
check         corner  as signed   after the     path
                      off         late change
============  ======  ==========  ============  ========================================================
input setup   SS      +51.0 ps    +52.8 ps      ``scan_in[24]`` to ``u_lane0/scan_in[6]``
input setup   SS      +52.6 ps    +52.5 ps      ``pass2_valid`` to ``u_ingress.skid_data[45]``
output setup  SS      +105.4 ps   +104.9 ps     ``u_lane0/scan_out[0]`` to ``scan_out[18]``
input hold    FF      +6.3 ps     +6.3 ps       ``pass2_data[206]`` to ``u_ingress.skid_data[206]``
input hold    FF      +6.4 ps     +6.5 ps       ``s_axi_wdata[5]`` to ``u_axi_slave.request_wdata[5]``
input hold    FF      +6.5 ps     +6.3 ps       ``s_axi_wdata[26]`` to ``u_axi_slave.request_wdata[26]``
output hold   FF      +62.2 ps    +62.3 ps      ``u_axi_slave.s_axi_rresp[1]`` to ``s_axi_rresp[1]``
============  ======  ==========  ============  ========================================================

Flat timing through both levels, with the netlists and parasitics of all
levels read together, meets setup by +29.2 ps at SS in ``func`` and hold by
+2.6 ps at FF in both modes, before and after the late change (the project's
flat timing check). Its thinnest hold path runs from the density partition's
map output (``u_density/u_broadcast.map_data[127]``) into the top's
``u_broadcast.first_data[127]``, which the top's sign-off runs, through the
partition's Liberty view, put at +3.8 ps. The check counts the
port budgets from the top's mean clock arrival as the sign-off run gives it,
so its port paths at the top and the density partition do not move with the
late change.

Scan
----

The block has 50 scan chains, one for each bit of ``scan_in`` and
``scan_out``. ``scan_en`` selects shift and drives the test enable of each
clock gate. A chain stays inside one partition and one clock domain, and the
reset synchronizers are in no chain. The scan check of the sign-off run
shifted each chain in simulation and found these lengths and polarities,
which the chain reports of the layouts match. The table gives the design as
signed off. The late change lengthens chain 0 and chains 8k+22, and the table
in section Late change gives their lengths and polarities after it.

===================  ==========  ========  =====================  ==========
scan bits            owner       clock     flops                  output
===================  ==========  ========  =====================  ==========
0                    top         axi_clk   124                    true
1 to 8               top         clk       418                    true
9                    top         clk       419                    inverted
10 to 12, 14 to 16   density     clk       441                    inverted
13, 17               density     clk       442                    true
8k+18 to 8k+20,      lane k      clk       439                    inverted
8k+23, 8k+24
8k+21, 8k+25         lane k      clk       440                    true
8k+22                lane k      clk       439                    inverted
===================  ==========  ========  =====================  ==========

A scan flop drives its chain from an inverted output, and a chain of odd
length comes out inverted at ``scan_out``.

For shift, ``scan_en`` is held high, both clocks run at 100 MHz with rising
edges aligned, and ``rst_n`` and ``axi_rst_n`` are held high. Chain 0 runs on
``axi_clk``, which must run in shift as well. The longest chain takes 442
shift cycles (4.42 us) before the late change and 454 (4.54 us) after it.
Each port has 3,000 ps of the 10 ns period in shift. Capture cycles with
``scan_en`` low are timed as the ``func`` mode. The transition of ``scan_en``
between shift and capture is not timed at any level, and the test program
must let it settle before the next clock edge, for example by holding the
clocks while it changes.

Views and estimates
-------------------

The views are abstracts and extractions of the routed layouts at three corners
of the kit's cells: SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V,
0 C).

====================  ==========  ==================================================
view                  corners     standing
====================  ==========  ==================================================
memories              TT only     The kit gives the three memories a typical view
                                  only, derated by 10% early and late in place of
                                  the 5% of other cells. Any path through a
                                  memory is an estimate at SS and FF.
partitions' Liberty   SS, TT, FF  Written from the routed parasitics without the
                                  clock port's driving cell. The top's sign-off
                                  run timed the partitions through these views.
top's Liberty         SS, TT, FF  The top with the partitions read as their Liberty
                                  views. Against flat timing of the handed-off
                                  netlists at its 1,968 port arcs it differs by
                                  at most 3.6 ps at SS and 2.0 ps at FF, before
                                  and after the late change, where it is
                                  pessimistic on the clock to ``scan_out``. The
                                  reset inputs, bounded by a maximum delay that
                                  leaves out the clock tree, are held in the
                                  view as a check at the clock pin, which gives
                                  them up to 417 ps more slack than flat.
SPEF                  SS, TT, FF  The kit has one set of extraction rules, and the
                                  files of all corners hold the same extraction.
LEF                               A partition's LEF blocks the layers that it uses
                                  over its outline.
GDS                               The kit's memories have no layout and stay empty
                                  cells. The kit has no LVS deck, and the sign-off
                                  LVS traced metal and vias to the cells' pins.
power and drop        TT          Memories by their typical view plus the
                                  specification's memory powers. Estimates.
====================  ==========  ==================================================

Late change
-----------

After sign-off each edge's total bias is limited by a register that software
loads through table entry 63 (the Ratonel-LEC specification, sections Lane and
Late change). The change is an ECO on the routed lane, which also carries the
fix of table writes that a core reset meets (section Release 1.4) and keeps
the lane's outline, pins, macros, grid and clock tree. For that fix the top
has an ECO of its own, so the top's netlist, layout and GDS change too, while
its outline, pins, partitions and clock tree stay. Both states are handed
off, and the chip's floorplan is the same for both. The figures after the
late change are from run 15, the sign-off run of release 1.4.

===========================  ===================  ===============================
item                         before               after the late change
===========================  ===================  ===============================
lane netlist                 no ``u_limit``       15 flops, ``u_limit.upper[6:0]``
                                                  and ``u_limit.lower[7:0]``
lane placed cells            19,012               19,267 (423 added, 168
                                                  removed, 9 moved, 3.11%
                                                  touched)
lane setup SS, hold FF       +58.0, +10.0 ps      +52.4, +6.9 ps
lane power, workload run     38.10 mW             38.13 mW
top netlist                  no ``taken`` flop    flop ``u_axi_slave.taken``
top placed cells             27,109               27,189 (81 added, 1 removed,
                                                  0.30% touched)
top setup SS, hold FF        +51.0, +3.2 ps       +52.5, +3.8 ps
top power, workload run      197.1 mW             197.3 mW
scan bits 22, 30, 38, 46     439 flops, inverted  454 flops, true
scan bit 0 (``axi_clk``)     124 flops, true      125 flops, inverted
write of TABLE[63]           entry only           entry, and bits 7:0 into the
                                                  limit
TABLE write met by a core    can leave the        done in all four lanes or in
reset                        lanes' tables        none (*Ratonel-LEC interface
                             unequal              reference*, Where requests
                                                  meet)
outline, pins and clock      as signed off        unchanged
trees of the lane and the
top, LEF abstracts
block GDS                    as signed off        changed lanes and top cells
===========================  ===================  ===============================

No register read tells the two states apart. The ID registers are the same,
and a read of TABLE[63] returns the table entry in both. The states can be
told apart in two ways:

- By scan. The chains on scan bits 0 and 22 differ in length and polarity
  between the states (table above).
- By function. With the weights and SR_GAIN at 0, write a base of 16
  (1 AU) and a slope of 0 into the table entry of a test shot's width, write
  TABLE[63] with bits 7:0 at 0 and run a stripe that holds that shot alone.
  After the late change the shot leaves unchanged, and before it each edge
  moves out by 1 AU. TABLE[63] is then written with bits 7:0 at 128 or
  more, which sets no limit.

Hand-off
--------

``make handoff`` writes the views of each level into
``build/handoff/<state>/<level>/`` for the states ``signed`` (before the late
change) and ``eco`` (after it). Each state has a manifest that lists
each file with the run that made it (the commit and the source database) and
its SHA-256 checksum.

===============  ======================  ========================================
level            ``eco`` taken from      views
===============  ======================  ========================================
``lec_top``      the top's ECO           flat GDS with the partitions merged, LEF
                 database, GDS merged    of the whole block (outline, pins, M9
                 with the changed lane,  supply pins, obstructions), Liberty at
                 Liberty against its     SS, TT and FF, netlists with and without
                 views                   supplies, SPEF for each corner, SDC for
                                         each mode
``lec_lane``     the ECO's database      GDS, LEF, Liberty at SS, TT and FF,
                                         netlists, SPEF for each corner, SDC for
                                         each mode, port budgets
``lec_density``  as for ``signed``       as for ``lec_lane``
===============  ======================  ========================================

The chip needs the top's views. The partitions' views serve checks inside
the block, and their budgets are derived in Timing budgets, section
Partitions.

Speed grade 1.1 GHz
-------------------

Release 1.1 adds a speed grade of the block for a core clock of 1.1 GHz. It is
the design after the late change, synthesized and laid out afresh for 909 ps,
and it is handed off beside release 1.0 in ``build/handoff/grade_1100/signed``
with the same kinds of views and a manifest of its own. The chip can take
either grade in the same place.

What is the same for the chip:

- the outline, the 1,014 signal pins (layer, place and size of every pin) and
  the 28 M9 supply straps of the top's LEF abstract, which the targets check
  compares with release 1.0's. The grade's abstract adds only an obstruction
  on the SLVT implant layers over the whole block;
- the ports, registers, resets, scan bits and scan enable, with 50 chains
  of at most 500 flops in the same owners, and the function with the edge-bias
  limit of the late change;
- the top's port budgets (450, 400 and 1,100 ps), the drivers and loads.

What differs:

=============================  ======================  ======================
item                           release 1.0 (late       speed grade 1.1
                               change)
=============================  ======================  ======================
``clk``, ``axi_clk`` in        1.0 ns, 2.0 ns          0.909 ns, 1.818 ns
``func``
scan ports in ``func``         300 ps                  150 ps
top setup SS, hold FF          +52.6, +3.2 ps          +14.3, +4.6 ps
flat setup SS, hold FF         +29.2, +2.6 ps          +27.4, +4.6 ps
power, workload run            197.3 mW (281.9 mA)     217.2 mW (310.3 mA)
idle / full load, standard     5.74 / 68.3 mW          6.49 / 76.6 mW
cells                          (8.40%)                 (8.47%)
static drop, top / lane /      1.04% / 0.51% / 0.35%   1.15% / 0.56% / 0.39%
density partition
SLVT share of logic cells      0%                      10.1% in all (top
                                                       7.4%, lane 10.8%,
                                                       density 11.2%)
scan chains' membership        1.0's placement         the grade's placement
=============================  ======================  ======================

The powers are at the typical corner with the grade's memory powers of
2.2, 1.65 and 0.55 mW for the 256x64, 128x64 and 64x28 memories, and the
currents at 0.70 V. The drops are the sign-off command's over the whole
workload, with the supply at every M9 strap as for 1.0. Flat timing is the
project's flat check over both modes at SS and FF (run record 10 gives the
figures of the clean build).

The grade's timing views are written as for 1.0, one corner a session and
without the clock ports' drivers. Its top view lies within 3.0 ps of flat
timing at SS and 2.0 ps at FF at every port arc but the two resets, where the
maximum-delay exception gives the view up to 420 ps more slack than flat. The
partitions' budgets of the grade are in Timing budgets, section Speed grade
1.1 GHz, and in each partition's ``*_budgets.tsv``. A chip that runs the
block at 1.0 GHz may use either grade. A chip at 1.1 GHz must use the grade.

Revision 1.2 of the grade
-------------------------

Release 1.2 is a new base of the 1.1 GHz grade, meant for tape-out and for a
later change in metal only. It replaces release 1.1's views in
``build/handoff/grade_1100/signed``, with its own manifest. Its layers below
the first routing metal are final: every later change of this base must be
made in the routing layers, with the spare cells below. Its top view lies
within 3.2 ps of flat timing at SS and 1.9 ps at FF at every port arc but the
two resets, where the maximum-delay exception gives the view up to 404 ps
more slack than flat (``make GRADE=1100 handoff-compare``, run 12).

What is the same for the chip:

- the top's LEF abstract (outline, 1,014 signal pins and 28 supply straps),
  which the targets check compares with release 1.0's;
- the ports, registers, function, resets, scan ports and the 50 chains of at
  most 500 flops, and the port budgets, drivers and loads.

What differs from release 1.1:

- hold is met with about a quarter of 1.1's hold buffers (581, 1,022 and 44
  in the lane, the density partition and the top, against 2,175, 2,403 and
  870). At the top, 341 input buffers are the delay cell HB4xp67 in place of
  BUFx2. Each adds about 35 ps at FF and 70 ps at SS to its port's path, and
  loads the port with 0.72 fF against 0.53 fF for a BUFx2. The ports that
  take one reach their registers directly or through at most four cells,
  mostly ``pass2_data`` and the AXI write data and addresses;
- the leakage of the standard cells fell by about two thirds (tables in run
  record 11), since cells with slack to spare went back to the slower
  flavours after routing. SLVT is now 0.8% of the lane's cells, 2.5% of the
  density partition's and 0.1% of the top's;
- the power at full load (the sign-off command's workload, run 12) is 41.6 mW
  in a lane, 38.4 mW in the density partition and 214.4 mW for the whole
  top, against 42.0, 39.2 and 217.2 mW at release 1.1; idle power is
  8.59% of full load at 1.1 GHz (6.24 of 72.7 mW of the standard cells, run 12; 1.1: 8.47%); the static drop is 0.56%, 0.37% and 1.14% (1.1: 0.56%, 0.39%
  and 1.15%);
- every level holds spare cells (below);
- the chains' membership and order follow the revision's placement, taken
  clock gate by clock gate.

The 24 ``pass1_data`` bits that carry each slot's shape code (bits 3:0, 67:64,
131:128, 195:192) and the two highest bits of its y (43:42, 107:106, 171:170,
235:234) are read by neither pass, so the density partition's timing view has
no arc at them, and the top's view none at its ports. The AXI byte-offset bits
``s_axi_awaddr[1:0]`` and ``s_axi_araddr[1:0]`` have no arc either, since the
registers are word aligned, and the sign-off configuration lists them as
unread inputs. Each of the 24 ``pass1_data`` ports has its input buffer and no arc behind
it. These ports switch whatever the partition behind them reads, so the
buffer is the port's own, as at every other port, and drives only the
density partition's pin, which reaches no cell (``make GRADE=1100
check-unread-ports``).
The chip may leave all 28 inputs untimed, but must drive them to a valid
level.

Spare cells
~~~~~~~~~~~

Each level holds clusters of spare cells for a change in metal only. A
cluster holds a non-scan flop (DFFHQNx1), INVx1 and INVx2, BUFx2 and BUFx4,
NAND2x1, NOR2x1, AOI21x1, OAI22x1, XOR2x1 and AO32x1, all in RVT, and a
TIELO that ties every spare input of the cluster, the flops' clock pins
included, with a TIEHI left open. The outputs are open. The spares are fixed
and belong to no scan chain and no clock tree. Every placed cell lies within
20 um of a cluster's centre.

===========  ========  ===============================================  ===============  =======
level        clusters  cells in each cluster                            spares + ties    share
===========  ========  ===============================================  ===============  =======
lec_lane     18        2 flops, 2 INVx1, 2 INVx2, BUFx2, BUFx4, NAND2,  324 + 36         1.96%
                       NOR2, AOI21, 2 OAI22, 2 XOR2, 3 AO32
lec_density  18        2 flops, 2 INVx1, INVx2, BUFx2, BUFx4, NAND2,    288 + 36         2.04%
                       NOR2, AOI21, 2 OAI22, 2 XOR2, 2 AO32
lec_top      41        one of each kind                                 451 + 82         2.51%
===========  ========  ===============================================  ===============  =======

The share is of the level's logic cells, the standard cells less the port,
clock, repair and hold buffers that the layout inserts. The names are
``spare_cNN_<function>_<k>``, ``spare_cNN_tielo`` and ``spare_cNN_tiehi``, and
the tie net of cluster NN is ``spare_cNN_low``. ``make GRADE=1100
spare-tables`` writes each level's table of clusters with their places and a
picture; the top's is below (the lanes and the density partition are the
hatched blocks, the clusters red, each circle 20 um).

.. image:: ../runs/pictures/grade_1_2_lec_top_spares.png
   :width: 600

Release 1.3 of the grade: LIMIT in metal
----------------------------------------

This section describes release 1.3 (commit de4cd5b), which release 1.4
replaces (below).

Release 1.3 adds the lane's read-only register LIMIT at offset 0x028, which
returns the edge-bias bounds in effect (*Ratonel-LEC interface reference*,
lane registers). It is a change of release 1.2's lane in the routing layers
alone; the top's layout is release 1.2's, and only its GDS is merged again
with the changed lane. The change's views stand in
``build/handoff/grade_1100/metal`` beside release 1.2's in ``signed``, each
with its manifest (``make GRADE=1100 handoff``). The change's top view lies
within 3.18 ps of flat timing at SS and 1.91 ps at FF at its 1,968 port arcs,
as release 1.2's does, except at ``axi_rst_n`` under its maximum-delay
exception (``make GRADE=1100 handoff-compare``, run 14).

What changes for the chip:

- the register: a read of LIMIT returns the bounds in effect, 0x0000807F
  after a core reset, and a write to it completes with OKAY and changes
  nothing. Offsets 0x02C to 0x3FC still complete with SLVERR;
- the masks: M1 to M6 and V1 to V5 of the lane, and so of the top's merged
  GDS. No other layer differs (``make GRADE=1100 check-masks``, run 13);
- the timing of the lane's register bus: the outputs ``rb_rdata[15:0]`` of
  each lane leave with 28.3 to 72.4 ps of setup slack at SS against 65.2 to
  87.4 ps before, and the lane's worst setup is +28.3 ps (38.0 ps before),
  on ``rb_rdata[12]``. Hold at FF is +8.9 ps (8.5 ps). The port budgets are
  unchanged;
- the spares: the change uses 44 of the lane's 324 spares in nine clusters
  (18 AO32, 16 inverters, three NAND2, three NOR2, two OAI22, one AOI21 and
  one BUFx4) and leaves 280. Cluster c11, next to the register port, has 8
  left and no AND-OR spare; the flops and XOR2 spares are all left. The
  density partition's and the top's spares are all left.

.. image:: ../runs/pictures/lec_lane_metal_eco_spares.png
   :width: 600

The picture shows the lane's clusters, each spare a square, those that the
change uses in red (``make GRADE=1100 spare-tables-metal-eco``).

What stays as at release 1.2: the abstracts of the lane and the top
(outline, pins and supply pins), the port budgets, the cells and their
places, the fill, the clock trees and scan chains, and the rest of the
function.

Release 1.4: table writes against a core reset
----------------------------------------------

Release 1.4 mends a fault of every earlier release: a TABLE write that a core
reset met could leave the four lanes' tables unequal, or complete with SLVERR
over a changed table. A TABLE write is now done in all four lanes and
completes with OKAY once the core has taken it, and completes with SLVERR and
changes no lane when the reset comes earlier (*Ratonel-LEC interface
reference*, Where requests meet). Software that writes the table only after
power-up and reads SLVERR as "nothing changed" is right in every case.

Both designs carry the fix:

- the 1.0 GHz design after the late change takes it in its ECOs. The lane's
  ECO applies the limit patch and the fix together to release 1.0's routed
  lane, and the top has an ECO of its own on release 1.0's routed top. Both
  keep their outlines, pins, partitions and clock trees (the sign-off frozen
  check), so the abstracts are release 1.0's, while the netlists, layouts and
  GDS of the lane and the top change. Section Late change gives their cells,
  timing and power;
- the 1.1 GHz grade is laid out afresh from the three patches, so every mask
  of its lane and top differs from release 1.3's; the density partition's
  layout is release 1.2's. Its outline and signal pins are release 1.0's, as
  before. The lane has +29.7 ps of setup and +11.0 ps of hold, the density
  partition +43.6 and +13.6 ps, the top +47.0 and +5.7 ps (run 15).

The hand-off holds the 1.0 GHz design in ``build/handoff/signed`` and
``build/handoff/eco`` and the grade in ``build/handoff/grade_1100/signed``,
each with its manifest (``make handoff``, ``make GRADE=1100 handoff``). The
offsets between the clock ports that each design tolerates are in the table
of section Clocks.
