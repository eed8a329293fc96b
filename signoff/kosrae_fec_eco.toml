include = ["signoff/kosrae_fec.limits.toml", "signoff/bump_sources.toml", "signoff/kosrae_fec_eco.removed.toml",
           "signoff/kosrae_fec_eco.$mutants.toml"]
name = "kosrae_fec-eco"
design = "build/kosrae_fec_eco/src/design.json"

# the ECO's layout under judgement, and release 1.0's routed layout that it starts from
[vars]
layout = "build/kosrae_fec_eco"
start = "build/kosrae_fec"
mutants = "whole"

[files]
synth = "$layout/synth/kosrae_fec.v"
def = "$layout/final/kosrae_fec.def"
gds = "$layout/final/kosrae_fec.gds"

# own models with plain write semantics
[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement, and scan_en only selects shift"

# release 1.0's routed layout is the start: the eco adds and removes logic cells and wires only
[frozen]
start = "$start/final/kosrae_fec.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = """the counters' and the read word's old next-state logic is removed (the cells listed in
kosrae_fec_eco.removed.toml); fill is taken out and put back around the new cells"""

# bounds from the patch's synthesis, set before the first eco sign-off run: the new cones hold 765 cells
# and 974 nets, and release 1.0's synthesis has 705 cells and 906 nets in the cones they replace
[[goal]]
figure = "cells_added"
max = 842

[[goal]]
figure = "cells_removed"
max = 776

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1880
