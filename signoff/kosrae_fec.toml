include = ["signoff/kosrae_fec.limits.toml", "signoff/bump_sources.toml"]
design = "design.json"

# the layout under judgement; -D layout=build/other for a trial
[vars]
layout = "build/kosrae_fec"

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

# faults planted in a copy of the project, each of which an own check or the bench must catch
[[fault]]
name = "sram_turned"
build = "python3 tests/faults/turn_macro.py"
needs = ["build/kosrae_fec/floorplan/kosrae_fec.def", "build/kosrae_fec/place/kosrae_fec.def",
         "build/kosrae_fec/place/scan_chains.txt"]
command = "python3 scripts/check_floorplan.py --build build/kosrae_fec"
says = "FAIL macro orientations legal"

[[fault]]
name = "scan_inputs_swapped"
build = "python3 tests/faults/swap_scan_inputs.py"
needs = ["build/kosrae_fec/final/kosrae_fec.v", "build/kosrae_fec/final/scan_chains.txt"]
command = "python3 scripts/check_scan.py --netlist build/kosrae_fec/final/kosrae_fec.v --chains build/kosrae_fec/final/scan_chains.txt --out build/checks/scan_fault"
says = "FAIL scan shift"

[[fault]]
name = "pay_valid_undriven"
build = "python3 tests/faults/cut_pay_valid.py"
needs = ["build/kosrae_fec/final/kosrae_fec.v"]
command = "python3 scripts/check_xprop.py --netlist-only --netlist build/kosrae_fec/final/kosrae_fec.v --out build/checks/xprop_fault"
says = "FAIL four-state"

[[fault]]
name = "output_unreset"
patch = "tests/faults/unreset_output.patch"
command = "python3 scripts/check_xprop.py --rtl-only --out build/checks/xprop_fault"
says = "FAIL four-state"

[[fault]]
name = "slvt_everywhere"
build = "python3 tests/faults/slvt_everywhere.py"
needs = ["build/kosrae_fec/final/kosrae_fec.def"]
command = "python3 scripts/check_vt_mix.py --def build/kosrae_fec/final/kosrae_fec.def"
says = "FAIL SLVT share"

[[fault]]
name = "fast_view_slow_period"
build = "python3 tests/faults/slow_period_view.py"
needs = ["build/kosrae_fec/views/kosrae_fec_ss.lib", "build/kosrae_fec/views/kosrae_fec_ff.lib"]
command = "python3 scripts/check_views.py --build build/kosrae_fec"
says = "FAIL views"

[[fault]]
name = "bank_self_xor_clear"
patch = "tests/faults/bank_self_xor_clear.patch"
command = "python3 scripts/check_xprop_bench.py --runs workload --out build/checks/xprop_bench_fault"
says = "FAIL four-state bench"

[[fault]]
name = "short_first_reset"
patch = "tests/faults/short_first_reset.patch"
fails = "bench"

[[fault]]
name = "transfer_word_release"
patch = "tests/faults/transfer_word_release.patch"
fails = "bench"

[[fault]]
name = "boundary_applies_results"
patch = "tests/faults/boundary_applies_results.patch"
fails = "bench"

[[fault]]
name = "period_check_restart"
patch = "tests/faults/period_check_restart.patch"
fails = "bench"

[[fault]]
name = "stray_beats_taken"
patch = "tests/faults/stray_beats_taken.patch"
fails = "bench"

[[fault]]
name = "chain_list_stale"
build = "cp build/kosrae_fec/place/scan_chains.txt build/kosrae_fec/final/scan_chains.txt"
needs = ["build/kosrae_fec/final/kosrae_fec.v", "build/kosrae_fec/final/scan_chains.txt",
         "build/kosrae_fec/place/scan_chains.txt"]
command = "python3 scripts/check_scan.py --netlist build/kosrae_fec/final/kosrae_fec.v --chains build/kosrae_fec/final/scan_chains.txt --out build/checks/scan_stale_fault"
says = "FAIL scan shift"
