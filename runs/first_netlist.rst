First netlist at four rows
==========================

Runs r12 to r26 place the synthesis netlist at four correlator rows: 84,753 cells, 17,140 flops and 0.81 mm2 of cells before scan. The scan swap brings the cells to 0.93 mm2.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 3008.86 x 2314.72 um, 6.965 mm2
   * - Core
     - 2992.30 x 2298.40 um
   * - Utilization at first placement
     - 40.5% (cells 934,459 um2 over 2,308,749 um2)
   * - Pass-through regions at first placement
     - 32.4% and 32.8% (90.2 x 131.8 um at x 956.8 and 1961.9)
   * - Wall channel fences
     - 5.9% each
   * - Scan chains
     - 24: one of 550 pclk flops, one in each wall channel (382 and 381 flops) and 21 of 753 to 757 flops
   * - Setup WNS and TNS after placement, slow corner
     - +0.37 ns, 0 ns
   * - Hold WNS after placement, ideal clocks
     - +0.05 ns
   * - Setup WNS at global routing
     - -0.92 ns
   * - Overflow at global routing
     - 33 tracks on 30 gcell edges, all within the free tracks of the layers
   * - Early sign-off on the placed DEF
     - 5 of 5 groups pass (lock, placement, exceptions, constrained, sdc)

Pictures of the placement and of the gcell edges over capacity are in doc/images. The utilization stays far below the 56% target. The walls and their gaps set the smallest outline, and at four rows the netlist has about 0.93 mm2 of cells, against about 1.3 mm2 expected when the outline was first sized.

Cause and fix
-------------

The first run (r12) overflowed by 32 tracks, but a placement drawn anew (r13) overflowed by 758, all of it on the die edge above and below the east wall. The address, select and clock pins of each macro port lie on its short ends, and in the top and bottom rows those ends face the 8 um core margin. Wiring that reaches them, and wiring that detours around a full gap, then runs along the die edge. Mirroring the west bottom row (MYR90) and the east top row (MXR90) turns the port-0 end pins of those macros to a gap while port 0 keeps its side (r14 to r18).

The overflow still swung between 18 and 979 tracks with the draw. Soft blockages of 40 um beside the inner columns at each gap keep the global placer out of the gap mouths, where the wiring that crosses a wall fans out. Over four draws the overflow then stayed between 24 and 50 (r19 to r22). The final settings (r23 to r26) put the top macros 1.45 um above a gcell line instead of 1.5 um, and the swing came back (33 to 1,243). The flow fixes the draw that gave 33.

.. list-table::
   :header-rows: 1

   * - Settings
     - Overflow over the draws (tracks)
   * - Turned R90 and R270 only (r13)
     - 758
   * - End rows mirrored (r14 to r18)
     - 21, 979, 18, 145, 59
   * - Mirrored, with gap mouths blocked (r19 to r22)
     - 50, 24, 50, 25
   * - Final (r23 to r26)
     - 215, 752, 1,243, 33

Open
----

Global routing is not free of overflow. The walls carry 468 and 458 crossing nets against gaps sized for about 400, and the die allotment leaves no height for more (see the run record "Wall gaps and channels"). The overflow sits against the layer adjustments and leaves free tracks on every edge, but detailed routing has not been tried. A shared read bus for the reference macros of each wall would take about 64 nets out of each wall.

The setup slack drops from +0.37 ns to -0.92 ns at global routing, on nets that detour around the walls, and needs repair after global routing. The clock tree is not built, so hold is not yet judged. The macro end pins on the die edge are reached through the 8 um core margin, which a larger margin would relieve, but the core origin must sit on a row and 0.8 to 1.5 um above a gcell line, and the next such origin (21.76 um) costs 27 um of height. Four macros are placed in mirrored rotations (MYR90 and MXR90) rather than plain R90 or R270.
