# PORTS AGAINST RELEASE 2.1
# Every output port of the current RTL must show what release 2.1's shows, at every clock edge and
# after every change, in each run of the locked bench.
PORTS_ENV = env THREADS=$(THREADS) SIM_HOOK="$(SIM_HOOK)"

.PHONY: check-ports check-ports-bad

check-ports:
	$(PORTS_ENV) python3 tests/ports/check_ports.py --out $(BUILD)/checks/ports

# The check must fail on a copy of the RTL whose trace_data register loads only for a valid record,
# and name trace_data alone.
check-ports-bad:
	$(PORTS_ENV) tests/ports/run_bad.sh $(BUILD)/checks/ports_bad
