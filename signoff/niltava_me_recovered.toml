# niltava_me after leakage recovery on the closed, routed database
include = ["signoff/niltava_me.limits.toml", "signoff/niltava_me_common.toml", "signoff/niltava_me_modes.toml", "signoff/niltava_me_power.toml"]

# The closed build that the recovery starts from, and the recovered build
[vars]
closed = "build/niltava_me"
recovered = "build/niltava_me_recovered"

[files]
synth = "build/niltava_me/1_synth.v"
def = "$recovered/6_final.def"
gds = "$recovered/6_final.gds"

# The recovery only swaps cells between threshold flavours of one footprint, so nothing may move and no wire may change
[frozen]
start = "$closed/6_final.def"
keep = ["ports", "logic", "placement", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7"]
reason = "leakage recovery swaps cells between the SLVT, LVT and RVT flavours of one footprint on the closed, routed database"

# Leakage at TT, the power corner. The seven macros' 0.902 mW stays. Of the cells' 0.224 mW, those free cells that keep
# 3 ps of setup slack at SS with every other free cell at RVT can move, which leaves 0.204 mW. Scaled by 1.149, sign-off's
# figure of the closed database (1.1589 mW) over ours, that gives 1.1363 mW, rounded up to the next uW (make leakage_target).
[[goal]]
figure = "leakage_power_mw"
max = 1.137

# Hand-off views: the committed copies against those that make handoff builds
[[rebuilt]]
committed = "views/niltava_me.lef"
built = "build/niltava_me_views/niltava_me.lef"

[[rebuilt]]
committed = "views/niltava_me_SS.lib"
built = "build/niltava_me_views/niltava_me_SS.lib"

[[rebuilt]]
committed = "views/niltava_me_FF.lib"
built = "build/niltava_me_views/niltava_me_FF.lib"
