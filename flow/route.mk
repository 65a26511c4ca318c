ROUTE_THREADS ?= $(THREADS)
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
IMAGE_OUT ?= doc/layout.png
IMAGE_WIDTH ?= 800
ECO_SPEF ?= $(FLOW_BUILD)/final.spef
ROUTE_TCL := flow/settings.tcl flow/corners.tcl flow/vt.tcl $(SDC_ALL)

.PHONY: cts route final-db finish gds image floorplan-picture eco-repair vt-recover views

# CLOCK TREES
cts: scan-enable
	@$(STAGE) $(STAMPS)/cts_tree.stamp $(FLOW_BUILD)/cts_tree.log \
	  $(FLOW_BUILD)/scan_enable.odb flow/settings.tcl flow/read_design.tcl flow/vt.tcl flow/cts.tcl flow/spares.tcl \
	  $(SDC_MAIN) $(SDC_SCAN) -- \
	  $(FLOW_ENV) $(PNR) flow/cts.tcl
	@$(PNR_LOG_CHECK) $(FLOW_BUILD)/cts_tree.log
	@$(STAGE) $(STAMPS)/cts.stamp $(FLOW_BUILD)/cts.log \
	  $(FLOW_BUILD)/cts/tree.odb $(ROUTE_TCL) flow/cts_repair.tcl flow/scan_reorder.tcl -- \
	  $(FLOW_ENV) $(PNR) flow/cts_repair.tcl
	@$(PNR_LOG_CHECK) $(FLOW_BUILD)/cts.log

# ROUTING
route: cts
	@$(STAGE) $(STAMPS)/route.stamp $(FLOW_BUILD)/route.log \
	  $(FLOW_BUILD)/cts.odb $(ROUTE_TCL) flow/route.tcl -- \
	  env FLOW_HOME=$(FLOW_HOME) FLOW_BUILD=$(FLOW_BUILD) FLOW_THREADS=$(ROUTE_THREADS) $(PNR) flow/route.tcl
	@$(PNR_LOG_CHECK) $(FLOW_BUILD)/route.log

# FILL, FINAL DATABASE, GDS AND PICTURE
finish: gds image

final-db: route
	@$(STAGE) $(STAMPS)/finish.stamp $(FLOW_BUILD)/finish.log \
	  $(FLOW_BUILD)/routed.odb $(ROUTE_TCL) flow/finish.tcl -- \
	  $(FLOW_ENV) $(PNR) flow/finish.tcl
	@$(PNR_LOG_CHECK) $(FLOW_BUILD)/finish.log

gds: final-db
	@$(STAGE) $(STAMPS)/gds.stamp $(FLOW_BUILD)/gds.log \
	  $(FLOW_BUILD)/final.def flow/merge_gds.py -- \
	  $(KLAYOUT_PYTHON) flow/merge_gds.py --def $(FLOW_BUILD)/final.def \
	  --platform $(FLOW_HOME)/platforms/asap7 --top $(TOP) --macros $(MACROS) --out $(FLOW_BUILD)/$(TOP).gds

# The picture is cut to a palette of 64 colours, which keeps it near 170 kB for the repository.
image: final-db
	@$(STAGE) $(STAMPS)/final_image.stamp $(FLOW_BUILD)/final_image.log \
	  $(FLOW_BUILD)/final.def flow/final_image.tcl -- \
	  env QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) FLOW_IMAGE_DEF=$(FLOW_BUILD)/final.def \
	  FLOW_IMAGE=$(FLOW_BUILD)/final_image.png FLOW_IMAGE_WIDTH=$(IMAGE_WIDTH) $(IMAGE) flow/final_image.tcl
	convert $(FLOW_BUILD)/final_image.png -colors 64 PNG8:$(IMAGE_OUT)

# The floorplan picture of the README: macros, units, keep-out and pin sides, without wires.
floorplan-picture: final-db
	$(KLAYOUT_PYTHON) scripts/floorplan_picture.py --def $(FLOW_BUILD)/final.def --out doc/floorplan.png

# ECO ROUND
# Repairs the final database against the parasitics in ECO_SPEF (by default the flow's own; the
# sign-off run's parasitics/CORNER.spef serve as well) and writes it again, with its GDS, under eco/.
eco-repair: final-db
	@$(STAGE) $(STAMPS)/eco.stamp $(FLOW_BUILD)/eco.log \
	  $(FLOW_BUILD)/final.odb $(ECO_SPEF) $(ROUTE_TCL) flow/eco.tcl -- \
	  env FLOW_HOME=$(FLOW_HOME) FLOW_BUILD=$(FLOW_BUILD) FLOW_THREADS=$(ROUTE_THREADS) \
	  FLOW_ECO_SPEF=$(ECO_SPEF) $(PNR) flow/eco.tcl
	@$(PNR_LOG_CHECK) $(FLOW_BUILD)/eco.log
	@$(STAGE) $(STAMPS)/eco_gds.stamp $(FLOW_BUILD)/eco_gds.log \
	  $(FLOW_BUILD)/eco/final.def flow/merge_gds.py -- \
	  $(KLAYOUT_PYTHON) flow/merge_gds.py --def $(FLOW_BUILD)/eco/final.def \
	  --platform $(FLOW_HOME)/platforms/asap7 --top $(TOP) --macros $(MACROS) --out $(FLOW_BUILD)/eco/$(TOP).gds

# LEAKAGE RECOVERY
# LVT cells with setup slack to spare go back to RVT on the ECO stage's database, written with its
# GDS under vt/.
vt-recover: eco-repair
	@$(STAGE) $(STAMPS)/vt.stamp $(FLOW_BUILD)/vt.log \
	  $(FLOW_BUILD)/eco/final.odb $(FLOW_BUILD)/eco/final.spef $(ROUTE_TCL) flow/checks.tcl flow/spares.tcl \
	  flow/vt_recover.tcl -- \
	  $(FLOW_ENV) $(PNR) flow/vt_recover.tcl
	@$(PNR_LOG_CHECK) $(FLOW_BUILD)/vt.log
	@$(STAGE) $(STAMPS)/vt_gds.stamp $(FLOW_BUILD)/vt_gds.log \
	  $(FLOW_BUILD)/vt/final.def flow/merge_gds.py -- \
	  $(KLAYOUT_PYTHON) flow/merge_gds.py --def $(FLOW_BUILD)/vt/final.def \
	  --platform $(FLOW_HOME)/platforms/asap7 --top $(TOP) --macros $(MACROS) --out $(FLOW_BUILD)/vt/$(TOP).gds

# HAND-OFF VIEWS
# The abstract, netlists and parasitics come from one session. Each timing model is written in a
# session of its own, one mode and one corner, with its stand-alone constraints beside it. They
# come from the layout that ships (SHIP_BUILD, made by SHIP_STAGE), which is only read, and are
# written under VIEWS_BUILD.
VIEWS_BUILD ?= $(SHIP_BUILD)/views
VIEW_CORNERS := slow typ fast
VIEWS_ENV = env FLOW_HOME=$(FLOW_HOME) FLOW_BUILD=$(SHIP_BUILD) FLOW_THREADS=$(THREADS) FLOW_VIEWS=$(VIEWS_BUILD)
VIEWS_INPUTS = $(SHIP_BUILD)/final.odb $(SHIP_BUILD)/final.spef $(ROUTE_TCL) flow/views.tcl

views: $(SHIP_STAGE)
	@$(STAGE) $(VIEWS_BUILD)/stamps/abstract.stamp $(VIEWS_BUILD)/logs/abstract.log $(VIEWS_INPUTS) -- \
	  $(VIEWS_ENV) FLOW_VIEW=abstract $(PNR) flow/views.tcl
	@$(PNR_LOG_CHECK) $(VIEWS_BUILD)/logs/abstract.log
	@for mode in $(SIGNOFF_MODES); do for corner in $(VIEW_CORNERS); do \
	  $(STAGE) $(VIEWS_BUILD)/stamps/$${mode}_$$corner.stamp $(VIEWS_BUILD)/logs/$${mode}_$$corner.log $(VIEWS_INPUTS) \
	    constraints/$$mode.sdc -- \
	    $(VIEWS_ENV) FLOW_VIEW=timing FLOW_MODE=$$mode FLOW_CORNER=$$corner $(PNR) flow/views.tcl || exit 1; \
	  $(PNR_LOG_CHECK) $(VIEWS_BUILD)/logs/$${mode}_$$corner.log || exit 1; \
	done; done
	@cp $(SHIP_BUILD)/$(TOP).gds $(VIEWS_BUILD)/$(TOP).gds

# PICTURE OF THE LAYOUT THAT SHIPS
ship-image: $(SHIP_STAGE)
	@$(STAGE) $(SHIP_BUILD)/stamps/image.stamp $(SHIP_BUILD)/image.log \
	  $(SHIP_BUILD)/final.def flow/final_image.tcl -- \
	  env QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) FLOW_IMAGE_DEF=$(SHIP_BUILD)/final.def \
	  FLOW_IMAGE=$(SHIP_BUILD)/final_image.png FLOW_IMAGE_WIDTH=$(IMAGE_WIDTH) $(IMAGE) flow/final_image.tcl
	convert $(SHIP_BUILD)/final_image.png -colors 64 PNG8:$(IMAGE_OUT)

.PHONY: ship-image
