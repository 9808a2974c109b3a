include = "signoff/xeng_eco.limits.toml"
# The flat design is large, so every tool gets three times its time-out.
patience = 3
design = "designs/xeng_eco.json"
# axil_clk is core_clk divided by two outside the block, rising edges aligned
related_clocks = [["core_clk", "axil_clk"]]

# The last round's database is eco; one round is proved with -D database=eco_round1 --only equiv.
[vars]
database = "eco"

# The frozen netlist is written from the base's routed database without fill and decap
# (make build/flow/final.v), so that equiv proves each round against it, scan included.
[files]
synth = "build/flow/final.v"
odb = "build/flow/$database.odb"
gds = "build/flow/$database.gds"

# FROZEN DESIGN
# SRAM placement and the clock tree's topology are frozen too, but placement and clock_tree
# would also reject the moved cells and resized clock buffers that a round may make.
# scripts/eco_count.tcl (make check-eco-count) holds them instead, with the 3% instance
# budget and the ban on new flops.
[frozen]
start = "build/flow/final.odb"
keep = ["logic", "ports", "pins", "pin_order", "outline"]

# The kit's extra DRC rules are left out, as in the base and as a release run leaves them
# out above 10,000 cells.
[decks]
extra_rules = false

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

# MODES
# The base's constraints at the ECO's period, so that every port delay keeps its fraction.
[[mode]]
name = "func"
sdc = ["constraints/xeng_func.sdc"]
vars = { core_period = "7.27" }

[[mode]]
name = "shift"
sdc = ["constraints/xeng_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "synthesis"
reason = "scan chains are stitched in the base flow after placement, so the frozen netlist has them; the ports stand in the RTL, outputs tied low"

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

# Shift mode runs both clocks at 40 ns, as in the base.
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
