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
