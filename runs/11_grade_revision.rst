Revision 1.2 of the grade: hold, leakage and spare cells
========================================================

Release 1.1 of the grade spent a tenth of every level on hold buffers and had
no spare cells. This run record covers the revision that fixes hold at its
causes, keeps SLVT to setup repair, recovers leakage after routing and adds
spare cells, from the plan to the clean build. The plan and its reasons are
in *Timing budgets* and *Floorplan and power grid*, each in a section on the
revision; the review of the plan is rows DR-28 to DR-37 of *Design review*.

Release 1.1 before hold repair
------------------------------

``make GRADE=1100 hold-classes-1.1`` builds release 1.1 from commit a6a24a1
with two checkpoints added (the tree before hold repair and the routed top
before its hold step), which change no result: the rebuild holds 2,175, 2,403
and 870 hold buffers, as released, with the lane's 19,940 placed cells. The
endpoints below 10 ps at FF:

.. code-block:: text

   lec_lane: 734 endpoints below 10 ps, 460 below 0
   class               below margin  below 0  worst   median  capture-launch  derate  CRPR
   scan shift into SI  173           21       -5.4    4.2     33.2            10.1    11.3
   into memories       320           215      -21.6   -5.6    26.8            16.1    5.0
   from and to ports   241           224      -18.7   -12.9   21.7            17.7    0
   lec_density: 925 endpoints below 10 ps, 583 below 0
   lec_top: 782 endpoints below 10 ps, 711 below 0

The full table, with the hold buffers sorted by the class that they served,
is in *Timing budgets*, section *Revision 1.2 of the grade: hold*.

Trials
------

Each trial built the three levels of the grade to the finished layout (about
five minutes on eight threads). The figures are the flow's own, at SS for
setup and FF for hold, after routing.

=====  ================================================  ==============  ==============  ==============  =====================
trial  change                                            lane setup /    density setup   top setup /     hold buffers (lane,
                                                         hold            / hold          hold            density, top)
=====  ================================================  ==============  ==============  ==============  =====================
1      chains by clock gate, memories three levels up,   +28.8 / +12.1   +32.5 / +9.3    -9.9 / +5.3     251, 1,147, 396
       HB cells free, HB4xp67 at every level's port
       registers, SLVT for setup repair only
2      HB cells for hold repair only                     +5.6 / +12.3    +15.8 / +12.1   -0.4 / +5.6     n/a, n/a, 605
3      setup repaired with 30 ps of room                 +31.4 / +10.8   +38.9 / +1.6    n/a             n/a
4      scan-in buffers as delay cells too                +47.9 / +7.6    +42.5 / +1.0    -3.5 / +5.0     305, 1,031, 534
5      partitions repair hold on extracted routes,       +42.7 / +11.2   +31.9 / +13.4   -29.4 / +6.1    n/a, n/a, 152
       top ports ahead of logic as delay cells, chain
       ends nearest ``scan_out``
6      delay cells only at the top's ports               +34.0 / +11.1   +36.7 / +10.0   +17.3 / +7.3    696, 965, 33
7      the layout's cell list set cell by cell, spare    +35.0 / +10.7   +42.1 / +14.0   +45.2 / +6.5    581, 1,022, 35
       tie nets renamed
=====  ================================================  ==============  ==============  ==============  =====================

What each trial showed, and what the next one changed:

1. Freed for every step, the delay cells were taken by the resizer as its
   smallest buffers: a lane output buffer became HB1xp67 and the lane's
   ``scan_out`` arc grew by 90 ps, which failed the top's scan path by 9.9 ps.
   Trial 2 offered them to hold repair only.
2. The lane's worst path now had a launch clock 33 ps after its capture
   clock, behind a different clock gate, and the top failed on the scan
   enable tree, which the flow times at the functional period. Trial 3 gave
   setup repair 30 ps of room, which the recovery gives back.
3. The density partition missed hold after detailed routing (-5.1 ps before
   the recovery) on short scan links and on the first flop of a chain behind a
   ``scan_in`` buffer. Trial 4 made those buffers delay cells; design repair
   then sized some of them back to buffers.
4. The density partition still missed by 6.1 ps after detailed routing.
   Trial 5 repaired hold once more on the partitions' extracted routes, as the
   top does, and moved each chain's end to the flop nearest its ``scan_out``
   pin. It also gave the top's ports ahead of up to four cells the delay cell
   where their setup slack at placement was over 150 ps.
5. The top now missed by 29.4 ps from ``pass1_data`` into the density
   partition: the partition's own delay cells at those port registers had cut
   the setup credit of its pins from 85.6 to 23.0 ps. Leaving the partitions'
   pins out of the top's rule did not help, since the loss was inside the
   partition. Trial 6 kept delay cells at the top's ports only.
6. Every flow figure met its target, with 696, 965 and 33 hold buffers.
7. The layout's list of barred cells was set cell by cell (*Floorplan and
   power grid*, section *Revision 1.2 of the grade*), and the spare cells'
   tie nets, which had the names of their tie cells, were renamed: the first
   sign-off run of the lane had stopped on that name in the netlist
   (``rtl``, ``structure``, ``equiv``, ``crossings``, ``power``, ``ir`` and
   ``gatesim`` could not read it) and read the 18 tie nets as unextracted.

The top's setup moved between -34.5 and +45.2 ps over these trials with small
changes elsewhere. Its worst paths were the scan enable tree, which sign-off
times only in ``shift`` at 10 ns, ``pass1_data`` into the density partition,
and paths between the top's queue registers whose launch clock came up to
60 ps after the capture clock. Trial 7 met the top's target in the flow by
33 ps; the sign-off figures below decide.

The trials were also run three times each with the stock cell list and with
the revised one on the lane and the density partition. The spread of one
list's three builds (lane setup +33.2 to +41.1 ps with the stock list) was
larger than the difference between the lists, so no timing change is put down
to the list; the revised list lowered cell area by 2.4% in the lane and 2.6%
in the density partition and routed clean.

Before and after
----------------

Hold endpoints below 10 ps before hold repair, and the hold buffers after it,
in trial 7 (``make GRADE=1100 hold-classes``):

=======  =====================  =====================  =====================  ============================
level    release 1.1            revision               hold buffers           hold buffer area
         (below 10 / below 0)   (below 10 / below 0)   (1.1 to revision)      (um2, 1.1 to revision)
=======  =====================  =====================  =====================  ============================
lane     734 / 460              287 / 222              2,175 to 581           187.4 to 40.3
density  925 / 583              311 / 275              2,403 to 1,022         197.0 to 72.5
top      782 / 711              72 / 61                870 to 35              73.5 to 3.0
=======  =====================  =====================  =====================  ============================

The revision's hold buffers are all RVT. At the top, 341 input buffers are
HB4xp67 delay cells (0.102 um2 each) in place of BUFx2 (0.073 um2), serving
hold at the ports. Counted with the hold buffers they make 376 cells, under
half of release 1.1's 870. Their area counts 9.9 um2 over the buffers that
they replace, 12.9 um2 with the hold buffers, under half of 73.5 um2; counted
whole (34.8 um2) it makes 37.8 um2, 1.0 um2 over that half.

The worst hold paths before repair moved from the memories (-21.6 ps in the
lane, a write into a memory clocked 27 ps after its register) and the scan
links (-15.4 ps in the density partition) to the ports alone: the lane's
worst is now -20.6 ps at a port register, the density partition's -26.3 ps at
``pass1_data``, the top's -26.0 ps at ``pass2_data``.

Leakage of the standard cells (spares, tie cells and clock tree included) in
uW, from ``make GRADE=1100 leakage`` with release 1.1 as the base:

=======  ============  ============  ==============  ==============
level    TT, 1.1       TT, revision  SS, 1.1         SS, revision
=======  ============  ============  ==============  ==============
lane     24.73         5.55          177.50          56.12
density  22.23         7.99          166.11          73.31
top      28.23         4.54          206.47          55.98
=======  ============  ============  ==============  ==============

Before the recovery the revision's routed levels leaked 17.59, 16.82 and
21.37 uW at TT (131.70, 129.92 and 166.02 at SS). The memories add the same
figure at every corner (902 uW in the lane, 773 uW in the density partition).
The SLVT share after recovery is 0.8% in the lane, 2.5% in the density
partition and 0.1% at the top.

The top's figures here stand with the hold figures of trial 7 and are not
those of the signed-off top of commit 6bb0956, whose unread ports keep their
buffers. That top leaks 20.04 and 4.35 uW at TT and 159.59 and 54.25 uW at
SS, before and after the recovery (run 12).

Spare cells
-----------

=======  ========  ===================  ======  =============
level    clusters  spares + tie cells   share   worst distance
=======  ========  ===================  ======  =============
lane     18        324 + 36             1.96%   18.49 um
density  18        288 + 36             2.04%   18.11 um
top      41        451 + 82             2.51%   19.27 um
=======  ========  ===================  ======  =============

.. image:: pictures/grade_1_2_lec_top_spares.png
   :width: 600

The top's first spare stage put one grid over the whole core and could not
reach the rows of the top's channels and strips (a cell 37 um from the
nearest cluster); its grid now runs over each region of rows on its own.

Sign-off runs
-------------

Two changes followed trial 7. Its flow (commit 07b69c0) had already taken
out the input buffers of the top's 24 unread ``pass1_data`` ports and joined
each port straight to the density partition's pin, which failed the
electrical check (``port_buffers: 24 ports meet logic with no buffer or pad
between``). Left open together with those pins, they failed the
equivalence check (``macros: 24 of 1353 macro inputs differ from the
synthesised netlist``), so they keep their buffers, as at 1.1. In the open
variant the top's sign-off setup was +5.1 ps, on ``pass2_valid`` into
``u_ingress.head_data[105]`` behind a hold buffer of the top's hold step, so
that step now keeps 20 ps of setup (commit a98cff9). The partitions' layouts
were unchanged by both (same final DEF).

``signoff run --record`` on the build of commit 6bb0956:

.. code-block:: text

   SIGNOFF PASS lec_lane_1100: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS lec_density_1100: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS lec_top_1100: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

================  ==========  =========  ========  ============  ==========
configuration     setup (SS)  hold (FF)  power     cell area     hold
                                                                 buffers
================  ==========  =========  ========  ============  ==========
lec_lane_1100     +38.0 ps    +8.5 ps    41.6 mW   2,781.1 um2   581
lec_density_1100  +43.6 ps    +13.6 ps   38.4 mW   2,588.4 um2   1,022
lec_top_1100      +27.8 ps    +6.7 ps    214.4 mW  3,543.0 um2   39
================  ==========  =========  ========  ============  ==========

Against release 1.1 (+25.2 / +8.5, +19.2 / +8.5 and +14.3 / +4.6 ps; 42.0,
39.2 and 217.2 mW) setup rose at every level and hold held or rose. The
lane's hold equals 1.1's +8.5 ps, inside the 2 ps allowed. The top's final
build added 39 hold buffers on its extracted routes (trial 7: 35).

Release 1.0's lane, built from the same flow, gave ``SIGNOFF PASS`` with its
record (29 passed), so the flow's new defaults leave 1.0 as it was at that
level.

Not run: the clean ``make signoff`` of all eight configurations, the own
checks at the grade and on their spoiled inputs (a partial run stopped at the
flat timing check, which reads the sign-off runs' netlists and had none yet),
``signoff run --release``, ``make handoff`` and ``make ci``. Release 1.2
waits for them.
