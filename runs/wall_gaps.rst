Wall gaps and channels
======================

Runs r02 to r07 sized the gaps between the rows of each wall and the channel between its columns. They used a first netlist at six correlator rows (104,510 cells, 19,501 flops), with an outline first derived from a track budget: a corridor of 124.2 um, an upper gap of 76 um and a wall channel of 69 um, at 2.5 nets per um of gap (70% of met3 and half of met1).

Cause
-----

Global routing overflowed by 54,426 tracks with the layer adjustments of the budget (r02). The overflow sat in the wall channels near the gap mouths and in the gaps over the inner columns. The budget had counted the west pins and the outer macros, but every net that crosses a wall must pass the inner column, and the placed design showed 387 such nets in the west wall and 421 in the east. The gaps also lose capacity to the pins on the ends of the macros, so a gap carries far fewer nets per um than the budget assumed.

Fix
---

The layer adjustments were lowered from 0.5, 0.5, 0.3 and 0.3 on met1 to met4 to 0.3, 0.3, 0.15 and 0.15 (r03), and later to 0.3, 0.2, 0.1 and 0.1. Whether the detailed router can live with that is not yet known. The wall channel went to 103.5 um (15 gcells), sized for the port-0 side of the top outer macro, the port-1 side of the top inner macro and half of the middle row at the mouth of the upper gap. Gaps of 290 um in all routed nearly clean (r05), but made a die of 7.21 mm2. The gaps were then held to the 248 um that fit under the 7 mm2 allotment, with 22 gcells (151.8 um) for the corridor, which also carries the pins, and 14 gcells (96.6 um) for the upper gap.

.. list-table::
   :header-rows: 1

   * - Run
     - Corridor (um)
     - Upper gap (um)
     - Wall channel (um)
     - Die (mm2)
     - Overflow (tracks)
   * - r02
     - 124.2
     - 75.9
     - 69.0
     - 6.674
     - 54,426
   * - r03
     - 124.2
     - 75.9
     - 69.0
     - 6.674
     - 11,536
   * - r04
     - 138.0
     - 75.7
     - 89.7
     - 6.753
     - 12,774
   * - r05
     - 151.8
     - 138.1
     - 89.7
     - 7.212
     - 1,431
   * - r06
     - 172.5
     - 76.1
     - 103.5
     - 6.965
     - 6,071
   * - r07
     - 144.9
     - 103.7
     - 103.5
     - 6.965
     - 8,132

Runs r06 and r07 show that the split matters as much as the total: a short upper gap overflows over the inner west column even with a tall corridor.

Open
----

The walls need about 300 um of gap for the 476 nets that cross each of them at the 1.6 nets per um seen here, which makes a 7.27 mm2 die. The outline keeps 248 um, so the gaps stay close to full, and the overflow of later runs depends on the placement (see the run record "First netlist at four rows"). Sharing the read data of a wall's reference macros on one time-slotted bus would take about 64 nets out of each wall. The netlist routes the read data of each macro on its own.
