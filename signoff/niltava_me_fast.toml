include = ["signoff/niltava_me_fast.limits.toml", "signoff/niltava_me_common.toml", "signoff/niltava_me_fast_modes.toml", "signoff/niltava_me_power.toml"]

# The fast grade: its own synthesis for 833 ps, laid out on the released outline
[files]
synth = "build/niltava_me_fast/1_synth.v"
def = "build/niltava_me_fast/6_final.def"
gds = "build/niltava_me_fast/6_final.gds"
