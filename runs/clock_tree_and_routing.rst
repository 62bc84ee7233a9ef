Clock tree, routing and GDS
===========================

Runs r27 to r32 take the placed design through the clock tree, repair, global and detailed routing, an ECO pass and the GDS stream. Runs r27 to r29 use the netlist of the run record "First netlist at four rows". From r30 on, the netlist shares one read bus per reference wall (86,467 cells and 17,403 flops before scan), and the slot table follows it. All runs use 8 threads.

Result
------

The figures are those of r32, the layout in build/sarlat_favg/final. The flow's own timing uses estimated wires up to global routing and extracted wires after detailed routing.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS, slow (ns)
     - Hold WNS, fast (ns)
     - Overflow (tracks)
     - Router violations
     - Cells
     - Wall time
   * - Placement
     - +0.86 / 0
     - +0.05
     - 84 (at the global route of the placed design)
     - n/a
     - 91,783
     - 2.5 min with the floorplan
   * - Clock tree and repair
     - -1.91 / -1.91
     - +0.07
     - n/a
     - n/a
     - 94,043
     - 1.5 min
   * - Global route and repair
     - -2.57 / -6.20 (clk registers -1.47)
     - -0.06
     - 449 before repair, 419 after
     - n/a
     - 95,370
     - 1.5 min
   * - Detailed route
     - -2.57 / -6.21 (clk registers -1.47)
     - -0.06
     - n/a
     - 0
     - 95,853
     - 81 s of routing, 4.5 min for the stage
   * - ECO
     - -1.52 / -1.52
     - +0.10
     - 296 after the incremental route
     - 0
     - 95,883
     - 1.5 min
   * - GDS
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 25 s

The cells exclude taps, fill and decaps. Cell area is 999,506 um2 (43.3% of the 2,308,749 um2 that the floorplan leaves placeable), 1,037,958 um2 with the taps. The clock tree has 16,853 register pins on clk and 550 on pclk. At the slow corner clk reaches the registers after 4.93 to 5.56 ns and pclk after 1.95 to 1.99 ns. After the ECO the only setup miss left is the crossing bound from scan_in[13] to the APB read data registers (see Open). The slew and load repair on the global routes of r32 left register paths of clk 1.47 ns short, which the ECO closed on extracted wires.

Sign-off
--------

The sign-off check (slack, electrical, clocks, routing, antenna, placement, macros and grid) on r32 passes five of its eight groups. Hold is met at every corner, by 8 ps at the least. The figures of r29 are those of the first netlist before the buffers and the smaller clock leaves.

.. list-table::
   :header-rows: 1

   * - Group
     - r29
     - r32
   * - placement, macros, grid, routing
     - pass
     - pass
   * - antenna
     - pass, SRAM inputs not checked
     - pass, SRAM inputs not checked
   * - slack
     - setup -0.76 ns (scan_in[13] crossing), shift output -6.36 ns (rst_n to apb_pslverr)
     - setup -2.20 ns (scan_in[13] crossing), shift output -6.88 ns (rst_n to apb_pslverr)
   * - electrical
     - 297 SRAM pins over 27.56 fF, 23 scan enable pins over 1.5 ns, 123 ports without a buffer
     - 88 pins over 1.5 ns and 7 over their load limit at the slow corner, on long repair nets into the channels
   * - clocks
     - clock slew 210.8 ps at 12,232 pins (limit 150 ps)
     - clock slew 665.7 ps at 47 pins, in the east wall channel

Some lines from the sign-off output of r32::

    FAIL  slack        40 of 45 items passed, 377 s
            fail setup/func/ss_100C_1v60: -2.1955 ns (at least 0), scan_in[13] to u_regs.apb_prdata[8]$_DFFE_PP_/SCD; 3 of 35450 endpoints miss, by 2.341 ns in all
            fail output_setup/shift/ss_100C_1v60: -6.8796 ns (at least 0), rst_n to apb_pslverr; 2 of 328 endpoints miss, by 11.44 ns in all
    FAIL  clocks       14 of 16 items passed, 868 s
            fail slew/func/tt_025C_1v80: 665.73 ps (at most 150), u_acc0.p1_rdata[8]$_DFF_P_/CLK; 47 of 17403 pins over
    PASS  routing      6 of 6 items passed, 806 s

Drc, lvs and the other groups were not run.

Clock tree
----------

The clk pin stands on the west edge in the corridor, so the tree must cross about 3 mm of die. With the default choice of cells the tree took 16 levels and 5.6 to 6.2 ns of latency at the slow corner (r27). Using clkbuf_16 alone above the leaves cut that to 9 levels and 3.6 to 4.3 ns on the first netlist (r28, r29). The shared-bus netlist, with the port and SRAM output buffers, came out at 4.9 to 5.6 ns with the same settings. A clk pin on the south edge, tried on a scratch copy, gave 4.4 to 4.8 ns and was dropped.

The sign-off check of r29 failed the clock slew at the typical corner: 210.8 ps against 150 ps, at 12,232 of 17,140 register clock pins. The leaves then drove up to 64 registers within 200 um. From r31 on they drive 32 registers within 100 um, and 47 of 17,403 pins stay over the limit, all in the east wall channel.

A repair of slew and load right after the tree (r28) put chains of buf_1 cells on the SRAM read data, and the half-cycle paths from the macros then missed by 1.31 ns, where they had met by 0.19 ns before the repair. The macro outputs may drive only 27.56 fF, which no net into the wall channel meets, so the repair kept adding buffers along the wire, and sign-off counted 297 macro pins over their load limit. From r30 on, every SRAM output that faces a wall channel gets one buf_4 just outside the halo, inside the channel fence, ahead of the slew and load repair. Every port that switches gets a buf_4 too, which sign-off had asked for at 123 ports.

Global routing
--------------

The overflow of r26 (33 tracks) sat on met1 and met3, in the last gcell column of the corridor over the west inner column (x 938 um, y 690 to 850 um) and beside the lower corners of the strip buffers (x 1152 and 1835 um). There the nets that cross the west wall turn into the center, and the gcells keep 15 to 21 horizontal tracks after the layer adjustments. Every overflowing edge still had free tracks. On the placement of r26 the adjustments of the global router gave:

.. list-table::
   :header-rows: 1

   * - Adjustments (met1, met2, met3, met4)
     - Overflow (tracks)
   * - 0.30, 0.20, 0.10, 0.10 (r26)
     - 33
   * - 0.25, 0.20, 0.10, 0.10
     - 9
   * - 0.30, 0.20, 0.05, 0.10
     - 31
   * - 0.25, 0.20, 0.05, 0.05 (kept)
     - 4
   * - 0.20, 0.20, 0.05, 0.05 (after the tree)
     - 3

The flow keeps 0.25, 0.20, 0.05 and 0.05. The detailed router closed every run with these settings without a violation. Lower adjustments in the wall gaps alone (set_global_routing_region_adjustment) raised the overflow to 462 and 1,952 tracks, and a placement density of 0.6 instead of 0.7 raised it to 55 on the shared-bus netlist, so neither was kept.

The shared-bus netlist overflows far more. At its first placement it showed 104 tracks, most of them at the west mouth of the channel between the strip buffers (x 1100 to 1200 um, y 1200 to 1400 um). The fourth reference macro of each wall first stood in the inner bottom row, whose port 0 faces the center, so its read data ran to the channel along the die edge. In the inner middle row (r31 on) both ends of the macro open onto a gap, and the overflow at first placement fell to 84 tracks. The port and SRAM output buffers and the clock tree then raise it to several hundred tracks, 890 after repair in r30 and 419 in r32. The same buffers on the first netlist took it from 12 to 111 tracks.

Routing and GDS
---------------

Antennas are repaired on the global routes with the SRAM LEF copy that gives each macro input a gate area of 0.06 um2: 984 violations in r29, cured by 160 diodes and by jumpers and repeaters. Decaps and fill go in before detailed routing, and in the ECO again before its incremental route. Signals are routed on met1 to met4. The GDS is streamed with KLayout from the final DEF, the kit's cell GDS and the SRAM GDS. The SRAM pin shapes on datatype 16 are all covered by drawn metal, so none is copied, and the layout has no metal fill, so no fill layer is mapped.

Open
----

- Setup misses by 2.2 ns at sign-off on the crossing from scan_in[13] to the APB read data registers. The port is timed against clk from the mean clk arrival, about 5 ns at the slow corner, and its copy into the pclk registers falls under the 10 ns crossing bound, which ignores clock latency but not the reference pin of the input delay. No repair can close this. The constraints need a bound for that copy that does not count the clk tree, or the tree must lose about 2.5 ns.
- In shift mode rst_n reaches apb_pslverr through the reset bypass and a chain of about 30 buffers of the reset tree, and misses the output budget by 7.3 ns at the slow corner. The reset tree needs a proper fan-out tree, and the shift-mode budget of that output needs a look.
- Global routing still overflows by a few hundred tracks on the shared-bus netlist, although the detailed router ends without a violation. The first netlist reached 12 tracks after the tree.
- 47 register clock pins in the east wall channel stay over the 150 ps clock slew limit, and 88 data pins over the 1.5 ns slew limit, most of them on repair buffers that drive long nets into the channels.
- Sign-off does not check antennas on the SRAM inputs, because the signoff configuration names the kit's LEF, not the run-time copy with gate areas.
- The ECO repairs hold with a 0.1 ns margin, since sign-off found the SRAM address inputs short of hold by up to 55 ps at the typical and fast corners after a 0.02 ns margin.
