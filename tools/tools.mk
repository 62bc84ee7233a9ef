# Tool commands

# Synthesis
SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null)
SYNTH = gatesyn tools/synth.tcl
SYNTH_SUMMARY = grep -h '^synthesis:\|^Note: \[FLOW-040\]\|ERROR'

# RTL lint against black-box views of the kit cells and the SRAM model
LINT_RTL = gatesyn lint --top $(TOP) --rules chip --empty-blackboxes \
	--ours $(KIT_VERILOG)/sky130_fd_sc_hd__blackbox.v --ours $(SRAM_MODEL)

# Versions for the run records
TOOL_VERSIONS = for tool in gatesyn laypnr poppy eqcheck; do $$tool --version 2>&1 | head -1; done

# Four-state simulation with the kit's cell models
SIM4 = poppy sim -DFUNCTIONAL -DUNIT_DELAY= -v $(KIT_VERILOG)/primitives.v -v $(KIT_VERILOG)/sky130_fd_sc_hd.v --threads 4
SIM4_VERSION := $(shell poppy --version 2>/dev/null | head -1)
