# SCAN CAPTURE AGAINST SCAN SHIFT
# A report, not a check: the layout that ships timed in scan_shift and scan_capture at the slow and
# fast corners, one session each. Each session writes the D paths between the clock trees, the worst
# slack at every D pin and the scan_en net with its slack at the enable pins. The two modes' D-pin
# slacks are then compared at each corner. A missing session output or a D pin in one mode only
# stops the report.
CAPTURE_REPORT ?= $(BUILD)/capture_report
CAPTURE_DEF ?= $(SHIP_BUILD)/final.def
CAPTURE_SPEF ?= $(CAPTURE_DEF:.def=.spef)
CAPTURE_MODES := scan_shift scan_capture
CAPTURE_CORNERS := SS FF
# Slack differences up to this many ps are taken as rounding.
CAPTURE_TOLERANCE_PS := 0.01

.PHONY: report-capture

report-capture: $(SHIP_STAGE)
	@mkdir -p $(CAPTURE_REPORT)
	@for corner in $(CAPTURE_CORNERS); do for mode in $(CAPTURE_MODES); do \
	  name=$(CAPTURE_REPORT)/$${mode}_$$corner; \
	  env FLOW_HOME=$(FLOW_HOME) FLOW_BUILD=$(CAPTURE_REPORT) FLOW_THREADS=$(THREADS) FLOW_LIB_CORNER=$$corner \
	    REPORT_MODE=$$mode REPORT_DEF=$(CAPTURE_DEF) REPORT_SPEF=$(CAPTURE_SPEF) REPORT_OUT=$$name \
	    $(PNR) flow/capture_report.tcl > $$name.log 2>&1 || { tail -n 20 $$name.log; exit 1; }; \
	  $(PNR_LOG_CHECK) $$name.log || exit 1; \
	  grep -q '^SCANEN .* | buffers ' $$name.log || { echo "report-capture: $$name.log is incomplete"; exit 1; }; \
	  grep -E '^(ANNOTATION|DPINS|SCANEN .*(buffers .* in|SE [|]))' $$name.log; \
	  grep -E '^CROSS .* ends' $$name.log | awk -F' [|] ' '{ split($$2, pair, " > "); if (pair[1] != pair[2]) print }'; \
	done; done
	@for corner in $(CAPTURE_CORNERS); do \
	  awk -F'\t' -v corner=$$corner -v tolerance=$(CAPTURE_TOLERANCE_PS) ' \
	    FNR == 1 { file++; next } \
	    file == 1 { shift_setup[$$1] = $$2; shift_hold[$$1] = $$3; next } \
	    { pins++; \
	      if (!($$1 in shift_setup)) { print "report-capture: " $$1 " is in scan_capture only"; bad = 1; next } \
	      seen[$$1] = 1; \
	      for (check = 0; check < 2; check++) { \
	        before = check ? shift_hold[$$1] : shift_setup[$$1]; after = $$(2 + check); \
	        if (before == "none" || after == "none") { if (before != after) { differ[check]++ } else { untimed[check]++ } continue } \
	        delta = after - before; size = delta < 0 ? -delta : delta; \
	        if (size > tolerance) { differ[check]++; print "COMPARE " corner " " (check ? "hold" : "setup") " " $$1 ": scan_shift " before ", scan_capture " after } \
	        if (size > largest[check]) largest[check] = size } } \
	    END { for (pin in shift_setup) if (!(pin in seen)) { print "report-capture: " pin " is in scan_shift only"; bad = 1 } \
	      if (!pins) { print "report-capture: no D pins read"; bad = 1 } \
	      for (check = 0; check < 2; check++) \
	        printf "COMPARE %s %s | %d D pins | untimed in both %d | differ %d | largest difference %.3f ps\n", \
	          corner, check ? "hold" : "setup", pins, untimed[check], differ[check] + 0, largest[check]; \
	      exit bad }' \
	    $(CAPTURE_REPORT)/scan_shift_$$corner.d_slack.tsv $(CAPTURE_REPORT)/scan_capture_$$corner.d_slack.tsv \
	    || exit 1; \
	done

# CLOCK NETS BETWEEN TWO LAYOUTS
# A report, not a check: the clock nets whose wiring or connections differ between an earlier
# layout and the one that ships, and the arrival change at their sinks in func_hs. The DEFs are
# compared first, then each layout is timed at the slow and fast corners, one session each, with
# the SPEF beside its DEF. A net or sink missing in any session output stops the report.
CLOCK_NETS_REPORT ?= $(BUILD)/clock_nets_report
CLOCK_NETS_BEFORE ?= $(BUILD)/flow/eco/final.def
CLOCK_NETS_AFTER ?= $(SHIP_BUILD)/final.def
CLOCK_NETS_CORNERS := SS FF
CLOCK_NETS_LIBERTY := $(FLOW_HOME)/platforms/asap7/lib/NLDM

.PHONY: report-clock-nets

report-clock-nets: $(SHIP_STAGE)
	@mkdir -p $(CLOCK_NETS_REPORT)
	@python3 scripts/clock_nets.py nets --before $(CLOCK_NETS_BEFORE) --after $(CLOCK_NETS_AFTER) \
	  --sdc constraints/func_hs.sdc --liberty "$(CLOCK_NETS_LIBERTY)/asap7sc7p5t_*VT_SS_nldm_2*.lib*" \
	  "$(CLOCK_NETS_LIBERTY)/fakeram*.lib" --out $(CLOCK_NETS_REPORT)/nets.tsv
	@for layout in before after; do for corner in $(CLOCK_NETS_CORNERS); do \
	  def=$$([ $$layout = before ] && echo $(CLOCK_NETS_BEFORE) || echo $(CLOCK_NETS_AFTER)); \
	  name=$(CLOCK_NETS_REPORT)/$${layout}_$$corner; \
	  env FLOW_HOME=$(FLOW_HOME) FLOW_BUILD=$(CLOCK_NETS_REPORT) FLOW_THREADS=$(THREADS) FLOW_LIB_CORNER=$$corner \
	    REPORT_LAYOUT=$$layout REPORT_DEF=$$def REPORT_SPEF=$${def%.def}.spef REPORT_NETS=$(CLOCK_NETS_REPORT)/nets.tsv \
	    $(PNR) flow/clock_nets_report.tcl > $$name.log 2>&1 || { tail -n 20 $$name.log; exit 1; }; \
	  $(PNR_LOG_CHECK) $$name.log || exit 1; \
	done; done
	@python3 scripts/clock_nets.py join --nets $(CLOCK_NETS_REPORT)/nets.tsv --report $(CLOCK_NETS_REPORT)

# SETUP BY PATH CLASS
# A report, not a check: the failing and near setup ends of the functional modes at the slow corner,
# by class of logic, and the worst path of each trace and trigger port. By default the placed
# layout with ideal clocks. CLASS_ODB, CLASS_SPEF and CLASS_PROPAGATED=1 take a routed one.
CLASS_ODB ?= $(FLOW_BUILD)/placed.odb
CLASS_SPEF ?=
CLASS_PROPAGATED ?= 0
CLASS_NEAR_PS ?= 30
CLASS_REPORT ?= $(FLOW_BUILD)/path_classes.log

.PHONY: report-classes

report-classes:
	env FLOW_HOME=$(FLOW_HOME) FLOW_BUILD=$(FLOW_BUILD) FLOW_THREADS=$(THREADS) FLOW_CORNER=slow \
	  FLOW_CLASS_ODB=$(CLASS_ODB) FLOW_CLASS_SPEF="$(CLASS_SPEF)" FLOW_CLASS_PROPAGATED=$(CLASS_PROPAGATED) \
	  FLOW_CLASS_NEAR_PS=$(CLASS_NEAR_PS) $(PNR) flow/path_classes.tcl > $(CLASS_REPORT) 2>&1 \
	  || { tail -n 20 $(CLASS_REPORT); exit 1; }
	@$(PNR_LOG_CHECK) $(CLASS_REPORT)
	@grep -E '^(CLASS|PORT) ' $(CLASS_REPORT)
