# core clock period in ps
# A speed grade gives its own period in CLOCK_PERIOD_PS. The AXI clock is
# always the core clock divided by two.
set clk_period 1000
if {[info exists ::env(CLOCK_PERIOD_PS)] && $::env(CLOCK_PERIOD_PS) ne ""} {
  set clk_period $::env(CLOCK_PERIOD_PS)
}
set axi_period [expr {2 * $clk_period}]

# partition ports that face logic of the top
set facing_budget [expr {round(0.6 * $clk_period)}]

# The top's scan ports carry nothing in func and are timed so that they get
# hold repair. A speed grade whose period leaves too little for the route from
# the south edge to the farthest lane gives a smaller figure in SCAN_BUDGET_PS.
set scan_budget 300
if {[info exists ::env(SCAN_BUDGET_PS)] && $::env(SCAN_BUDGET_PS) ne ""} {
  set scan_budget $::env(SCAN_BUDGET_PS)
}
