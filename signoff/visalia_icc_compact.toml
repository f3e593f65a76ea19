# Visalia-ICC sign-off configuration, compact derivative: the base's RTL, constraints and modes in the
# compact outline, built by flow/compact/compact.mk into its own folder
include = "signoff/visalia_icc_compact.limits.toml"
design = "design.json"
patience = 6

# lite_clk is clk divided by two outside the block, from the same source, with rising edges aligned
related_clocks = [["clk", "lite_clk"]]

# compact: the derivative's build folder
[vars]
compact = "build/compact"

[files]
synth = "$compact/1_synth.v"
odb = "$compact/6_final.odb"
gds = "$compact/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

# Scan chains are stitched by the flow after global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched by the flow after synthesis, as in the base; scan_en is 0 in functional mode"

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
