Speed grade 1.1 GHz: layout and sign-off of every level
========================================================

This run built the 1.1 GHz grade (``make GRADE=1100``) from the late change's
patched copy of the sources into ``build/grade_1100`` and took its three
configurations to ``SIGNOFF PASS``. Synthesis mapped to RVT and LVT for
909 ps, and the layout's repair steps used SLVT cells, setup repair on the
critical paths and design repair for some buffers. No RTL changed.

Partitions
----------

Both partitions met timing in their first layout. The fresh synthesis at
909 ps closed every class of path that release 1.0 missed at that period
(run record 08). Of the five worst setup paths in each partition's sign-off
report, all are port paths into boundary registers but one accumulation bank
read of the density partition (+27.6 ps), a class that had missed by 61.8 ps.
The first layout of the lane stopped at the filler
step (``DPL-0050``, no filler for the SLVT implant), since the flow's filler
list named only RVT and LVT fillers, and the grade's settings add the SLVT
pair.

.. code-block:: text

   SIGNOFF PASS lec_lane_1100: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS lec_density_1100: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Top
---

The first layout of the top missed setup at four endpoints, all scan ports in
``func``. Every other path met.

.. code-block:: text

   -76.0 ps  scan_in[22] -> u_lane0/scan_in[4]        13 buffers from the south edge to the north lane
   -62.6 ps  u_lane0/scan_out[0] -> scan_out[18]
   -27.9 ps  u_lane0 -> scan_out
   -26.3 ps  u_lane0 -> scan_out

The scan bits of the north lane run about 200 um from the south edge through
the top's column and channels, and took about 400 ps of buffered wire, where
the budgets had taken 100 ps. The top's scan ports carry nothing in ``func``
and are timed there only for hold repair, so the grade gives them 150 ps in
``func`` instead of 300 ps (review row DR-20, *Timing budgets*). The second
layout met setup by +2.2 ps in the flow and +8.1 ps in sign-off.

Its abstract then differed from release 1.0's in the places of signal pins:
the pin placer at the floorplan stage places pins by the netlist's
connections, and the grade's netlist differs. The grade's top now takes its
1,014 signal pins from a table of release 1.0's routed top
(``flow/lec_top_pins.tcl``, written by ``flow/pin_table.py``, ``make
grade-pins``). Its third layout passed with the pins of 1.0, and its LEF
abstract equals 1.0's in outline, signal pins and supply pins. The two
abstracts differ only in an obstruction on the SLVT implant layers over the
whole block, which the abstract writer adds because the grade's top holds SLVT
cells.

.. code-block:: text

   SIGNOFF PASS lec_top_1100: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The worst setup path is ``pass2_valid`` into the enables of the ingress
registers (+14.3 ps), and the worst hold path is from the dealer's beat
register into the ingress head register at FF (+4.6 ps), after 856 hold
buffers on the extracted routes.

Figures
-------

==================  ==========  ==========  =========  =======  ==========  =====  ===========
level               setup (SS)  hold (FF)   power      drop     SLVT        DRC    placed
                                                                cells              cells
==================  ==========  ==========  =========  =======  ==========  =====  ===========
lec_lane_1100       +25.2 ps    +8.5 ps     42.0 mW    0.56%    2,147       0      19,940
                                                                (9.5%)
lec_density_1100    +19.2 ps    +8.5 ps     39.2 mW    0.39%    1,988       0      17,836
                                                                (9.8%)
lec_top_1100        +14.3 ps    +4.6 ps     217.2 mW   1.15%    1,959       0      26,657
                                                                (6.2%)
==================  ==========  ==========  =========  =======  ==========  =====  ===========

The SLVT counts are of every cell of the routed netlist, taps and fillers
aside. Power is the sign-off command's at TT over the workload with the
grade's memory powers, and drop its static drop with them. Against release 1.0
after the late change the lane's power rose from 38.1 to 42.0 mW and its
leakage from 0.909 to 0.933 mW, and the drops rose by about 1.1 times, as the
plan estimated.

Not checked in this run: the project's own checks at the grade, which run in
the clean ``make signoff`` (run record 10).
