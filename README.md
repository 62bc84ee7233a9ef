# Sarlat-FAVG

Sarlat-FAVG is the drift-corrected frame averager of an SEM acquisition ASIC. It averages a 16-bit ADC sample stream into pixels, writes each raw frame to DRAM over a 64-bit AXI4 master, measures the frame's drift by cross-correlating four strips against a running reference (four correlator rows of 17 lanes), and adds the frame, shifted by bilinear interpolation, into a 32-bit accumulator image. It is one flat block on sky130hd at 100 MHz with fourteen 512x32 SRAMs, built only from the approved cell list.

<img src="doc/images/sarlat_favg_routed.png" width="420" alt="Routed layout: two walls of rotated SRAMs, strip buffers in the center">

**Status: not signed off.** The RTL, the testbench, the constraints and the flow through detailed routing and GDS are in place. The layout misses setup on one constraint path, clock slew and electrical limits, and global routing overflows; DRC, LVS, power and IR drop have not been run. The figures come from commit `ac723b9` and the runs named in each row.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Core clock, ss 1.60 V 100 C, `func` | 10 ns, no negative slack | setup -2.20 ns (one `scan_in` crossing path), hold +0.008 ns | sign-off groups slack, clocks, electrical on layout r32 | open |
| Shift mode | no negative slack | setup -6.88 ns (`rst_n` to `apb_pslverr` through the reset tree) | same | open |
| Cells | about 88,000 | 87,447 at `CORR_ROWS` 4 (17,595 flops) | `make synth` | met |
| Cells off the approved list | 0 | 0 of 273,846 in the routed netlist | `make check-cells` on layout r32 | met |
| Die area | at most 7 mm2 | 6.965 mm2 (3008.86 x 2314.72 um) | layout r32 | met |
| Starting utilization | 56% | 40.5% at first placement | layout r26 | open: the SRAM walls set the outline |
| Global route overflow | 0 | 419 tracks after repair (84 before the clock tree) | layout r32 | open |
| Router violations | 0 | 0 | layout r32 | met |
| Clock slew at typical | 150 ps | 666 ps on 47 pins in the east wall channel | sign-off clocks group, r32 | open |
| Frame shift after last pixel | at most 12,000 cycles | 9,183 | bench run `workload` | met |
| Registration rate | at most 1.10 cycles per pixel | 1.029 | bench run `workload` | met |
| Bench runs | all pass | 12 of 12 | `signoff run --only bench` | met |
| Mutants | 26 of 30, 14 of 20 caught | 29 of 30, 17 of 20 | `signoff run --only mutants` | met |
| Static IR drop | 3% per rail | not measured | | open |
| Sign-off | SIGNOFF PASS | not run in full | | open |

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
| `tests/` | Unit benches, the four-state check, cell-list and floorplan check tests |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Layout scripts: setup, floorplan, grid, scan, placement, clock tree, routing, ECO, GDS |
| `scripts/` | Approved cell list, netlist cell check, floorplan check |
| `signoff/` | Sign-off configuration, the locked limits and `signoff/pending` |
| `tools/` | Everything that names the project's own EDA tools |
| `doc/` | Specification, interface, integration notes, design review |
| `runs/` | Run table (`runs/runs.csv`) and run records |

## Open items

- Four mutants survive (17, 101, 111, 112): a test-mode-only reset bypass, the registration's pixel write pointer at the start of a stopped registration, an unreset valid that is reloaded every cycle, and one lane summing a few cycles past a pass. Each wants a sharper test.
- The bench runs take 40 to 60 s of processor time, at or over the 40 s that keeps gate-level simulation and mutants short. Coverage was measured at 99.1% of lines and 98.4% of branches in a working copy, not yet by a landed run.
- Setup misses by 2.20 ns on the copy of one `scan_in` port that is timed against `clk` under the 10 ns crossing bound, because its input delay counts from a register about 5 ns down the `clk` tree. The scan stitch should put the `pclk` chain on a fixed port so that each scan port is timed against its own clock only. The shift-mode reset path (-6.88 ns) was removed from shift timing after layout r32 and has not been rerun.
- Global routing overflows by 419 tracks after repair in the wall gaps, although detailed routing finishes with 0 violations. The wall buses took the reference wiring across each wall from 300 to 110 nets; port and SRAM buffers and the clock tree added the rest.
- Utilization is 40.5% against the 56% start: the logic is about 0.93 mm2 and the walls and their gaps fix the smallest outline within 7 mm2. The specification reports this conflict.
- Clock slew (666 ps on 47 pins of the east wall channel) and 88 slew and 7 load misses on long repair nets fail sign-off.
- No metal fill yet; DRC, LVS, power, IR drop, equivalence and gate-level simulation have not been run. RTL freeze has not been declared.
