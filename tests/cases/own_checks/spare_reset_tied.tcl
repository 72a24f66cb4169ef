# Bad case for the spare check: the frame-enable ECO's flop put back on its cluster's tie-high
# for its reset, in a copy of that revision's layout
read_db $env(CASE_DB)
set block [ord::get_db_block]
set flop [$block findInst spare_fpdctl_2_flop0]
set reset [$flop findITerm RESET_B]
$reset disconnect
$reset connect [$block findNet spare_fpdctl_2_tiehi_net]
write_db $env(CASE_OUT)
