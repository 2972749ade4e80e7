Run 13: the LIMIT register in metal on the grade's lane
=======================================================

Release 1.3 adds the lane's read-only LIMIT register as a change in the
routing layers alone on the routed lane of release 1.2 (``make GRADE=1100
metal-eco``, ``flow/metal_eco.tcl`` with the gates of
``flow/readback_change.tcl``). Every attempt started from the same
database, ``build/grade_1100/lec_lane/final.odb`` of the clean build of
commit 4c68aee, and every attempt kept each cell, the fill and the clock tree
in place; the stage stops if a cell is added, removed, moved, resized or
turned. The figures of the attempts are the flow's own timing on the
extracted routes at SS (``reports/metal_eco_final.timing.txt``), which reads
the output ports about 25 ps lower than the sign-off command. Release 1.2's
lane starts at +35.0 ps there (+38.0 ps in sign-off).

Attempts
--------

1. Read data at the data input. Each of the 15 read-data registers took an
   AO32 between its data gate and its flop, ``(read and bound) or old``, and
   the decode took the address flops' outputs in whichever cluster lay
   nearest its gates. The flow read -87.1 ps into ``rb_rdata[12]``: the old
   data gate and the AO32 drove 20 to 30 um of wire there and back to
   clusters c02, c03, c10 and c12, since c11 is the only cluster next to the
   registers, and the address flops' outputs, which start the register bus's
   longest paths, grew from 7.3 to 11.9 fF (bit 7, which the change does not
   touch, lost 53 ps).
2. The same gates placed with the registers of least slack first and the
   decode's read on one AO32 chain. -81.4 ps: the decode ran through c10,
   c09, c12 and c02, and a BUFx2 drove the read to 15 gates at a slew of
   209 ps.
3. Read data on the hold side (the plan's form): both pins of each data
   gate's hold term take ``(read and bound) or (hold and Q)``, where the
   paths had 288 ps and more, and the decode stays next to the address
   flops. The data inputs kept +30 ps and more, but the ports read -14.2 ps
   (``rb_rdata[0]``): Q also drives the register's output port at the west
   edge, and gates in c03, c13 and c00 hung up to 30 um of wire on it
   (``_17599_/Y`` at 18.9 fF and 234 ps of slew).
4. As 3, with the decode's address bits taken by small gates (NAND2, NOR2,
   AOI21) so that the AND-OR spares of c09, c10 and c11, which stand on Q's
   way to the port, stay for the read data, two bits on c11's OAI22 from the
   flop's inverted output, and four bits in c00 and c01. The flow read
   -3.1 ps at ``rb_rdata[12]``; the sign-off command's frozen and timing
   groups passed with +28.3 ps of setup at SS and +8.9 ps of hold at FF. This
   is the layout of release 1.3.

==========  =========================  ===========  ==================
attempt     read data enters at        flow setup   worst endpoint
==========  =========================  ===========  ==================
1           data input                 -87.1 ps     ``rb_rdata[12]`` D
2           data input                 -81.4 ps     ``rb_rdata[10]`` D
3           hold term                  -14.2 ps     ``rb_rdata[0]`` port
4           hold term, west row        -3.1 ps      ``rb_rdata[12]`` port
==========  =========================  ===========  ==================

The change uses 44 of the lane's 324 spares (18 AO32, 16 inverters, three
NAND2, three NOR2, two OAI22, one AOI21, one BUFx4) in nine clusters and
routes 100 nets again (*Floorplan and power grid*, section on the change).
It needs no flop.

Sign-off of the changed lane
----------------------------

The first full run of ``lec_lane_1100_metal_eco`` failed two checks:

.. code-block:: text

   FAIL  design       13 of 14 items passed, 139 s
           fail bench/runs: 13 runs (at most 12)
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for lec_lane_1100_metal_eco: run once with --record, and commit it

The bench's read-back had its own run, the thirteenth, and the command takes
at most twelve. The read-back now runs at the start of the ``limit`` run,
while the lanes' limits are at reset (commit 577e800). Every other check of
that run passed: frozen (base layers, pins, outline and clock tree), equiv
and rtl, gatesim, mutants, coverage, timing, power, drop, DRC and LVS.

The second run, with ``--record`` so that ``runs/signoff.csv`` holds the
configuration's figures, passed:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 163 s
   PASS  bench        15 of 15 items passed, 363 s
   PASS  gatesim      24 of 24 items passed, 622 s
   PASS  mutants      2 of 2 items passed, 635 s
   figures: ... power_mw=41.59 period_ns=0.909 setup_slack_ns=0.028294 hold_slack_ns=0.008933 ... metal_eco_cells_added=0 metal_eco_cells_removed=0 metal_eco_cells_moved=0 metal_eco_cells_resized=0
   SIGNOFF PASS lec_lane_1100_metal_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Static drop is 0.56% on VDD (0.56% at release 1.2) and power on the workload
41.59 mW (41.6 mW).

Sign-off of the top
-------------------

The first run of ``lec_top_1100_metal_eco``, with the top's own DEF of
release 1.2 as the frozen start, failed on that start:

.. code-block:: text

   ERROR frozen       0 of 1 items passed, 26 s
           error run: frozen.start is the final layout itself
   ERROR goals        2 of 6 items passed, 0 s
           error metal_eco_cells_added: this run measured no figure cells_added; ...
   figures: ... power_mw=214.42 period_ns=0.909 setup_slack_ns=0.027807 hold_slack_ns=0.006679 ...
   SIGNOFF FAIL lec_top_1100_metal_eco (not signed off): 28 passed; failed: frozen, goals; not applicable: antenna, rebuilt, faults, record

Every other check passed, with setup +27.8 ps at SS and hold +6.7 ps at FF,
release 1.2's figures, since the lane's views time the new paths inside it.
The top's layout is release 1.2's own file, so the command refuses it as a
start. Release 1.2's routed database as the start could not be read by the
command's own session (``incompatible database schema revision 0.139 >
0.129``). With release 1.2's netlist as the start, the frozen check passed
(netlist and ports) and measured cells added, removed and resized (0 each),
but not cells moved, which needs a start DEF. The configuration now freezes
the netlist and ports, and the item of cells moved at the top stands in
``signoff/pending`` with a ``tool:`` reason; the masks check, which finds no
base layer of the merged top changed, stands in for it. The second run of the top with this configuration passed every check but
the record, since the first run had written the top's figures without the
three new ones:

.. code-block:: text

   PASS  frozen       2 of 2 items passed, 86 s
   PASS  mutants      2 of 2 items passed, 695 s
   PASS  ir           2 of 2 items passed, 952 s
           fail listed: 3 figures are not in runs/signoff.csv (--record writes them): metal_eco_cells_added, metal_eco_cells_removed, metal_eco_cells_resized
   figures: ... power_mw=214.42 period_ns=0.909 setup_slack_ns=0.027807 hold_slack_ns=0.006679 ... metal_eco_cells_added=0 metal_eco_cells_removed=0 metal_eco_cells_resized=0
   SIGNOFF FAIL lec_top_1100_metal_eco (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, faults

A third run, with ``--record``, wrote them and passed:

.. code-block:: text

   SIGNOFF PASS lec_top_1100_metal_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Timing before and after
-----------------------

Setup at SS and hold at FF in ``func``, from the sign-off runs of release 1.2
(run 12) and of this change:

=========================  ===========  ===========  ===========  ===========
endpoint                   setup 1.2    setup 1.3    hold 1.2     hold 1.3
=========================  ===========  ===========  ===========  ===========
read data, worst register  104.6 (5)    59.9 (10)    40.9 (15)    40.8 (15)
error register             56.1         55.0         51.8         52.4
read-data ports, worst     65.2 (13)    28.3 (12)    98.6 (10)    103.5 (10)
lane, worst of all paths   38.0         28.3         8.5          8.9
=========================  ===========  ===========  ===========  ===========

The lane's setup falls 9.7 ps, where the change was to lose no more than
2 ps. Two causes were seen. The ports of bits 12 and 13 lost 48 and 36 ps:
bit 12's gate stands in c01, 24 um south of Q's way to the port, and bit 13's
OAI22 loads the flop's inverted output, which drives Q's inverter. And paths
that the change does not touch lost up to 11 ps (``u_interpolate.s4_lb_step_0
[11]`` from +40.9 to +29.7 ps, ``u_address.address_bank[14]`` from +42.0 to
+30.5 ps), while the clock's arrivals at the 3,529 sinks moved by at most
0.5 ps: the router moved data wires beside the new ones, which run up to
90 um from the limit flops to the west row. Which wires moved was not
traced. Holding every other wire in place while the change's nets are routed
was not tried. The README lists the miss. Run record 14
traces the loss to coupling to the new wires, and gives a fifth layout with
every other wire held.

Masks
-----

``make GRADE=1100 check-masks`` compared the merged GDS of release 1.2's top
with the changed top's layer by layer:

.. code-block:: text

   PASS  0 base layers differ, of 18
   PASS  0 of 276 library cells differ
   PASS  metal-only change, masks that change: M1 M2 M3 M4 M5 M6 V1 V2 V3 V4 V5

Flat setup of the grade
-----------------------

Run 12 left open why the grade's flat setup at SS read +17.2 ps, on a path
inside ``u_lane0`` (``u_output.sent`` into ``u_buffer.entries[9]``), where
the lane's own sign-off run reads +38.0 ps and the same path in ``u_lane3``
read +27.6 ps. The clock was traced first, on release 1.2's databases:

=========  ================  ==========  ===========  ======  ========  ==========
lane       clk pin, early /  launch      capture      CRPR    adders    slack of
           late, slew (ps)   (late, ps)  (early, ps)  (ps)    timed     the path
                                                              together  (ps)
=========  ================  ==========  ===========  ======  ========  ==========
u_lane0    190.0 / 217.0,    430.12      385.96       30.02   3         17.16
           22.1
u_lane1    204.3 / 233.0,    445.46      399.68       31.65   0         47.21
           19.7
u_lane2    199.8 / 227.8,    440.88      395.74       30.99   0         47.19
           22.1
u_lane3    197.3 / 224.6,    439.62      394.90       30.56   2         27.55
           30.3
=========  ================  ==========  ===========  ======  ========  ==========

In every lane the launch and capture branches part at the lane's first
clock buffer and differ by 14.1 ps behind it, as in the lane's own run, and
pessimism removal gives back exactly the derate of the top's part of the
tree. Moving one lane's clock by 15 to 18 ps left its slack as it was. The
difference lies in the data path: the flat check's timer treats the inputs
of a gate as switching together, which the sign-off command's timer does
not, and that added 7.5 to 9.6 ps to each of three full adders on this path
in ``u_lane0``, two in ``u_lane3`` and none in the other two lanes. Why the
timer picks different adders in lanes with one netlist and one set of
parasitics was not established. The check now times a gate's inputs one by
one (the timing hook in ``tools/``, commits of this run). On release 1.2's
databases it then reads +32.8 ps of setup at SS (the worst path now runs
from the top's bus master into a lane's port register, and each lane's
worst inner path reads +37.96 ps against +38.03 ps in the lane's sign-off),
+7.3 ps of hold at FF, and the same slacks as before in ``shift``. Release
1.1's +27.4 ps was not timed again. Review row DR-46 records the finding.

Own checks at the change
------------------------

``make GRADE=1100 checks-metal-eco`` ran every own check on the change, and
each passed: scan shift of all chains at every level, the four-state runs of
the doubly patched sources and the changed lane, flat timing (+29.6 ps of
setup at SS, +7.3 ps of hold at FF, both modes), idle power (6.243 of
72.692 mW, 8.59%; a first reading of 8.57% took the top's layout parasitics
while the top's sign-off run was being run again, and the check now fails
when a sign-off run's parasitics are missing), targets (SLVT 0.87%, outline and abstract as at release
1.2), spares (44 used, 280 left) and masks. The masks and spares checks
failed on their spoiled copies of the change.

Not run
-------

The clean ``make signoff`` of the ten configurations and the release runs of
the two new ones were not run, so release 1.3 is not released. The hand-off
of the change (``make GRADE=1100 handoff handoff-compare``, state
``metal``) was not run, nor ``make ci``. The gate list's comments were
completed after the layout was made, so the next build runs the stage again
on the same gates.
