include = ["signoff/kosrae_fec.limits.toml", "signoff/bump_sources.toml", "signoff/kosrae_fec_xfer.removed.toml"]
name = "kosrae_fec-xfer"
design = "build/kosrae_fec_xfer/src/design.json"

# the ECO's layout under judgement, and release 1.2's routed layout that it starts from
[vars]
layout = "build/kosrae_fec_xfer"
start = "build/kosrae_fec_scan"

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

# release 1.2's routed layout is the start: the eco adds and removes logic cells and wires only
[frozen]
start = "$start/final/kosrae_fec.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = """the old next-state logic of the count of group n-1's words open to updates is removed (the
cells listed in kosrae_fec_xfer.removed.toml); fill is taken out and put back around the new cells"""

# Bounds from the first trial of the eco stage in the working build, set before the first sign-off run of
# the ECO. The trial removed 35 cells, added 334 (326 of the new cone, 8 of its setup repair), and changed
# the wiring of 591 nets against release 1.2's DEF (334 new, 35 gone, 222 rerouted, the router's
# neighbours included). The margin is 0.5% on removed cells, twice the added cells, and 10% on nets. The
# stage as released, which taps the reset and restart from their buffer trees, adds 331 cells and
# changes 585 nets.
[[goal]]
figure = "cells_added"
max = 668

[[goal]]
figure = "cells_removed"
max = 36

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 651

# release 1.2's rule planted in the patched copy: the dense half of the bench's dense,clean run must fail
[[fault]]
patch = "tests/faults/xfer_word_release.patch"
fails = "bench"
