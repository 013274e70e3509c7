include = ["signoff/gmc_top_b.limits.toml", "signoff/gmc_top_b.sources.toml"]
design = "designs/gmc_top.json"
patience = 3

[files]
synth = "build/synth/gmc_top/gmc_top.v"
def = "build/flow/gmc_top-revB/final.def"
gds = "build/flow/gmc_top-revB/final.gds"

# FROZEN DESIGN
# Revision B is placed, clocked and routed again from the same netlist, so its logic, ports and pins are held to
# revision A's final layout.

[frozen]
start = "build/flow/gmc_top/final.def"
keep = ["ports", "logic", "pins", "pin_order"]
except = ["umm*"]
reason = "the micromap pins stand on the east edge, which revision B moves 41.904 um west, and keep their layer, shape, height and order"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/gmc_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gmc_top.shift.sdc"]

# PARTITIONS AND MEMORIES

[[macro]]
name = "gmc_slice"
lef = "build/flow/abstract-revB/gmc_slice.lef"
gds = "build/flow/gmc_slice-revB/final.gds"
lib = { slow = "build/flow/abstract-revB/gmc_slice_slow.lib", typical = "build/flow/abstract-revB/gmc_slice_typical.lib", fast = "build/flow/abstract-revB/gmc_slice_fast.lib" }
report = "build/signoff/gmc_slice_b/report.json"

[[macro]]
name = "gmc_dist"
lef = "build/flow/abstract-revB/gmc_dist.lef"
gds = "build/flow/gmc_dist-revB/final.gds"
lib = { slow = "build/flow/abstract-revB/gmc_dist_slow.lib", typical = "build/flow/abstract-revB/gmc_dist_typical.lib", fast = "build/flow/abstract-revB/gmc_dist_fast.lib" }
report = "build/signoff/gmc_dist_b/report.json"

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.v"]

# PORT BUDGETS
# Where the specification times a port in one mode only, the other mode keeps the same budget. The scan ports
# carry no data in functional mode and keep 1 ps of outside budget there, the least that counts as a budget.

[[timing.port]]
name = ["tri*", "sta*"]
modes = ["shift"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

[[timing.port]]
name = "umm*"
modes = ["shift"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

[[timing.port]]
name = ["fill_*", "miss_*"]
modes = ["shift"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]

[[timing.port]]
name = ["reg_req", "reg_ack", "reg_write", "reg_addr*", "reg_wdata*", "reg_rdata*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.001]
output_ns = [0.0, 0.001]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# UNREAD INPUTS

[[allow]]
what = "unread_input"
names = ["reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no register has a writable field above bit 15, and the register map has bits that it does not list ignore writes"

# SCAN

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in after synthesis, and the outputs stay tied low until then"

# CROSSINGS

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "reset pins, each taken into its domains through two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.request"]
reason = "register request from reg_clk into clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_handshake.acknowledge"]
reason = "register acknowledge from clk into reg_clk"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.write", "u_register_port.address", "u_register_port.write_data", "u_register_port.quota_valid"]
reason = "register fields and the quota bounds flag, frozen while the request is high and read only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_register_handshake.read_hold"]
reason = "read data, held while the acknowledge is high and captured only on the synchronized acknowledge"

# COVERAGE
# The event counters saturate or carry only after 65,535 events, which no run reaches within the
# bench's time budget.

[[coverage.exclude]]
module = "gmc_top_register_file"
text = ["drop_sum[16]"]
reason = "FILL_DROPS saturates after 65,535 dropped fills, at least 131,000 cycles at one fill every two cycles"

[[coverage.exclude]]
module = "gmc_top_register_file"
text = ["if (miss_low_full)"]
reason = "the high half of MISSES steps after 65,536 miss requests, at least 131,000 cycles at one request every two cycles"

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
