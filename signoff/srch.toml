include = "signoff/srch.limits.toml"
design = "design.json"

[files]
synth = "build/synth/srch.v"
def = "build/final/srch.def"
gds = "build/final/srch.gds"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/srch_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/srch_shift.sdc"]

# SCAN

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"
