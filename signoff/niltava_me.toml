include = "signoff/niltava_me.limits.toml"
design = "design.json"

[files]
synth = "build/niltava_me/1_synth.v"
def = "build/niltava_me/6_final.def"
gds = "build/niltava_me/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/niltava_me_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/niltava_me_shift.sdc"]

# Memories: the kit's macros with our own behavioural models
[[macro]]
name = "fakeram_256x64"
model = ["tests/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["tests/models/fakeram7_128x64.v"]

# Scan is stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"
