# ==============================================================================
# grade.tcl : core clock period and port budgets of the speed grade
# ==============================================================================
# Every constraint file sources this one. The core clock's period comes from
# TXE_CLK_PERIOD_PS, which make sets from GRADE and sign-off from the mode's
# vars: 1066.7 ps for release 1.0.1 (937.5 MHz) and 1000 ps for the 1.0 GHz
# grade. Without it the constraints cannot be read.
#
# Each budget of the core clock is the specification's share of the period,
# given as the outside delay and rounded to the picosecond:
#   router port       65% outside   693 ps at 1066.7, 650 ps at 1000
#   instruction port  45% outside   480 ps at 1066.7, 450 ps at 1000
#   tile ports, and the scan inputs in functional mode
#                     50% outside   533 ps at 1066.7, 500 ps at 1000
# The ring and scan pins in shift mode keep their fixed 4 ns and 6 ns.

if {![info exists ::env(TXE_CLK_PERIOD_PS)]} {
    error "TXE_CLK_PERIOD_PS is not set: make sets it from GRADE, sign-off from the mode's vars"
}
set core_period   $::env(TXE_CLK_PERIOD_PS)
set router_budget [expr {round(0.65 * $core_period)}]
set ins_budget    [expr {round(0.45 * $core_period)}]
set half_period   [expr {round(0.50 * $core_period)}]
