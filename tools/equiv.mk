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
	@rm -rf $(EQUIV_OUT) && mkdir -p $(EQUIV_OUT)/in $(EQUIV_OUT)/netlist

	@# Write the reference from the RTL
	@echo "equiv: reference from the RTL, CORR_ROWS $(CORR_ROWS), without $(EQUIV_REMOVED_PORTS)"
	@$(EQUIV_REF) --findings $(EQUIV_OUT)/in/findings.txt -o $(EQUIV_OUT)/in/ref.v $(RTL) \
		> $(EQUIV_OUT)/ref.log 2>&1 || { cat $(EQUIV_OUT)/ref.log; echo "equiv: FAIL, no reference"; exit 1; }

	@# Copy the libraries, the netlist without the scan outputs and with the
	@# clock gates' clones folded into their gates, and the job
	@cp $(EQUIV_CELL_LIB) $(EQUIV_OUT)/in/cells.lib
	@cp $(SRAM_LIB) $(EQUIV_OUT)/in/sram.lib
	@python3 tests/equiv/remove_ports.py $(EQUIV_NETLIST) $(EQUIV_OUT)/netlist/ports.v $(EQUIV_REMOVED_PORTS)
	@python3 tests/equiv/merge_gate_clones.py $(EQUIV_OUT)/netlist/ports.v $(EQUIV_OUT)/in/net.v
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

# Equivalence of the netlist with the release 1.1 RTL. The reference is a copy
# of the head's rtl/ patched back to release 1.1 and checked file by file.
EQUIV_1_1_OUT ?= build/$(TOP)/equiv_1_1
EQUIV_1_1_FAULT_OUT ?= build/tests/equiv_1_1
EQUIV_1_1_PATCH := tests/equiv/release_1_1.patch
EQUIV_1_1_SUMS := tests/equiv/release_1_1.sha256
EQUIV_1_1_RTL = $(addprefix $(EQUIV_1_1_OUT)/release_1_1/,$(shell cut -d' ' -f3 $(EQUIV_1_1_SUMS)))

# Release 1.1 is rtl/ of this commit with the functional ECO's patch applied
EQUIV_1_1_COMMIT := 88e20a8
EQUIV_1_1_SOURCE := build/tests/release_1_1

.PHONY: equiv-1.1 test-equiv-1.1 equiv-1.1-patch

equiv-1.1:
	@test -f $(EQUIV_NETLIST) || { echo "equiv-1.1: FAIL, no netlist $(EQUIV_NETLIST)"; exit 1; }
	@rm -rf $(EQUIV_1_1_OUT) && mkdir -p $(EQUIV_1_1_OUT)/in $(EQUIV_1_1_OUT)/netlist $(EQUIV_1_1_OUT)/release_1_1

	@# Patch a copy of rtl/ back to release 1.1 and check that it holds exactly the listed files
	@echo "equiv-1.1: release 1.1 RTL from rtl/ and $(EQUIV_1_1_PATCH)"
	@cp -r rtl $(EQUIV_1_1_OUT)/release_1_1/
	@patch -s -E -p1 -d $(EQUIV_1_1_OUT)/release_1_1 < $(EQUIV_1_1_PATCH) || \
		{ echo "equiv-1.1: FAIL, the patch does not apply to rtl/ (make equiv-1.1-patch writes it anew)"; exit 1; }
	@cd $(EQUIV_1_1_OUT)/release_1_1 && sha256sum --quiet --check $(CURDIR)/$(EQUIV_1_1_SUMS) || \
		{ echo "equiv-1.1: FAIL, the patched RTL is not release 1.1"; exit 1; }
	@listed=$$(cut -d' ' -f3 $(EQUIV_1_1_SUMS) | sort); found=$$(cd $(EQUIV_1_1_OUT)/release_1_1 && find rtl -type f | sort); \
		[ "$$listed" = "$$found" ] || { echo "equiv-1.1: FAIL, the patched rtl/ holds other files than release 1.1"; exit 1; }
	@echo "equiv-1.1: $(words $(EQUIV_1_1_RTL)) files match $(EQUIV_1_1_SUMS)"

	@# Write the reference from the release 1.1 RTL
	@echo "equiv-1.1: reference from the release 1.1 RTL, CORR_ROWS $(CORR_ROWS), without $(EQUIV_REMOVED_PORTS)"
	@$(EQUIV_REF) --findings $(EQUIV_1_1_OUT)/in/findings.txt -o $(EQUIV_1_1_OUT)/in/ref.v $(EQUIV_1_1_RTL) \
		> $(EQUIV_1_1_OUT)/ref.log 2>&1 || { cat $(EQUIV_1_1_OUT)/ref.log; echo "equiv-1.1: FAIL, no reference"; exit 1; }

	@# Copy the libraries, the netlist without the scan outputs, with the clock
	@# gates' clones folded into their gates and its SRAM clock pins written
	@# as selects, and the job
	@cp $(EQUIV_CELL_LIB) $(EQUIV_1_1_OUT)/in/cells.lib
	@cp $(SRAM_LIB) $(EQUIV_1_1_OUT)/in/sram.lib
	@python3 tests/equiv/remove_ports.py $(EQUIV_NETLIST) $(EQUIV_1_1_OUT)/netlist/ports.v $(EQUIV_REMOVED_PORTS)
	@python3 tests/equiv/merge_gate_clones.py $(EQUIV_1_1_OUT)/netlist/ports.v $(EQUIV_1_1_OUT)/netlist/gates.v
	@python3 tests/equiv/sram_clocks_as_selects.py $(EQUIV_1_1_OUT)/netlist/gates.v $(EQUIV_1_1_OUT)/in/net.v \
		> $(EQUIV_1_1_OUT)/netlist/sram_clocks.log || { cat $(EQUIV_1_1_OUT)/netlist/sram_clocks.log; exit 1; }
	@grep -v ': u_' $(EQUIV_1_1_OUT)/netlist/sram_clocks.log
	@sed -e 's/@TOP@/$(TOP)/g' -e 's/@THREADS@/$(EQUIV_THREADS)/' -e 's/@WALL@/$(EQUIV_WALL)/' \
		tools/equiv_1_1.yaml > $(EQUIV_1_1_OUT)/job.yaml

	@# Prove
	@echo "equiv-1.1: $(EQUIV_VERSION), $(EQUIV_THREADS) threads, at most $(EQUIV_WALL) s"
	@$(call EQUIV_RUN,$(EQUIV_1_1_OUT))
	@status=$$(cat $(EQUIV_1_1_OUT)/status); seconds=$$(cat $(EQUIV_1_1_OUT)/seconds); \
	grep -h 'Found difference\|diagnosis:\|Verdict:' $(EQUIV_1_1_OUT)/eqcheck.out | sed 's/^.*\[eqcheck\] /equiv-1.1:   /' | cut -c1-1200; \
	case $$status in \
	0) echo "equiv-1.1: PASS, $(EQUIV_NETLIST) is equal to the release 1.1 RTL ($$seconds s)";; \
	1) echo "equiv-1.1: FAIL, $(EQUIV_NETLIST) differs from the release 1.1 RTL ($$seconds s), see $(EQUIV_1_1_OUT)/eqcheck.log"; exit 1;; \
	2) echo "equiv-1.1: FAIL, no answer ($$seconds s, at most $(EQUIV_WALL) s)"; exit 1;; \
	3) tail -n 5 $(EQUIV_1_1_OUT)/eqcheck.out; echo "equiv-1.1: FAIL, the netlist is refused ($$seconds s)"; exit 1;; \
	4) tail -n 5 $(EQUIV_1_1_OUT)/eqcheck.out; echo "equiv-1.1: FAIL, the job, a library or the reference is refused ($$seconds s)"; exit 1;; \
	*) tail -n 5 $(EQUIV_1_1_OUT)/eqcheck.out; echo "equiv-1.1: FAIL, the checker could not run, exit $$status ($$seconds s)"; exit 1;; \
	esac

# The same job on a copy of the netlist with one gate changed before a read
# data flop must end in a difference. An inverted SRAM clock gate enable
# ends without an answer instead (tests/equiv/README.rst), which the proof
# also refuses, but which shows less.
test-equiv-1.1: equiv-1.1
	@rm -rf $(EQUIV_1_1_FAULT_OUT) && mkdir -p $(EQUIV_1_1_FAULT_OUT)/in
	@cp $(EQUIV_1_1_OUT)/in/ref.v $(EQUIV_1_1_OUT)/in/ref.v.boxes $(EQUIV_1_1_OUT)/in/*.lib $(EQUIV_1_1_FAULT_OUT)/in/
	@cp $(EQUIV_1_1_OUT)/job.yaml $(EQUIV_1_1_FAULT_OUT)/
	@python3 tests/equiv/plant_fault.py $(EQUIV_1_1_OUT)/in/net.v $(EQUIV_1_1_FAULT_OUT)/in/net.v '$(EQUIV_FAULT_FLOP)'
	@echo "test-equiv-1.1: proving the netlist with the planted fault"
	@$(call EQUIV_RUN,$(EQUIV_1_1_FAULT_OUT))
	@status=$$(cat $(EQUIV_1_1_FAULT_OUT)/status); seconds=$$(cat $(EQUIV_1_1_FAULT_OUT)/seconds); \
	grep -h 'Found difference\|suspect:\|Verdict:' $(EQUIV_1_1_FAULT_OUT)/eqcheck.out | sed 's/^.*\[eqcheck\] /test-equiv-1.1:   /' | cut -c1-1200; \
	if [ $$status -eq 1 ]; then echo "test-equiv-1.1: PASS, the planted fault is caught ($$seconds s)"; \
	else echo "test-equiv-1.1: FAIL, the planted fault is not caught (exit $$status, $$seconds s)"; exit 1; fi

# Write the patch anew after a change of rtl/, from the release 1.1 sources in git
equiv-1.1-patch:
	@rm -rf $(EQUIV_1_1_SOURCE) && mkdir -p $(EQUIV_1_1_SOURCE)/a $(EQUIV_1_1_SOURCE)/b
	git archive $(EQUIV_1_1_COMMIT) rtl eco/rtl.patch | tar -x -C $(EQUIV_1_1_SOURCE)/b
	patch -s -p1 -d $(EQUIV_1_1_SOURCE)/b < $(EQUIV_1_1_SOURCE)/b/eco/rtl.patch
	cd $(EQUIV_1_1_SOURCE)/b && sha256sum --quiet --check $(CURDIR)/$(EQUIV_1_1_SUMS)
	cp -r rtl $(EQUIV_1_1_SOURCE)/a/
	@# Drop the dates, so that the patch changes only with the RTL
	cd $(EQUIV_1_1_SOURCE) && { diff -ruN a/rtl b/rtl > rtl.diff; [ $$? -le 1 ]; }
	sed -E 's/^((---|\+\+\+) [^\t]+)\t.*/\1/' $(EQUIV_1_1_SOURCE)/rtl.diff > $(EQUIV_1_1_PATCH)
	@echo "equiv-1.1-patch: $(EQUIV_1_1_PATCH) turns rtl/ into release 1.1 ($$(grep -c '^diff ' $(EQUIV_1_1_PATCH)) files)"
