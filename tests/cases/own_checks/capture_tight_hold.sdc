# Bad input for the capture-timing check: the capture constraints with a hold uncertainty of
# 0.5 ns, which no register pair of the layout meets, so the check must fail on hold.
source constraints/tern_dpd_capture.sdc
set_clock_uncertainty -hold 0.5 [all_clocks]
