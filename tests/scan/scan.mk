# Scan shift simulation of the routed netlist

SCAN_NETLIST ?= build/$(TOP)/final/$(TOP).v
SCAN_TABLE ?= $(ECO_OUT)/scan_chains.tsv
SCAN_OUT ?= build/tests/scan
SCAN_ENV = SCAN_SIM='$(SIM4)' SRAM_MODEL=$(SRAM_MODEL)

.PHONY: scan-shift test-scan-shift

scan-shift:
	$(SCAN_ENV) sh tests/scan/run.sh $(SCAN_NETLIST) $(SCAN_TABLE) $(SCAN_OUT)

# The same simulation must fail on a misordered or cut chain, a wrong table and a timeout
test-scan-shift:
	$(SCAN_ENV) sh tests/scan/test.sh $(SCAN_NETLIST) $(SCAN_TABLE) $(SCAN_OUT)/fault
