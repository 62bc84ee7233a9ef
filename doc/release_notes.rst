Sarlat-FAVG release notes
=========================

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
