# Sarlat-FAVG

Sarlat-FAVG is the drift-corrected frame averager of an SEM acquisition ASIC. It averages a 16-bit ADC sample stream into pixels, writes each raw frame to DRAM over a 64-bit AXI4 master, measures the frame's drift by cross-correlating four strips against a running reference (four correlator rows of 17 lanes), and adds the frame, shifted by bilinear interpolation, into a 32-bit accumulator image. It is one flat block on sky130hd at 100 MHz with fourteen 512x32 SRAMs, built only from the approved cell list.

<img src="doc/images/sarlat_favg_placement.png" width="420" alt="Placed layout: two walls of rotated SRAMs, strip buffers in the center">

**Status: not signed off.** The RTL, testbench, constraints and the flow to global routing are in place; clock tree, detailed routing and the full sign-off run are not yet done. Figures below come from commit `50368af` and the runs named in each row.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Core clock, ss 1.60 V 100 C | 10 ns | +0.37 ns setup slack placed, -0.92 ns at global route (ideal clocks) | layout run r26, `runs/first_netlist.rst` | open |
| Cells | about 88,000 | 84,753 at `CORR_ROWS` 4 (17,140 flops) | synthesis, `runs/synthesis.rst` | met |
| Cells off the approved list | 0 | 0 in the synthesized netlist | `make synth` cell-list check | met (routed netlist not yet checked) |
| Die area | at most 7 mm2 | 6.965 mm2 (3008.86 x 2314.72 um) | layout run r26 | met |
| Starting utilization | 56% | 40.5% | layout run r26 | open: the SRAM walls set the outline |
| Global route overflow | 0 | 33 tracks | layout run r26 | open |
| Frame shift after last pixel | at most 12,000 cycles | 9,183 | bench run `workload` | met |
| Registration rate | at most 1.10 cycles per pixel | 1.029 | bench run `workload` | met |
| Bench runs | all pass | 10 of 11 | `signoff run --only bench` | open (`resets`, see below) |
| Static IR drop | 3% per rail | not measured | | open |
| Sign-off | SIGNOFF PASS | not run in full | | open |

## What you need

The machine's `signoff` command is the project's sign-off and must be on PATH. The build also uses the synthesis, layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst), Verilator, OpenROAD, KLayout, Tcl and Python 3, and the sky130A kit in `$PDK_ROOT` (sky130_fd_sc_hd and sky130_sram_macros).

## Building and testing

Make `build/` a link to a folder outside the checkout if you want results to survive a fresh checkout; otherwise it is created as a folder.

| Command | What it does |
|---|---|
| `make ci` | The test command: cell list and its test, four-state reset check and its fault, unit benches, `signoff run --only lock,design,bench,mutants`, synthesis, floorplan to global routing, floorplan check and its faults, and `signoff run --early` on the placed design |
| `make kit` | Derives the approved Liberty of each corner into `build/kit/` |
| `make synth` | Synthesizes the RTL with the approved cells and checks the netlist against the list |
| `make groute` | Floorplan, power grid, scan insertion, placement and global routing |
| `make unit` | The unit testbenches under `tests/unit/` |
| `make xprop` | Four-state simulation: no control output unknown after reset |

Each stage reruns only when the content of its inputs changes.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `sarlat_favg` |
| `tb/` | Reference model and the self-checking top-level testbench, `tb/pending` |
| `tests/` | Unit benches, the four-state check, cell-list and floorplan check tests |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Layout scripts: setup, floorplan, grid, scan, placement, global routing |
| `scripts/` | Approved cell list, netlist cell check, floorplan check |
| `signoff/` | Sign-off configuration and the locked limits |
| `tools/` | Everything that names the project's own EDA tools |
| `doc/` | Specification, interface, integration notes, design review |
| `runs/` | Run table and run records |

## Open items

- The `resets` bench run fails since `apb_pready` now holds an access in the first cycle after `presetn` with wait states, which the bench's APB master does not yet accept.
- Global routing overflows by 33 tracks in the gaps of the SRAM walls. A shared read bus for each wall's reference macros is the planned fix.
- Utilization is 40.5% against the 56% start: at four rows the logic is about 0.93 mm2, and the walls and their gaps fix the smallest outline.
- Clock tree, detailed routing, GDS, power, IR drop, DRC and LVS have not been run. Coverage and mutants have not been measured.
