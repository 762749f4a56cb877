include = ["signoff/niltava_me.limits.toml", "signoff/niltava_me_common.toml", "signoff/niltava_me_modes.toml", "signoff/niltava_me_power.toml"]

[files]
synth = "build/niltava_me/1_synth.v"
def = "build/niltava_me/6_final.def"
gds = "build/niltava_me/6_final.gds"
