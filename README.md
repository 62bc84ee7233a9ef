# Sarlat-FAVG

Sarlat-FAVG is the drift-corrected frame averager of an SEM acquisition ASIC. It averages a 16-bit ADC sample stream into pixels, writes each raw frame to DRAM over a 64-bit AXI4 master, measures the frame's drift by cross-correlating four strips against a running reference (four correlator rows of 17 lanes), and adds the frame, shifted by bilinear interpolation, into a 32-bit accumulator image. It is one flat block on sky130hd at 100 MHz with fourteen 512x32 SRAMs, built only from the approved cell list.

<img src="doc/images/sarlat_favg_eco_routed.png" width="420" alt="Routed layout of release 1.1: a north and a south tier of turned SRAMs and a middle row of three">

**Status: release 1.1 is the signed-off release. Release 1.2 is under way at the head and is not signed off.** Release 1.2 is a new base layout of the release 1.1 function with a designed `clk` distribution, clock gating where it pays, and spare cells. Its targets are at most 245 mW on the sign-off workload at tt, a `clk` insertion at ss_100C_1v60 of at most 4.0 ns with a spread of at most 0.30 ns, and a clock slew of at most 135 ps at tt. The head builds the release 1.1 function from `rtl/` with the base flow, since the MIN_STRIPS patches that release 1.1 applied as a functional ECO are now folded into `rtl/`, `tb/`, `design.json` and the unit benches.

What release 1.2 has so far (run record "Release 1.2: clock distribution and power"):

- The ten single-port SRAMs hold `clk1` low, every SRAM gates `clk0` by its registered select, and 92 new register clock gates stop 5,676 registers that rarely load. The synthesized and routed netlists are proved equal to the release 1.2 RTL and to the release 1.1 RTL, with clock gates taken as enables (`make equiv-1.1`).
- 52 spare groups of ten approved cells and a tie cell, inserted after global placement and checked by the floorplan check.
- The `clk` pin on the west edge in the slot above the middle row, an express run to the middle of that slot and a trunk with taps every 250 um from there, every clock gate cloned at each tap site where its registers stand, leaf trees built under the taps and clones only, and pads aimed at the latest net without a pad. A reset tree replaces the repeater chain that failed the core reset's recovery check.
- The own checks that release 1.2 adds: `make check-clocks` (insertion, spread and slew against the targets, with sign-off's parasitics), `make power-groups` (sign-off's power by group) and `make test-merge-clones` (the fold of the gate clones that both equivalence proofs make). All run in `make signoff`.

The table gives the figures of the third clock attempt from `make signoff` on a clean checkout of commit `db047d8`, with sign-off's parasitics, against r47. The sign-off command failed that layout on setup, slew and clock slew, so release 1.2 is not signed off.

| Target | Limit | r47 (release 1.1) | Release 1.2 head, `db047d8` | State |
|---|---|---|---|---|
| `clk` insertion at ss_100C_1v60 | at most 4.0 ns | 6.474 to 6.951 ns | 3.679 to 4.092 ns | open, third attempt missed by 0.092 ns |
| `clk` spread at ss_100C_1v60 | at most 0.30 ns | 0.478 ns | 0.413 ns | open, third attempt |
| `pclk` insertion and spread at ss_100C_1v60 | no worse than r47 | 2.074 ns, 0.114 ns | 2.097 ns, 0.098 ns | open, 23 ps late |
| Clock slew at register clock pins, tt | at most 135 ps (sign-off's clocks check: 150 ps) | 148.8 ps | 171.8 ps | open |
| Power on the workload at tt | at most 245 mW | 280.4 mW | 195.95 mW (SRAM clock pins 12.8, registers 26.6, clock tree 31.3 mW) | met in the sign-off run |
| Setup and hold, sign-off | 0 or more | +0.196 and +0.100 ns | setup -2.180 ns on the enables of the raw-beat gates' clones, hold met | open |
| Slew at every pin, sign-off | at most 1.5 ns | 0 pins over | 18 pins over at ss, `scan_en` at far gate clones and one repair buffer | open |
| Global-route overflow after repair | 0 | 6,979 tracks (r46) | 9,533 tracks | open |
| Router violations, antenna, DRC, LVS, IR drop | 0, 0, 0, clean, at most 3% | met | 0, 0, 0 (density rules not run), clean, passed | met in the sign-off run |
| Spare cells | about 45 groups, one per 200 x 200 um of logic | none | 52 groups (572 cells), farthest logic 230.3 um from a group | met |

## Releases

| Release | Layout | Commit | Command that rebuilds and signs it off |
|---|---|---|---|
| 1.0 | r46 | `88e20a8` | `make signoff-1.0` |
| 1.1, MIN_STRIPS as a functional ECO on r46 | r47 | `88e20a8` | `make signoff` (release 1.0 rebuilt to GDS, then the ECO) |
| 1.2, clock and power respin of the 1.1 function | in progress, not signed off | head | `make signoff` |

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

A dry run of `.ci/run` on a clean checkout of commit `beb3bea`, with an empty HOME and the locked copy beside it, passed in 990 s (about 17 minutes) on this machine; on `db047d8`, with a layout run sharing the machine, it took 1,059 s. The later commits change documents only.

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

- Release 1.2 is not signed off. `make signoff` on a clean checkout of `db047d8` ended with the sign-off command failing the slack, electrical and clocks checks, and `make check-clocks` failing insertion, spread, `pclk` and clock slew; the views and their checks, the release notes section and the release run have not been made for release 1.2. The run record's section "Sign-off of the third attempt" gives the output.
- Three attempts at the `clk` distribution have missed the insertion and spread targets. The best, the third, reaches 3.679 to 4.092 ns with a spread of 0.413 ns on sign-off's parasitics: the trunk from the west-edge pin takes about 3 ns to the far corners at ss, and the pads land within about 0.17 ns of their aim. Its clock slew at tt is 171.8 ps against 135 ps (and sign-off's 150 ps), and `pclk` arrives 23 ps later than in r47. All are listed in `signoff/pending`.
- The last repair rounds make setup worse on the third attempt's layout (-0.553 ns at the route stage, -2.327 ns after six rounds): the enables of the raw-beat gates' clones run to trunk sites up to a millimetre apart, and `scan_en` reaches all 405 gate cells there with slew over 1.5 ns at the farthest. The run record gives the paths and the next steps.
- Global routing overflows by 9,533 tracks after repair on the release 1.2 route stage (6,979 on r46), mostly in the slots beside the middle row where the trunk, the gate clones and the pads stand; the trunk's tracks are not reserved before global routing. Detailed routing ends with 0 violations. At the 56% outline the macros take 64% of the core, so the logic stands in slots 100 to 340 um tall.
- The locked limits set `cells = 176000`, which their comment calls a ceiling at twice the planned 88,000 cells, but the sign-off size check reads the entry as the planned size and allows 1.5 times it (264,000 in place of 132,000). The design stays under either ceiling. The locked copy is not edited.
- With the clock gates the synthesized netlist has 82,734 cells against the planned 88,000, because each gate replaces the enable muxes of its group.
- Of 30 mutants that the sign-off command draws from the release 1.2 RTL, the locked bench kills 29. The survivor holds the enable of the fourth shift record's clock gate high; a case of the controller's unit bench catches it, and the locked bench cannot be changed. Mutant #101 of release 1.0's control logic still survives and is proved equal to the RTL from reset (`make prove-mutant101`).
- The proof against release 1.1 rewrites each SRAM clock pin that a gate drives, or that is held low, as a select, because the checker takes a clock gate as an enable for flip-flops only. It rests on the macro ignoring an edge with its select high, which comes from its simulation model (`tests/equiv/README.rst`).
- Both equivalence proofs fold each clock gate's clones back into the gate in their copy of the netlist (`tests/equiv/merge_gate_clones.py`), because the checker finds no partner for a clone's latch. The fold refuses a clone whose cell, enable, test enable or clock differs from its gate's, traced through buffers and inverter pairs, and `make test-merge-clones` shows it refusing two planted faults; a clone's own latch is therefore not proved, only shown to be the gate's copy. The sign-off command's own equivalence check reads the unfolded netlist and passes.
- The timing models carry no arc for `test_mode`, which both modes hold, and leave out exceptions with `-through` or `-to`, so a model may be tighter than the block. The integration notes list their known limits.
- IR drop is computed with the grid fed over all of its met5 straps, where the chip's grid lands; the chip's own drop adds to it.
- The sign-off DRC does not run the density rules, and the SRAMs are black boxes to DRC and LVS. The SRAM timing rests on the PDK's typical view at every corner, with a 10% derate.
