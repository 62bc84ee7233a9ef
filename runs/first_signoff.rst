First full sign-off
===================

Runs r35 to r37 close the routed layout of r34 and take it through the whole sign-off command. r37 is a clean build of the flow at commit ``37467a0``, from synthesis to GDS, with 8 threads.

ECO rounds (r35)
----------------

On r34 one ECO round left setup at -0.08 ns by the routing check and 33 slew and load misses, and its hold repair put weak buffers at the far ends of long nets. The ECO now repairs in up to three rounds on extracted wires, with a setup margin of 0.05 ns and a second slew and load repair after the hold repair. On the routed database of r34 the rounds gave:

.. list-table::
   :header-rows: 1

   * - After round
     - Setup, slow (ns)
     - Hold, fast (ns)
     - Slew and load misses
   * - 0 (routed)
     - -0.056
     - +0.105
     - 33
   * - 1
     - +0.046
     - +0.120
     - 19
   * - 2
     - +0.045
     - +0.120
     - 6
   * - 3
     - +0.046
     - +0.120
     - 3

Sign-off's slack, clocks and electrical checks on r34 (one round) found one setup miss of -0.030 ns on ``m_axi_wready`` into the AXI prefetch registers, 15 slew and 6 load misses on hold buffers, and the clock slew limit met at every pin (16 of 16 items), where r32 had 666 ps on 47 pins.

npc.2 (r36)
-----------

Sign-off's DRC of r32 had found 29 markers of rule npc.2, each where an ``and2_0`` abuts an ``o21ai_0`` (26) or ``o21ai_1`` (3) on its left. ``and2_0`` now gets the tie cell's padding of one site on each side at every legalization. r36 is the placement of r34 with that padding and the ECO rounds.

The sign-off run of r36 was stopped once DRC was the only long check left, so that r37 could be judged in its place. Its finished checks: slack passed in both modes at every corner, clocks, gatesim (24 of 24), power, IR drop, routing, antenna, crossings, equivalence and mutants passed, and electrical failed on 2 pins at 1.552 ns of slew (limit 1.5) at the slow corner, which the flow's own extraction held to 1.5.

Late clock on a port register (r37)
-----------------------------------

After three rounds on r36 the flow's extraction still read -0.029 ns from ``m_axi_wready`` to ``u_axi.wq_count[2]``. The input budget counts from the register nearest the mean clock arrival, and this register sees ``clk`` 0.75 ns earlier; its own path has eleven cells of x4 to x16 that the repair could not shorten, and the paths that start at it keep 2.6 ns. From its second round the ECO now puts one ``clkbuf_1`` in front of the clock pin of such a register, and repairs slew and load with a 10% margin::

    eco: after round 1, setup -0.033 ns, hold 0.136 ns, 0 antenna nets, 0 slew and load misses
    eco: u_axi.wq_count[2]$_DFF_PP0_ clocked later, setup -0.028 ns, 2.624 ns spare after it
    eco: after round 2, setup 0.039 ns, hold 0.136 ns, 0 antenna nets, 0 slew and load misses
    eco: after round 3, setup 0.048 ns, hold 0.136 ns, 0 antenna nets, 0 slew and load misses

The routing check on r37: 0 of 101,439 signal nets without wire, 0 router violations, setup +0.013 ns at ss and hold +0.123 ns at ff on its own extraction. The scan shift simulation passes on all 24 chains, the routed netlist is proved equal to the RTL in 25 s, and 0 of 279,101 instances are off the approved list. The hand-off views build and pass their check.

Sign-off of r37
---------------

The whole sign-off command ran on r37 with ``--record``, which wrote ``runs/signoff.csv``. It passed 26 checks, found no figure to judge in 4 (frozen, rebuilt, levels, faults) and failed 3. Lines from its output::

    PASS  gatesim      24 of 24 items passed, 1627 s
    PASS  electrical   19 of 19 items passed, 928 s
    FAIL  slack        42 of 43 items passed, 970 s
            fail pending/setup/func/ss_100C_1v60: nothing fails under the pending row sarlat_favg:slack:setup/func/ss_100C_1v60: remove the row
    PASS  clocks       16 of 16 items passed, 1638 s
    PASS  power        4 of 4 items passed, 2731 s
    PASS  ir           2 of 2 items passed, 2850 s
    FAIL  rtl          5 of 6 items passed, 2914 s
            fail registers: 461 of 17537 registers' next states differ from the RTL: u_register.div_valid[1], u_register.div_valid[2], ...
    PASS  lvs          10 of 10 items passed, 2946 s
    FAIL  drc          3 of 4 items passed, 4532 s
            fail rule/npc.2: 5 of 'npc.2 : min. npc spacing, should be manually merged if less than : 0.27um' at (1582.48, 151.12) ...
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF FAIL sarlat_favg (not signed off): 26 passed; failed: rtl, drc, slack

.. list-table::
   :header-rows: 1

   * - Figure
     - r37
   * - Setup slack, ss, func and shift (ns)
     - +0.202, +3.348
   * - Hold slack, ff, tt, ss (ns)
     - +0.129, +0.190, +0.412
   * - Clock slew, worst register pin (ps)
     - 136
   * - Clock latency and skew, clk at ss (ns)
     - 5.94, 0.58
   * - Port-register skew (ns)
     - 0.39
   * - Power on the workload (mW)
     - 278.3, of which 189.6 in the SRAMs and 28.4 in the clock tree
   * - Static IR drop
     - 0.13% (2.4 mV)
   * - Wire length (m), vias
     - 5.21, 819,374
   * - DRC markers, router violations
     - 5 (npc.2), 0
   * - Line and branch coverage
     - 99.3%, 98.8%
   * - Mutants caught, all and control
     - 30 of 30, 19 of 20

The slack check failed only on the open-item row for the setup miss of r36, which r37 closed; the row is removed. The RTL check pairs registers by name. The registration unit keeps unpacked arrays (``div_valid [1:8]``, ``gather_count``, ``gather_bytes``, ``ready_data``, ``ready_tag`` and ``refresh_mem`` of four words), whose flops synthesis names by the declared index and then the bit; the check paired the netlist's ``div_valid[1]`` with the RTL's second element and found no partner for the two-dimensional names. The equivalence checker proves the same routed netlist equal to the RTL with registers matched by behaviour, and sign-off's own equivalence of the routed and the synthesized netlist passes. The configuration now lists ``u_register.*`` under ``[[retimed]]``.

The 5 DRC markers (29 on r32) each lie where a ``decap_12`` filler abuts an ``and2_0`` on its left. The legalizer keeps logic one site from ``and2_0``, but the rows are filled with the padding off, since plain fill carries no poly; decaps do. The ECO now swaps each decap that abuts a padded cell for plain fill of the same width, on the routed database (r38).

The IR drop is taken with the grid fed over all 46 of its met5 straps, where the chip's grid lands; a feed at the chip's real bumps or pads would show more.

Sign-off of r38
---------------

r38 is r37 with the decap swap, 427 decaps in all; its logic and wiring are those of r37. ``make signoff`` ran on a clean checkout of commit ``8b27346``, whose build folder had been filled from empty by that checkout through the ECO at ``37467a0`` and then rebuilt the ECO and GDS for the new ECO script. It gave SIGNOFF PASS, and every own check passed::

    PASS  slack        42 of 42 items passed, 744 s
    PASS  gatesim      24 of 24 items passed, 1255 s
    PASS  clocks       16 of 16 items passed, 1267 s
    PASS  rtl          7 of 7 items passed, 1948 s
    PASS  lvs          10 of 10 items passed, 2338 s
    PASS  drc          3 of 3 items passed, 3675 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS sarlat_favg: 30 passed; not applicable: frozen, rebuilt, levels, faults
    cell list check: pass, 280070 instances of 145 cell types, 0 not approved
    xprop: PASS, no control output unknown after reset
    scan: PASS
    signoff: the command and every own check passed

Its figures equal those of r37 in ``runs/signoff.csv`` (the record check passed), with 0 DRC markers. The global route overflow (149 tracks) and the utilization (41.6% against 56%) are not judged by the command and stand in ``signoff/pending``.
