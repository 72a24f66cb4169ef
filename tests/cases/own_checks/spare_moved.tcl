# Bad case for the spare check: one spare gate one site east, another one size up, and a third
# no longer dont_touch, in a copy of a routed layout
read_db $env(CASE_DB)
set block [ord::get_db_block]
set moved [$block findInst spare_regfile_0_inv]
lassign [$moved getLocation] x y
$moved setPlacementStatus PLACED
$moved setLocation [expr {$x + 480}] $y
$moved setPlacementStatus FIRM
set resized [$block findInst spare_regfile_0_nand2]
$resized setDoNotTouch 0
$resized swapMaster [[ord::get_db] findMaster sg13g2_nand2_2]
$resized setDoNotTouch 1
[$block findInst spare_regfile_0_xor2] setDoNotTouch 0
write_db $env(CASE_OUT)
