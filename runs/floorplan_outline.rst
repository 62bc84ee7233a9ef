Floorplan at the 56% outline
============================

Layout r38 signed off at 3,008.86 x 2,314.72 um (6.965 mm2) and 41.6% utilization at first placement: three turned macros stacked in each wall set the die height, 101 um more than the 56% outline allows. The outline is now derived from the cell area, and the macros were rearranged so that none of them stands in a column of three.

Arrangements
------------

At 56% the placeable core is about 1.71 mm2 and the macros with their halos take 4.25 mm2, 64% of the core. Two turned macros (683.1 um each) and one unturned (416.54 um) fit in the height, and six turned macros fill a row of the width. Every arrangement below therefore has a north tier of five turned macros at the north edge, with the AXI pins in a channel between the registration macros, a south tier of six turned reference macros in facing pairs, and three unturned macros in a middle row. The candidates differ in where the corridor runs, where the middle row's macros stand and which way they face. Each was placed and globally routed from the same scripts (``FLOORPLAN_CANDIDATE`` selects one of the arrangements listed in ``flow/config.tcl``), and each passed the floorplan check at first placement.

.. list-table::
   :header-rows: 1

   * - Run
     - Arrangement
     - Die
     - Utilization at first placement
     - Global-route overflow
     - Setup at global route
   * - r39a, ``edge_strips``
     - corridor band along the south edge; strip buffers side by side at the west end of the middle row
     - 2,803.70 x 2,156.96 um, 6.047 mm2
     - 56.3%
     - 29,518
     - -2.66 ns
   * - r39b, ``center_strips``
     - as r39a, strip buffers in the middle of the middle row
     - 2,807.38 x 2,159.68 um, 6.063 mm2
     - 56.2%
     - 8,291
     - -3.59 ns
   * - r39c, ``middle_corridor``
     - corridor between the south tier and the middle row; APB pins in a south-tier channel; routing gaps at both die edges
     - 2,828.54 x 2,176.00 um, 6.155 mm2
     - 54.5%
     - 16,962
     - -2.52 ns
   * - r39d, ``spread_up``
     - as r39c, middle row spread evenly, strip buffers facing north
     - 2,828.54 x 2,176.00 um, 6.155 mm2
     - 54.3%
     - 12,076
     - -2.20 ns
   * - r39e, ``spread_down``
     - as r39d, strip buffers facing south
     - 2,828.54 x 2,176.00 um, 6.155 mm2
     - 54.3%
     - 21,957
     - -2.58 ns
   * - r39f, ``center_gap``
     - as r39b, with a 13.8 um routing gap above the north tier and routability-driven placement
     - 2,811.06 x 2,162.40 um, 6.079 mm2
     - 56.3%
     - 5,615
     - -2.47 ns

Runs r39a to r39c used the netlist of the RTL freeze, r39d to r39f the netlist with the registration unit's arrays redeclared (equal by the equivalence checker, 0.6% less area). Placement of r39a to r39e was timing-driven only.

Reasons
-------

- r39a: the strip buffers at the west end put the strip and correlator wiring over the buffers and through the reference channel between ``u_ref0`` and ``u_ref2``; the congestion map shows whole gcell columns over the strip buffers at twice their capacity. Rejected.
- r39b: the overflow gathered at the top edge above the north tier, where the port-1 address pins of the dual-port macros face the die edge (``u_src0.p1_addr_q[2]`` to ``[6]`` with 57 routes on 46 tracks), in the 20 um gap between ``u_ref6`` and ``u_ref1``, which the router used as a short cut between the corridor band and the middle band, at the channel mouths and in the corridor band, which the placer filled with correlator logic. Kept as the base of r39f.
- r39c: with the corridor above the south tier, the slot under the middle row carried the corridor, the strip buffers' port 0 and the correlator's wiring to the west; 935 tracks of overflow in one 100 um tile under ``u_strip0``. The south tier is also 2,810 um wide with the pin channel, which sets the width and leaves 54.5%, near the lower tolerance. Rejected.
- r39d and r39e: spreading the middle row relieved the slot, and facing the strip buffers north helped more (12,076 against 21,957), but both stay above r39b and at 54.3%. Rejected.
- r39f: the routing gap above the north tier removed the top-edge overflow, and routability-driven placement spread the slots' logic, 5,615 tracks in all. Chosen.

The unit map of r39f shows the AXI master in the AXI channel and the slot below it, beside its pins, the registration logic beside the north tier's port channels, and the correlator spread over the middle band, the south tier's channels and the corridor band.

Full runs r39 to r45
--------------------

Run r39 took ``center_gap`` through every stage to GDS.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup
     - Hold
     - Overflow
   * - Clock tree, after repair
     - +0.23 ns
     - +0.05 ns
     -
   * - Global route, before repair
     - -3.12 ns
     - -0.10 ns
     - 8,708
   * - Global route, after repair
     - -1.42 ns
     - +0.09 ns
     - 10,294
   * - Detailed route (172 s, 0 violations)
     - -0.15 ns
     - +0.09 ns
     -
   * - ECO, three rounds on extracted wires
     - +0.06 ns
     - +0.15 ns
     -

Detailed routing ended with 0 violations despite the global router's overflow, as it did on r38 with 149. The useful-skew step of the ECO found no register to clock later: the input path from ``m_axi_wready`` to ``u_axi.wq_count``, which needed it on r37, meets timing with the AXI master beside its pins, so the RTL keeps its W handshake.

The sign-off run of r39 was stopped after 27 minutes, once two checks had failed:

- electrical: 224 macro pins over their 27.56 fF limit (worst ``u_ref6.u_macro/dout1[22]``, 133.6 fF) and 23 pins over 1.5 ns of slew. The clock-tree step had put a buffer beside every SRAM output, also beside the unread port-1 outputs of the reference and strip macros, whose sides face a back-to-back gap or the die edge. The legalizer moved those buffers up to a few hundred um away, and the wire to them loaded the pins. Only read outputs are buffered now.
- slack: -0.051 ns at ss in ``func``, ``u_dwell.row[8]`` to ``u_dwell.column[6]``, 10 endpoints. The ECO's own extraction had read +0.06 ns there, so the ECO now keeps 0.15 ns of setup in hand.

Its other finished checks passed: placement, macros, grid, structure, coverage, crossings, equivalence, antenna, parasitics, corners, clocks, constraints, SDC, gate-level simulation (24 of 24), mutants and routing.

Run r40 repeats r39 from the clock tree with both fixes. The placement is the same.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup
     - Hold
     - Overflow
   * - Global route, before repair
     - -3.43 ns
     - -0.04 ns
     - 6,243
   * - Global route, after repair
     - -1.18 ns
     - +0.05 ns
     - 6,979
   * - Detailed route (313 s, 0 violations)
     - -0.04 ns
     - +0.08 ns
     -
   * - ECO, three rounds on extracted wires
     - +0.150 ns
     - +0.117 ns
     -

The ECO left 2 nets within 10% of their slew or load limits.

The sign-off run of r40 was stopped after 42 minutes, with every finished check passed but one: placement, macros, grid, structure, coverage, crossings, equivalence, antenna, parasitics, slack (both modes, every corner), corners, clocks, constraints, exceptions, SDC, gate-level simulation, mutants, routing, power, RTL, IR and LVS passed, and DRC had not ended. The electrical check failed on 19 pins over 1.5 ns of slew at ss (worst ``load_slew19308/A``, 1.837 ns), all on the scan-enable distribution or its flops' ``SCE`` pins. The flow's own extraction read two of them over the limit (1.71 ns), so repair had not mended them, and the others just under it.

- r41 raised the ECO's slew and load margin from 10% to 30%. The extra buffers broke timing (setup -2.19 ns after the third round), so the margin went back to 10%.
- r42 mends, at the start of each ECO round and on the extracted wires, every pin over 1.35 ns: a weaker buffer that drives it is swapped for ``buf_16``, and where the driver is already strong a ``buf_8`` is put halfway along the wire. The first round swapped 11 drivers and put 20 buffers, and no pin was near its limit after it. The ECO now runs up to four rounds. It ended at setup +0.115 ns and hold +0.114 ns, short of its 0.15 ns setup margin.

Sign-off of r42 passed slack again and found 17 pins over the slew limit, worst 1.52 ns, all ``SCE`` pins of correlator flops, which the flow's extraction read under 1.35 ns. Its run was stopped after 19 minutes; every other finished check passed.

- r43 mends every pin over 75% of the limit (1.125 ns). The ECO swapped 38 drivers and put 107 buffers in four rounds and ended with nothing left to fix: setup +0.151 ns, hold +0.129 ns.

Sign-off of r43 still read 15 ``SCE`` pins over the limit, worst 1.506 ns, where the flow read 0.54 ns. The func SDC holds ``scan_en`` and ``test_mode`` at 0, so the flow's timer gives the scan-enable tree no transition, while sign-off computes its slews. Its run was stopped after the slack check, which passed.

- r44 frees the two test controls while the ECO reads the slews that it mends. Sign-off then found only 2 pins over the limit (``load_slew24123/A`` at 2.46 ns and ``wire26477/X``), left by the fourth and last round.
- r45 runs up to six rounds. The ECO ended after six with no pin near its limit: setup +0.106 ns, hold +0.117 ns.

Left open
---------

Zero global-route overflow is not reached by any of the six arrangements. The macros take 64% of the core at this outline, so the logic stands in slots 100 to 340 um tall and in the channels, and the slots carry both the logic's own wiring and the traffic between the tiers. The figure stays in the open items with the 6,979 tracks of r40 to r45, which share their routing up to the ECO.
