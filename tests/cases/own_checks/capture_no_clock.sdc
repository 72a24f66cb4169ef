# Bad input for the capture-timing check: the capture constraints with apb_pclk held at 0 at
# its port, so that the registers of the APB domain see no clock and the check must fail on them.
source constraints/tern_dpd_capture.sdc
set_case_analysis 0 [get_ports apb_pclk]
