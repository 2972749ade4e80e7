Run 14: release 1.3 from a clean checkout
=========================================

``make signoff`` in a clean clone of commit 158a9c3, with an empty build
folder and the lock beside it, built release 1.0's levels, the late change,
the grade's revision and release 1.3's change in metal, and ran the sign-off
command on all ten configurations. The layouts and sign-off runs took 2 h 25
min (17:40 to 20:05), with a run of CI beside them for part of the time.
Every configuration passed, and the record check found the figures of
``runs/signoff.csv`` in each: release 1.0's five those of run 07, the
grade's three those of run 11, and the change's two those of run 13.

.. code-block:: text

   SIGNOFF PASS lec_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS lec_density: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS lec_lane_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS lec_density_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS lec_top: 31 passed; not applicable: frozen, antenna, rebuilt
   SIGNOFF PASS lec_lane_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS lec_top_1100: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS lec_lane_1100_metal_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS lec_top_eco: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS lec_top_1100_metal_eco: 31 passed; not applicable: antenna, rebuilt, faults

===========================  ===========  ==========  =========  ===========
configuration                setup at SS  hold at FF  power      static drop
===========================  ===========  ==========  =========  ===========
``lec_lane``                 +58.0 ps     +10.0 ps    38.10 mW   0.51%
``lec_density``              +29.3 ps     +9.6 ps     35.64 mW   0.35%
``lec_top``                  +51.0 ps     +3.2 ps     197.13 mW  1.04%
``lec_lane_eco``             +25.1 ps     +7.2 ps     38.14 mW   0.51%
``lec_top_eco``              +52.6 ps     +3.2 ps     197.30 mW  1.04%
``lec_lane_1100``            +38.0 ps     +8.5 ps     41.59 mW   0.56%
``lec_density_1100``         +43.6 ps     +13.6 ps    38.44 mW   0.37%
``lec_top_1100``             +27.8 ps     +6.7 ps     214.40 mW  1.14%
``lec_lane_1100_metal_eco``  +28.3 ps     +8.9 ps     41.59 mW   0.56%
``lec_top_1100_metal_eco``   +27.8 ps     +6.7 ps     214.42 mW  1.14%
===========================  ===========  ==========  =========  ===========

The change's stage built the same layout as in run 13: its plan report and
the changed lane's DEF are byte for byte those of the build of run 13. The
frozen check passed on the lane (base layers, pins, outline and clock tree,
4 of 4 items) and on the top (netlist and ports, 2 of 2).

The top's start was tried once more as release 1.2's DEF, in a run of the
frozen check alone. The command refused it as before (``frozen.start is the
final layout itself``), since the top's DEF at the change is a copy of
release 1.2's, so the pending row of cells moved at the top stays.

Own checks
----------

``make signoff`` then ran the own checks of release 1.0, of the late change,
of the grade and of the change in metal, each with its spoiled variant. All
passed and each spoiled variant failed as it should, but for one check. The
unread-port check of the grade's top, and its spoiled variant, stopped on a
fault of their own script:

.. code-block:: text

   File "checks/unread_ports/check.py", line 58, in check
     components, nets = read_def(arguments.partition_def)
   ValueError: too many values to unpack (expected 2)
   make[1]: *** [checks/unread_ports.mk:15: check-unread-ports] Error 1

The check shares the spares check's DEF reader, which release 1.3's change
to the spares check made return the ports as well. With the reader's third
value taken (commit de4cd5b), both ran again in the same checkout, on the
same layouts, and passed:

.. code-block:: text

   PASS  partition: 24 of 24 unread inputs reach no cell
   PASS  top: 24 of 24 ports drive one buffer, which drives only u_density's pin of the same name
   check-unread-ports-bad: FAIL  top: 23 of 24 ports drive one buffer, which drives only u_density's pin of the same name (pass1_data[0]: ...)
   check-unread-ports-bad: FAIL  partition: 23 of 24 unread inputs reach no cell (pass1_data[0] reaches _25929_/A)

The spoiled variants of scan, four-state, flat timing, idle power and
targets at the change, which spoil the changed lane's own netlist, sources
or parasitics, and a spoiled copy of the changed lane's DEF for the spares
check (commit 29d4ee6, ``make GRADE=1100 checks-metal-eco-bad``), came after
commit 158a9c3 and ran in the same checkout afterwards, beside the release
runs. Each failed its check for the reason it looks for:

.. code-block:: text

   check-scan-bad: PASS, the check fails chain 3 alone: scan_out follows scan_in after 440 cycles, true
   check-four-state-bad: both spoiled copies failed as expected
   check-flat-timing-bad: the check failed the spoiled lane on negative setup slack, the spoiled lane output, the result line
   PASS check-idle-power fails on a lane with its root clock gate held open
   check-targets-bad: the slvt check failed the spoiled copy on logic cells, placed cells, lane logic cells, lane placed cells
   check-spares-bad: build/grade_1100/checks_metal_eco/spares_bad/lec_lane_metal_eco/spoiled.txt fails as expected (moved used spare, floating input)
   check-masks-bad: build/grade_1100/checks_metal_eco/masks_bad/lec_top.txt fails as expected (base layers, gate, active, moved cell's parent, library cells, summary)

The outline part of the targets check and the base cases of the spares check
spoil the top's DEF and the base lane's floorplan, which the change keeps and
the checks at the change read as they are.

=========================  ======================  ======================  ==================
own check                  release 1.0             release 1.2 (grade)     release 1.3
=========================  ======================  ======================  ==================
scan shift, chains         8, 8 and 50             8, 8 and 50             8, 8 and 50
flat timing, setup at SS   +29.22 ps               +32.83 ps               +29.55 ps
flat timing, hold at FF    +2.62 ps                +7.34 ps                +7.34 ps
idle power                 8.43%                   8.59%                   8.59%
SLVT share                 0%                      0.87%                   0.87%
masks                      n/a                     n/a                     M1 to M6, V1 to V5
=========================  ======================  ======================  ==================

Scan chains are counted for the lane, the density partition and the top, and
every chain shifted. After the late change at 1.0 GHz, flat timing read +24.97 ps of setup at SS
and +2.62 ps of hold at FF, and idle power 8.40%.

Release runs and hand-off
-------------------------

``signoff run --release`` on the ten configurations, at most three side by
side, started after ``make signoff`` had ended, in the same checkout on
commit de4cd5b. All ten passed, the project's two open rows of
``signoff/pending`` being the project's own, which the command does not count:

.. code-block:: text

   SIGNOFF PASS lec_lane_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS lec_top_1100: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS lec_density_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS lec_top: 31 passed; not applicable: frozen, antenna, rebuilt
   SIGNOFF PASS lec_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS lec_density: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS lec_top_1100_metal_eco: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS lec_top_eco: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS lec_lane_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS lec_lane_1100_metal_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

``make GRADE=1100 handoff handoff-compare`` ran in a second clone (commit
caa7e5f) on a hard-linked copy of the clean build, beside the own checks.
The clone's fresh file dates made it merge the five GDS files of the grade
again, and each came out byte for byte as the clean build's. The change's
views were written to ``build/handoff/grade_1100/metal`` with a manifest of
39 entries, beside release 1.2's in ``signed``. Its top view lies within
3.18 ps of flat timing at SS and 1.91 ps at FF at its 1,968 port arcs, as
release 1.2's does, except at ``axi_rst_n`` under its maximum-delay
exception:

.. code-block:: text

   signed SS: 1968 arcs, largest difference -3.18 ps at scan_out[25] (clock to output, late, clk); 403.53 ps at axi_rst_n under its max-delay exception
   signed FF: 1968 arcs, largest difference -1.91 ps at scan_out[21] (clock to output, late, clk); 232.17 ps at axi_rst_n under its max-delay exception
   metal SS: 1968 arcs, largest difference -3.18 ps at scan_out[25] (clock to output, late, clk); 403.53 ps at axi_rst_n under its max-delay exception
   metal FF: 1968 arcs, largest difference -1.91 ps at scan_out[21] (clock to output, late, clk); 232.17 ps at axi_rst_n under its max-delay exception

The layouts are those of run 13, byte for byte, so the pictures of run 13
stand for them.

CI
--

CI now runs its bench runs, the first grade's layout steps and the grade's
early runs as six streams side by side at four threads each, and adds the
early run of the changed lane on its synthesized netlist. ``make ci`` in a
clean clone of commit 2c86cef passed in 612 s, while the own checks of
``make signoff`` ran beside it on one or two cores:

.. code-block:: text

   ci: step flow passed at 33 s
   ci: step equiv passed at 60 s
   ci: stream bench-lec_lane passed at 208 s
   ci: stream bench-lec_density passed at 223 s
   ci: step early passed at 486 s
   ci: step floorplan passed at 498 s
   ci: stream layout passed at 498 s
   ci: stream bench-lec_lane_eco passed at 518 s
   ci: stream grade passed at 571 s
   ci: stream bench-lec_top passed at 612 s
   ci: 6 of 6 streams passed in 612 s

The serial form had taken up to 1,604 s in CI, over its 20 minutes. An earlier run of the new form,
beside the layouts and sign-off runs of ``make signoff`` at the lowest
priority, passed in 5,035 s.

A fifth layout of the change
----------------------------

Run 13 gave two causes for the lane's loss of 9.7 ps of setup at the change
and left the second untraced: paths that the change does not touch lost up
to 11 ps, and the router was taken to have moved their wires. The wires of
release 1.2's lane and of the change were compared net by net. Only 11 nets
that the change does not touch were routed differently, and none of them
lies on the two paths named in run 13. Those paths lost their slack through
coupling to the new wires, on nets whose own wires did not move:

============================  ============  ====================  =====================================
path                          net           release 1.2 to 1.3    coupled to
============================  ============  ====================  =====================================
``s4_lb_step_0[11]``          ``_04539_``   1.77 to 2.61 fF       ``limit_read`` (1.17 fF)
``s4_lb_step_0[11]``          ``_04531_``   1.67 to 2.09 fF       ``net269``, ``bound_10``,
                                                                  ``limit_read``
``address_bank[14]``          ``_00344_``   2.24 to 3.44 fF       ``net1450``, ``bound_6``
============================  ============  ====================  =====================================

Across the lane, 222 untouched nets gained more than 0.1 fF and 27 more than
1 fF.

The fifth layout then held every other wire, a known way to keep them in
place during a change's routing: in a scratch session from the
patched DEF, every net that the change does not touch became special wiring,
the changed nets kept their old wires less the branches to pins that they
lost, and the router completed them. Their wiring was spliced into the
patched DEF, and a script confirmed that only the 100 changed nets differ
from release 1.2. The netlist change and the spares were those of attempt 4.
The router finished with no violation and no antenna, but four nets of the
limit register met at one place with more nets than tracks and had to be
routed again whole in a second call.

The flow's timing on the extracted routes, by one script for all three
databases:

=====================================  ===========  ===========  ===========
endpoint (SS setup, FF hold)           release 1.2  attempt 4    attempt 5
=====================================  ===========  ===========  ===========
lane, setup                            +35.0 ps     -3.1 ps      -34.5 ps
lane, hold                             +10.7 ps     +10.7 ps     +10.6 ps
read-data registers, worst setup       +90.1 ps     +30.1 ps     -34.5 ps
``rb_rdata[0..15]`` ports, worst       +36.6 ps     -3.1 ps      -2.8 ps
``s4_lb_step_0[11]``                   +35.3 ps     +26.4 ps     +30.1 ps
``address_bank[14]``                   +35.5 ps     +24.7 ps     +22.4 ps
nets routed differently                n/a          111          100
=====================================  ===========  ===========  ===========

Held wires made the new nets about 8% longer (718.1 fF of wire on the
changed nets against 664.6 fF), and the hold-select net of read-data bit 10,
whose 30 loads now reach the new gates in four clusters, grew from 8.3 to
about 25 fF. Untouched paths still lost 5 and 13 ps through coupling. Two
other forms did no better: the changed nets routed again whole with the rest
held (-14.8 ps), and the same with the changed nets routed first (-44.4 ps).
No better choice of spares for bits 12 and 13 was found: the nine AND-OR
spares on the way to the ports are in use, and an OAI22 in c09 or c10 would
hang 30 to 45 um of wire on the flop's inverted output. The value nets cost
about 7 ps a femtofarad, and bits 4 and 13 have 3.6 ps to give, so no
placement of this gate list that adds an input and wire to a value net keeps
the loss within 2 ps. Attempt 4 stays the layout of release 1.3. The trial's
scripts were not kept in the repository.
