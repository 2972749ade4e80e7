Runs
====

Each run that decided something has a record here. The table gives the
worst figures of each level at the stage that the run reached.

====  ===========================  =============  =======  ==========  =========  ========  ===  ==========
run   record                       level          stage    setup WNS   setup TNS  hold      DRC  cell area
====  ===========================  =============  =======  ==========  =========  ========  ===  ==========
01    01_first_synthesis.rst       every level    synth    n/a         n/a        n/a       n/a  n/a
02    02_placement.rst             lec_lane       place    +45.3 ps    0          n/a       n/a  2,293 um2
02    02_placement.rst             lec_density    place    +34.5 ps    0          n/a       n/a  2,098 um2
02    02_placement.rst             lec_top        place    +27.8 ps    0          n/a       n/a  2,543 um2
03    03_route_signoff.rst         lec_lane       signoff  +34.8 ps    0          +6.6 ps   0    2,848 um2
03    03_route_signoff.rst         lec_density    signoff  +44.9 ps    0          +9.4 ps   0    2,782 um2
03    03_route_signoff.rst         lec_top        signoff  +30.2 ps    0          +9.7 ps   0    3,959 um2
04    04_checks_and_outline.rst    lec_lane       signoff  +34.8 ps    0          +6.6 ps   0    2,848 um2
04    04_checks_and_outline.rst    lec_density    signoff  +25.7 ps    0          +7.4 ps   0    2,708 um2
04    04_checks_and_outline.rst    lec_top        signoff  +76.2 ps    0          +8.7 ps   0    4,056 um2
05    05_top_grid.rst              lec_top        signoff  +61.9 ps    0          +9.9 ps   0    4,012 um2
06    06_late_change.rst           lec_lane_eco   signoff  +29.3 ps    0          +6.7 ps   0    2,875 um2
06    06_late_change.rst           lec_top_eco    signoff  +61.9 ps    0          +9.9 ps   0    4,012 um2
====  ===========================  =============  =======  ==========  =========  ========  ===  ==========

Global-route overflow was zero on every routed level. Placement figures use
ideal clocks and placement parasitics; sign-off figures are the sign-off
command's, with extracted parasitics.
