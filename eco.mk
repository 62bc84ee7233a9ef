# Release 1.1: minimum valid strips, as a functional ECO on the routed
# database of release 1.0

ECO_OUT ?= build/$(TOP)/eco
ECO_SRC := $(ECO_OUT)/src
ECO_PATCHES := $(wildcard eco/rtl.patch eco/bench.patch eco/unit.patch)
ECO_SYNTH_OUT := $(ECO_OUT)/synth

.PHONY: eco-source eco-synth

# Patched copy of the RTL, the bench, the unit benches and the design
# description. Its design.json names the copy's files, because the sign-off
# command reads every path from the project's root.
ECO_SOURCE_INPUTS := $(RTL) $(wildcard tb/*.sv tb/models/*) design.json $(ECO_PATCHES) scripts/eco_design.py
ECO_SOURCE_COMMAND = rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC) && \
	cp -r rtl tb tests design.json $(ECO_SRC)/ && \
	for patch in $(ECO_PATCHES); do \
		echo "eco-source: applying $$patch"; \
		patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; \
	done && \
	python3 scripts/eco_design.py $(ECO_SRC)

eco-source:
	$(call stage,eco-source,$(ECO_OUT)/.source,$(ECO_PATCHES),$(ECO_SOURCE_INPUTS),$(ECO_SRC)/design.json,ECO_SOURCE_COMMAND)

ECO_RTL = $(addprefix $(ECO_SRC)/,$(RTL))
ECO_SYNTH_INPUTS := $(ECO_RTL) tools/synth.tcl $(SDC_FUNC) /opt/signoff/sdc.tcl scripts/check_cell_list.tcl \
	$(KIT)/approved_cells.txt $(KIT)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIB)

# Synthesis of the patched RTL, with the settings of release 1.0
ECO_SYNTH_COMMAND = mkdir -p $(ECO_SYNTH_OUT) && \
	{ $(SYNTH) kit=$(KIT) out=$(ECO_SYNTH_OUT) sdc=$(SDC_FUNC) corr_rows=$(CORR_ROWS) \
		hierarchy=$(SYNTH_HIERARCHY) $(ECO_RTL) > $(ECO_SYNTH_OUT)/synth.log 2>&1; status=$$?; \
		$(SYNTH_SUMMARY) $(ECO_SYNTH_OUT)/synth.log; [ $$status -eq 0 ]; } && \
	{ tclsh scripts/check_cell_list.tcl $(ECO_SYNTH_OUT)/$(TOP).v $(KIT)/approved_cells.txt -allow $(SRAM) \
		> $(ECO_SYNTH_OUT)/cell_check.log; status=$$?; tail -n 1 $(ECO_SYNTH_OUT)/cell_check.log; [ $$status -eq 0 ]; }

eco-synth: kit eco-source
	$(call stage,eco-synth,$(ECO_SYNTH_OUT)/.inputs,$(SYNTH_SETTINGS),$(ECO_SYNTH_INPUTS),$(ECO_SYNTH_OUT)/$(TOP).v,ECO_SYNTH_COMMAND)

# Cones of the changed and added registers, matched against the routed
# netlist of release 1.0
ECO_WORK := $(ECO_OUT)/work
ECO_FINAL := $(ECO_OUT)/final
ECO_LIBERTY := $(KIT)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIB)
ECO_CONES_INPUTS := scripts/eco_cones.py $(ECO_SYNTH_OUT)/$(TOP).v $(FINAL_OUT)/$(TOP).v $(FINAL_OUT)/$(TOP).def $(ECO_LIBERTY)
ECO_CONES_COMMAND = mkdir -p $(ECO_WORK) && \
	python3 scripts/eco_cones.py --after $(ECO_SYNTH_OUT)/$(TOP).v --routed $(FINAL_OUT)/$(TOP).v --def-file $(FINAL_OUT)/$(TOP).def \
		--liberty $(ECO_LIBERTY) --tcl $(ECO_WORK)/edits.tcl --report $(ECO_WORK)/cones.txt \
		> $(ECO_WORK)/cones.log 2>&1; status=$$?; grep -v '^eco-cones: changed\|^eco-cones: added' $(ECO_WORK)/cones.log; \
	[ $$status -eq 0 ]

.PHONY: eco-cones eco-route eco-gds eco-layout

eco-cones: eco-synth eco
	$(call stage,eco-cones,$(ECO_WORK)/.cones,,$(ECO_CONES_INPUTS),$(ECO_WORK)/edits.tcl,ECO_CONES_COMMAND)

# Edits, placement, scan stitch, repair and routing on the routed database
ECO_ROUTE_INPUTS := $(LAYOUT_INPUTS) flow/functional_eco.tcl flow/fill.tcl $(ECO_WORK)/edits.tcl \
	$(FINAL_OUT)/$(TOP).odb $(PLACE_OUT)/scan_chains.tsv
ECO_ROUTE_COMMAND = mkdir -p $(ECO_WORK) $(ECO_FINAL) && cp $(FINAL_OUT)/$(TOP).odb $(ECO_WORK)/0_start.odb && \
	env PNR_KIT=$(KIT) PNR_NETLIST=$(SYNTH_OUT)/$(TOP).v PNR_SDC=$(SDC_FUNC) $(PNR_OPTIONS) PNR_RESULTS=$(ECO_WORK) \
		ECO_EDITS=$(ECO_WORK)/edits.tcl ECO_CHAINS_IN=$(PLACE_OUT)/scan_chains.tsv \
		$(PNR) flow/functional_eco.tcl > $(ECO_WORK)/functional_eco.log 2>&1 && \
	cp $(ECO_WORK)/$(SRAM).lef $(ECO_FINAL)/ && \
	grep -h '^eco:\|^worst slack\|^tns\|^Design area' $(ECO_WORK)/functional_eco.log

eco-route: eco-proof
	$(call stage,eco-route,$(ECO_WORK)/.route,$(LAYOUT_SETTINGS),$(ECO_ROUTE_INPUTS),$(ECO_FINAL)/$(TOP).def,ECO_ROUTE_COMMAND)

ECO_GDS_COMMAND = $(subst $(FINAL_OUT),$(ECO_FINAL),$(GDS_COMMAND))

eco-gds: eco-route
	$(call stage,eco-gds,$(ECO_FINAL)/.gds,$(LAYOUT_SETTINGS),flow/gds.py $(ECO_FINAL)/$(TOP).def $(CELL_GDS) $(SRAM_GDS),$(ECO_FINAL)/$(TOP).gds,ECO_GDS_COMMAND)

# Whole ECO layout, and a picture of it, with release 1.0's layout, whose
# database and views the ECO configuration reads too
eco-layout: layout eco-gds
	mkdir -p doc/images
	PNR_RESULTS=$(ECO_FINAL) PNR_IMAGE=doc/images/$(TOP)_eco_routed.png QT_QPA_PLATFORM=offscreen \
		openroad -no_init -exit flow/image.tcl > $(ECO_FINAL)/image.log 2>&1

# Unit benches of the patched copy
.PHONY: eco-unit
eco-unit: eco-source
	@mkdir -p $(ECO_OUT)/tests/unit
	@echo "eco-unit: controller, register file and pass-through"
	cd $(ECO_SRC) && BUILD_DIR=$(CURDIR)/$(ECO_OUT)/tests/unit/ctrl sh tests/unit/ctrl/run.sh
	@echo "eco-unit: correlator and peak at four and three rows"
	cd $(ECO_SRC) && BUILD_DIR=$(CURDIR)/$(ECO_OUT)/tests/unit/corr sh tests/unit/corr/run.sh 4 3

# The patched design, its bench and its mutants, judged by the sign-off
# command with the release 1.1 configuration
.PHONY: eco-signoff-function
eco-signoff-function: eco-source
	signoff run signoff/$(TOP)_eco.toml --only $(SIGNOFF_FUNCTION) --out build/signoff/function_eco

# Own checks on the ECO netlist: the approved cell list, floorplan and scan
# targets, the four-state reset check of the patched RTL, scan shift through
# every chain, and equivalence with the patched RTL
.PHONY: eco-check-cells eco-check-floorplan eco-xprop eco-scan-shift eco-equiv eco-own-checks
eco-check-cells: kit
	tclsh scripts/check_cell_list.tcl $(ECO_FINAL)/$(TOP).v $(KIT)/approved_cells.txt -allow $(SRAM)

eco-check-floorplan:
	CHECK_DB=$(ECO_FINAL)/$(TOP).odb CHECK_STAGE=routed $(PNR) scripts/check_floorplan.tcl

eco-xprop: eco-source
	$(MAKE) --no-print-directory xprop DESIGN_RTL="$(addprefix $(ECO_SRC)/,$(DESIGN_RTL))"

eco-scan-shift:
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(ECO_FINAL)/$(TOP).v SCAN_TABLE=$(ECO_WORK)/scan_chains.tsv \
		SCAN_OUT=$(ECO_OUT)/tests/scan

eco-equiv: eco-source
	$(MAKE) --no-print-directory equiv RTL="$(ECO_RTL)" EQUIV_NETLIST=$(ECO_FINAL)/$(TOP).v EQUIV_OUT=$(ECO_OUT)/equiv

ECO_OWN_CHECKS := eco-check-cells eco-check-floorplan eco-xprop eco-scan-shift eco-equiv
eco-own-checks:
	@status=0; for check in $(ECO_OWN_CHECKS); do \
		$(MAKE) --no-print-directory $$check || { echo "eco: $$check failed"; status=1; }; \
	done; exit $$status

# The [frozen] table's exceptions, from the ECO's swept cells and added
# registers; the committed copy must equal the one just made
.PHONY: eco-frozen
eco-frozen:
	python3 scripts/eco_frozen.py $(ECO_WORK)/removed_cells.txt $(ECO_WORK)/edits.tcl $(ECO_WORK)/frozen.toml
	@cmp -s $(ECO_WORK)/frozen.toml signoff/$(TOP)_eco_frozen.toml && echo "eco-frozen: signoff/$(TOP)_eco_frozen.toml is current" || \
		{ diff $(ECO_WORK)/frozen.toml signoff/$(TOP)_eco_frozen.toml | head; echo "eco-frozen: FAIL, signoff/$(TOP)_eco_frozen.toml differs from the ECO run"; exit 1; }

# Proof of the edit list before any placement or routing: the edited
# netlist must equal the patched RTL
ECO_PROOF_OUT := $(ECO_OUT)/proof
ECO_PROOF_INPUTS := flow/functional_eco.tcl flow/setup.tcl flow/config.tcl $(ECO_WORK)/edits.tcl $(FINAL_OUT)/$(TOP).odb $(ECO_RTL)
ECO_PROOF_COMMAND = rm -rf $(ECO_PROOF_OUT) && mkdir -p $(ECO_PROOF_OUT) && cp $(FINAL_OUT)/$(TOP).odb $(ECO_PROOF_OUT)/0_start.odb && \
	env PNR_KIT=$(KIT) PNR_NETLIST=$(SYNTH_OUT)/$(TOP).v PNR_SDC=$(SDC_FUNC) PNR_RESULTS=$(ECO_PROOF_OUT) \
		ECO_EDITS=$(ECO_WORK)/edits.tcl ECO_CHAINS_IN=$(PLACE_OUT)/scan_chains.tsv ECO_NETLIST_ONLY=$(ECO_PROOF_OUT)/edited.v \
		$(PNR) flow/functional_eco.tcl > $(ECO_PROOF_OUT)/edit.log 2>&1 && \
	grep -h '^eco:' $(ECO_PROOF_OUT)/edit.log && rm -f $(ECO_PROOF_OUT)/0_start.odb && \
	$(MAKE) --no-print-directory equiv RTL="$(ECO_RTL)" EQUIV_NETLIST=$(ECO_PROOF_OUT)/edited.v EQUIV_OUT=$(ECO_PROOF_OUT)/equiv

.PHONY: eco-proof
eco-proof: eco-cones
	$(call stage,eco-proof,$(ECO_PROOF_OUT)/.inputs,$(LAYOUT_SETTINGS),$(ECO_PROOF_INPUTS),$(ECO_PROOF_OUT)/edited.v,ECO_PROOF_COMMAND)

# The checkers on the ECO database, each seen to refuse its planted fault
.PHONY: eco-check-route eco-test-check-route eco-test-scan-shift eco-test-equiv
ECO_CHECK_VARS = ROUTE_CHECK_DB=$(ECO_FINAL)/$(TOP).odb ROUTE_CHECK_STAGE=eco-route ROUTE_CHECK_OUT=$(ECO_OUT)/route_check \
	ROUTE_TEST_OUT=$(ECO_OUT)/tests/route_check

eco-check-route:
	$(MAKE) --no-print-directory check-route $(ECO_CHECK_VARS)

eco-test-check-route:
	$(MAKE) --no-print-directory test-check-route $(ECO_CHECK_VARS)

eco-test-scan-shift:
	$(MAKE) --no-print-directory test-scan-shift SCAN_NETLIST=$(ECO_FINAL)/$(TOP).v SCAN_TABLE=$(ECO_WORK)/scan_chains.tsv \
		SCAN_OUT=$(ECO_OUT)/tests/scan

eco-test-equiv: eco-source
	$(MAKE) --no-print-directory test-equiv RTL="$(ECO_RTL)" EQUIV_NETLIST=$(ECO_FINAL)/$(TOP).v EQUIV_OUT=$(ECO_OUT)/equiv \
		EQUIV_FAULT_OUT=$(ECO_OUT)/tests/equiv

# Hand-off views of release 1.1, from the ECO database, with the test-mode
# constraints for shift. The ECO is made here, because the views' make
# takes FINAL_OUT as the ECO's folder and would remake release 1.0 into it.
ECO_VIEWS_OUT ?= $(ECO_OUT)/views
ECO_VIEWS_VARS = FINAL_OUT=$(ECO_FINAL) VIEWS_STITCH=$(ECO_WORK)/scan_chains.tsv VIEWS_OUT=$(ECO_VIEWS_OUT) \
	VIEWS_STAGE= VIEW_SDC_shift=constraints/$(TOP)_test.sdc VIEWS_TEST_SHARED=scan_en
.PHONY: eco-views eco-check-views eco-test-check-views
eco-views: eco-gds
	$(MAKE) --no-print-directory views $(ECO_VIEWS_VARS)

eco-check-views: eco-gds
	$(MAKE) --no-print-directory check-views $(ECO_VIEWS_VARS)

eco-test-check-views: eco-gds
	$(MAKE) --no-print-directory test-check-views $(ECO_VIEWS_VARS)
