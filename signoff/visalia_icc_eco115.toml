# Visalia-ICC sign-off configuration at 1.15 GHz: timing ECO rounds on the 1.10 GHz revision of the frozen
# 1.06 GHz database
include = "signoff/visalia_icc_eco115.limits.toml"
design = "design.json"
patience = 6

# lite_clk is clk divided by two outside the block, from the same source, with rising edges aligned
related_clocks = [["clk", "lite_clk"]]

# eco: the 1.10 GHz revision as make eco builds it; eco115: this level's rounds' folder
[vars]
eco = "build/eco"
eco115 = "build/eco115"

[files]
synth = "$eco/final.v"
odb = "$eco115/final.odb"
gds = "$eco115/final.gds"

[frozen]
start = "$eco/final.odb"
keep = ["logic", "ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "the 1.15 GHz stepping is reached by threshold swaps, sizing and buffering on the routed 1.10 GHz revision; macros, pins and the clock tree stay as built"

# The workload for power runs the core clock at this level's period (the bench's default is the base's 943.4 ps)
[power]
workload = "test=workload +period_ns=0.8695"

[[mode]]
name = "func"
sdc = ["constraints/eco115/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/eco115/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

# Scan chains are stitched by the base flow after global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched by the flow after synthesis; scan_en is 0 in functional mode"

# AXI4 fields that the interface fixes: 32-byte beats, INCR bursts of one or two beats, one ID
[[allow]]
what = "constant_output"
names = ["m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]", "m_axi_araddr[4]",
         "m_axi_awaddr[0]", "m_axi_awaddr[1]", "m_axi_awaddr[2]", "m_axi_awaddr[3]", "m_axi_awaddr[4]",
         "m_axi_arlen[1]", "m_axi_arlen[2]", "m_axi_arlen[3]", "m_axi_arlen[4]", "m_axi_arlen[5]", "m_axi_arlen[6]", "m_axi_arlen[7]",
         "m_axi_awlen[1]", "m_axi_awlen[2]", "m_axi_awlen[3]", "m_axi_awlen[4]", "m_axi_awlen[5]", "m_axi_awlen[6]", "m_axi_awlen[7]",
         "m_axi_arsize", "m_axi_awsize", "m_axi_arburst", "m_axi_awburst", "m_axi_arid", "m_axi_awid"]
reason = "every transfer is aligned to 32 bytes, one or two beats of 32 bytes, INCR, with ID 0 (interface, NoC master)"

# AXI4-Lite answers are OKAY or SLVERR, so bit 0 of a response is always 0
[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the register interface answers only OKAY (00) or SLVERR (10) (interface, register map)"

# AXI4 inputs that the interface leaves unused
[[allow]]
what = "unread_input"
names = ["m_axi_rid", "m_axi_bid", "m_axi_rlast"]
reason = "one ID is used, so response IDs are ignored, and the beat count is known from the request (interface, NoC master)"
