# The top repairs hold once, on its extracted routes (hold_route.tcl), and
# not on the estimates after the tree and global routing, whose clock
# latencies differ from the routed ones by more than the hold margin.
set hold_margin_late -1000
set hold_margin_routed 5

# Without hold buffers in the way, the second round of repair on the global
# routes ends with 36 ps of setup slack, and a third only took buffers off
# the long scan paths from the north lane and left them 28 ps short.
set repair_rounds 2
