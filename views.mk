# Hand-off views of the routed block

VIEWS_OUT ?= build/$(TOP)/views
VIEWS_ENV = PNR_KIT=$(KIT) PNR_SDC=$(SDC_FUNC) VIEWS_FINAL=$(FINAL_OUT) VIEWS_RESULTS=$(VIEWS_OUT) \
	VIEWS_CORNERS='$(CORNERS)'
VIEWS_INPUTS = flow/views.tcl flow/config.tcl $(FINAL_OUT)/$(TOP).odb
VIEWS_SETTINGS = $(CORNERS) $(PNR_VERSION)
VIEW_RC_RULES := $(foreach extreme,min nom max,$(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$(extreme).calibre)
VIEW_SPEFS := $(foreach corner,$(CORNERS),$(VIEWS_OUT)/$(TOP)_$(corner).spef)
VIEW_LIB_TARGETS := $(addprefix view-lib-,$(CORNERS))

.PHONY: views view-lef view-spef view-lib $(VIEW_LIB_TARGETS) view-sdc view-netlist check-views

views: view-lef view-spef view-lib view-sdc view-netlist

# Abstract with pins and obstructions
VIEW_LEF_COMMAND = mkdir -p $(VIEWS_OUT)/logs && \
	$(VIEWS_ENV) VIEWS_STEP=lef $(PNR) flow/views.tcl > $(VIEWS_OUT)/logs/lef.log 2>&1 && \
	grep -h '^views:' $(VIEWS_OUT)/logs/lef.log

view-lef: eco
	$(call stage,view-lef,$(VIEWS_OUT)/.lef,$(VIEWS_SETTINGS),$(VIEWS_INPUTS),$(VIEWS_OUT)/$(TOP).lef,VIEW_LEF_COMMAND)

# Parasitics of every corner, from the kit's RC rules
VIEW_SPEF_COMMAND = mkdir -p $(VIEWS_OUT)/logs && \
	$(VIEWS_ENV) VIEWS_STEP=spef $(PNR) flow/views.tcl > $(VIEWS_OUT)/logs/spef.log 2>&1 && \
	grep -h '^views:' $(VIEWS_OUT)/logs/spef.log

view-spef: eco
	$(call stage,view-spef,$(VIEWS_OUT)/.spef,$(VIEWS_SETTINGS),$(VIEWS_INPUTS) $(VIEW_RC_RULES),$(lastword $(VIEW_SPEFS)),VIEW_SPEF_COMMAND)

# Timing model, one session a corner
VIEW_LIB_COMMAND = mkdir -p $(VIEWS_OUT)/logs && \
	$(VIEWS_ENV) VIEWS_STEP=lib VIEWS_CORNER=$* $(PNR) flow/views.tcl > $(VIEWS_OUT)/logs/lib_$*.log 2>&1 && \
	grep -h '^views:\|^worst slack' $(VIEWS_OUT)/logs/lib_$*.log

view-lib: $(VIEW_LIB_TARGETS)

$(VIEW_LIB_TARGETS): view-lib-%: view-spef
	$(call stage,view-lib-$*,$(VIEWS_OUT)/.lib_$*,$(VIEWS_SETTINGS),$(VIEWS_INPUTS) $(SDC_FUNC) /opt/signoff/sdc.tcl \
		$(KIT)/sky130_fd_sc_hd__$*.lib $(SRAM_LIB) $(VIEWS_OUT)/$(TOP)_$*.spef,$(VIEWS_OUT)/$(TOP)_$*.lib,VIEW_LIB_COMMAND)

# Functional constraints as delivered
VIEW_SDC_COMMAND = mkdir -p $(VIEWS_OUT)/logs && \
	$(VIEWS_ENV) VIEWS_STEP=sdc $(PNR) flow/views.tcl > $(VIEWS_OUT)/logs/sdc.log 2>&1 && \
	grep -h '^views:' $(VIEWS_OUT)/logs/sdc.log

view-sdc: view-spef
	$(call stage,view-sdc,$(VIEWS_OUT)/.sdc,$(VIEWS_SETTINGS),$(VIEWS_INPUTS) $(SDC_FUNC) /opt/signoff/sdc.tcl \
		$(foreach corner,$(CORNERS),$(KIT)/sky130_fd_sc_hd__$(corner).lib) $(SRAM_LIB) $(VIEW_SPEFS),$(VIEWS_OUT)/$(TOP).sdc,VIEW_SDC_COMMAND)

# Routed netlist
VIEW_NETLIST_COMMAND = cp $(FINAL_OUT)/$(TOP).v $(VIEWS_OUT)/$(TOP).v && echo "views: netlist copied"

view-netlist: eco
	$(call stage,view-netlist,$(VIEWS_OUT)/.netlist,,$(FINAL_OUT)/$(TOP).v,$(VIEWS_OUT)/$(TOP).v,VIEW_NETLIST_COMMAND)

# Checks of the views in the open tools: pins, obstructions and die of the
# abstract, ports and clock arcs of each model, and the parasitics and
# constraints timed on the netlist
check-views: views
	@mkdir -p $(VIEWS_OUT)/logs
	@$(VIEWS_ENV) VIEWS_STEP=check openroad -no_init -exit flow/views.tcl > $(VIEWS_OUT)/logs/check.log 2>&1; \
		status=$$?; grep -h '^views:\|^Error' $(VIEWS_OUT)/logs/check.log; exit $$status
