START_BUILD := $(BUILD)/start
RESYNTH_BUILD := $(BUILD)/resynth
ECO_BUILD := $(BUILD)/eco
ECO_THREADS ?= 8

ECO_STAMPS := $(ECO_BUILD)/stamps
ECO_ENV := env FLOW_HOME=$(FLOW_HOME) FLOW_BUILD=$(ECO_BUILD) FLOW_THREADS=$(ECO_THREADS) FLOW_ECO_START=$(START_BUILD)
ECO_TCL := flow/settings.tcl flow/corners.tcl flow/eco_common.tcl $(SDC_ALL)
ECO_LIBERTY := $(FLOW_HOME)/platforms/asap7/lib/NLDM
FROZEN_CONFIG := eco/frozen.toml

.PHONY: start resynth eco eco-frozen eco-image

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
eco: start resynth
	@mkdir -p $(ECO_BUILD)
	@$(STAGE) $(ECO_STAMPS)/patch.stamp $(ECO_BUILD)/patch.log \
	  $(START_BUILD)/synth/$(TOP).v $(RESYNTH_BUILD)/synth/$(TOP).v $(START_BUILD)/final.v scripts/eco_patch.py -- \
	  python3 scripts/eco_patch.py --before $(START_BUILD)/synth/$(TOP).v --after $(RESYNTH_BUILD)/synth/$(TOP).v \
	  --layout $(START_BUILD)/final.v --liberty "$(ECO_LIBERTY)/asap7sc7p5t_*VT_SS_nldm_2*.lib*" \
	  "$(ECO_LIBERTY)/fakeram*.lib" --tcl $(ECO_BUILD)/patch.tcl --summary $(ECO_BUILD)/patch.json \
	  --work $(ECO_BUILD)/proof
	@$(STAGE) $(ECO_STAMPS)/netlist.stamp $(ECO_BUILD)/netlist.log \
	  $(START_BUILD)/final.odb $(START_BUILD)/final.spef $(ECO_BUILD)/patch.tcl $(ECO_TCL) flow/eco_netlist.tcl -- \
	  $(ECO_ENV) FLOW_ECO_PATCH=$(ECO_BUILD)/patch.tcl $(PNR) flow/eco_netlist.tcl
	@$(PNR_LOG_CHECK) $(ECO_BUILD)/netlist.log
	@$(STAGE) $(ECO_STAMPS)/place.stamp $(ECO_BUILD)/place.log \
	  $(ECO_BUILD)/netlist.odb $(ECO_BUILD)/start_cells.txt $(ECO_BUILD)/isolated.txt $(ECO_TCL) flow/eco_place.tcl -- \
	  $(ECO_ENV) $(PNR) flow/eco_place.tcl
	@$(PNR_LOG_CHECK) $(ECO_BUILD)/place.log
	@$(STAGE) $(ECO_STAMPS)/route.stamp $(ECO_BUILD)/route.log \
	  $(ECO_BUILD)/placed.odb $(ECO_BUILD)/start_cells.txt $(ECO_BUILD)/start_nets.txt $(ECO_BUILD)/isolated.txt \
	  $(ECO_TCL) flow/eco_route.tcl -- \
	  $(ECO_ENV) $(PNR) flow/eco_route.tcl
	@$(PNR_LOG_CHECK) $(ECO_BUILD)/route.log
	@$(STAGE) $(ECO_STAMPS)/finish.stamp $(ECO_BUILD)/finish.log \
	  $(ECO_BUILD)/routed.odb $(ECO_BUILD)/routed.spef $(ECO_BUILD)/start_cells.txt $(ECO_BUILD)/start_paths.txt \
	  $(ECO_BUILD)/rerouted_nets.txt $(ECO_TCL) flow/eco_finish.tcl -- \
	  $(ECO_ENV) $(PNR) flow/eco_finish.tcl
	@$(PNR_LOG_CHECK) $(ECO_BUILD)/finish.log
	@$(STAGE) $(ECO_STAMPS)/gds.stamp $(ECO_BUILD)/gds.log \
	  $(ECO_BUILD)/final.def flow/merge_gds.py -- \
	  $(KLAYOUT_PYTHON) flow/merge_gds.py --def $(ECO_BUILD)/final.def \
	  --platform $(FLOW_HOME)/platforms/asap7 --top $(TOP) --macros $(MACROS) --out $(ECO_BUILD)/$(TOP).gds
	@head -n 5 $(ECO_BUILD)/eco_report.txt

# FROZEN EXCEPTIONS
# The sign-off configuration's [frozen] table, generated from the report of the last ECO run.
eco-frozen: eco
	python3 scripts/eco_patch.py --frozen $(ECO_BUILD)/eco_report.txt --start-def $(START_BUILD)/final.def \
	  --out $(FROZEN_CONFIG)

# PICTURE
# The README's routed picture, of the ECO layout.
eco-image: eco
	@$(STAGE) $(ECO_STAMPS)/image.stamp $(ECO_BUILD)/image.log \
	  $(ECO_BUILD)/final.def flow/final_image.tcl -- \
	  env QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) FLOW_IMAGE_DEF=$(ECO_BUILD)/final.def \
	  FLOW_IMAGE=$(ECO_BUILD)/final_image.png FLOW_IMAGE_WIDTH=$(IMAGE_WIDTH) $(IMAGE) flow/final_image.tcl
	convert $(ECO_BUILD)/final_image.png -colors 64 PNG8:$(IMAGE_OUT)
