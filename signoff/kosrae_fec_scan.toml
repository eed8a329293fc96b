include = ["signoff/kosrae_fec.limits.toml", "signoff/bump_sources.toml", "signoff/kosrae_fec_scan.removed.toml"]
name = "kosrae_fec-scan"
design = "build/kosrae_fec_eco/src/design.json"

# the re-stitched layout under judgement, release 1.1's routed layout that it starts from, and release
# 1.1's synthesis, whose function the re-stitch keeps
[vars]
layout = "build/kosrae_fec_scan"
start = "build/kosrae_fec_eco"

[files]
synth = "$start/synth/kosrae_fec.v"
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

# release 1.1's routed layout is the start: the re-stitch changes scan wiring, removes hop buffers and
# adds buffers and hold cells on the new hops
[frozen]
start = "$start/final/kosrae_fec.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = """the buffers and inverters left on the old scan hops are removed (the cells listed in
kosrae_fec_scan.removed.toml); fill is taken out and put back around the new cells"""

# Bounds from the trial of the eco stage in the working build, set before the first sign-off run of the
# re-stitch. The trial removed 7,757 cells, added 37 (34 buffers of long hops, 3 hold cells), changed
# the pins of 20,198 nets and the wiring of 27,567 with the router's neighbours. The margin is 0.5% on
# removed cells, twice the added cells, and 10% on rerouted nets.
[[goal]]
figure = "cells_added"
max = 74

[[goal]]
figure = "cells_removed"
max = 7796

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 30324

# targets of the re-stitch against release 1.1's figures (104,597 logic cells, +23.084 ps of setup at
# SS, 119.13 mW)
[[goal]]
figure = "placed_cells"
max = 99000

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.023084

[[goal]]
figure = "power_mw"
max = 119.13

# faults planted in a copy of the project, each of which an own check must catch
[[fault]]
name = "chain_list_stale"
build = "cp build/kosrae_fec/place/scan_chains.txt build/kosrae_fec_scan/final/scan_chains.txt"
needs = ["build/kosrae_fec_scan/final/kosrae_fec.v", "build/kosrae_fec_scan/final/scan_chains.txt",
         "build/kosrae_fec/place/scan_chains.txt"]
command = "python3 scripts/check_scan.py --netlist build/kosrae_fec_scan/final/kosrae_fec.v --chains build/kosrae_fec_scan/final/scan_chains.txt --out build/checks/scan_scan_fault"
says = "FAIL scan shift"

[[fault]]
name = "layout_not_restitched"
build = "cp build/kosrae_fec_eco/final/kosrae_fec.def build/kosrae_fec_scan/final/kosrae_fec.def"
needs = ["build/kosrae_fec_scan/final/kosrae_fec.def", "build/kosrae_fec_eco/final/kosrae_fec.def"]
command = "python3 scripts/check_restitch.py --def build/kosrae_fec_scan/final/kosrae_fec.def --layout-only"
says = "FAIL hop buffers"
