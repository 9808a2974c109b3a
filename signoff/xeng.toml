include = "signoff/xeng.limits.toml"
# The flat design is large, so every tool gets three times its time-out.
patience = 3
design = "design.json"
# axil_clk is core_clk divided by two outside the block, rising edges aligned
related_clocks = [["core_clk", "axil_clk"]]

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/xeng_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xeng_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the flow after placement; the ports stand in the RTL, outputs tied low"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "axil_rst_n"]
modes = ["func"]
reason = "asynchronous reset ports, asserted asynchronously and released through the reset synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n", "axil_rst_n"]
modes = ["func"]
reason = "the clear outputs of the reset synchronizers sample each reset through two plain flops"


# PORT ELECTRICAL AND SHIFT BUDGETS
# Every port is driven by sg13g2_buf_4 and loaded with 10 fF in both modes, as the SDC sets.
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# Shift mode runs both clocks at 40 ns, and the functional budgets are kept as fractions of it.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0, 16]
output_ns = [0, 16]
