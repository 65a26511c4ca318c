SHELL := /bin/bash
.DEFAULT_GOAL := help

BUILD ?= build
SIGNOFF_CONFIG := signoff/unipro_lce.toml
THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow

# The layout that ships: the flow's, after the ECO stage on its routed database and the leakage
# recovery, with the flow's floorplan. SHIP_BUILD=build/flow/eco SHIP_STAGE=eco-repair judges the
# layout before the recovery.
SHIP_BUILD ?= $(BUILD)/flow/vt
SHIP_STAGE ?= vt-recover
SHIP_FLOORPLAN ?= $(BUILD)/flow/floorplan.def

RTL_FILES = rtl/lce_pkg.sv $(filter-out rtl/lce_pkg.sv,$(sort $(wildcard rtl/*.sv)))

help:
	@echo "make lint          Verilator lint of the RTL"
	@echo "make cases         regenerate tests/cases from the reference model"
	@echo "make cases-bad     the case generator refusing a misplaced back-pressure episode"
	@echo "make backpressure  trace_ready low episodes with one AFC for 16 frames, frames kept and packets lost"
	@echo "make bench         sign-off groups lock, design and bench"
	@echo "make mutants       the bench against mutants"
	@echo "make model         Murphi protocol models (outside CI)"
	@echo "make place         the flow through detailed placement"
	@echo "make finish        the routed layout, its GDS and picture"
	@echo "make eco-repair    the ECO stage on the routed layout"
	@echo "make vt-recover    the leakage recovery on that layout, the layout that ships"
	@echo "make ci            what CI runs"
	@echo "make signoff       every level from a clean checkout, then the sign-off command"
	@echo "make record        the sign-off command with its figures written to runs/signoff.csv"
	@echo "make release       the sign-off command's release bars on that layout"

# RTL
# Kit cells that the RTL instantiates (clock gates, test muxes) come from the kit's own models.
KIT_MODELS := $(addprefix -v $(FLOW_HOME)/platforms/asap7/verilog/stdcell/,asap7sc7p5t_SEQ_RVT_TT_220101.v \
  asap7sc7p5t_SIMPLE_RVT_TT_201020.v asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v)

lint:
	verilator --lint-only -Wall -Wno-fatal -Wno-SPECIFYIGN -Wno-TIMESCALEMOD -Irtl --top-module unipro_lce \
	  $(RTL_FILES) sim/*.sv $(KIT_MODELS) 2>&1 | grep -v -e '/stdcell/' | tee $(BUILD)/lint.log
	@! grep -q '%Error' $(BUILD)/lint.log

# REFERENCE MODEL AND CASES
cases:
	python3 model/gen_cases.py --out tests/cases

# The generator must refuse the directed case with a back-pressure episode moved out of its window.
cases-bad:
	tests/cases_bad/run.sh $(BUILD)/cases_bad

.PHONY: cases-bad

# BACK-PRESSURE SWEEP
# Each episode runs in a case of its own with the directed case's back-pressure traffic. The generator
# refuses an episode whose frame buffer admission it cannot predict, and the sweep then fails: at
# 1.0 ns that is every episode from 400 cycles on, at 0.8695 ns from 600 on.
BP_PERIOD ?= 0.8695
BP_EPISODES ?= 10 40 250 400

backpressure:
	env SIM_HOOK="$(SIM_HOOK)" python3 scripts/backpressure_sweep.py --core-period-ns $(BP_PERIOD) --jobs $(THREADS) \
	  --out $(BUILD)/backpressure/$(BP_PERIOD) $(BP_EPISODES)

.PHONY: backpressure

model-selftest:
	python3 -m model.selftest

# PROTOCOL MODELS
model:
	$(MAKE) -C murphi model

# SIGN-OFF GROUPS
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out $(BUILD)/signoff/mutants

-include tools/tools.mk
-include flow/flow.mk
-include tests/checks.mk
-include tests/views.mk
-include tests/power.mk
-include flow/reports.mk

.PHONY: help lint cases model-selftest model bench mutants

# SIGN-OFF
# Every stage to the layout that ships and its hand-off views, then the own checks on that layout
# and the sign-off command, whose figures are compared with runs/signoff.csv. Each check runs even
# after an earlier one failed, and the last line counts them. The sign-off command counts as passed
# only on a SIGNOFF PASS verdict line, since SIGNOFF OPEN and PARTIAL also end with exit 0.
SIGNOFF_CHECKS := check-latency-routed checks-routed check-capture check-capture-bad check-floorplan-routed \
  views-checks cases-bad check-latency-bad check-phases-bad check-scan-bad check-floorplan-bad \
  check-power-window check-power-window-bad
SIGNOFF_LOG := $(BUILD)/signoff/unipro_lce.log

signoff: $(SHIP_STAGE) views
	@passed=0; failed=0; for step in $(SIGNOFF_CHECKS); do \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); echo "signoff: $$step passed"; \
	  else failed=$$((failed + 1)); echo "signoff: $$step FAILED"; fi; \
	done; \
	mkdir -p $(BUILD)/signoff; \
	signoff run $(SIGNOFF_CONFIG) --out $(BUILD)/signoff/unipro_lce 2>&1 | tee $(SIGNOFF_LOG); \
	if tail -n 1 $(SIGNOFF_LOG) | grep -q '^SIGNOFF PASS'; then \
	  passed=$$((passed + 1)); echo "signoff: sign-off command passed"; \
	else failed=$$((failed + 1)); echo "signoff: sign-off command FAILED (no SIGNOFF PASS verdict)"; fi; \
	$(MAKE) --no-print-directory report-paths report-hold report-capture report-clock-nets || failed=$$((failed + 1)); \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

# RECORD
# Only for a change that is meant to move the figures: the sign-off command on the layout that
# make signoff built, with its figures written to runs/signoff.csv for a commit of their own.
record:
	@mkdir -p $(BUILD)/signoff
	signoff run $(SIGNOFF_CONFIG) --record --out $(BUILD)/signoff/record 2>&1 | tee $(BUILD)/signoff/record.log
	@tail -n 1 $(BUILD)/signoff/record.log | grep -q '^SIGNOFF PASS' || { echo "record: no SIGNOFF PASS verdict"; exit 1; }

# RELEASE
# The release bars on the layout that make signoff built: nothing may be open.
release:
	@mkdir -p $(BUILD)/signoff
	signoff run $(SIGNOFF_CONFIG) --release --out $(BUILD)/signoff/release 2>&1 | tee $(BUILD)/signoff/release.log
	@tail -n 1 $(BUILD)/signoff/release.log | grep -q '^SIGNOFF PASS' || { echo "release: no SIGNOFF PASS verdict"; exit 1; }

.PHONY: signoff record release

# CONTINUOUS INTEGRATION
# Each step runs even after an earlier one failed, and the last line counts them.
CI_STEPS := ci-model ci-lint ci-signoff ci-flow ci-floorplan-bad

ci:
	@passed=0; failed=0; for step in $(CI_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); echo "ci: $$step passed"; \
	  else failed=$$((failed + 1)); echo "ci: $$step FAILED"; fi; \
	done; echo "$$passed passed, $$failed failed"; test $$failed -eq 0

ci-model:
	python3 -m model.selftest
	$(MAKE) --no-print-directory cases-bad

ci-lint:
	$(MAKE) --no-print-directory lint

ci-signoff:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci

ci-flow:
	$(MAKE) --no-print-directory flow-ci

ci-floorplan-bad: check-floorplan-bad

.PHONY: ci $(CI_STEPS)
