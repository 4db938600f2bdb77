include = ["signoff/tcu.limits.toml", "signoff/tcu.bumps.toml"]
design = "design.json"
patience = 3

# The database to judge; a stage name such as global_route reads an earlier one
[vars]
stage = "final"

[files]
synth = "build/flow/synth.v"
odb = "build/flow/$stage.odb"
gds = "build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Macro models of our own: the kit's fakeram model ORs writes, and the
# fakeregfile and fakeram7_64x28 models are missing or have other pins
[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/macros/fakeram7_64x28.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after the power grid, and the chains are stitched by location after placement"

# Outputs that the AXI4-Lite slave never drives high: writes answer OKAY or
# SLVERR, so bresp[0] is always 0, and every read answers OKAY
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp"]
reason = "the register interface answers writes with OKAY or SLVERR and every read with OKAY"

# Inputs that the design reads nothing from
[[allow]]
what = "unread_input"
names = ["s_axi_awprot", "s_axi_arprot", "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]", "scan_mode"]
reason = "protection bits are accepted and ignored, registers are word-aligned, and the clock gates take their test enable from scan_en, so scan_mode only sets the mode for case analysis"
