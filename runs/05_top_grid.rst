The top's M8 straps and lane 0's supply
========================================

The power and drop check of runs/04 showed lane 0's VDD at the top dropping
twice as far as the other lanes' (10.72 against 5.3 mV over the workload run,
15.0 against 7.5 mV at full load), while VSS was even at about 5.8 mV in every
lane. Lane 0 lies along the die's north edge. The top's M8 straps stood at a
pitch of 21.60 um from 10.80 um above the core's edge, VSS first, so the
northmost pair had room for VSS (y = 227.88 um) but not for VDD, and the
north half of lane 0 took its VDD from the strap at 208.88 um through the M7
straps alone. Via counts from M6 to M7 were the same over every lane, which
ruled out a cut in the partition connections.

The M8 straps now start 7.56 um above the core's edge, so that both supplies
have eleven straps and the northmost VDD strap lies at 227.24 um. Only the
top was built again (commit 63bdef7) and run whole through the
sign-off command. The partitions are unchanged.

==========================  ===========  ===========  ==========
figure                      before       after        limit
==========================  ===========  ===========  ==========
top drop, workload run      1.53% (VDD)  0.82% (VSS)  2.0%
top drop, full load         2.14% (VDD)  1.15% (VSS)  2.0%
lane 0 VDD, workload run    10.72 mV     5.27 mV
top setup at SS             +76.2 ps     +61.9 ps     0
top hold at FF              +8.7 ps      +9.9 ps      0
top port skew               7.9 ps       10.2 ps      30 ps
flat setup, func SS         +25.6 ps     +25.6 ps     0
flat hold, FF               +8.5 ps      +9.7 ps      0
==========================  ===========  ===========  ==========

The drops are the project's own check (``make check-power-grid``), since the
sign-off command does not run power and drop at the top. The top's setup
slack moved because the new M7 to M8 vias shifted some of the router's M7
tracks. Every own check passed again on the new top (``make checks``).

.. code-block:: text

   SIGNOFF OPEN lec_top (not signed off): 27 passed; open: power, ir, levels
   PASS power grid lec_top: worst drop 0.82% (VSS, 5.77 mV) <= 2.0% at 196.9 mW
   PASS flat timing func SS

Left open: over the densest 3 us of the workload the partitions' own grids
still drop 1.41% (lane) and 1.24% (density partition) against their 1.0%
shares. Through lane 0 the top and the lane then add up to 2.56%, within the
specification's 3%, but neither partition grid was changed here.

A run of ``make signoff`` from a clean checkout of commit 944a3e7 gave the
same sign-off verdicts and figures as these runs, and found the whole-run
power window missing from the committed make rules, so that its power and
drop check could not run. The window was added in 9c5437a. A second run of
``make signoff`` from a clean checkout of 17abe12 ended without error and gave
the verdicts and figures above: the lane ``SIGNOFF PASS``, the density
partition and the top ``SIGNOFF OPEN`` on the rows of ``signoff/pending``,
and every own check passing, each also failing on its spoiled input.
