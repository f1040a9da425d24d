# a hold uncertainty of 400 ps on every clock, fifty times the specification's
set_clock_uncertainty -hold 400 [all_clocks]
