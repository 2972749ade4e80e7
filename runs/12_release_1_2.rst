Release 1.2: the grade's revision from a clean checkout
=======================================================

``make signoff`` in a clean clone of the repository builds release 1.0's
levels, the late change and the grade's revision, runs the sign-off command
on all eight configurations and then the project's own checks on 1.0, on the
late change and on the grade. The build folder was empty at the start.

First clean run (commit fac6635)
--------------------------------

The own check of the top's unread ports and its pending row had just been
added. The command stopped the grade top's run before any check:

.. code-block:: text

   SIGNOFF ERROR: signoff/pending: lec_top_1100:unread_port_buffers must name one check of this configuration (lock, design, ...)

A pending row whose name is a configuration's must name one of its checks.
The row now has a project key (``own:``), which the command leaves to the
project (commit 4c68aee). In that run ``lec_lane``, ``lec_density``,
``lec_lane_1100`` and ``lec_density_1100`` had passed before it was stopped.
Since the clean clone had no lock beside it, the command's lock check read
not applicable in those runs.

Second clean run (commit 4c68aee)
---------------------------------

Seven configurations passed in the ``make signoff`` of this checkout, with
the lock beside it. Two runs went wrong by the load of the machine, not by
the design: four ``signoff run --release`` runs of the partitions, started
beside it, had taken the machine's 47 GB of memory, and the grade top's run
was killed (``make: *** [signoff-lec_top] Killed``), while the routing check
of ``lec_lane_eco`` ran out of its time (``openroad had not finished after 30
minutes``; every other check of that run passed, its record too). The release
runs were stopped and started again one at a time, and the three runs that
the stop had left out, ``lec_lane_eco``, ``lec_top_eco`` and
``lec_top_1100``, were run again in the same checkout with the targets that
``make signoff`` runs (``make signoff-lec_lane_eco signoff-lec_top_eco`` and
``make GRADE=1100 signoff-lec_top``), on the same databases: no layout step
ran again. The own checks then ran as ``make signoff`` runs them (``make -k
checks checks-bad``, ``checks-eco``, and ``make -k GRADE=1100 checks
checks-bad``).

.. code-block:: text

   SIGNOFF PASS lec_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS lec_density: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS lec_lane_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS lec_density_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS lec_top: 31 passed; not applicable: frozen, antenna, rebuilt
   SIGNOFF PASS lec_lane_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS lec_top_1100: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS lec_top_eco: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The record check passed in each: release 1.0's five runs gave the figures of
run 07, and the grade's three those of run 11 (the revision's runs on commit
6bb0956), to the digit shown here.

==================  ==========  ==========  =========  ======  ===========  ============
configuration       setup (SS)  hold (FF)   power      drop    placed       cell area
                                                               cells
==================  ==========  ==========  =========  ======  ===========  ============
lec_lane            +58.0 ps    +10.0 ps    38.1 mW    0.51%   19,012       2,853.5 um2
lec_density         +29.3 ps    +9.6 ps     35.6 mW    0.35%   17,489       2,743.0 um2
lec_top             +51.0 ps    +3.2 ps     197.1 mW   1.04%   27,109       3,727.7 um2
lec_lane_eco        +25.1 ps    +7.2 ps     38.1 mW    0.51%   19,278       2,882.1 um2
lec_top_eco         +52.6 ps    +3.2 ps     197.3 mW   1.04%   27,109       3,727.7 um2
lec_lane_1100       +38.0 ps    +8.5 ps     41.6 mW    0.56%   18,800       2,781.1 um2
lec_density_1100    +43.6 ps    +13.6 ps    38.4 mW    0.37%   16,677       2,588.4 um2
lec_top_1100        +27.8 ps    +6.7 ps     214.4 mW   1.14%   25,860       3,543.0 um2
==================  ==========  ==========  =========  ======  ===========  ============

Against release 1.1's grade (run 10: +25.2 / +8.5, +19.2 / +8.5 and
+14.3 / +4.6 ps; 42.0, 39.2 and 217.2 mW; 19,940, 17,836 and 26,657 placed
cells) setup rose at every level, hold held or rose, and power fell. The
top's run passed with the open item of ``signoff/pending`` on the list, which
names no check of the command.

Own checks
----------

The own checks of release 1.0 and of the late change passed, as at release
1.1. At the grade, the flat timing check failed in all four of its runs
(``func`` and ``shift`` at SS and FF) on one item alone, its clock warnings:

.. code-block:: text

   FAIL  clock or loop warnings
     Warning: There are 221 unclocked register/latch pins.
       spare_c00_dffhqn_0/CLK
       ...

These are the 221 spare flops of the revision (36 in each lane, 36 in the
density partition, 41 at the top), whose clock pins a TIELO cell ties, as the
spare cells must be. The check now takes such a pin only if it belongs to a
spare cell and its net's one driver is a TIELO cell, and still fails on any
other unclocked pin, loop or generated-clock warning (commit c79b781). With
it, the four runs passed in the same checkout, on the same databases. Every
other own check of the grade passed in the run of ``make signoff``:

========================  ====================================================
check                     result
========================  ====================================================
scan shift                50 of 50 chains shift (124 to 442 flops; 8 in each
                          partition)
four-state                18 of 18 control outputs known after reset, RTL
                          and netlist
flat timing               setup +17.2 ps (``func``, SS), hold +7.3 ps (FF),
                          ``shift`` +660.8 ps and +7.3 ps; 221 spare flops'
                          clock pins tied
idle power                6.243 of 72.674 mW = 8.59% at 1.1 GHz
SLVT share                0.87% of logic cells in all (top 0.04%, lane
                          0.81%, density 2.45%)
outline and abstract      die 1.31:1, no channel over 12 um, 0 of 1,014
                          signal pins and neither supply pin differ from
                          release 1.0
spare cells               lane 324 (1.94%), density 288 (2.04%), top 451
                          (2.50%), every cluster with every kind, worst
                          distance 18.5, 18.1 and 19.2 um
unread ports              24 of 24 unread ``pass1_data`` ports drive one
                          buffer, which drives only the density partition's
                          pin; that pin reaches no cell inside
========================  ====================================================

Each own check of the grade failed on its spoiled input, as at 1.1: a lane
chain with one flop taken out, a lane output flop without reset, a lane
output net loaded 10,000 times, the lane's root clock gate held open (8.59%
rose to 30.0%), SLVT cells renamed into the lane, a stretched die, one pin of
the abstract moved, the top without one spare cluster and with a spare flop
on a clock net, a missing netlist, and for the unread ports a buffer that
also drives a cell, a partition pin that reaches a cell and a missing DEF.
The spoiled checks of 1.0 and of the late change failed as before. The
``make -k GRADE=1100 checks checks-bad`` of the run exited 2 on the four flat
timing runs alone, which passed after commit c79b781.

The flat setup figure of the grade, +17.2 ps, is 20.8 ps under the lane's
own sign-off figure, on a path inside ``u_lane0`` (``u_output.sent`` into
``u_buffer.entries[9]``); run 10 read +27.4 ps flat at release 1.1. The
cause of the loss was not traced.

Hold buffers and leakage
------------------------

``make GRADE=1100 hold-classes`` on this build: 581 hold buffers in the lane
(40.28 um2), 1,022 in the density partition (72.52 um2) and 44 at the top
(3.69 um2), all RVT. Run 11 gave 39 for the top, the count of its hold step
on the extracted routes; the count here takes every hold buffer of the final
database. With the 341 delay cells that serve as the top's port buffers, the
top holds 385, under half of release 1.1's 870.

``make GRADE=1100 leakage`` on this build, in uW (standard cells, spares and
clock tree included; release 1.1's figures from run 11):

===========  ===========  ===========  ===========  ===========
level        TT, 1.1      TT, 1.2      SS, 1.1      SS, 1.2
===========  ===========  ===========  ===========  ===========
lane         24.73        5.55         177.50       56.12
density      22.23        7.99         166.11       73.31
top (own)    28.23        4.35         206.47       54.25
===========  ===========  ===========  ===========  ===========

Run 11's leakage table stands with the hold figures of trial 7. Its lane and
density figures equal this build's to the digit, but not its top figures. This
build's top is that of commit 6bb0956, since the flow did not change up to
commit 4c68aee, and its sign-off figures and the 39 buffers of its hold step
equal run 11's on commit 6bb0956. Trial 7's top came from the flow of commit
07b69c0, which took out the buffers of the 24 unread ``pass1_data`` ports and
kept no setup margin in the hold step. Both were measured by ``make GRADE=1100
leakage``, on the routed top before the recovery and on the finished top after
it.

==============================  ================  ===============
top's own cells                 trial 7 (run 11)  this build
==============================  ================  ===============
hold endpoints below 10 / 0 ps  72 / 61           109 / 61
hold buffers                    35, 3.0 um2       44, 3.69 um2
TT before recovery              21.37 uW          20.04 uW
SS before recovery              166.02 uW         159.59 uW
TT after recovery               4.54 uW           4.35 uW
SS after recovery               55.98 uW          54.25 uW
SLVT after recovery             0.1%              0.0% (11 cells)
==============================  ================  ===============

The change of the hold step is not the cause. That step adds buffers only and
keeps the size and place of every routed cell. The 44 hold buffers here, all
RVT, leak 0.0026 uW at TT and 0.035 uW at SS by the kit's libraries, against
differences of 0.19 and 1.73 uW, and the top with more of them leaks less.
The 24 port buffers that trial 7 lacked leak 0.0033 uW at TT. The two tops
differ before the hold step, in their hold endpoints, and before the recovery
by 1.33 uW at TT, so the difference lies in the flavours of their other
cells. An SLVT cell here leaks 0.012 uW at TT and an RVT cell 0.0001 uW.
Trial 7's layout is not kept, and the cells that differ were not traced.

Release runs and hand-off
-------------------------

``signoff run --release`` in the same checkout, with the lock beside it, run
one configuration at a time after the stop above (two at most side by side
with the other runs):

.. code-block:: text

   SIGNOFF PASS lec_lane_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS lec_density_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS lec_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS lec_density: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS lec_lane_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS lec_top_1100: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS lec_top: 31 passed; not applicable: frozen, antenna, rebuilt
   SIGNOFF PASS lec_top_eco: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The grade top's release run passed with the project's open row in
``signoff/pending``, which the command does not count.

``make GRADE=1100 handoff handoff-compare`` wrote the revision's views into
``build/handoff/grade_1100/signed`` with its manifest (commit c79b781): the
top's view lies within 3.18 ps of flat timing at SS (``scan_out[25]``) and
1.91 ps at FF at its 1,968 port arcs, except at ``axi_rst_n`` under its
maximum-delay exception (403.5 ps at SS, 232.2 ps at FF). The view has no arc
at 28 ports: the 24 unread ``pass1_data`` bits and the four AXI byte-offset
bits. ``make handoff handoff-compare`` for release 1.0 gave 3.55 ps (SS) and
2.02 ps (FF) for the signed-off design and 3.57 and 2.02 ps after the late
change, as at release 1.1.

Not run here: ``make ci`` (it last passed in 847 s, on commit f86dab8). The pictures of the revision's layouts and its
spare clusters are those of run 11, whose layouts this run built again with
the same sign-off figures.

