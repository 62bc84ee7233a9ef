Wall fences and strip buffers
=============================

Runs r08 to r11 used the same six-row netlist as the run record "Wall gaps and channels", with the outline of r07.

Cause
-----

With 40% to 50% utilization the global placer filled the wall channels with logic of the center. That logic used the channels as vertical routes and crowded the gap mouths. A fence that holds only the wrapper registers facing each channel (port 0 of the outer macros, port 1 of the inner ones) cleared the walls (r09), but moved the overflow into the middle band of the center. There the strip buffers, side by side and turned, left three lanes of 81 um, 90 um and 81 um for all the wiring between the upper and lower halves of the center.

The pass-through stages were also packed at 50% into regions beside the corridor mouths, where 150 pin nets fan out. Regions sized for 30% density (r08) lowered the overflow there.

Fix
---

The strip buffers are no longer turned. They stand one over the other above the corridor, port 0 of each facing a 89.7 um channel between them (R0 above, MX below), which leaves two lanes of about 210 um beside them. The wall channels keep their fences.

Slack also moved by more than a nanosecond between runs. The repair had been run before legalization, which then moved buffers by up to 600 um. Legalizing first, repairing and legalizing again gave +0.49 ns (r11) on the placement of r10, which had read -1.00 ns.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup WNS (ns)
     - Overflow (tracks)
   * - r07
     - outline of 248 um of gap
     - -0.59
     - 8,132
   * - r08
     - stage regions at 30%
     - +0.36
     - 5,289
   * - r09
     - wrapper fences in the wall channels
     - -2.07
     - 9,622
   * - r10
     - strip buffers stacked
     - -1.00
     - 338
   * - r11
     - repair after legalization
     - +0.49
     - 261

Open
----

The slack is at the slow corner with ideal clocks, 5% derates and the SDC uncertainties. At global routing it read -2.09 ns on r11, from a few nets whose routes detour around the walls; repair after global routing is not part of these runs.
