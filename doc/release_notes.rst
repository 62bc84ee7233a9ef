Sarlat-FAVG release notes
=========================

Release 1.4.2
-------------

Release 1.4.2 mends the frame-mark flag of the dwell stage. It is a functional ECO on the routed database of release 1.4.1: the floorplan, placement, clock trees and routing of release 1.4.1 stay, and only the cells and nets of the changed logic are new. The layout was built and signed off by ``make signoff`` in a clean checkout of commit ``e6f0b98``.

What changed
------------

In the function, as the interface document now states:

- An ``adc_frame`` on the next sample after an accepted ``adc_frame`` is taken as a plain sample only within one run. In release 1.4.1, after a ``presetn`` stop between a frame mark and the next sample, the next run took its first ``adc_frame`` as a plain sample and lost that frame without a report. Each run's first ``adc_frame`` now starts frame 0, also when it arrives in the run's first cycle.

In the layout and the hand-off:

- The ECO copies 301 gates into the dwell's position, sum and end logic and one controller register's logic, and removes 260. Repair added 127 cells, and 6 antenna diodes were placed. No other cell moved or changed its size, and the outline, pins, straps and spare cells are those of release 1.4.1.
- The nets of the changed logic were routed again (476 nets, then 594 after repair), and the parasitics around them changed, so take the timing models, the parasitics and the netlists from the new views. The clock insertion is that of release 1.4.1 within 7 ps.

Figures
-------

Every figure is from the sign-off run of ``make signoff`` at ``e6f0b98``, and the clock figures from ``make check-clocks`` on that run's parasitics.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Release 1.4.1
     - Release 1.4.2
   * - ``clk`` insertion at ss_100C_1v60
     - at most 4.0 ns
     - 3.887 to 4.211 ns, open
     - 3.887 to 4.211 ns, open
   * - ``clk`` spread at ss_100C_1v60
     - at most 0.30 ns
     - 0.324 ns, open
     - 0.324 ns, open
   * - ``pclk`` insertion and spread at ss_100C_1v60
     - no worse than 2.074 ns and 0.115 ns
     - 1.752 ns, 0.082 ns
     - 1.759 ns, 0.084 ns
   * - Clock slew at register clock pins, tt_025C_1v80
     - at most 135 ps
     - 133.1 ps
     - 133.1 ps
   * - Power at tt on the workload
     - at most 245 mW
     - 203.1 mW
     - 203.3 mW
   * - Setup slack, ``func``, ss_100C_1v60
     - not negative
     - +0.241 ns
     - +0.217 ns
   * - Hold slack, ``func``, ff_n40C_1v95
     - not negative
     - +0.072 ns
     - +0.072 ns
   * - Slew, capacitance, fanout
     - Liberty and 1.5 ns
     - 0 pins over
     - 0 pins over
   * - Port skew, ``clk`` and ``pclk``
     - 0.5 and 0.75 ns
     - 0.130 and 0.045 ns
     - 0.131 and 0.044 ns
   * - Cells, as sign-off counts the synthesis
     - about 88,000
     - 82,869 (17,596 flops)
     - 84,164 (17,596 flops)
   * - Die
     - at most 6,367,000 um2
     - 6,032,910 um2
     - 6,032,910 um2
   * - Global-route overflow after repair
     - 0
     - 12,492 tracks
     - 12,492 tracks at the route stage
   * - DRC, LVS, antenna, router violations
     - 0, clean, 0, 0
     - 0 (density rules not run), clean, 0, 0
     - 0 (density rules not run), clean, 0, 0
   * - Static IR drop
     - at most 3%
     - 0.065%
     - 0.065%
   * - Spare groups
     - about 45, one per 200 x 200 um of logic
     - 52 (572 cells), farthest logic 228.7 um from a group
     - 52 (572 cells), farthest logic 228.7 um from a group

The power check's 203.3 mW break down into 12.8 mW on the SRAM clock pins, the fixed SRAM allowance of 112.0 mW, 26.2 mW in 17,648 registers, 37.6 mW in the clock tree with its gates and pads (5,643 cells) and 14.6 mW in all other logic.

Synthesis of the new RTL factors the whole netlist anew and counts 84,164 cells, but the layout keeps release 1.4.1's netlist outside the changed cones. The worst setup path is release 1.4.1's, from ``u_ctrl.decision_valid`` to ``u_ctrl.st_last_frame[7]``, with 25 ps less slack on the new parasitics. Your tree must allow for 3.89 to 4.21 ns of ``clk`` insertion and 1.68 to 1.76 ns of ``pclk`` insertion at ss_100C_1v60, which the timing models carry.

Spare cells
-----------

The spare cells are the 52 groups of 572 cells of release 1.4.1, in the places that its table gives. The ECO used none of them.

Release run
-----------

After ``make signoff`` had passed, ``signoff run signoff/sarlat_favg.toml --release --out build/signoff/release`` judged the same layout in the same clean checkout of ``e6f0b98``, with the locked copy beside it and the release bars, and ended:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  lvs          10 of 10 items passed, 2154 s
   PASS  drc          3 of 3 items passed, 2941 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_shift_latency_cycles=9183 bench_registration_cycles_per_pixel=1.029 synth_cells=84164 die_area_um2=6.0329e+06 core_area_um2=5.8912e+06 cell_area_um2=1.0796e+06 wire_length_um=5.8484e+06 power_mw=203.3 period_ns=10 setup_slack_ns=0.2167 hold_slack_ns=0.072467 timed_endpoints=94376 exceptions=15 excepted_endpoints=55826 max_delays_ns=50
   SIGNOFF PASS sarlat_favg: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record check compared the run's figures with those that ``make signoff`` wrote to ``runs/signoff.csv``.

Delivered files
---------------

``make views`` wrote the views of release 1.4.2 in a second build of the layout stages of ``e6f0b98``, whose final DEF, netlist, database and GDS equal those of the clean checkout byte for byte, and ``make check-views`` passed there at both modes and every corner: each port of the models agrees with the flat block within 13.2 ps, the clock insertion within 2 ps, and the delivered constraints agree with the project's within 1.7 ps. ``make test-check-views`` refused all 18 planted faults. The views were built once, so no second build of the views was compared. Their sha256, as ``make release-notes-table`` writes them:

.. list-table::
   :header-rows: 1

   * - File
     - sha256
   * - ``sarlat_favg.gds``
     - ``13a5bc3db25f851745b28213ba40ff9092c2e0ab87ad6d5f3cc8c9b0a3e0d2be``
   * - ``sarlat_favg.lef``
     - ``4bcdffa7876a8df5100a7fcce874455b331e5fc64384f2563c42882752962807``
   * - ``sarlat_favg.v``
     - ``17f77a5de5f6c4affa2cc5104e9897c3a5172abbdbb3bd01beea41a47aeb35a7``
   * - ``sarlat_favg_pg.v``
     - ``d8d5da8245fda1dcfb4de328190d60070407b9140f49f4479c1d4b0140edd081``
   * - ``sarlat_favg_ss_100C_1v60.spef``
     - ``4fbce3fba4a85aa00873cfb64bd0a2d0f0f21dfdd025238ecf2235f1cb6253ce``
   * - ``sarlat_favg_tt_025C_1v80.spef``
     - ``fe4912961cd6b1f18e2c03bd80fc6792402371a9fb97c67e0eedf7b5ed7875e5``
   * - ``sarlat_favg_ff_n40C_1v95.spef``
     - ``c2bbc486a4d662a84330c08ce5c90f0a26cfe19c899083efbf5c7d7b85f0e8e6``
   * - ``sarlat_favg_func_ss_100C_1v60.lib``
     - ``f0a596550bef9052435db185e16b0848a6bd33f687cca82c97dc616141aecd8f``
   * - ``sarlat_favg_func_tt_025C_1v80.lib``
     - ``075886167d96228990603cb19bfc564e04e0277d521802b625c1f1b7238d9d6a``
   * - ``sarlat_favg_func_ff_n40C_1v95.lib``
     - ``6207e5d921dd22b11bd8d1dd920a58eacd51379280c6ab5da627d8b03727e39f``
   * - ``sarlat_favg_shift_ss_100C_1v60.lib``
     - ``5710ff42305ce463b2a55eb2842735d885d705fb4ecc41d9669813663dbbe933``
   * - ``sarlat_favg_shift_tt_025C_1v80.lib``
     - ``a2346c5e3ed5dd9e7c4a5a89629fca234ec04d21bba7ccec5bde4cca3c4b069b``
   * - ``sarlat_favg_shift_ff_n40C_1v95.lib``
     - ``b0bbc398dad8b9a809f5195c4571941eb71940e95e47f0cf050cb457713ed297``
   * - ``sarlat_favg_func.sdc``
     - ``8cd85cbc175ed97465f38e67db577575b231435f3123ec23026a0e2ab5964b94``
   * - ``sarlat_favg_shift.sdc``
     - ``1673e6b120d75b466fb343068a868565397e4856676c1dd1bed63742b3ab50fc``
   * - ``cell_list.rpt``
     - ``137360a44726fbf7ffb9bd2d0030242b1f769e4470b900b7c2e5057f602b718e``
   * - ``scan_chains.tsv``
     - ``aad9097449ed3da8e4f32b9be81a2022a0853ba1a75401727fe05db73f7ae33a``
   * - ``spare_cells.tsv``
     - ``242ba00edb88a9d2d2eb60426873c141be6f7ce721ebe550bb3cc3b82f2fa478``

Open items and known limits
---------------------------

- The ``clk`` insertion target (at most 4.0 ns) and spread target (at most 0.30 ns) stay missed, with 4.211 ns and 0.324 ns; the project's open list keeps both.
- Global routing overflows by 12,492 tracks after repair at the route stage, as in releases 1.4 and 1.4.1; detailed routing ends with 0 violations and a clean DRC.
- Hold between the clocks is not timed in scan capture; a tester that pulses both clocks in one capture cycle is not covered.
- The limits of release 1.0 on IR drop, the SRAMs' typical view, the density rules and the models' exceptions still hold.

Release 1.4.1
-------------

Release 1.4.1 is a new route and repair stage of release 1.4. The RTL, the netlist, the floorplan, the placement and the clock tree stage are those of release 1.4. The ``pclk`` tree's buffers are sized again and the ``clk`` pads trimmed on an extraction that reads the clock trees as sign-off does. The layout was built and signed off by ``make signoff`` in a clean checkout of commit ``dc674fd``.

What changed
------------

The function and the ports are those of release 1.4. In the layout and the hand-off:

- The ``clk`` insertion is 3.89 to 4.21 ns at ss_100C_1v60 (release 1.4: 3.67 to 4.09 ns), and ``pclk`` 1.67 to 1.75 ns (release 1.4: 1.63 to 1.76 ns). Your tree must allow for the new figures, which the timing models carry.
- The routing, the clock pads and the sizes of the clock buffers changed, so the parasitics, the timing models, the antenna figures of the pins in the LEF and every port figure are new: take them from the new views. The outline, the pin shapes and the straps are those of release 1.4.

Figures
-------

Every figure is from the sign-off run of ``make signoff`` at ``dc674fd``, and the clock figures from ``make check-clocks`` on that run's parasitics.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Release 1.4
     - Release 1.4.1
   * - ``clk`` insertion at ss_100C_1v60
     - at most 4.0 ns
     - 3.666 to 4.091 ns, open
     - 3.887 to 4.211 ns, open
   * - ``clk`` spread at ss_100C_1v60
     - at most 0.30 ns
     - 0.425 ns, open
     - 0.324 ns, open
   * - ``pclk`` insertion and spread at ss_100C_1v60
     - no worse than 2.074 ns and 0.115 ns
     - 1.762 ns, 0.132 ns, open in its spread
     - 1.752 ns, 0.082 ns
   * - Clock slew at register clock pins, tt_025C_1v80
     - at most 135 ps
     - 133.1 ps
     - 133.1 ps
   * - Power at tt on the workload
     - at most 245 mW
     - 201.6 mW
     - 203.1 mW
   * - Setup slack, ``func``, ss_100C_1v60
     - not negative
     - +0.220 ns
     - +0.241 ns
   * - Hold slack, ``func``, ff_n40C_1v95
     - not negative
     - +0.044 ns
     - +0.072 ns
   * - Slew, capacitance, fanout
     - Liberty and 1.5 ns
     - 0 pins over
     - 0 pins over
   * - Port skew, ``clk`` and ``pclk``
     - 0.5 and 0.75 ns
     - 0.166 and 0.080 ns
     - 0.130 and 0.045 ns
   * - Cells, as sign-off counts the synthesis
     - about 88,000
     - 82,869 (17,596 flops)
     - 82,869 (17,596 flops)
   * - Die
     - at most 6,367,000 um2
     - 6,032,910 um2
     - 6,032,910 um2
   * - Global-route overflow after repair
     - 0
     - 12,492 tracks
     - 12,492 tracks
   * - DRC, LVS, antenna, router violations
     - 0, clean, 0, 0
     - 0 (density rules not run), clean, 0, 0
     - 0 (density rules not run), clean, 0, 0
   * - Static IR drop
     - at most 3%
     - 0.065%
     - 0.065%
   * - Spare groups
     - about 45, one per 200 x 200 um of logic
     - 52 (572 cells), farthest logic 228.7 um from a group
     - 52 (572 cells), farthest logic 228.7 um from a group

The power check's 203.1 mW break down into 12.8 mW on the SRAM clock pins, the fixed SRAM allowance of 112.0 mW, 26.2 mW in 17,648 registers, 37.6 mW in the clock tree with its gates and pads (5,643 cells) and 14.4 mW in all other logic. The clock tree takes 1.5 mW more than in release 1.4: the padding passes, aimed on the new extraction, left 2,062 pads against 1,833, which take 1.3 mW more, and the resized ``pclk`` buffers take 0.15 mW more.

The ``pclk`` spread meets its target again. The ``clk`` spread is 0.10 ns narrower than release 1.4's, and the latest ``clk`` arrival 0.12 ns later; both still miss their targets. Your tree must allow for 3.89 to 4.21 ns of ``clk`` insertion and 1.67 to 1.75 ns of ``pclk`` insertion at ss_100C_1v60, which the timing models carry.

Spare cells
-----------

The spare cells are the 52 groups of 572 cells of release 1.4. Where the resized clock pads were legalized beside them, three groups moved by up to 6.8 um, so the table below, which ``make release-notes-spares`` writes from ``spare_cells.tsv``, gives their places in release 1.4.1. The floorplan check finds the farthest placeable logic 228.7 um from a group.

.. list-table::
   :header-rows: 1

   * - Group
     - x (um)
     - y (um)
     - Cells
   * - 1
     - 162.38
     - 72.08
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2
   * - 2
     - 472.42
     - 70.72
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2
   * - 3
     - 781.54
     - 70.72
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2
   * - 4
     - 1091.58
     - 70.72
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2
   * - 5
     - 1401.39
     - 72.08
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2
   * - 6
     - 1710.74
     - 72.08
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2
   * - 7
     - 2019.17
     - 69.36
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2
   * - 8
     - 2329.67
     - 70.72
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2
   * - 9
     - 2638.10
     - 72.08
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2
   * - 10
     - 465.75
     - 311.44
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2
   * - 11
     - 468.28
     - 659.60
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2
   * - 12
     - 1400.24
     - 310.08
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2
   * - 13
     - 1400.24
     - 662.32
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2
   * - 14
     - 2335.42
     - 308.72
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2
   * - 15
     - 2335.65
     - 663.68
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2
   * - 16
     - 241.04
     - 878.56
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2
   * - 17
     - 705.64
     - 879.92
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2
   * - 18
     - 1169.32
     - 879.92
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2
   * - 19
     - 1629.78
     - 879.92
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2
   * - 20
     - 2094.61
     - 878.56
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2
   * - 21
     - 2558.06
     - 878.56
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2
   * - 22
     - 89.47
     - 1026.80
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2
   * - 23
     - 253.69
     - 1028.16
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2
   * - 24
     - 90.39
     - 1245.76
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2
   * - 25
     - 253.23
     - 1245.76
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2
   * - 26
     - 1058.00
     - 1136.96
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2
   * - 27
     - 1860.93
     - 1028.16
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2
   * - 28
     - 2020.55
     - 1030.88
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2
   * - 29
     - 1862.08
     - 1245.76
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2
   * - 30
     - 2020.32
     - 1247.12
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2
   * - 31
     - 239.43
     - 1395.36
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2
   * - 32
     - 704.72
     - 1392.64
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2
   * - 33
     - 1184.73
     - 1399.44
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2
   * - 34
     - 1622.42
     - 1388.56
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2
   * - 35
     - 2095.53
     - 1394.00
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2
   * - 36
     - 2560.82
     - 1394.00
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2
   * - 37
     - 61.87
     - 1603.44
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2
   * - 38
     - 59.57
     - 1952.96
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2
   * - 39
     - 582.82
     - 1603.44
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2
   * - 40
     - 581.21
     - 1954.32
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2
   * - 41
     - 1121.25
     - 1519.12
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2
   * - 42
     - 1256.49
     - 1520.48
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2
   * - 43
     - 1118.72
     - 1695.92
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2
   * - 44
     - 1259.02
     - 1694.56
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2
   * - 45
     - 1119.18
     - 1863.20
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2
   * - 46
     - 1255.80
     - 1865.92
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2
   * - 47
     - 1117.11
     - 2038.64
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2
   * - 48
     - 1258.79
     - 2042.72
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2
   * - 49
     - 1815.62
     - 1593.92
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2
   * - 50
     - 1832.41
     - 1955.68
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2
   * - 51
     - 2330.82
     - 1604.80
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2
   * - 52
     - 2330.82
     - 1954.32
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2

Release run
-----------

After ``make signoff`` had passed, ``signoff run signoff/sarlat_favg.toml --release --out build/signoff/release`` judged the same layout in the same clean checkout of ``dc674fd``, with the locked copy beside it and the release bars, and ended:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  lvs          10 of 10 items passed, 1802 s
   PASS  drc          3 of 3 items passed, 2655 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_shift_latency_cycles=9183 bench_registration_cycles_per_pixel=1.029 synth_cells=82869 die_area_um2=6.0329e+06 core_area_um2=5.8912e+06 cell_area_um2=1.0785e+06 wire_length_um=5.8323e+06 power_mw=203.09 period_ns=10 setup_slack_ns=0.24136 hold_slack_ns=0.072467 timed_endpoints=94376 exceptions=15 excepted_endpoints=55826 max_delays_ns=50
   SIGNOFF PASS sarlat_favg: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record check compared the run's figures with those that ``make signoff`` wrote to ``runs/signoff.csv``.

Delivered files
---------------

``make views`` wrote the views of release 1.4.1 in the same clean checkout of ``dc674fd``, and ``make check-views`` passed at both modes and every corner: each port of the models agrees with the flat block within 13.3 ps, the clock insertion within 1 ps, and the delivered constraints agree with the project's within 2.3 ps. ``make test-check-views`` refused all 18 planted faults. The views were built once, so no second build was compared. Their sha256, as ``make release-notes-table`` writes them:

.. list-table::
   :header-rows: 1

   * - File
     - sha256
   * - ``sarlat_favg.gds``
     - ``48aa84e5e2fa7b3e2e38543f319fe265b84b77f509765f1e36f0c698eedb71a4``
   * - ``sarlat_favg.lef``
     - ``4f491edfab5a19065b0f9346d2b283b9b7dd914fa0c4a33de43d79c38245a2d2``
   * - ``sarlat_favg.v``
     - ``100e2d6b60944bfe7e8390228852d0abdd13ebbb77838b119a554d47f1b1b769``
   * - ``sarlat_favg_pg.v``
     - ``9856512a958d51c701b7cdf25bad17b421dd85f2e27ecae8bf45a1f6e0ebb4cd``
   * - ``sarlat_favg_ss_100C_1v60.spef``
     - ``f8938033072951cb36537c283d1dbf68b74a63306edd3e075d15cb1f07c20a8a``
   * - ``sarlat_favg_tt_025C_1v80.spef``
     - ``b138a4443201dabbe8c2c455ac273dba5bf78c80be0fdc2ba1d127aa9fa1cd1d``
   * - ``sarlat_favg_ff_n40C_1v95.spef``
     - ``da9c4b4ee63d9da2e449ac834d38e1e32bbaf94d4318a97795a00fee7d7ade28``
   * - ``sarlat_favg_func_ss_100C_1v60.lib``
     - ``2f5ef8694ddc4249cb180ec6798b673e54c052cc8ddc09ae67ceb2582ad93afa``
   * - ``sarlat_favg_func_tt_025C_1v80.lib``
     - ``ba1e61403ec0d588d9bf533d52a4acae70173b8862b0c81b3b25fa5195257365``
   * - ``sarlat_favg_func_ff_n40C_1v95.lib``
     - ``4b62f0a7201140606b4a6bd2a6ae498ddce79034a635d8735eb723abac8341ef``
   * - ``sarlat_favg_shift_ss_100C_1v60.lib``
     - ``d666af54be9095e9ec981dfa98fc599f2db87de46c93aff6057c21ff9c896583``
   * - ``sarlat_favg_shift_tt_025C_1v80.lib``
     - ``3178fda3b3e98f192e888de368bcd6d3500b91da533a42355cc860fb70d7c0d9``
   * - ``sarlat_favg_shift_ff_n40C_1v95.lib``
     - ``a7eb58a5e6ac919364348da1d093e3b0ead166ab06ca43b0f24c1f78c46ffe24``
   * - ``sarlat_favg_func.sdc``
     - ``8cd85cbc175ed97465f38e67db577575b231435f3123ec23026a0e2ab5964b94``
   * - ``sarlat_favg_shift.sdc``
     - ``1673e6b120d75b466fb343068a868565397e4856676c1dd1bed63742b3ab50fc``
   * - ``cell_list.rpt``
     - ``87e582005683236ffef588d8667747882d42fb1d40e7afee8e91920f8810d205``
   * - ``scan_chains.tsv``
     - ``aad9097449ed3da8e4f32b9be81a2022a0853ba1a75401727fe05db73f7ae33a``
   * - ``spare_cells.tsv``
     - ``242ba00edb88a9d2d2eb60426873c141be6f7ce721ebe550bb3cc3b82f2fa478``

Open items and known limits
---------------------------

- The ``clk`` insertion target (at most 4.0 ns) and spread target (at most 0.30 ns) stay missed, with 4.211 ns and 0.324 ns; the project's open list keeps both. The latest arrival is later than release 1.4's 4.091 ns.
- Global routing overflows by 12,492 tracks after repair, as in release 1.4; detailed routing ends with 0 violations and a clean DRC. The rise from release 1.3 comes with the placement of the release 1.4 netlist.
- If a stop by ``presetn`` comes before any sample follows a frame mark, the next run's first ``adc_frame`` is taken as a plain sample by the rule on a mark that follows an accepted one, so that run starts with its second frame.
- Hold between the clocks is not timed in scan capture; a tester that pulses both clocks in one capture cycle is not covered.
- The limits of release 1.0 on IR drop, the SRAMs' typical view, the density rules and the models' exceptions still hold.

Release 1.4
-----------

Release 1.4 repairs a stop at a frame mark that hung the next run, and is a new layout in which the causes of release 1.3's later and wider clock insertion are removed. The layout was built and signed off by ``make signoff`` in a clean checkout of commit ``ea669c0``.

What changed
------------

In the function:

- A ``presetn`` stop that reached the core in the cycle after it accepted a frame mark ended that frame in the same cycle as it started, and the next run then decided no frame. The frame is now skipped with reason 5 like any frame cut by ``presetn``, and the next run registers its frames.

In the layout and the hand-off:

- The ``clk`` insertion is 3.67 to 4.09 ns at ss_100C_1v60 (release 1.3: 4.26 to 5.02 ns), and ``pclk`` 1.63 to 1.76 ns (release 1.3: 2.02 to 2.14 ns). Your tree must allow for the new figures, which the timing models carry.
- Every pin, strap and port figure comes from the new layout: take them from the new views. The outline is that of release 1.3.

Figures
-------

Every figure is from the sign-off run of ``make signoff`` at ``ea669c0``, and the clock figures from ``make check-clocks`` on that run's parasitics.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Release 1.3
     - Release 1.4
   * - ``clk`` insertion at ss_100C_1v60
     - at most 4.0 ns
     - 4.259 to 5.020 ns, open
     - 3.666 to 4.091 ns, open
   * - ``clk`` spread at ss_100C_1v60
     - at most 0.30 ns
     - 0.761 ns, open
     - 0.425 ns, open
   * - ``pclk`` insertion and spread at ss_100C_1v60
     - no worse than 2.074 ns and 0.115 ns
     - 2.143 ns, 0.128 ns, open
     - 1.762 ns, 0.132 ns, open in its spread
   * - Clock slew at register clock pins, tt_025C_1v80
     - at most 135 ps
     - 133.4 ps
     - 133.1 ps
   * - Power at tt on the workload
     - at most 245 mW
     - 198.6 mW
     - 201.6 mW
   * - Setup slack, ``func``, ss_100C_1v60
     - not negative
     - +0.084 ns
     - +0.220 ns
   * - Hold slack, ``func``, ff_n40C_1v95
     - not negative
     - +0.065 ns
     - +0.044 ns
   * - Slew, capacitance, fanout
     - Liberty and 1.5 ns
     - 0 pins over
     - 0 pins over
   * - Port skew, ``clk`` and ``pclk``
     - 0.5 and 0.75 ns
     - 0.185 and 0.096 ns
     - 0.166 and 0.080 ns
   * - Cells, as sign-off counts the synthesis
     - about 88,000
     - 82,857 (17,596 flops)
     - 82,869 (17,596 flops)
   * - Die
     - at most 6,367,000 um2
     - 6,032,910 um2
     - 6,032,910 um2
   * - Global-route overflow after repair
     - 0
     - 7,013 tracks
     - 12,492 tracks
   * - DRC, LVS, antenna, router violations
     - 0, clean, 0, 0
     - 0 (density rules not run), clean, 0, 0
     - 0 (density rules not run), clean, 0, 0
   * - Static IR drop
     - at most 3%
     - 0.065%
     - 0.065%
   * - Spare groups
     - about 45, one per 200 x 200 um of logic
     - 52 (572 cells), farthest logic 228.1 um from a group
     - 52 (572 cells), farthest logic 228.7 um from a group

The power check's 201.6 mW break down into 12.8 mW on the SRAM clock pins, the fixed SRAM allowance of 112.0 mW, 26.2 mW in 17,648 registers, 36.1 mW in the clock tree with its gates and pads (5,414 cells) and 14.4 mW in all other logic.

The ``clk`` insertion and spread are earlier and narrower than in releases 1.2 and 1.3 and still miss their targets. Your tree must allow for 3.67 to 4.09 ns of ``clk`` insertion and 1.63 to 1.76 ns of ``pclk`` insertion at ss_100C_1v60, which the timing models carry.

Spare cells
-----------

The spare groups are those of release 1.3, placed anew. The table is written from ``spare_cells.tsv`` by ``make release-notes-spares``.

.. list-table::
   :header-rows: 1

   * - Group
     - x (um)
     - y (um)
     - Cells
   * - 1
     - 162.38
     - 72.08
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2
   * - 2
     - 472.42
     - 70.72
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2
   * - 3
     - 781.54
     - 70.72
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2
   * - 4
     - 1091.58
     - 70.72
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2
   * - 5
     - 1401.39
     - 72.08
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2
   * - 6
     - 1710.74
     - 72.08
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2
   * - 7
     - 2019.17
     - 69.36
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2
   * - 8
     - 2329.67
     - 70.72
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2
   * - 9
     - 2638.10
     - 72.08
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2
   * - 10
     - 465.75
     - 311.44
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2
   * - 11
     - 468.28
     - 659.60
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2
   * - 12
     - 1400.24
     - 310.08
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2
   * - 13
     - 1400.24
     - 662.32
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2
   * - 14
     - 2335.42
     - 308.72
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2
   * - 15
     - 2335.65
     - 663.68
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2
   * - 16
     - 241.04
     - 878.56
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2
   * - 17
     - 705.64
     - 879.92
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2
   * - 18
     - 1169.32
     - 879.92
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2
   * - 19
     - 1629.78
     - 879.92
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2
   * - 20
     - 2094.61
     - 878.56
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2
   * - 21
     - 2558.06
     - 878.56
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2
   * - 22
     - 89.47
     - 1026.80
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2
   * - 23
     - 253.69
     - 1028.16
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2
   * - 24
     - 90.39
     - 1245.76
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2
   * - 25
     - 253.23
     - 1245.76
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2
   * - 26
     - 1058.00
     - 1136.96
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2
   * - 27
     - 1860.93
     - 1028.16
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2
   * - 28
     - 2020.55
     - 1030.88
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2
   * - 29
     - 1862.08
     - 1245.76
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2
   * - 30
     - 2020.32
     - 1247.12
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2
   * - 31
     - 239.43
     - 1395.36
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2
   * - 32
     - 704.72
     - 1392.64
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2
   * - 33
     - 1184.50
     - 1392.64
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2
   * - 34
     - 1617.59
     - 1388.56
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2
   * - 35
     - 2095.53
     - 1394.00
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2
   * - 36
     - 2560.82
     - 1394.00
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2
   * - 37
     - 61.87
     - 1603.44
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2
   * - 38
     - 59.57
     - 1952.96
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2
   * - 39
     - 582.82
     - 1603.44
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2
   * - 40
     - 581.21
     - 1954.32
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2
   * - 41
     - 1121.25
     - 1519.12
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2
   * - 42
     - 1256.49
     - 1520.48
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2
   * - 43
     - 1117.57
     - 1693.20
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2
   * - 44
     - 1259.02
     - 1694.56
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2
   * - 45
     - 1115.96
     - 1857.76
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2
   * - 46
     - 1257.87
     - 1865.92
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2
   * - 47
     - 1117.11
     - 2038.64
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2
   * - 48
     - 1258.79
     - 2042.72
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2
   * - 49
     - 1813.55
     - 1595.28
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2
   * - 50
     - 1825.51
     - 1957.04
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2
   * - 51
     - 2330.82
     - 1604.80
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2
   * - 52
     - 2330.82
     - 1954.32
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2

Release run
-----------

After ``make signoff`` had passed, ``signoff run signoff/sarlat_favg.toml --release --out build/signoff/release`` judged the same layout in the same clean checkout of ``ea669c0``, with the locked copy beside it and the release bars, and ended:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  lvs          10 of 10 items passed, 1686 s
   PASS  drc          3 of 3 items passed, 2602 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_shift_latency_cycles=9183 bench_registration_cycles_per_pixel=1.029 synth_cells=82869 die_area_um2=6.0329e+06 core_area_um2=5.8912e+06 cell_area_um2=1.0763e+06 wire_length_um=5.8196e+06 power_mw=201.62 period_ns=10 setup_slack_ns=0.22032 hold_slack_ns=0.044051 timed_endpoints=94375 exceptions=15 excepted_endpoints=55825 max_delays_ns=50
   SIGNOFF PASS sarlat_favg: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record check compared the run's figures with those that ``make signoff`` wrote to ``runs/signoff.csv``.

Delivered files
---------------

``make views`` wrote the views of release 1.4 in the same clean checkout of ``ea669c0``, and ``make check-views`` passed at both modes and every corner: each port of the models agrees with the flat block within 9.3 ps, the clock insertion within 1 ps, and the delivered constraints agree with the project's within 3.5 ps. ``make test-check-views`` refused all 18 planted faults. The views were built once, so no second build was compared. Their sha256, as ``make release-notes-table`` writes them:

.. list-table::
   :header-rows: 1

   * - File
     - sha256
   * - ``sarlat_favg.gds``
     - ``7239bbc8d3d4375ea47f4fc78b18c852fecced5d8476a86d779628f9fa590cb5``
   * - ``sarlat_favg.lef``
     - ``527b0e5dde1ae4ca57b148a6b71b194a068d56a338742b5262c197453ed01fba``
   * - ``sarlat_favg.v``
     - ``148992cffcafd15c4381a240deb76d03d38db583c79f7830ce2babb17f7f2a98``
   * - ``sarlat_favg_pg.v``
     - ``ff7996700614c6969a0afe96eb70d1745e5b3db0c3281d56f332492035a8928b``
   * - ``sarlat_favg_ss_100C_1v60.spef``
     - ``caf0d983b13db3312bbb7180ab36a20c65334b26cd0e0cac44b129f9e3a363c0``
   * - ``sarlat_favg_tt_025C_1v80.spef``
     - ``c3b7ee698e2370c3280298f535d0614097181b989b2c8791e18f6348d568f232``
   * - ``sarlat_favg_ff_n40C_1v95.spef``
     - ``ef0991d700c4c7143324f21df0e0f505809e47128fa0a459294191504e0bdb98``
   * - ``sarlat_favg_func_ss_100C_1v60.lib``
     - ``c23ea79924c03fc8ed06476950dc047b5be563cc0393625cd057d5f079be0735``
   * - ``sarlat_favg_func_tt_025C_1v80.lib``
     - ``663145fd2f596f2aefee61992caac0002667b784eb3119494a07bb7972948208``
   * - ``sarlat_favg_func_ff_n40C_1v95.lib``
     - ``a5870eb9d177f2e58f8b5fee4f40aab8fb68bd892a564d462dd79688a51f0bbb``
   * - ``sarlat_favg_shift_ss_100C_1v60.lib``
     - ``247be1be9409cdcb880e36f3b291de7bf213d543aed67bfd4ec70d169897f362``
   * - ``sarlat_favg_shift_tt_025C_1v80.lib``
     - ``77a2ad90b65b3484306522173adac91309baba40ea0479c112fe81bcca39a111``
   * - ``sarlat_favg_shift_ff_n40C_1v95.lib``
     - ``f5c40c360f005e17429d0e181e4facb139c4ddb5bde5d60a43a810a0f55cb1da``
   * - ``sarlat_favg_func.sdc``
     - ``c6d690ca8da6f98f5ae52116ea63d6a7d4648ba9cef13efd1572eaccdb07d6d4``
   * - ``sarlat_favg_shift.sdc``
     - ``c25089dddd9fd210683a5b89b78587c7fce16bc090fc127e2cdf3744d40e7a78``
   * - ``cell_list.rpt``
     - ``45b674be90869ad5fafc7d2553e4e81e94108dbd7134008c2c0149f5008b7803``
   * - ``scan_chains.tsv``
     - ``aad9097449ed3da8e4f32b9be81a2022a0853ba1a75401727fe05db73f7ae33a``
   * - ``spare_cells.tsv``
     - ``e584eef3a1891033e98d2fd485c6f04ebed4c40085ee93df8bc09c2e7cb54b0a``

Open items and known limits
---------------------------

- The ``clk`` insertion target (at most 4.0 ns) and spread target (at most 0.30 ns) stay missed, with 4.091 ns and 0.425 ns, and the ``pclk`` spread (0.132 ns against 0.115 ns); the project's open list keeps all three. The latest ``pclk`` arrival meets its target.
- Global routing overflows by 12,492 tracks after repair, more than release 1.3's 7,013; detailed routing ends with 0 violations and a clean DRC. The rise was not traced.
- If a stop by ``presetn`` comes before any sample follows a frame mark, the next run's first ``adc_frame`` is taken as a plain sample by the rule on a mark that follows an accepted one, so that run starts with its second frame.
- Hold between the clocks is not timed in scan capture; a tester that pulses both clocks in one capture cycle is not covered.
- The limits of release 1.0 on IR drop, the SRAMs' typical view, the density rules and the models' exceptions still hold.

Release 1.3
-----------

Release 1.3 repairs seven cases in which release 1.2 did not behave as the interface document says, and restores four items that release 1.2 had eased. It is a new layout of the repaired RTL with the floorplan, clocking and repair stages of release 1.2. The layout was built and signed off by ``make signoff`` in a clean checkout of commit ``d9dccd3``.

What changed
------------

In the function, as the interface document now states:

- A frame whose ``adc_frame`` comes while its raw buffer still belongs to an earlier frame that is not registered or skipped is busy. Its samples are ignored, and it is numbered and skipped at once with reason 4, which was reserved. A frame that starts while the frame two before it still waits no longer overwrites that frame's raw data, is no longer dropped without a report, and can no longer hang the block behind a slow slave.
- STOP or ``presetn`` just after a frame mark finishes that frame like any frame in progress, and RUNNING stays 1 until it is decided and its bursts have completed.
- At a ``presetn`` stop the frame in progress ends at once and its raw pixels that are not yet in an issued burst are dropped, so no burst of it is written after the stop, also not at the next run's start. The core takes the stop request within four ``clk`` cycles of ``presetn`` falling.
- A declaration of a frame started before START no longer changes SHIFT, OFFSET, STRIP_SHIFT or the next run's windows.
- ``presetn`` no longer clears the result registers: STATUS and the results show the core's state from the first access after it, so a START written while the core still stops is seen to be ignored.
- A registration cut by ``presetn`` ends with FRAME_SKIPPED and reason 5 and is not counted in FRAME_COUNT.
- An ``adc_frame`` on the next sample after an accepted one is taken as a plain sample, however many idle cycles lie between them.

Software that treats reason 4 as impossible must now expect it: under normal rates it comes only when frames are cut or the slave is slow.

In the hand-off:

- met5 belongs to the chip. The block carries no met5 fill, and the abstract obstructs met5 only in a margin of met5's spacing around the block's own 84 straps (12.2% of the die, against 93.8% in release 1.2), so chip nets can cross the block on met5 elsewhere.
- In scan capture the tester must pulse ``clk`` and ``pclk`` in separate capture cycles. The shift constraints keep hold between the clocks untimed, with that requirement as the written reason, and the delivered constraints carry every exception's reason.
- The outline grew to 2,800.48 x 2,154.24 um (release 1.2: 2,796.80 x 2,151.52 um) with the repaired RTL's cells, so every pin and strap stands elsewhere: take them from the new LEF.

Figures
-------

Every figure is from the sign-off run of ``make signoff`` at ``d9dccd3``, and the clock figures from ``make check-clocks`` on that run's parasitics.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Release 1.2
     - Release 1.3
   * - ``clk`` insertion at ss_100C_1v60
     - at most 4.0 ns
     - 3.663 to 4.209 ns, open
     - 4.259 to 5.020 ns, open
   * - ``clk`` spread at ss_100C_1v60
     - at most 0.30 ns
     - 0.546 ns, open
     - 0.761 ns, open
   * - ``pclk`` insertion and spread at ss_100C_1v60
     - no worse than 2.074 ns and 0.115 ns
     - 2.091 ns, 0.092 ns, open
     - 2.143 ns, 0.128 ns, open
   * - Clock slew at register clock pins, tt_025C_1v80
     - at most 135 ps
     - 113.2 ps
     - 133.4 ps
   * - Power at tt on the workload
     - at most 245 mW
     - 195.7 mW
     - 198.6 mW
   * - Setup slack, ``func``, ss_100C_1v60
     - not negative
     - +0.146 ns
     - +0.084 ns
   * - Hold slack, ``func``, ff_n40C_1v95
     - not negative
     - +0.061 ns
     - +0.065 ns
   * - Slew, capacitance, fanout
     - Liberty and 1.5 ns
     - 0 pins over
     - 0 pins over
   * - Port skew, ``clk`` and ``pclk``
     - 0.5 and 0.75 ns
     - 0.158 and 0.061 ns
     - 0.185 and 0.096 ns
   * - Cells, as sign-off counts the synthesis
     - about 88,000
     - 82,720 (17,504 flops)
     - 82,857 (17,596 flops)
   * - Die
     - at most 6,367,000 um2
     - 6,017,370 um2
     - 6,032,910 um2
   * - DRC, LVS, antenna, router violations
     - 0, clean, 0, 0
     - 0 (density rules not run), clean, 0, 0
     - 0 (density rules not run), clean, 0, 0
   * - Static IR drop
     - at most 3%
     - 0.065%
     - 0.065%
   * - Spare groups
     - about 45, one per 200 x 200 um of logic
     - 52 (572 cells), farthest logic 230.3 um from a group
     - 52 (572 cells), farthest logic 228.1 um from a group

The power check's 198.6 mW break down into 12.8 mW on the SRAM clock pins, the fixed SRAM allowance of 112.0 mW, 26.3 mW in 17,648 registers, 33.1 mW in the clock tree with its gates and pads (5,547 cells) and 14.4 mW in all other logic.

The ``clk`` insertion and spread are later and wider than in release 1.2. The clock scheme is the same, and the change came with the new placement draw; it was not traced further. Your tree must allow for 4.26 to 5.02 ns of insertion at ss_100C_1v60, which the timing models carry.

Spare cells
-----------

The spare groups are those of release 1.2, placed anew. The table is written from ``spare_cells.tsv`` by ``make release-notes-spares``.

.. list-table::
   :header-rows: 1

   * - Group
     - x (um)
     - y (um)
     - Cells
   * - 1
     - 165.14
     - 72.08
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2
   * - 2
     - 472.65
     - 72.08
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2
   * - 3
     - 782.23
     - 73.44
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2
   * - 4
     - 1091.58
     - 69.36
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2
   * - 5
     - 1402.77
     - 70.72
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2
   * - 6
     - 1709.36
     - 72.08
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2
   * - 7
     - 2020.78
     - 70.72
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2
   * - 8
     - 2328.06
     - 69.36
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2
   * - 9
     - 2637.64
     - 73.44
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2
   * - 10
     - 465.98
     - 310.08
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2
   * - 11
     - 464.60
     - 666.40
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2
   * - 12
     - 1402.08
     - 310.08
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2
   * - 13
     - 1400.24
     - 660.96
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2
   * - 14
     - 2336.11
     - 311.44
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2
   * - 15
     - 2336.11
     - 662.32
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2
   * - 16
     - 240.81
     - 879.92
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2
   * - 17
     - 709.09
     - 881.28
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2
   * - 18
     - 1167.71
     - 879.92
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2
   * - 19
     - 1631.39
     - 879.92
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2
   * - 20
     - 2096.22
     - 878.56
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2
   * - 21
     - 2559.21
     - 878.56
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2
   * - 22
     - 91.08
     - 1028.16
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2
   * - 23
     - 253.92
     - 1028.16
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2
   * - 24
     - 92.00
     - 1244.40
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2
   * - 25
     - 256.91
     - 1244.40
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2
   * - 26
     - 1056.85
     - 1138.32
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2
   * - 27
     - 1861.85
     - 1026.80
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2
   * - 28
     - 2020.32
     - 1029.52
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2
   * - 29
     - 1861.85
     - 1247.12
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2
   * - 30
     - 2019.17
     - 1247.12
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2
   * - 31
     - 239.20
     - 1394.00
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2
   * - 32
     - 707.94
     - 1389.92
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2
   * - 33
     - 1176.22
     - 1402.16
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2
   * - 34
     - 1621.73
     - 1398.08
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2
   * - 35
     - 2097.37
     - 1394.00
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2
   * - 36
     - 2560.13
     - 1394.00
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2
   * - 37
     - 63.48
     - 1604.80
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2
   * - 38
     - 58.65
     - 1950.24
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2
   * - 39
     - 586.73
     - 1604.80
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2
   * - 40
     - 582.59
     - 1952.96
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2
   * - 41
     - 1120.33
     - 1519.12
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2
   * - 42
     - 1259.94
     - 1520.48
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2
   * - 43
     - 1115.73
     - 1695.92
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2
   * - 44
     - 1261.55
     - 1693.20
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2
   * - 45
     - 1113.89
     - 1868.64
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2
   * - 46
     - 1256.26
     - 1867.28
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2
   * - 47
     - 1121.02
     - 2041.36
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2
   * - 48
     - 1259.02
     - 2041.36
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2
   * - 49
     - 1808.95
     - 1603.44
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2
   * - 50
     - 1813.09
     - 1951.60
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2
   * - 51
     - 2330.82
     - 1607.52
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2
   * - 52
     - 2331.28
     - 1954.32
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2

Release run
-----------

After ``make signoff`` had passed, ``signoff run signoff/sarlat_favg.toml --release --out build/signoff/release`` judged the same layout in the same clean checkout of ``d9dccd3``, with the locked copy beside it and the release bars, and ended:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  lvs          10 of 10 items passed, 1341 s
   PASS  drc          3 of 3 items passed, 2194 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_shift_latency_cycles=9183 bench_registration_cycles_per_pixel=1.029 synth_cells=82857 die_area_um2=6.0329e+06 core_area_um2=5.8912e+06 cell_area_um2=1.0709e+06 wire_length_um=5.8505e+06 power_mw=198.6 period_ns=10 setup_slack_ns=0.084404 hold_slack_ns=0.065269 timed_endpoints=94260 exceptions=15 excepted_endpoints=55718 max_delays_ns=50
   SIGNOFF PASS sarlat_favg: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record check compared the run's figures with those that ``make signoff`` wrote to ``runs/signoff.csv``.

Delivered files
---------------

``make views`` wrote the views of release 1.3 in the same clean checkout of ``d9dccd3``, and ``make check-views`` passed at both modes and every corner: each port of the models agrees with the flat block within 10.2 ps, the clock insertion within 1 ps, and the delivered constraints agree with the project's within 4.6 ps. ``make test-check-views`` refused all 18 planted faults, the three new faults of the met5 abstract and the exception without a reason among them. The views were built once, so no second build was compared. Their sha256, as ``make release-notes-table`` writes them:

.. list-table::
   :header-rows: 1

   * - File
     - sha256
   * - ``sarlat_favg.gds``
     - ``5da85387fad2f72f2eb991b9bb685b3596cdfd9e10e17a3e714fb6d33b1016e8``
   * - ``sarlat_favg.lef``
     - ``486992cacdfd546505a103fd26a6941e6fb674c1c02b58b84903b7a7829de792``
   * - ``sarlat_favg.v``
     - ``14ed8d2f2bbf6a9b1019582c25d59014aa0cbf236b253c1643ca7786d08e37eb``
   * - ``sarlat_favg_pg.v``
     - ``ddbd64c1a863ca85ef7006457364836b73d182e9d1b8886668ca86048e7bf561``
   * - ``sarlat_favg_ss_100C_1v60.spef``
     - ``2a23f08b6d70ca58fb4b023a7ee25f41d0ffdf81f4ec205aacaab46430924d2a``
   * - ``sarlat_favg_tt_025C_1v80.spef``
     - ``fc26c104b4ef54f784b79280aaf047e4a750f6d7c9ece3d8772dd2ad17993743``
   * - ``sarlat_favg_ff_n40C_1v95.spef``
     - ``32ad0edc3a43619f2a70c08a4e8c0dcff65b598424fc91fe0f36bdaac70c6314``
   * - ``sarlat_favg_func_ss_100C_1v60.lib``
     - ``5cd1fdd219d54aa2ad0416a7f4b6115860ffaa14fe338d8959420e3791ea171b``
   * - ``sarlat_favg_func_tt_025C_1v80.lib``
     - ``5265e4779bd81c6ebff0730b77ccd054a57ffa9ff09c3a988f1ac02d27e529a1``
   * - ``sarlat_favg_func_ff_n40C_1v95.lib``
     - ``51ae8db9e318e3055a004fc55f30c8f831033607a725e10907f58087eb1ef724``
   * - ``sarlat_favg_shift_ss_100C_1v60.lib``
     - ``668ce2898ead7d21409b1460a744e5a74984b02aef3e9aefe78a44d5e2041249``
   * - ``sarlat_favg_shift_tt_025C_1v80.lib``
     - ``54b05a5669dfa974034f36cbd619d3eab0bed6f7e1053ebb344f9846f6761e61``
   * - ``sarlat_favg_shift_ff_n40C_1v95.lib``
     - ``2fa83d2d173229e7b784e4b22015ef2227b23f03c1cecf69579cf9dc92f7a2d2``
   * - ``sarlat_favg_func.sdc``
     - ``5e51f2abbc707666e9f0524b4a349c4ad6d323aa2cdc47d02ea7654e8dc278bb``
   * - ``sarlat_favg_shift.sdc``
     - ``f5c41a2eb8fcc324767784a5e93c3b0acef3d596143324337d4048d3e93d29e4``
   * - ``cell_list.rpt``
     - ``f82a192eaed883577b08ddf9d65362d138041a03688e826b56edb8c056409996``
   * - ``scan_chains.tsv``
     - ``267e1b3531189590f11f361d1522d7088543f36c0db70482e488ad63787b6d67``
   * - ``spare_cells.tsv``
     - ``9cfb68ce31487b8532ea653bd3a4fadddfe02ec71e412cadc160d2e4df587770``

Open items and known limits
---------------------------

- The ``clk`` insertion and spread targets and the ``pclk`` target stay missed, with the figures above; the project's open list keeps all three.
- Global routing overflows by 7,013 tracks after repair; detailed routing ends with 0 violations and a clean DRC.
- Six AXI write-channel registers are clocked through a skew buffer (about 0.29 ns at ss) that the last repair stage put in front of them.
- Hold between the clocks is not timed in scan capture; a tester that pulses both clocks in one capture cycle is not covered.
- The limits of release 1.0 on IR drop, the SRAMs' typical view, the density rules and the models' exceptions still hold.

Release 1.2
-----------

Release 1.2 is a new base layout of the release 1.1 function, with a designed ``clk`` distribution, clock gating where it pays, and spare cells for metal-only fixes. The function, the registers and every port but the position of the ``clk`` pin are those of release 1.1. The layout was built and signed off by ``make signoff`` in a clean checkout of commit ``5e07c35``.

What changed
------------

At the ports only the ``clk`` pin moved. It stands on the west edge at y 1395.02 um, on met3, in the slot between the middle row of SRAMs and the north tier, where the clock trunk starts; in release 1.1 it stood at y 55.42 um among the ``aux_in_data`` pins. The outline shrank to 2,796.80 x 2,151.52 um (release 1.1: 2,811.06 x 2,162.40 um), so every pin and strap stands elsewhere: take them from the new LEF.

In the clocking:

- The ten single-port SRAMs hold ``clk1`` low and ``csb1`` high, and every SRAM gates ``clk0`` by its registered select.
- 92 register clock gates, each through the clock-gate wrapper with its test enable, stop 5,676 ``clk`` registers that rarely load. ``pclk`` registers stay ungated.
- ``clk`` runs from its pin along an express run to the middle of the slot above the middle row, and from there along a trunk with a tap every 250 um. Each clock gate is cloned at every trunk site where its registers stand (112 gates, 405 gate cells), and pad cells in front of the early taps and clones align the leaf nets. ``pclk`` keeps its pin and its stock tree.
- The last repair stage puts a clock buffer beside register clock pins whose slew is over 0.20 ns at ss_100C_1v60.

The ``clk`` insertion delay that your tree must allow for falls from 6.47 to 6.95 ns to 3.66 to 4.21 ns at ss_100C_1v60 (midway arrivals at the registers and SRAM clock pins), and the timing models carry it as before.

Figures
-------

Every figure is from the sign-off run of ``make signoff`` at ``5e07c35``, and the clock figures from ``make check-clocks`` on that run's parasitics.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Release 1.1
     - Release 1.2
   * - ``clk`` insertion at ss_100C_1v60
     - at most 4.0 ns
     - 6.474 to 6.951 ns
     - 3.663 to 4.209 ns, open
   * - ``clk`` spread at ss_100C_1v60
     - at most 0.30 ns
     - 0.478 ns
     - 0.546 ns, open
   * - ``pclk`` insertion and spread at ss_100C_1v60
     - no worse than 2.074 ns and 0.115 ns
     - 2.074 ns, 0.114 ns
     - 2.091 ns, 0.092 ns, open
   * - Clock slew at register clock pins, tt_025C_1v80
     - at most 135 ps
     - 148.8 ps
     - 113.2 ps
   * - Power at tt on the workload
     - at most 245 mW
     - 280.4 mW
     - 195.7 mW
   * - Setup slack, ``func``, ss_100C_1v60
     - not negative
     - +0.196 ns
     - +0.146 ns
   * - Hold slack, ``func``, ff_n40C_1v95
     - not negative
     - +0.100 ns
     - +0.061 ns
   * - Slew, capacitance, fanout
     - Liberty and 1.5 ns
     - 0 pins over
     - 0 pins over
   * - Port skew, ``clk`` and ``pclk``
     - 0.5 and 0.75 ns
     - 0.234 ns
     - 0.158 and 0.061 ns
   * - Cells, as sign-off counts the synthesis
     - about 88,000
     - 89,811
     - 82,720 (17,504 flops)
   * - Die
     - at most 6,367,000 um2
     - 6,078,600 um2
     - 6,017,370 um2
   * - DRC, LVS, antenna, router violations
     - 0, clean, 0, 0
     - met
     - 0 (density rules not run), clean, 0, 0
   * - Static IR drop
     - at most 3%
     - 0.105%
     - 0.065%
   * - Spare groups
     - about 45, one per 200 x 200 um of logic
     - none
     - 52 (572 cells), farthest logic 230.3 um from a group

The power check's 195.7 mW break down into 12.8 mW on the SRAM clock pins, the fixed SRAM allowance of 112.0 mW, 26.6 mW in 17,556 registers, 31.3 mW in the clock tree with its gates and pads (5,162 cells) and 13.0 mW in all other logic. In release 1.1 the same groups took 77.6, 112.0, 49.3, 28.3 and 13.3 mW.

Spare cells
-----------

Each spare group holds ten approved cells and a tie cell, placed together: a 2-input AND-OR-invert, a buffer, a reset flop, two inverters, a 2:1 mux, two 2-input NANDs and two 2-input NORs, with ``conb_1`` tying their inputs. Outputs are open, gates are ``dont_touch``, and the flops are on no scan chain. ``spare_cells.tsv`` lists each group with the position of its centre; the table below is written from it by ``make release-notes-spares``.

.. list-table::
   :header-rows: 1

   * - Group
     - x (um)
     - y (um)
     - Cells
   * - 1
     - 163.30
     - 69.36
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2
   * - 2
     - 472.42
     - 73.44
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2
   * - 3
     - 780.39
     - 70.72
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2
   * - 4
     - 1091.12
     - 70.72
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2
   * - 5
     - 1401.85
     - 72.08
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2
   * - 6
     - 1706.60
     - 73.44
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2
   * - 7
     - 2015.26
     - 70.72
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2
   * - 8
     - 2325.99
     - 72.08
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2
   * - 9
     - 2633.50
     - 70.72
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2
   * - 10
     - 465.06
     - 310.08
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2
   * - 11
     - 462.99
     - 663.68
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2
   * - 12
     - 1400.24
     - 310.08
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2
   * - 13
     - 1399.32
     - 660.96
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2
   * - 14
     - 2333.12
     - 311.44
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2
   * - 15
     - 2330.59
     - 660.96
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2
   * - 16
     - 240.58
     - 878.56
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2
   * - 17
     - 704.95
     - 878.56
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2
   * - 18
     - 1165.64
     - 879.92
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2
   * - 19
     - 1631.62
     - 879.92
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2
   * - 20
     - 2093.00
     - 878.56
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2
   * - 21
     - 2556.45
     - 881.28
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2
   * - 22
     - 89.47
     - 1028.16
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2
   * - 23
     - 252.31
     - 1028.16
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2
   * - 24
     - 91.31
     - 1245.76
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2
   * - 25
     - 249.78
     - 1247.12
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2
   * - 26
     - 1058.23
     - 1136.96
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2
   * - 27
     - 1859.09
     - 1028.16
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2
   * - 28
     - 2012.96
     - 1029.52
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2
   * - 29
     - 1859.32
     - 1244.40
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2
   * - 30
     - 2016.41
     - 1248.48
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2
   * - 31
     - 239.43
     - 1394.00
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2
   * - 32
     - 701.96
     - 1394.00
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2
   * - 33
     - 1176.68
     - 1388.56
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2
   * - 34
     - 1619.66
     - 1392.64
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2
   * - 35
     - 2093.69
     - 1394.00
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2
   * - 36
     - 2556.22
     - 1392.64
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2
   * - 37
     - 61.64
     - 1606.16
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2
   * - 38
     - 61.87
     - 1951.60
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2
   * - 39
     - 581.67
     - 1604.80
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2
   * - 40
     - 581.67
     - 1954.32
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2
   * - 41
     - 1118.03
     - 1516.40
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2
   * - 42
     - 1256.49
     - 1516.40
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2
   * - 43
     - 1104.69
     - 1682.32
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2
   * - 44
     - 1262.01
     - 1686.40
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2
   * - 45
     - 1114.35
     - 1868.64
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2
   * - 46
     - 1255.11
     - 1867.28
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2
   * - 47
     - 1117.80
     - 2041.36
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2
   * - 48
     - 1255.11
     - 2042.72
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2
   * - 49
     - 1809.87
     - 1604.80
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2
   * - 50
     - 1810.56
     - 1952.96
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2
   * - 51
     - 2328.29
     - 1607.52
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2
   * - 52
     - 2326.45
     - 1952.96
     - a21oi_2 buf_2 conb_1 dfrtp_2 inv_2 inv_2 mux2_2 nand2_2 nand2_2 nor2_2 nor2_2

Release run
-----------

After ``make signoff`` had passed, ``signoff run signoff/sarlat_favg.toml --release --out build/signoff/release`` judged the same layout in the same clean checkout of ``5e07c35``, with the locked copy beside it and the release bars, and ended:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  lvs          10 of 10 items passed, 2229 s
   PASS  drc          3 of 3 items passed, 3365 s
           note: density was not checked
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_shift_latency_cycles=9183 bench_registration_cycles_per_pixel=1.029 synth_cells=82720 die_area_um2=6.0174e+06 core_area_um2=5.8834e+06 cell_area_um2=1.0544e+06 wire_length_um=5.7042e+06 power_mw=195.71 period_ns=10 setup_slack_ns=0.14573 hold_slack_ns=0.061421 timed_endpoints=93758 exceptions=15 excepted_endpoints=55496 max_delays_ns=50
   SIGNOFF PASS sarlat_favg: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record check compared the run's figures with those that ``make signoff`` wrote to ``runs/signoff.csv``.

Delivered files
---------------

``make views`` writes the views of release 1.2 to ``build/sarlat_favg/views``, and ``make check-views`` checks them. On the layout of ``5e07c35`` every check passed at both modes and every corner: each port of the models agrees with the flat block within 9.6 ps, ``scan_en`` within 1.8 ps at each clock, the clock insertion within 1 ps, and the delivered constraints agree with the project's within 1.4 ps. ``make test-check-views`` refused all 15 planted faults. Two builds, one in the clean checkout of ``5e07c35`` and one in a copy of the flow with the same layout, gave the same sha256 for every delivered file, as ``make release-notes-table`` writes them:

.. list-table::
   :header-rows: 1

   * - File
     - sha256
   * - ``sarlat_favg.gds``
     - ``8adfe64029f61c58d279238d05fb67af169fed362f720b3d91fe643597a1b0a0``
   * - ``sarlat_favg.lef``
     - ``9e1ece44caf8c425ccba4360d4c497c5bf12e434adc90e0819d1088e57fc325e``
   * - ``sarlat_favg.v``
     - ``91a63b24d65caff2d075b5b4d635630fa3f5b5b827f2bb67d982654bd42e251c``
   * - ``sarlat_favg_pg.v``
     - ``d0d11c8ec2277ef50010b9ba6b24478cedc3ce823417767ac74c1f26b1ff393c``
   * - ``sarlat_favg_ss_100C_1v60.spef``
     - ``d4a45b6f58bcff12d64baeb02c1630f95a281d462ba72afad944960e84195e15``
   * - ``sarlat_favg_tt_025C_1v80.spef``
     - ``09fc87a548128ff6df53ada2111d71bf07946fd484ab216162b539163f15458d``
   * - ``sarlat_favg_ff_n40C_1v95.spef``
     - ``096090d1761507603dc2537b78f44e14170ade0eb6d36ed6fb06ca9d9e5f75ab``
   * - ``sarlat_favg_func_ss_100C_1v60.lib``
     - ``584a611823e705ab46d03f631cc73c7ebb0b39ee9b12d63879fa1b0a90b332de``
   * - ``sarlat_favg_func_tt_025C_1v80.lib``
     - ``ddc228ed6b562c098041be855a93764a4ae5dc062d046e36baf214eea5ad0421``
   * - ``sarlat_favg_func_ff_n40C_1v95.lib``
     - ``00238438c29b91e21df72f2f0ff4076bf6ab7e027056f8d8096e370c834fd76a``
   * - ``sarlat_favg_shift_ss_100C_1v60.lib``
     - ``de6d576e6e2c4d2dcc59660f887907e62d50363fae0926e019e477b26ddc9347``
   * - ``sarlat_favg_shift_tt_025C_1v80.lib``
     - ``d6805fff1e0f3e81ea651cc9e5f12caf1b2eab0870353b2ef047d7c9cfb234f4``
   * - ``sarlat_favg_shift_ff_n40C_1v95.lib``
     - ``369b744b6381476cf08f1f0cac2ed0c148e560bcb64f58929f84585f797fc3f4``
   * - ``sarlat_favg_func.sdc``
     - ``9134c4a463939cb5bc2b4272184ee3b0aacac086ec624c5e1c8ab9e637421cac``
   * - ``sarlat_favg_shift.sdc``
     - ``61aac79ea98f76657ea9b56b92dcc4f3f33689f3a4c292efdba858e59466df1e``
   * - ``cell_list.rpt``
     - ``6e17fd357575710cbd9cd863577a5bc3b714f235e654c66b1dc18bf793c5f985``
   * - ``scan_chains.tsv``
     - ``6ac45d2ff69d6a25c14900e93f1b2b4b73dfe57506ac1a7acd5d0c5efaf9d402``
   * - ``spare_cells.tsv``
     - ``ec845d76ed836f0a9e18ee6fd7af9a8c97a497e6fd80d747df43b7d2ad396153``

Open items and known limits
---------------------------

- Three attempts at the ``clk`` distribution missed the insertion and spread targets. This layout reads 3.663 to 4.209 ns with a spread of 0.546 ns at ss; the best figures, 3.679 to 4.092 ns and 0.413 ns, came from the same layout before its last repair stage, which failed sign-off then. ``pclk`` arrives 17 ps later than in release 1.1. The project's open list keeps all three with their causes.
- Global routing overflows by 9,533 tracks after repair (release 1.0: 6,979), mostly in the slots beside the middle row. The slot above the middle row has no horizontal track left between x 630 and 1,035 um, so a metal-only fix there will find few free tracks. Detailed routing ends with 0 violations and a clean DRC.
- The locked limits read ``cells = 176000`` as the planned size, as in releases 1.0 and 1.1; the design's cells stay under either reading.
- The limits of release 1.0 on IR drop, the SRAMs' typical view, the density rules and the models' exceptions still hold.

Release 1.1
-----------

Release 1.1 adds MIN_STRIPS, a minimum number of valid strips for a frame to be registered, to Sarlat-FAVG. It is a functional ECO on the routed database of release 1.0: the layout is run r47, made from r46 by the scripted ECO stage, with no start cell moved. The ports, the pin shapes, the outline, the placement of every start cell and the clock tree of release 1.0 are unchanged, so the block keeps its place in a top; the top takes the new views.

What changed
------------

At the ports nothing changed. In the registers:

.. list-table::
   :header-rows: 1

   * - Register
     - Field
     - Release 1.0
     - Release 1.1
   * - STRIP_ENABLE (0x014)
     - [6:4] MIN_STRIPS, read-write, reset 0
     - reads 0, writes ignored
     - minimum number of valid strips, taken into the core with the configuration at START
   * - LAST_FRAME
     - skip reason 7
     - not used
     - too few valid strips, below reasons 1 to 6

A frame decided while REF_LOADED is 1 with fewer valid strips than MIN_STRIPS is skipped with reason 7 and does not steer tracking: SHIFT keeps its previous value and STRIP_SHIFT reports the measured strips. With MIN_STRIPS at 0 the block behaves as release 1.0. Software written for release 1.0 must write 0 to STRIP_ENABLE bits [6:4], because a write of all ones sets MIN_STRIPS to 7. The interface document gives the whole behaviour.

The views changed in four ways. The shift mode's constraints leave ``scan_en`` free, with ``test_mode`` held, so that the scan-enable tree and every capture path are timed at 25 MHz (``sarlat_favg_shift.sdc`` is now made from the test-mode constraints). Every path from ``scan_en`` is bounded to one test period with the clock latencies kept, so the shift models carry ``scan_en`` as setup and hold arcs against both clocks. The port timing report gives each chain's scan ports under that chain's clock and ``scan_en`` under each clock, from the paths that its delay on that clock launches. The parasitics come from the same extraction as sign-off, which the release 1.0 views read 27 ps better on hold. No delivered file carries a build date.

How it was built and signed off
-------------------------------

Run r47 was built by ``make signoff SIGNOFF_ARGS=--release`` in a clean checkout of commit ``4ff4864`` (an empty ``build/``), in 106 minutes. Its routed netlist, DEF and GDS equal those of the first build of r47, made in a checkout brought from ``629cd32`` to ``090648c``, byte for byte. In that checkout make rebuilt release 1.0 from the frozen RTL and scripts, and its routed netlist and DEF equal r46's byte for byte. It then made the ECO: the patched copy, its synthesis, the match of the changed registers' cones against the routed netlist, the proof of the edit list against the patched RTL, the placement of the new cells with every start cell locked, the scan stitch, repair and routing, and the GDS. The sign-off command judged the ECO database with ``signoff/sarlat_favg_eco.toml``, which includes the locked limits, reads the patched RTL and bench from ``build/sarlat_favg/eco/src``, and holds the [frozen] table and the ECO goals. The project's own checks passed on the ECO netlist: the approved cell list, the floorplan and scan check, the four-state reset check of the patched RTL, the scan shift through all 24 chains, and equivalence with the patched RTL. The run record "Release 1.1: the minimum-valid-strips ECO" tells how the ECO is made.

ECO figures
-----------

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - r47
   * - Start cells moved (``cells_moved``)
     - 0
     - 0
   * - Cells added (``cells_added``)
     - at most 500
     - 312: 288 gates and 9 flops from the patch, 15 buffers from repair
   * - Cells removed (``cells_removed``)
     - reported
     - 171, each listed with its reason in the [frozen] table
   * - Cells resized (``cells_resized``)
     - reported
     - 0
   * - Nets rerouted (``nets_rerouted``)
     - reported
     - 1,485
   * - Scan chains
     - 24, at most 1,200 flops each
     - chain 1 (``clk``) 741 to 744 flops, chain 23 (``pclk``) 549 to 555, the others unchanged

Release run
-----------

The sign-off run of r47 in the clean checkout of ``4ff4864`` was made with the release bars and ended:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 1498 s
   PASS  lvs          10 of 10 items passed, 3170 s
   PASS  drc          3 of 3 items passed, 4343 s
           note: density was not checked
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS sarlat_favg_eco: 30 passed; not applicable: lock, rebuilt, levels, faults

The lock check did not apply there, because no locked copy stood beside that checkout. With the locked copy placed beside it, ``signoff run signoff/sarlat_favg_eco.toml --only lock`` passed in the same checkout (``PASS  lock  1 of 1 items passed``). The first build of r47 had passed the release run with the lock check included (31 passed).

Figures
-------

Every figure is from the sign-off run of r47.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Release 1.1
   * - Setup slack, ``func``, ss_100C_1v60
     - not negative
     - +0.196 ns
   * - Hold slack, ``func``, ff_n40C_1v95
     - not negative
     - +0.100 ns
   * - Setup and hold slack, ``shift`` with ``scan_en`` free
     - not negative
     - +2.763 ns at ss, +0.100 ns at ff
   * - Clock slew at typical
     - at most 150 ps
     - 148.8 ps
   * - Cells, as sign-off counts them
     - about 88,000
     - 89,811 (17,604 registers)
   * - Die
     - at most 6,367,000 um2
     - 6,078,600 um2
   * - DRC, LVS, antenna, router violations
     - 0, clean, 0, 0
     - 0 (density rules not run), clean, 0, 0
   * - Static IR drop
     - at most 3%
     - 0.105% (1.89 mV)
   * - Power at tt on the workload
     - reported
     - 280.4 mW, 189.6 mW in the SRAMs
   * - Coverage of the patched RTL
     - 90% of lines and branches
     - 99.3% and 98.8%
   * - Mutants
     - 26 of 30, 14 of 20
     - 30 of 30, 19 of 20
   * - Frame shift latency, registration rate
     - 12,000 cycles, 1.10 cycles per pixel
     - 9,183, 1.029

Delivered files
---------------

``make eco-views`` writes the views of release 1.1 to ``build/sarlat_favg/eco/views``, and ``make eco-check-views`` checks them. At commit ``76910d9`` every check passed at both modes and every corner: each port of the models agrees with the flat block within 11.2 ps, ``scan_en`` within 2.5 ps at each clock, and the clock insertion within 2 ps. ``make eco-test-check-views`` refused all 15 planted faults. Two whole builds into two empty folders gave the same sha256 for every delivered file:

.. list-table::
   :header-rows: 1

   * - File
     - sha256
   * - ``sarlat_favg.gds``
     - ``f2ab6f554550c206c5b26d70837e983ab7c09dd7e5b904f8b2d8bd7f4bf42f62``
   * - ``sarlat_favg.lef``
     - ``cac693223402f9f873a889166f1b9c43ba17ea93c28b606a66654e354c32a6eb``
   * - ``sarlat_favg.v``
     - ``10123974417de3449b34eab452c18e71fa3583cea688b31a5a2646a5fb9df1e1``
   * - ``sarlat_favg_pg.v``
     - ``e24870e93811d47795017b45fac0e04902c40138ba4c0a7c5d490298f3c4c418``
   * - ``sarlat_favg_ss_100C_1v60.spef``
     - ``167ad2815031215f48e92752f6f060a7ebb3d21977f50470e81cad5b1c49f97d``
   * - ``sarlat_favg_tt_025C_1v80.spef``
     - ``a1e31237f3bc9d43dee5106f6497dc12d5d64f1e8d403ca6fea2df1803700b15``
   * - ``sarlat_favg_ff_n40C_1v95.spef``
     - ``5d42f82897d959ecad84e39a6e3cecd3ca20e19c91af77c2d3f35393e0c910dd``
   * - ``sarlat_favg_func_ss_100C_1v60.lib``
     - ``701d882454b4bdd54cda8f3980b9749f754a4333306c68cae5a8b02f8775685e``
   * - ``sarlat_favg_func_tt_025C_1v80.lib``
     - ``4433d7f297bfd8d8f415fb6c581be86b136045f6c43e3be6c1ce733da2582045``
   * - ``sarlat_favg_func_ff_n40C_1v95.lib``
     - ``eae0b2dcaef4b202a5ae7a9c0926546442f8807b26528e4927907231962c71e3``
   * - ``sarlat_favg_shift_ss_100C_1v60.lib``
     - ``5437b655deba97fed81ac1abb78462b1b5b7343234425f282dc252377ad574cd``
   * - ``sarlat_favg_shift_tt_025C_1v80.lib``
     - ``44761b4df776f75cb3c37c2d610e7756c11fabba59131b8163e583d96e4f5671``
   * - ``sarlat_favg_shift_ff_n40C_1v95.lib``
     - ``1c20bef9d04ceb0eb360e2e98161aa6a005660e301f3189605afa5394c68c9a0``
   * - ``sarlat_favg_func.sdc``
     - ``31ed0429991ba7be97fd132f4f70a21d7e1e197f78cb371d879ab9b8e77d2cef``
   * - ``sarlat_favg_shift.sdc``
     - ``d6903543cc533ef1e096be3f718b3cdfd365f43aadd3a7c9d235ea696bfba381``
   * - ``cell_list.rpt``
     - ``ca3c3b7e8976e4944113caf22fab8979440672cedc22b1e42afabd3136b8d0e1``
   * - ``scan_chains.tsv``
     - ``4c60c8c7387690010cc342ac598ff3ef079a47963bd170a852ba0950b7b04119``

Open items and known limits
---------------------------

- Global routing overflows by 6,979 tracks after repair on r46, the ECO's start. The ECO routes only the nets that it touched, and detailed routing ends with 0 violations and a clean DRC.
- The locked limits read ``cells = 176000`` as the planned size, as in release 1.0; the design's cells stay under either reading.
- The ECO's matching of routed nets rests on random simulation; what makes it safe is the proof of the edited netlist against the patched RTL before any placement, which fails the stage.
- The limits of release 1.0 on IR drop, the SRAMs' typical view, the density rules and the models' exceptions still hold.


Release 1.0
-----------

Release 1.0 is the first hand-off of Sarlat-FAVG, the drift-corrected frame averager, as a hard block on sky130hd at 100 MHz with fourteen 512x32 SRAMs. The layout is run r46, built by ``make signoff`` in a clean checkout of commit ``20059c3``. The hand-off views were built from the database of r46 by the scripts of commit ``efd98a1``, which differ from ``20059c3`` only in how the views measure the clock insertion. The integration notes tell you how to place, power, clock and reset the block, and the interface document gives its behaviour at the ports.

How it was built and signed off
-------------------------------

The layout and its sign-off come from a clean checkout of commit ``20059c3``, and the views from a checkout of ``efd98a1`` that read the database of that first checkout (``R`` below is its ``build/sarlat_favg``):

.. code-block:: sh

   # clean checkout of 20059c3
   make signoff
   signoff run signoff/sarlat_favg.toml --release --out build/signoff/release

   # checkout of efd98a1
   make -j3 views check-views VIEWS_STAGE= FINAL_OUT=$R/final PLACE_OUT=$R/place
   make test-check-views VIEWS_STITCH=$R/place/scan_chains.tsv

``make signoff`` runs every stage of the flow to the GDS, the sign-off command on the routed design in both modes at every corner, and the project's own checks of what the command does not judge: the cell list of the routed netlist, the floorplan, the four-state reset check, the scan shift simulation through all 24 chains and the equivalence of the routed netlist and the RTL. It ended in ``SIGNOFF PASS`` with every own check passing, and the release run with the release bars passed too. ``make views`` builds the hand-off views from that layout without running a layout stage, ``make check-views`` checks them in the open tools, and ``make test-check-views`` shows that the checks refuse 12 planted faults. The tool versions are those listed in the tools folder's README. The run record "Release 1.0 sign-off" gives the timeline and the report lines.

Release run
-----------

``signoff run signoff/sarlat_favg.toml --release --out build/signoff/release`` on r46, in the same checkout with the locked limits in place for the lock check, ended:

.. code-block:: text

   PASS  lvs          10 of 10 items passed, 2294 s
   PASS  drc          3 of 3 items passed, 3903 s
           note: density was not checked
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS sarlat_favg: 30 passed; not applicable: frozen, rebuilt, levels, faults

Figures
-------

Every figure is from the sign-off run of r46 unless the source names another step.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Release 1.0
     - Source
   * - Die
     - at most 7 mm2 and at most 6,367,000 um2
     - 2,811.06 x 2,162.40 um, 6,078,600 um2
     - sign-off goals
   * - Utilization at first placement
     - 56%, within 2 points
     - 56.3%
     - ``make check-floorplan``
   * - Setup slack, ``func``, ss_100C_1v60
     - at least 0
     - +0.196 ns
     - slack check
   * - Hold slack, both modes, ff_n40C_1v95
     - at least 0
     - +0.100 ns
     - slack check
   * - Setup slack, ``shift``, ss_100C_1v60
     - at least 0
     - +3.092 ns
     - slack check
   * - Clock slew at tt_025C_1v80
     - at most 150 ps
     - 143.5 ps
     - clocks check
   * - Port register skew, ``clk`` and ``pclk``
     - at most 0.5 ns and 0.75 ns
     - 0.235 ns and 0.093 ns at ss_100C_1v60
     - clocks check
   * - Slew, load and fan-out
     - Liberty limits and 1.5 ns
     - 0 pins over; worst slew 1.094 ns
     - electrical check
   * - Router violations, DRC, LVS, antenna
     - 0, 0, clean, 0
     - 0, 0, clean, 0
     - routing, drc, lvs and antenna checks
   * - Global-route overflow
     - 0
     - 6,979 tracks after repair (open)
     - route stage
   * - Static IR drop
     - at most 3% per rail
     - 0.105% (1.89 mV) on VGND, 0.083% on VPWR, grid fed at its met5 straps
     - ir check
   * - Power on the workload, tt_025C_1v80
     - 8 mW for each SRAM in the estimate
     - 280.4 mW, 189.6 mW of it in the SRAMs
     - power check
   * - Cells after synthesis
     - about 88,000
     - 86,477 as sign-off counts them (17,595 registers)
     - size check
   * - Cells off the approved list
     - 0
     - 0 of 220,457
     - ``make check-cells``, ``cell_list.rpt``
   * - Frame shift after the last pixel
     - at most 12,000 cycles
     - 9,183
     - bench run ``workload``
   * - Registration rate
     - at most 1.10 cycles per pixel
     - 1.029
     - bench run ``workload``
   * - Coverage
     - 90% of lines and branches
     - 99.3% of lines, 98.8% of branches
     - coverage check
   * - Mutants caught
     - 26 of 30, 14 of 20 in control
     - 30 of 30, 19 of 20 (the survivor is proved equivalent)
     - mutants check, ``make prove-mutant101``
   * - Equivalence of the routed netlist and the RTL
     - proved
     - proved
     - ``make equiv``, equiv and rtl checks
   * - Scan
     - chains of at most 1,200 flops
     - 24 chains, 17,595 flops, longest 743
     - ``scan_chains.tsv``, ``make scan-shift``
   * - Views against the flat block
     - every port and the clock insertion within 20 ps
     - largest port difference 12.9 ps, insertion within 2 ps
     - ``make check-views``

Delivered files
---------------

The views are in ``build/sarlat_favg/views`` after ``make views``: the GDS, the routed netlist with and without supply pins, the abstract LEF, a Liberty model for each mode and corner, the parasitics for each corner, the constraints for each mode, the cell-list report and the scan chain table. ``make release-notes-table`` writes their sha256 to ``checksums.rst`` there. Those of release 1.0 are:

.. list-table::
   :header-rows: 1

   * - File
     - sha256
   * - ``sarlat_favg.gds``
     - ``ed11b2b5181df774d245c991aaa5a55170f930556aa5a8a7ee675aebcb05dfe3``
   * - ``sarlat_favg.lef``
     - ``6376b6cf1bb17b35204780ee0f84d0445e3fe8110bdb48333100d06e940c5774``
   * - ``sarlat_favg.v``
     - ``a448f7f91c659d198dfc5b183cddbeb5dcfa852c9663aab14c7ddd258ff723e8``
   * - ``sarlat_favg_pg.v``
     - ``5f4762d9a55088ec094b727d7db5ad868d9548e8541343938d103986f9b37d16``
   * - ``sarlat_favg_ss_100C_1v60.spef``
     - ``3860c6b378d99921c66689c5292db1bcd9a9c68de81407af5e9bec9a54675b4c``
   * - ``sarlat_favg_tt_025C_1v80.spef``
     - ``d02e64bc19a92d60a4410b6856e78611d82a748c476b88949763d670a7fa4de3``
   * - ``sarlat_favg_ff_n40C_1v95.spef``
     - ``ecaba8be2aaa2ecc125d2ae1e5bdc4b64a93bb812fb027b39def555a70555d85``
   * - ``sarlat_favg_func_ss_100C_1v60.lib``
     - ``e1cc2fe0984e23ced4011d801e6a434acabf2b2323844eb3e779314af2706c22``
   * - ``sarlat_favg_func_tt_025C_1v80.lib``
     - ``01bf515349506eb359f4114c8e560dd635a7df1398a07f534271c657847c29ec``
   * - ``sarlat_favg_func_ff_n40C_1v95.lib``
     - ``e079aaefe64ba66fdc20db900b931f652303f212f90731927eb7dfe74be9d19e``
   * - ``sarlat_favg_shift_ss_100C_1v60.lib``
     - ``7ec04c596d03f363d6305f1c3c0525be8be6c4c94996308b7b556cd3c182ed15``
   * - ``sarlat_favg_shift_tt_025C_1v80.lib``
     - ``61ed42396af467dad5fc0e110b5e01449c1dce2095d4418a8343e8cf571f50e0``
   * - ``sarlat_favg_shift_ff_n40C_1v95.lib``
     - ``68e557f3b759ba863771cabc0c6cc004fff5310146bbd9676f58fc4862eed9a7``
   * - ``sarlat_favg_func.sdc``
     - ``3bfa9b1bcca1826df73c73f14f2fe13c93165af14f1d25aa38079f571385ba2d``
   * - ``sarlat_favg_shift.sdc``
     - ``29c61a3b5b3fa816b31ad9f2cc634512a278501e2b7e4a292e174016d653f8a9``
   * - ``cell_list.rpt``
     - ``38cba7f5d1c966dee528c8e46b2b720142a02b11d2dc44d178919aa4873f150c``
   * - ``scan_chains.tsv``
     - ``318674f981c76a33e2b05e5f3cc75815456100b2308c9d46fb1b9bdc5fbd5e0d``

Open items and known limits
---------------------------

- Global routing overflows by 6,979 tracks after repair (6,243 before repair, 5,615 at placement). Detailed routing ends with 0 violations, and DRC is clean. At the 56% outline the macros take 64% of the core. The integration notes' known risks give the bands that are short of tracks.
- The static IR drop is the block's own share, computed with the grid fed at every met5 strap. The chip's drop down to the straps adds to it.
- The PDK has only a typical view of the SRAM macro. The block's timing of every macro path rests on that view at all three corners, with a derate of 10% early and late, and the SRAMs' power is an estimate.
- The sign-off DRC does not run the density rules, and the SRAMs are black boxes to DRC and LVS.
- The timing models cover the functional and shift modes, in each of which the test inputs are held by case analysis. The scan enable's own switching between shift and capture is timed in neither mode.
- The models leave out the exceptions with ``-through`` or ``-to``, and the 10 ns bound on the reset pins keeps only its part at the reset synchronisers. Their clock-to-output arcs carry no derate, so the top must derate the block's instance as its own cells.
- The delivered constraints take one reference register for all three corners, where sign-off chooses one at each corner alone. The two agree within 20 ps at every port.
