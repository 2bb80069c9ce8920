include = ["signoff/frs_deep.limits.toml", "signoff/frs_deep_power_sources.toml"]
name = "frs_deep"
design = "signoff/frs_deep_design.json"
# The constraint audit of each mode searches the paths from every port in turn, before and after the
# exceptions, and then lists every timed end. At 12 entries a port takes about 10 s (6.3 ports a minute
# in signoff-13), so the 1,652 searches alone take about 4.5 hours, and each tool gets 480 minutes.
patience = 8

[files]
synth = "build/frs_deep/synth/frs.v"
def = "build/frs_deep/flow/final.def"
gds = "build/frs_deep/flow/final.gds"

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

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_ring_sync.stage_first", "u_core_reset_sync.stage_first"]
modes = ["func", "shift"]
reason = "asynchronous reset pin, synchronized by two flops into each clock domain and used as a synchronous reset"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset_core_sync.stage_first", "u_ring_reset_sync.stage_first"]
modes = ["func", "shift"]
reason = "asynchronous reset pin, synchronized by two flops into each clock domain and used as a synchronous reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_cdc.config_acknowledge", "u_ring_cdc.config_request", "u_ring_cdc.snapshot_acknowledge", "u_ring_cdc.snapshot_request"]
reason = "request and acknowledge toggles of the configuration copy and the counter snapshot, two flops each"

[[crossing]]
scheme = "qualified"
from = ["u_ring_cdc.config_hold"]
to = ["u_regs.cfg_cancel_enable", "u_regs.cfg_hint_enable", "u_regs.cfg_prefetch_limit", "u_regs.cfg_pressure_enable", "u_regs.cfg_suspend_enable"]
reason = "configuration held stable from the request toggle until its acknowledge; the shadows load on the synchronized request toggle"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.held_address"]
to = ["u_ring_cdc.snapshot_hold"]
reason = "counter index held for the whole read; the snapshot loads on the synchronized request toggle"

[[crossing]]
scheme = "qualified"
from = ["u_ring_cdc.snapshot_hold"]
to = ["u_ring_node.answer_data", "u_ring_node.ring_out_data"]
reason = "snapshot held from its load until the next request; the ring reads it after the synchronized acknowledge toggle"

# RELEASE 1.4
# Setup kept at SS after the power recovery, and hold margin where sign-off measures it.
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.010

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.005

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.005

# Fixed at the derivative's RTL freeze: 500.85 x 200.34 um, 5:2 at 53% starting utilization.
[[goal]]
figure = "die_area_um2"
max = 100341.0
