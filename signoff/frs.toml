include = ["signoff/frs.limits.toml", "signoff/frs_power_sources.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/synth/frs.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/frs_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/frs_shift.sdc"]

# MACROS
[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and the lockup latches are added in layout"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches on ring_clk after the ring-domain flops at the head of a scan chain"
