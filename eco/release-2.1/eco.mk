# ECO 03
# Release 2.1 is the 2.0 layout, built unchanged from rtl/ and flow/, with the read-after-AFC fix
# made on its routed database. The RTL, reference model, case generator and bench case changes are
# the patches of eco/, applied to a copy.
ECO03_BUILD := $(BUILD)/eco03
ECO03_START := $(BUILD)/flow/eco
ECO03_SRC := $(ECO03_BUILD)/src
ECO03_PATCHES := $(sort $(wildcard eco/*.patch))
ECO03_DESIGN := $(ECO03_SRC)/design.json
ECO03_RTL_FILES = $(addprefix $(ECO03_SRC)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
ECO03_STAMPS := $(ECO03_BUILD)/stamps
ECO03_RECIPE ?= placed
ECO03_LAYERS ?= M2-M4
ECO03_ENV = env FLOW_HOME=$(FLOW_HOME) FLOW_BUILD=$(ECO03_BUILD) FLOW_THREADS=$(THREADS) FLOW_ECO_START=$(ECO03_START) \
  FLOW_ECO_RECIPE=$(ECO03_RECIPE) FLOW_ECO_LAYERS=$(ECO03_LAYERS)
ECO03_TCL := flow/settings.tcl flow/read_design.tcl flow/corners.tcl flow/vt.tcl $(SDC_ALL)

.PHONY: eco-design eco-start eco-resynth eco03 eco-splice-bad eco-cases-check

# PATCHED SOURCES
# The copy is made beside the folder and synchronized into it by content, so that a run that reads
# the folder meanwhile sees whole files and unchanged files keep their dates.
eco-design:
	@rm -rf $(ECO03_SRC).new
	@mkdir -p $(ECO03_SRC).new/tests $(ECO03_SRC)
	@cp -r rtl tb model $(ECO03_SRC).new/
	@cp -r tests/cases $(ECO03_SRC).new/tests/
	@for patch in $(ECO03_PATCHES); do \
	  echo "eco-design: $$patch"; \
	  patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO03_SRC).new < $$patch || exit 1; \
	done
	@test -z "$$(find $(ECO03_SRC).new -name '*.rej' -o -name '*.orig')" || { echo "eco-design: a patch left rejects"; exit 1; }
	@python3 eco/design.py --design design.json --copy $(ECO03_SRC).new --src $(ECO03_SRC) --out $(ECO03_SRC).new/design.json
	@rsync -rc --delete --exclude __pycache__ $(ECO03_SRC).new/ $(ECO03_SRC)/
	@rm -rf $(ECO03_SRC).new

# The patched case file must be what the patched generator writes.
eco-cases-check: eco-design
	@rm -rf $(ECO03_BUILD)/cases_check && mkdir -p $(ECO03_BUILD)/cases_check
	cd $(ECO03_SRC) && python3 model/gen_cases.py --out $(abspath $(ECO03_BUILD))/cases_check
	diff -r $(ECO03_SRC)/tests/cases $(ECO03_BUILD)/cases_check
	@echo "eco-cases-check: the patched cases are the patched generator's"

# START
# The 2.0 layout as the flow builds it. Its DEF must match the hash on record, or the ECO would
# land on another layout.
eco-start: eco-repair
	@expected=$$(cut -d' ' -f1 eco/start.sha256); actual=$$(sha256sum < $(ECO03_START)/final.def | cut -d' ' -f1); \
	if [ "$$expected" != "$$actual" ]; then \
	  echo "eco-start: $(ECO03_START)/final.def has SHA-256 $$actual, eco/start.sha256 holds $$expected"; exit 1; \
	fi; echo "eco-start: $(ECO03_START)/final.def matches eco/start.sha256"

# RESYNTHESIS
# The patched RTL's netlist, which the equivalence proof compares with the ECO netlist.
eco-resynth: eco-design
	$(MAKE) --no-print-directory synth FLOW_BUILD=$(ECO03_BUILD)/resynth FLOW_RTL="$(ECO03_RTL_FILES)"

# ECO STAGES
# The netlist change, the ECO nets routed alone in a scratch session, their wiring spliced into the
# patched DEF, and the final database, parasitics, reports and GDS from the spliced DEF.
eco03: eco-start eco-resynth
	@mkdir -p $(ECO03_BUILD)
	@$(STAGE) $(ECO03_STAMPS)/netlist.stamp $(ECO03_BUILD)/netlist.log \
	  $(ECO03_START)/final.odb $(ECO03_TCL) eco/netlist.tcl -- \
	  $(ECO03_ENV) $(PNR) eco/netlist.tcl
	@$(PNR_LOG_CHECK) $(ECO03_BUILD)/netlist.log
	@$(STAGE) $(ECO03_STAMPS)/route.stamp $(ECO03_BUILD)/route.log \
	  $(ECO03_BUILD)/netlist.def $(ECO03_BUILD)/eco_nets.txt $(ECO03_BUILD)/eco_branches.txt flow/settings.tcl \
	  eco/route.tcl -- \
	  $(ECO03_ENV) $(PNR) eco/route.tcl
	@$(PNR_LOG_CHECK) $(ECO03_BUILD)/route.log
	@$(STAGE) $(ECO03_STAMPS)/splice.stamp $(ECO03_BUILD)/splice.log \
	  $(ECO03_START)/final.def $(ECO03_BUILD)/netlist.def $(ECO03_BUILD)/scratch.def $(ECO03_BUILD)/eco_nets.txt \
	  $(ECO03_BUILD)/branches.txt eco/splice.py -- \
	  python3 eco/splice.py --start $(ECO03_START)/final.def --patched $(ECO03_BUILD)/netlist.def \
	  --scratch $(ECO03_BUILD)/scratch.def --nets $(ECO03_BUILD)/eco_nets.txt --out $(ECO03_BUILD)/final.def \
	  --report $(ECO03_BUILD)/splice.txt --branches $(ECO03_BUILD)/branches.txt \
	  $(if $(filter placed,$(ECO03_RECIPE)),--placed eco03_)
	@cat $(ECO03_BUILD)/splice.log
	@$(STAGE) $(ECO03_STAMPS)/finish.stamp $(ECO03_BUILD)/finish.log \
	  $(ECO03_BUILD)/final.def $(ECO03_BUILD)/eco_nets.txt $(ECO03_TCL) eco/finish.tcl -- \
	  $(ECO03_ENV) $(PNR) eco/finish.tcl
	@$(PNR_LOG_CHECK) $(ECO03_BUILD)/finish.log
	@$(STAGE) $(ECO03_STAMPS)/gds.stamp $(ECO03_BUILD)/gds.log \
	  $(ECO03_BUILD)/final.def flow/merge_gds.py -- \
	  $(KLAYOUT_PYTHON) flow/merge_gds.py --def $(ECO03_BUILD)/final.def \
	  --platform $(FLOW_HOME)/platforms/asap7 --top $(TOP) --macros $(MACROS) --out $(ECO03_BUILD)/$(TOP).gds
	@grep -E '^ECO (dn|up): |^ECO spare|^ECO   placed' $(ECO03_BUILD)/netlist.log

# The splice must stop when a net other than the ECO nets comes out of the scratch session rerouted:
# here the clock leaf net of the down direction's write-buffer valid flag.
ECO03_REROUTE_PIN := u_dec_dn.wb_valid[0]$$_SDFFE_PP0P_/CLK

eco-splice-bad: eco03
	@rm -rf $(ECO03_BUILD)/splice_bad && mkdir -p $(ECO03_BUILD)/splice_bad
	@cp $(ECO03_BUILD)/netlist.def $(ECO03_BUILD)/eco_nets.txt $(ECO03_BUILD)/eco_branches.txt $(ECO03_BUILD)/splice_bad/
	@env FLOW_HOME=$(FLOW_HOME) FLOW_BUILD=$(ECO03_BUILD)/splice_bad FLOW_THREADS=$(THREADS) \
	  FLOW_ECO_LAYERS=$(ECO03_LAYERS) FLOW_ECO_REROUTE_PIN='$(ECO03_REROUTE_PIN)' \
	  $(PNR) eco/route.tcl > $(ECO03_BUILD)/splice_bad/route.log 2>&1 || { tail -n 20 $(ECO03_BUILD)/splice_bad/route.log; exit 1; }
	@net=$$(sed -n 's/^ECO rerouting \([^ ]*\) as well.*/\1/p' $(ECO03_BUILD)/splice_bad/route.log); \
	test -n "$$net" || { echo "eco-splice-bad: the scratch session rerouted no extra net"; exit 1; }; \
	if python3 eco/splice.py --start $(ECO03_START)/final.def --patched $(ECO03_BUILD)/netlist.def \
	  --scratch $(ECO03_BUILD)/splice_bad/scratch.def --nets $(ECO03_BUILD)/eco_nets.txt \
	  --out $(ECO03_BUILD)/splice_bad/final.def --report $(ECO03_BUILD)/splice_bad/splice.txt \
	  --branches $(ECO03_BUILD)/splice_bad/branches.txt $(if $(filter placed,$(ECO03_RECIPE)),--placed eco03_) > $(ECO03_BUILD)/splice_bad/splice.log 2>&1; then \
	  echo "eco-splice-bad: the splice took the rerouted net $$net"; exit 1; fi; \
	grep -q "net $$net was routed in the scratch session but is not an ECO net" $(ECO03_BUILD)/splice_bad/splice.log || \
	  { cat $(ECO03_BUILD)/splice_bad/splice.log; echo "eco-splice-bad: the splice stopped for another reason"; exit 1; }; \
	test ! -e $(ECO03_BUILD)/splice_bad/final.def || { echo "eco-splice-bad: a DEF was written"; exit 1; }; \
	cat $(ECO03_BUILD)/splice_bad/splice.log; echo "eco-splice-bad: the splice stopped on $$net"

# FROZEN TABLE
# The sign-off configuration's [frozen] table, generated from the splice report of the last run.
eco-frozen: eco03
	python3 eco/frozen.py --splice $(ECO03_BUILD)/splice.txt --start $(ECO03_START)/final.def --out eco/frozen.toml

.PHONY: eco-frozen

# BENCH CASE ON RELEASE 2.0
eco-bench-2v0: eco-design
	eco/bench_2v0.sh $(ECO03_SRC) $(ECO03_BUILD)/bench_2v0

.PHONY: eco-bench-2v0
