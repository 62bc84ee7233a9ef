# Hand-off views of the routed block

VIEWS_OUT ?= build/$(TOP)/views
# Stage that makes the final layout; empty to take the layout as it stands
VIEWS_STAGE ?= gds
# Targets that build the views before a check; empty to check the views as they stand
VIEWS_BUILD ?= views
VIEW_MODES := func shift
# Constraints of each mode
VIEW_SDC_func ?= constraints/$(TOP)_func.sdc
VIEW_SDC_shift ?= constraints/$(TOP)_shift.sdc
VIEWS_STITCH ?= $(ECO_OUT)/scan_chains.tsv
VIEW_CASES := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(CORNERS),$(mode)-$(corner)))
VIEWS_ENV = PNR_KIT=$(KIT) VIEWS_FINAL=$(FINAL_OUT) VIEWS_RESULTS=$(VIEWS_OUT) VIEWS_CORNERS='$(CORNERS)' \
	VIEWS_STITCH=$(VIEWS_STITCH) PLATFORM_DIR=$(PLATFORM_DIR)
VIEWS_INPUTS = flow/views.tcl flow/config.tcl scripts/clock_arrivals.tcl $(FINAL_OUT)/$(TOP).odb
VIEWS_SETTINGS = $(CORNERS) $(PNR_VERSION)
# RC rules of each corner: maximum at ss, nominal at tt, minimum at ff
VIEW_RC_ss := max
VIEW_RC_tt := nom
VIEW_RC_ff := min
VIEW_SPEFS := $(foreach corner,$(CORNERS),$(VIEWS_OUT)/$(TOP)_$(corner).spef)
VIEW_TIMER = openroad -no_init -exit
VIEW_MODEL_TIMER = sta -no_init -exit

# Mode and corner of a case such as func-ss_100C_1v60
case_mode = $(word 1,$(subst -, ,$(1)))
case_corner = $(word 2,$(subst -, ,$(1)))

# Run one step of flow/views.tcl. Arguments: log name, settings, tool
define view_step
	@mkdir -p $(VIEWS_OUT)/logs
	@$(VIEWS_ENV) $(2) $(3) flow/views.tcl > $(VIEWS_OUT)/logs/$(1).log 2>&1; status=$$?; \
		grep -h '^views:\|^Error' $(VIEWS_OUT)/logs/$(1).log; \
		[ $$status -eq 0 ] && ! grep -q '^Error' $(VIEWS_OUT)/logs/$(1).log || \
		{ echo "$(1): FAIL, log in $(VIEWS_OUT)/logs/$(1).log"; exit 1; }
endef

.PHONY: views view-gds view-lef view-spef $(addprefix view-spef-,$(CORNERS)) view-lib view-sdc view-netlist \
	$(addprefix view-lib-,$(VIEW_CASES)) $(addprefix view-sdc-,$(VIEW_MODES)) \
	report-cells report-scan report-timing $(addprefix report-timing-,$(VIEW_CASES)) report-tables \
	release-notes-table view-spares

views: view-gds view-lef view-spef view-lib view-sdc view-netlist view-spares report-cells report-scan report-timing \
	report-tables release-notes-table

# Layout as streamed, with the dates of the library and of every cell set to
# zero, as the stream writer leaves them when told to omit timestamps. A
# layout streamed with the dates in it then gives the same view as one
# streamed without them.
define VIEW_GDS_WRITE
import struct
import sys

source, target = sys.argv[1:3]
data = bytearray(open(source, "rb").read())
dated = 0
offset = 0
while offset < len(data):
    length, kind = struct.unpack(">HH", data[offset:offset + 4])
    if length < 4:
        sys.exit(f"views: FAIL record of {length} bytes at byte {offset} of {source}")
    # BGNLIB and BGNSTR hold a modification and an access date
    if kind in (0x0102, 0x0502):
        dated += any(data[offset + 4:offset + length])
        data[offset + 4:offset + length] = bytes(length - 4)
    offset += length
    # Stop at ENDLIB, because the writer pads the last block with zeros
    if kind == 0x0400:
        break
open(target, "wb").write(data)
print(f"views: GDS written, dates cleared in {dated} records")
endef
export VIEW_GDS_WRITE

VIEW_GDS_COMMAND = mkdir -p $(VIEWS_OUT) && python3 -c "$$VIEW_GDS_WRITE" $(FINAL_OUT)/$(TOP).gds $(VIEWS_OUT)/$(TOP).gds

view-gds: $(VIEWS_STAGE)
	$(call stage,view-gds,$(VIEWS_OUT)/.gds,,views.mk $(FINAL_OUT)/$(TOP).gds,$(VIEWS_OUT)/$(TOP).gds,VIEW_GDS_COMMAND)

# Abstract with pins, straps and obstructions
VIEW_LEF_COMMAND = mkdir -p $(VIEWS_OUT)/logs && \
	$(VIEWS_ENV) VIEWS_STEP=lef $(PNR) flow/views.tcl > $(VIEWS_OUT)/logs/lef.log 2>&1 && \
	grep -h '^views:' $(VIEWS_OUT)/logs/lef.log

view-lef: $(VIEWS_STAGE)
	$(call stage,view-lef,$(VIEWS_OUT)/.lef,$(VIEWS_SETTINGS),$(VIEWS_INPUTS),$(VIEWS_OUT)/$(TOP).lef,VIEW_LEF_COMMAND)

# Parasitics of each corner, one session each, from the kit's RC rules, in
# the open extractor that sign-off runs
VIEW_SPEF_COMMAND = mkdir -p $(VIEWS_OUT)/logs && \
	$(VIEWS_ENV) VIEWS_STEP=spef VIEWS_CORNER=$* $(VIEW_TIMER) flow/views.tcl > $(VIEWS_OUT)/logs/spef_$*.log 2>&1 && \
	grep -h '^views:' $(VIEWS_OUT)/logs/spef_$*.log

view-spef: $(addprefix view-spef-,$(CORNERS))

$(addprefix view-spef-,$(CORNERS)): view-spef-%: $(VIEWS_STAGE)
	$(call stage,view-spef-$*,$(VIEWS_OUT)/.spef_$*,$(VIEWS_SETTINGS),flow/views.tcl flow/config.tcl $(FINAL_OUT)/$(TOP).def \
		$(FINAL_OUT)/$(SRAM).lef $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$(VIEW_RC_$(firstword $(subst _, ,$*))).calibre,$(VIEWS_OUT)/$(TOP)_$*.spef,VIEW_SPEF_COMMAND)

# Routed netlist as the flow wrote it, and again with supply pins
VIEW_NETLIST_COMMAND = mkdir -p $(VIEWS_OUT)/logs && cp $(FINAL_OUT)/$(TOP).v $(VIEWS_OUT)/$(TOP).v && \
	$(VIEWS_ENV) VIEWS_STEP=netlist $(PNR) flow/views.tcl > $(VIEWS_OUT)/logs/netlist.log 2>&1 && \
	grep -h '^views:' $(VIEWS_OUT)/logs/netlist.log

view-netlist: $(VIEWS_STAGE)
	$(call stage,view-netlist,$(VIEWS_OUT)/.netlist,$(VIEWS_SETTINGS),$(VIEWS_INPUTS) $(FINAL_OUT)/$(TOP).v,$(VIEWS_OUT)/$(TOP)_pg.v,VIEW_NETLIST_COMMAND)

# Constraints of each mode as delivered, without a source of any installed file
VIEW_SDC_COMMAND = mkdir -p $(VIEWS_OUT)/logs && \
	{ $(VIEWS_ENV) VIEWS_STEP=sdc VIEWS_MODE=$* VIEWS_SDC=$(VIEW_SDC_$*) $(PNR) flow/views.tcl \
		> $(VIEWS_OUT)/logs/sdc_$*.log 2>&1; status=$$?; grep -h '^views:' $(VIEWS_OUT)/logs/sdc_$*.log; [ $$status -eq 0 ]; }

view-sdc: $(addprefix view-sdc-,$(VIEW_MODES))

$(addprefix view-sdc-,$(VIEW_MODES)): view-sdc-%: view-spef
	$(call stage,view-sdc-$*,$(VIEWS_OUT)/.sdc_$*,$(VIEWS_SETTINGS),$(VIEWS_INPUTS) $(VIEW_SDC_$*) /opt/signoff/sdc.tcl \
		$(foreach corner,$(CORNERS),$(KIT)/sky130_fd_sc_hd__$(corner).lib) $(SRAM_LIB) $(VIEW_SPEFS),$(VIEWS_OUT)/$(TOP)_$*.sdc,VIEW_SDC_COMMAND)

# Timing model of each mode and corner, one session each
VIEW_LIB_COMMAND = mkdir -p $(VIEWS_OUT)/logs && \
	$(VIEWS_ENV) VIEWS_STEP=lib VIEWS_MODE=$(call case_mode,$*) VIEWS_CORNER=$(call case_corner,$*) \
		VIEWS_SDC=$(VIEW_SDC_$(call case_mode,$*)) $(PNR) flow/views.tcl > $(VIEWS_OUT)/logs/lib_$*.log 2>&1 && \
	grep -h '^views:\|^worst slack' $(VIEWS_OUT)/logs/lib_$*.log

view-lib: $(addprefix view-lib-,$(VIEW_CASES))

$(addprefix view-lib-,$(VIEW_CASES)): view-lib-%: view-spef
	$(call stage,view-lib-$*,$(VIEWS_OUT)/.lib_$*,$(VIEWS_SETTINGS),$(VIEWS_INPUTS) $(VIEW_SDC_$(call case_mode,$*)) \
		/opt/signoff/sdc.tcl $(KIT)/sky130_fd_sc_hd__$(call case_corner,$*).lib $(SRAM_LIB) \
		$(VIEWS_OUT)/$(TOP)_$(call case_corner,$*).spef,$(VIEWS_OUT)/$(TOP)_$(subst -,_,$*).lib,VIEW_LIB_COMMAND)

# Spare cell groups of the routed layout: group, centre and cells
VIEW_SPARES_COMMAND = mkdir -p $(VIEWS_OUT)/logs && \
	SPARE_DB=$(FINAL_OUT)/$(TOP).odb SPARE_TABLE=$(VIEWS_OUT)/spare_cells.tsv $(PNR) flow/spares.tcl \
		> $(VIEWS_OUT)/logs/spares.log 2>&1 && \
	grep -h '^spares:' $(VIEWS_OUT)/logs/spares.log

view-spares: $(VIEWS_STAGE)
	$(call stage,view-spares,$(VIEWS_OUT)/.spares,$(VIEWS_SETTINGS),flow/spares.tcl flow/config.tcl $(FINAL_OUT)/$(TOP).odb,$(VIEWS_OUT)/spare_cells.tsv,VIEW_SPARES_COMMAND)

# Cell list of the routed netlist, clock tree and hold buffers included
VIEWS_NETLIST ?= $(VIEWS_OUT)/$(TOP).v

report-cells: kit $(if $(VIEWS_BUILD),view-netlist)
	@mkdir -p $(VIEWS_OUT)/checks
	@tclsh scripts/check_cell_list.tcl $(VIEWS_NETLIST) $(KIT)/approved_cells.txt -allow $(SRAM) \
		> $(VIEWS_OUT)/checks/cell_check.log; true
	$(call view_step,cells,VIEWS_STEP=cells VIEWS_NETLIST=$(VIEWS_NETLIST),tclsh)

# Scan chains of the routed layout against the stitch table
report-scan: $(VIEWS_STAGE)
	$(call view_step,scan,VIEWS_STEP=scan,$(PNR))

# Port slacks and clock arrival of each mode and corner on the views
report-timing: $(addprefix report-timing-,$(VIEW_CASES))

$(addprefix report-timing-,$(VIEW_CASES)): report-timing-%: view-netlist view-spef view-sdc
	$(call view_step,timing_$*,VIEWS_STEP=timing VIEWS_MODE=$(call case_mode,$*) VIEWS_CORNER=$(call case_corner,$*),$(VIEW_TIMER))

# Tables for the integration notes: pins, straps and clock insertion
report-tables: view-lef report-timing
	$(call view_step,tables,VIEWS_STEP=tables,tclsh)

# sha256 of every view, as a table for the release notes
VIEW_FILES = $(TOP).gds $(TOP).lef $(TOP).v $(TOP)_pg.v $(foreach corner,$(CORNERS),$(TOP)_$(corner).spef) \
	$(foreach case,$(VIEW_CASES),$(TOP)_$(subst -,_,$(case)).lib) $(foreach mode,$(VIEW_MODES),$(TOP)_$(mode).sdc) \
	cell_list.rpt scan_chains.tsv spare_cells.tsv

release-notes-table: view-gds view-lef view-spef view-lib view-sdc view-netlist view-spares report-cells report-scan
	@echo "release-notes-table: sha256 of $(words $(VIEW_FILES)) files in $(VIEWS_OUT)"
	@{ printf '.. list-table::\n   :header-rows: 1\n\n   * - File\n     - sha256\n'; \
		for file in $(VIEW_FILES); do \
			[ -f $(VIEWS_OUT)/$$file ] || { echo "release-notes-table: FAIL, no $$file"; exit 1; }; \
			sum=$$(sha256sum $(VIEWS_OUT)/$$file | cut -d' ' -f1); \
			printf '   * - ``%s``\n     - ``%s``\n' $$file $$sum; \
		done; } > $(VIEWS_OUT)/checksums.rst
	@echo "release-notes-table: written to $(VIEWS_OUT)/checksums.rst"

# The spare table of the release notes, from the delivered spare_cells.tsv
.PHONY: release-notes-spares
release-notes-spares: view-spares
	@awk -F'\t' 'NR == 1 { if ($$1 != "group" || NF != 4) { print "release-notes-spares: FAIL, unexpected header"; exit 1 } \
		printf ".. list-table::\n   :header-rows: 1\n\n   * - Group\n     - x (um)\n     - y (um)\n     - Cells\n"; next } \
		NF != 4 { print "release-notes-spares: FAIL, line " NR " has " NF " fields"; exit 1 } \
		{ printf "   * - %s\n     - %s\n     - %s\n     - %s\n", $$1, $$2, $$3, $$4; rows++ } \
		END { if (rows == 0) { print "release-notes-spares: FAIL, no groups"; exit 1 } }' \
		$(VIEWS_OUT)/spare_cells.tsv > $(VIEWS_OUT)/spares.rst || { cat $(VIEWS_OUT)/spares.rst | tail -1; exit 1; }
	@echo "release-notes-spares: $$(grep -c '^   \* - [0-9]' $(VIEWS_OUT)/spares.rst) groups written to $(VIEWS_OUT)/spares.rst"

# Checks of the views in the open tools
.PHONY: check-views check-abstract check-gds check-netlists \
	$(addprefix check-delivered-,$(VIEW_CASES)) $(addprefix check-project-,$(VIEW_CASES)) \
	$(addprefix check-sdc-,$(VIEW_CASES)) $(addprefix check-lib-,$(VIEW_CASES)) report-ports

check-views: check-abstract check-gds check-netlists $(addprefix check-sdc-,$(VIEW_CASES)) \
	$(addprefix check-lib-,$(VIEW_CASES)) report-ports
	@echo "check-views: PASS"

# Abstract against the layout: size, pins, straps and obstructions
check-abstract: $(VIEWS_BUILD)
	$(call view_step,abstract,VIEWS_STEP=abstract,$(PNR))

# Netlists with and without supply pins hold the same cells
check-netlists: $(VIEWS_BUILD)
	$(call view_step,netlists,VIEWS_STEP=netlists,tclsh)

# Constraints as delivered, timed on the views, with the parasitics of each
# loaded net present, against the project's own constraints
$(addprefix check-delivered-,$(VIEW_CASES)): check-delivered-%: $(VIEWS_BUILD)
	$(call view_step,delivered_$*,VIEWS_STEP=delivered VIEWS_MODE=$(call case_mode,$*) VIEWS_CORNER=$(call case_corner,$*),$(VIEW_TIMER))

$(addprefix check-project-,$(VIEW_CASES)): check-project-%: $(VIEWS_BUILD)
	$(call view_step,project_$*,VIEWS_STEP=project VIEWS_MODE=$(call case_mode,$*) VIEWS_CORNER=$(call case_corner,$*) \
		VIEWS_SDC=$(VIEW_SDC_$(call case_mode,$*)),$(VIEW_TIMER))

$(addprefix check-sdc-,$(VIEW_CASES)): check-sdc-%: $(if $(VIEWS_BUILD),check-delivered-% check-project-%)
	$(call view_step,compare_$*,VIEWS_STEP=compare VIEWS_MODE=$(call case_mode,$*) VIEWS_CORNER=$(call case_corner,$*),tclsh)

# Each timing model against the flat block's slacks and clock arrival
$(addprefix check-lib-,$(VIEW_CASES)): check-lib-%: $(VIEWS_BUILD)
	$(call view_step,model_$*,VIEWS_STEP=model VIEWS_MODE=$(call case_mode,$*) VIEWS_CORNER=$(call case_corner,$*),$(VIEW_MODEL_TIMER))

# Port figures of the flat block, the worst of each bus, and the slacks of
# the known risks
report-ports: $(if $(VIEWS_BUILD),$(addprefix check-lib-,$(VIEW_CASES)) $(addprefix check-sdc-,$(VIEW_CASES)))
	$(call view_step,ports,VIEWS_STEP=ports,tclsh)

# GDS: one top cell of the die's size, and every pin of the abstract on its
# pin and drawing layers with its label
define VIEW_GDS_CHECK
import re
import struct
import sys

import klayout.db as db

gds, lef, top = sys.argv[1:4]
layers = {"met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
failures = 0


def fail(message):
    global failures
    print(f"views: FAIL {message}")
    failures += 1


pins = {}
size = None
section = layer = None
for line in open(lef):
    words = line.split()
    if words[:1] == ["SIZE"]:
        size = (float(words[1]), float(words[3]))
    elif words[:1] == ["PIN"]:
        section = words[1]
    elif words[:1] == ["OBS"]:
        section = None
    elif words[:1] == ["LAYER"]:
        layer = words[1]
    elif words[:1] == ["RECT"] and section:
        pins.setdefault(section, []).append((layer, [float(word) for word in words[1:5]]))

# Dates in the library and cell headers make each build differ
data = open(gds, "rb").read()
dated = 0
offset = 0
while offset + 4 <= len(data):
    length, kind = struct.unpack(">HH", data[offset:offset + 4])
    if length < 4 or kind == 0x0400:
        break
    if kind in (0x0102, 0x0502) and any(data[offset + 4:offset + length]):
        dated += 1
    offset += length
if dated:
    fail(f"the GDS carries dates in {dated} library and cell headers")

layout = db.Layout()
layout.read(gds)
tops = [cell.name for cell in layout.top_cells()]
if tops != [top]:
    fail(f"top cells {tops}, not {top}")
cell = layout.cell(top)
unit = layout.dbu
boundary = db.Region(cell.shapes(layout.layer(235, 4)))
if boundary.bbox() != db.Box(0, 0, round(size[0] / unit), round(size[1] / unit)):
    fail(f"boundary {boundary.bbox()}, die {size[0]} x {size[1]} um")

# Compare the pin boxes of each layer at once with the layout's shapes
# that touch them, because the drawn layers hold hundreds of thousands
boxes = {}
for name, shapes in pins.items():
    for layer, (x0, y0, x1, y1) in shapes:
        box = db.Box(round(x0 / unit), round(y0 / unit), round(x1 / unit), round(y1 / unit))
        boxes.setdefault(layer, []).append((name, box))
labelled = set()
for layer, entries in boxes.items():
    number = layers[layer]
    wanted = db.Region()
    for name, box in entries:
        wanted.insert(box)
    for datatype in (16, 20):
        shapes = db.Region(cell.begin_shapes_rec_touching(layout.layer(number, datatype), wanted.bbox()))
        missing = wanted - shapes.interacting(wanted)
        for name, box in entries:
            if not (db.Region(box) & missing).is_empty():
                fail(f"{name} lacks its {layer} shape on datatype {datatype}")
    found = {}
    for shape in cell.shapes(layout.layer(number, 5)).each(db.Shapes.STexts):
        found.setdefault(shape.text_string, []).append(db.Point(shape.text.x, shape.text.y))
    for name, box in entries:
        if any(box.contains(point) for point in found.get(name, [])):
            labelled.add(name)
for name in pins:
    if name not in labelled:
        fail(f"{name} has no label on its pin")

print(f"views: GDS top {top} without dates, {len(pins)} pins of the abstract on their layers, with labels")
print(f"views: gds {'FAIL' if failures else 'PASS'}")
sys.exit(1 if failures else 0)
endef
export VIEW_GDS_CHECK

check-gds: $(VIEWS_BUILD)
	@mkdir -p $(VIEWS_OUT)/logs
	@python3 -c "$$VIEW_GDS_CHECK" $(VIEWS_OUT)/$(TOP).gds $(VIEWS_OUT)/$(TOP).lef $(TOP) > $(VIEWS_OUT)/logs/gds.log 2>&1; \
		status=$$?; grep -h '^views:' $(VIEWS_OUT)/logs/gds.log; \
		[ $$status -eq 0 ] || { grep -v '^views:' $(VIEWS_OUT)/logs/gds.log | tail -n 3; echo "check-gds: FAIL"; exit 1; }

# The checks, seen to refuse views with planted faults
VIEWS_TEST_OUT ?= build/tests/views
# Input timed against both clocks in shift mode
VIEWS_TEST_SHARED ?= scan_en

.PHONY: test-check-views

test-check-views:
	sh tests/views/run.sh $(VIEWS_OUT) $(VIEWS_TEST_OUT) $(VIEWS_STITCH) $(VIEWS_TEST_SHARED)
