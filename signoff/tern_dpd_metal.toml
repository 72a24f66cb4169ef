# Frame-enable revision: the rounding revision's layout with a metal-only ECO from spare cells
include = "signoff/tern_dpd.limits.toml"
design = "design_metal.json"
patience = 4

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/tern_dpd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tern_dpd_shift.sdc"]

[files]
synth = "build/tern_dpd_metal/synth/tern_dpd.v"
def = "build/tern_dpd_metal/6_final.def"
gds = "build/tern_dpd_metal/6_final.gds"

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement, and the RTL ties scan_out low"

[[crossing]]
scheme = "reset"
from = ["apb_presetn"]
modes = ["func"]
reason = "APB reset pin, asserted asynchronously and released through the two-stage reset synchronizer u_apb_reset_sync"

[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n"]
modes = ["func"]
reason = "core reset pin, both edges synchronized by the core reset sequencer and by the bridge's core-in-reset flag"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.req_q", "u_regs.ack_q", "u_regs.irq_q"]
reason = "request and acknowledge levels of the four-phase APB handshake, and the interrupt level"

[[crossing]]
scheme = "qualified"
from = ["u_apb.write_q", "u_apb.address_q", "u_apb.wdata_q", "u_apb.tag_q", "u_regs.ack_tag_q", "u_regs.ack_err_q", "u_regs.ack_rdata_q"]
reason = "held stable while the request or acknowledge level crosses, and taken only once the synchronized level is seen"

# The ECO starts from the rounding revision's routed and filled layout. Every cell, fill
# included, stays as it is, and so do the pins, the outline and the clock tree. The layers
# listed are those whose wiring the ECO must not change, as measured against the start
# (build/tern_dpd_metal/reports/eco_layers.txt): the change reworks Metal1 to Metal5 and
# Via1 to Via4 only, Via4 and Metal5 on the one net u_regs.ctrl_q[0].
[frozen]
start = "build/tern_dpd_eco/6_final.def"
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "a metal-only change: the used spare flop and multiplexer were placed and clocked in the base layout"

# A metal-only change adds, removes, resizes and moves no cell
[[goal]]
figure = "metal_cells_added"
value = "cells_added"
max = 0

[[goal]]
figure = "metal_cells_removed"
value = "cells_removed"
max = 0

[[goal]]
figure = "metal_cells_resized"
value = "cells_resized"
max = 0

[[goal]]
figure = "metal_cells_moved"
value = "cells_moved"
max = 0

[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]
