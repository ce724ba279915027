# Stepping A1 of the slice: the round-robin lane arbiter wired from spare cells on the routed A0 database
include = ["signoff/p2pc_slice.limits.toml", "signoff/p2pc_slice.common.toml"]
# The variant keeps the locked limits of p2pc_slice and the rows that signoff/pending lists for it.
name = "p2pc_slice-a1"
# the A0 design file with the patched RTL and every run at +stepping=a1 (make a1-design)
design = "build/a1/p2pc_slice.json"

# The synthesized netlist is the patched RTL's (make a1-synth), so that equivalence proves the ECO
# database against the changed function.
[files]
synth = "build/a1/p2pc_slice/synth/p2pc_slice.v"
def = "build/p2pc_slice/a1/p2pc_slice.def"
gds = "build/p2pc_slice/a1/p2pc_slice.gds"

# A metal-only change on the final A0 database: no cell moves or changes, and the clock tree, pins
# and outline stay as they are.
[frozen]
start = "build/p2pc_slice/route/p2pc_slice.def"
keep = ["placement", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
