The late change: edge-bias limit
================================

The limit was added to the signed-off lane (layout of commit be03fbb, sign-off
of runs/04) as an ECO. Its RTL, model and bench changes are the patch
``eco/lec_lane_limit.patch``, which make applies to a copy of the sources. The
ECO stage (``flow/eco.tcl``) starts from the routed lane and leaves its
database as it was.

First placement of the limit
----------------------------

The plan put the saturation after the bias register, in the edge-move stage,
which it had meant to keep under 70% of the period. The routed lane's worst
path through that stage is 754 ps of data with 62 ps of slack at SS, and the
clamp alone, synthesized as a block between the register and the move, took
255 ps (eight levels for the compare and the select). It could not fit there
without moving the clock of every register around it.

.. code-block:: text

   u_bias.bias[1] -> u_edge.moved_bottom[17]   slack  62.3 ps (signed-off lane)
   u_bias.s7_sr_low[9] -> u_bias.bias[0]        slack  45.3 ps (signed-off lane)
   limit clamp after the register, synthesis    387 ps arrival, 200 ps required

The limit now acts before the register (review row DR-15). The limit register
keeps the two bounds min(L, 127) and min(L, 128), and stage 8 compares the
unrounded total with them in sums of their own beside the total, so that the
bounds add no adder after it. The bias register then holds the limited bias
and stage 9 is unchanged. Synthesis of the changed lane gives the bias
register's cone in 778 ps against 785 ps before, without wires.

The ECO
-------

``flow/eco_cone.py`` cuts the fan-in cones of the changed registers (the eight
bias flops and the fifteen new limit flops) out of the changed lane's
synthesis: 323 cells, ending on register outputs, the reset port and
constants. ``flow/eco.tcl`` then, on the routed lane:

- disconnects the bias flops' data inputs and removes the 163 cells that fed
  only them;
- adds the cone, the limit flops as scan flops on the bias flops' clock
  branch, and stitches them into chain 4 behind the first bias flop (chain 4
  grows from 439 to 454 flops);
- places the new cells at the mean place of what they connect to and
  legalizes them with every other cell locked;
- repairs timing on global routes with every old cell under dont_touch, so
  that only the new cells are sized and buffered;
- routes again the 551 nets on new cells or cells that lost pins.

The first repair, without dont_touch, reached +13.6 ps but resized 620 old
cells (1,978 sizing moves in all, most on paths that met), which took the
share of touched cells to 6.5%. With the old cells held, the repair sized 262
new cells and added 98 buffers.

==========================  ============  ==============  ==========
figure                      before        after the ECO   limit
==========================  ============  ==============  ==========
setup at SS (sign-off)      +34.8 ps      +29.3 ps        0
hold at FF (sign-off)       +6.6 ps       +6.7 ps         0
setup, flow at global       n/a           -91.7 ps to     
route, before and after                   +5.0 ps
repair
setup, flow after routing   +29.3 ps      +19.0 ps
placed cells                18,979        19,236
cells added / removed       n/a           420 / 163
cells resized / moved       n/a           0 / 6
share of cells touched      n/a           3.06%           under 5%
power, workload run         38.09 mW      38.13 mW
static drop                 0.93%         0.93%           1.0%
port skew                   11.8 ps       11.6 ps         30 ps
router violations, DRC      0, 0          0, 0            0
throughput figure           3,876         3,876           3,600
==========================  ============  ==============  ==========

The six moved cells shifted by at most 0.43 um along their rows. The lane's LEF is the same file as before the ECO, so the top's
layout is unchanged and only its GDS is merged again with the changed lane.

.. code-block:: text

   SIGNOFF PASS lec_lane_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   PASS  frozen       4 of 4 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  goals        1 of 1 items passed   (eco_touched_share=0.03062)

The picture ``pictures/lec_lane_eco_changes.png`` shows the added cells in red
and the moved ones in orange. They lie in the middle of the lane, where the
bias stage was placed, east of the table.

The top after the change
------------------------

The top's database is copied unchanged into ``build/lec_top_eco``, and its
GDS is merged again with the changed lane. Its sign-off run reads the changed
lane's views and its own run's verdict, and gives the figures of the top
before the change. It is open on the same rows as the top: power and drop,
where the command stops on the locked memory powers, and levels, since the
density partition's run is open on those rows too.

.. code-block:: text

   SIGNOFF OPEN lec_top_eco (not signed off): 26 passed; open: power, ir, levels
   OPEN  levels       1 of 2 items passed
           fail lec_density: build/signoff/lec_density/report.json says OPEN

The own checks ran on the changed design (``make checks-eco``) and all passed:

.. code-block:: text

   PASS: 8 of 8 chains shift (lane, chain 4 of 454 flops), 50 of 50 (top)
   check-four-state-netlist: PASS, 18 control outputs known after reset
   PASS flat timing func SS (setup +25.6 ps), func FF (hold +9.7 ps), shift SS, shift FF
   PASS idle power ratio 0.0821 <= 0.15
   PASS  SLVT 0 of 124360 logic cells
   PASS power grid lec_lane: worst drop 0.99% (VDD, 6.90 mV) <= 1.0% at 38.1 mW
   PASS power grid lec_top: worst drop 0.83% (VSS, 5.78 mV) <= 2.0% at 197.0 mW

Inside the lane the flat run's worst setup moved from +33.7 ps to +28.7 ps, at
``u_bias.bias[6]``, and the worst flat setup stays +25.6 ps, inside the density
partition. Flat paths between the top and the lanes, and the top's own, moved
by up to 15.7 ps (``u_lane0`` to ``scan_out[23]``, from +65.4 to +49.8 ps; the
top's worst from +73.7 to +68.1 ps), although the top's layout and its own
sign-off figures are unchanged. The port budgets count from a reference
register near the mean clock arrival (``at_mean_arrival`` in the
constraints). The fifteen new flops moved that mean by under 1 ps, enough for
the flat run to take another reference register, in lane 2 instead of lane 0.
Its clock arrives 5.6 ps later, and it shares less of the clock tree with
the ports, so the reconvergence pessimism credit fell from 28.3 to 18.0 ps
on the output paths. The paths themselves are unchanged.

The bench
---------

The bench run ``limit`` checks every lane shot by shot against the model at
limits of 0, 1, 45, 86, 127, 128 and 255, with totals just below, at and above
both bounds, writes to other entries and refused writes that must leave the
limit alone, and a core reset that sets it back to 255 while the table keeps
entry 63. The default table's entry 63 was changed so that its low byte gives
a limit of 128, which leaves the other runs' biases as they were. On the lane
the mutants check caught 29 of 30 mutants (the survivor only keeps a clock
gate open, as before), and coverage stayed at 100% of lines and branches.
Seventeen mutants of the two changed files, made by hand in a scratch copy,
were each caught by the ``limit`` run alone. The bench step now takes about
50 s, most of it compiling; the eleven runs take 2.5 s together.

A run of ``make signoff`` from a clean checkout of commit f939908 rebuilt
every level, the ECO and both sets of own checks, and ended without error
with the verdicts and figures above: ``lec_lane`` and ``lec_lane_eco``
``SIGNOFF PASS``, ``lec_density``, ``lec_top`` and ``lec_top_eco``
``SIGNOFF OPEN`` on the rows of ``signoff/pending``, every own check passing
on both designs, and each failing on its spoiled input. The ECO repeated
exactly (420 cells new, 163 removed, 6 moved). ``make ci`` passed in 887 s at
four threads beside it.

Not done here: the edge-move stage keeps only 62 ps of slack, and the ECO
took 5.5 ps of the lane's setup margin.
