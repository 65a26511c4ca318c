# OWN CHECKS
CHECKS_BUILD ?= $(BUILD)/checks
CHECKS_FLOW ?= $(or $(FLOW_BUILD),build/flow)
CHECK_DESIGN ?= design.json
CHECKS_ENV = env THREADS=$(THREADS) SIM_HOOK="$(SIM_HOOK)" CHECK_DESIGN=$(CHECK_DESIGN)

# The stitched netlist of the flow, and the layout whose delays the phase test takes. Until the
# routed database and its extracted parasitics exist, the placed layout gives an estimate. make
# signoff points the netlist checks at the layout that ships instead (CHECK_NETLIST_STAGE makes it).
CHECK_NETLIST ?= $(CHECKS_FLOW)/gp.v
CHECK_NETLIST_STAGE ?= gp
LATENCY_SDF ?=
PHASES_DEF ?= $(CHECKS_FLOW)/placed.def
PHASES_SPEF ?=
PHASES_LABEL = $(if $(PHASES_SPEF),routed,estimate)
PHASES_CLOCK_PATH = $(if $(PHASES_SPEF),,--clock-path)
LAYOUT_CHECKS = $(CHECKS_BUILD)/layout

.PHONY: checks check-latency check-xprop check-scan check-phases checks-layout checks-routed check-clocks check-vt \
  check-phases-routed check-scan-routed check-xprop-routed check-latency-routed check-floorplan-routed report-hold \
  report-paths capture-layout check-capture check-capture-bad

checks: check-latency check-xprop check-scan check-phases

# TRIGGER LATENCY
# The clocks run at the periods of the design description.
check-latency: $(CHECK_NETLIST_STAGE)
	$(CHECKS_ENV) python3 scripts/check_latency.py --netlist $(CHECK_NETLIST) $(if $(LATENCY_SDF),--sdf $(LATENCY_SDF)) \
	  --out $(CHECKS_BUILD)/latency

# The latency check must fail on the RTL at Rate A and Rate B with a core period of 4 ns, too slow
# for their pairs, and the testbench must refuse to run without its periods.
LATENCY_BAD_CORE := 4.0

.PHONY: check-latency-bad
check-latency-bad:
	$(CHECKS_ENV) tests/latency/run_bad.sh $(LATENCY_BAD_CORE) $(CHECKS_BUILD)/latency_bad

# FOUR-STATE RESET
# The clocks run at the periods of the design description.
check-xprop: $(CHECK_NETLIST_STAGE)
	$(CHECKS_ENV) python3 scripts/check_xprop.py --netlist $(CHECK_NETLIST) --out $(CHECKS_BUILD)/xprop

# SCAN SHIFT
# Both the stitched netlist and the netlist after placement repair are shifted.
check-scan: gp checks-layout
	$(CHECKS_ENV) python3 scripts/check_scan.py --netlist $(CHECK_NETLIST) --netlist $(LAYOUT_CHECKS)/unipro_lce.v \
	  --out $(CHECKS_BUILD)/scan

# The scan check must fail on the layout netlist, spare flops included, with one scan flop taken
# off its chain, and name that flop.
.PHONY: check-scan-bad
check-scan-bad: checks-layout
	$(CHECKS_ENV) tests/scan/run_bad.sh $(LAYOUT_CHECKS)/unipro_lce.v $(CHECKS_BUILD)/scan_bad

# CLOCK-SWITCH PHASES
# The clocks run at the periods of the design description.
check-phases: checks-layout
	$(CHECKS_ENV) python3 scripts/check_phases.py --netlist $(LAYOUT_CHECKS)/unipro_lce.v \
	  --sdf $(LAYOUT_CHECKS)/unipro_lce.sdf $(PHASES_CLOCK_PATH) --label $(PHASES_LABEL) --out $(CHECKS_BUILD)/phases

# LAYOUT NETLIST AND DELAYS
checks-layout: place
	@$(STAGE) $(LAYOUT_CHECKS)/layout.stamp $(LAYOUT_CHECKS)/layout.log \
	  $(PHASES_DEF) $(PHASES_SPEF) tests/phases/write_sdf.tcl flow/read_design.tcl flow/settings.tcl flow/vt.tcl constraints/func_hs.sdc -- \
	  env FLOW_HOME=$(FLOW_HOME) FLOW_BUILD=$(CHECKS_FLOW) FLOW_THREADS=$(THREADS) PHASES_DEF=$(PHASES_DEF) \
	  PHASES_SPEF="$(PHASES_SPEF)" PHASES_NETLIST=$(LAYOUT_CHECKS)/unipro_lce.v PHASES_SDF=$(LAYOUT_CHECKS)/unipro_lce.sdf \
	  $(PNR) tests/phases/write_sdf.tcl

# ROUTED LAYOUT
# The layout that ships and that sign-off judges (SHIP_BUILD, made by SHIP_STAGE), with the
# parasitics extracted beside it.
ROUTED_DEF ?= $(SHIP_BUILD)/final.def
ROUTED_SPEF ?= $(ROUTED_DEF:.def=.spef)
ROUTED_STAGE ?= $(SHIP_STAGE)
ROUTED_CHECKS = $(CHECKS_BUILD)/routed

checks-routed: check-clocks check-vt check-phases-routed check-scan-routed check-xprop-routed

# TRIGGER LATENCY AND FLOOR PLAN OF THE LAYOUT THAT SHIPS
check-latency-routed: $(ROUTED_STAGE)
	$(MAKE) --no-print-directory check-latency CHECK_NETLIST=$(ROUTED_DEF:.def=.v) CHECK_NETLIST_STAGE=$(ROUTED_STAGE)

check-floorplan-routed: $(ROUTED_STAGE)
	python3 scripts/check_floorplan.py --def $(ROUTED_DEF) --floorplan-def $(SHIP_FLOORPLAN) \
	  --settings flow/settings.tcl --lef-dir $(FLOW_HOME)/platforms/asap7/lef

# SCAN SHIFT AND FOUR-STATE RESET ON THE ROUTED NETLIST
# The chains are reordered once the clock trees exist, so the routed netlist is shifted as well.
check-scan-routed: $(ROUTED_STAGE)
	$(CHECKS_ENV) python3 scripts/check_scan.py --netlist $(ROUTED_DEF:.def=.v) --out $(ROUTED_CHECKS)/scan

check-xprop-routed: $(ROUTED_STAGE)
	$(CHECKS_ENV) python3 scripts/check_xprop.py --netlist $(ROUTED_DEF:.def=.v) --out $(ROUTED_CHECKS)/xprop

# CLOCK-SWITCH PHASES ON THE ROUTED LAYOUT
# The same test with the extracted parasitics, at the slow, typical and fast corners in turn. The
# delays are computed on the built clock trees: with ideal clocks every cell of the clock path
# would be timed from an ideal edge, which hid a 1 ps shortfall of the up switch at SS.
PHASE_CORNERS := SS TT FF
PHASES_ROUTED_SDC := constraints/func_hs.sdc tests/phases/propagated.sdc

# The routed layout's netlist and delays at one corner (shell variables corner and dir)
PHASES_ROUTED_LAYOUT = $(STAGE) $$dir/layout.stamp $$dir/layout.log \
  $(ROUTED_DEF) $(ROUTED_SPEF) tests/phases/write_sdf.tcl flow/read_design.tcl flow/settings.tcl flow/vt.tcl $(PHASES_ROUTED_SDC) -- \
  env FLOW_HOME=$(FLOW_HOME) FLOW_BUILD=$(CHECKS_FLOW) FLOW_THREADS=$(THREADS) FLOW_LIB_CORNER=$$corner \
  PHASES_DEF=$(ROUTED_DEF) PHASES_SPEF=$(ROUTED_SPEF) PHASES_NETLIST=$$dir/unipro_lce.v \
  PHASES_SDF=$$dir/unipro_lce.sdf PHASES_SDC="$(PHASES_ROUTED_SDC)" $(PNR) tests/phases/write_sdf.tcl

check-phases-routed: $(ROUTED_STAGE)
	@failed=0; for corner in $(PHASE_CORNERS); do \
	  dir=$(ROUTED_CHECKS)/phases_layout_$$corner; \
	  $(PHASES_ROUTED_LAYOUT) || { failed=1; continue; }; \
	  $(CHECKS_ENV) python3 scripts/check_phases.py --netlist $$dir/unipro_lce.v --sdf $$dir/unipro_lce.sdf \
	    --label routed_$$corner --out $(ROUTED_CHECKS)/phases || failed=1; \
	done; test $$failed -eq 0

# The test must fail on the typical delays with a core period of 0.84 ns, since ls_clk then has
# phases of 1.68 ns, and on those phases alone.
PHASES_BAD_CORE := 0.84

check-phases-bad: $(ROUTED_STAGE)
	@corner=TT; dir=$(ROUTED_CHECKS)/phases_layout_$$corner; \
	$(PHASES_ROUTED_LAYOUT) && \
	$(CHECKS_ENV) tests/phases/run_bad.sh $$dir/unipro_lce.v $$dir/unipro_lce.sdf $(PHASES_BAD_CORE) \
	  $(ROUTED_CHECKS)/phases_bad

.PHONY: check-phases-bad

# SCAN CAPTURE ON THE ROUTED LAYOUT
# Written as for the phase test, but timed in test mode with scan_en free and the clocks propagated,
# so the delays differ from the phase test's and get stages of their own. The slow corner gives
# the late delays and the fast corner the early ones.
CAPTURE_SDC := constraints/scan_capture.sdc constraints/scan_ports.sdc tests/phases/propagated.sdc
CAPTURE_PATTERNS ?= 4
CAPTURE_LAYOUT = $(ROUTED_CHECKS)/capture_layout

capture-layout: $(ROUTED_STAGE)
	@for corner in SS FF; do \
	  dir=$(CAPTURE_LAYOUT)_$$corner; \
	  $(STAGE) $$dir/layout.stamp $$dir/layout.log \
	    $(ROUTED_DEF) $(ROUTED_SPEF) tests/phases/write_sdf.tcl flow/read_design.tcl flow/settings.tcl flow/vt.tcl $(CAPTURE_SDC) -- \
	    env FLOW_HOME=$(FLOW_HOME) FLOW_BUILD=$(CHECKS_FLOW) FLOW_THREADS=$(THREADS) FLOW_LIB_CORNER=$$corner \
	    PHASES_DEF=$(ROUTED_DEF) PHASES_SPEF=$(ROUTED_SPEF) PHASES_NETLIST=$$dir/unipro_lce.v \
	    PHASES_SDF=$$dir/unipro_lce.sdf PHASES_SDC="$(CAPTURE_SDC)" $(PNR) tests/phases/write_sdf.tcl || exit 1; \
	done

check-capture: $(ROUTED_STAGE) capture-layout
	$(CHECKS_ENV) python3 scripts/check_capture.py --netlist $(ROUTED_DEF:.def=.v) \
	  --run SS=max:$(CAPTURE_LAYOUT)_SS/unipro_lce.sdf --run FF=min:$(CAPTURE_LAYOUT)_FF/unipro_lce.sdf \
	  --patterns $(CAPTURE_PATTERNS) --out $(ROUTED_CHECKS)/capture

# The capture check must fail on fast-corner delays with one capture flop's clock made later than
# its hold slack, and name that flop.
check-capture-bad: $(ROUTED_STAGE) capture-layout
	$(CHECKS_ENV) FLOW_HOME=$(FLOW_HOME) FLOW_BUILD=$(CHECKS_FLOW) PNR="$(PNR)" tests/capture/run_bad.sh \
	  $(ROUTED_DEF:.def=.odb) $(ROUTED_SPEF) $(ROUTED_DEF:.def=.v) $(CAPTURE_LAYOUT)_FF/unipro_lce.sdf \
	  $(CAPTURE_PATTERNS) $(ROUTED_CHECKS)/capture_bad

# CLOCK SKEW AND INSERTION
check-clocks: $(ROUTED_STAGE)
	python3 scripts/check_clocks.py --def $(ROUTED_DEF) --spef $(ROUTED_SPEF) --pnr "$(PNR)" \
	  --flow-home $(FLOW_HOME) --threads $(THREADS) --out $(ROUTED_CHECKS)/clocks

# THRESHOLD VOLTAGE SHARES
check-vt: $(ROUTED_STAGE)
	python3 scripts/check_vt.py --def $(ROUTED_DEF)

# HOLD BUFFERS BY CLASS
# A report, not a check: the hold buffers of the routed layout by the kind of path they delay.
report-hold: $(ROUTED_STAGE)
	@mkdir -p $(ROUTED_CHECKS)
	env FLOW_HOME=$(FLOW_HOME) FLOW_BUILD=$(CHECKS_FLOW) FLOW_THREADS=$(THREADS) \
	  FLOW_HOLD_ODB=$(ROUTED_DEF:.def=.odb) $(PNR) flow/hold_classes.tcl > $(ROUTED_CHECKS)/hold_classes.log
	@grep '^HOLD' $(ROUTED_CHECKS)/hold_classes.log

# WORST PATHS
# The five worst setup and hold paths of each mode, from the last full sign-off run.
report-paths:
	python3 scripts/worst_paths.py $(BUILD)/signoff/unipro_lce/timing
