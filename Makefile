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
.PHONY: xfer-model xfer-source xfer-synth xfer-eco xfer-removed xfer-gds xfer-views xfer-equiv xfer-check-floorplan xfer-check-scan xfer-check-xprop xfer-check-xprop-netlist xfer-check-vt xfer-check-clock xfer-check-ir xfer-check-views xfer-read-views xfer-picture scan-picture scan-eco scan-removed scan-gds scan-views scan-equiv scan-check-floorplan scan-check-scan scan-check-xprop-netlist scan-check-vt scan-check-clock scan-check-ir scan-check-views scan-read-views scan-check-targets eco-source eco-synth eco eco-gds eco-views eco-equiv eco-check-floorplan eco-check-scan eco-check-xprop eco-check-xprop-netlist eco-check-vt eco-check-clock eco-link-mutants eco-picture eco-check-ir eco-check-views eco-read-views all synth floorplan pdn place cts route final gds picture pictures views signoff ci check equiv early check-scan check-xprop check-xprop-netlist check-vt check-clock check-ir check-views report-clock count-cells read-views cases test probe clean FORCE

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
final: $(BUILD)/final/$(TOP).odb

# each stage writes its netlist beside its database; after placement it has the scan chains
$(BUILD)/%/$(TOP).v: $(BUILD)/%/$(TOP).odb
	@test -f $@ || { echo "$@: the stage wrote no netlist" >&2; exit 1; }

$(BUILD)/floorplan/inputs.sha: $(BUILD)/synth/$(TOP).v FORCE
	$(call stamp,$< constraints/func.sdc flow/setup.tcl flow/floorplan.tcl,$(PNR))

$(BUILD)/floorplan/$(TOP).odb: $(BUILD)/floorplan/inputs.sha
	$(call LAYOUT,floorplan)

$(BUILD)/pdn/inputs.sha: $(BUILD)/floorplan/$(TOP).odb FORCE
	$(call stamp,$< flow/setup.tcl flow/pdn.tcl flow/bumps.py,$(PNR))

$(BUILD)/pdn/$(TOP).odb: $(BUILD)/pdn/inputs.sha
	$(call LAYOUT,pdn)

$(BUILD)/place/inputs.sha: $(BUILD)/pdn/$(TOP).odb FORCE
	$(call stamp,$< constraints/func.sdc flow/setup.tcl flow/scan.tcl flow/place.tcl,$(PNR))

$(BUILD)/place/$(TOP).odb $(BUILD)/place/$(TOP).def &: $(BUILD)/place/inputs.sha
	$(call LAYOUT,place)

$(BUILD)/cts/inputs.sha: $(BUILD)/place/$(TOP).odb FORCE
	$(call stamp,$< constraints/func.sdc flow/setup.tcl flow/scan.tcl flow/cts.tcl,$(PNR))

$(BUILD)/cts/$(TOP).odb: $(BUILD)/cts/inputs.sha
	$(call LAYOUT,cts)

$(BUILD)/route/inputs.sha: $(BUILD)/cts/$(TOP).odb FORCE
	$(call stamp,$< constraints/func.sdc flow/setup.tcl flow/scan.tcl flow/route.tcl,$(PNR))

$(BUILD)/route/$(TOP).odb: $(BUILD)/route/inputs.sha
	$(call LAYOUT,route)

$(BUILD)/final/inputs.sha: $(BUILD)/route/$(TOP).odb FORCE
	$(call stamp,$< constraints/func.sdc flow/setup.tcl flow/scan.tcl flow/eco.tcl $(ECO_SCRIPT),$(PNR) $(ECO_SCRIPT))

$(BUILD)/final/$(TOP).odb $(BUILD)/final/$(TOP).def &: $(BUILD)/final/inputs.sha
	$(call LAYOUT,eco)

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

$(BUILD)/views/scan_chains.txt: $(BUILD)/place/$(TOP).odb
	mkdir -p $(@D)
	cp $(BUILD)/place/scan_chains.txt $@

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
	$(MAKE) eco-source
	signoff run $(ECO_CONFIG) $(SIGNOFF_FLAGS) --only lock,design,bench
	signoff run $(SCAN_CONFIG) $(SIGNOFF_FLAGS) --only lock,design
	$(MAKE) xfer-source
	signoff run $(XFER_CONFIG) $(SIGNOFF_FLAGS) --only lock,design,bench
	python3 -m unittest discover -s model
	python3 -m unittest discover -s $(ECO_SRC)/model
	python3 -m unittest discover -s $(XFER_SRC)/model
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

# release 1.0, the eco of release 1.1, the re-stitch of release 1.2 and the eco of release 1.3 from the RTL
# to GDS, then sign-off of each at the release bars and the project's own checks on each
signoff: all eco-gds eco-views scan-gds scan-views xfer-gds xfer-views
	signoff run $(CONFIG) --release $(SIGNOFF_FLAGS) || true
	signoff run $(ECO_CONFIG) --release $(SIGNOFF_FLAGS) || true
	signoff run $(SCAN_CONFIG) --release $(SIGNOFF_FLAGS) || true
	signoff run $(XFER_CONFIG) --release $(SIGNOFF_FLAGS) || true
	status=0; scripts/verdicts.sh $(BUILD) || status=1; scripts/verdicts_eco.sh $(ECO_BUILD) || status=1; \
	  scripts/verdicts_scan.sh $(SCAN_BUILD) || status=1; scripts/verdicts_xfer.sh $(XFER_BUILD) || status=1; \
	  exit $$status

# release 1.1: the change of the configuration registers as an ECO on release 1.0's routed database.
# The patches of eco/ are applied to a copy of the sources, and the copy's design.json names its own files.
ECO_BUILD := build/$(TOP)_eco
ECO_SRC := $(ECO_BUILD)/src
ECO_CONFIG := signoff/$(TOP)_eco.toml
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_RTL := $(addprefix $(ECO_SRC)/,$(RTL))

eco-source: $(ECO_SRC)/design.json

$(ECO_BUILD)/source.sha: FORCE
	$(call stamp,$(ECO_PATCHES) design.json $(RTL) $(wildcard tb/*.sv tb/models/*.v model/*.py),)

$(ECO_SRC)/design.json: $(ECO_BUILD)/source.sha
	rm -rf $(ECO_SRC) $(ECO_SRC).new
	mkdir -p $(ECO_SRC).new
	cp -r design.json rtl tb model $(ECO_SRC).new/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SRC).new < $$patch || exit 1; done
	sed -i 's#"\(rtl\|tb\)/#"$(ECO_SRC)/\1/#' $(ECO_SRC).new/design.json
	rm -rf $(ECO_SRC).new/model/__pycache__
	mv $(ECO_SRC).new $(ECO_SRC)

# synthesis of the patched RTL, with release 1.0's script and settings
eco-synth: $(ECO_BUILD)/synth/$(TOP).v

$(ECO_BUILD)/synth/inputs.sha: $(ECO_SRC)/design.json FORCE
	$(call stamp,$(ECO_RTL) constraints/func.sdc tools/synth.tcl tools/tools.mk,$(SYNTH) $(UNITS) $(PARAMETERS))

$(ECO_BUILD)/synth/$(TOP).v: $(ECO_BUILD)/synth/inputs.sha
	$(SYNTH) -top $(TOP) -out $(@D) -sdc constraints/func.sdc -reset $(RESET) -units "$(UNITS)" \
	  -parameters "$(PARAMETERS)" -- $(ECO_RTL) 2>&1 | tee $(@D)/synth.log
	cat $(@D)/cells_by_unit.txt

# the changed registers' fan-in cones in the patched netlist
$(ECO_BUILD)/cones/inputs.sha: $(ECO_BUILD)/synth/$(TOP).v FORCE
	$(call stamp,$< eco/registers.txt flow/setup.tcl flow/eco_cones.tcl,$(PNR))

$(ECO_BUILD)/cones/cones.tcl: $(ECO_BUILD)/cones/inputs.sha
	ECO_NETLIST=$(ECO_BUILD)/synth/$(TOP).v ECO_REGISTERS=eco/registers.txt ECO_CONES=$@ THREADS=$(PNR_THREADS) \
	  $(PNR) -log $(@D)/cones.log flow/eco_cones.tcl

# the eco stage: release 1.0's final database takes on the new cones
eco: $(ECO_BUILD)/final/$(TOP).odb

$(ECO_BUILD)/final/$(TOP).v: $(ECO_BUILD)/final/$(TOP).odb
	@test -f $@ || { echo "$@: the stage wrote no netlist" >&2; exit 1; }

$(ECO_BUILD)/final/inputs.sha: $(BUILD)/final/$(TOP).odb $(ECO_BUILD)/cones/cones.tcl FORCE
	$(call stamp,$(BUILD)/final/$(TOP).odb $(ECO_BUILD)/cones/cones.tcl constraints/func.sdc flow/setup.tcl \
	  flow/eco_function.tcl,$(PNR))

$(ECO_BUILD)/final/$(TOP).odb $(ECO_BUILD)/final/$(TOP).def &: $(ECO_BUILD)/final/inputs.sha
	rm -f $(ECO_BUILD)/final/$(TOP).v
	ECO_START=$(BUILD) ECO_BUILD=$(ECO_BUILD) SDC_FILE=constraints/func.sdc THREADS=$(PNR_THREADS) \
	  $(PNR) -log $(ECO_BUILD)/final/eco.log flow/eco_function.tcl

eco-gds: $(ECO_BUILD)/final/$(TOP).gds

$(ECO_BUILD)/final/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	mkdir -p $(@D)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(GDS_LEFS) --reference-dir $(@D) --map-files

$(ECO_BUILD)/final/$(TOP).gds: $(ECO_BUILD)/final/$(TOP).def $(ECO_BUILD)/final/klayout.lyt
	GDS_ALLOW_EMPTY='fakeram7_.*' QT_QPA_PLATFORM=offscreen klayout -zz -rd design_name=$(TOP) \
	  -rd in_def=$< -rd in_files="$(GDS_CELLS)" -rd seal_file="" -rd layer_map="" \
	  -rd tech_file=$(@D)/klayout.lyt -rd out_file=$@ -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(@D)/gds.log

# hand-off views of release 1.1, written from the eco's database as release 1.0's are
eco-views: $(ECO_BUILD)/views/$(TOP).lef $(ECO_BUILD)/views/$(TOP)_ss.lib $(ECO_BUILD)/views/$(TOP)_ff.lib \
  $(ECO_BUILD)/views/$(TOP).gds $(ECO_BUILD)/views/$(TOP)_shift.sdc $(ECO_BUILD)/views/scan_chains.txt

$(ECO_BUILD)/views/inputs.sha: $(ECO_BUILD)/final/$(TOP).odb FORCE
	$(call stamp,$< constraints/func.sdc flow/setup.tcl flow/views.tcl,$(PNR))

$(ECO_BUILD)/views/$(TOP).lef: $(ECO_BUILD)/views/inputs.sha
	BUILD_DIR=$(ECO_BUILD) SDC_FILE=constraints/func.sdc THREADS=$(PNR_THREADS) $(PNR) -log $(@D)/views.log flow/views.tcl

$(ECO_BUILD)/views/$(TOP)_%.lib: $(ECO_BUILD)/views/$(TOP).lef flow/views_corner.tcl
	BUILD_DIR=$(ECO_BUILD) VIEW_CORNER=$* THREADS=$(PNR_THREADS) $(PNR) -log $(@D)/corner_$*.log flow/views_corner.tcl

$(ECO_BUILD)/views/$(TOP)_shift.sdc: $(ECO_BUILD)/views/$(TOP).lef flow/views_shift.tcl constraints/shift.sdc
	BUILD_DIR=$(ECO_BUILD) SDC_FILE=constraints/shift.sdc THREADS=$(PNR_THREADS) $(PNR) -log $(@D)/shift.log \
	  flow/views_shift.tcl

$(ECO_BUILD)/views/$(TOP).gds: $(ECO_BUILD)/final/$(TOP).gds
	cp $< $@

# the eco changes no scan flop, so the chains are release 1.0's
$(ECO_BUILD)/views/scan_chains.txt: $(BUILD)/place/$(TOP).odb
	mkdir -p $(@D)
	cp $(BUILD)/place/scan_chains.txt $@

# equivalence of the eco's routed netlist with the patched RTL
eco-equiv: $(ECO_BUILD)/equiv/final.pass

$(ECO_BUILD)/equiv/final.sha: $(ECO_BUILD)/final/$(TOP).v $(ECO_BUILD)/synth/$(TOP).v FORCE
	$(call stamp,$< $(ECO_BUILD)/synth/inputs.sha $(EQUIV_SCRIPT),$(EQUIV) $(PARAMETERS))

$(ECO_BUILD)/equiv/final.pass: $(ECO_BUILD)/equiv/final.sha
	rm -f $@
	$(EQUIV) -out $(ECO_BUILD)/equiv/final -netlist $(ECO_BUILD)/final/$(TOP).v \
	  -stages $(ECO_BUILD)/synth/stages -top $(TOP) -parameters "$(PARAMETERS)" -- $(ECO_RTL) \
	  2>&1 | tee $(ECO_BUILD)/equiv/final.log
	cp $< $@

# the project's own checks on the eco's layout, views and patched sources
ECO_REPORT := build/signoff/$(TOP)-eco/report.json

eco-check-floorplan: $(ECO_BUILD)/final/$(TOP).def
	python3 scripts/check_floorplan.py --build $(BUILD) --place $< --chains $(BUILD)/place/scan_chains.txt

eco-check-scan: $(ECO_BUILD)/final/$(TOP).v
	python3 scripts/check_scan.py --netlist $< --chains $(BUILD)/place/scan_chains.txt --out build/checks/eco_scan

eco-check-xprop: $(ECO_SRC)/design.json
	python3 scripts/check_xprop.py --rtl-only --design $< --out build/checks/eco_xprop
	python3 scripts/check_xprop_bench.py --design $< --out build/checks/eco_xprop_bench

eco-check-xprop-netlist: $(ECO_BUILD)/final/$(TOP).v $(ECO_SRC)/design.json
	python3 scripts/check_xprop.py --netlist-only --design $(ECO_SRC)/design.json --netlist $< \
	  --out build/checks/eco_xprop_final_unknown
	python3 scripts/check_xprop.py --netlist-only --design $(ECO_SRC)/design.json --flops-seed 1 --netlist $< \
	  --out build/checks/eco_xprop_final

eco-check-vt: $(ECO_BUILD)/final/$(TOP).def
	python3 scripts/check_vt_mix.py --def $<

eco-check-clock: $(ECO_BUILD)/final/$(TOP).odb
	mkdir -p $(ECO_BUILD)/check
	BUILD_DIR=$(ECO_BUILD) SDC_FILE=constraints/func.sdc CHECK_DIR=$(ECO_BUILD)/check THREADS=$(PNR_THREADS) \
	  $(PNR) -log $(ECO_BUILD)/check/clock_tree.log scripts/check_clock_tree.tcl

# mutants drawn from the configuration link alone, every other module simulated as written
eco-link-mutants: $(ECO_SRC)/design.json
	signoff run $(ECO_CONFIG) -D mutants=link $(SIGNOFF_FLAGS) --only mutants --out build/signoff/$(TOP)-eco-link

# the cells that the eco added and removed, over release 1.0's layout
eco-picture: $(ECO_BUILD)/final/$(TOP).def $(BUILD)/final/$(TOP).def
	python3 scripts/draw_units.py --def $< --start $(BUILD)/final/$(TOP).def \
	  --changes $(ECO_BUILD)/final/eco_changes.txt --lef $(GDS_LEFS) --height 1000 --out $(ECO_BUILD)/final/units_eco.png
	cp $(ECO_BUILD)/final/units_eco.png runs/eco_cells.png

eco-check-ir:
	python3 scripts/check_ir.py --report $(ECO_REPORT) --out $(ECO_BUILD)/ir

eco-check-views: $(ECO_BUILD)/views/$(TOP)_ss.lib $(ECO_BUILD)/views/$(TOP)_ff.lib
	python3 scripts/check_views.py --build $(ECO_BUILD)

eco-read-views: $(ECO_BUILD)/views/$(TOP).lef $(ECO_BUILD)/views/$(TOP)_ss.lib $(ECO_BUILD)/views/$(TOP)_ff.lib
	mkdir -p $(ECO_BUILD)/check/views
	VIEWS_DIR=$(ECO_BUILD)/views CHECK_DIR=$(ECO_BUILD)/check/views openroad -exit -no_init scripts/read_abstract.tcl
	for corner in ss ff; do \
	  VIEW_CORNER=$$corner VIEWS_DIR=$(ECO_BUILD)/views CHECK_DIR=$(ECO_BUILD)/check/views THREADS=4 \
	    sta -no_init -exit scripts/read_timing_views.tcl || exit 1; \
	done

# release 1.2: the scan chains re-stitched by clock leaf as an ECO on release 1.1's routed database. The
# function is release 1.1's, so its patched sources and synthesis serve as the reference.
SCAN_BUILD := build/$(TOP)_scan
SCAN_CONFIG := signoff/$(TOP)_scan.toml
SCAN_REPORT := build/signoff/$(TOP)-scan/report.json
SCAN_CHAINS := $(SCAN_BUILD)/final/scan_chains.txt

scan-eco: $(SCAN_BUILD)/final/$(TOP).odb

$(SCAN_BUILD)/final/inputs.sha: $(ECO_BUILD)/final/$(TOP).odb $(BUILD)/place/$(TOP).odb FORCE
	$(call stamp,$(ECO_BUILD)/final/$(TOP).odb $(BUILD)/place/scan_chains.txt constraints/func.sdc flow/eco_scan.tcl,$(PNR))

$(SCAN_BUILD)/final/$(TOP).odb $(SCAN_BUILD)/final/$(TOP).def $(SCAN_CHAINS) &: $(SCAN_BUILD)/final/inputs.sha
	rm -f $(SCAN_BUILD)/final/$(TOP).v
	ECO_START=$(ECO_BUILD) ECO_BUILD=$(SCAN_BUILD) ECO_CHAINS=$(BUILD)/place/scan_chains.txt SDC_FILE=constraints/func.sdc \
	  THREADS=$(PNR_THREADS) $(PNR) -log $(SCAN_BUILD)/final/eco.log flow/eco_scan.tcl

$(SCAN_BUILD)/final/$(TOP).v: $(SCAN_BUILD)/final/$(TOP).odb
	@test -f $@ || { echo "$@: the stage wrote no netlist" >&2; exit 1; }

# the removed cells, as the [frozen] exceptions of the sign-off configuration
scan-removed: $(SCAN_BUILD)/final/$(TOP).odb
	python3 scripts/eco_removed.py --changes $(SCAN_BUILD)/final/eco_changes.txt --out signoff/$(TOP)_scan.removed.toml \
	  --what $$'the buffers and\n# inverters of the old scan hops'

scan-gds: $(SCAN_BUILD)/final/$(TOP).gds

$(SCAN_BUILD)/final/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	mkdir -p $(@D)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(GDS_LEFS) --reference-dir $(@D) --map-files

$(SCAN_BUILD)/final/$(TOP).gds: $(SCAN_BUILD)/final/$(TOP).def $(SCAN_BUILD)/final/klayout.lyt
	GDS_ALLOW_EMPTY='fakeram7_.*' QT_QPA_PLATFORM=offscreen klayout -zz -rd design_name=$(TOP) \
	  -rd in_def=$< -rd in_files="$(GDS_CELLS)" -rd seal_file="" -rd layer_map="" \
	  -rd tech_file=$(@D)/klayout.lyt -rd out_file=$@ -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(@D)/gds.log

# hand-off views of release 1.2, with the new chain list
scan-views: $(SCAN_BUILD)/views/$(TOP).lef $(SCAN_BUILD)/views/$(TOP)_ss.lib $(SCAN_BUILD)/views/$(TOP)_ff.lib \
  $(SCAN_BUILD)/views/$(TOP).gds $(SCAN_BUILD)/views/$(TOP)_shift.sdc $(SCAN_BUILD)/views/scan_chains.txt

$(SCAN_BUILD)/views/inputs.sha: $(SCAN_BUILD)/final/$(TOP).odb FORCE
	$(call stamp,$< constraints/func.sdc flow/setup.tcl flow/views.tcl,$(PNR))

$(SCAN_BUILD)/views/$(TOP).lef: $(SCAN_BUILD)/views/inputs.sha
	BUILD_DIR=$(SCAN_BUILD) SDC_FILE=constraints/func.sdc THREADS=$(PNR_THREADS) $(PNR) -log $(@D)/views.log flow/views.tcl

$(SCAN_BUILD)/views/$(TOP)_%.lib: $(SCAN_BUILD)/views/$(TOP).lef flow/views_corner.tcl
	BUILD_DIR=$(SCAN_BUILD) VIEW_CORNER=$* THREADS=$(PNR_THREADS) $(PNR) -log $(@D)/corner_$*.log flow/views_corner.tcl

$(SCAN_BUILD)/views/$(TOP)_shift.sdc: $(SCAN_BUILD)/views/$(TOP).lef flow/views_shift.tcl constraints/shift.sdc
	BUILD_DIR=$(SCAN_BUILD) SDC_FILE=constraints/shift.sdc THREADS=$(PNR_THREADS) $(PNR) -log $(@D)/shift.log \
	  flow/views_shift.tcl

$(SCAN_BUILD)/views/$(TOP).gds: $(SCAN_BUILD)/final/$(TOP).gds
	cp $< $@

$(SCAN_BUILD)/views/scan_chains.txt: $(SCAN_CHAINS)
	mkdir -p $(@D)
	cp $< $@

# equivalence of the re-stitched netlist with release 1.1's patched RTL
scan-equiv: $(SCAN_BUILD)/equiv/final.pass

$(SCAN_BUILD)/equiv/final.sha: $(SCAN_BUILD)/final/$(TOP).v $(ECO_BUILD)/synth/$(TOP).v FORCE
	$(call stamp,$< $(ECO_BUILD)/synth/inputs.sha $(EQUIV_SCRIPT),$(EQUIV) $(PARAMETERS))

$(SCAN_BUILD)/equiv/final.pass: $(SCAN_BUILD)/equiv/final.sha
	rm -f $@
	$(EQUIV) -out $(SCAN_BUILD)/equiv/final -netlist $(SCAN_BUILD)/final/$(TOP).v \
	  -stages $(ECO_BUILD)/synth/stages -top $(TOP) -parameters "$(PARAMETERS)" -- $(ECO_RTL) \
	  2>&1 | tee $(SCAN_BUILD)/equiv/final.log
	cp $< $@

# the project's own checks on release 1.2
scan-check-floorplan: $(SCAN_BUILD)/final/$(TOP).def
	python3 scripts/check_floorplan.py --build $(BUILD) --place $< --chains $(SCAN_CHAINS)

scan-check-scan: $(SCAN_BUILD)/final/$(TOP).v
	python3 scripts/check_scan.py --netlist $< --chains $(SCAN_CHAINS) --out build/checks/scan_scan

scan-check-xprop-netlist: $(SCAN_BUILD)/final/$(TOP).v $(ECO_SRC)/design.json
	python3 scripts/check_xprop.py --netlist-only --design $(ECO_SRC)/design.json --netlist $< \
	  --out build/checks/scan_xprop_final_unknown
	python3 scripts/check_xprop.py --netlist-only --design $(ECO_SRC)/design.json --flops-seed 1 --netlist $< \
	  --out build/checks/scan_xprop_final

scan-check-vt: $(SCAN_BUILD)/final/$(TOP).def
	python3 scripts/check_vt_mix.py --def $<

scan-check-clock: $(SCAN_BUILD)/final/$(TOP).odb
	mkdir -p $(SCAN_BUILD)/check
	BUILD_DIR=$(SCAN_BUILD) SDC_FILE=constraints/func.sdc CHECK_DIR=$(SCAN_BUILD)/check THREADS=$(PNR_THREADS) \
	  $(PNR) -log $(SCAN_BUILD)/check/clock_tree.log scripts/check_clock_tree.tcl

scan-check-ir:
	python3 scripts/check_ir.py --report $(SCAN_REPORT) --out $(SCAN_BUILD)/ir

scan-check-views: $(SCAN_BUILD)/views/$(TOP)_ss.lib $(SCAN_BUILD)/views/$(TOP)_ff.lib
	python3 scripts/check_views.py --build $(SCAN_BUILD)

scan-read-views: $(SCAN_BUILD)/views/$(TOP).lef $(SCAN_BUILD)/views/$(TOP)_ss.lib $(SCAN_BUILD)/views/$(TOP)_ff.lib
	mkdir -p $(SCAN_BUILD)/check/views
	VIEWS_DIR=$(SCAN_BUILD)/views CHECK_DIR=$(SCAN_BUILD)/check/views openroad -exit -no_init scripts/read_abstract.tcl
	for corner in ss ff; do \
	  VIEW_CORNER=$$corner VIEWS_DIR=$(SCAN_BUILD)/views CHECK_DIR=$(SCAN_BUILD)/check/views THREADS=4 \
	    sta -no_init -exit scripts/read_timing_views.tcl || exit 1; \
	done

# the cells that the re-stitch removed and added, over release 1.1's layout
scan-picture: $(SCAN_BUILD)/final/$(TOP).def $(ECO_BUILD)/final/$(TOP).def
	python3 scripts/draw_units.py --def $< --start $(ECO_BUILD)/final/$(TOP).def \
	  --changes $(SCAN_BUILD)/final/eco_changes.txt --title "Release 1.2 scan re-stitch on release 1.1's routed layout" \
	  --lef $(GDS_LEFS) --height 1000 --out $(SCAN_BUILD)/final/units_scan.png
	cp $(SCAN_BUILD)/final/units_scan.png runs/scan_cells.png

# the targets of release 1.2 against release 1.1's layout and sign-off report
scan-check-targets: $(SCAN_BUILD)/final/$(TOP).def
	python3 scripts/check_restitch.py --def $< --report $(SCAN_REPORT) --start-report $(ECO_REPORT)

# release 1.3: the transfer of group n-1 keeps its memory's port, as an ECO on release 1.2's routed
# database. The patches of eco/xfer/ go onto release 1.1's, in a copy of the sources of its own.
XFER_BUILD := build/$(TOP)_xfer
XFER_SRC := $(XFER_BUILD)/src
XFER_CONFIG := signoff/$(TOP)_xfer.toml
XFER_REPORT := build/signoff/$(TOP)-xfer/report.json
XFER_PATCHES := $(sort $(wildcard eco/xfer/*.patch))
XFER_RTL := $(addprefix $(XFER_SRC)/,$(RTL))

xfer-source: $(XFER_SRC)/design.json

$(XFER_BUILD)/source.sha: FORCE
	$(call stamp,$(ECO_PATCHES) $(XFER_PATCHES) design.json $(RTL) \
	  $(wildcard tb/*.sv tb/models/*.v model/*.py model/murphi/*),)

$(XFER_SRC)/design.json: $(XFER_BUILD)/source.sha
	rm -rf $(XFER_SRC) $(XFER_SRC).new
	mkdir -p $(XFER_SRC).new
	cp -r design.json rtl tb model $(XFER_SRC).new/
	for patch in $(ECO_PATCHES) $(XFER_PATCHES); do patch -p1 -s -d $(XFER_SRC).new < $$patch || exit 1; done
	sed -i 's#"\(rtl\|tb\)/#"$(XFER_SRC)/\1/#' $(XFER_SRC).new/design.json
	rm -rf $(XFER_SRC).new/model/__pycache__
	mv $(XFER_SRC).new $(XFER_SRC)

# synthesis of the patched RTL, with release 1.0's script and settings
xfer-synth: $(XFER_BUILD)/synth/$(TOP).v

$(XFER_BUILD)/synth/inputs.sha: $(XFER_SRC)/design.json FORCE
	$(call stamp,$(XFER_RTL) constraints/func.sdc tools/synth.tcl tools/tools.mk,$(SYNTH) $(UNITS) $(PARAMETERS))

$(XFER_BUILD)/synth/$(TOP).v: $(XFER_BUILD)/synth/inputs.sha
	$(SYNTH) -top $(TOP) -out $(@D) -sdc constraints/func.sdc -reset $(RESET) -units "$(UNITS)" \
	  -parameters "$(PARAMETERS)" -- $(XFER_RTL) 2>&1 | tee $(@D)/synth.log
	cat $(@D)/cells_by_unit.txt

$(XFER_BUILD)/cones/inputs.sha: $(XFER_BUILD)/synth/$(TOP).v FORCE
	$(call stamp,$< eco/xfer/registers.txt flow/setup.tcl flow/eco_cones.tcl,$(PNR))

$(XFER_BUILD)/cones/cones.tcl: $(XFER_BUILD)/cones/inputs.sha
	ECO_NETLIST=$(XFER_BUILD)/synth/$(TOP).v ECO_REGISTERS=eco/xfer/registers.txt ECO_CONES=$@ THREADS=$(PNR_THREADS) \
	  $(PNR) -log $(@D)/cones.log flow/eco_cones.tcl

# the eco stage: release 1.2's final database takes on the new cones
xfer-eco: $(XFER_BUILD)/final/$(TOP).odb

$(XFER_BUILD)/final/$(TOP).v: $(XFER_BUILD)/final/$(TOP).odb
	@test -f $@ || { echo "$@: the stage wrote no netlist" >&2; exit 1; }

$(XFER_BUILD)/final/inputs.sha: $(SCAN_BUILD)/final/$(TOP).odb $(XFER_BUILD)/cones/cones.tcl FORCE
	$(call stamp,$(SCAN_BUILD)/final/$(TOP).odb $(XFER_BUILD)/cones/cones.tcl constraints/func.sdc flow/setup.tcl \
	  flow/eco_function.tcl,$(PNR) ECO_PREFIX=xfer ECO_TAP=1)

$(XFER_BUILD)/final/$(TOP).odb $(XFER_BUILD)/final/$(TOP).def &: $(XFER_BUILD)/final/inputs.sha
	rm -f $(XFER_BUILD)/final/$(TOP).v
	ECO_START=$(SCAN_BUILD) ECO_BUILD=$(XFER_BUILD) ECO_PREFIX=xfer ECO_TAP=1 SDC_FILE=constraints/func.sdc \
	  THREADS=$(PNR_THREADS) $(PNR) -log $(XFER_BUILD)/final/eco.log flow/eco_function.tcl

# the removed cells, as the [frozen] exceptions of the sign-off configuration
xfer-removed: $(XFER_BUILD)/final/$(TOP).odb
	python3 scripts/eco_removed.py --changes $(XFER_BUILD)/final/eco_changes.txt --out signoff/$(TOP)_xfer.removed.toml \
	  --what $$'the old next-state\n# logic of the count of words open to updates'

xfer-gds: $(XFER_BUILD)/final/$(TOP).gds

$(XFER_BUILD)/final/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	mkdir -p $(@D)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(GDS_LEFS) --reference-dir $(@D) --map-files

$(XFER_BUILD)/final/$(TOP).gds: $(XFER_BUILD)/final/$(TOP).def $(XFER_BUILD)/final/klayout.lyt
	GDS_ALLOW_EMPTY='fakeram7_.*' QT_QPA_PLATFORM=offscreen klayout -zz -rd design_name=$(TOP) \
	  -rd in_def=$< -rd in_files="$(GDS_CELLS)" -rd seal_file="" -rd layer_map="" \
	  -rd tech_file=$(@D)/klayout.lyt -rd out_file=$@ -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(@D)/gds.log

# hand-off views of release 1.3; the eco changes no scan flop, so the chains are release 1.2's
xfer-views: $(XFER_BUILD)/views/$(TOP).lef $(XFER_BUILD)/views/$(TOP)_ss.lib $(XFER_BUILD)/views/$(TOP)_ff.lib \
  $(XFER_BUILD)/views/$(TOP).gds $(XFER_BUILD)/views/$(TOP)_shift.sdc $(XFER_BUILD)/views/scan_chains.txt

$(XFER_BUILD)/views/inputs.sha: $(XFER_BUILD)/final/$(TOP).odb FORCE
	$(call stamp,$< constraints/func.sdc flow/setup.tcl flow/views.tcl,$(PNR))

$(XFER_BUILD)/views/$(TOP).lef: $(XFER_BUILD)/views/inputs.sha
	BUILD_DIR=$(XFER_BUILD) SDC_FILE=constraints/func.sdc THREADS=$(PNR_THREADS) $(PNR) -log $(@D)/views.log flow/views.tcl

$(XFER_BUILD)/views/$(TOP)_%.lib: $(XFER_BUILD)/views/$(TOP).lef flow/views_corner.tcl
	BUILD_DIR=$(XFER_BUILD) VIEW_CORNER=$* THREADS=$(PNR_THREADS) $(PNR) -log $(@D)/corner_$*.log flow/views_corner.tcl

$(XFER_BUILD)/views/$(TOP)_shift.sdc: $(XFER_BUILD)/views/$(TOP).lef flow/views_shift.tcl constraints/shift.sdc
	BUILD_DIR=$(XFER_BUILD) SDC_FILE=constraints/shift.sdc THREADS=$(PNR_THREADS) $(PNR) -log $(@D)/shift.log \
	  flow/views_shift.tcl

$(XFER_BUILD)/views/$(TOP).gds: $(XFER_BUILD)/final/$(TOP).gds
	cp $< $@

$(XFER_BUILD)/views/scan_chains.txt: $(SCAN_CHAINS)
	mkdir -p $(@D)
	cp $< $@

# equivalence of the eco's routed netlist with the patched RTL
xfer-equiv: $(XFER_BUILD)/equiv/final.pass

$(XFER_BUILD)/equiv/final.sha: $(XFER_BUILD)/final/$(TOP).v $(XFER_BUILD)/synth/$(TOP).v FORCE
	$(call stamp,$< $(XFER_BUILD)/synth/inputs.sha $(EQUIV_SCRIPT),$(EQUIV) $(PARAMETERS))

$(XFER_BUILD)/equiv/final.pass: $(XFER_BUILD)/equiv/final.sha
	rm -f $@
	$(EQUIV) -out $(XFER_BUILD)/equiv/final -netlist $(XFER_BUILD)/final/$(TOP).v \
	  -stages $(XFER_BUILD)/synth/stages -top $(TOP) -parameters "$(PARAMETERS)" -- $(XFER_RTL) \
	  2>&1 | tee $(XFER_BUILD)/equiv/final.log
	cp $< $@

# the project's own checks on release 1.3
xfer-check-floorplan: $(XFER_BUILD)/final/$(TOP).def
	python3 scripts/check_floorplan.py --build $(BUILD) --place $< --chains $(SCAN_CHAINS)

xfer-check-scan: $(XFER_BUILD)/final/$(TOP).v
	python3 scripts/check_scan.py --netlist $< --chains $(SCAN_CHAINS) --out build/checks/xfer_scan

xfer-check-xprop: $(XFER_SRC)/design.json
	python3 scripts/check_xprop.py --rtl-only --design $< --out build/checks/xfer_xprop
	python3 scripts/check_xprop_bench.py --design $< --out build/checks/xfer_xprop_bench

xfer-check-xprop-netlist: $(XFER_BUILD)/final/$(TOP).v $(XFER_SRC)/design.json
	python3 scripts/check_xprop.py --netlist-only --design $(XFER_SRC)/design.json --netlist $< \
	  --out build/checks/xfer_xprop_final_unknown
	python3 scripts/check_xprop.py --netlist-only --design $(XFER_SRC)/design.json --flops-seed 1 --netlist $< \
	  --out build/checks/xfer_xprop_final

xfer-check-vt: $(XFER_BUILD)/final/$(TOP).def
	python3 scripts/check_vt_mix.py --def $<

xfer-check-clock: $(XFER_BUILD)/final/$(TOP).odb
	mkdir -p $(XFER_BUILD)/check
	BUILD_DIR=$(XFER_BUILD) SDC_FILE=constraints/func.sdc CHECK_DIR=$(XFER_BUILD)/check THREADS=$(PNR_THREADS) \
	  $(PNR) -log $(XFER_BUILD)/check/clock_tree.log scripts/check_clock_tree.tcl

xfer-check-ir:
	python3 scripts/check_ir.py --report $(XFER_REPORT) --out $(XFER_BUILD)/ir

xfer-check-views: $(XFER_BUILD)/views/$(TOP)_ss.lib $(XFER_BUILD)/views/$(TOP)_ff.lib
	python3 scripts/check_views.py --build $(XFER_BUILD)

xfer-read-views: $(XFER_BUILD)/views/$(TOP).lef $(XFER_BUILD)/views/$(TOP)_ss.lib $(XFER_BUILD)/views/$(TOP)_ff.lib
	mkdir -p $(XFER_BUILD)/check/views
	VIEWS_DIR=$(XFER_BUILD)/views CHECK_DIR=$(XFER_BUILD)/check/views openroad -exit -no_init scripts/read_abstract.tcl
	for corner in ss ff; do \
	  VIEW_CORNER=$$corner VIEWS_DIR=$(XFER_BUILD)/views CHECK_DIR=$(XFER_BUILD)/check/views THREADS=4 \
	    sta -no_init -exit scripts/read_timing_views.tcl || exit 1; \
	done

# the protocol models with release 1.3's rule, outside CI
xfer-model: $(XFER_SRC)/design.json
	$(MAKE) -C $(XFER_SRC)/model/murphi BUILD=$(CURDIR)/build/murphi_xfer

# the cells that the eco removed and added, over release 1.2's layout
xfer-picture: $(XFER_BUILD)/final/$(TOP).def $(SCAN_BUILD)/final/$(TOP).def
	python3 scripts/draw_units.py --def $< --start $(SCAN_BUILD)/final/$(TOP).def \
	  --changes $(XFER_BUILD)/final/eco_changes.txt --title "Release 1.3 transfer ECO on release 1.2's routed layout" \
	  --lef $(GDS_LEFS) --height 1000 --out $(XFER_BUILD)/final/units_xfer.png
	cp $(XFER_BUILD)/final/units_xfer.png runs/xfer_cells.png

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
