# niltava_me_compact after leakage recovery on the closed, routed database
include = ["signoff/niltava_me_compact_recovered.limits.toml", "signoff/niltava_me_common.toml", "signoff/niltava_me_modes.toml", "signoff/niltava_me_compact_power.toml"]

# The closed build that the recovery starts from, and the recovered build
[vars]
closed = "build/niltava_me_compact"
recovered = "build/niltava_me_compact_recovered"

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

# Leakage at TT, the power corner, derived from the compact closed database. The seven macros' 0.902 mW stays. Of the
# cells' 0.189 mW, those free cells that keep 3 ps of setup slack at SS with every other free cell at RVT can move,
# which leaves 0.174 mW. Scaled by 1.150, sign-off's figure of the compact closed database (1.1199 mW) over ours, that
# gives 1.1026 mW, rounded up to the next uW (make leakage_target OUTLINE=compact).
[[goal]]
figure = "leakage_power_mw"
max = 1.103

# Hand-off views: the committed copies against those that make handoff builds
[[rebuilt]]
committed = "views/niltava_me_compact.lef"
built = "build/niltava_me_compact_views/niltava_me_compact.lef"

[[rebuilt]]
committed = "views/niltava_me_compact_SS.lib"
built = "build/niltava_me_compact_views/niltava_me_compact_SS.lib"

[[rebuilt]]
committed = "views/niltava_me_compact_FF.lib"
built = "build/niltava_me_compact_views/niltava_me_compact_FF.lib"
