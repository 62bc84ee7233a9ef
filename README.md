# Sarlat-FAVG

Sarlat-FAVG is the drift-corrected frame averager of an SEM acquisition ASIC. It averages a 16-bit ADC sample stream into pixels, writes each raw frame to DRAM over a 64-bit AXI4 master, measures the frame's drift by cross-correlating four strips against a running reference (four correlator rows of 17 lanes), and adds the frame, shifted by bilinear interpolation, into a 32-bit accumulator image. It is one flat block on sky130hd at 100 MHz with fourteen 512x32 SRAMs, built only from the approved cell list.

<img src="doc/images/sarlat_favg_routed.png" width="420" alt="Routed layout: a north and a south tier of turned SRAMs and a middle row of three">

**Status: Not yet signed off.** Layout r45 was built by `make layout` from the scripts of commit `ae5640a` (later commits change documents only), and `signoff run signoff/sarlat_favg.toml --record` on it passed every check that had ended when this was written: the slack, electrical, clocks, equivalence, RTL, gate-level simulation, mutants, coverage, crossings, routing, antenna, IR, power and LVS checks among them. The DRC check was still running, so there is no SIGNOFF PASS verdict for r45 yet, and `make signoff` has not been run on a clean checkout of this floorplan. The project's own checks (cell list of the routed netlist, floorplan and scan targets, four-state reset check, scan shift through all 24 chains, equivalence) pass on r45. The figures come from r45 unless a row names another run. The floorplan is at the 56% outline: 2,811.06 x 2,162.40 um, 6.079 mm2, against the die-area goal of 6,367,000 um2. One target stays open in `signoff/pending`: global routing overflows by 6,979 tracks after repair, although detailed routing is clean. The hand-off views and their checks are scripted (`make views check-views`), but were built on r42, and the model check fails on the clock insertion at ss and tt (see the integration notes). The RTL is frozen at commit `ac723b9`, with one change since (the registration unit's arrays, see the specification's RTL freeze section).

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Core clock, ss 1.60 V 100 C, `func` and `shift` | 10 ns (40 ns in shift), no negative slack, 5% OCV | slack check passes in both modes at every corner (42 of 42 items); the ECO's own extraction reads setup +0.106 ns at ss and hold +0.117 ns at ff | sign-off of r45 | met |
| Clock slew, skew, constraints | 150 ps at typical, port skew 0.5 ns | clocks check passes (16 of 16 items), constraint, exception and SDC checks pass | sign-off of r45 | met |
| Slew, capacitance, fanout | Liberty and 1.5 ns | 0 pins over in either mode at any corner (19 of 19 items) | sign-off of r45 | met |
| Cells | about 88,000 | 86,491 at `CORR_ROWS` 4 (17,595 flops) | `make synth` | met |
| Cells off the approved list | 0 | 0 of 220,457 in the routed netlist, clock tree and hold buffers included | `make check-cells` on r45 | met |
| Die area | at most 7 mm2 and at most 6,367,000 um2 | 6.079 mm2 (2,811.06 x 2,162.40 um, 1.3 to 1) | r45 | met |
| Starting utilization | 56% plus or minus 2 points | 56.3% at first placement | r45 | met |
| Global route overflow | 0 | 6,979 tracks after repair (5,615 at placement) | r45 | open |
| Router violations, LVS | 0, LVS clean | 0 router violations; LVS passes (10 of 10 items) | sign-off of r45 | met |
| DRC | 0 | the DRC check had not ended when these figures were written; on r38 it passed | sign-off of r45 | not yet judged |
| Static IR drop and power | 3% per rail, 8 mW per SRAM | IR and power checks pass (2 of 2 and 4 of 4 items), grid fed over its met5 straps | sign-off of r45 | met |
| Frame shift after last pixel | at most 12,000 cycles | 9,183 | bench run `workload` | met |
| Registration rate | at most 1.10 cycles per pixel | 1.029 | bench run `workload` | met |
| Bench, gate level | 12 runs pass, RTL and netlists | bench 16 of 16 items; gate-level 24 of 24 items | sign-off of r45 | met |
| Coverage | 90% of lines and branches | 99.3% of lines, 98.8% of branches | sign-off of r45 | met |
| Mutants | 26 of 30, 14 of 20 caught | 30 of 30, 19 of 20; the survivor (#101) is proved equivalent | sign-off of r45, `make prove-mutant101` | met |
| Equivalence, routed netlist to RTL | proved | proved in 25 s; sign-off's equiv and RTL checks pass | `make equiv`, sign-off of r45 | met |
| Scan | full scan, chains of at most 1,200 flops | 24 chains, 17,595 flops, longest 743; shift simulation passes | `make scan-shift` on r45 | met |

## What you need

The machine's `signoff` command is the project's sign-off and must be on PATH. The build also uses the synthesis, layout, simulation and equivalence tools listed in [tools/README.rst](tools/README.rst), Verilator, OpenROAD, KLayout, Tcl and Python 3, and the sky130A kit in `$PDK_ROOT` (sky130_fd_sc_hd and sky130_sram_macros).

## Building and testing

The test command is `make -j2 ci`. It runs two parts side by side. The function part runs the cell-list check and its test, the four-state reset check and its planted fault, the unit benches, `signoff run --only lock,design,bench,coverage,mutants`, and the equivalence proof of mutant 101 with its observable control. The layout part runs synthesis and the flow at full size through detailed routing and the ECO, the floorplan check and its faults (a turned macro, a misplaced pin, a cut chain, a utilization outside 56% plus or minus 2 points), `signoff run --early` on the placed design, the routing check of the final database (unrouted nets, router violations, slack against `signoff/pending`) and its test, the cell list of the routed netlist, the scan shift simulation and its faults, and the equivalence proof of the routed netlist against the RTL and its planted fault.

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
| `doc/` | Specification, interface, integration notes, design review |
| `runs/` | Run table (`runs/runs.csv`) and run records |

## Open items

- Global routing overflows by 6,979 tracks after repair on r40 to r45 (6,243 before repair, 5,615 at placement), in the slots between the middle row and the tiers, at the channels' mouths and in the corridor band. Detailed routing ends with 0 violations. At the 56% outline the macros take 64% of the core, so the logic stands in slots 100 to 340 um tall. Six arrangements were placed and globally routed (run record "Floorplan at the 56% outline"), and the one with the least overflow was routed. It stands in `signoff/pending`.
- IR drop is computed with the grid fed over all of its met5 straps, where the chip's grid lands; the chip's own drop adds to it.
- Mutant #101 of the control logic survives the bench; the equivalence checker proves it equal to the RTL from reset (`make prove-mutant101`), so no test can catch it.
