Floorplan and power grid
========================

Ratonel-LEC is laid out as a top level with five hardened partitions. The
density partition sits in the south-west corner under the top's north-west
region, a column of top logic runs north to south east of both, and the four
lanes are stacked against the column. Partitions route on M1 to M6 and bring
their supplies out on M6. The top adds M7 for signals, which is vertical, so a
top signal can cross a partition only from north to south, and it carries the
supply mesh on M8 and M9.

Every outline lies on a multiple of 1.08 um in x, which is 20 sites of
0.054 um and 30 tracks of M1 and M3, and on the 0.27 um row grid in y. The
macros' and partitions' signal pins lie on M4 at a pitch of 0.048 um, and the
partitions' south pins on M5 at the same pitch, so a macro's lower edge lies
on a multiple of 0.048 um, and a partition's corner on a multiple of 0.144 um
in x and 0.048 um in y. Their pins then sit on the router's tracks, which
start at the die's origin. Off the tracks the router finds no access to them.

Sizes
-----

The outlines follow from the planned cell counts at 0.13 um2 a cell and from
the macros, at 52% utilization (cells, taps and macros over the core). The
die is about 1.3 times as wide as it is high.

===========  ============  =========  ==========  ============  ==============
level        planned       cell area  macro area  area at 52%   outline
             cells         (um2)      (um2)       (um2)         (um)
===========  ============  =========  ==========  ============  ==============
lec_lane     22,000        2,860      2,616       10,530        211.68 x 49.95
lec_density  20,000        2,600      2,528       9,862         69.12 x 143.64
===========  ============  =========  ==========  ============  ==============

The lane's height is set by stacking four lanes and three channels of 8.10 um
in the die, and its width then follows from its area. The die's width then
follows from its height and the 1.3:1 outline. The column of top logic
between the density partition and the lanes may be at most 12 um wide, so the
density partition takes the rest of the width, and its height follows from
its area. The die is built up from these:

- width: 4.32 (west strip) + 69.12 (density) + 11.95 (column) + 211.68
  (lanes) + 4.25 (east strip) = 301.32 um;
- height: 2.97 + 4 x 49.95 + 3 x 8.10 + 2.97 = 230.04 um, with the lanes
  then moved onto the pin grid, which leaves channels of 8.08 to 8.13 um.

Every level has a core 1.08 um inside its die.

At the first placement the lane had about 15,900 cells (with
``CONFLICT_DEPTH`` at 12) and the density partition about 13,600, against the
plans of 22,000 and 20,000. Their cells are larger than planned and the scan
swap adds 0.073 um2 to each flop, so both partitions placed near the planned
utilization.

===========  ==========  ===========  ==========  ===================
level        die (um2)   core (um2)   macros (%)  utilization placed
===========  ==========  ===========  ==========  ===================
lec_lane     10,573      10,013       26.1        53.3%
lec_density  9,928       9,473        26.7        53.9%
lec_top      69,316      68,173       76.6        82.0%
===========  ==========  ===========  ==========  ===================

The top's figure counts the partitions as macros. The top's own cells, taps
and buffers take about 3,600 um2, some two fifths of the north-west region and
the column.

The density partition was first 58.32 um wide and 170.10 um high, which left
a column 22.75 um wide. The placer drew the top's logic towards the
north-west region, and the column beside lane 3 was 81% filler, so it was in
effect a plain channel of twice the limit. The partition is now wider and
shorter, which moves that area into the north-west region. The top is placed at a target density of 0.65. At 0.50 its cells
did not fit into the column and the north-west region, and the placer moved
queue registers into the east strip, 210 um from the lane pins that they
drive, which missed setup by 298 ps.

Top
---

=================  ================  ================  ===================================
region             x (um)            y (um)            contents
=================  ================  ================  ===================================
west strip         0 to 4.32         0 to 230.04       ``pass1_`` port buffers
density partition  4.32 to 73.44     2.98 to 146.62    ``u_density``
north-west region  4.32 to 73.44     146.62 to 230.04  AXI slave, registers, pass-2 ingress
column             73.44 to 85.39    0 to 230.04       dealer, queues, broadcast, resets
lanes              85.39 to 297.07   2.98 to 227.07    ``u_lane0`` (north) to ``u_lane3``
east strip         297.07 to 301.32  0 to 230.04       ``out_`` port buffers
=================  ================  ================  ===================================

=========  ================  ===========  ===============
instance   lower left        orientation  size (um)
=========  ================  ===========  ===============
u_density  4.320, 2.976      R0           69.12 x 143.64
u_lane0    85.392, 177.120   R0           211.68 x 49.95
u_lane1    85.392, 119.040   R0           211.68 x 49.95
u_lane2    85.392, 61.008    R0           211.68 x 49.95
u_lane3    85.392, 2.976     R0           211.68 x 49.95
=========  ================  ===========  ===============

The channels between the lanes are 8.08 to 8.13 um high, and the strips
north of ``u_lane0`` and south of ``u_lane3`` are 2.97 and 2.98 um. They are
covered by soft placement blockages and take repeaters only. Legalization and
repair can still drop a register there, so the detailed placement moves any
cell other than a buffer, an inverter or a tap back into the column before
each legalization.

Lane
----

The map banks and the table sit in the west third with their pins facing the
lane's centre (MY), and the shot buffers sit in the east third with their pins
facing the centre (R0). The kit's macro pins all lie on one M4 edge, so only R0
and MY keep them horizontal.

======================  ==================  =============  ===========
macro                   master              lower left     orientation
======================  ==================  =============  ===========
map bank 0              fakeregfile_128x64  5.40, 8.112    MY
map bank 1              fakeregfile_128x64  18.90, 8.112   MY
map bank 2              fakeregfile_128x64  32.40, 8.112   MY
map bank 3              fakeregfile_128x64  45.90, 8.112   MY
CD table                fakeram7_64x28      58.32, 22.032  MY
shot buffer, even       fakeram_256x64      162.96, 4.032  R0
shot buffer, odd        fakeram_256x64      185.08, 4.032  R0
======================  ==================  =============  ===========

The macros are found by master and placed in the order of their instance
names (``u_maps.g_bank[k]``, ``u_table``, ``u_buffer.g_bank[k]`` as built), so
a renamed instance keeps its place. The map banks stand 13.50 um apart, which
leaves a 5.14 um channel on each bank's pin side and puts one pair of M5
straps over the middle of every bank. The table stands 4.06 um east of the
last bank. A 5.40 um channel lies in front of the second shot buffer's pins,
placed so that a pair of M5 straps runs down its middle, because the rows in
it were otherwise fed through a single via. The port registers take the
5.40 um strip west of the first bank, and the output stage the 9.88 um strip
east of the shot buffers.

The last map bank's pins face the core logic rather than a channel, and the
logic that reads it lies partly under it, so the router reached some of its
pins by vias from M5. Each such via broke the spacing to the memory's own M4
obstruction, at 436 places in all. At routing M5 is therefore barred over
every memory's pin edge, so that each pin is left on M4.

Density partition
-----------------

The accumulation banks stand in two columns back to back. The west pair
faces the pass-1 input (R0) and the east pair the drain logic in the middle
(MY). The column-sum buffers face the map output in the east (MY).

=============================  ==================  =============  ===========
macro                          master              lower left     orientation
=============================  ==================  =============  ===========
accumulation bank 0            fakeregfile_128x64  11.40, 35.568  R0
accumulation bank 1            fakeregfile_128x64  11.40, 74.448  R0
accumulation bank 2            fakeregfile_128x64  21.96, 35.568  MY
accumulation bank 3            fakeregfile_128x64  21.96, 74.448  MY
column-sum buffer 0            fakeram_256x64      44.28, 27.072  MY
column-sum buffer 1            fakeram_256x64      44.28, 74.592  MY
=============================  ==================  =============  ===========

The banks stand 38.88 um apart in y, leaving 5.28 um between them, and the
two columns 2.20 um apart in x, which is the two keep-outs. The buffers stand
5.52 um apart. The binning pipelines and the pass-1 port registers take the
11.40 um strip west of the banks, the drain and box-sum logic the 13.96 um
between the banks and the buffers, and the map output registers the 7.04 um
strip east of the buffers. Logic also fills the bands of about 25 um above
and below the macros.

Rows, taps and keep-outs
------------------------

Rows are cut back 1.08 um around every macro and partition, which is the
keep-out that the floorplan check holds. Taps (``TAPCELL_ASAP7_75t_R``) stand
at both ends of every row and every 25 um along it, inside the 30 um that the
kit allows. The short row pieces in the channels between macros get a tap at
each end.

Pins
----

Pins on the east and west edges are on M4, and pins on the north and south
edges on M5. Each lane's ``out_`` pins at the top lie level with that lane.

===========  ======  =====================  ================================================
level        edge    range (um)             ports
===========  ======  =====================  ================================================
lec_lane     west    all                    ``shot_``, ``map_``, ``map_free``, ``rb_``
lec_lane     east    all                    ``out_``
lec_lane     south   2 to 40                ``clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
lec_density  west    all                    ``pass1_``
lec_density  east    all                    ``map_``, ``map_done``, ``map_free``, ``rb_``
lec_density  south   2 to 40                ``clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
lec_top      west    2.98 to 146.62         ``pass1_``
lec_top      west    147.69 to 229.00       ``pass2_``
lec_top      east    beside lane k          ``out_`` bits of lane k
lec_top      north   4.32 to 85.39          ``s_axi_``, ``irq``, ``axi_clk``, ``axi_rst_n``
lec_top      south   4.32 to 85.39          ``clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
===========  ======  =====================  ================================================

The lanes' clock, reset and scan pins lie at their south-west corners, where
the channels meet the column.

Power grid
----------

Each partition has rails on M1 and M2 along the rows and straps on M5 and M6,
and its M6 straps are its supply pins. The memories' supply pins run
horizontally on M4 and are joined to the M5 straps that cross them. Over the
densest 3 us of the workload the drop concentrated in those M4 pin rows and
the M5 straps over them, and most where only one M5 pair crossed a memory
(a register file is 8.36 um wide): 1.41% in the lane at the bias table and
1.24% in the density partition at its accumulation banks. The partitions'
M5 straps therefore run every 2.7 um, which gives every memory at least two
pairs, and the lane's offset keeps them clear of the bars over the memories'
signal pin edges. The top
has the same rails and straps in its own rows, M7 straps that cross the
partitions' M6 pins, and a mesh on M8 and M9 whose M9 straps are the block's
supply pins.

=====  ===========  ==========  ============  ==========  ===========
layer  levels       width (um)  spacing (um)  pitch (um)  offset (um)
=====  ===========  ==========  ============  ==========  ===========
M1     all          0.018       rails         0.54        rows
M2     all          0.018       rails         0.54        rows
M5     lane         0.120       0.072         2.70        0.936
M5     density      0.120       0.072         2.70        2.70
M5     top          0.120       0.072         5.40        2.70
M6     all          0.288       0.096         5.40        2.70
M7     top          0.544       0.320         10.80       6.12
M7     top          0.544       0.320         one pair    187.992
M7     top          0.544       0.320         one pair    191.448
M8     top          0.600       0.750         2.70        1.35
M9     top          1.600       1.000         21.60       14.752
=====  ===========  ==========  ============  ==========  ===========

Each pitch holds one VSS and one VDD strap, and offsets count from the core's
lower-left corner. A lane gets ten pairs of M6 pins, and the density
partition 27. The vias between M6 and M7 are cut at a pitch of 0.078 um, and
those between M8 and M9 at 0.114 um, because the vias that the grid generator
draws by default break the kit's cut spacing there. M8 and M9 are given 8.4
and 8.9 ohm/um, which the kit's wire values leave out.

The top's static drop analysis takes each partition's current in at the
midpoint of each of its M6 pins, which for the lanes is the centre line at
x = 191.232 um. Six M7 straps stand on that line, a VSS and VDD pair on each
side of it and one more pair either side, so that each pin's midpoint has a
strap of its own supply within 0.43 um of M6. The M9 pair crosses the line,
VDD right on it, and M8 runs every 2.7 um, so that no midpoint is more than
1.35 um of M7 from the mesh above. With the straps at the earlier offsets
the current reached the midpoints over 1.2 um of M6 and up to 10.8 um of M7,
and the top's drop was 3.2% (VDD) and 4.6% (VSS). The static IR-drop limit
is 1% of the supply in each partition and 2% at the top, judged on the
routed layout by the sign-off run.

Scan chains
-----------

After the floorplan every DFFHQN flop is swapped for the SDFH flop of the same
size and threshold, with its scan enable on ``scan_en``. The reset
synchronizers of the top (``u_core_reset``, ``u_axi_reset``) keep their plain
flops. After the first global placement the flops of each clock domain are
ordered in a snake through bands of 5.4 um and cut into chains of even length,
one for each scan port of the level. A chain holds at most 500 flops, stays in
one clock domain and never ends on the first stage of a synchronizer. SDFH
has only an inverted output, so every stage of a chain inverts.

The chains at the first placement:

===========  =====  ======  ===============================
level        flops  chains  flops a chain
===========  =====  ======  ===============================
lec_lane     3,514  8       439 to 440
lec_density  3,516  8       439 to 440
lec_top      3,887  10      124 (``axi_clk``), 418 to 419
===========  =====  ======  ===============================

Checks
------

``flow/check_floorplan.tcl`` reads a placed level from its DEF and holds it,
and the level's settings, to these targets:

- the outline within 2 um of the target size, and exactly as the settings give it;
- utilization from 45% to 60% in each partition, and from 75% to 90% at the
  top with the partitions counted;
- every macro at its planned place in R0 or MY, no cell in a macro's keep-out
  and no cell other than a repeater in a channel;
- every pin on its planned edge and stretch, on a layer the level may route;
- the supply pins on M6 in each partition and on M9 at the top, and the
  highest routing layer M6 in each partition and M7 at the top;
- every scan chain from its ``scan_in`` to its ``scan_out`` with at most 500
  flops of one clock, no chain ending on a synchronizer's first stage, every
  scan flop in a chain and no reset synchronizer flop swapped.

``make check-floorplan-bad`` turns a shot buffer of the placed lane to R180,
moves ``out_valid`` to the west edge and opens one flop's scan input, and
passes only if the check reports all three.

Clock trees and routing
-----------------------

Each level builds its clock trees after detailed placement from LVT buffers
of the x12 and x16 sizes, with clock wires estimated on M5 and a skew limit
of 20 ps. The partitions keep their root clock gate as the RTL has it, with
the port registers on the ungated branch. The memories would otherwise get a
tree of their own, clocked apart from the registers, so their clock pins are
taken off before the tree is built. Each memory is then hung on a buffer of
its own, fed two levels above the nearest leaf buffer of the register tree,
which clocks it no later than its registers and eases the 50 ps hold time
of the memory inputs. On one placement of the lane this cut the hold buffers
after the tree from 1,753, with the memories fed beside the leaf buffer, to
1,203.

Once the tree stands, the constraints are read again, so that the port
budgets count from the registers' mean clock arrival. Setup is repaired at
the slow corner and hold at the fast one, both with 10 ps in hand, with both
corners loaded. The top repairs hold only after routing (below). After hold repair the electrical limits are repaired again,
because a hold buffer in front of a memory's write mask bit can drive 16
pins.

The top's tree is balanced to the clock latency that the partitions' views
give, which puts the top's registers at about 430 ps at the slow corner.
``axi_clk`` is timed together with ``clk``, so its short tree is delayed by a
chain of BUFx4f buffers at its root until its mean arrival lies within one
buffer's delay of that of ``clk``. Without the chain every path from the AXI
slave to the core clock missed hold by 240 to 330 ps.

Partitions route on M2 to M6 and the top on M2 to M7, with a quarter of each
layer's capacity held back for the detailed router. The partitions' views
block M1 to M6, so top signals cross a partition on M7 only. The top repairs
setup on its global routes in two rounds, since legalizing the repaired
cells in its crowded column takes back part of each round's gain, and a
third round took buffers off the long scan paths from the north lane and
left them 28 ps short.

The top repairs hold once, after detailed routing, on the extracted
parasitics (``flow/hold_route.tcl``, with ``flow/lec_top_late.tcl`` holding
the top's own margins). Before routing, the estimated clock latency of the
top's registers was about 44 ps over the extracted one at SS and 37 ps at
FF, and that of the partitions' clock pins 33 and 26 ps over. The estimate
therefore put the top's registers about 10 ps late against the partitions
at the fast corner, and repair on it buffered paths from the partitions whose
hold the routed tree meets. The step adds hold buffers with 5 ps in hand and
every routed cell held, and routes their nets again. After
routing the rows are filled with filler cells only, because decaps placed
after routing can break the spacing to wires.

A partition's views are written from its routed database: the LEF with every
used layer blocked over the outline, and a Liberty view for each of the SS,
TT and FF corners, each in a session of its own, from the routed parasitics
and without the clock port's driving cell. The GDS merges the cells' layouts,
and at the top the partitions' GDS, under the final DEF. The kit's memories
have no layout and stay empty cells.

Late change
-----------

The edge-bias limit was put into the routed lane as an ECO, which keeps the
lane's outline, pins, macros, grid and clock tree. The ECO stage takes the
cones of the changed registers from a synthesis of the changed RTL, removes
the cells that fed only the old bias register, and places each new cell at the
mean place of the cells it connects to before legalizing it with every other
cell locked. Timing is repaired on global routes with every old cell held
untouched, so that only the new cells are sized and buffered, and only the
nets on new or moved cells are routed again. The 15 limit flops are scan
flops on the bias register's clock branch, stitched into the lane's chain 4,
which grows to 454 flops. The lane's LEF is the same after the change. From
release 1.4 the ECO also carries the fix of table writes that a core reset
meets, and the top has an ECO of its own by the same stage: the AXI slave's
response flop and one new flop, a scan flop on the AXI clock's branch
stitched into the top's chain 0 (125 flops), with every unchanged net held
during repair and hold repaired on the extracted routes, as in the top's
flow. The top keeps its outline, pins, partitions and clock tree.

Running the flow
----------------

The tools behind each step are listed in ``tools/README.rst``. Every stage
saves a database and a DEF in ``build/<level>/``, and reruns only when the
content of what it reads has changed.

==============================  ==============================================
target                          result
==============================  ==============================================
``synth-<level>``               ``1_synth.v``, cell counts in ``reports/``
``floorplan-<level>``           ``2_floorplan``: outline, rows, macros, taps, pins
``scan-<level>``                ``3_scan``: scan flops swapped in
``pdn-<level>``                 ``4_pdn``: power grid
``gpl-<level>``                 ``5_gpl``: global placement, chains stitched
``place-<level>``               ``6_place``: repaired and legalized, with timing
``abstract-<partition>``        ``<partition>.lef`` and Liberty at SS, TT, FF
``check-floorplan-<level>``     ``reports/check_floorplan.txt``
``check-floorplan-bad``         the check failing on a spoiled lane
``early-<level>``               the sign-off command's early run on the placement
``cts-<level>``                 ``7_cts``: clock trees, repaired at both corners
``route-<level>``               ``8_route``: global and detailed routes
``finish-<level>``              ``final``: filled, with ``final.v`` and ``final.spef``
``gds-<level>``                 ``final.gds``
``views-<partition>``           ``views/``: LEF and Liberty of the routed partition
``signoff-<level>``             the sign-off command's whole run
``picture``                     ``build/pictures/<level>_{grid,place,route}.png``
``checks``, ``checks-bad``      the own checks, and each on a spoiled input
``eco``, ``eco-views``          the late change on the routed lane, and its views
``signoff-<level>_eco``         the sign-off run of the lane or top after the
                                late change
``checks-eco``                  the own checks after the late change
``picture-eco``                 the changed lane, and a picture of its new cells
``signoff``                     every level to GDS, its sign-off run, the late
                                change and its runs, the checks
==============================  ==============================================

``lec_top`` needs both partitions' views, which its targets build first,
from the routed partitions or, with ``PARTITION_VIEWS=placed``, from their
placements.
``THREADS`` sets the router's threads, and ``FLOW_SETTINGS`` names a Tcl file
that overrides a level's settings for a trial.

Speed grade 1.1 GHz
-------------------

The grade keeps every outline, pin plan, macro place and power grid of
release 1.0, so the top's abstract (outline, signal pins and supply pins) is
the same for both grades and the chip can take either in the same place. Timing
the routed 1.0 levels at 909 ps showed no failing path between partitions or on
the broadcast, and no path that a place or pin change would shorten by more
than repair can. The grade is built by the same scripts in
``build/grade_1100``, with its settings in ``flow/grade_1100.tcl``.

The pin placer places the top's pins by the netlist's connections, and with
the grade's netlist it moved 927 of the 1,014 signal pins within their edge
regions. The grade's top therefore places every signal pin where release
1.0's routed top has it, from the table ``flow/lec_top_pins.tcl`` that
``make grade-pins`` writes from 1.0's top, and the targets check compares the
two abstracts pin by pin.

Revision 1.2 of the grade
-------------------------

Revision 1.2 changes the grade's layout below the first routing metal for the
last time before a metal-only change, and changes nothing of the function,
the outlines, the pins, the macro places or the power grid. Its hold plan is
in *Timing budgets*, section *Revision 1.2 of the grade: hold*. The layout
changes are these.

Clock trees
   The memories' clock pins hang three levels above the registers' leaves,
   on BUFx12f in LVT, so that a memory is clocked with or ahead of the
   registers that write it (two levels on BUFx4f at 1.1).

Scan chains
   Each chain takes its flops clock gate by clock gate, the gates in the
   order of their place along the chain's band, and ends on the flop nearest
   its ``scan_out`` pin.

Port buffers
   Port buffers are BUFx2 in RVT. At the top, the input buffer of each port
   that reaches its registers directly, or through up to four cells with
   150 ps of setup slack at placement, is the delay cell HB4xp67.

Threshold flavours
   Setup repair is the only step that may take SLVT cells. Buffering, design
   repair and hold repair keep to RVT and LVT. After routing, the recovery
   stage (``8_recover``) moves every cell whose slack allows it to the next
   slower flavour of the same cell (SLVT to LVT, then LVT to RVT), keeps each
   endpoint at or above the lower of its own slack and the routed level's
   worst slack (never below 0), and keeps hold at FF at or above 5 ps or its
   start. Clock cells, clock gates and spare cells keep their flavour.

Spare cells
   The spare stage (``5_spares``) runs after global placement, before
   detailed placement and the tree, and places clusters of spare cells on a
   regular grid over the standard-cell area, so that every row site lies
   within 20 um of a cluster (19.5 um is planned, since a cluster spreads over
   about a micrometre). The partitions take one grid over the core, 25 um a
   pitch, which gives 18 clusters each. The top's standard-cell area is the
   region north of the density partition, the column between it and the
   lanes, the three channels between the lanes and the west and east strips;
   each takes a grid of its own with the fewest points that reach all its
   sites, 41 clusters in all.

   Each cluster holds one non-scan flop (DFFHQNx1), INVx1 and INVx2, BUFx2
   and BUFx4, NAND2x1, NOR2x1, AOI21x1, OAI22x1, XOR2x1 and AO32x1, all in
   RVT, and a TIELO that drives every spare input of the cluster, flop clocks
   included, with a TIEHI left open for a change that needs a high. Outputs
   are left open. The partitions aim at 2% of their logic cells, and the
   cells above the minimum go to the functions that the level's synthesized
   netlist uses most (inverters, flops, AO32, OAI22 and XOR2), so a lane
   cluster holds 18 cells (two flops, two of each inverter, two OAI22, two
   XOR2, three AO32) and a density cluster 16. The top needs 41 clusters to
   reach every site, and the minimum cluster of 11 cells then gives 2.51% of
   its logic cells, above the 2% aimed at.

   The spares are fixed, kept from repair, sizing and the recovery, and take
   no scan chain and no clock tree. The later stages place around them.
   Their cells, places and picture are in the integration notes, section
   *Spare cells*.

Layout cells
   Synthesis keeps its own list of barred cells. The layout's list in
   ``flow/grade_1100.tcl`` is set cell by cell, and a cell that the kit's
   stock list bars is free unless one of the reasons below applies.

   Drive
      A cell is barred where its output transition at the slow corner, in
      RVT, reaches the libraries' 320 ps limit at a load that small gates meet
      in the design: in the routed lane 1% of the nets driven by x1 logic
      carry more than 7.9 fF (7.2 fF in the density partition). The xp33,
      xp25 and xp2 cells and the xp5 cells with three or more series inputs
      reach 320 ps at 4.1 to 7.6 fF; NAND4xp25 reaches it at 8.6 fF and the
      freed cells at 10.5 fF or more. The same cells are barred in LVT and
      SLVT, since setup repair and the recovery move cells between flavours.
   Pin access
      Every xp and x1p cell in each flavour, and the scan, clock-gate, latch
      and negative-edge cells in RVT, was routed beside common cells, beside a
      copy of itself and beside the next candidate in both row orientations
      (``flow/dont_use_trial.tcl``). Every pin had access points and every
      route ended clean, so no cell is barred for pin access.
   Function
      The scan swap places the scan flops, the sources place the clock gates,
      DFFHQx4 has no scan twin, and the design has no negative-edge register
      and no latch.
   Delay cells
      HB1xp67 to HB4xp67 are barred and freed for hold repair only, in RVT and
      LVT.

   ===============================================  ==========  ===========
   cells (each in R, L and SL)                      decision    reason
   ===============================================  ==========  ===========
   INVxp33, NAND2xp33, NOR2xp33, NOR3xp33,          barred      drive
   NOR4xp25, NOR5xp2, NAND5xp2, AOI21xp33,
   OAI21xp33, AOI22xp33, OAI22xp33, AOI211xp5,
   OAI211xp5, AOI221xp5, OAI221xp5, AOI222xp33,
   AOI31xp33, OAI31xp33, AOI311xp33, OAI311xp33,
   AOI32xp33, OAI32xp33, AOI321xp33, OAI321xp33,
   AOI322xp5, OAI322xp33, AOI33xp33, OAI33xp33,
   AOI331xp33, OAI331xp33, AOI332xp33, OAI332xp33,
   AOI333xp33, OAI333xp33, A2O1A1O1Ixp25,
   O2A1O1Ixp33
   SDFH*, SDFL*, ICG*, DFFHQx4, DFFLQN*, DFFLQx4,   barred      function
   DHL*, DLL*
   HB1xp67, HB2xp67, HB3xp67, HB4xp67               hold only   delay cell
                                                    (R, L)
   A2O1A1Ixp33, AOI21xp5, AOI22xp5, AOI31xp67,      free
   FILLERxp5, HAxp5, INVxp67, MAJIxp5, NAND2x1p5,
   NAND2xp5, NAND2xp67, NAND3xp33, NAND4xp25,
   NAND4xp75, NOR2x1p5, NOR2xp67, NOR4xp75,
   O2A1O1Ixp5, OAI21xp5, OAI222xp33, OAI22xp5,
   OAI31xp67, XNOR2xp5, XOR2xp5
   ===============================================  ==========  ===========

   In trial builds of the lane and the density partition (run record 11),
   about 4,000 freed cells took the place of larger ones in each level
   (mostly INVxp67, OAI22xp5, XOR2xp5, NAND2xp5 and NOR2xp67), cell area fell
   2.4% and 2.6%, and routing stayed clean.

Release 1.3: the LIMIT register in metal
----------------------------------------

This section describes release 1.3 (commit de4cd5b). From release 1.4 the
grade is laid out afresh with the LIMIT register's patch, and the change in
metal is no longer built.

Release 1.3 adds the lane's read-only LIMIT register (*Ratonel-LEC interface
reference*, lane registers) as a change in the routing layers alone on the
grade's routed lane of release 1.2. No cell is added, removed, moved or
resized, the fill stays, and the lane's outline, pins and clock tree are
those of release 1.2. The stage ``flow/metal_eco.tcl`` reads the gates of the
change from ``flow/readback_change.tcl``, finds the nets that they join by
query on the routed database, picks a free spare of each gate's kind, rewires
its pins off the cluster's tie net, and routes again only the nets whose pins
changed (``make GRADE=1100 metal-eco``).

Nets that change
   The new logic reads the inverted outputs of the ten address flops of the
   register port, of its valid and write flops and of the 15 limit flops; the
   true value (the inverter on QN) and the hold select of the read-data
   registers; and the input of the error register's data gate that has the
   most setup slack. It drives one pin of that gate and both pins of the hold
   term of each of the 15 read-data registers' data gates (bits 6:0 and
   15:8). Of the lane's nets, 100 are routed again: the 44 new nets, the tie
   nets of the nine clusters used, the 27 flop outputs that gain a load
   (address, valid, write and limit flops), and 20 nets whose pins move or
   are added at the data gates (15 true values, two inverted outputs, the
   hold select, its complement and the error gate's input).

Read data on the hold side
   A read-data register loads (``value and load``) or holds (``hold and Q``)
   in one AND-OR gate, and its load side carries the register bus's longest
   paths (+104.6 ps at release 1.2). The read enters on the hold side
   instead: both pins of the hold term take ``(read and bound) or (hold and
   Q)``, since hold is low in every cycle that loads the register. Q also
   drives the register's output port, which had 65 to 87 ps of slack, so the
   gate must stand on Q's way to the port, which runs west to the lane's
   edge: clusters c09, c10 and c11 of the north row give nine AND-OR spares,
   c11's two OAI22 take two bits on the flop's inverted output, and four bits
   go to c00 and c01 of the south row.

Address decode
   Each address bit is taken once, by a gate in the cluster next to its
   flop, and only small gates (NAND2, NOR2, AOI21) there, so that the AND-OR
   spares of the north row stay for the read data. The groups meet in
   clusters c12 and c02, where one BUFx4 drives the read to the 13 AND-OR
   gates and to the inverter that serves the two OAI22 gates.

The spares that the change uses, by cluster (gate names as in
``flow/readback_change.tcl``; the distance is from the spare to the farthest
pin or gate that it joins, as written in ``reports/metal_eco_plan.txt``):

=======  =====================================  ==================================
cluster  spares used                            gates
=======  =====================================  ==================================
c09      NAND2, NOR2, 3 AO32                    address bits 2 and 8, read data
                                                of bits 2, 6 and 11
c10      NAND2, NOR2, 3 AO32                    address bits 0, 1, 3 and 9, read
                                                data of bits 0, 1 and 14
c11      NAND2, AOI21, NOR2, 2 INV, 3 AO32,     address bits 4 to 7, valid,
         2 OAI22                                read data of bits 3, 4, 5, 8 and
                                                13, bound of bit 14
c12      3 AO32, 4 INV                          valid access, word hit, error,
                                                bounds of bits 0 to 2
c02      2 AO32, BUFx4, 2 INV                   read access and its buffer,
                                                bound of bit 15
c13      4 INV                                  bounds of bits 3, 4, 6 and 8
c03      4 INV                                  bounds of bits 9 to 12
c01      3 AO32                                 read data of bits 9, 12 and 15
c00      AO32                                   read data of bit 10
=======  =====================================  ==================================

The change uses 44 of the lane's 324 spares: 18 AO32, 16 inverters, three
NAND2, three NOR2, two OAI22, one AOI21 and one BUFx4. It needs no flop. The
spare check counts the spares used and left by kind at every level
(``make GRADE=1100 check-spares``), and the masks check compares the merged
GDS of the top before and after layer by layer (``make GRADE=1100
check-masks``). Run record 13 gives the attempts that led to this plan.
