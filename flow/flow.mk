include tools/tools.mk

THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD ?= build/flow
TOP := unipro_lce
MACROS := fakeram_256x64 fakeram7_128x64 fakeram_32x46 fakeram_256x128
MODES := func_hs func_ls scan_shift scan_capture
SIGNOFF_MODES := $(MODES)

# SOURCES
# The RTL list is the one that the testbench and sign-off read.
FLOW_RTL ?= $(or $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null),$(RTL_FILES))
SDC_MAIN := constraints/func_hs.sdc
SDC_SCAN := constraints/scan_ports.sdc
SDC_ALL := $(foreach mode,$(MODES),constraints/$(mode).sdc) $(SDC_SCAN)

FLOW_ENV := env FLOW_HOME=$(FLOW_HOME) FLOW_BUILD=$(FLOW_BUILD) FLOW_THREADS=$(THREADS)
STAGE := flow/stage.sh
STAMPS := $(FLOW_BUILD)/stamps
NETLIST := $(FLOW_BUILD)/synth/$(TOP).v
LAYOUT_TCL := flow/settings.tcl flow/read_design.tcl flow/vt.tcl flow/checks.tcl

.PHONY: synth floorplan gp place scan-enable timing layout-image check-floorplan check-floorplan-bad early equiv \
  flow-ci flow-clean

# SYNTHESIS
synth:
	@test -n "$(FLOW_RTL)" || { echo "synth: no RTL list in design.json"; exit 1; }
	@mkdir -p $(FLOW_BUILD)/synth
	@$(STAGE) $(STAMPS)/synth.stamp $(FLOW_BUILD)/synth/synth.log \
	  $(FLOW_RTL) $(SYNTH_SCRIPT) $(SDC_MAIN) -- \
	  env FLOW_HOME=$(FLOW_HOME) FLOW_TOP=$(TOP) FLOW_SYNTH_DIR=$(FLOW_BUILD)/synth FLOW_THREADS=$(THREADS) \
	  FLOW_VTS="RVT LVT" FLOW_MACROS="$(MACROS)" FLOW_RTL="$(FLOW_RTL)" FLOW_SDC=$(SDC_MAIN) \
	  $(SYNTH) $(SYNTH_SCRIPT)

# FLOORPLAN
floorplan: synth
	@$(STAGE) $(STAMPS)/floorplan.stamp $(FLOW_BUILD)/floorplan.log \
	  $(NETLIST) $(LAYOUT_TCL) flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/pdn.tcl \
	  flow/scan_swap.tcl flow/pins_1.2.tsv $(SDC_MAIN) $(SDC_SCAN) -- \
	  $(FLOW_ENV) FLOW_NETLIST=$(NETLIST) $(PNR) flow/floorplan.tcl
	@$(PNR_LOG_CHECK) $(FLOW_BUILD)/floorplan.log

# GLOBAL PLACEMENT AND SCAN CHAINS
gp: floorplan
	@$(STAGE) $(STAMPS)/gp.stamp $(FLOW_BUILD)/gp.log \
	  $(FLOW_BUILD)/floorplan.odb $(LAYOUT_TCL) flow/gp.tcl flow/scan_stitch.tcl $(SDC_MAIN) $(SDC_SCAN) -- \
	  $(FLOW_ENV) $(PNR) flow/gp.tcl
	@$(PNR_LOG_CHECK) $(FLOW_BUILD)/gp.log

# PLACEMENT
place: gp
	@$(STAGE) $(STAMPS)/place.stamp $(FLOW_BUILD)/place.log \
	  $(FLOW_BUILD)/gp.odb $(LAYOUT_TCL) flow/place.tcl flow/spares.tcl $(SDC_MAIN) $(SDC_SCAN) -- \
	  $(FLOW_ENV) $(PNR) flow/place.tcl
	@$(PNR_LOG_CHECK) $(FLOW_BUILD)/place.log

# SCAN ENABLE TREE
scan-enable: place
	@$(STAGE) $(STAMPS)/scan_enable.stamp $(FLOW_BUILD)/scan_enable.log \
	  $(FLOW_BUILD)/placed.odb $(LAYOUT_TCL) flow/scan_enable.tcl constraints/scan_capture.sdc $(SDC_SCAN) -- \
	  $(FLOW_ENV) $(PNR) flow/scan_enable.tcl
	@$(PNR_LOG_CHECK) $(FLOW_BUILD)/scan_enable.log

timing: place
	@for mode in $(SIGNOFF_MODES); do \
	  $(STAGE) $(STAMPS)/timing_$$mode.stamp $(FLOW_BUILD)/timing_$$mode.log \
	    $(FLOW_BUILD)/placed.odb flow/report_modes.tcl constraints/$$mode.sdc $(SDC_SCAN) -- \
	    $(FLOW_ENV) FLOW_MODE=$$mode FLOW_MODE_SDC="constraints/$$mode.sdc $(SDC_SCAN)" \
	    FLOW_MODE_REPORT=$(FLOW_BUILD)/timing_$$mode.tsv $(PNR) flow/report_modes.tcl || exit 1; \
	  $(PNR_LOG_CHECK) $(FLOW_BUILD)/timing_$$mode.log || exit 1; \
	done
	@cat $(foreach mode,$(SIGNOFF_MODES),$(FLOW_BUILD)/timing_$(mode).tsv) | awk 'NR == 1 || $$1 != "mode"'

layout-image: place
	@$(STAGE) $(STAMPS)/image.stamp $(FLOW_BUILD)/image.log $(FLOW_BUILD)/placed.def flow/image.tcl -- \
	  env QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) FLOW_IMAGE_DEF=$(FLOW_BUILD)/placed.def \
	  FLOW_IMAGE=runs/$(TOP)_placed.png $(IMAGE) flow/image.tcl

# CHECKS
check-floorplan: place
	python3 scripts/check_floorplan.py --def $(FLOW_BUILD)/placed.def --settings flow/settings.tcl \
	  --lef-dir $(FLOW_HOME)/platforms/asap7/lef

check-floorplan-bad: place
	tests/floorplan_bad/run.sh $(FLOW_BUILD)/placed.def $(FLOW_BUILD)/floorplan_bad

early: place
	signoff run signoff/$(TOP).toml --early $(FLOW_BUILD)/placed.def

equiv: gp
	@$(EQUIV_JOB) $(FLOW_BUILD) $(TOP) "$(FLOW_RTL)" $(THREADS)

# CI
# The flow runs through global placement and scan stitching, whose checks stop it on an
# unconstrained endpoint, an illegal macro, an unconnected supply or a constraint that matches
# nothing. Equivalence of that netlist with the RTL and the early sign-off follow. The floorplan
# and scan targets are checked on the legalized placement, which takes seconds more.
flow-ci: place
	@$(EQUIV_JOB) $(FLOW_BUILD) $(TOP) "$(FLOW_RTL)" $(THREADS)
	signoff run signoff/$(TOP).toml --early $(FLOW_BUILD)/gp.def
	python3 scripts/check_floorplan.py --def $(FLOW_BUILD)/placed.def --settings flow/settings.tcl \
	  --lef-dir $(FLOW_HOME)/platforms/asap7/lef

flow-clean:
	rm -rf $(FLOW_BUILD)

include flow/route.mk
