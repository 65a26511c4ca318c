START_BUILD := $(BUILD)/start
RESYNTH_BUILD := $(BUILD)/resynth
ECO_BUILD := $(BUILD)/eco
ECO_THREADS ?= 8

ECO_STAMPS := $(ECO_BUILD)/stamps
ECO_ENV := env FLOW_HOME=$(FLOW_HOME) FLOW_BUILD=$(ECO_BUILD) FLOW_THREADS=$(ECO_THREADS) FLOW_ECO_START=$(START_BUILD)
ECO_TCL := flow/settings.tcl flow/corners.tcl flow/eco_common.tcl $(SDC_ALL)
ECO_LIBERTY := $(FLOW_HOME)/platforms/asap7/lib/NLDM
FROZEN_CONFIG := eco/frozen.toml

.PHONY: start resynth eco eco2 eco2-frozen eco-image

# START
# The 1.0 layout, rebuilt from the unchanged RTL and scripts at the thread count it was built
# with. Its DEF must match the hash on record, or the patch would land on another layout.
start:
	@mkdir -p $(ECO_BUILD)
	$(MAKE) finish FLOW_BUILD=$(START_BUILD) THREADS=8 IMAGE_OUT=$(ECO_BUILD)/start_layout.png
	@expected=$$(cut -d' ' -f1 eco/start.sha256); actual=$$(sha256sum < $(START_BUILD)/final.def | cut -d' ' -f1); \
	if [ "$$expected" != "$$actual" ]; then \
	  echo "start: $(START_BUILD)/final.def has SHA-256 $$actual, eco/start.sha256 holds $$expected"; exit 1; \
	fi; echo "start: $(START_BUILD)/final.def matches eco/start.sha256"

# RESYNTHESIS
resynth: eco-rtl
	$(MAKE) synth FLOW_BUILD=$(RESYNTH_BUILD) THREADS=$(ECO_THREADS) FLOW_RTL="$(ECO_RTL_FILES)"

# ECO STAGES
# The stages of an ECO on a routed start: $(1) its build folder, $(2) the environment of its
# stages, $(3) the scripts and constraints that every stage reads, $(4) the start's build folder
# and $(5) the patches, Tcl files of netlist edits.
define eco_stages
	@$(STAGE) $(1)/stamps/netlist.stamp $(1)/netlist.log \
	  $(4)/final.odb $(4)/final.spef $(5) $(3) flow/eco_netlist.tcl -- \
	  $(2) FLOW_ECO_PATCH="$(5)" $(PNR) flow/eco_netlist.tcl
	@$(PNR_LOG_CHECK) $(1)/netlist.log
	@$(STAGE) $(1)/stamps/place.stamp $(1)/place.log \
	  $(1)/netlist.odb $(1)/start_cells.txt $(1)/isolated.txt $(3) flow/eco_place.tcl -- \
	  $(2) $(PNR) flow/eco_place.tcl
	@$(PNR_LOG_CHECK) $(1)/place.log
	@$(STAGE) $(1)/stamps/route.stamp $(1)/route.log \
	  $(1)/placed.odb $(1)/start_cells.txt $(1)/start_nets.txt $(1)/isolated.txt \
	  $(3) flow/eco_route.tcl -- \
	  $(2) $(PNR) flow/eco_route.tcl
	@$(PNR_LOG_CHECK) $(1)/route.log
	@$(STAGE) $(1)/stamps/finish.stamp $(1)/finish.log \
	  $(1)/routed.odb $(1)/routed.spef $(1)/start_cells.txt $(1)/start_paths.txt \
	  $(1)/rerouted_nets.txt $(3) flow/eco_finish.tcl -- \
	  $(2) $(PNR) flow/eco_finish.tcl
	@$(PNR_LOG_CHECK) $(1)/finish.log
	@$(STAGE) $(1)/stamps/gds.stamp $(1)/gds.log \
	  $(1)/final.def flow/merge_gds.py -- \
	  $(KLAYOUT_PYTHON) flow/merge_gds.py --def $(1)/final.def \
	  --platform $(FLOW_HOME)/platforms/asap7 --top $(TOP) --macros $(MACROS) --out $(1)/$(TOP).gds
	@head -n 5 $(1)/eco_report.txt
endef

# ECO 01
# The functional ECO of release 1.1: the patch is computed from the two syntheses.
eco: start resynth
	@mkdir -p $(ECO_BUILD)
	@$(STAGE) $(ECO_STAMPS)/patch.stamp $(ECO_BUILD)/patch.log \
	  $(START_BUILD)/synth/$(TOP).v $(RESYNTH_BUILD)/synth/$(TOP).v $(START_BUILD)/final.v scripts/eco_patch.py -- \
	  python3 scripts/eco_patch.py --before $(START_BUILD)/synth/$(TOP).v --after $(RESYNTH_BUILD)/synth/$(TOP).v \
	  --layout $(START_BUILD)/final.v --liberty "$(ECO_LIBERTY)/asap7sc7p5t_*VT_SS_nldm_2*.lib*" \
	  "$(ECO_LIBERTY)/fakeram*.lib" --tcl $(ECO_BUILD)/patch.tcl --summary $(ECO_BUILD)/patch.json \
	  --work $(ECO_BUILD)/proof
	$(call eco_stages,$(ECO_BUILD),$(ECO_ENV),$(ECO_TCL),$(START_BUILD),$(ECO_BUILD)/patch.tcl)

# ECO 02
# The scan enable tree of release 1.2, on the layout of release 1.1, whose DEF must match the hash
# on record. Its stages repair in the capture mode too, and name their cells with their own prefix.
ECO2_BUILD := $(BUILD)/eco2
ECO2_PREFIX := eco2_
ECO2_ENV := env FLOW_HOME=$(FLOW_HOME) FLOW_BUILD=$(ECO2_BUILD) FLOW_THREADS=$(ECO_THREADS) \
  FLOW_ECO_START=$(ECO_BUILD) FLOW_ECO_PREFIX=$(ECO2_PREFIX) "FLOW_ECO_MODES=$(SIGNOFF_MODES)"
ECO2_TCL := $(ECO_TCL) constraints/scan_capture.sdc
ECO2_PATCH := eco/scan_enable.tcl eco/clock_switch.tcl

eco2: eco
	@expected=$$(cut -d' ' -f1 eco/eco01.sha256); actual=$$(sha256sum < $(ECO_BUILD)/final.def | cut -d' ' -f1); \
	if [ "$$expected" != "$$actual" ]; then \
	  echo "eco2: $(ECO_BUILD)/final.def has SHA-256 $$actual, eco/eco01.sha256 holds $$expected"; exit 1; \
	fi; echo "eco2: $(ECO_BUILD)/final.def matches eco/eco01.sha256"
	@mkdir -p $(ECO2_BUILD)
	$(call eco_stages,$(ECO2_BUILD),$(ECO2_ENV),$(ECO2_TCL),$(ECO_BUILD),$(ECO2_PATCH))

# FROZEN EXCEPTIONS
# The sign-off configuration's [frozen] table, generated from the report of the last ECO run
# against that ECO's start: release 1.2 judges ECO 02 against the layout of release 1.1.
FROZEN_REASON := the scan enable ECO removes the buffers of the old scan_en tree; its own buffers (prefix %s) and the fillers that it moved stand on no start cell and in no clock tree. The clock-switch ORs of both directions keep their cell, place and nets and only swap their two input pins, which put the word clock on the faster pin (eco/clock_switch.tcl)
# Start cells of a clock tree that ECO 02 rewires in place.
ECO2_FROZEN_EXCEPT := u_switch_dn.u_or u_switch_up.u_or

eco2-frozen: eco2
	python3 scripts/eco_patch.py --frozen $(ECO2_BUILD)/eco_report.txt --start-def $(ECO_BUILD)/final.def \
	  --prefix $(ECO2_PREFIX) --reason "$(FROZEN_REASON)" $(addprefix --except ,$(ECO2_FROZEN_EXCEPT)) --out $(FROZEN_CONFIG)

# PICTURE
# The README's routed picture, of the layout that ships.
eco-image: $(SHIP_STAGE)
	@$(STAGE) $(SHIP_BUILD)/stamps/image.stamp $(SHIP_BUILD)/image.log \
	  $(SHIP_BUILD)/final.def flow/final_image.tcl -- \
	  env QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) FLOW_IMAGE_DEF=$(SHIP_BUILD)/final.def \
	  FLOW_IMAGE=$(SHIP_BUILD)/final_image.png FLOW_IMAGE_WIDTH=$(IMAGE_WIDTH) $(IMAGE) flow/final_image.tcl
	convert $(SHIP_BUILD)/final_image.png -colors 64 PNG8:$(IMAGE_OUT)
