include = ["signoff/gmc_dist_b.limits.toml", "signoff/gmc_dist_b.sources.toml"]
design = "designs/gmc_dist.json"
patience = 3

[files]
synth = "build/synth/gmc_dist/gmc_dist.v"
def = "build/flow/gmc_dist-revB/final.def"
gds = "build/flow/gmc_dist-revB/final.gds"

# FROZEN DESIGN
# Revision B is placed, clocked and routed again from the same netlist, so its logic and ports are held to
# revision A's final layout.

[frozen]
start = "build/flow/gmc_dist/final.def"
keep = ["ports", "logic"]

# MODES

[[mode]]
name = "func"
sdc = ["constraints/gmc_dist.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gmc_dist.shift.sdc"]

# MEMORIES
# The slices around this partition hold the SRAMs, and the bench needs their models.

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.v"]

# PORT BUDGETS
# Derived in the functional constraints from where the boundary registers sit.

[[timing.port]]
name = ["cli_valid*", "cli_addr*", "cli_id*", "cli_class*", "seq_*", "credit_return*", "hit_*", "cfg_*"]
input_ns = [0.0, 0.25]

[[timing.port]]
name = ["rst_n", "ret_*"]
input_ns = [0.0, 0.404]

[[timing.port]]
name = ["breq_*", "quota*"]
output_ns = [0.0, 0.404]

[[timing.port]]
name = ["cli_ready*", "rsp_*"]
output_ns = [0.0, 0.558]

[[timing.port]]
name = ["busy"]
output_ns = [0.0, 0.658]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.404]
output_ns = [0.0, 0.404]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# SCAN

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in after synthesis, and the outputs stay tied low until then"

# STRUCTURE

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition holds no clock gate, and keeps the port so that every level has the same test ports"

# POWER WINDOW
# The workload run's window by default. The idle power check selects the idle run's window with -D.

[vars]
power_run = "test=workload"
power_from = "workload_start_ns"
power_to = "workload_end_ns"

[power]
workload = "$power_run"
from_ns = "$power_from"
to_ns = "$power_to"
