# Stepping A1 of the top: STATUS[9] as a sticky fenced bit wired from spare cells on the final A0 database
include = ["signoff/cyllene_p2pc.limits.toml", "signoff/cyllene_p2pc.common.toml", "$feed_points"]
# The variant keeps the locked limits of cyllene_p2pc and the rows that signoff/pending lists for it.
name = "cyllene_p2pc-a1"
# the A0 design file with the patched RTL and every run at +stepping=a1 (make a1-design)
design = "build/a1/design.json"

# The slices keep the routed A0 slice's abstract and timing views, since the A1 change of the slice
# moves no pin. Its GDS is the A1 slice's.
[vars]
slice_views = "build/p2pc_slice/route"
slice_gds = "build/p2pc_slice/a1/p2pc_slice.gds"
# the supply feed points that the A0 route step writes from the bump array and the M9 straps,
# which a metal-only change of signal nets keeps
feed_points = "build/cyllene_p2pc/route/power_sources.toml"

# The synthesized netlist is the patched RTL's (make a1-synth), so that equivalence proves the ECO
# database against the changed function.
[files]
synth = "build/a1/cyllene_p2pc/synth/cyllene_p2pc.v"
def = "build/cyllene_p2pc/a1/cyllene_p2pc.def"
gds = "build/cyllene_p2pc/a1/cyllene_p2pc.gds"

# A metal-only change on the final A0 database: no cell moves or changes, and the clock tree, pins
# and outline stay as they are.
[frozen]
start = "build/cyllene_p2pc/eco/cyllene_p2pc.def"
keep = ["placement", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
# Only signal wires change, and they stay on M7 and below, so the power mesh above is frozen.
layers = ["V7", "M8", "V8", "M9"]
