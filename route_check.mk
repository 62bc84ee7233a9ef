# Routing check of the final layout

ROUTE_CHECK_OUT ?= build/$(TOP)/route_check
ROUTE_CHECK_DB ?= $(FINAL_OUT)/$(TOP).odb
# List of open items; empty for none, as the final layout must stand clean
ROUTE_CHECK_PENDING ?=

# Stage that makes the database; empty to check a database as it stands
ROUTE_CHECK_STAGE ?= eco-route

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
# nets shorted. Listed as open items, both faults are open, but the copy
# still fails because its wires cannot be extracted. On the good database,
# with 5 ns of setup and hold uncertainty on clk so that both miss, rows
# whose bounds hold both misses pass as open, a row whose bound the miss
# goes beyond fails, and rows without a bound or with an unknown key fail
# before anything is timed.
ROUTE_TEST_OUT ?= build/tests/route_check
ROUTE_TEST_UNCERTAINTY ?= 5.0
ROUTE_LATE_CHECK = $(subst CHECK_SDC=$(SDC_FUNC),CHECK_SDC=$(ROUTE_TEST_OUT)/late.sdc,$(ROUTE_CHECK))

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
	@grep '^route-check: \(FAIL\|PASS\|OPEN\)' $(ROUTE_TEST_OUT)/none.log
	@open=$$(sed -n 's/^break: open //p' $(ROUTE_TEST_OUT)/break.log); \
		grep -qF "route-check: FAIL $(TOP):routing:unrouted/$$open " $(ROUTE_TEST_OUT)/none.log && \
		grep -q '^route-check: FAIL $(TOP):routing:violations  [1-9][0-9]* router DRC violations$$' $(ROUTE_TEST_OUT)/none.log && \
		tail -n 2 $(ROUTE_TEST_OUT)/none.log | grep -qx 'route-check: FAIL' && \
		tail -n 1 $(ROUTE_TEST_OUT)/none.log | grep -qx 'exit 1' || \
		{ echo "test-check-route: FAIL, the open net and the short were not both refused"; exit 1; }
	@echo "test-check-route: both faults listed, expecting them open and the extraction refused"
	@printf '%s  %s\n' \
		"$(TOP):routing:unrouted/*" "wires removed on purpose" \
		"$(TOP):routing:violations" "short made on purpose" > $(ROUTE_TEST_OUT)/listed
	@CHECK_DB=$(ROUTE_TEST_OUT)/broken.odb CHECK_PENDING=$(ROUTE_TEST_OUT)/listed CHECK_WORK=$(ROUTE_TEST_OUT)/listed_run \
		$(ROUTE_CHECK) > $(ROUTE_TEST_OUT)/listed.log 2>&1; echo "exit $$?" >> $(ROUTE_TEST_OUT)/listed.log
	@grep '^route-check: \(FAIL\|PASS\|OPEN\)' $(ROUTE_TEST_OUT)/listed.log
	@open=$$(sed -n 's/^break: open //p' $(ROUTE_TEST_OUT)/break.log); \
		grep -qF "route-check: OPEN $(TOP):routing:unrouted/$$open " $(ROUTE_TEST_OUT)/listed.log && \
		grep -q '^route-check: OPEN $(TOP):routing:violations ' $(ROUTE_TEST_OUT)/listed.log && \
		grep -q '^route-check: FAIL extraction' $(ROUTE_TEST_OUT)/listed.log && \
		tail -n 1 $(ROUTE_TEST_OUT)/listed.log | grep -qx 'exit 1' || \
		{ echo "test-check-route: FAIL, the listed faults were not taken as open, or the faulty copy was timed"; exit 1; }
	@echo "test-check-route: rows without a bound and with an unknown key, expecting FAIL before timing"
	@printf '%s  %s\n' "$(TOP):slack:setup/func/*" "row without a bound on purpose" > $(ROUTE_TEST_OUT)/unbounded
	@printf '%s  %s  %s\n' "$(TOP):slack:setup/shift/*" "min_slack -1.0" "item that the check does not time" \
		> $(ROUTE_TEST_OUT)/unknown
	@for list in unbounded unknown; do \
		CHECK_DB=$(ROUTE_CHECK_DB) CHECK_PENDING=$(ROUTE_TEST_OUT)/$$list CHECK_WORK=$(ROUTE_TEST_OUT)/$${list}_run \
			$(ROUTE_CHECK) > $(ROUTE_TEST_OUT)/$$list.log 2>&1; echo "exit $$?" >> $(ROUTE_TEST_OUT)/$$list.log; \
		grep '^route-check: \(FAIL\|PASS\|OPEN\)' $(ROUTE_TEST_OUT)/$$list.log; \
	done
	@grep -q '^route-check: FAIL open items, line 1: $(TOP):slack:setup/func/\* has no bound' $(ROUTE_TEST_OUT)/unbounded.log && \
		grep -q '^route-check: FAIL open items, line 1: $(TOP):slack:setup/shift/\* names none of the slack items' \
			$(ROUTE_TEST_OUT)/unknown.log && \
		! grep -q '^route-check: worst' $(ROUTE_TEST_OUT)/unbounded.log $(ROUTE_TEST_OUT)/unknown.log && \
		tail -n 1 $(ROUTE_TEST_OUT)/unbounded.log | grep -qx 'exit 1' && \
		tail -n 1 $(ROUTE_TEST_OUT)/unknown.log | grep -qx 'exit 1' || \
		{ echo "test-check-route: FAIL, a row without a bound or with an unknown key was taken"; exit 1; }
	@echo "test-check-route: good database with $(ROUTE_TEST_UNCERTAINTY) ns of uncertainty on clk, both misses within loose bounds, expecting PASS"
	@{ cat $(SDC_FUNC); \
		echo "set_clock_uncertainty -setup $(ROUTE_TEST_UNCERTAINTY) [get_clocks clk]"; \
		echo "set_clock_uncertainty -hold $(ROUTE_TEST_UNCERTAINTY) [get_clocks clk]"; } > $(ROUTE_TEST_OUT)/late.sdc
	@printf '%s  %s  %s\n' \
		"$(TOP):slack:setup/func/*" "min_slack -20.0" "uncertainty raised on purpose" \
		"$(TOP):slack:hold/func/*" "min_slack -20.0" "uncertainty raised on purpose" > $(ROUTE_TEST_OUT)/loose
	@CHECK_DB=$(ROUTE_CHECK_DB) CHECK_PENDING=$(ROUTE_TEST_OUT)/loose \
		CHECK_WORK=$(ROUTE_TEST_OUT)/loose_run $(ROUTE_LATE_CHECK) > $(ROUTE_TEST_OUT)/loose.log 2>&1; \
		echo "exit $$?" >> $(ROUTE_TEST_OUT)/loose.log
	@grep '^route-check: \(FAIL\|PASS\|OPEN\)' $(ROUTE_TEST_OUT)/loose.log
	@grep -q '^route-check: OPEN $(TOP):slack:setup/func/ss_100C_1v60 .* within the bound of -20.0 ns' $(ROUTE_TEST_OUT)/loose.log && \
		grep -q '^route-check: OPEN $(TOP):slack:hold/func/ff_n40C_1v95 .* within the bound of -20.0 ns' $(ROUTE_TEST_OUT)/loose.log && \
		tail -n 2 $(ROUTE_TEST_OUT)/loose.log | grep -qx 'route-check: PASS' && \
		tail -n 1 $(ROUTE_TEST_OUT)/loose.log | grep -qx 'exit 0' || \
		{ echo "test-check-route: FAIL, misses within their bounds were not passed as open"; exit 1; }
	@hold=$$(sed -n 's/^route-check: OPEN $(TOP):slack:hold\/func\/ff_n40C_1v95  \(-[0-9.]*\) ns .*/\1/p' $(ROUTE_TEST_OUT)/loose.log); \
		bound=$$(awk -v slack=$$hold 'BEGIN { printf "%.3f", slack + 0.1 }'); \
		echo "test-check-route: hold bound $$bound ns, 0.1 ns inside the miss of $$hold ns, expecting FAIL"; \
		printf '%s  %s  %s\n' \
			"$(TOP):slack:setup/func/*" "min_slack -20.0" "uncertainty raised on purpose" \
			"$(TOP):slack:hold/func/*" "min_slack $$bound" "bound tighter than the miss on purpose" > $(ROUTE_TEST_OUT)/tight
	@CHECK_DB=$(ROUTE_CHECK_DB) CHECK_PENDING=$(ROUTE_TEST_OUT)/tight \
		CHECK_WORK=$(ROUTE_TEST_OUT)/tight_run $(ROUTE_LATE_CHECK) > $(ROUTE_TEST_OUT)/tight.log 2>&1; \
		echo "exit $$?" >> $(ROUTE_TEST_OUT)/tight.log
	@grep '^route-check: \(FAIL\|PASS\|OPEN\)' $(ROUTE_TEST_OUT)/tight.log
	@grep -q '^route-check: OPEN $(TOP):slack:setup/func/ss_100C_1v60 ' $(ROUTE_TEST_OUT)/tight.log && \
		grep -q '^route-check: FAIL $(TOP):slack:hold/func/ff_n40C_1v95 .* beyond the bound of ' $(ROUTE_TEST_OUT)/tight.log && \
		tail -n 1 $(ROUTE_TEST_OUT)/tight.log | grep -qx 'exit 1' || \
		{ echo "test-check-route: FAIL, a miss beyond its bound was passed"; exit 1; }
	@echo "test-check-route: PASS"
