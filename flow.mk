# Layout flow to global routing

FLOW_TARGETS += floorplan place groute check-floorplan test-floorplan layout-images
PLACE_OUT ?= $(BASE_OUT)/place
LAYOUT_ENV = PNR_KIT=$(KIT) PNR_NETLIST=$(BASE_SYNTH_OUT)/$(TOP).v PNR_SDC=$(SDC_FUNC) PNR_RESULTS=$(PLACE_OUT)
# Each stage reruns when its own script, the shared setup, the netlist, the
# constraints or the database that it starts from changes
LAYOUT_INPUTS := flow/setup.tcl flow/config.tcl $(BASE_SYNTH_OUT)/$(TOP).v $(SDC_FUNC) /opt/signoff/sdc.tcl \
	$(KIT)/sky130_fd_sc_hd__ss_100C_1v60.lib $(KIT)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(SRAM_LIB)
LAYOUT_SETTINGS = $(PNR_VERSION)

.PHONY: groute check-floorplan test-floorplan layout-images

# Floorplan, power grid and scan swap
FLOORPLAN_COMMAND = mkdir -p $(PLACE_OUT) && \
	$(LAYOUT_ENV) $(PNR) flow/floorplan.tcl > $(PLACE_OUT)/1_floorplan.log 2>&1 && \
	$(LAYOUT_ENV) $(PNR) flow/pdn.tcl > $(PLACE_OUT)/2_grid.log 2>&1 && \
	$(LAYOUT_ENV) SCAN_STEP=swap $(PNR) flow/scan.tcl > $(PLACE_OUT)/3_scan.log 2>&1 && \
	grep -h '^floorplan:\|^grid:\|^scan:' $(PLACE_OUT)/1_floorplan.log $(PLACE_OUT)/2_grid.log $(PLACE_OUT)/3_scan.log

floorplan: base-synth
	$(call stage,floorplan,$(PLACE_OUT)/.floorplan,$(LAYOUT_SETTINGS),$(LAYOUT_INPUTS) flow/floorplan.tcl flow/pdn.tcl flow/scan.tcl,$(PLACE_OUT)/3_scan.odb,FLOORPLAN_COMMAND)

# Global placement, its check, scan stitch and detailed placement
PLACE_COMMAND = \
	$(LAYOUT_ENV) PLACE_STEP=global $(PNR) flow/place.tcl > $(PLACE_OUT)/4_gplace.log 2>&1 && \
	{ CHECK_DB=$(PLACE_OUT)/4_gplace.odb CHECK_STAGE=first $(PNR) scripts/check_floorplan.tcl \
		> $(PLACE_OUT)/reports/first_placement.txt 2>&1; grep 'check:\|MISS\|utilization\|region\|die ' \
		$(PLACE_OUT)/reports/first_placement.txt; true; } && \
	$(LAYOUT_ENV) SCAN_STEP=stitch $(PNR) flow/scan.tcl > $(PLACE_OUT)/5_stitch.log 2>&1 && \
	grep -h '^scan:' $(PLACE_OUT)/5_stitch.log && \
	$(LAYOUT_ENV) PLACE_STEP=detail $(PNR) flow/place.tcl > $(PLACE_OUT)/6_place.log 2>&1 && \
	grep -h '^worst slack\|^tns\|^Design area' $(PLACE_OUT)/6_place.log

place: floorplan
	$(call stage,place,$(PLACE_OUT)/.place,$(LAYOUT_SETTINGS),$(LAYOUT_INPUTS) flow/place.tcl flow/spares.tcl flow/reset_tree.tcl flow/scan.tcl scripts/check_floorplan.tcl $(PLACE_OUT)/3_scan.odb,$(PLACE_OUT)/$(TOP).def,PLACE_COMMAND)

# Global routing
GROUTE_COMMAND = \
	$(LAYOUT_ENV) $(PNR) flow/groute.tcl > $(PLACE_OUT)/7_groute.log 2>&1 && \
	sed -n '/Final congestion report/,/^Total/p' $(PLACE_OUT)/7_groute.log && \
	grep -h '^worst slack\|^tns' $(PLACE_OUT)/7_groute.log

groute: place
	$(call stage,groute,$(PLACE_OUT)/.groute,$(LAYOUT_SETTINGS),$(LAYOUT_INPUTS) flow/groute.tcl $(PLACE_OUT)/6_place.odb,$(PLACE_OUT)/7_groute.odb,GROUTE_COMMAND)

# Floorplan and scan targets, at first placement and once placed
check-floorplan: place
	CHECK_DB=$(PLACE_OUT)/4_gplace.odb CHECK_STAGE=first $(PNR) scripts/check_floorplan.tcl
	CHECK_DB=$(PLACE_OUT)/6_place.odb CHECK_STAGE=placed $(PNR) scripts/check_floorplan.tcl

# The check, seen to refuse a turned macro, a stray pin and a cut chain
test-floorplan: place
	sh tests/floorplan/run.sh "$(PNR)" $(PLACE_OUT)/6_place.odb build/tests/floorplan

# Pictures of the placed layout and of the routing congestion
layout-images: groute
	mkdir -p doc/images
	PNR_RESULTS=$(PLACE_OUT) PNR_IMAGE=doc/images/$(TOP)_placement.png QT_QPA_PLATFORM=offscreen \
		openroad -no_init -exit flow/image.tcl > $(PLACE_OUT)/image.log 2>&1
	python3 flow/congestion_map.py $(PLACE_OUT)/$(TOP).def $(PLACE_OUT)/reports/congestion.rpt \
		doc/images/$(TOP)_congestion.png

# Clock tree, routing, ECO and GDS

FLOW_TARGETS += cts route eco gds layout
ROUTE_OUT ?= $(BASE_OUT)/route
BASE_FINAL := $(BASE_OUT)/final
FINAL_OUT ?= build/$(TOP)/final
ROUTE_ENV = PNR_KIT=$(KIT) PNR_NETLIST=$(BASE_SYNTH_OUT)/$(TOP).v PNR_SDC=$(SDC_FUNC) PNR_RESULTS=$(ROUTE_OUT) $(PNR_OPTIONS)
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/sky130hd
CELL_GDS := $(CELL_DIR)/gds/sky130_fd_sc_hd.gds
SRAM_GDS := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(SRAM).gds

.PHONY: cts route eco gds layout

# The route results sit beside the placement results, which the scripts
# read as ../place and ../final (BASE_FINAL)
CTS_COMMAND = mkdir -p $(ROUTE_OUT) && \
	$(ROUTE_ENV) $(PNR) flow/cts.tcl > $(ROUTE_OUT)/8_cts.log 2>&1 && \
	grep -h '^timing:\|^worst slack\|^tns\|^Design area\|$(PNR_TREE_LINES)' $(ROUTE_OUT)/8_cts.log

cts: place
	$(call stage,cts,$(ROUTE_OUT)/.cts,$(LAYOUT_SETTINGS),$(LAYOUT_INPUTS) flow/cts.tcl flow/clock.tcl $(PLACE_OUT)/6_place.odb,$(ROUTE_OUT)/8_cts.odb,CTS_COMMAND)

ROUTE_COMMAND = \
	$(ROUTE_ENV) $(PNR) flow/route.tcl > $(ROUTE_OUT)/9_route.log 2>&1 && \
	grep -h '^timing:\|^worst slack\|^tns\|^Design area\|$(PNR_OVERFLOW_LINES)\|^route:' $(ROUTE_OUT)/9_route.log

route: cts
	$(call stage,route,$(ROUTE_OUT)/.route,$(LAYOUT_SETTINGS),$(LAYOUT_INPUTS) flow/route.tcl flow/clock.tcl $(ROUTE_OUT)/8_cts.odb,$(BASE_FINAL)/$(TOP).odb,ROUTE_COMMAND)

# Last repairs on the routed design; it reports and stops when none is needed
ECO_COMMAND = \
	$(ROUTE_ENV) $(PNR) flow/eco.tcl > $(ROUTE_OUT)/12_eco.log 2>&1 && \
	grep -h '^eco:\|^worst slack\|^tns' $(ROUTE_OUT)/12_eco.log

eco: route
	$(call stage,eco,$(ROUTE_OUT)/.eco,$(LAYOUT_SETTINGS),$(LAYOUT_INPUTS) flow/eco.tcl flow/fill.tcl $(PNR_ECO_REPAIR) $(ROUTE_OUT)/10_route.odb,$(BASE_FINAL)/$(TOP).def,ECO_COMMAND)

# Stream the GDS from the final DEF, the kit's cells and the SRAM
GDS_COMMAND = \
	klayout -zz -r flow/gds.py -rd def_file=$(FINAL_OUT)/$(TOP).def -rd out=$(FINAL_OUT)/$(TOP).gds -rd top=$(TOP) \
		-rd lyt=$(PLATFORM_DIR)/sky130hd.lyt \
		-rd lefs="$(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(FINAL_OUT)/$(SRAM).lef" \
		-rd gds="$(CELL_GDS) $(SRAM_GDS)" > $(FINAL_OUT)/gds.log 2>&1 && \
	grep '^gds:' $(FINAL_OUT)/gds.log

gds: eco-route
	$(call stage,gds,$(FINAL_OUT)/.gds,$(LAYOUT_SETTINGS),flow/gds.py $(FINAL_OUT)/$(TOP).def $(CELL_GDS) $(SRAM_GDS),$(FINAL_OUT)/$(TOP).gds,GDS_COMMAND)

# All stages, and a picture of the routed layout
layout: gds
	mkdir -p doc/images
	PNR_RESULTS=$(FINAL_OUT) PNR_IMAGE=doc/images/$(TOP)_routed.png QT_QPA_PLATFORM=offscreen \
		openroad -no_init -exit flow/image.tcl > $(FINAL_OUT)/image.log 2>&1
