TOP := kosrae_fec
BUILD := build/$(TOP)
CONFIG := signoff/$(TOP).toml
design = $(shell python3 -c 'import json; print($(1))' < design.json)
ifndef RTL
RTL := $(call design," ".join(json.load(open(0))["files"]))
endif
RESET := $(call design,json.load(open(0))["reset"]["port"])

# modules kept whole in synthesis, so that cells count by unit
UNITS := llr_input chase_decoder staircase_builder syndrome_store bch_decoder drain window_control cfg_link

# top-level parameters for a trial, such as TEST_PATTERNS=8
PARAMETERS ?=

# options of every sign-off run, such as --out or -j
SIGNOFF_FLAGS ?=

include tools/tools.mk

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
.PHONY: all synth floorplan pdn place cts route eco final gds picture pictures views signoff ci check equiv early check-scan check-xprop check-xprop-netlist check-vt check-clock check-ir check-views check-targets report-clock count-cells read-views cases test probe clean FORCE

all: gds views

# A stamp holds the hash of its inputs' contents and of the settings given. It is rewritten only when that
# hash changes, so a stage reruns when its inputs change and not when they are merely touched.
define stamp
	@mkdir -p $(@D)
	@{ echo '$(strip $(2))'; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@D): inputs changed"; fi
endef

# synthesis
synth: $(BUILD)/synth/$(TOP).v

$(BUILD)/synth/inputs.sha: FORCE
	$(call stamp,design.json $(RTL) constraints/func.sdc tools/synth.tcl tools/tools.mk,$(SYNTH) $(UNITS) $(PARAMETERS))

$(BUILD)/synth/$(TOP).v: $(BUILD)/synth/inputs.sha
	$(SYNTH) -top $(TOP) -out $(@D) -sdc constraints/func.sdc -reset $(RESET) -units "$(UNITS)" \
	  -parameters "$(PARAMETERS)" -- $(RTL) 2>&1 | tee $(@D)/synth.log
	cat $(@D)/cells_by_unit.txt

# layout, one database for each stage
LAYOUT = rm -f $(@D)/$(TOP).v; BUILD_DIR=$(BUILD) SYNTH_NETLIST=$(BUILD)/synth/$(TOP).v SDC_FILE=constraints/func.sdc \
  ECO_SCRIPT=$(ECO_SCRIPT) THREADS=$(PNR_THREADS) $(PNR) -log $(@D)/$(1).log flow/$(1).tcl

# edits that the ECO stage applies to the routed database, if any
ECO_SCRIPT ?= flow/eco_timing.tcl

floorplan: $(BUILD)/floorplan/$(TOP).odb
pdn: $(BUILD)/pdn/$(TOP).odb
place: $(BUILD)/place/$(TOP).odb
cts: $(BUILD)/cts/$(TOP).odb
route: $(BUILD)/route/$(TOP).odb
eco: $(BUILD)/eco/$(TOP).odb
final: $(BUILD)/final/$(TOP).odb

# each stage writes its netlist beside its database; after placement it has the scan chains
$(BUILD)/%/$(TOP).v: $(BUILD)/%/$(TOP).odb
	@test -f $@ || { echo "$@: the stage wrote no netlist" >&2; exit 1; }

$(BUILD)/floorplan/inputs.sha: $(BUILD)/synth/$(TOP).v FORCE
	$(call stamp,$< constraints/func.sdc flow/setup.tcl flow/floorplan.tcl flow/pins.tcl,$(PNR))

$(BUILD)/floorplan/$(TOP).odb: $(BUILD)/floorplan/inputs.sha
	$(call LAYOUT,floorplan)

$(BUILD)/pdn/inputs.sha: $(BUILD)/floorplan/$(TOP).odb FORCE
	$(call stamp,$< flow/setup.tcl flow/pdn.tcl flow/bumps.py,$(PNR))

$(BUILD)/pdn/$(TOP).odb: $(BUILD)/pdn/inputs.sha
	$(call LAYOUT,pdn)

$(BUILD)/place/inputs.sha: $(BUILD)/pdn/$(TOP).odb FORCE
	$(call stamp,$< constraints/func.sdc flow/setup.tcl flow/scan.tcl flow/scan_pins.tcl flow/place.tcl,$(PNR))

$(BUILD)/place/$(TOP).odb $(BUILD)/place/$(TOP).def &: $(BUILD)/place/inputs.sha
	$(call LAYOUT,place)

$(BUILD)/cts/inputs.sha: $(BUILD)/place/$(TOP).odb FORCE
	$(call stamp,$< constraints/func.sdc flow/setup.tcl flow/scan.tcl flow/scan_pins.tcl flow/cts.tcl,$(PNR))

$(BUILD)/cts/$(TOP).odb: $(BUILD)/cts/inputs.sha
	$(call LAYOUT,cts)

$(BUILD)/route/inputs.sha: $(BUILD)/cts/$(TOP).odb FORCE
	$(call stamp,$< constraints/func.sdc flow/setup.tcl flow/scan.tcl flow/scan_pins.tcl flow/route.tcl,$(PNR))

$(BUILD)/route/$(TOP).odb: $(BUILD)/route/inputs.sha
	$(call LAYOUT,route)

$(BUILD)/eco/inputs.sha: $(BUILD)/route/$(TOP).odb FORCE
	$(call stamp,$< constraints/func.sdc flow/setup.tcl flow/scan.tcl flow/scan_pins.tcl flow/eco.tcl $(ECO_SCRIPT),$(PNR) $(ECO_SCRIPT))

$(BUILD)/eco/$(TOP).odb $(BUILD)/eco/$(TOP).def &: $(BUILD)/eco/inputs.sha
	$(call LAYOUT,eco)

# the chains stitched again by leaf of the clock tree, on the routed database
$(BUILD)/final/inputs.sha: $(BUILD)/eco/$(TOP).odb $(BUILD)/place/$(TOP).odb FORCE
	$(call stamp,$< $(BUILD)/place/scan_chains.txt constraints/func.sdc flow/restitch.tcl,$(PNR))

$(BUILD)/final/$(TOP).odb $(BUILD)/final/$(TOP).def $(BUILD)/final/scan_chains.txt &: $(BUILD)/final/inputs.sha
	$(call LAYOUT,restitch)

# GDS, merged with the cells' layouts; the SRAMs are abstracts without layout
GDS_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram7_256x256.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
GDS_CELLS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

gds: $(BUILD)/final/$(TOP).gds

$(BUILD)/final/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(GDS_LEFS) --reference-dir $(@D) --map-files

$(BUILD)/final/$(TOP).gds: $(BUILD)/final/$(TOP).def $(BUILD)/final/klayout.lyt
	GDS_ALLOW_EMPTY='fakeram7_.*' QT_QPA_PLATFORM=offscreen klayout -zz -rd design_name=$(TOP) \
	  -rd in_def=$< -rd in_files="$(GDS_CELLS)" -rd seal_file="" -rd layer_map="" \
	  -rd tech_file=$(@D)/klayout.lyt -rd out_file=$@ -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(@D)/gds.log

# the layout picture of the README, drawn from the final DEF and reduced
picture: $(BUILD)/final/$(TOP).def
	DEF=$(abspath $<) PNG=$(abspath $(BUILD)/final/layout.png) QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init scripts/draw_layout.tcl > $(BUILD)/final/picture.log 2>&1
	convert $(BUILD)/final/layout.png -resize 50% -colors 64 runs/layout.png

# cells by unit on the final layout, and the first global route's overflow
CONGESTION_REGIONS ?= west:0:22.9 centre:22.9:95.5 west_column:95.5:128.7 channel:128.7:172.8 east_column:172.8:208.3

pictures: $(BUILD)/final/$(TOP).def
	python3 scripts/draw_units.py --def $< --lef $(GDS_LEFS) --out $(BUILD)/final/units.png
	python3 scripts/draw_congestion.py --def $(BUILD)/route/$(TOP).def --lef $(GDS_LEFS) \
	  --report $(BUILD)/route/congestion.rpt --out $(BUILD)/route/congestion.png \
	  $(foreach region,$(CONGESTION_REGIONS),--region $(region))
	cp $(BUILD)/final/units.png runs/units.png
	cp $(BUILD)/route/congestion.png runs/congestion.png

# hand-off views: LEF abstract, Liberty at SS and FF, netlist, SPEF, SDC of both modes, GDS and the scan chain list
views: $(BUILD)/views/$(TOP).lef $(BUILD)/views/$(TOP)_ss.lib $(BUILD)/views/$(TOP)_ff.lib $(BUILD)/views/$(TOP).gds \
  $(BUILD)/views/$(TOP)_shift.sdc $(BUILD)/views/scan_chains.txt

$(BUILD)/views/inputs.sha: $(BUILD)/final/$(TOP).odb FORCE
	$(call stamp,$< constraints/func.sdc flow/setup.tcl flow/views.tcl,$(PNR))

$(BUILD)/views/$(TOP).lef: $(BUILD)/views/inputs.sha
	$(call LAYOUT,views)

# one session for each corner's timing model
$(BUILD)/views/$(TOP)_%.lib: $(BUILD)/views/$(TOP).lef flow/views_corner.tcl
	BUILD_DIR=$(BUILD) VIEW_CORNER=$* THREADS=$(PNR_THREADS) $(PNR) -log $(@D)/corner_$*.log flow/views_corner.tcl

$(BUILD)/views/$(TOP)_shift.sdc: $(BUILD)/views/$(TOP).lef flow/views_shift.tcl constraints/shift.sdc
	BUILD_DIR=$(BUILD) SDC_FILE=constraints/shift.sdc THREADS=$(PNR_THREADS) $(PNR) -log $(@D)/shift.log flow/views_shift.tcl

$(BUILD)/views/$(TOP).gds: $(BUILD)/final/$(TOP).gds
	cp $< $@

$(BUILD)/views/scan_chains.txt: $(BUILD)/final/scan_chains.txt
	mkdir -p $(@D)
	cp $< $@

# equivalence of a stage's netlist with the RTL; the placed netlist by default
EQUIV_STAGE ?= place

equiv: $(BUILD)/equiv/$(EQUIV_STAGE).pass

$(BUILD)/equiv/$(EQUIV_STAGE).sha: $(BUILD)/$(EQUIV_STAGE)/$(TOP).v $(BUILD)/synth/$(TOP).v FORCE
	$(call stamp,$< $(BUILD)/synth/inputs.sha $(EQUIV_SCRIPT),$(EQUIV) $(PARAMETERS))

$(BUILD)/equiv/$(EQUIV_STAGE).pass: $(BUILD)/equiv/$(EQUIV_STAGE).sha
	rm -f $@
	$(EQUIV) -out $(BUILD)/equiv/$(EQUIV_STAGE) -netlist $(BUILD)/$(EQUIV_STAGE)/$(TOP).v \
	  -stages $(BUILD)/synth/stages -top $(TOP) -parameters "$(PARAMETERS)" -- $(RTL) \
	  2>&1 | tee $(BUILD)/equiv/$(EQUIV_STAGE).log
	cp $< $@

# constraints, placement, macros and supplies of the placed design
check: $(BUILD)/place/$(TOP).odb
	mkdir -p $(BUILD)/check
	BUILD_DIR=$(BUILD) SDC_FILE=constraints/func.sdc CHECK_STAGE=place THREADS=$(PNR_THREADS) \
	  $(PNR) -log $(BUILD)/check/place.log scripts/ci_checks.tcl

# the project's own checks
check-scan: $(BUILD)/place/$(TOP).odb
	python3 scripts/check_scan.py --build $(BUILD)

# the RTL, four-state from unknown states: the short run of the workload, then every run of the bench
check-xprop:
	python3 scripts/check_xprop.py --rtl-only
	python3 scripts/check_xprop_bench.py

# a stage's netlist, four-state: its flip-flops started unknown, then from random known values; the
# memories start unknown both times
XPROP_STAGE ?= final

check-xprop-netlist: $(BUILD)/$(XPROP_STAGE)/$(TOP).v
	python3 scripts/check_xprop.py --netlist-only --netlist $< --out build/checks/xprop_$(XPROP_STAGE)_unknown
	python3 scripts/check_xprop.py --netlist-only --flops-seed 1 --netlist $< --out build/checks/xprop_$(XPROP_STAGE)

check-vt:
	python3 scripts/check_vt_mix.py --build $(BUILD)

check-clock: $(BUILD)/cts/$(TOP).odb
	mkdir -p $(BUILD)/check
	BUILD_DIR=$(BUILD) SDC_FILE=constraints/func.sdc CHECK_DIR=$(BUILD)/check THREADS=$(PNR_THREADS) \
	  $(PNR) -log $(BUILD)/check/clock_tree.log scripts/check_clock_tree.tcl

# the tree as built: levels, cells, wire, arrivals and leaf clusters
report-clock: $(BUILD)/cts/$(TOP).odb
	mkdir -p $(BUILD)/check
	BUILD_DIR=$(BUILD) SDC_FILE=constraints/func.sdc CHECK_DIR=$(BUILD)/check THREADS=$(PNR_THREADS) \
	  $(PNR) -log $(BUILD)/check/clock_report.log scripts/report_clock_tree.tcl

# the re-stitch's targets: buffer and inverter cells on the scan hops, and routed logic cells
check-targets: $(BUILD)/final/$(TOP).def
	python3 scripts/check_restitch.py --def $< --layout-only

# cells added after synthesis, by stage and kind
count-cells: $(BUILD)/final/$(TOP).def
	python3 scripts/count_cells.py --build $(BUILD)

# the hand-off views read back as a chip reads them: the abstract in a layout session, each timing view
# with the netlist and parasitics in a timing session of its own corner
read-views: $(BUILD)/views/$(TOP).lef $(BUILD)/views/$(TOP)_ss.lib $(BUILD)/views/$(TOP)_ff.lib
	mkdir -p $(BUILD)/check/views
	VIEWS_DIR=$(BUILD)/views CHECK_DIR=$(BUILD)/check/views openroad -exit -no_init scripts/read_abstract.tcl
	for corner in ss ff; do \
	  VIEW_CORNER=$$corner VIEWS_DIR=$(BUILD)/views CHECK_DIR=$(BUILD)/check/views THREADS=4 \
	    sta -no_init -exit scripts/read_timing_views.tcl || exit 1; \
	done

check-ir:
	python3 scripts/check_ir.py --report build/signoff/$(TOP)/report.json --out $(BUILD)/ir

# the fast timing view is the fast corner's, arc by arc, against the slow one
check-views: $(BUILD)/views/$(TOP)_ss.lib $(BUILD)/views/$(TOP)_ff.lib
	python3 scripts/check_views.py --build $(BUILD)

# sign-off's constraint and tap checks on the placed design
early: $(BUILD)/place/$(TOP).def
	signoff run $(CONFIG) $(SIGNOFF_FLAGS) --early $<

# the sequence of every landing
ci:
	signoff run $(CONFIG) $(SIGNOFF_FLAGS) --only lock,design,bench,mutants,coverage
	python3 -m unittest discover -s model
	$(MAKE) check-xprop
	$(MAKE) probe
	$(MAKE) place
	$(MAKE) check-xprop-netlist XPROP_STAGE=place
	$(MAKE) check
	$(MAKE) equiv
	$(MAKE) early
	python3 scripts/check_floorplan.py --build $(BUILD)
	$(MAKE) check-scan
	$(MAKE) check-vt

# every stage from the RTL to GDS and views, sign-off at the release bars and the project's own checks
# (the model checker first, installed when it is missing, so that a machine without it stops at once)
signoff: model-tools all
	signoff run $(CONFIG) --release $(SIGNOFF_FLAGS) || true
	scripts/verdicts.sh $(BUILD)

# protocol models, outside CI
-include model/murphi/model.mk

cases:
	python3 model/gen_cases.py

test:
	python3 -m unittest discover -s model

# reads that meet a queued syndrome update, by SRAM, in the queued and resume runs
probe:
	python3 tests/probe/probe.py

clean:
	rm -rf $(BUILD)

FORCE:
