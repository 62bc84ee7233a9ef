# Sarlat-FAVG

Sarlat-FAVG is the drift-corrected frame averager of an SEM acquisition ASIC. It averages a 16-bit ADC sample stream into pixels, writes each raw frame to DRAM over a 64-bit AXI4 master, measures the frame's drift by cross-correlating four strips against a running reference (four correlator rows of 17 lanes), and adds the frame, shifted by bilinear interpolation, into a 32-bit accumulator image. It is one flat block on sky130hd at 100 MHz with fourteen 512x32 SRAMs, built only from the approved cell list.

<img src="doc/images/sarlat_favg_routed.png" width="420" alt="Routed layout of release 1.2: a north and a south tier of turned SRAMs and a middle row of three, with the clock trunk along the slot above the middle row">

**Status: release 1.2 is signed off.** `make signoff` on a clean checkout of commit `5e07c35` ended with `SIGNOFF PASS sarlat_favg: 29 passed` and every own check passing, and the release run in the same checkout (`signoff run signoff/sarlat_favg.toml --release`, locked copy beside it) ended with `SIGNOFF PASS sarlat_favg: 30 passed`. The hand-off views pass `make check-views` and are described in the release notes and the integration notes. Release 1.2 is a new base layout of the release 1.1 function with a designed `clk` distribution, clock gating where it pays, and spare cells. It meets the power goal (195.7 mW against 245 mW) and the clock slew target, and misses the `clk` insertion and spread targets and the `pclk` target by 17 ps after three attempts at the clock distribution; those stay open in `signoff/pending` with their best figures and causes. The figures below come from that run unless a row names another.

What changed since release 1.1 (run record "Release 1.2: clock distribution and power"):

- The `clk` pin moved from the corridor at the foot of the west edge (y 55.42 um) to the west edge in the slot between the middle row and the north tier (y 1395.02 um). The other ports and the function are those of release 1.1; the MIN_STRIPS patches are folded into `rtl/`, `tb/`, `design.json` and the unit benches.
- The ten single-port SRAMs hold `clk1` low, every SRAM gates `clk0` by its registered select, and 92 new register clock gates stop 5,676 registers that rarely load. The routed netlist is proved equal to the release 1.2 RTL and to the release 1.1 RTL with clock gates taken as enables.
- A trunk from the west pin with an express run to the middle of the upper slot, taps every 250 um, every clock gate cloned at each trunk site where its registers stand (112 gates, 405 gate cells), leaf trees under the taps and clones, and pads aimed at the latest net without a pad. A reset tree replaces the repeater chain that failed the core reset's recovery check.
- 52 spare groups of ten approved cells and a tie cell, one per 200 x 200 um of logic, checked by the floorplan check.
- The last repair stage works in passes: its own clock buffers beside register clock pins whose slew is over 0.20 ns at ss, slew mending with the test controls freed, and the router's routed repair, which puts repeaters where wires went round the congested slot and takes back rounds that lose. The stock rounds had made setup worse in each round on this layout (-0.553 to -2.327 ns).
- New own checks: `make check-clocks` (insertion, spread and slew against the targets, reading the open items), `make power-groups` and `make test-merge-clones`, all run by `make signoff`.

| Target | Limit | r47 (release 1.1) | Release 1.2, `5e07c35` | State |
|---|---|---|---|---|
| `clk` insertion at ss_100C_1v60 | at most 4.0 ns | 6.474 to 6.951 ns | 3.663 to 4.209 ns (best of three attempts: 3.679 to 4.092 ns at `db047d8`, before its repair stage, which failed sign-off) | open, missed after three attempts |
| `clk` spread at ss_100C_1v60 | at most 0.30 ns | 0.478 ns | 0.546 ns (best 0.413 ns at `db047d8`) | open, missed after three attempts |
| `pclk` insertion and spread at ss_100C_1v60 | no worse than r47 | 2.074 ns, 0.114 ns | 2.091 ns, 0.092 ns | open, 17 ps late |
| Clock slew at register clock pins, tt | at most 135 ps (sign-off's clocks check: 150 ps) | 148.8 ps | 113.2 ps (`clk` 103.2 ps) | met |
| Power on the workload at tt | at most 245 mW | 280.4 mW | 195.7 mW (SRAM clock pins 12.8, SRAM allowance 112.0, registers 26.6, clock tree 31.3, other 13.0 mW) | met |
| Setup and hold, sign-off, both modes | 0 or more | +0.196 and +0.100 ns | setup +0.146 ns at ss, hold +0.061 ns at ff; 42 of 42 slack items | met |
| Slew, capacitance, fanout | Liberty and 1.5 ns | 0 pins over | 0 pins over in either mode at any corner | met |
| Port skew | 0.5 ns (`clk`), 0.75 ns (`pclk`) | 0.234 ns | 0.158 ns, 0.061 ns | met |
| Cells | about 88,000 | 89,811 | 82,720 at synthesis as sign-off counts it (82,734 by the synthesis report), 17,504 flops; 205,000 instances routed | met |
| Die area | at most 6,367,000 um2 | 6,078,600 um2 | 6,017,370 um2 (2,796.80 x 2,151.52 um) | met |
| Global-route overflow after repair | 0 | 6,979 tracks (r46) | 9,533 tracks | open |
| Router violations, antenna, DRC, LVS | 0, 0, 0, clean | met | 0, 0, 0 (density rules not run), clean | met |
| Static IR drop | at most 3% | 0.105% | 0.065% (VGND, 1.18 mV), 0.038% (VPWR) | met |
| Frame shift latency, registration rate | 12,000 cycles, 1.10 cycles per pixel | 9,183, 1.029 | 9,183, 1.029 | met |
| Bench, gate level, coverage | 12 runs, 90% of lines and branches | met | bench 16 of 16 items, gate level 24 of 24, lines 99.3%, branches 98.8% | met |
| Mutants | 85% of all, 70% of control | 30 of 30, 19 of 20 | 29 of 30, 19 of 20; survivor 14 caught by a unit bench, survivor 100 proved equal from reset (`make prove-mutant101`) | met |
| Spare cells | about 45 groups, one per 200 x 200 um of logic | none | 52 groups (572 cells), farthest logic 230.3 um from a group | met |
| Hand-off views | every port and the clock insertion within 20 ps of the flat block | met (release 1.1 views) | every port within 9.6 ps at both modes and every corner, `scan_en` within 1.8 ps, insertion within 1 ps; 15 of 15 planted faults refused; two builds equal in all 18 files | met |

## Releases

| Release | Layout | Commit | Command that rebuilds and signs it off |
|---|---|---|---|
| 1.0 | r46 | `88e20a8` | `make signoff-1.0` |
| 1.1, MIN_STRIPS as a functional ECO on r46 | r47 | `88e20a8` | `make signoff` (release 1.0 rebuilt to GDS, then the ECO) |
| 1.2, clock and power respin of the 1.1 function | third clock attempt with the pass-wise repair stage | `5e07c35` | `make signoff`, then `signoff run signoff/sarlat_favg.toml --release` |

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

The test command is `make -j2 ci`. It runs two parts side by side, after making the approved cell library once. The function part runs the cell-list check and its test, the four-state reset check and its planted fault, the unit benches, `signoff run signoff/sarlat_favg.toml --only lock,design,bench,coverage,mutants`, and the equivalence proof of mutant 101 with its observable control. The layout part runs synthesis, the floorplan, scan insertion, spare cells and placement with the floorplan check and its faults, `signoff run --early` on the placed design, the clock trunk, gate clones and trees and routing through detailed routing, then the routing check, the cell list, the scan shift simulation, the equivalence proofs against the release 1.2 and the release 1.1 RTL and the fold of the gate clones, each with its planted faults, on the routed database. The routing check reads `flow/route_stage.pending`, which lists the route stage's setup and hold misses, since CI stops before the last repair rounds; `make signoff` judges the repaired layout against `signoff/pending` alone. CI leaves out the last repair rounds, the GDS, the full sign-off command, the views with their checks, and `make check-clocks` and `make power-groups`, which need the sign-off command's parasitics and power table.

A dry run of `.ci/run` on a clean checkout of commit `4a6e7d1`, with an empty HOME and the locked copy beside it, passed in 912 s (about 15 minutes) on this machine while a views check shared it. The later commits change documents only.

| Command | What it does |
|---|---|
| `make kit` | Derives the approved Liberty of each corner into `build/kit/` |
| `make synth` | Synthesizes the RTL with the approved cells and checks the netlist against the list |
| `make groute` | Floorplan, power grid, scan insertion, placement and global routing |
| `make layout` | The whole flow: clock tree, routing, ECO and GDS into `build/sarlat_favg/final/` |
| `make check-cells` | The routed netlist against the approved list |
| `make unit` | The unit benches under `tests/unit/` |
| `make xprop` | Four-state simulation: no control output unknown after reset |
| `make check-route` | Unrouted nets, router violations and slack of the final database |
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
| `flow/` | Layout scripts: setup, floorplan, grid, scan, placement, clock tree, routing, last repairs, GDS, hand-off views |
| `scripts/` | Approved cell list, netlist cell check, floorplan check, routing check |
| `signoff/` | Sign-off configuration, the locked limits and `signoff/pending` |
| `tools/` | Everything that names the project's own EDA tools |
| `doc/` | Specification, interface, integration notes, design review, release notes |
| `runs/` | Run table (`runs/runs.csv`), sign-off figures (`runs/signoff.csv`) and run records |

## Open items

- Three attempts at the `clk` distribution have missed the insertion and spread targets. The signed-off layout reads 3.663 to 4.209 ns with a spread of 0.546 ns at ss on sign-off's parasitics; the best figures, 3.679 to 4.092 ns and 0.413 ns, came from the third attempt's layout before its repair stage, which failed sign-off. The trunk from the west-edge pin takes about 3 ns to the far corners at ss, the pads land within about 0.17 ns of their aim, and the repair stage's clock buffers in front of 28 far pins make those pins later. `pclk` arrives 17 ps later than in r47. All three are rows of `signoff/pending`, which `make check-clocks` reads.
- Global routing overflows by 9,533 tracks after repair on the release 1.2 route stage (6,979 on r46), mostly in the slots beside the middle row where the trunk, the gate clones and the pads stand; the trunk's tracks are not reserved before global routing. The slot above the middle row has no horizontal track left between x 630 and 1,035 um, where repair nets were routed round until the repair stage's routed repair placed repeaters on their detours. Detailed routing ends with 0 violations.
- With the clock gates the synthesized netlist has 82,734 cells against the planned 88,000, because each gate replaces the enable muxes of its group.
- Two mutants of the sign-off draw survive the locked bench, which cannot be changed. Survivor 14 holds the enable of the fourth shift record's clock gate high; a case of the controller's unit bench catches it. Survivor 100 inverts the match of `ST_PREP` in the logic of `u_register.pixel_write`; it is the mutation that release 1.0's draw numbered 101, proved equal to the RTL from reset by `make prove-mutant101` (passed again on this RTL in 60 s, and run by CI).
- The proof against release 1.1 rewrites each SRAM clock pin that a gate drives, or that is held low, as a select, because the checker takes a clock gate as an enable for flip-flops only. It rests on the macro ignoring an edge with its select high, which comes from its simulation model (`tests/equiv/README.rst`).
- Both equivalence proofs fold each clock gate's clones back into the gate in their copy of the netlist (`tests/equiv/merge_gate_clones.py`), because the checker finds no partner for a clone's latch. The fold refuses a clone whose cell, enable, test enable or clock differs from its gate's, and `make test-merge-clones` shows it refusing two planted faults; a clone's own latch is therefore not proved, only shown to be the gate's copy. The sign-off command's own equivalence check reads the unfolded netlist and passes.
- The repair stage's router hook extracts with the kit's maximum rules for both corners; the pass's own report, and sign-off, extract each corner with its own rules.
- The timing models carry no arc for `test_mode`, which both modes hold, and leave out exceptions with `-through` or `-to`, so a model may be tighter than the block. The integration notes list their known limits.
- IR drop is computed with the grid fed over all of its met5 straps, where the chip's grid lands; the chip's own drop adds to it.
- The sign-off DRC does not run the density rules, and the SRAMs are black boxes to DRC and LVS. The SRAM timing rests on the PDK's typical view at every corner, with a 10% derate.
