# rmsc functional mode, 1.25 GHz grade
# The same constraints as the 1.1 GHz grade at a period of 800 ps: the port budgets stay,
# since the neighbours' delays do not scale with the clock.
set clk_period_ps 800
source [file join [file dirname [info script]] rmsc_func.sdc]
