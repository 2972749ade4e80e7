Release 1.1: both grades from a clean checkout
==============================================

``make signoff`` builds release 1.0's levels, the late change and the 1.1 GHz
grade from a clean checkout, runs the sign-off command on all eight
configurations, the grade's levels side by side with 1.0's, and then the
project's own checks on 1.0, on the late change and on the grade.

First clean run (commit 338f55a)
--------------------------------

Seven configurations passed. ``lec_top_1100`` failed one check, the record.

.. code-block:: text

   FAIL  record       15 of 16 items passed, 0 s
           fail max_delays_ns: 2.727, recorded as 5.727 (within 0.115)
   SIGNOFF FAIL lec_top_1100 (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

The grade's configurations gave the period only to ``func``. Its ``shift``
mode read the reset bounds from ``CLOCK_PERIOD_PS`` in the caller's
environment: 1.0 and 2.0 ns where the command was run by hand for the record,
0.909 and 1.818 ns under ``make``, which exports the grade's period. Every
grade configuration now gives the period to both modes (commit a6a24a1), and
the top's record was taken again, with only ``max_delays_ns`` changed. In the
same checkout, the own checks of 1.0, of the late change and of the grade all
passed, and each failed on its spoiled input.

Second clean run (commit a6a24a1)
---------------------------------

The second run passed. Its make exited 0 after the sign-off runs and every
own check.

.. code-block:: text

   SIGNOFF PASS lec_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS lec_density: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS lec_lane_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS lec_density_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS lec_top: 31 passed; not applicable: frozen, antenna, rebuilt
   SIGNOFF PASS lec_lane_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS lec_top_1100: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS lec_top_eco: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Release 1.0's five runs gave the figures of run 07 (the record check passed
on each), and the grade's three those of run 09.

==================  ==========  ==========  =========  ======  ===========
configuration       setup (SS)  hold (FF)   power      drop    placed
                                                               cells
==================  ==========  ==========  =========  ======  ===========
lec_lane            +58.0 ps    +10.0 ps    38.1 mW    0.51%   19,012
lec_density         +29.3 ps    +9.6 ps     35.6 mW    0.35%   17,489
lec_top             +51.0 ps    +3.2 ps     197.1 mW   1.04%   27,109
lec_lane_eco        +25.1 ps    +7.2 ps     38.1 mW    0.51%   19,278
lec_top_eco         +52.6 ps    +3.2 ps     197.3 mW   1.04%   27,109
lec_lane_1100       +25.2 ps    +8.5 ps     42.0 mW    0.56%   19,940
lec_density_1100    +19.2 ps    +8.5 ps     39.2 mW    0.39%   17,836
lec_top_1100        +14.3 ps    +4.6 ps     217.2 mW   1.15%   26,657
==================  ==========  ==========  =========  ======  ===========

The own checks of the grade, from the same run:

========================  ====================================================
check                     result
========================  ====================================================
scan shift                50 of 50 chains shift (8 in each partition)
four-state                18 of 18 control outputs known after reset, RTL
                          and netlist
flat timing               setup +27.4 ps (``func``, SS), hold +4.6 ps (FF),
                          ``shift`` +601.9 ps and +4.6 ps
idle power                6.485 of 76.605 mW = 8.47% at 1.1 GHz
SLVT share                10.09% of logic cells in all (top 7.35%, lane
                          10.77%, density 11.15%)
outline and abstract      die 1.31:1, no channel over 12 um, 0 of 1,014
                          signal pins and neither supply pin differ from
                          release 1.0
========================  ====================================================

Each check failed on its spoiled input at the grade as at 1.0: a lane chain
with one flop taken out, a lane output flop without reset, a lane output net
loaded 10,000 times, the lane's root clock gate held open (8.47% rose to
28.4%), SLVT cells renamed into the lane, a stretched die and one pin of the
abstract moved by 1.08 um.

After the run, ``signoff run --release`` passed on each of the eight
configurations in that checkout, and ``make handoff handoff-compare`` wrote
and compared the views of both releases there: the grade's top view lies within 2.97 ps of flat timing at SS and
2.04 ps at FF at its 1,968 port arcs, except at ``rst_n`` and
``axi_rst_n`` under their maximum-delay exception (up to 419.7 ps).

``make ci`` in a clean checkout, with the grade's step, passed in 851 s at
four threads while other runs shared the machine (the grade's step took
183 s).

Targets at release 1.1
----------------------

The grade's figures as the README's target table gave them at release 1.1,
from this run, kept here since the table now gives release 1.2's:

==============================  ========================  ======================================
target                          limit                     release 1.1 (run 10)    
==============================  ========================  ======================================
core clock at SS                1.0 ns (grade 0.909 ns)   +25.2 ps (lane), +19.2 ps (density),
                                at 0.63 V, 100 C, setup   +14.3 ps (top)
                                slack not negative
hold at FF                      not negative              +8.5, +8.5 and +4.6 ps, in the same
                                                          order
AXI clock                       the core clock divided    axi_clk at 1.818 ns, timed together
                                by 2                      with clk
setup and hold uncertainty      30 ps and 8 ps            as at release 1.0
modes                           functional and scan       as at release 1.0
                                shift at 100 MHz
scan chains                     at most 500 flops, each   50 chains of 124 to 442 flops, all
                                in one partition          shifted in simulation
west inputs                     450 ps input delay        met (+48.4 ps setup at SS, flat)
east outputs                    400 ps output delay       met (+33.4 ps hold at FF on out_data,
                                                          flat)
north AXI4-Lite                 1.1 ns both ways          met (+22.9 ps hold at FF, flat)
port skew at port registers     5% of the period or 30    8.6 ps (top), 14.4 ps (lane), 12.8 ps
                                ps                        (density)
insertion delay and skew        measured, to the          top 439 ps (274), lanes 412 to 422 ps
                                partitions' boundary      (250 to 259), density 422 ps (252);
                                registers too             boundary registers 13 to 24 ps (15 to
                                                          23) ahead of the top's port registers,
                                                          at most 50 ps
clock slew                      60 ps                     28.5 ps (top), 27.0 ps (lane), 27.8 ps
                                                          (density); 38.0 ps at SS flat
outline                         rectangular, 1.3:1        as at release 1.0, and the top's abstract
                                                          equals 1.0's (targets check)
die area (goals)                10,575, 9,930 and 69,320  as at release 1.0
                                um2
partition utilization           52%                       53.0% (lane), 52.8% (density)
plain channels                  at most 12 um             as at release 1.0
routing layers                  partitions M1 to M6, top  as at release 1.0
                                to M7, supply on M8 and
                                M9
static IR drop                  3% per rail, 2% top, 1%   0.56% (lane), 0.39% (density), 1.15%
                                each partition            (top), memories at 2.2, 1.65 and 0.55
                                                          mW
SLVT cells                      at most 35%               10.1% of logic cells in all (top 7.4%,
                                                          lane 10.8%, density 11.2%), targets
                                                          check
idle power                      at most 15% of full load  8.47% at 1.1 GHz (6.49 of 76.6 mW),
                                                          idle-power check
pass-2 throughput               at least 3,600 shots per  3,876
                                1,000 cycles
map broadcast                   5 cycles                  as at release 1.0
cells                           about 119,000 placed, 34  124,253 placed (26,657 top, 19,940
                                SRAM macros               each lane, 17,836 density); 98,414
                                                          logic cells
size estimates                  lane 22,000, density      lane 16,574 (with the limit), density
                                20,000, top 11,000        14,173, top 18,002 at synthesis
late change: cells touched      under 5% of the lane's    not an ECO: the grade is laid out
                                                          afresh
late change: floorplan          unchanged                 the same outline, pins and macro
                                                          places as 1.0
flat timing across levels       setup and hold met in     setup +27.4 ps at SS, hold +4.6 ps at
                                both modes                FF, both modes
coverage and mutants            90% lines and branches;   as at 1.0
                                85% and 70% of mutants
==============================  ========================  ======================================
