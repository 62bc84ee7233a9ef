Release 1.0 sign-off
====================

Run r46 is the layout of release 1.0. It was built by ``make signoff`` in a clean checkout of commit ``20059c3``, with an empty ``build/`` and an empty home folder, on 8 threads. That commit differs from the flow of r45 only in the ECO, whose late-clock step was removed: it had clocked no register later on any run from r39 to r45, so it would first have run untested on the next ECO. The routed netlist and DEF of r46 are equal byte for byte to those of r45.

Timeline
--------

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - Approved cell library and synthesis
     - 1 minute
   * - Floorplan to GDS
     - 13 minutes
   * - Sign-off command, DRC included
     - 66 minutes
   * - Own checks (cell list, floorplan, four-state reset, scan shift, equivalence)
     - 1 minute

The ECO took six rounds, as on r45:

.. code-block:: text

   eco: after round 0, setup -0.037 ns, hold 0.080 ns, 0 antenna nets, 66 slew and load misses
   eco: after round 1, setup 0.114 ns, hold 0.118 ns, 0 antenna nets, 17 slew and load misses
   eco: after round 6, setup 0.106 ns, hold 0.117 ns, 0 antenna nets, 0 slew and load misses
   eco: no misses left, setup margin not reached

Sign-off
--------

The sign-off command passed every check that applies. The lock check had no locked limits to compare in that checkout, and passed in the release run below, which had them.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 561 s
   PASS  clocks       16 of 16 items passed, 1233 s
   PASS  gatesim      24 of 24 items passed, 1266 s
   PASS  routing      6 of 6 items passed, 1339 s
   PASS  rtl          7 of 7 items passed, 1932 s
   PASS  ir           2 of 2 items passed, 2012 s
   PASS  lvs          10 of 10 items passed, 2439 s
   PASS  drc          3 of 3 items passed, 3959 s
           note: density was not checked
   SIGNOFF PASS sarlat_favg: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   signoff: the command and every own check passed

.. list-table::
   :header-rows: 1

   * - Figure
     - r46
   * - Setup slack, ``func``, ss_100C_1v60
     - +0.196 ns (``u_axi.wq_read[1]`` to ``u_axi.m_axi_wdata[39]``)
   * - Hold slack, ff_n40C_1v95, both modes
     - +0.100 ns (``aux_in_data[6]`` to ``u_aux.stage1_data[6]``)
   * - Clock slew at tt_025C_1v80
     - 143.5 ps, limit 150 ps
   * - Port register skew of ``clk`` at ss_100C_1v60
     - 0.235 ns, limit 0.5 ns
   * - Worst slew and load at ss_100C_1v60
     - 1.094 ns (``u_src1.u_macro/addr0[5]``), 21.1 fF
   * - DRC, LVS, router violations, antenna
     - 0 markers of 236 rules, clean, 0, 0 nets
   * - Static IR drop
     - 0.105% (1.89 mV) on VGND, 0.083% on VPWR
   * - Power on the workload at tt_025C_1v80
     - 280.4 mW, 189.6 mW of it in the SRAMs
   * - Die
     - 2,811.06 x 2,162.40 um, 6,078,600 um2
   * - Cells after synthesis, as sign-off counts them
     - 86,477
   * - Cells off the approved list
     - 0 of 220,457

The command's DRC check does not run the deck's density rules (its note above). The metal fill of the ECO stage is placed to the kit's fill rules, but its density is not checked here.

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

Views
-----

The hand-off views were built from the database of r46 with ``make views`` and checked with ``make check-views``, which passed at both modes and every corner. ``make test-check-views`` planted 12 faults in copies of them and each was refused.

On r42 the models' insertion delay of ``clk`` had missed the measured one at ss_100C_1v60 and tt_025C_1v80. The cause was the set of clock sinks. The measurement took the arrival at the registers only. The timing model's insertion counts every pin that starts a clock-to-output arc, and so the SRAMs' clock pins too. Those pins held the earliest arrival (``u_strip1.u_macro/clk1``, 6.384 ns midway at ss_100C_1v60 on r42) and the latest (``u_ref2`` and ``u_ref4``, ``clk1``, 6.842 ns). At ff_n40C_1v95 they fall inside the registers' range, which is why that corner agreed. Clock gates start no such arc, and the model leaves them out as well. The measurement now counts the SRAMs' 28 clock pins, and the clock table of the integration notes counts 17,074 sinks of ``clk``.

.. list-table::
   :header-rows: 1

   * - ``clk`` insertion, ``func``
     - Model
     - Measured on r42, registers only
     - Measured on r46, registers and SRAM clock pins
   * - ss_100C_1v60
     - 6.386 to 6.845 ns (r42), 6.385 to 6.845 ns (r46)
     - 6.457 to 6.829 ns
     - 6.383 to 6.843 ns
   * - tt_025C_1v80
     - 3.558 to 3.820 ns (r42), 3.557 to 3.818 ns (r46)
     - 3.588 to 3.815 ns
     - 3.557 to 3.818 ns
   * - ff_n40C_1v95
     - 2.338 to 2.489 ns (r42), 2.338 to 2.488 ns (r46)
     - 2.340 to 2.489 ns
     - 2.338 to 2.488 ns

The shift models give the same figures. Each model's port arcs agree with the flat block within 12.9 ps (``m_axi_wdata[31]`` at ss_100C_1v60), as on r42.

Not checked
-----------

- The command's DRC check leaves out the density rules.
- The SRAMs are black boxes to DRC and LVS, and their timing rests on the typical view at every corner.
