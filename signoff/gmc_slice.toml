include = "signoff/gmc_slice.limits.toml"
design = "designs/gmc_slice.json"

[files]
synth = "build/synth/gmc_slice/gmc_slice.v"
def = "build/flow/gmc_slice/final.def"
gds = "build/flow/gmc_slice/final.gds"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/gmc_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gmc_slice.shift.sdc"]

# MEMORIES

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
