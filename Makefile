SHELL := /bin/bash
.DEFAULT_GOAL := help

BUILD ?= build
SIGNOFF_CONFIG := signoff/unipro_lce.toml
THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow

# The layout that ships, the make target that builds it and its floorplan. Release 1.2 is the
# scan enable ECO (ECO 02) of the release 1.1 layout, itself the functional ECO (ECO 01) of the
# 1.0 layout, whose floorplan both keep. SHIP_BUILD=build/eco SHIP_STAGE=eco judges the 1.1
# layout, and SHIP_BUILD=build/flow SHIP_STAGE=finish SHIP_FLOORPLAN=build/flow/floorplan.def the
# flow's own layout.
SHIP_BUILD ?= $(BUILD)/eco2
SHIP_STAGE ?= eco2
SHIP_FLOORPLAN ?= $(BUILD)/start/floorplan.def

RTL_FILES = rtl/lce_pkg.sv $(filter-out rtl/lce_pkg.sv,$(sort $(wildcard rtl/*.sv)))

help:
	@echo "make lint          Verilator lint of the RTL"
	@echo "make cases         regenerate tests/cases from the reference model"
	@echo "make bench         sign-off groups lock, design and bench"
	@echo "make mutants       the bench against mutants"
	@echo "make model         Murphi protocol models (outside CI)"
	@echo "make place         the flow through detailed placement"
	@echo "make start         the 1.0 layout, the start of the ECO, checked against its DEF hash"
	@echo "make eco           the release 1.1 ECO on the 1.0 layout"
	@echo "make eco2          the release 1.2 ECO (scan enable tree) on the 1.1 layout"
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

model-selftest:
	python3 -m model.selftest

# PROTOCOL MODELS
model:
	$(MAKE) -C murphi model

# PATCHED RTL
# rtl/ stays as the 1.0 layout was built from it. The release's RTL is a copy with the patches of
# eco/ applied, and its design description is that of 1.0 with the files taken from the copy.
ECO_RTL_DIR := $(BUILD)/eco_rtl
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_DESIGN := $(ECO_RTL_DIR)/design.json
ECO_RTL_FILES = $(addprefix $(ECO_RTL_DIR)/,$(RTL_LIST))
RTL_LIST = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# The copy is made in a folder of its own beside the target and synchronized into it by content, so
# that a run that reads the target meanwhile sees whole files, unchanged files keep their dates, and
# two make runs started together don't write into one copy.
eco-rtl:
	@mkdir -p $(ECO_RTL_DIR); \
	copy=$$(mktemp -d $(ECO_RTL_DIR).new.XXXXXX); \
	trap 'rm -rf "$$copy"' EXIT; \
	mkdir -p $$copy/rtl; \
	cp rtl/*.sv $$copy/rtl/; \
	for patch in $(ECO_PATCHES); do \
	  echo "eco-rtl: $$patch"; \
	  patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $$copy < $$patch || exit 1; \
	done; \
	test -z "$$(find $$copy -name '*.rej')" || { echo "eco-rtl: a patch left rejects"; exit 1; }; \
	python3 scripts/eco_design.py --design design.json --rtl-dir $(ECO_RTL_DIR) --copy $$copy \
	  --out $$copy/design.json || exit 1; \
	rsync -rc --delete $$copy/ $(ECO_RTL_DIR)/

eco-design: eco-rtl

.PHONY: eco-rtl eco-design

# SIGN-OFF GROUPS
# The sign-off configuration reads the patched RTL.
bench: eco-design
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench

mutants: eco-design
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out $(BUILD)/signoff/mutants

-include tools/tools.mk
-include flow/flow.mk
-include flow/eco.mk
-include tests/checks.mk
-include tests/views.mk
-include flow/reports.mk

.PHONY: help lint cases model-selftest model bench mutants

# SIGN-OFF
# Every stage to the layout that ships and its hand-off views, then the own checks on that layout
# and the sign-off command, whose figures are compared with runs/signoff.csv. Each check runs even
# after an earlier one failed, and the last line counts them. The sign-off command counts as passed
# only on a SIGNOFF PASS verdict line, since SIGNOFF OPEN and PARTIAL also end with exit 0.
SIGNOFF_CHECKS := check-latency-routed checks-routed check-capture check-capture-bad check-floorplan-routed \
  views-checks
SIGNOFF_LOG := $(BUILD)/signoff/unipro_lce.log

signoff: eco-design $(SHIP_STAGE) views
	@passed=0; failed=0; for step in $(SIGNOFF_CHECKS); do \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); echo "signoff: $$step passed"; \
	  else failed=$$((failed + 1)); echo "signoff: $$step FAILED"; fi; \
	done; \
	mkdir -p $(BUILD)/signoff; \
	signoff run $(SIGNOFF_CONFIG) --out $(BUILD)/signoff/unipro_lce 2>&1 | tee $(SIGNOFF_LOG); \
	if tail -n 1 $(SIGNOFF_LOG) | grep -q '^SIGNOFF PASS'; then \
	  passed=$$((passed + 1)); echo "signoff: sign-off command passed"; \
	else failed=$$((failed + 1)); echo "signoff: sign-off command FAILED (no SIGNOFF PASS verdict)"; fi; \
	$(MAKE) --no-print-directory report-paths report-hold report-capture || failed=$$((failed + 1)); \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

# RECORD
# Only for a change that is meant to move the figures: the sign-off command on the layout that
# make signoff built, with its figures written to runs/signoff.csv for a commit of their own.
record: eco-design
	@mkdir -p $(BUILD)/signoff
	signoff run $(SIGNOFF_CONFIG) --record --out $(BUILD)/signoff/record 2>&1 | tee $(BUILD)/signoff/record.log
	@tail -n 1 $(BUILD)/signoff/record.log | grep -q '^SIGNOFF PASS' || { echo "record: no SIGNOFF PASS verdict"; exit 1; }

# RELEASE
# The release bars on the layout that make signoff built: nothing may be open.
release: eco-design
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

ci-lint: eco-rtl
	$(MAKE) --no-print-directory lint RTL_FILES="$(ECO_RTL_FILES)"

ci-signoff: eco-design
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci

# The flow through placement runs on the patched RTL, the design of the release.
ci-flow: eco-rtl
	$(MAKE) --no-print-directory flow-ci FLOW_RTL="$(ECO_RTL_FILES)"

ci-floorplan-bad: check-floorplan-bad

.PHONY: ci $(CI_STEPS)
