Runs
====

Each run that decided something has a record here. The table gives the
worst figures of each level at the stage that the run reached.

====  ===========================  =======================  =======  ==========  =========  ========  ========  ========  ===  =========
run   record                       level                    stage    setup WNS   setup TNS  hold      hold TNS  overflow  DRC  cell area
====  ===========================  =======================  =======  ==========  =========  ========  ========  ========  ===  =========
01    01_first_synthesis.rst       every level              synth    n/a         n/a        n/a       n/a       n/a       n/a  n/a
02    02_placement.rst             lec_lane                 place    +45.3 ps    0          n/a       n/a       n/a       n/a  2,293 um2
02    02_placement.rst             lec_density              place    +34.5 ps    0          n/a       n/a       n/a       n/a  2,098 um2
02    02_placement.rst             lec_top                  place    +27.8 ps    0          n/a       n/a       n/a       n/a  2,543 um2
03    03_route_signoff.rst         lec_lane                 signoff  +34.8 ps    0          +6.6 ps   0         0         0    2,848 um2
03    03_route_signoff.rst         lec_density              signoff  +44.9 ps    0          +9.4 ps   0         0         0    2,782 um2
03    03_route_signoff.rst         lec_top                  signoff  +30.2 ps    0          +9.7 ps   0         0         0    3,959 um2
04    04_checks_and_outline.rst    lec_lane                 signoff  +34.8 ps    0          +6.6 ps   0         0         0    2,848 um2
04    04_checks_and_outline.rst    lec_density              signoff  +25.7 ps    0          +7.4 ps   0         0         0    2,708 um2
04    04_checks_and_outline.rst    lec_top                  signoff  +76.2 ps    0          +8.7 ps   0         0         0    4,056 um2
05    05_top_grid.rst              lec_top                  signoff  +61.9 ps    0          +9.9 ps   0         0         0    4,012 um2
06    06_late_change.rst           lec_lane_eco             signoff  +29.3 ps    0          +6.7 ps   0         0         0    2,875 um2
06    06_late_change.rst           lec_top_eco              signoff  +61.9 ps    0          +9.9 ps   0         0         0    4,012 um2
07    07_closure.rst               lec_top                  route    -2.9 ps     -2.9 ps    +5.1 ps   0         0         0    n/a
07    07_closure.rst               lec_lane                 route    +30.9 ps    0          +10.7 ps  0         0         2    n/a
07    07_closure.rst               lec_lane                 signoff  +58.0 ps    0          +10.0 ps  0         0         0    2,853 um2
07    07_closure.rst               lec_density              signoff  +29.3 ps    0          +9.6 ps   0         0         0    2,743 um2
07    07_closure.rst               lec_top                  signoff  +51.0 ps    0          +3.2 ps   0         0         0    3,728 um2
07    07_closure.rst               lec_lane_eco             signoff  +25.1 ps    0          +7.2 ps   0         0         0    2,882 um2
07    07_closure.rst               lec_top_eco              signoff  +52.6 ps    0          +3.2 ps   0         0         0    3,728 um2
08    08_grade_plan.rst            lec_lane_eco             909 ps   -66.5 ps    -2,243 ps  n/a       n/a       n/a       n/a  2,882 um2
08    08_grade_plan.rst            lec_density              909 ps   -61.8 ps    -4,661 ps  n/a       n/a       n/a       n/a  2,743 um2
08    08_grade_plan.rst            lec_top_eco              909 ps   -40.8 ps    -1,597 ps  n/a       n/a       n/a       n/a  3,728 um2
09    09_grade_closure.rst         lec_top_1100             route    -76.0 ps    -192.9 ps  +5.1 ps   0         0         0    n/a
09    09_grade_closure.rst         lec_lane_1100            signoff  +25.2 ps    0          +8.5 ps   0         0         0    2,935 um2
09    09_grade_closure.rst         lec_density_1100         signoff  +19.2 ps    0          +8.5 ps   0         0         0    2,747 um2
09    09_grade_closure.rst         lec_top_1100             signoff  +8.1 ps     0          +3.8 ps   0         0         0    3,581 um2
09    09_grade_closure.rst         lec_top_1100             signoff  +14.3 ps    0          +4.6 ps   0         0         0    3,598 um2
10    10_release_1_1.rst           lec_top_1100             signoff  +14.3 ps    0          +4.6 ps   0         0         0    3,598 um2
10    10_release_1_1.rst           lec_lane_1100            signoff  +25.2 ps    0          +8.5 ps   0         0         0    2,935 um2
10    10_release_1_1.rst           lec_density_1100         signoff  +19.2 ps    0          +8.5 ps   0         0         0    2,747 um2
11    11_grade_revision.rst        lec_lane_1100            route    +35.0 ps    0          +10.7 ps  0         0         0    n/a
11    11_grade_revision.rst        lec_density_1100         route    +42.1 ps    0          +14.0 ps  0         0         0    n/a
11    11_grade_revision.rst        lec_top_1100             route    +45.2 ps    0          +6.5 ps   0         0         0    n/a
11    11_grade_revision.rst        lec_lane_1100            signoff  +38.0 ps    0          +8.5 ps   0         0         0    2,781 um2
11    11_grade_revision.rst        lec_density_1100         signoff  +43.6 ps    0          +13.6 ps  0         0         0    2,588 um2
11    11_grade_revision.rst        lec_top_1100             signoff  +27.8 ps    0          +6.7 ps   0         0         0    3,543 um2
12    12_release_1_2.rst           lec_lane                 signoff  +58.0 ps    0          +10.0 ps  0         0         0    2,853 um2
12    12_release_1_2.rst           lec_density              signoff  +29.3 ps    0          +9.6 ps   0         0         0    2,743 um2
12    12_release_1_2.rst           lec_top                  signoff  +51.0 ps    0          +3.2 ps   0         0         0    3,728 um2
12    12_release_1_2.rst           lec_lane_eco             signoff  +25.1 ps    0          +7.2 ps   0         0         0    2,882 um2
12    12_release_1_2.rst           lec_top_eco              signoff  +52.6 ps    0          +3.2 ps   0         0         0    3,728 um2
12    12_release_1_2.rst           lec_lane_1100            signoff  +38.0 ps    0          +8.5 ps   0         0         0    2,781 um2
12    12_release_1_2.rst           lec_density_1100         signoff  +43.6 ps    0          +13.6 ps  0         0         0    2,588 um2
12    12_release_1_2.rst           lec_top_1100             signoff  +27.8 ps    0          +6.7 ps   0         0         0    3,543 um2
13    13_limit_readback.rst        lec_lane_1100_metal_eco  route    -87.1 ps    -687.2 ps  +10.7 ps  0         n/a       0    2,781 um2
13    13_limit_readback.rst        lec_lane_1100_metal_eco  route    -81.4 ps    -664.7 ps  +10.7 ps  0         n/a       n/a  2,781 um2
13    13_limit_readback.rst        lec_lane_1100_metal_eco  route    -14.2 ps    -51.4 ps   +10.7 ps  0         n/a       n/a  2,781 um2
13    13_limit_readback.rst        lec_lane_1100_metal_eco  route    -3.1 ps     -3.1 ps    +10.7 ps  0         n/a       0    2,781 um2
13    13_limit_readback.rst        lec_lane_1100_metal_eco  signoff  +28.3 ps    0          +8.9 ps   0         0         0    2,781 um2
13    13_limit_readback.rst        lec_top_1100_metal_eco   signoff  +27.8 ps    0          +6.7 ps   0         0         0    3,543 um2
14    14_release_1_3.rst           lec_lane_1100_metal_eco  route    -34.5 ps    -76.7 ps   +10.6 ps  0         n/a       0    2,781 um2
14    14_release_1_3.rst           lec_lane                 signoff  +58.0 ps    0          +10.0 ps  0         0         0    2,853 um2
14    14_release_1_3.rst           lec_density              signoff  +29.3 ps    0          +9.6 ps   0         0         0    2,743 um2
14    14_release_1_3.rst           lec_top                  signoff  +51.0 ps    0          +3.2 ps   0         0         0    3,728 um2
14    14_release_1_3.rst           lec_lane_eco             signoff  +25.1 ps    0          +7.2 ps   0         0         0    2,882 um2
14    14_release_1_3.rst           lec_top_eco              signoff  +52.6 ps    0          +3.2 ps   0         0         0    3,728 um2
14    14_release_1_3.rst           lec_lane_1100            signoff  +38.0 ps    0          +8.5 ps   0         0         0    2,781 um2
14    14_release_1_3.rst           lec_density_1100         signoff  +43.6 ps    0          +13.6 ps  0         0         0    2,588 um2
14    14_release_1_3.rst           lec_top_1100             signoff  +27.8 ps    0          +6.7 ps   0         0         0    3,543 um2
14    14_release_1_3.rst           lec_lane_1100_metal_eco  signoff  +28.3 ps    0          +8.9 ps   0         0         0    2,781 um2
14    14_release_1_3.rst           lec_top_1100_metal_eco   signoff  +27.8 ps    0          +6.7 ps   0         0         0    3,543 um2
15    15_release_1_4.rst           lec_top_eco              route    +45.0 ps    0          +4.7 ps   0         0         0    n/a
15    15_release_1_4.rst           lec_lane                 signoff  +58.0 ps    0          +10.0 ps  0         0         0    2,853 um2
15    15_release_1_4.rst           lec_density              signoff  +29.3 ps    0          +9.6 ps   0         0         0    2,743 um2
15    15_release_1_4.rst           lec_top                  signoff  +51.0 ps    0          +3.2 ps   0         0         0    3,728 um2
15    15_release_1_4.rst           lec_lane_eco             signoff  +52.4 ps    0          +6.9 ps   0         0         0    2,881 um2
15    15_release_1_4.rst           lec_top_eco              signoff  +52.5 ps    0          +3.8 ps   0         0         0    3,734 um2
15    15_release_1_4.rst           lec_lane_1100            signoff  +29.7 ps    0          +11.0 ps  0         0         0    2,774 um2
15    15_release_1_4.rst           lec_density_1100         signoff  +43.6 ps    0          +13.6 ps  0         0         0    2,588 um2
15    15_release_1_4.rst           lec_top_1100             signoff  +47.0 ps    0          +5.7 ps   0         0         0    3,579 um2
====  ===========================  =======================  =======  ==========  =========  ========  ========  ========  ===  =========

Overflow is the global router's count of gcell edges over capacity after the
last round of repair on the global routes; it was zero on every routed level.
Placement figures use ideal clocks and placement parasitics; sign-off figures
are the sign-off command's, with extracted parasitics. Hold TNS is zero
wherever hold was met. The two route rows of run 07 are failed attempts: the
top with a third round of repair on global routes, and the lane with its M5
straps at a 2.70 um offset (two routing violations at the memories' pin
edges). The rows of run 08 are release 1.0's sign-off layouts timed at the
grade's period of 909 ps, with no change to the layout. Of the rows of run
09, the route row is the grade top's first layout (scan ports at 300 ps in  
``func``), and the first top sign-off row its second layout, whose signal
pins the pin placer had moved from release 1.0's; the last row is the top
with 1.0's pins. Run 10 is the clean ``make signoff`` of release 1.1, whose
runs of 1.0's five configurations repeat the figures of run 07. The route
rows of run 11 are the flow's figures of its last trial (trial 7) and its
sign-off rows the runs of the grade's revision on commit 6bb0956. Run 12 is
the clean ``make signoff`` of release 1.2 (commit 4c68aee), whose runs of
1.0's five configurations repeat the figures of run 07 and of the grade's
three those of run 11.
The route rows of run 13 are the four layouts of the LIMIT register in metal
on release 1.2's lane, timed by the flow on their extracted routes, and its
sign-off rows the runs of the two new configurations on the fourth. Their
overflow is not given: the change's incremental global route lists the same
18 congested gcells as release 1.2's routing report.
The route row of run 14 is the fifth layout of the change, with every other
wire held, timed as run 13's; its sign-off rows are the clean ``make
signoff`` of release 1.3 (commit 158a9c3), whose runs repeat the figures of
runs 07, 11 and 13.
The route row of run 15 is the first try of the top's ECO, whose repair on
estimated wires added 586 cells; its sign-off rows are the clean ``make
signoff`` of release 1.4 (commit a63eb00), whose runs of release 1.0's three
levels repeat the figures of run 07 and whose grade is laid out afresh.
