# HAND-OFF VIEW CHECKS
VIEWS_CHECKS ?= $(VIEWS_BUILD)/checks
VIEWS_TOOLS = --flow-home $(FLOW_HOME) --pnr "$(PNR)" --log-check $(PNR_LOG_CHECK) --threads $(THREADS)
VIEWS_CHECK_STEPS := check-abstract check-liberty check-corner-order check-standin check-abstract-bad check-liberty-bad \
  check-corner-order-bad check-standin-bad check-abstract-2v1 check-abstract-2v1-bad

.PHONY: views-checks $(VIEWS_CHECK_STEPS)

# Each check runs even after an earlier one failed, and the last line counts them.
views-checks: views
	@passed=0; failed=0; for step in $(VIEWS_CHECK_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); echo "views-checks: $$step passed"; \
	  else failed=$$((failed + 1)); echo "views-checks: $$step FAILED"; fi; \
	done; echo "$$passed passed, $$failed failed"; test $$failed -eq 0

# ABSTRACT AGAINST THE DEF AND THE GDS
check-abstract: views
	python3 scripts/check_abstract.py --lef $(VIEWS_BUILD)/$(TOP).lef --def $(SHIP_BUILD)/final.def \
	  --gds $(VIEWS_BUILD)/$(TOP).gds --platform $(FLOW_HOME)/platforms/asap7

check-abstract-bad: views
	tests/views/abstract_bad.sh $(VIEWS_BUILD)/$(TOP).lef $(SHIP_BUILD)/final.def $(VIEWS_BUILD)/$(TOP).gds \
	  $(FLOW_HOME)/platforms/asap7 $(VIEWS_CHECKS)/abstract_bad

# TIMING MODELS AGAINST FLAT TIMING
check-liberty: views
	python3 scripts/check_liberty.py --views $(VIEWS_BUILD) --flow-build $(SHIP_BUILD) $(VIEWS_TOOLS) \
	  --out $(VIEWS_CHECKS)/liberty

check-liberty-bad: views
	tests/views/liberty_bad.sh $(VIEWS_BUILD) $(SHIP_BUILD) $(FLOW_HOME) "$(PNR)" $(PNR_LOG_CHECK) \
	  $(VIEWS_CHECKS)/liberty_bad

# CORNER ORDER OF THE TIMING MODELS
# Every delay, insertion and minimum period of each mode's models in the order fast < typ < slow,
# which a model written with several corners loaded breaks.
check-corner-order: views
	python3 scripts/check_corner_order.py --views $(VIEWS_BUILD)

check-corner-order-bad: views
	tests/views/corner_order_bad.sh $(VIEWS_BUILD) $(SHIP_BUILD) $(FLOW_HOME) "$(PNR)" $(VIEWS_CHECKS)/corner_order_bad

# TOP-LEVEL STAND-IN
check-standin: views
	python3 scripts/check_standin.py --views $(VIEWS_BUILD) $(VIEWS_TOOLS) --out $(VIEWS_CHECKS)/standin

check-standin-bad: views
	tests/views/standin_bad.sh $(VIEWS_BUILD) $(FLOW_HOME) "$(PNR)" $(PNR_LOG_CHECK) $(VIEWS_CHECKS)/standin_bad

# ABSTRACT OF RELEASE 2.1
# The layout drops into release 2.1's place, so its abstract must be byte-identical to 2.1's, whose
# SHA-256 is on record, apart from SLVT implant obstructions over the whole die, which 2.1 did not
# have. The bad input is that abstract with one pin moved by one grid step.
.PHONY: check-abstract-2v1 check-abstract-2v1-bad

check-abstract-2v1: views
	tests/abstract/compare.sh tests/abstract/release_2v1.sha256 $(VIEWS_BUILD)/$(TOP).lef

check-abstract-2v1-bad: views
	@mkdir -p $(VIEWS_CHECKS)/abstract_2v1_bad
	python3 tests/abstract/move_pin.py $(VIEWS_BUILD)/$(TOP).lef $(VIEWS_CHECKS)/abstract_2v1_bad/$(TOP).lef
	@if tests/abstract/compare.sh tests/abstract/release_2v1.sha256 $(VIEWS_CHECKS)/abstract_2v1_bad/$(TOP).lef; then \
	  echo "check-abstract-2v1-bad: an abstract with a moved pin was accepted"; exit 1; \
	else echo "check-abstract-2v1-bad: an abstract with a moved pin was refused, as it must be"; fi
