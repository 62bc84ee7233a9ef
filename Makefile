# Sarlat-FAVG build

TOP := sarlat_favg
CORR_ROWS ?= 4
SYNTH_HIERARCHY ?= flat
SYNTH_OUT ?= build/$(TOP)/synth

PDK_ROOT ?= /opt/pdk
CELL_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
SRAM := sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/$(SRAM)_TT_1p8V_25C.lib
SRAM_MODEL := tb/models/$(SRAM).sv
CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
KIT := build/kit

RTL := $(sort $(wildcard rtl/*.sv))
SDC_FUNC := constraints/$(TOP)_func.sdc

# The layout is release 1.4.1's, laid out from its RTL, and a functional
# ECO (eco.mk) brings it to the RTL in rtl/. eco/base_rtl.patch takes a
# copy of rtl/ back to release 1.4.1, whose files eco/base_rtl.sha256
# lists, and that copy is synthesized for the layout.
BASE_OUT := build/$(TOP)/base
BASE_SRC := $(BASE_OUT)/src
BASE_PATCH := eco/base_rtl.patch
BASE_RTL := $(addprefix $(BASE_SRC)/,$(RTL))
BASE_SYNTH_OUT := $(BASE_OUT)/synth

include tools/tools.mk
include tools/equiv.mk
include tools/mutant.mk
-include tools/pnr.mk
-include flow.mk
include eco.mk
include views.mk
include route_check.mk
include tests/scan/scan.mk

# Make build/ a folder unless it is there as a link
$(shell [ -e build ] || mkdir build)

.PHONY: all kit synth test-cell-list lint check-constraints tool-versions clean floorplan place route

all: synth

# Run a stage unless the content of its inputs and its settings are those of the last run.
# Dates are not used, because every checkout lays its files anew.
# Arguments: name, stamp file, settings, inputs, output that must exist, variable with the command
define stage
	@mkdir -p $(dir $(2))
	@sum=$$( { echo '$(3)'; sha256sum $(4) | cut -d' ' -f1; } | sha256sum | cut -c1-64 ); \
	if [ "$$(cat $(2) 2>/dev/null)" = "$$sum" ] && [ -e $(5) ]; then \
		echo "$(1): inputs unchanged, keeping $(5)"; \
	else \
		rm -f $(2); \
		echo "$(1): inputs changed, running"; \
		$($(6)) && echo "$$sum" > $(2); \
	fi
endef

# Approved cell library
KIT_INPUTS := scripts/cell_list.tcl $(CELL_DIR)/lef/sky130_fd_sc_hd.lef \
	$(foreach corner,$(CORNERS),$(CELL_DIR)/lib/sky130_fd_sc_hd__$(corner).lib)
KIT_COMMAND = tclsh scripts/cell_list.tcl $(KIT)

kit:
	$(call stage,kit,$(KIT)/.inputs,$(CORNERS),$(KIT_INPUTS),$(KIT)/approved_cells.txt,KIT_COMMAND)

# Synthesis, then the approved cell check on its netlist
SYNTH_INPUTS := $(RTL) tools/synth.tcl $(SDC_FUNC) /opt/signoff/sdc.tcl scripts/check_cell_list.tcl \
	$(KIT)/approved_cells.txt $(KIT)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIB)
SYNTH_SETTINGS = $(RTL) corr_rows=$(CORR_ROWS) hierarchy=$(SYNTH_HIERARCHY) $(SYNTH_VERSION)
SYNTH_COMMAND = mkdir -p $(SYNTH_OUT) && \
	{ $(SYNTH) kit=$(KIT) out=$(SYNTH_OUT) sdc=$(SDC_FUNC) corr_rows=$(CORR_ROWS) \
		hierarchy=$(SYNTH_HIERARCHY) $(RTL) > $(SYNTH_OUT)/synth.log 2>&1; status=$$?; \
		$(SYNTH_SUMMARY) $(SYNTH_OUT)/synth.log; [ $$status -eq 0 ]; } && \
	{ tclsh scripts/check_cell_list.tcl $(SYNTH_OUT)/$(TOP).v $(KIT)/approved_cells.txt -allow $(SRAM) \
		> $(SYNTH_OUT)/cell_check.log; status=$$?; tail -n 1 $(SYNTH_OUT)/cell_check.log; [ $$status -eq 0 ]; }

synth: kit
	$(call stage,synth,$(SYNTH_OUT)/.inputs,$(SYNTH_SETTINGS),$(SYNTH_INPUTS),$(SYNTH_OUT)/$(TOP).v,SYNTH_COMMAND)

# Copy of rtl/ taken back to release 1.4.1
BASE_SUMS := eco/base_rtl.sha256
BASE_SOURCE_COMMAND = rm -rf $(BASE_SRC) && mkdir -p $(BASE_SRC) && cp -r rtl $(BASE_SRC)/ && \
	patch -s -p1 -d $(BASE_SRC) < $(BASE_PATCH) && \
	( cd $(BASE_SRC) && sha256sum --quiet --check $(CURDIR)/$(BASE_SUMS) ) && \
	[ "$$(cut -d' ' -f3 $(BASE_SUMS) | sort)" = "$$(cd $(BASE_SRC) && find rtl -type f | sort)" ] && \
	echo "base-source: $(BASE_PATCH) applied, every file matches $(BASE_SUMS)"

.PHONY: base-source base-synth
base-source:
	$(call stage,base-source,$(BASE_OUT)/.source,,$(RTL) $(BASE_PATCH) $(BASE_SUMS),$(BASE_SRC)/rtl/favg_dwell.sv,BASE_SOURCE_COMMAND)

BASE_SYNTH_COMMAND = $(subst $(SYNTH_OUT),$(BASE_SYNTH_OUT),$(subst $(RTL),$(BASE_RTL),$(SYNTH_COMMAND)))

base-synth: kit base-source
	$(call stage,base-synth,$(BASE_SYNTH_OUT)/.inputs,$(subst $(RTL),,$(SYNTH_SETTINGS)),$(subst $(RTL),$(BASE_RTL),$(SYNTH_INPUTS)),$(BASE_SYNTH_OUT)/$(TOP).v,BASE_SYNTH_COMMAND)

# Approved cell check, seen to refuse a netlist with cells off the list
test-cell-list: kit
	sh tests/cell_list/run.sh $(KIT)/approved_cells.txt build/tests/cell_list

# RTL lint
KIT_VERILOG := $(CELL_DIR)/verilog

lint:
	@echo "lint: every RTL file is listed in design.json"
	@missing=0; for file in $(RTL); do \
		grep -q "\"$$file\"" design.json || { echo "  not listed: $$file"; missing=1; }; \
	done; [ $$missing -eq 0 ]
	@echo "lint: chip rules"
	$(LINT_RTL) $(RTL)
	@echo "lint: simulation models"
	verilator --lint-only --top-module $(TOP) -DFUNCTIONAL -DUNIT_DELAY= \
		$(KIT_VERILOG)/primitives.v $(KIT_VERILOG)/sky130_fd_sc_hd.v $(SRAM_MODEL) $(RTL)

# Constraints of both modes against the synthesized netlist
check-constraints: synth
	signoff run signoff/$(TOP).toml --early $(SYNTH_OUT)/$(TOP).v

tool-versions:
	@$(TOOL_VERSIONS)

# Stages of the layout flow, until flow.mk names them in FLOW_TARGETS
FLOW_TARGETS ?=
$(filter-out $(FLOW_TARGETS),floorplan place route):
	@echo "$@: no rules for this stage yet"; exit 1

clean:
	rm -rf $(KIT) build/$(TOP) build/tests build/signoff

# Four-state reset check: no control output unknown after reset
DESIGN_RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
XPROP_TB := tests/xprop/sarlat_favg_xprop_tb.sv

.PHONY: xprop test-xprop

xprop:
	@mkdir -p build/tests
	$(SIM4) $(SRAM_MODEL) $(DESIGN_RTL) $(XPROP_TB) --top sarlat_favg_xprop_tb > build/tests/xprop.log 2>&1; \
		grep '^xprop' build/tests/xprop.log; grep -q '^xprop: PASS' build/tests/xprop.log

# The same check on a copy with a planted fault must fail
test-xprop:
	@rm -rf build/tests/xprop_fault && mkdir -p build/tests/xprop_fault
	@cp -r rtl tb tests design.json build/tests/xprop_fault/
	cd build/tests/xprop_fault && patch -s -p1 < tests/cases/xprop/unreset_valid.patch
	cd build/tests/xprop_fault && { $(SIM4) $(SRAM_MODEL) $(DESIGN_RTL) $(XPROP_TB) --top sarlat_favg_xprop_tb > xprop.log 2>&1; true; }
	@grep '^xprop' build/tests/xprop_fault/xprop.log; \
		if grep -q '^xprop: FAIL' build/tests/xprop_fault/xprop.log; then echo "test-xprop: the planted fault is caught"; \
		else echo "test-xprop: FAIL, the planted fault was not caught"; exit 1; fi

# Unit testbenches
.PHONY: unit ci signoff-function signoff-early

unit:
	@echo "unit: correlator and peak at four and three rows"
	BUILD_DIR=build/tests/unit/corr sh tests/unit/corr/run.sh 4 3
	@echo "unit: dwell and strip capture"
	sh tests/unit/front/run.sh build/tests/unit/front
	@echo "unit: registration and AXI master"
	BUILD_DIR=build/tests/unit/back sh tests/unit/back/run.sh
	@echo "unit: controller, register file and pass-through"
	BUILD_DIR=build/tests/unit/ctrl sh tests/unit/ctrl/run.sh

# The design, the bench and its mutants, judged by the sign-off command
SIGNOFF_FUNCTION ?= lock,design,bench,coverage,mutants

signoff-function:
	signoff run signoff/$(TOP).toml --only $(SIGNOFF_FUNCTION) --out build/signoff/function

# Constraints and taps of the placed design in both modes
signoff-early: place
	signoff run signoff/$(TOP).toml --early $(PLACE_OUT)/$(TOP).def --out build/signoff/early

# Continuous integration: the function checks and the layout flow side by
# side (make -j2 ci), each in order of cost
.PHONY: ci-function ci-layout

ci: ci-function ci-layout
	@echo "ci: every check passed"

# Make the stage that both parts read once, ahead of them, since two makes
# writing the same stage at once collide
ci-function ci-layout: kit

ci-function:
	$(MAKE) -j1 kit test-cell-list xprop test-xprop unit signoff-function prove-mutant101 test-prove-mutant101

# The layout through the last repair rounds and the functional ECO, with
# the checks of the final database, which must stand clean; the GDS is left
# to make signoff. The checks of the placed design run beside the later
# layout stages.
ci-layout:
	$(MAKE) -j1 place
	$(MAKE) -j4 check-floorplan test-floorplan signoff-early eco-route
	$(MAKE) -j3 check-route test-check-route check-cells scan-shift test-scan-shift test-equiv test-merge-clones

# The fold of the clock gates' clones that the equivalence proofs make, seen
# to refuse a clone with its enable tied high and one clocked inverted
.PHONY: test-merge-clones

test-merge-clones:
	sh tests/equiv/test_merge_clones.sh build/$(TOP)/final/$(TOP).v build/tests/merge_clones

# Approved cell check on the routed netlist, clock tree and hold buffers included
.PHONY: check-cells

check-cells: kit
	tclsh scripts/check_cell_list.tcl build/$(TOP)/final/$(TOP).v $(KIT)/approved_cells.txt -allow $(SRAM)

# Clock insertion, spread and slew at each corner, one corner a session,
# with sign-off's parasitics
.PHONY: check-clocks test-check-clocks
CLOCKS_OUT ?= build/$(TOP)/clocks
CLOCKS_DB ?= build/$(TOP)/final/$(TOP).odb
CLOCKS_SPEF_DIR ?= build/signoff/$(TOP)/parasitics
CLOCKS_CHECK = CHECK_DB=$(CLOCKS_DB) CHECK_KIT=$(KIT) CHECK_SDC=$(SDC_FUNC) $(PNR) scripts/check_clocks.tcl

check-clocks: kit
	@mkdir -p $(CLOCKS_OUT); status=0; \
	for corner in $(CORNERS); do \
		CHECK_CORNER=$$corner CHECK_SPEF=$(CLOCKS_SPEF_DIR)/$$corner.spef CHECK_TABLE=$(CLOCKS_OUT)/clocks_$$corner.tsv \
			$(CLOCKS_CHECK) > $(CLOCKS_OUT)/$$corner.log 2>&1; \
		grep '^clocks:' $(CLOCKS_OUT)/$$corner.log | grep -v '^clocks: build\|^clocks: /'; \
		grep -q '^clocks: PASS' $(CLOCKS_OUT)/$$corner.log || status=1; \
	done; \
	if [ $$status -eq 0 ]; then echo "check-clocks: PASS"; else echo "check-clocks: FAIL"; fi; exit $$status

# The check, seen to refuse a target under the measured insertion where no
# open item lists it, a missing parasitics file, and an open item whose
# target is met
test-check-clocks: kit
	@mkdir -p $(CLOCKS_OUT)/tests
	@: > $(CLOCKS_OUT)/tests/none.pending
	@printf 'clock_slew_tt  planted row of the check test\n' > $(CLOCKS_OUT)/tests/slew.pending
	@CHECK_CORNER=ss_100C_1v60 CHECK_SPEF=$(CLOCKS_SPEF_DIR)/ss_100C_1v60.spef CHECK_TABLE=$(CLOCKS_OUT)/tests/low.tsv \
		CHECK_PENDING=$(CLOCKS_OUT)/tests/none.pending \
		CHECK_CLK_LATEST=1.0 $(CLOCKS_CHECK) > $(CLOCKS_OUT)/tests/low.log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && grep -q '^clocks: MISS clk latest' $(CLOCKS_OUT)/tests/low.log; then \
		echo "test-check-clocks: a 1.0 ns target is refused"; \
	else echo "test-check-clocks: FAIL, a 1.0 ns target passed"; exit 1; fi
	@CHECK_CORNER=tt_025C_1v80 CHECK_SPEF=$(CLOCKS_OUT)/tests/none.spef CHECK_TABLE=$(CLOCKS_OUT)/tests/none.tsv \
		$(CLOCKS_CHECK) > $(CLOCKS_OUT)/tests/none.log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && grep -q '^clocks: MISS.*none.spef is missing' $(CLOCKS_OUT)/tests/none.log; then \
		echo "test-check-clocks: a missing parasitics file is refused"; \
	else echo "test-check-clocks: FAIL, a missing parasitics file passed"; exit 1; fi
	@CHECK_CORNER=tt_025C_1v80 CHECK_SPEF=$(CLOCKS_SPEF_DIR)/tt_025C_1v80.spef CHECK_TABLE=$(CLOCKS_OUT)/tests/met.tsv \
		CHECK_PENDING=$(CLOCKS_OUT)/tests/slew.pending \
		CHECK_SLEW=1.0 $(CLOCKS_CHECK) > $(CLOCKS_OUT)/tests/met.log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && grep -q '^clocks: MISS clock_slew_tt is listed' $(CLOCKS_OUT)/tests/met.log; then \
		echo "test-check-clocks: an open item whose target is met is refused"; \
	else echo "test-check-clocks: FAIL, an open item whose target is met passed"; exit 1; fi

# Power of the sign-off run by group: SRAM clock pins, the SRAM allowance,
# registers, clock tree and other logic
.PHONY: power-groups test-power-groups
POWER_DIR ?= build/signoff/$(TOP)/power

power-groups:
	python3 scripts/power_groups.py $(POWER_DIR) --limits signoff/$(TOP).limits.toml --tsv build/$(TOP)/power_groups.tsv

# The breakdown, seen to refuse cut, malformed and unbalanced tables
test-power-groups:
	sh tests/power/run.sh $(POWER_DIR) build/tests/power

# Full sign-off: the layout, the sign-off command and the own checks on the
# routed netlist. Every part runs, and the target fails if any of them fails.
.PHONY: signoff
# --record writes the run's figures to runs/signoff.csv
SIGNOFF_ARGS ?= --record
# The proof against the release 1.1 RTL (equiv-1.1) applies up to release 1.2,
# whose function is that of release 1.1; it runs at commit 5e07c35 and is no
# longer part of sign-off or CI.
SIGNOFF_OWN_CHECKS := check-cells check-floorplan xprop scan-shift equiv check-clocks power-groups

signoff: layout
	@status=0; \
	signoff run signoff/$(TOP).toml $(SIGNOFF_ARGS) || status=1; \
	for check in $(SIGNOFF_OWN_CHECKS); do \
		$(MAKE) --no-print-directory $$check || { echo "signoff: $$check failed"; status=1; }; \
	done; \
	if [ $$status -eq 0 ]; then echo "signoff: the command and every own check passed"; \
	else echo "signoff: FAIL"; fi; \
	exit $$status

