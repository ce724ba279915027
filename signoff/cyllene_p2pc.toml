include = ["signoff/cyllene_p2pc.limits.toml", "signoff/cyllene_p2pc.common.toml", "$feed_points"]
design = "design.json"

# where the slice's views are; an early run points this at the placed slice's
[vars]
slice_views = "build/p2pc_slice/route"
# the routed slice's GDS
slice_gds = "build/p2pc_slice/route/p2pc_slice.gds"
# the supply feed points that the top's route step writes from the bump array and the M9 straps
feed_points = "build/cyllene_p2pc/route/power_sources.toml"

[files]
synth = "build/cyllene_p2pc/synth/cyllene_p2pc.v"
def = "build/cyllene_p2pc/eco/cyllene_p2pc.def"
gds = "build/cyllene_p2pc/eco/cyllene_p2pc.gds"
