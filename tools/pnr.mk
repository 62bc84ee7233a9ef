# Router commands

PNR_VERSION := $(shell laypnr --version 2>/dev/null | head -1)
PNR = laypnr -threads 8 -exit

# Lines of the router's logs that the layout targets print: tree latency
# and skew, global route overflow
PNR_TREE_LINES = CTS-0901
PNR_OVERFLOW_LINES = GRT-9010

# Options of the router's own that the layout scripts take from the
# environment: slew and load repair also buffers nets of ports under case
# analysis, such as the scan enable
PNR_OPTIONS = PNR_REPAIR_DESIGN_OPTIONS=-case_ports PNR_CTS_OPTIONS='-max_skew $(CLOCK_MAX_SKEW)' \
	PNR_ECO_REPAIR=$(PNR_ECO_REPAIR)

# The ECO stage's repair: the router's routed repair, which routes and
# extracts again after each round, puts new repeaters where wires went
# round, and takes back rounds that lose. The stock round of flow/eco.tcl
# made setup worse in each of six rounds on release 1.2's third clock
# attempt (-0.553 to -2.327 ns).
PNR_ECO_REPAIR = tools/pnr_eco.tcl

# The tree builder spends skew on data paths unless it is bounded; the bound
# is the clock_max_skew of flow/config.tcl
CLOCK_MAX_SKEW = 0.08

# The router's check of a routed design, which routes nothing
PNR_DRC_CHECK = detailed_route -check_only
