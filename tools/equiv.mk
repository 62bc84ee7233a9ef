# Equivalence check of the routed netlist

EQUIV_NETLIST ?= build/$(TOP)/final/$(TOP).v
EQUIV_OUT ?= build/$(TOP)/equiv
EQUIV_FAULT_OUT ?= build/tests/equiv
EQUIV_FAULT_FLOP ?= u_regs.apb_prdata[0]
EQUIV_WALL ?= 1800
EQUIV_THREADS ?= 8
EQUIV_CELL_LIB := $(CELL_DIR)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
EQUIV_VERSION := $(shell eqcheck --version 2>/dev/null | head -1)

# The RTL ties the scan outputs low, and the layout drives them from the
# chains, so both sides lose them
EQUIV_REMOVED_PORTS := scan_out
EQUIV_REF = gatesyn ref --top $(TOP) -G CORR_ROWS=$(CORR_ROWS) --lib $(EQUIV_CELL_LIB) --lib $(SRAM_LIB) \
	$(addprefix --remove-port ,$(EQUIV_REMOVED_PORTS))

# eqcheck refuses a path through a link and inputs beside its job, so it
# runs in the resolved folder with its inputs in in/
EQUIV_RUN = dir=$$(realpath $(1)) && cd $$dir && start=$$(date +%s) && \
	{ eqcheck --config job.yaml > eqcheck.out 2>&1; echo $$? > status; } && \
	echo $$(( $$(date +%s) - start )) > seconds

.PHONY: equiv test-equiv

equiv:
	@test -f $(EQUIV_NETLIST) || { echo "equiv: FAIL, no netlist $(EQUIV_NETLIST)"; exit 1; }
	@rm -rf $(EQUIV_OUT) && mkdir -p $(EQUIV_OUT)/in

	@# Write the reference from the RTL
	@echo "equiv: reference from the RTL, CORR_ROWS $(CORR_ROWS), without $(EQUIV_REMOVED_PORTS)"
	@$(EQUIV_REF) --findings $(EQUIV_OUT)/in/findings.txt -o $(EQUIV_OUT)/in/ref.v $(RTL) \
		> $(EQUIV_OUT)/ref.log 2>&1 || { cat $(EQUIV_OUT)/ref.log; echo "equiv: FAIL, no reference"; exit 1; }

	@# Copy the libraries, the netlist without the scan outputs and the job
	@cp $(EQUIV_CELL_LIB) $(EQUIV_OUT)/in/cells.lib
	@cp $(SRAM_LIB) $(EQUIV_OUT)/in/sram.lib
	@python3 tests/equiv/remove_ports.py $(EQUIV_NETLIST) $(EQUIV_OUT)/in/net.v $(EQUIV_REMOVED_PORTS)
	@sed -e 's/@TOP@/$(TOP)/g' -e 's/@THREADS@/$(EQUIV_THREADS)/' -e 's/@WALL@/$(EQUIV_WALL)/' \
		tools/equiv.yaml > $(EQUIV_OUT)/job.yaml

	@# Prove
	@echo "equiv: $(EQUIV_VERSION), $(EQUIV_THREADS) threads, at most $(EQUIV_WALL) s"
	@$(call EQUIV_RUN,$(EQUIV_OUT))
	@status=$$(cat $(EQUIV_OUT)/status); seconds=$$(cat $(EQUIV_OUT)/seconds); \
	grep -h 'Found difference\|diagnosis:\|Verdict:' $(EQUIV_OUT)/eqcheck.out | sed 's/^.*\[eqcheck\] /equiv:   /' | cut -c1-1200; \
	case $$status in \
	0) echo "equiv: PASS, $(EQUIV_NETLIST) is equal to the RTL ($$seconds s)";; \
	1) echo "equiv: FAIL, $(EQUIV_NETLIST) differs from the RTL ($$seconds s), see $(EQUIV_OUT)/eqcheck.log"; exit 1;; \
	2) echo "equiv: FAIL, no answer within $(EQUIV_WALL) s ($$seconds s)"; exit 1;; \
	3) tail -n 5 $(EQUIV_OUT)/eqcheck.out; echo "equiv: FAIL, the netlist is refused ($$seconds s)"; exit 1;; \
	4) tail -n 5 $(EQUIV_OUT)/eqcheck.out; echo "equiv: FAIL, the job, a library or the reference is refused ($$seconds s)"; exit 1;; \
	*) tail -n 5 $(EQUIV_OUT)/eqcheck.out; echo "equiv: FAIL, the checker could not run, exit $$status ($$seconds s)"; exit 1;; \
	esac

# The same job on a copy of the netlist with one gate changed before a
# read data flop must end in a difference
test-equiv: equiv
	@rm -rf $(EQUIV_FAULT_OUT) && mkdir -p $(EQUIV_FAULT_OUT)
	@cp -r $(EQUIV_OUT)/in $(EQUIV_OUT)/job.yaml $(EQUIV_FAULT_OUT)/
	@python3 tests/equiv/plant_fault.py $(EQUIV_OUT)/in/net.v $(EQUIV_FAULT_OUT)/in/net.v '$(EQUIV_FAULT_FLOP)'
	@echo "test-equiv: proving the netlist with the planted fault"
	@$(call EQUIV_RUN,$(EQUIV_FAULT_OUT))
	@status=$$(cat $(EQUIV_FAULT_OUT)/status); seconds=$$(cat $(EQUIV_FAULT_OUT)/seconds); \
	grep -h 'Found difference\|suspect:\|Verdict:' $(EQUIV_FAULT_OUT)/eqcheck.out | sed 's/^.*\[eqcheck\] /test-equiv:   /' | cut -c1-1200; \
	if [ $$status -eq 1 ]; then echo "test-equiv: PASS, the planted fault is caught ($$seconds s)"; \
	else echo "test-equiv: FAIL, the planted fault is not caught (exit $$status, $$seconds s)"; exit 1; fi
