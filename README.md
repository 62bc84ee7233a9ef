# Sarlat-FAVG

Sarlat-FAVG is the drift-corrected frame averager of an SEM acquisition ASIC. It averages a 16-bit ADC sample stream into pixels, writes each raw frame to DRAM over a 64-bit AXI4 master, measures the frame's drift by cross-correlating four strips against a running reference (four correlator rows of 17 lanes), and adds the frame, shifted by bilinear interpolation, into a 32-bit accumulator image. It is one flat block on sky130hd at 100 MHz with fourteen 512x32 SRAMs, built only from the approved cell list.

<img src="doc/images/sarlat_favg_eco_routed.png" width="420" alt="Routed layout of release 1.1: a north and a south tier of turned SRAMs and a middle row of three">

**Status: Release 1.1. Sign-off passes on the ECO configuration, and the global-route overflow target stays open.** Release 1.1 adds MIN_STRIPS, the minimum number of valid strips for a frame to be registered (STRIP_ENABLE bits [6:4], skip reason 7), as a functional ECO on the routed database of release 1.0 (r46). Layout r47 was built by `make signoff SIGNOFF_ARGS=--release` in a clean checkout of commit `4ff4864` (an empty `build/`) in 106 minutes. It rebuilt r46 from the frozen RTL and scripts (its routed netlist and DEF equal r46's byte for byte), applied the ECO (its routed netlist, DEF and GDS equal those of the first build of r47), and ran the sign-off command with `signoff/sarlat_favg_eco.toml`: `SIGNOFF PASS` with the release bars (`--release`, 30 checks passed, [frozen] and the ECO goals among them, DRC included). The command's lock check found no locked copy beside that checkout and did not apply there; with the locked copy placed beside the same checkout, `signoff run signoff/sarlat_favg_eco.toml --only lock` passed. The ECO added 312 cells and moved none, against goals of at most 500 and 0. The project's own checks pass on the ECO netlist (cell list, floorplan and scan targets, four-state reset check of the patched RTL, scan shift through all 24 chains, equivalence with the patched RTL). Figures below come from that run, at commit `4ff4864`, unless a row names another source; the run record "Release 1.1: the minimum-valid-strips ECO" and the release notes give the details. The hand-off views of r47 pass `make eco-check-views` at every mode and corner and refuse all 15 planted faults of `make eco-test-check-views` (commit `76910d9`). Two items stay open in `signoff/pending`: global routing overflows by 6,979 tracks after repair although detailed routing and DRC are clean, and the locked cell limit misstates the planned size (see Open items).

What changed since release 1.0:

- MIN_STRIPS and reason 7, as the interface document describes. With MIN_STRIPS at 0 the block behaves as release 1.0.
- The shift mode's constraints leave `scan_en` free (`constraints/sarlat_favg_test.sdc`), so the scan-enable tree and every capture path are timed at 25 MHz. Every path from `scan_en` is bounded to one test period with the clock latencies kept, so the timing models carry it as the flat block times it.
- The port timing report gives each chain's scan ports under that chain's clock, and `scan_en` under each clock from the paths that its delay on that clock launches.
- The views' parasitics come from the same extraction as sign-off; the views had read the worst hold 27 ps better than sign-off.
- No delivered file carries a build date, so the same commit always gives the same bytes.

Release 1.0 stays buildable: `make layout` rebuilds r46 from the frozen RTL and scripts, and `make signoff-1.0` signs it off with `signoff/sarlat_favg.toml`.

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

The test command is `make -j2 ci`. On a clean checkout of commit `5ed55cc`, with an empty HOME, it took 1,229 s (about 20 minutes) on this machine; the later commits change documents only. The two parts first make the approved cell library and the patched copy once, since two makes writing one stage at once collide. It runs two parts side by side. The function part runs the cell-list check and its test, the four-state reset check of both releases and its planted fault, the unit benches of the patched copy, `signoff run signoff/sarlat_favg_eco.toml --only lock,design,bench,coverage,mutants` on the patched RTL and bench, and the equivalence proof of mutant 101 with its observable control. The layout part runs synthesis and the flow of release 1.0 at full size through detailed routing and its ECO, the floorplan check and its faults, `signoff run --early` on the placed design, then the functional ECO through routing (its synthesis, cone matching, the proof of the edit list, placement, scan stitch, repair and routing), the check that the frozen table is current, and on the ECO database the routing check, the cell list, the floorplan and scan check, the scan shift simulation and the equivalence proof against the patched RTL, each check with its planted faults. CI leaves out the GDS of both releases, the full sign-off command, the views and their checks, and the bench, coverage and mutant runs of release 1.0, whose RTL and bench are locked and unchanged.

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
| `make scan-shift` | Shift simulation through all 24 scan chains of the routed netlist |
| `make equiv` | Proves the routed netlist equal to the RTL |
| `make prove-mutant101` | Proves the surviving mutant 101 equal to the RTL from reset |
| `make views` | Hand-off views: LEF, Liberty for each mode and corner, SPEF for each corner, SDC for each mode, netlists |
| `make check-views` | Checks the views against the layout and its own timing; `make test-check-views` plants faults in them |
| `make signoff` | Release 1.1: release 1.0 rebuilt to GDS, the functional ECO, the sign-off command with `signoff/sarlat_favg_eco.toml` and the own checks on the ECO netlist |
| `make signoff-1.0` | Release 1.0 alone: every stage to GDS, the sign-off command with `signoff/sarlat_favg.toml` and the own checks |
| `make eco-route` | The functional ECO of release 1.1 on the routed database of release 1.0, into `build/sarlat_favg/eco/` |
| `make eco-equiv`, `make eco-scan-shift` | Equivalence with the patched RTL and scan shift through every chain of the ECO netlist |
| `make eco-views`, `make eco-check-views` | Hand-off views of release 1.1 and their checks |

Each stage reruns only when the content of its inputs changes. Make `build/` a link to a folder outside the checkout if you want results to outlive the checkout; otherwise it is created as a folder.

## Repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `sarlat_favg` |
| `tb/` | Reference model and the self-checking top-level testbench |
| `eco/` | Patches of release 1.1 to the frozen RTL, bench and unit benches, which make applies to a copy |
| `tests/` | Unit benches, the four-state check, the scan shift simulation, the tests of the cell-list, floorplan, view and equivalence checks, the mutant proof's notes, and in `tests/cases/` the inputs that those tests plant |
| `constraints/` | SDC for the `func` and `shift` modes, and the test-mode SDC of release 1.1 with `scan_en` free |
| `flow/` | Layout scripts: setup, floorplan, grid, scan, placement, clock tree, routing, ECO, GDS, hand-off views |
| `scripts/` | Approved cell list, netlist cell check, floorplan check, routing check |
| `signoff/` | Sign-off configuration, the locked limits and `signoff/pending` |
| `tools/` | Everything that names the project's own EDA tools |
| `doc/` | Specification, interface, integration notes, design review, release notes |
| `runs/` | Run table (`runs/runs.csv`), sign-off figures (`runs/signoff.csv`) and run records |

## Open items

- Global routing overflows by 6,979 tracks after repair on r40 to r46, the start of the ECO, which routes only the nets that it touched (6,243 before repair, 5,615 at placement), in the corridor band, the south tier's channels and the slots between the middle row and the tiers. Detailed routing ends with 0 violations and DRC is clean. At the 56% outline the macros take 64% of the core, so the logic stands in slots 100 to 340 um tall. Six arrangements were placed and globally routed (run record "Floorplan at the 56% outline"), and the one with the least overflow was routed. The integration notes' known risks give the overflow by band.
- The locked limits set `cells = 176000`, which their comment calls a ceiling at twice the planned 88,000 cells, but the sign-off size check reads the entry as the planned size and allows 1.5 times it (264,000 in place of 132,000). The design's 85,874 logic cells stay under either ceiling. The locked copy is not edited.
- The timing models carry no arc for `test_mode`, which both modes hold, and leave out exceptions with `-through` or `-to`, so a model may be tighter than the block. The integration notes list their known limits.
- IR drop is computed with the grid fed over all of its met5 straps, where the chip's grid lands; the chip's own drop adds to it.
- The sign-off DRC does not run the density rules, and the SRAMs are black boxes to DRC and LVS. The SRAM timing rests on the PDK's typical view at every corner, with a 10% derate.
- The ECO takes a routed net for a net of the patched synthesis on random simulation; what makes that safe is the proof of the edited netlist against the patched RTL before any placement (`make eco-proof`), which fails the stage. The router's view reads the worst setup at +0.05 ns after the ECO where sign-off reads +0.196 ns: on the same database, the router's own extraction gives +0.048 ns and sign-off's parasitics +0.196 ns, so the gap is the extraction (run record "Release 1.1: the minimum-valid-strips ECO").
- Mutant #101 of the control logic survives the bench; the equivalence checker proves it equal to the RTL from reset (`make prove-mutant101`), so no test can catch it.
