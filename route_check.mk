# Routing check of the final layout

ROUTE_CHECK_OUT ?= build/$(TOP)/route_check
ROUTE_CHECK_DB ?= $(FINAL_OUT)/$(TOP).odb
ROUTE_CHECK_PENDING ?= signoff/pending

# Stage that makes the database; empty to check a database as it stands
ROUTE_CHECK_STAGE ?= eco

ROUTE_CHECK = CHECK_KIT=$(KIT) CHECK_SDC=$(SDC_FUNC) PNR_DRC_CHECK='$(PNR_DRC_CHECK)' $(PNR) scripts/check_route.tcl

.PHONY: check-route test-check-route

# Unrouted nets, router violations and slack, against the open items
check-route: $(ROUTE_CHECK_STAGE)
	@mkdir -p $(ROUTE_CHECK_OUT)
	@echo "check-route: $(ROUTE_CHECK_DB), log in $(ROUTE_CHECK_OUT)/check.log"
	@CHECK_DB=$(ROUTE_CHECK_DB) CHECK_PENDING=$(ROUTE_CHECK_PENDING) CHECK_WORK=$(ROUTE_CHECK_OUT) \
		$(ROUTE_CHECK) > $(ROUTE_CHECK_OUT)/check.log 2>&1; status=$$?; \
		grep '^route-check:' $(ROUTE_CHECK_OUT)/check.log; \
		[ $$status -eq 0 ] && grep -q '^route-check: PASS$$' $(ROUTE_CHECK_OUT)/check.log

# The check, seen to refuse a copy with one net's wires removed and two
# nets shorted. Listed as open items, both faults are pending, but the copy
# still fails because its wires cannot be extracted.
ROUTE_TEST_OUT ?= build/tests/route_check

define ROUTE_BREAK_SCRIPT
read_db $$::env(CHECK_GOOD)
set block [ord::get_db_block]
set nets {}
foreach net [$$block getNets] {
  if {[$$net getSigType] eq "SIGNAL" && [llength [$$net getITerms]] >= 2 && [$$net getWire] ne "NULL"} {
    lappend nets $$net
  }
  if {[llength $$nets] == 3} break
}
lassign $$nets open short other
odb::dbWire_destroy [$$open getWire]
puts "break: open [$$open getName]"
[$$short getWire] append [$$other getWire]
puts "break: short [$$short getName] [$$other getName]"
write_db $$::env(CHECK_BROKEN)
endef
export ROUTE_BREAK_SCRIPT

test-check-route: $(ROUTE_CHECK_STAGE)
	@rm -rf $(ROUTE_TEST_OUT) && mkdir -p $(ROUTE_TEST_OUT)
	@echo "test-check-route: breaking a copy of $(ROUTE_CHECK_DB)"
	@printf '%s\n' "$$ROUTE_BREAK_SCRIPT" > $(ROUTE_TEST_OUT)/break.tcl
	@CHECK_GOOD=$(ROUTE_CHECK_DB) CHECK_BROKEN=$(ROUTE_TEST_OUT)/broken.odb \
		$(PNR) $(ROUTE_TEST_OUT)/break.tcl > $(ROUTE_TEST_OUT)/break.log 2>&1 || \
		{ echo "test-check-route: FAIL, could not break the copy"; tail -n 5 $(ROUTE_TEST_OUT)/break.log; exit 1; }
	@grep '^break:' $(ROUTE_TEST_OUT)/break.log
	@echo "test-check-route: empty list of open items, expecting FAIL"
	@echo "# Open items of $(TOP)" > $(ROUTE_TEST_OUT)/none
	@CHECK_DB=$(ROUTE_TEST_OUT)/broken.odb CHECK_PENDING=$(ROUTE_TEST_OUT)/none CHECK_WORK=$(ROUTE_TEST_OUT)/none_run \
		$(ROUTE_CHECK) > $(ROUTE_TEST_OUT)/none.log 2>&1; echo "exit $$?" >> $(ROUTE_TEST_OUT)/none.log
	@grep '^route-check: \(FAIL\|PASS\|pending\)' $(ROUTE_TEST_OUT)/none.log
	@open=$$(sed -n 's/^break: open //p' $(ROUTE_TEST_OUT)/break.log); \
		grep -qF "route-check: FAIL $(TOP):routing:unrouted/$$open " $(ROUTE_TEST_OUT)/none.log && \
		grep -q '^route-check: FAIL $(TOP):routing:violations  [1-9][0-9]* router DRC violations$$' $(ROUTE_TEST_OUT)/none.log && \
		tail -n 2 $(ROUTE_TEST_OUT)/none.log | grep -qx 'route-check: FAIL' && \
		tail -n 1 $(ROUTE_TEST_OUT)/none.log | grep -qx 'exit 1' || \
		{ echo "test-check-route: FAIL, the open net and the short were not both refused"; exit 1; }
	@echo "test-check-route: both faults listed, expecting them pending and the extraction refused"
	@printf '%s  %s\n' \
		"$(TOP):routing:unrouted/*" "wires removed on purpose" \
		"$(TOP):routing:violations" "short made on purpose" > $(ROUTE_TEST_OUT)/listed
	@CHECK_DB=$(ROUTE_TEST_OUT)/broken.odb CHECK_PENDING=$(ROUTE_TEST_OUT)/listed CHECK_WORK=$(ROUTE_TEST_OUT)/listed_run \
		$(ROUTE_CHECK) > $(ROUTE_TEST_OUT)/listed.log 2>&1; echo "exit $$?" >> $(ROUTE_TEST_OUT)/listed.log
	@grep '^route-check: \(FAIL\|PASS\|pending\)' $(ROUTE_TEST_OUT)/listed.log
	@open=$$(sed -n 's/^break: open //p' $(ROUTE_TEST_OUT)/break.log); \
		grep -qF "route-check: pending $(TOP):routing:unrouted/$$open " $(ROUTE_TEST_OUT)/listed.log && \
		grep -q '^route-check: pending $(TOP):routing:violations ' $(ROUTE_TEST_OUT)/listed.log && \
		grep -q '^route-check: FAIL extraction' $(ROUTE_TEST_OUT)/listed.log && \
		tail -n 1 $(ROUTE_TEST_OUT)/listed.log | grep -qx 'exit 1' || \
		{ echo "test-check-route: FAIL, the listed faults were not taken as pending, or the faulty copy was timed"; exit 1; }
	@echo "test-check-route: PASS"
