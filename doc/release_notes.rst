Sarlat-FAVG release notes
=========================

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
