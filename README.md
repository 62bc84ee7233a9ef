# Sarlat-FAVG

Sarlat-FAVG is the drift-corrected frame averager of an SEM acquisition ASIC. It averages a 16-bit ADC sample stream into pixels, writes each raw frame to DRAM over a 64-bit AXI4 master, measures the frame's drift by cross-correlating four strips against a running reference (four correlator rows of 17 lanes), and adds the frame, shifted by bilinear interpolation, into a 32-bit accumulator image. It is one flat block on sky130hd at 100 MHz with fourteen 512x32 SRAMs, built only from the approved cell list.

<img src="doc/images/sarlat_favg_routed.png" width="420" alt="Routed layout of release 1.4.2: a north and a south tier of turned SRAMs and a middle row of three, with the clock trunk along the slot above the middle row">

**Status: release 1.4.2 is signed off.** `make signoff` on a clean checkout of commit `e6f0b98` ended with `SIGNOFF PASS sarlat_favg: 29 passed` and every own check passing, and the release run in the same checkout (`signoff run signoff/sarlat_favg.toml --release`, locked copy beside it) ended with `SIGNOFF PASS sarlat_favg: 30 passed`. The hand-off views of that layout pass `make check-views` and are described in the release notes and the integration notes. Release 1.4.2 mends the dwell's frame-mark flag, which outlived a run stopped between a mark and the next sample and cost the next run its first frame. The mend is a functional ECO on the routed database of release 1.4.1: the layout stages rebuild release 1.4.1 byte for byte from its RTL, and the ECO copies the changed logic into it, 301 gates for 59 registers. Every figure that release 1.4.1 meets is still met. The `clk` figures are release 1.4.1's and stay open in `signoff/pending`: the latest arrival, 4.211 ns, misses the target of 4.0 ns, and the spread, 0.324 ns, misses 0.30 ns. The global-route overflow of the route stage is release 1.4.1's, 12,492 tracks (release 1.3: 7,013), with 0 violations after detailed routing. The figures below come from that run unless a row names another.

What changed since release 1.4.1 (run record "Release 1.4.2: the frame-mark flag mended by a functional ECO"):

- The dwell's flag of an accepted frame mark now clears in a run's first cycle, and a mark in that cycle starts a frame whatever the flag holds. After a `presetn` stop between a mark and the next sample, the next run's first `adc_frame` had been taken as a plain sample and that frame lost without a report. The interface now limits the plain-sample rule to a mark of the same run.
- The top-level bench has a test for that stop at three delays (`apb_stop_lone_mark`), and the front unit bench starts a run with its first mark in the `run_start` cycle and five cycles later. The release 1.4.1 RTL fails both.
- The layout is built from the release 1.4.1 RTL, which `eco/base_rtl.patch` recreates, and `make eco-route` brings it to the RTL in `rtl/`. The edits are proved equal to the RTL before placement, and the new gates are placed beside the registers that they feed, repaired and routed with every other cell locked.

| Target | Limit | Release 1.4.1, `dc674fd` | Release 1.4.2, `e6f0b98` | State |
|---|---|---|---|---|
| `clk` insertion at ss_100C_1v60 | at most 4.0 ns | 3.887 to 4.211 ns (release 1.4: 3.666 to 4.091 ns, release 1.2: 3.663 to 4.209 ns) | 3.887 to 4.211 ns, measured by `make check-clocks` on sign-off's parasitics (best: 3.658 to 3.992 ns on run r55 of release 1.4) | open |
| `clk` spread at ss_100C_1v60 | at most 0.30 ns | 0.324 ns (release 1.4: 0.425 ns, release 1.2: 0.546 ns) | 0.324 ns | open |
| `pclk` insertion and spread at ss_100C_1v60 | no worse than r47 (2.074 ns, 0.115 ns) | 1.670 to 1.752 ns, 0.082 ns | 1.675 to 1.759 ns, 0.084 ns | met |
| Clock slew at register clock pins, tt | at most 135 ps (sign-off's clocks check: 150 ps) | 133.1 ps | 133.1 ps by sign-off (`make check-clocks`: `clk` 133.1 ps, `pclk` 84.0 ps) | met |
| Power on the workload at tt | at most 245 mW | 203.1 mW | 203.3 mW (SRAM clock pins 12.8, SRAM allowance 112.0, registers 26.2, clock tree 37.6, other 14.6 mW) | met |
| Setup and hold, sign-off, both modes | 0 or more | setup +0.241 ns at ss, hold +0.072 ns at ff | setup +0.217 ns at ss, hold +0.072 ns at ff; 42 of 42 slack items | met |
| Slew, capacitance, fanout | Liberty and 1.5 ns | 0 pins over | 0 pins over in either mode at any corner | met |
| Port skew | 0.5 ns (`clk`), 0.75 ns (`pclk`) | 0.130 ns, 0.045 ns | 0.131 ns, 0.044 ns | met |
| Cells | about 88,000 | 82,869 at synthesis as sign-off counts it | 84,164 at synthesis of the RTL as sign-off counts it (84,178 by the synthesis report, 83,584 by the size check, which leaves out buffers and ties), 17,596 flops; 206,823 instances routed | met |
| Die area | at most 6,367,000 um2 | 6,032,910 um2 | 6,032,910 um2 (2,800.48 x 2,154.24 um) | met |
| Global-route overflow after repair | 0 | 12,492 tracks (12,098 before repair) | 12,492 tracks, the route stage of release 1.4.1; the ECO's incremental global routing left 15 gcell edges over by 15 tracks in all, each with free tracks | open |
| Router violations, antenna, DRC, LVS | 0, 0, 0, clean | 0, 0, 0 (density rules not run), clean | 0, 0, 0 (density rules not run), clean | met |
| Static IR drop | at most 3% | 0.065% | 0.065% (VGND, 1.18 mV), 0.040% (VPWR) | met |
| Frame shift latency, registration rate | 12,000 cycles, 1.10 cycles per pixel | 9,183, 1.029 | 9,183, 1.029 | met |
| Bench, gate level, coverage | 12 runs, 90% of lines and branches | bench 16 of 16 items, gate level 24 of 24, lines 99.4%, branches 98.9% | bench 16 of 16 items, gate level 24 of 24, lines 99.4%, branches 98.9% | met |
| Mutants | 85% of all, 70% of control | 30 of 30 and 19 of 20 | 30 of 30 and 19 of 20; the survivor, numbered 102, is the mutant that `make prove-mutant101` proves equal from reset | met |
| Spare cells | about 45 groups, one per 200 x 200 um of logic | 52 groups (572 cells), farthest logic 228.7 um from a group | 52 groups (572 cells), farthest logic 228.7 um from a group, none moved by the ECO | met |
| Hand-off views | every port and the clock insertion within 20 ps of the flat block | every port within 13.3 ps, insertion within 1 ps, delivered constraints within 2.3 ps; 18 of 18 planted faults refused | every port within 13.2 ps at both modes and every corner, insertion within 2 ps, delivered constraints within 1.7 ps; 18 of 18 planted faults refused; one build | met |

## Releases

| Release | Layout | Commit | Command that rebuilds and signs it off |
|---|---|---|---|
| 1.0 | r46 | `88e20a8` | `make signoff-1.0` |
| 1.1, MIN_STRIPS as a functional ECO on r46 | r47 | `88e20a8` | `make signoff` (release 1.0 rebuilt to GDS, then the ECO) |
| 1.2, clock and power respin of the 1.1 function | third clock attempt with the pass-wise repair stage | `5e07c35` | `make signoff`, then `signoff run signoff/sarlat_favg.toml --release` |
| 1.3, seven functional repairs and four restored items in a new layout | placement draw 1 with the skew mend of the repair stage | `d9dccd3` | `make signoff`, then `signoff run signoff/sarlat_favg.toml --release` |
| 1.4, a stop at a frame mark repaired and the clock insertion traced, in a new layout | placement draw 1 with small clone groups kept near their sites and the last slew swaps of the repair stage | `ea669c0` | `make signoff`, then `signoff run signoff/sarlat_favg.toml --release` |
| 1.4.1, the `pclk` spread restored and the `clk` pads trimmed, in a new route and repair stage of 1.4 | release 1.4's placement and tree stage, run r64 | `dc674fd` | `make signoff`, then `signoff run signoff/sarlat_favg.toml --release` |
| 1.4.2, the dwell's frame-mark flag mended as a functional ECO on 1.4.1 | release 1.4.1's layout, rebuilt from its RTL, and the ECO, run r71 | `e6f0b98` | `make signoff`, then `signoff run signoff/sarlat_favg.toml --release` |

Each command runs in a clean checkout of its commit, with `build/` empty or a link to an empty folder.

## Release 1.1 figures

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Core clock, `func` and `shift` | 10 ns (40 ns in shift), no negative slack, 5% OCV | setup +0.196 ns at ss, hold +0.100 ns at ff; shift mode with `scan_en` free: setup +2.763 ns, hold +0.100 ns; 42 of 42 slack items | slack check | met |
| Clock slew and port skew | 150 ps at typical, 0.5 ns (`clk`) and 0.75 ns (`pclk`) | 148.8 ps (143.5 ps on r46, before the new sinks); 0.234 ns | clocks check | met |
| Slew, capacitance, fanout | Liberty and 1.5 ns | 0 pins over in either mode at any corner | electrical check | met |
| Cells | about 88,000 | 89,811 as sign-off counts the patched synthesis, 17,604 registers | size check | met |
| ECO: start cells moved | 0 | 0 | goals (`cells_moved`) | met |
| ECO: cells added | at most 500 | 312 (297 from the patch, 15 from repair); 171 removed, 0 resized, 1,485 nets rerouted | goals (`cells_added`) | met |
| Frozen pins, pin order, outline, placement, clock tree | unchanged but the listed exceptions | 6 of 6 items pass, 171 swept cells and 9 added clock sinks listed | frozen check | met |
| Cells off the approved list | 0 | 0 of 220,474 in the ECO netlist, clock tree and hold buffers included | `make eco-check-cells` | met |
| Die area | at most 7 mm2 and at most 6,367,000 um2 | 6,078,600 um2 (2,811.06 x 2,162.40 um), unchanged | goals | met |
| Global route overflow | 0 | 6,979 tracks after repair on r46 (5,615 at placement) | route stage of release 1.0 | open |
| Router violations, DRC, LVS, antenna | 0, 0, clean, 0 | 0, 0 (density rules not run), clean, 0 | routing, drc, lvs, antenna checks | met |
| Static IR drop | 3% per rail | 0.105% (1.89 mV), grid fed at its met5 straps | ir check | met |
| Power | estimate with 8 mW per SRAM | 280.4 mW at tt on the workload, 189.6 mW of it in the SRAMs | power check | reported |
| Frame shift after last pixel | at most 12,000 cycles | 9,183 | bench run `workload` | met |
| Registration rate | at most 1.10 cycles per pixel | 1.029 | bench run `workload` | met |
| Bench, gate level | 12 runs pass, RTL and netlists | bench 16 of 16 items with the MIN_STRIPS cases; gate-level 24 of 24 items | bench, gatesim checks | met |
| Coverage | 90% of lines and branches | 99.3% of lines, 98.8% of branches of the patched RTL | coverage check | met |
| Mutants | 26 of 30, 14 of 20 caught | 30 of 30, 19 of 20; the survivor (#101) is proved equivalent | mutants check, `make prove-mutant101` | met |
| Equivalence, ECO netlist to patched RTL | proved | proved before placement and on the routed netlist; sign-off's equiv and rtl checks pass | `make eco-proof`, `make eco-equiv`, equiv and rtl checks | met |
| Scan | full scan, chains of at most 1,200 flops | 24 chains, 17,604 flops, longest 744; shift simulation passes | `make eco-scan-shift` | met |
| Hand-off views | every port and the clock insertion within 20 ps of the flat block | every port within 11.2 ps at both modes and every corner, `scan_en` within 2.5 ps at each clock, insertion within 2 ps; 15 of 15 planted faults refused; two builds equal in all 21 files | `make eco-check-views`, `make eco-test-check-views` at commit `76910d9` | met |

## What you need

The machine's `signoff` command is the project's sign-off and must be on PATH. The build also uses the synthesis, layout, simulation and equivalence tools listed in [tools/README.rst](tools/README.rst), Verilator, OpenROAD, KLayout, Tcl and Python 3, and the sky130A kit in `$PDK_ROOT` (sky130_fd_sc_hd and sky130_sram_macros).

## Building and testing

The test command is `make -j2 ci`. It runs two parts side by side, after making the approved cell library once. The function part runs the cell-list check and its test, the four-state reset check and its planted fault, the unit benches, `signoff run signoff/sarlat_favg.toml --only lock,design,bench,coverage,mutants`, and the equivalence proof of mutant 101 with its observable control. The layout part synthesizes the release 1.4.1 RTL and builds its layout: the floorplan, scan insertion, spare cells and placement, then, beside the floorplan check with its faults and `signoff run --early` on the placed design, the clock trunk, gate clones and trees, routing and the last repair rounds. It then synthesizes the RTL in `rtl/` and makes the functional ECO that brings the routed database to it (the changed cones, the proof of the edits, placement, repair and routing), and runs the routing check, the cell list, the scan shift simulation, the equivalence proof against the RTL and the fold of the gate clones, each with its planted faults, on the final database. The routing check reads no list of open items there, so the final database must have no unrouted net, no router violation and no negative slack. CI leaves out the GDS, the full sign-off command, the views with their checks, and `make check-clocks` and `make power-groups`, which need the sign-off command's parasitics and power table.

A dry run of `.ci/run` on a clean checkout of commit `dc1dd27`, alone on this machine with an empty HOME and the locked copy beside it, passed in 1,672 s (about 28 minutes), against 1,653 s for release 1.4.1. It differs from the signed-off commit `e6f0b98` in documents, the texts of `signoff/pending` and the run records only. The functional ECO's stages add about five minutes to the layout part (the synthesis of the RTL in `rtl/`, the cones about a minute, the proof of the edits under a minute, and placement, repair and routing about two minutes), and the checks of the placed design now run beside the clock tree and routing stages. The later commits change documents only.

| Command | What it does |
|---|---|
| `make kit` | Derives the approved Liberty of each corner into `build/kit/` |
| `make synth` | Synthesizes the RTL with the approved cells and checks the netlist against the list |
| `make base-synth` | Synthesizes the release 1.4.1 RTL, which `eco/base_rtl.patch` takes `rtl/` back to, for the layout under `build/sarlat_favg/base/` |
| `make groute` | Floorplan, power grid, scan insertion, placement and global routing |
| `make eco` | Clock tree, routing and the last repair rounds of the release 1.4.1 layout |
| `make eco-proof` | The functional ECO's edits of the routed database, proved equal to the RTL before placement |
| `make eco-route` | The functional ECO's placement, repair and routing into `build/sarlat_favg/final/` |
| `make layout` | The whole flow: the release 1.4.1 layout, the functional ECO and the GDS into `build/sarlat_favg/final/` |
| `make check-cells` | The routed netlist against the approved list |
| `make unit` | The unit benches under `tests/unit/` |
| `make xprop` | Four-state simulation: no control output unknown after reset |
| `make check-route` | Unrouted nets, router violations and slack of the final database, which must be clean; `make test-check-route` plants faults and bounds |
| `make check-clocks` | Clock insertion, spread and slew of both clocks at each corner with sign-off's parasitics, against the release 1.2 targets; `make test-check-clocks` plants faults |
| `make power-groups` | Sign-off's power by group (SRAM clock pins, SRAM allowance, registers, clock tree, other logic) from its per-instance table; `make test-power-groups` feeds it broken tables |
| `make scan-shift` | Shift simulation through all 24 scan chains of the routed netlist |
| `make equiv` | Proves the routed netlist equal to the RTL |
| `make prove-mutant101` | Proves the surviving mutant 101 equal to the RTL from reset |
| `make views` | Hand-off views: LEF, Liberty for each mode and corner, SPEF for each corner, SDC for each mode, netlists |
| `make check-views` | Checks the views against the layout and its own timing; `make test-check-views` plants faults in them |
| `make signoff` | Every stage to GDS, the sign-off command with `signoff/sarlat_favg.toml` and the own checks on the routed netlist |

Each stage reruns only when the content of its inputs changes. Make `build/` a link to a folder outside the checkout if you want results to outlive the checkout; otherwise it is created as a folder.

## Repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `sarlat_favg` |
| `tb/` | Reference model and the self-checking top-level testbench |
| `tests/` | Unit benches, the four-state check, the scan shift simulation, the tests of the cell-list, floorplan, view and equivalence checks, the mutant proof's notes, and in `tests/cases/` the inputs that those tests plant |
| `constraints/` | SDC for the `func` mode and for the `shift` mode, whose `scan_en` is left free so that shift and capture are both timed |
| `flow/` | Layout scripts: setup, floorplan, grid, scan, placement, clock tree, routing, last repairs, functional ECO, GDS, hand-off views |
| `eco/` | The patch and checksums that take `rtl/` back to release 1.4.1, whose layout the functional ECO starts from |
| `scripts/` | Approved cell list, netlist cell check, floorplan check, routing check, the ECO's cone matcher |
| `signoff/` | Sign-off configuration, the locked limits and `signoff/pending` |
| `tools/` | Everything that names the project's own EDA tools |
| `doc/` | Specification, interface, integration notes, design review, release notes |
| `runs/` | Run table (`runs/runs.csv`), sign-off figures (`runs/signoff.csv`) and run records |

## Open items

- The `clk` insertion and spread targets stay missed: release 1.4.2 reads 3.887 to 4.211 ns with a spread of 0.324 ns at ss on sign-off's parasitics, as release 1.4.1 did (release 1.4: 3.666 to 4.091 ns and 0.425 ns; release 1.2: 3.663 to 4.209 ns and 0.546 ns). The latest arrival is 0.12 ns later than release 1.4's and 2 ps later than release 1.2's. The last pass of the route stage trims the pads toward the latest net without a pad, but routing the resized pads moves the nets again by up to 0.2 ns, and a second trim pass or a repair stage that stalls and puts skew buffers on register clock pins made both figures worse (runs r65 to r67). Both are rows of `signoff/pending`, which `make check-clocks` reads.
- Global routing overflows by 12,492 tracks after repair on the route stage of releases 1.4, 1.4.1 and 1.4.2, worse than release 1.3's 7,013 and release 1.2's 9,533; detailed routing still ends with 0 violations and sign-off's routing and DRC checks pass. The rise comes with the placement of the release 1.4 netlist, which routes globally with 9,983 tracks on its own against release 1.3's 7,237, in the south corridor, the south tier's channels and the slot above it. Five placement draws of the release 1.4 netlist read 8,512 to 15,414 tracks at the route stage; a new draw would change every figure of the layout and was not taken.
- The route stage misses setup by about 1.5 ns before the last repair rounds, which close it (+0.198 ns in the flow). The functional ECO then ends at +0.190 ns in the flow and +0.217 ns at sign-off. CI therefore runs those rounds and the ECO too. A repair stage that stalls under its setup margin puts skew buffers on register clock pins, and the clock figures then follow the stall.
- The route stage times the slow corner on OpenROAD's extraction, written from a DEF of the design, while it pads and sizes the clock trees; its repair rounds and the repair stage time on the router's extraction, which read the clock trees of release 1.4 up to 0.08 ns earlier than sign-off.
- The functional ECO's cone matcher finds changed registers with random words. Two registers whose change lies behind a full pixel count or an end right after a start are named to it (`ECO_CHANGED` in `eco.mk`), because the first proof of the edits found them different. The proof of the edits before placement, `make equiv` and sign-off's equivalence checks are what show that list complete, and a later change to the RTL may need other names.
- Survivor 102 of the sign-off draw (numbered 101 in earlier draws) inverts the match of `ST_PREP` in the logic of `u_register.pixel_write`; it is proved equal to the RTL from reset by `make prove-mutant101`, which CI runs.
- The proof against release 1.1 no longer applies and runs only at `5e07c35`. It rewrites each SRAM clock pin that a gate drives, or that is held low, as a select, because the checker takes a clock gate as an enable for flip-flops only, and rests on the macro ignoring an edge with its select high (`tests/equiv/README.rst`).
- The equivalence proof folds each clock gate's clones back into the gate in its copy of the netlist (`tests/equiv/merge_gate_clones.py`), because the checker finds no partner for a clone's latch. The fold refuses a clone whose cell, enable, test enable or clock differs from its gate's, and `make test-merge-clones` shows it refusing two planted faults; a clone's own latch is therefore not proved, only shown to be the gate's copy. The sign-off command's own equivalence check reads the unfolded netlist and passes.
- The repair stage's router hook extracts with the kit's maximum rules for both corners; the pass's own report, and sign-off, extract each corner with its own rules.
- The shift mode leaves hold between `clk` and `pclk` untimed and requires the tester to pulse one clock per capture cycle; a tester that pulses both in one cycle is not covered.
- The timing models carry no arc for `test_mode`, which both modes hold, and leave out exceptions with `-through` or `-to`, so a model may be tighter than the block. The integration notes list their known limits.
- IR drop is computed with the grid fed over all of its met5 straps, where the chip's grid lands; the chip's own drop adds to it.
- The sign-off DRC does not run the density rules, and the SRAMs are black boxes to DRC and LVS. The SRAM timing rests on the PDK's typical view at every corner, with a 10% derate.
