# Sarlat-FAVG

Sarlat-FAVG is the drift-corrected frame averager of an SEM acquisition ASIC. It averages a 16-bit ADC sample stream into pixels, writes each raw frame to DRAM over a 64-bit AXI4 master, measures the frame's drift by cross-correlating four strips against a running reference (four correlator rows of 17 lanes), and adds the frame, shifted by bilinear interpolation, into a 32-bit accumulator image. It is one flat block on sky130hd at 100 MHz with fourteen 512x32 SRAMs, built only from the approved cell list.

<img src="doc/images/sarlat_favg_routed.png" width="420" alt="Routed layout: two walls of rotated SRAMs, strip buffers in the center">

**Status: SIGNOFF PASS.** `make signoff`, run from a clean checkout of commit `8b27346`, built layout r38 to GDS, and the sign-off command passed all 30 checks that apply, in both modes at every corner; the project's own checks (cell list of the routed netlist, floorplan and scan targets, four-state reset check, scan shift through all 24 chains) passed too. Two targets that the command does not judge stay open and stand in `signoff/pending`: global routing overflows by 149 tracks, and utilization is 41.6% against the 56% start. The RTL is frozen at commit `ac723b9`. The figures come from commit `8b27346` and that run, unless a row names another run.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Core clock, ss 1.60 V 100 C, `func` and `shift` | 10 ns (40 ns in shift), no negative slack, 5% OCV | setup +0.202 ns at ss (+3.35 ns in shift), hold +0.129 ns at ff, in both modes at every corner | sign-off of r38 | met |
| Clock slew at typical | 150 ps | 136 ps at the worst register clock pin; port-register skew 0.39 ns (limit 0.5) | sign-off of r38 | met |
| Slew, capacitance, fanout | Liberty and 1.5 ns | 0 pins over in either mode at any corner (19 of 19 items) | sign-off of r38 | met |
| Cells | about 88,000 | 87,447 at `CORR_ROWS` 4 (17,595 flops) | `make synth` | met |
| Cells off the approved list | 0 | 0 of 280,070 in the routed netlist, clock tree and hold buffers included | `make signoff` on r38 | met |
| Die area | at most 7 mm2 | 6.965 mm2 (3008.86 x 2314.72 um, 1.3 to 1) | r38 | met |
| Starting utilization | 56% | 41.6% at first placement | r38 | open: the SRAM walls set the outline |
| Global route overflow | 0 | 149 tracks after repair (154 before) | r38 | open |
| Router violations, DRC, LVS | 0 | 0 router violations, opens and shorts; DRC 0 markers; LVS passes (10 of 10) | sign-off of r38 | met |
| Static IR drop | 3% per rail, 8 mW per SRAM | 0.13% (2.4 mV) with the grid fed over its 46 met5 straps; 278 mW on the workload, 190 mW of it in the SRAMs | sign-off of r38 | met |
| Frame shift after last pixel | at most 12,000 cycles | 9,183 | bench run `workload` | met |
| Registration rate | at most 1.10 cycles per pixel | 1.029 | bench run `workload` | met |
| Bench | 12 runs pass, RTL and netlists | 12 of 12 on the RTL; gate-level 24 of 24 items (synthesized and routed netlists, four starts each) | sign-off of r38 | met |
| Coverage | 90% of lines and branches | 99.3% of lines, 98.8% of branches | sign-off of r38 | met |
| Mutants | 26 of 30, 14 of 20 caught | 30 of 30, 19 of 20 | sign-off of r38 | met |
| Equivalence, routed netlist to RTL | proved | proved in 25 s; sign-off's equiv check passes | `make equiv`, sign-off of r38 | met |
| Scan | full scan, chains of at most 1,200 flops | 24 chains, 17,595 flops, longest 778; shift simulation passes | `make signoff` on r38 | met |

## What you need

The machine's `signoff` command is the project's sign-off and must be on PATH. The build also uses the synthesis, layout, simulation and equivalence tools listed in [tools/README.rst](tools/README.rst), Verilator, OpenROAD, KLayout, Tcl and Python 3, and the sky130A kit in `$PDK_ROOT` (sky130_fd_sc_hd and sky130_sram_macros).

## Building and testing

The test command is `make -j2 ci`. It runs two parts side by side. The function part runs the cell-list check and its test, the four-state reset check and its planted fault, the unit benches, and `signoff run --only lock,design,bench,coverage,mutants`. The layout part runs synthesis and the flow at full size through detailed routing and the ECO, the floorplan check and its faults, `signoff run --early` on the placed design, the routing check of the final database (unrouted nets, router violations, slack against `signoff/pending`) and its test, the cell list of the routed netlist, the scan shift simulation and its faults, and the equivalence proof of the routed netlist against the RTL and its planted fault.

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
| `make views` | Hand-off views: LEF, Liberty and SPEF for each corner, SDC, netlist |
| `make signoff` | Every stage to GDS, the sign-off command and the project's own checks |

Each stage reruns only when the content of its inputs changes. Make `build/` a link to a folder outside the checkout if you want results to outlive the checkout; otherwise it is created as a folder.

## Repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `sarlat_favg` |
| `tb/` | Reference model and the self-checking top-level testbench |
| `tests/` | Unit benches, the four-state check, the scan shift simulation, the netlist copies of the equivalence check, and the tests of the cell-list and floorplan checks |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Layout scripts: setup, floorplan, grid, scan, placement, clock tree, routing, ECO, GDS, hand-off views |
| `scripts/` | Approved cell list, netlist cell check, floorplan check, routing check |
| `signoff/` | Sign-off configuration, the locked limits and `signoff/pending` |
| `tools/` | Everything that names the project's own EDA tools |
| `doc/` | Specification, interface, integration notes, design review |
| `runs/` | Run table (`runs/runs.csv`) and run records |

## Open items

- Global routing overflows by 149 tracks after repair (154 before), 132 of them in the first 30 um of the strip channel's west end. Detailed routing ends with 0 violations. Wall buses, buffers kept in the wall channels, soft blockages at the channel mouths, a smaller held-back share of met1 in the strip channel and routing obstructions at the die edge were tried (run records). A strip channel about two gcells taller is the next step to try. It stands in `signoff/pending`.
- Utilization is 41.6% at first placement against the 56% start: the three rows of rotated SRAMs and their gaps set the die height, and the 1.3 to 1 outline then holds more room than 0.96 mm2 of cells fill. The specification's RTL freeze section gives the outline that 56% would give. It stands in `signoff/pending`.
- IR drop is computed with the grid fed over all of its met5 straps, where the chip's grid lands; the chip's own drop adds to it.
- The RTL check pairs the flops of the registration unit's unpacked arrays by names that synthesis writes differently, so `u_register.*` is listed under `[[retimed]]`: what those registers feed rests on the check's random runs, and the equivalence checker proves the routed netlist equal to the RTL with registers matched by behaviour.
- One mutant of the control logic survives (#101, the clear of the registration's pixel write pointer moved from one state to the two before it), which no port shows.
