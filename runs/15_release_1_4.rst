Run 15: table writes against a core reset (release 1.4)
========================================================

A TABLE write is sent by the register-bus master to all four lanes in one
cycle, but each lane took it into its table in a cycle of its own, when its
pipeline had a bubble or a stall. A core reset cleared the lanes' pending
accesses, and the AXI slave answered SLVERR as soon as the core's ``alive``
fell. A reset that took effect between two lanes' writes left the tables
unequal, and one after the first write answered SLVERR over a changed table.
Every release up to 1.3 has the fault.

Fix
---

The fix is the patch ``eco/lec_table_reset.patch``, applied after the limit
patch, and at the grade after the LIMIT register's patch too. The lane's
register-bus port register and table request lose their reset, and the table
unit keeps a pending access through the reset and does it at once, since no
shot reads the table then; the four lanes take the write from the master in
one cycle, so all of them write it or none. The AXI slave gains a flop,
``taken``, set when it sees the core engaged with its access, and answers a
TABLE write that a core reset meets after that with OKAY. A write that the
reset meets earlier still completes with SLVERR and changes no lane. The
outcome chosen is the one that needs no replay and no wait for the reset's
end.

The core-reset run gains a sweep of 128 trials. The core reset falls from ten
cycles before to 15 after the edge that takes the write's address and data,
held for the least time allowed or longer, with the lanes idle or with shots
flowing and one lane's output held low or toggling at random; in 22 trials
the AXI reset falls with it. Each trial reads the entry back in all four
lanes and checks the response against the outcome that the specification
gives. GRID writes and TABLE[63] with a small limit are swept too.

=============================================  ==============================
sources                                        core-reset run
=============================================  ==============================
limit patch alone, first form of the sweep     fails: SLVERR with the new
                                               entry in every lane, first at
                                               a reset that falls four cycles
                                               after the write is taken
limit patch alone, the sweep as it stands      fails from the first reset
                                               that falls after the write is
                                               taken (SLVERR where OKAY is
                                               due)
limit patch and fix, first form of the sweep   passes, 72 trials
same, the slave's TABLE condition dropped      passes (found by the review)
same, with the sweep as it stands              fails at the GRID trials
limit patch and fix                            passes, 128 trials: 68 OKAY,
                                               38 SLVERR, 22 lost to the AXI
                                               reset
limit, LIMIT and fix patches                   passes, the same counts
=============================================  ==============================

The other eleven runs pass on both patched copies, in the simulator and in a
Verilator build of the bench. A review of the fix, given only the
requirements, the plan and the patch, found no fault in the RTL and five
faults in the documents and the bench, which rows DR-49 to DR-53 of *Design
review* carry.

Layouts
-------

The 1.0 GHz design takes the fix in its ECOs. The lane's ECO applies the
limit patch and the fix to its copy and adds the port register, the table
request and the pending access to its registers. The ECO script now finds a
register whose reset changed under its RTL name, since synthesis names it by
the flop kind too.

The top, which the late change had left as signed off, has an ECO of its own
on release 1.0's routed top: 49 cone cells for the slave's response flop and
the new flop. The first try added 586 cells. On estimated wires the repair
buffered 205 long routed nets that it had not changed, and hold repair on
the estimates took 313 buffers, where the top's own flow repairs hold only on
its extracted routes. The ECO now holds every unchanged net while it repairs,
and leaves hold to the top's step on the extracted routes:

=================  ============  ===========  ==============  =============
top ECO            cells added   hold in the  setup in the    hold in the
                                 flow         flow            flow, start
=================  ============  ===========  ==============  =============
first try          586           +4.7 ps      +45.0 ps        +4.8 ps
held nets, hold    79 and 2      +5.1 ps      +45.1 ps        +4.8 ps
on the extracted   hold buffers
routes
=================  ============  ===========  ==============  =============

The grade is laid out afresh from its three patches in ``build/grade_src``.
The density partition's RTL is unchanged, and its layout is release 1.2's.
Release 1.3's change in metal is no longer built.

Sign-off
--------

``make signoff`` in a fresh clone of commit a63eb00, with an empty build
folder and the lock beside it, built every level, the ECOs and the grade and
ran the sign-off command on all eight configurations, beside a run of CI and
the own checks of a second build. The run of ``lec_top_eco`` was killed by
the machine's memory while a release run of another top ran beside it, and it
ran again in the same checkout on the same databases. Every configuration
passed, and the record check found the figures of ``runs/signoff.csv``, which
sign-off runs with ``--record`` of the same layouts had written.

.. code-block:: text

   SIGNOFF PASS lec_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS lec_lane_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS lec_density: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS lec_density_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS lec_top: 31 passed; not applicable: frozen, antenna, rebuilt
   SIGNOFF PASS lec_top_1100: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS lec_lane_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS lec_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

======================  ===========  ==========  ===========  ==========  ===========
configuration           setup at SS  hold at FF  before       before      static drop
                                                 (setup)      (hold)
======================  ===========  ==========  ===========  ==========  ===========
``lec_lane``            +58.0 ps     +10.0 ps    +58.0 ps     +10.0 ps    0.51%
``lec_density``         +29.3 ps     +9.6 ps     +29.3 ps     +9.6 ps     0.35%
``lec_top``             +51.0 ps     +3.2 ps     +51.0 ps     +3.2 ps     1.04%
``lec_lane_eco``        +52.4 ps     +6.9 ps     +25.1 ps     +7.2 ps     0.51%
``lec_top_eco``         +52.5 ps     +3.8 ps     +52.6 ps     +3.2 ps     1.04%
``lec_lane_1100``       +29.7 ps     +11.0 ps    +38.0 ps     +8.5 ps     0.56%
``lec_density_1100``    +43.6 ps     +13.6 ps    +43.6 ps     +13.6 ps    0.37%
``lec_top_1100``        +47.0 ps     +5.7 ps     +27.8 ps     +6.7 ps     1.14%
======================  ===========  ==========  ===========  ==========  ===========

The "before" columns are release 1.0's and release 1.2's figures (runs 07
and 12). The lane's ECO touches 3.11% of the lane's cells (423 added, 168
removed, 9 moved) against 3.13% before, and the top's 0.30% (81 added, one
removed); the frozen check passed on both, the top's with the one new flop
as a new sink of the AXI clock's tree. The mutants check caught 30 of 30 at
every level; of its control draw it caught 20 of 20 but at the density
partition, 18 of 20, as the README lists.

``signoff run --release`` then passed on each of the eight configurations in
the same checkout.

Own checks
----------

The own checks of release 1.0, of the ECO and of the grade passed in the
clean checkout, and each failed on its spoiled input. After the ECO the top's
AXI chain holds 125 flops with the new flop, and the scan shift passes on all
50 chains; the four-state run knows all 18 control outputs after reset; flat
timing reads +29.2 ps of setup at SS and +2.6 ps of hold at FF, as before the
ECO, and the grade +36.5 and +8.6 ps; idle power is 8.41% after the ECO and
8.74% at the grade.

A build in the working checkout, whose layouts and sign-off runs are the same,
ran the checks first. There the grade's spares check failed on the lane of
release 1.3's change, which that build folder still held from an older build
and which the check took whenever its folder existed; the check now takes it
only when asked (commit e075b82). The clean checkout holds no such folder.

The grade's revision targets, measured on the working build against release
1.1 built again from commit a6a24a1: hold buffers 521, 1,022 and 23 (lane,
density, top) against 2,175, 2,403 and 870; standard-cell leakage at TT 5.87,
7.99 and 4.85 uW against 24.73, 22.23 and 28.23; setup +4.5, +24.4 and
+32.7 ps and hold +2.5, +5.1 and +1.1 ps over release 1.1; spares 1.96%,
2.04% and 2.50% of logic cells, worst distance 18.6, 18.1 and 19.3 um.

Hand-off
--------

``make handoff handoff-compare`` in the same checkout (brought to commit
e075b82, whose changes since a63eb00 touch no hand-off script) wrote the
1.0 GHz design as signed off and after the ECO and the grade, 38 files in
each state with their manifests. The top's timing view lies within 3.58 ps
of flat timing at SS and 2.02 ps at FF after the ECO, and within 2.64 and
1.16 ps at the grade, at every one of its 1,968 port arcs but ``axi_rst_n``
under its maximum-delay exception.

The clean build's DEFs of the changed lane, the changed top and the grade's
top are byte for byte those of the working build on which the figures of the
revision targets and the pictures were taken.

Clock offset
------------

``make crossing`` times the worst register-to-register paths between ``clk``
and ``axi_clk`` at SS, TT and FF, from the tops' sign-off runs, and again
with the ``axi_clk`` port moved by 10 ps either way; every slack moved by
exactly the offset. Releases 1.1 and 1.2 were built again from their commits
(a6a24a1 and de4cd5b) and timed on their layouts' own extraction.

===============================  =========  =========
release                          late, at   early, at
                                 most       most
===============================  =========  =========
1.0                              18.4 ps    16.4 ps
1.1, grade                       10.7 ps    8.5 ps
1.2 and 1.3, grade               12.4 ps    23.0 ps
1.4, after the late change       18.2 ps    16.4 ps
1.4, grade                       21.3 ps    13.4 ps
===============================  =========  =========

Release 1.0's paths repeat the figures that the integration notes gave from
its endpoint table.

The sign-off command's frozen check was tried once more on release 1.3's top,
built again from its commit, with release 1.2's DEF as the start: version
1.6d refused it as before (``frozen.start is the final layout itself``). The
configuration is no longer built, so its pending row was dropped.

Not done
--------

- CI passed, 6 of 6 streams, in 3,780 s on a clone of a63eb00 while the
  clean ``make signoff``, the release runs and the checks of the working
  build loaded the machine, and in 361 s on a fresh clone of ef7c943 with
  the machine otherwise idle. It was not timed on the CI machine.
- The two control mutants of the density partition that survive have no
  test yet.
