Synthesis runs
==============

The whole design was synthesized from the approved cell list at the slow corner (ss, 1.60 V, 100 C) against the functional constraints, once for each ``CORR_ROWS`` from 3 to 7. Registers keep their names and polarity, and every instantiated clock gate is kept (one for each correlator row, one in the peak unit and one in the registration datapath). Every netlist passed the approved cell check.

The top in the repository does not yet instantiate ``favg_register``, ``favg_axi`` and the four line macros (``u_src0``, ``u_src1``, ``u_acc0``, ``u_acc1``). For these runs they were connected by port name in a working copy of the top, so the figures cover all fourteen macros and every unit. The top itself will still differ a little once it is complete.

Size against CORR_ROWS
----------------------

Logic area is the cell area without the fourteen macros (3.984 mm2). The slack is the synthesis estimate of the layout, which counts wires, the clock tree and port buffers, with a late derate of 5% on top of the constraints.

.. list-table::
   :header-rows: 1

   * - CORR_ROWS
     - Cells
     - Flip-flops
     - Clock gates
     - Logic area (mm2)
     - Estimated slack (ns)
   * - 3
     - 74,529
     - 15,960
     - 5
     - 0.727
     - 0.05
   * - 4
     - 84,982
     - 17,140
     - 6
     - 0.812
     - 0.006
   * - 5
     - 95,479
     - 18,320
     - 7
     - 0.895
     - 0.03
   * - 6
     - 104,967
     - 19,500
     - 8
     - 0.976
     - 0.007
   * - 7
     - 115,044
     - 20,680
     - 9
     - 1.058
     - 0.09

A run for another size writes to a folder of its own, for example ``make synth CORR_ROWS=3 SYNTH_OUT=build/sarlat_favg/synth_rows3``. Each correlator row adds about 10,100 cells, 1,180 flip-flops and 0.083 mm2. At six rows the design holds 60% of the 176,000-cell ceiling, and 19% over the planned 88,000 cells.

Units at six rows
-----------------

These figures come from the run that keeps each unit as a module. The top row holds the fourteen SRAM wrappers, the reset synchronisers and the macros.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flip-flops
     - Area (um2)
     - Planned cells
   * - ``favg_dwell``
     - 1,191
     - 323
     - 13,826
     - 2,500
   * - ``favg_strip_capture``
     - 2,123
     - 313
     - 17,228
     - 1,500
   * - ``favg_corr``
     - 62,689
     - 7,856
     - 512,256
     - 60,000
   * - ``favg_peak``
     - 4,745
     - 1,196
     - 50,776
     - 6,000
   * - ``favg_register``
     - 9,495
     - 2,062
     - 90,772
     - 9,000
   * - ``favg_axi``
     - 21,934
     - 5,017
     - 196,620
     - 6,000
   * - ``favg_ctrl``
     - 1,228
     - 317
     - 13,258
     - 800
   * - ``favg_regs``
     - 3,017
     - 900
     - 37,945
     - 3,000
   * - ``favg_aux_pipe``
     - 258
     - 258
     - 5,498
     - 300
   * - ``sarlat_favg``
     - 1,369
     - 1,258
     - 4,011,061
     -
   * - Total
     - 108,049
     - 19,500
     - 4,949,240
     -

``favg_axi`` is more than three times its plan. The raw write buffer and the accumulator read FIFO hold 32 beats of 64 bits each, which is 4,096 flip-flops before any read mux, so the plan of 6,000 cells cannot hold them.

Margin and hierarchy
--------------------

The first runs met the 10 ns clock by the estimate with 0.01 ns to spare, and the latest paths were the lane multiply (about 8.9 ns) and the 27-bit accumulate. Synthesis spends all spare time on area, so the placed design would have started with no margin. A late derate of 5% on register paths was added to the estimate, which cost 0.1% of the logic area:

.. list-table::
   :header-rows: 1

   * - Six rows, flat
     - Cells
     - Area with macros (um2)
     - Estimated slack (ns)
   * - Constraints only
     - 104,510
     - 4,958,630
     - 0.01
   * - With 5% derate
     - 104,285
     - 4,959,610
     - 0.04 against the derated aim

Keeping the units as modules gave 1% less logic area and 0.03 ns more estimated slack, for 3% more cells (108,049 against 104,967 on the same sources). The difference lies within the spread between two builds. The flat netlist is the one used, because the kept units write a slash into flat instance names (``u_corr/g_row[3]...``), which the placement scripts and the constraints do not expect.

Slow-corner timing of the netlist
---------------------------------

With ideal clocks and no wire parasitics, the static timer reads these worst slacks for the six-row netlist in functional mode::

    max_delay/setup group clk
    u_corr.g_row[2].u_row.g_lane[6].u_lane.product[15]$_DFF_P_/D   9.40    8.25    1.15 (MET)
    max_delay/setup group pclk
    u_rst_xpclk.u_sync.q$_DFF_PN0_/RESET_B                          9.58    0.73    8.85 (MET)
    max_delay/setup group asynchronous
    u_corr.g_row[0].u_row.acc_valid$_DFF_PP0_/RESET_B             -43.09   77.73 -120.81 (VIOLATED)

The recovery miss is the synchronised core reset, one unbuffered net to every register with a reset. Its buffer tree is built in the layout. Hold is met everywhere (0.17 ns at worst on ``clk``). The timing report of synthesis itself, which estimates wires by fan-out and adds no buffers, reads -2.9 ns on the lane multiply, so only the placed design can settle the margin.

Both constraint files passed the early sign-off checks on a six-row netlist of the first runs (``sdc``, ``constrained`` and ``exceptions`` in both modes, 16 exceptions, longest bound 10 ns).

Not checked
-----------

- No equivalence check of netlist and RTL was run.
- The scan ports are not yet connected, so scan paths were not timed.
- 518 register bits were removed because nothing reads them, mostly the capture registers of unused read ports in the SRAM wrappers, and some bits of ``favg_register`` (``div_quot``, ``div_rem``, ``prod_rows``).
