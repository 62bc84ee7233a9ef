Buffers in the wall channels
============================

Runs r33 and r34 follow r32 with the scan ports fixed by clock (chain N on ``scan_in[N]`` and ``scan_out[N]``, the ``pclk`` chain on port 23) and the netlist of commit ``ac723b9``. All runs use 8 threads.

Cause
-----

In r32 the clock slew misses (666 ps on 47 pins), the worst slew and load misses and most of the global routing overflow sat at one place: the top of the east wall channel, beside ``u_acc0``. The port-1 read registers of ``u_acc0`` stand there, inside the channel fence. Their clock leaf buffers and the repair buffers on their nets stood 450 um to the west, on the far side of the macro, because buffers that the tree builder and the repairs add join no group, and the legalizer keeps them out of a fence. The nets then ran over the 8 um between the macro and the die edge, where 40 nets met 32 tracks::

    u_acc0.p1_rdata[8]$_DFF_P_   at (2493, 2249), clock from clkbuf_leaf_535_clk at (2032, 2274)
    rebuffer8628                 at (2049, 2282), drives u_acc0.p1_rdata[24] D at (2533, 2301), 380 fF

Fix
---

Before each legalization the flow now adds to a fence's group every new cell that stands inside the fence, and every clock tree buffer whose loads all lie in one fence, moved to the middle of its loads. After the tree, 126 clock buffers moved into the wall channels and every leaf buffer of the east channel stands inside it. Moving data buffers the same way was tried first and was dropped: it undid the repair's buffering of long nets (-3.86 ns at placement).

The flow's own timing after detailed routing had used the router's estimate, because the timer takes extracted parasitics only from a SPEF. The route and ECO stages now extract with the kit's maximum rules for the slow corner and its minimum rules for the fast one, and read each SPEF back. The ECO stage starts from the routed database of the route stage, so that it can be rerun alone, and ends with metal fill.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Overflow before and after repair (tracks)
     - Setup after routing, slow (ns)
     - After the ECO (ns)
     - Hold, fast (ns)
   * - r32
     - no new cells in fences
     - 449, 419
     - -2.57 (estimate)
     - -1.52 (estimate)
     - +0.10
   * - r33
     - new cells that stand in a fence join it
     - 281, 475
     - -0.05
     - -0.69
     - +0.13
   * - r34
     - clock buffers moved to their loads in the fences, and soft blockages at both mouths of the strip channel
     - 137, 149
     - -0.06
     - -0.01 (-0.08 by the routing check)
     - +0.13

In r33 only 3 cells joined a fence after the tree: the tree builder had already put the leaf buffers outside, and about 370 tracks of overflow stayed over ``u_acc0`` after repair. The ECO's incremental routing also sent one net of the dwell unit on a detour of about 3 mm through the west end of the strip channel (500 fF on one ``buf_4``), which cost 0.69 ns. In r34 the moved clock buffers took the overflow over ``u_acc0`` to 3 tracks. Of the 149 tracks left after repair, 132 sit in the first 30 um of the strip channel at its west end (x 1150 to 1190 um, y 1270 to 1360 um), where up to 5 nets too many cross each gcell edge. The soft blockages at the strip channel's mouths did not lower that spot (83 tracks in r33), and the detour was gone. Detailed routing ended with 0 violations in both runs.

Tried and dropped
-----------------

- Opening the fences to all cells (region type inclusive) after placement: the tree builder still put no buffer inside the channels, and clock skew rose from 538 to 893 ps.
- Routing obstructions on met1 to met4 over the strips between the outer macros and the die edge: the global router counted the grid and macro rings under them as overflow, and the total rose to 417 and then 785 tracks.
- A smaller held-back share of met1 in the strip channel alone (region adjustment 0.1): the global router applies it on top of the layer's own 0.25, and the overflow there rose from 132 to 224 tracks.

Not checked here
----------------

The sign-off command has not yet judged r33. r34 is judged in the sign-off records.
