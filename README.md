# Sarlat-FAVG

Sarlat-FAVG is the drift-corrected frame averager of an SEM acquisition ASIC. It averages a 16-bit ADC sample stream into pixels, writes each raw frame to DRAM over a 64-bit AXI4 master, measures the frame's drift by cross-correlating four strips against a running reference (four correlator rows of 17 lanes), and adds the frame, shifted by bilinear interpolation, into a 32-bit accumulator image. It is one flat block on sky130hd at 100 MHz with fourteen 512x32 SRAMs, built only from the approved cell list.

<img src="doc/images/sarlat_favg_routed.png" width="420" alt="Routed layout: a north and a south tier of turned SRAMs and a middle row of three">

**Status: Release 1.0. Sign-off passes, and the global-route overflow target stays open.** Layout r46 was built by `make signoff` in a clean checkout of commit `20059c3`, and ended in `SIGNOFF PASS` in both modes at every corner, DRC included, with the project's own checks passing (cell list of the routed netlist with clock tree and hold buffers, floorplan and scan targets, four-state reset check, scan shift through all 24 chains, equivalence of the routed netlist and the RTL). `signoff run signoff/sarlat_favg.toml --release` on r46 passed as well (30 checks, the lock among them). The hand-off views were built from r46 by the scripts of commit `efd98a1` and `make check-views` passes at both modes and every corner. Figures below come from the sign-off run of r46 unless a row names another source; the run record "Release 1.0 sign-off" and the release notes give the details. Two items stay open in `signoff/pending`: global routing overflows by 6,979 tracks after repair although detailed routing and DRC are clean, and the locked cell limit misstates the planned size (see Open items). The RTL is frozen at commit `ac723b9`, with one change since (the registration unit's arrays, see the specification's RTL freeze section).

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Core clock, `func` and `shift` | 10 ns (40 ns in shift), no negative slack, 5% OCV | setup +0.196 ns at ss, hold +0.100 ns at ff; 42 of 42 slack items | slack check | met |
| Clock slew and port skew | 150 ps at typical, 0.5 ns (`clk`) and 0.75 ns (`pclk`) | 143.5 ps; 0.235 ns and 0.093 ns at ss | clocks check | met |
| Slew, capacitance, fanout | Liberty and 1.5 ns | 0 pins over in either mode at any corner; worst slew 1.094 ns | electrical check | met |
| Cells | about 88,000 | 86,477 as sign-off counts them, 17,595 registers, at `CORR_ROWS` 4 | size check | met |
| Cells off the approved list | 0 | 0 of 220,457 in the routed netlist, clock tree and hold buffers included | `make check-cells` | met |
| Die area | at most 7 mm2 and at most 6,367,000 um2 | 6,078,600 um2 (2,811.06 x 2,162.40 um, 1.3 to 1) | goals | met |
| Starting utilization | 56% plus or minus 2 points | 56.3% at first placement | `make check-floorplan` | met |
| Global route overflow | 0 | 6,979 tracks after repair (5,615 at placement) | route stage | open |
| Router violations, DRC, LVS, antenna | 0, 0, clean, 0 | 0, 0 markers of 236 rules (density rules not run), clean, 0 | routing, drc, lvs, antenna checks | met |
| Static IR drop | 3% per rail | 0.105% (1.89 mV) on VGND, 0.083% on VPWR, grid fed at its met5 straps | ir check | met |
| Power | estimate with 8 mW per SRAM | 280.4 mW at tt on the workload, 189.6 mW of it in the SRAMs | power check | reported |
| Frame shift after last pixel | at most 12,000 cycles | 9,183 | bench run `workload` | met |
| Registration rate | at most 1.10 cycles per pixel | 1.029 | bench run `workload` | met |
| Bench, gate level | 12 runs pass, RTL and netlists | bench 16 of 16 items; gate-level 24 of 24 items | bench, gatesim checks | met |
| Coverage | 90% of lines and branches | 99.3% of lines, 98.8% of branches | coverage check | met |
| Mutants | 26 of 30, 14 of 20 caught | 30 of 30, 19 of 20; the survivor (#101) is proved equivalent | mutants check, `make prove-mutant101` | met |
| Equivalence, routed netlist to RTL | proved | proved; sign-off's equiv and RTL checks pass | `make equiv`, equiv and rtl checks | met |
| Scan | full scan, chains of at most 1,200 flops | 24 chains, 17,595 flops, longest 743; shift simulation passes | `make scan-shift` | met |
| Hand-off views | every port and the clock insertion within 20 ps of the flat block | largest port difference 12.9 ps, insertion within 2 ps | `make check-views` | met |

## What you need

The machine's `signoff` command is the project's sign-off and must be on PATH. The build also uses the synthesis, layout, simulation and equivalence tools listed in [tools/README.rst](tools/README.rst), Verilator, OpenROAD, KLayout, Tcl and Python 3, and the sky130A kit in `$PDK_ROOT` (sky130_fd_sc_hd and sky130_sram_macros).

## Building and testing

The test command is `make -j2 ci`. On a clean checkout of commit `78af6d7`, the release 1.0 commit, it took 1,550 s (about 26 minutes) on this machine. It runs two parts side by side. The function part runs the cell-list check and its test, the four-state reset check and its planted fault, the unit benches, `signoff run --only lock,design,bench,coverage,mutants`, and the equivalence proof of mutant 101 with its observable control. The layout part runs synthesis and the flow at full size through detailed routing and the ECO, the floorplan check and its faults (a turned macro, a misplaced pin, a cut chain, a utilization outside 56% plus or minus 2 points), `signoff run --early` on the placed design, the routing check of the final database (unrouted nets, router violations, slack against `signoff/pending`) and its test, the cell list of the routed netlist, the scan shift simulation and its faults, and the equivalence proof of the routed netlist against the RTL and its planted fault.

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
| `make signoff` | Every stage to GDS, the sign-off command and the project's own checks |

Each stage reruns only when the content of its inputs changes. Make `build/` a link to a folder outside the checkout if you want results to outlive the checkout; otherwise it is created as a folder.

## Repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `sarlat_favg` |
| `tb/` | Reference model and the self-checking top-level testbench |
| `tests/` | Unit benches, the four-state check, the scan shift simulation, the tests of the cell-list, floorplan, view and equivalence checks, the mutant proof's notes, and in `tests/cases/` the inputs that those tests plant |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Layout scripts: setup, floorplan, grid, scan, placement, clock tree, routing, ECO, GDS, hand-off views |
| `scripts/` | Approved cell list, netlist cell check, floorplan check, routing check |
| `signoff/` | Sign-off configuration, the locked limits and `signoff/pending` |
| `tools/` | Everything that names the project's own EDA tools |
| `doc/` | Specification, interface, integration notes, design review, release notes |
| `runs/` | Run table (`runs/runs.csv`), sign-off figures (`runs/signoff.csv`) and run records |

## Open items

- Global routing overflows by 6,979 tracks after repair on r40 to r46 (6,243 before repair, 5,615 at placement), in the corridor band, the south tier's channels and the slots between the middle row and the tiers. Detailed routing ends with 0 violations and DRC is clean. At the 56% outline the macros take 64% of the core, so the logic stands in slots 100 to 340 um tall. Six arrangements were placed and globally routed (run record "Floorplan at the 56% outline"), and the one with the least overflow was routed. The integration notes' known risks give the overflow by band.
- The locked limits set `cells = 176000`, which their comment calls a ceiling at twice the planned 88,000 cells, but the sign-off size check reads the entry as the planned size and allows 1.5 times it (264,000 in place of 132,000). The design's 85,874 logic cells stay under either ceiling. The locked copy is not edited.
- IR drop is computed with the grid fed over all of its met5 straps, where the chip's grid lands; the chip's own drop adds to it.
- The sign-off DRC does not run the density rules, and the SRAMs are black boxes to DRC and LVS. The SRAM timing rests on the PDK's typical view at every corner, with a 10% derate.
- Mutant #101 of the control logic survives the bench; the equivalence checker proves it equal to the RTL from reset (`make prove-mutant101`), so no test can catch it.
