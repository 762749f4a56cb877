# niltava_me_fast after leakage recovery on the closed, routed database
include = ["signoff/niltava_me_fast_recovered.limits.toml", "signoff/niltava_me_common.toml", "signoff/niltava_me_fast_modes.toml", "signoff/niltava_me_power.toml"]

# The closed build that the recovery starts from, and the recovered build
[vars]
closed = "build/niltava_me_fast"
recovered = "build/niltava_me_fast_recovered"

[files]
synth = "build/niltava_me_fast/1_synth.v"
def = "$recovered/6_final.def"
gds = "$recovered/6_final.gds"

# The recovery only swaps cells between threshold flavours of one footprint, so nothing may move and no wire may change
[frozen]
start = "$closed/6_final.def"
keep = ["ports", "logic", "placement", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7"]
reason = "leakage recovery swaps cells between the SLVT, LVT and RVT flavours of one footprint on the closed, routed database"

# Leakage at TT, the power corner, derived from the fast closed database with its port paths held. The seven macros'
# 0.902 mW stays. Of the cells' 0.267 mW, those free cells that keep 3 ps of setup slack at SS with every other free cell
# at RVT can move, which leaves 0.246 mW. Scaled by 1.131, sign-off's figure of the fast closed database (1.2037 mW) over
# ours, that gives 1.1810 mW (make leakage_target GRADE=fast).
[[goal]]
figure = "leakage_power_mw"
max = 1.181

# Hand-off views: the committed copies against those that make handoff builds
[[rebuilt]]
committed = "views/niltava_me_fast.lef"
built = "build/niltava_me_fast_views/niltava_me_fast.lef"

[[rebuilt]]
committed = "views/niltava_me_fast_SS.lib"
built = "build/niltava_me_fast_views/niltava_me_fast_SS.lib"

[[rebuilt]]
committed = "views/niltava_me_fast_FF.lib"
built = "build/niltava_me_fast_views/niltava_me_fast_FF.lib"
