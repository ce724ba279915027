include = ["signoff/p2pc_slice.limits.toml", "signoff/p2pc_slice.common.toml"]
design = "designs/p2pc_slice.json"

[files]
synth = "build/p2pc_slice/synth/p2pc_slice.v"
def = "build/p2pc_slice/route/p2pc_slice.def"
gds = "build/p2pc_slice/route/p2pc_slice.gds"
