Own checks, the density partition's outline and the whole sign-off runs
=======================================================================

Every level was built again from the committed files, and the first whole
sign-off runs of the lane and the density partition gave the figures of
runs/03 to the picosecond. The project's own checks were then written and run
on that layout: the scan shift simulation, the four-state simulation after
reset, flat timing across the levels, idle power, SLVT share, outline,
utilization and channels, and power and static drop at the levels where the
sign-off command does not run them. Each check is a make target, and each
has a second target that spoils its input and passes only if the check then
fails (``make checks`` and ``make checks-bad``).

The outline check failed one target. The column of top logic between the
density partition and the lanes was 22.75 um wide. The placer drew the top's
logic towards the north-west region, and beside lane 3 the column held 3% logic
cells and was 81% filler, so it was in effect a plain channel of twice the
12 um limit. The density partition was made wider and shorter (69.12 x
143.64 um in place of 58.32 x 170.10 um), which narrows the column to
11.95 um and moves its area into the north-west region. The accumulation
banks now stand in two columns back to back (``doc/floorplan.rst``). Every
level was then routed again (commit be03fbb) and run whole through the
sign-off command with the testbench of the same afternoon.

=========  ================  ============  ===========  ==========  ===========
level      figure            58.32 x       69.12 x      limit       run
                             170.10 um     143.64 um
=========  ================  ============  ===========  ==========  ===========
density    setup at SS       +44.9 ps      +25.7 ps     0           sign-off
density    hold at FF        +9.4 ps       +7.4 ps      0           sign-off
density    utilization       52.7%         52.2%        52% +- 2    own check
top        setup at SS       +30.2 ps      +76.2 ps     0           sign-off
top        hold at FF        +9.7 ps       +8.7 ps      0           sign-off
top        widest channel    22.75 um      11.95 um     12 um       own check
=========  ================  ============  ===========  ==========  ===========

The density partition's worst setup path now runs from an accumulation bank's
read data into the column-sum write register, across the middle strip. The top
gained setup because its logic sits closer together in the taller north-west
region.

Sign-off
--------

=========  =======  =========  ========  ==========  =========  ========  ============
level      verdict  setup SS   hold FF   clock skew  port skew  power     static drop
=========  =======  =========  ========  ==========  =========  ========  ============
lane       PASS     +34.8 ps   +6.6 ps   19.7 ps     11.8 ps    38.1 mW   0.93%
density    OPEN     +25.7 ps   +7.4 ps   23.7 ps     13.8 ps    not run   not run
top        OPEN     +76.2 ps   +8.7 ps   16.4 ps     7.9 ps     not run   not run
=========  =======  =========  ========  ==========  =========  ========  ============

Lines from the reports:

.. code-block:: text

   SIGNOFF PASS lec_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF OPEN lec_density (not signed off): 25 passed; open: power, ir
   SIGNOFF OPEN lec_top (not signed off): 27 passed; open: power, ir, levels
   OPEN  power   error run: power.macro_mw: fakeram7_64x28 must be a macro of the layout, with a power above zero
   OPEN  levels  fail lec_density: build/signoff/lec_density/report.json says OPEN
   PASS  coverage  lines 99.786 % (at least 90), branches 99.139 % (at least 90)

The density partition and the top stay open only where the command stops on
the locked memory powers, and the top on the density partition's open run.

Own checks
----------

==================================  ======================================  =======
check                               figure                                  result
==================================  ======================================  =======
scan shift (``check-scan``)         66 chains of 124 to 442 flops shift     pass
                                    with their lengths and polarities
four-state run after reset          18 control outputs known from the       pass
(``check-four-state``)              third reset cycle, RTL and netlist
flat timing, func                   setup +25.6 ps at SS, hold +8.5 ps at   pass
(``check-flat-timing``)             FF
flat timing, shift                  setup +447.0 ps at SS, hold +8.5 ps at  pass
                                    FF
idle power (``check-idle-power``)   5.64 of 68.37 mW, 8.25%                 pass
SLVT (``check-slvt``)               0 of 123,515 cells                      pass
outline (``check-outline``)         1.31:1, utilization 52.3% and 52.2%,    pass
                                    channels at most 11.95 um
power and drop                      density 35.5 mW and 0.97%, top          pass
(``check-power-grid``)              196.9 mW and 1.53%
==================================  ======================================  =======

Flat timing reads the three levels' netlists and the sign-off runs' own
parasitics, one corner a session. Its worst path runs from lane 0 through the
lane's and the top's scan output buffers to ``scan_out``, which the function
mode times at 0.3 ns. Hold inside each level is within 0.2 ps of the level's
own figure. The power and drop check takes the activity of the whole workload
run on the routed netlists, as the sign-off command does. On the lane it gives
38.02 mW and 0.99%, against the command's 38.09 mW and 0.93%.

Left open or unchecked
----------------------

- Power and static drop at the density partition and the top rest on the
  project's own check, since the command stops on the locked memory powers
  (``signoff/pending``).
- Over the densest 3 us of the workload, where every lane takes a shot each
  cycle, the same check gave 1.41% in the lane, 1.24% in the density
  partition and 2.14% in the top's grid, and lane 0's supply at the top
  dropped twice as far as the other lanes' (15.0 against 7.5 mV). The limits
  are judged over the whole run, as the sign-off command does, but the grids
  have no margin at sustained full load.
- A first repeat of the lane's and the density partition's runs failed on the
  design and gatesim checks, because a bench edit was tried while they ran.
  The edit was withdrawn and both runs were repeated.
- Nine surviving mutants remain. Six only keep a clock gate open. Three change
  internal state that no output reads: the order of the density partition's
  drain and beats, a pipeline clear that meets an empty pipeline, and box-sum
  steps after the last column.

The pictures are ``pictures/lec_top_route.png``, ``pictures/lec_density_route.png``
and ``pictures/lec_lane_route.png``.
