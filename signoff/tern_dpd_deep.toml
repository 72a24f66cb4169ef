# Deep-capture derivative: the frame-enable function with 1,024-row captures at the 7.30 ns core clock on a die of its own
include = "signoff/tern_dpd_deep.limits.toml"
design = "design_deep.json"
patience = 4

[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/tern_dpd_deep_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tern_dpd_deep_shift.sdc"]

# The layout's DEF
[vars]
layout_def = "build/tern_dpd_deep/6_final.def"

[files]
synth = "build/tern_dpd_deep/synth/tern_dpd.v"
def = "$layout_def"
gds = "build/tern_dpd_deep/6_final.gds"

# Scan ports have no functional budget in the limits. They are timed against core_clk
# (chains 0 to 6) and apb_pclk (chain 7) so that the chain ends keep a check in func.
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

# The layout reads the kit's technology LEF, whose via rule names differ from the platform's
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]
