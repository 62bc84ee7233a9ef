# Functional ECO: the RTL in rtl/ on the routed database of release 1.4.1

ECO_OUT := build/$(TOP)/eco
ECO_PROOF_OUT := $(ECO_OUT)/proof
ECO_LIBERTY := $(KIT)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIB)
# Units whose registers the change may reach behind a rare enable, which get
# a second look on fresh words
ECO_UNITS := u_dwell. u_ctrl.
# Registers whose change no random word reaches, as the proof of the edits
# found: each reads the frame mark only behind a full pixel count or an end
# taken right after a start
ECO_CHANGED := u_dwell.pixel_done u_dwell.end_pending_complete

.PHONY: eco-cones eco-proof eco-route

# Cones of the changed registers in the new synthesis, matched against the
# routed netlist
ECO_CONES_INPUTS := scripts/eco_cones.py $(SYNTH_OUT)/$(TOP).v $(BASE_FINAL)/$(TOP).v $(BASE_FINAL)/$(TOP).def $(ECO_LIBERTY)
ECO_CONES_COMMAND = mkdir -p $(ECO_OUT) && \
	python3 scripts/eco_cones.py --after $(SYNTH_OUT)/$(TOP).v --routed $(BASE_FINAL)/$(TOP).v \
		--def-file $(BASE_FINAL)/$(TOP).def --liberty $(ECO_LIBERTY) --units $(ECO_UNITS) --changed $(ECO_CHANGED) \
		--tcl $(ECO_OUT)/edits.tcl --report $(ECO_OUT)/cones.txt > $(ECO_OUT)/cones.log 2>&1; status=$$?; \
	grep -v '^eco-cones: changed' $(ECO_OUT)/cones.log; [ $$status -eq 0 ]

eco-cones: synth eco
	$(call stage,eco-cones,$(ECO_OUT)/.cones,$(ECO_UNITS) $(ECO_CHANGED),$(ECO_CONES_INPUTS),$(ECO_OUT)/edits.tcl,ECO_CONES_COMMAND)

# Proof of the edit list before any placement or routing: the database with
# the edits and the sweep, written as a netlist, must equal the RTL
ECO_ENV = PNR_KIT=$(KIT) PNR_NETLIST=$(SYNTH_OUT)/$(TOP).v PNR_SDC=$(SDC_FUNC) $(PNR_OPTIONS) \
	ECO_EDITS=$(ECO_OUT)/edits.tcl ECO_CHAINS_IN=$(PLACE_OUT)/scan_chains.tsv
ECO_PROOF_INPUTS := flow/functional_eco.tcl flow/setup.tcl flow/config.tcl flow/fill.tcl $(ECO_OUT)/edits.tcl \
	$(BASE_FINAL)/$(TOP).odb $(PLACE_OUT)/scan_chains.tsv $(RTL)
ECO_PROOF_COMMAND = rm -rf $(ECO_PROOF_OUT) && mkdir -p $(ECO_PROOF_OUT) && \
	cp $(BASE_FINAL)/$(TOP).odb $(ECO_PROOF_OUT)/0_start.odb && \
	env $(ECO_ENV) PNR_RESULTS=$(ECO_PROOF_OUT) ECO_NETLIST_ONLY=$(ECO_PROOF_OUT)/edited.v \
		$(PNR) flow/functional_eco.tcl > $(ECO_PROOF_OUT)/edit.log 2>&1 && \
	grep -h '^eco:' $(ECO_PROOF_OUT)/edit.log && rm -f $(ECO_PROOF_OUT)/0_start.odb && \
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(ECO_PROOF_OUT)/edited.v EQUIV_OUT=$(ECO_PROOF_OUT)/equiv

eco-proof: eco-cones
	$(call stage,eco-proof,$(ECO_PROOF_OUT)/.inputs,$(LAYOUT_SETTINGS),$(ECO_PROOF_INPUTS),$(ECO_PROOF_OUT)/edited.v,ECO_PROOF_COMMAND)

# Edits, placement, repair and routing on the routed database, into the
# final folder
ECO_ROUTE_INPUTS := $(ECO_PROOF_INPUTS) $(SDC_FUNC) /opt/signoff/sdc.tcl \
	$(KIT)/sky130_fd_sc_hd__ss_100C_1v60.lib $(KIT)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(SRAM_LIB)
ECO_ROUTE_COMMAND = mkdir -p $(ECO_OUT) $(FINAL_OUT) && cp $(BASE_FINAL)/$(TOP).odb $(ECO_OUT)/0_start.odb && \
	env $(ECO_ENV) PNR_RESULTS=$(ECO_OUT) $(PNR) flow/functional_eco.tcl > $(ECO_OUT)/functional_eco.log 2>&1 && \
	rm -f $(ECO_OUT)/0_start.odb && \
	grep -h '^eco:\|^worst slack\|^tns\|^Design area' $(ECO_OUT)/functional_eco.log

eco-route: eco-proof
	$(call stage,eco-route,$(ECO_OUT)/.route,$(LAYOUT_SETTINGS),$(ECO_ROUTE_INPUTS),$(FINAL_OUT)/$(TOP).def,ECO_ROUTE_COMMAND)
