include = ["signoff/niltava_me_compact.limits.toml", "signoff/niltava_me_common.toml", "signoff/niltava_me_modes.toml", "signoff/niltava_me_compact_power.toml"]

# The released netlist laid out on the compact outline
[files]
synth = "build/niltava_me/1_synth.v"
def = "build/niltava_me_compact/6_final.def"
gds = "build/niltava_me_compact/6_final.gds"
