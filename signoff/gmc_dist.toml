include = "signoff/gmc_dist.limits.toml"
design = "designs/gmc_dist.json"

[files]
synth = "build/synth/gmc_dist/gmc_dist.v"
def = "build/flow/gmc_dist/final.def"
gds = "build/flow/gmc_dist/final.gds"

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

# SCAN

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in after synthesis, and the outputs stay tied low until then"
