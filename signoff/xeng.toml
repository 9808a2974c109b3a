include = "signoff/xeng.limits.toml"
# The flat design is large, so every tool gets three times its time-out.
patience = 3
design = "design.json"
# axil_clk is core_clk divided by two outside the block, rising edges aligned
related_clocks = [["core_clk", "axil_clk"]]

# The base's database is final; a trial database is read with -D database=NAME and --only.
[vars]
database = "final"

[files]
synth = "build/flow/synth.v"
odb = "build/flow/$database.odb"
gds = "build/flow/$database.gds"

# The kit's extra DRC rules are left out, as a release run leaves them out above 10,000
# cells: with them, the decks of the first whole run had not finished after 70 minutes.
[decks]
extra_rules = false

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


# PORT ELECTRICAL AND SHIFT BUDGETS
# Every port is driven by sg13g2_buf_4 and loaded with 10 fF in both modes, as the SDC sets.
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# In the func mode the scan ports keep half of their chain's clock period outside, as the SDC sets.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

# Shift mode runs both clocks at 40 ns, and the functional budgets are kept as fractions of it.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0, 16]
output_ns = [0, 16]

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "a response is OKAY (00) or SLVERR (10), so bit 0 is always 0"

[[allow]]
what = "constant_output"
names = ["s_axil_rdata[16]", "s_axil_rdata[17]", "s_axil_rdata[18]", "s_axil_rdata[19]", "s_axil_rdata[20]", "s_axil_rdata[21]", "s_axil_rdata[22]", "s_axil_rdata[23]", "s_axil_rdata[24]", "s_axil_rdata[25]", "s_axil_rdata[26]", "s_axil_rdata[27]", "s_axil_rdata[28]", "s_axil_rdata[29]", "s_axil_rdata[30]", "s_axil_rdata[31]"]
reason = "no register or list entry is wider than 16 bits, so read data bits 31 to 16 are always 0 (doc/interface.rst)"

[[allow]]
what = "unread_input"
names = ["s_axil_wstrb"]
reason = "every write writes the whole register, so the byte strobes are not read (doc/interface.rst)"
