Release 1.4.2: the frame-mark flag mended by a functional ECO
=============================================================

Release 1.4.2 mends the dwell's frame-mark flag as a functional ECO on the routed database of release 1.4.1. The floorplan, placement, clock trees and routing of release 1.4.1 stay as they are, apart from the cells and nets that the ECO changes.

The defect
----------

``favg_dwell`` keeps a flag, ``just_started``, from an accepted frame mark to the next valid sample, so that an ``adc_frame`` on that sample is taken as a plain sample. Nothing else cleared it. When a ``presetn`` stop came after a mark and before any sample, the flag outlived the run, and the next run took its first ``adc_frame`` as a plain sample: that frame had no raw write, no strip and no decision, and nothing reported it. The flag could outlive its run wherever a run ended between a mark and the next sample.

The flag now clears in a run's first cycle (``run_start``), and a mark that the dwell sees in that cycle is taken whatever the flag holds, since the flag then belongs to the run before. The top-level bench has a new test, ``apb_stop_lone_mark``, chained after ``apb_stop_at_mark`` in the registers run: ``presetn`` falls 0, 3 and 7 cycles after a mark after which the scan stops, and each following run must register its first frame as frame 0, the last one two frames. The front unit bench starts a run as the controller does and has the new run's first mark reach the dwell in the ``run_start`` cycle and five cycles later. The dwell of release 1.4.1 fails all of them, and each half of the mend alone fails one of the two unit cases.

Why an ECO
----------

The mend changes the next-state logic of the dwell's position and sum registers and of one controller register. A new layout would start from a new placement draw, and five draws of the release 1.4 netlist ranged from 8,512 to 15,414 tracks of overflow at the route stage, with clock figures that follow the draw. An ECO keeps every figure that release 1.4.1 meets and changes only the cells around the dwell.

How the ECO is made
-------------------

- The layout stages synthesize a copy of ``rtl/`` that ``eco/base_rtl.patch`` takes back to release 1.4.1, and ``eco/base_rtl.sha256`` checks it file by file. Its netlist, and the final DEF of its route and repair stages, equal those of release 1.4.1 byte for byte.
- ``scripts/eco_cones.py``, the cone matcher of release 1.1, simulates the new synthesis and the routed netlist from the same random words, finds the registers whose inputs differ, and copies their input cones into the database wherever no routed net of equal signature and leaves stands for a net. It now leaves out the clock gate clones and spare cells, which synthesis never makes.
- ``make eco-proof`` writes the edited database as a netlist before any placement and proves it equal to the RTL.
- ``flow/functional_eco.tcl`` locks every start cell, places each new gate at the middle of the registers that it feeds, legalizes, repairs only new cells and touched nets, fills the rows, routes the touched nets again and judges each round on extracted wires after metal fill.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Cones
     - Placement of new gates
     - Result
   * - first list
     - 57 registers, 300 gates
     - not placed
     - proof inconclusive: ``u_dwell.pixel_done`` and ``u_dwell.end_pending_complete`` differ from the RTL
   * - r69
     - every register of ``u_dwell`` and ``u_ctrl`` with a net that has no routed twin in its cone: 463 registers, 338 gates, proof passed
     - middle of all connections
     - setup -9.174 ns before the first repair round, on the copied sum adder with wires of 0.65 to 0.75 pF; stopped
   * - r70
     - as r69
     - middle of the registers fed
     - setup -3.771 ns before the first repair round, on ``u_ctrl`` cones copied only because synthesis had factored them anew; stopped
   * - r71 (release 1.4.2)
     - 59 registers, the two that the first proof named given by name: 301 gates
     - middle of the registers fed
     - setup -1.299 ns before the first repair round, +0.190 ns after it, hold +0.076 ns, 0 antenna nets, 0 slew and load misses

The two registers of the first proof read the frame mark only behind a full pixel count or an end taken right after a start, so no random word reached the change. Taking every register as changed whose cone held a net without a routed twin caught them, but it also copied cones that synthesis had only factored anew, and ``u_ctrl``'s copies stood far from the nets they read. The release run names the two registers in ``eco.mk`` (``ECO_CHANGED``), and the proof of the edits is the check that the list is complete.

The middle of all a new gate's connections was the placement of release 1.1's ECO. Here it pulled the copied sum adder toward configuration nets that span the die. The middle of the registers that a gate feeds keeps the copies in the dwell.

Release 1.4.2 is r71: 301 gates copied, 260 gates swept and 59 register pins rewired, then 10 cells from the repair before the first route, 117 from the one repair round on extracted wires (113 buffers and 4 hold buffers) and 6 antenna diodes, with 476 and then 594 nets routed again. No start cell moved or changed its size, as a comparison of the two final DEFs shows. The worst path before that round ran from ``u_ctrl.run_start`` through the new frame mark and the copied adder to ``u_dwell.sum[21]``. On this machine the cones took about a minute, the proof of the edits 45 seconds and the ECO's placement, repair and routing 2 minutes.

Sign-off
--------

``make signoff`` ran in a clean checkout of commit ``e6f0b98`` with an empty ``build/`` and the locked copy beside it, in 72 minutes. The base layout stages gave release 1.4.1's final DEF byte for byte, and the ECO repeated r71. The command ended with ``SIGNOFF PASS sarlat_favg: 29 passed`` and every own check passed (cell list, floorplan and spare cells, four-state reset, scan shift through all 24 chains, equivalence with the RTL, ``make check-clocks`` with the two ``clk`` rows open, and the power groups):

.. code-block:: text

   PASS  bench        16 of 16 items passed, 152 s
   PASS  slack        42 of 42 items passed, 356 s
   PASS  equiv        6 of 6 items passed, 390 s
   PASS  clocks       16 of 16 items passed, 800 s
   PASS  mutants      2 of 2 items passed, 1796 s
   PASS  gatesim      24 of 24 items passed, 2031 s
   PASS  rtl          7 of 7 items passed, 2113 s
   PASS  drc          3 of 3 items passed, 2686 s
   figures: ... synth_cells=84164 ... power_mw=203.3 period_ns=10 setup_slack_ns=0.2167 hold_slack_ns=0.072467
   SIGNOFF PASS sarlat_favg: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   clocks: ss_100C_1v60 clk midway 3.887 to 4.211 ns, spread 0.324 ns, slew at most 209.1 ps, over 17111 registers and SRAM clock pins
   clocks: ss_100C_1v60 pclk midway 1.675 to 1.759 ns, spread 0.084 ns, slew at most 138.2 ps, over 555 registers and SRAM clock pins
   signoff: the command and every own check passed

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4.1, ``dc674fd``
     - Release 1.4.2, ``e6f0b98``
   * - Setup at ss, hold at ff
     - +0.241, +0.072 ns
     - +0.217, +0.072 ns
   * - ``clk`` insertion, spread at ss
     - 3.887 to 4.211 ns, 0.324 ns
     - 3.887 to 4.211 ns, 0.324 ns
   * - ``pclk`` insertion, spread at ss
     - 1.670 to 1.752 ns, 0.082 ns
     - 1.675 to 1.759 ns, 0.084 ns
   * - Clock slew at tt
     - 133.1 ps
     - 133.1 ps
   * - Power at tt
     - 203.1 mW
     - 203.3 mW
   * - Cells at synthesis, as sign-off counts them
     - 82,869
     - 84,164
   * - Instances routed
     - 206,730
     - 206,823

The worst setup path is release 1.4.1's, from ``u_ctrl.decision_valid`` to ``u_ctrl.st_last_frame[7]``, with 25 ps less slack on the new parasitics. The synthesis of the new RTL, which sign-off counts and proves the final netlist against, factors the netlist anew and has 1,295 more cells than release 1.4.1's; the layout keeps release 1.4.1's netlist outside the copied cones. The mutation check caught 30 of 30 mutants and 19 of 20 control mutants with the same survivor, number 102.

After ``make signoff`` the release run in the same checkout ended with ``SIGNOFF PASS sarlat_favg: 30 passed`` (lock and record included) in 49 minutes.

``make views check-views test-check-views``, run in a second build of the same commit's layout stages whose final DEF, netlist, database and GDS equal the clean checkout's byte for byte, passed: every port of the models within 13.2 ps of the flat block, the insertion within 2 ps, the delivered constraints within 1.7 ps of the project's, and all 18 planted faults refused. The views put the least ``pclk`` arrival at ss 2 ps earlier than sign-off's clock check (1.673 against 1.675 ns); in release 1.4.1 the two agreed within 1 ps. The views were built once.

A dry run of ``.ci/run`` on a clean checkout of ``a09143a``, which differs from ``e6f0b98`` only in the tools README, passed in 2,421 s with the release run and the tests of the view checks running beside it. A second dry run, on a clean checkout of ``dc1dd27`` alone on the machine, passed in 1,672 s (release 1.4.1, alone: 1,653 s).

The file check of the base copy was seen to refuse a copy of ``rtl/`` with one line added to ``favg_ctrl.sv`` and one with a line added to ``favg_dwell.sv`` (``sha256sum`` names the file), and a copy with an extra file in ``rtl/``, for which make's error is the only message. The proof of the edits was seen to fail on the first cone list.

Not checked: the density rules, which sign-off's DRC does not run; a second build of the views; a test of the cone matcher's refusal of a named register that does not exist.
