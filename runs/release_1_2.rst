Release 1.2: clock distribution and power
=========================================

Release 1.2 is a new base layout of the release 1.1 function. This record gives the cause, the fixes made so far and the figures before and after. Release 1.2 is not yet signed off, so the figures after the fixes come from the layout flow and from the project's own measurements, not from the sign-off command, and each says which run made it.

Cause
-----

Three things of r47 would hold a chip back. At ss_100C_1v60 ``clk`` reaches its registers and SRAM clock pins 6.474 to 6.951 ns after the pin (``make check-clocks`` on r47 with sign-off's parasitics), so the chip must delay every other ``clk`` sink by about 6.7 ns to balance the block. The clock slew at the registers is 149.3 ps against 150 ps at tt, so the next sink added by an ECO can break it. There are no spare cells, so no later fix can be made in metal only.

The power check of r47 shows where the power goes. ``make power-groups`` sorts its per-instance table:

.. code-block:: text

   group            instances        mW  share
   SRAM clock pins         14    77.584  27.7%
   SRAM allowance          14   112.000  39.9%
   registers            17604    49.288  17.6%
   clock tree            1484    28.280  10.1%
   other logic         201372    13.291   4.7%
   total               220474   280.443 100.0%

Each SRAM is 5.54 mW in its own view, almost all of it on its two clock pins (2.76 mW each, whatever the select does). On the workload, ``csb0`` is high 88.5% of the time on ``u_acc*``, 94.7% on ``u_src*``, 97.7% on ``u_strip*`` and 97.9% on ``u_ref*``, and ``csb1`` never goes low on the ten single-port macros.

Register groups that share a load enable were found in the routed netlist of r47: a net is a register's load enable when forcing it makes D equal to Q for every input of the register's cone. The static probability of each enable on the workload comes from the sign-off run's activity. 225 groups of at least 8 ``clk`` registers outside the six existing gates hold 6,310 registers and 26.2 mW. The ones gated in release 1.2:

.. list-table::
   :header-rows: 1

   * - Registers
     - Gates x size
     - Load probability
     - Estimated saving (mW)
   * - ``u_axi`` raw beats
     - 32 x 64
     - 0.007
     - 8.0
   * - ``u_axi`` accumulator lines
     - 32 x 64
     - 0.0027
     - 7.97
   * - ``u_corr.u_hub`` reference queues
     - 8 x 43
     - 0.0029
     - 1.34
   * - ``u_axi`` prefetch lines
     - 4 x 64
     - 0.0004
     - 0.94
   * - ``u_regs`` held results
     - 1 x 194
     - 2e-5
     - 0.91
   * - others (AXI slots, configuration copy, registration set-up, shift records, capture context, frame start, decision)
     - 15
     - under 1e-3
     - 3.3

Power fixes
-----------

- ``clk1`` is held low and ``csb1`` high on the ten single-port macros, whose port-1 registers are gone (27.6 mW at 2.76 mW a pin).
- ``clk0`` of every macro is gated by the registered select, which settles a cycle ahead of the edge that samples it (about 37 mW on the workload's select activity).
- 92 register clock gates, each behind one enable of at least 8 registers (about 22.5 mW). The enable muxes that they replace are gone, so synthesis gives 82,734 cells in place of 89,825.

Together the estimate was about 87 mW off r47's 280.4 mW, before the clock tree's share. The sign-off command's power check, run alone (``signoff run signoff/sarlat_favg.toml --only power``) on the route-stage layout of commit ``17a5651`` with the same workload, reads 189.7 mW, and ``make power-groups`` breaks it down:

.. list-table::
   :header-rows: 1

   * - Group
     - r47 (mW)
     - Release 1.2 route stage (mW)
   * - SRAM clock pins
     - 77.584
     - 12.831
   * - SRAM allowance
     - 112.000
     - 112.000
   * - Registers
     - 49.288 (17,604)
     - 26.500 (17,556, spare flops included)
   * - Clock tree, gates and pads
     - 28.280 (1,484 cells)
     - 25.600 (4,438 cells)
   * - Other logic
     - 13.291
     - 12.769
   * - Total
     - 280.443
     - 189.699

The clock group holds the 112 gates, the trunk, the taps, the leaf trees and the pads, so it barely falls although the gated leaves switch less. That layout still misses setup, and the last repair rounds will add cells, so the figure is to be read again in the whole sign-off.

The synthesized netlist of these changes is proved equal to the release 1.2 RTL (``make equiv``, 56 s) and to the release 1.1 RTL with clock gates taken as enables (``make equiv-1.1``, 101 to 218 s); the SRAM clock pins are rewritten as selects for that proof, which ``tests/equiv/README.rst`` explains. The locked bench passes all twelve runs on the RTL with lines at 99.33% and branches at 98.78%. Of 30 mutants, 29 are killed by the locked bench. The survivor holds the enable of the fourth shift record's gate high, and a new case of the controller's unit bench catches it.

Spare cells
-----------

Groups of ten approved cells and a tie cell are inserted after global placement, one per 200 x 200 um tile of each logic rectangle. On the release 1.2 placement (commit ``5f5e48e``) there are 52 groups, 572 cells and 4,554 um2, at least 41 being needed for 1,639,751 um2 of placeable logic, and the farthest placeable logic lies 230.3 um from a group centre. The floorplan check counts them, checks their ties, open outputs and dont_touch, keeps their 52 flops off the chains, and refuses nine planted faults. On the earlier netlist's floorplan they cost 0.11 ns of setup at placement on correlator paths (0.67 to 0.56 ns).

Reset distribution
------------------

The first layouts of the gated netlist failed the recovery check of the core reset by 0.75 ns. Slew repair had buffered the net after the synchroniser of ``u_rst_core`` along its Steiner tree, so the farthest reset pins sat behind a chain of 40 repeaters (9.4 ns at the slow corner). ``flow/reset_tree.tcl`` now takes the buffers that placement put on that net off and rebuilds it before repair: the 2,520 reset pins are grouped by 250 um tile under 43 leaf buffers, the leaves by 800 um tile under 9 mid buffers, and one buffer at the centre of the loads drives the mids. The mid buffers and their nets are kept from repair, which had otherwise taken the tree apart again; with the leaf buffers kept as well, their nets stayed over the slew limit (1,234 misses) and the last repair stage stopped on them. After routing the recovery of the core reset meets by 0.29 ns.

Clock distribution, first attempt
---------------------------------

The ``clk`` pin moves to the west edge, on the met3 track nearest the middle of the slot between the middle row and the north tier. ``flow/clock.tcl`` finds the macro rows by query and lays a trunk from the pin along that slot, up each north channel, down through each opening of the middle row and each south channel, and along the lower slot and the corridor. The trunk repeats with clkinv_16, which takes about 0.27 ns for 1,000 um of met4 at the slow corner against 0.47 ns for clkbuf_16. Taps stand every 250 um. Each clock gate hangs on the trunk, or gets a feed of its own when it drives at least 300 sinks. The tree builder builds only the tap and gate nets (``-clk_nets``), their chained top buffers are taken out, and the early nets are padded at placement, trimmed again on the global routes and once more on the extracted wires. The trunk nets route at double spacing on met3 and met4; double width as well added 0.08 pF to a 1,670 um stage.

The figures below are the route stage of the head flow at commit ``17a5651`` (the layout of the CI dry run, whose DEF a second build gave byte for byte), before the last repair rounds, measured by ``scripts/check_clocks.tcl`` with the router's own extraction (calibre rules of each corner), not with sign-off's parasitics. r47's figures are those of ``make check-clocks`` with sign-off's parasitics.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - r47
     - Route stage, release 1.2 head
   * - ``clk`` midway arrival at ss_100C_1v60
     - at most 4.0 ns
     - 6.474 to 6.951 ns
     - 4.684 to 5.217 ns
   * - ``clk`` spread at ss_100C_1v60
     - at most 0.30 ns
     - 0.478 ns
     - 0.534 ns
   * - ``pclk`` midway arrival and spread at ss_100C_1v60
     - no worse than 2.074 and 0.115 ns
     - 1.959 to 2.074 ns, 0.114 ns
     - 1.974 to 2.072 ns, 0.099 ns
   * - Clock slew at register clock pins, tt_025C_1v80
     - at most 135 ps
     - 149.3 ps
     - 131.3 ps
   * - Clock slew at register clock pins, ss_100C_1v60
     - reported
     - 238.6 ps
     - 211.6 ps
   * - ``clk`` midway arrival at ff_n40C_1v95
     - reported
     - 2.417 to 2.572 ns
     - 1.708 to 1.956 ns
   * - Worst setup and hold in the flow's view
     - 0 or more
     - +0.05 and +0.12 ns (after the ECO)
     - -0.92 and -0.05 ns (route stage)
   * - Global-route overflow after repair (before repair)
     - 0
     - 6,979 (6,243) tracks, r46
     - 7,903 (9,396) tracks

The last repair rounds (``make eco``), run once on a build of the same flow, left setup at -0.946 ns and took hold to +0.063 ns with no slew or load miss. The setup misses are all enable checks of the raw-beat clock gates. Those gates hang on the trunk, so their clock arrives about 3 ns before the clock of their enable registers, whose leaf trees are padded to the latest tap. Every other path group meets after routing. The spread comes from the same cause in reverse: the gated branches and the taps that were padded drift apart on the routed wires. The first version of this scheme on the netlist with six gates reached 4.19 to 4.47 ns with a spread of 0.281 ns, so the 92 new gates cost about 0.5 ns. The next attempt pads in front of each gate rather than behind it, uses a stronger gate cell where a gate drives a trunk part of its own, and pads whole branches, which also cuts most of the 1,291 pad cells and their power.

The overflow grew against r46, mostly in the two slots beside the middle row, where the trunk and the new gates' nets run, and the outline shrank with the cell area (2,796.80 x 2,151.52 um against 2,811.06 x 2,162.40 um), since the gates took out about 7,000 enable muxes. The trunk's tracks are not yet reserved before global routing, and the routing rule is their only protection. Detailed routing ends with 0 violations.

On the same netlist and placement the stock tree builder, with the pin in the same place, gave 5.972 to 6.478 ns with a spread of 0.505 ns. The first attempt's routed clock network has 3,924 cells, 1,291 of them pads, and 422,150 um of wire (r46: 1,484 cells and 267,662 um). At tt with the timer's default activity the clock group reads 36.7 mW against 29.6 mW for the stock tree on the same netlist.

Clock distribution, second attempt
----------------------------------

A second attempt was run on the same netlist in a copy of the flow at commit ``17a5651``. It is not in the head, because its spread is worse and it did not close setup either. Its figures come from the router's extraction after ``make route``, measured by ``scripts/check_clocks.tcl``.

.. list-table::
   :header-rows: 1

   * - Figure
     - First attempt
     - Second attempt
   * - ``clk`` midway arrival at ss_100C_1v60
     - 4.684 to 5.217 ns
     - 3.296 to 3.994 ns
   * - ``clk`` spread at ss_100C_1v60
     - 0.534 ns
     - 0.698 ns
   * - ``pclk`` at ss_100C_1v60 (spread)
     - 1.974 to 2.072 ns (0.099)
     - 1.803 to 1.861 ns (0.058)
   * - Clock slew at tt
     - 131.3 ps
     - 132.7 ps
   * - Worst setup and hold, flow's view
     - -0.92 and -0.05 ns
     - -0.43 and -0.01 ns
   * - Pad cells at the tree stage
     - 1,291
     - 535

Most of the first attempt's overshoot came from the pads, not from the trunk: its latest unpadded sink was at 4.08 ns, but pads laid on the global routes aimed at arrivals about 0.4 ns later than extraction gave. The second attempt pads only at the tree stage (to 0.3 ns under the latest net) and in two passes on the extracted wires, gives gates that share a point and hold at least 300 sinks together a feed of their own from the pin, puts two cells at the pin, limits a tap to 250 sinks, lets small gates whose loads lie within 1,500 um drive a tree of their own (their clock then leads their registers by 1.3 to 1.8 ns, against 2.6 ns on a trunk part), and routes the upper ``pclk`` nets under the trunk rule, which steadied ``pclk`` from run to run.

Two causes keep the spread over target. Taking the tree builder's chained root buffers out removes the middle level of the trees below the wide AXI gates, so their leaves, up to 1.1 mm apart, arrive up to 0.4 ns apart (217 sinks below 3.5 ns; without them the spread is 0.44 ns). And the pads add less delay on the extracted wires than their table says, while each pass reroutes trunk nets and moves the latest net by 0.07 to 0.23 ns. The setup misses are raw-beat gate enables from ``u_axi.fill_slot`` (6.9 to 8.1 ns of enable logic, with the gate's clock 1.5 ns ahead of its registers) and the write-data path from ``u_axi.wq_read`` (9.6 ns of logic). Cloning each raw-beat gate per leaf cluster would leave its clock a lead of about 0.6 ns, and the tree builder's own middle levels could stay below wide gates if their leaves are padded once; both are for the third attempt.

What was not run
----------------

The sign-off command has not run on a release 1.2 layout, so the power figures above are estimates from r47's power check, and the targets on power, insertion and spread are not yet judged by ``make signoff``. The last repair rounds of the flow (``make eco``), the GDS, the views and their checks, the scan shift simulation of a routed release 1.2 netlist outside CI, and the gate-level runs have not run on it either.
