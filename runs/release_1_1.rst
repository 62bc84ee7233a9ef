Release 1.1: the minimum-valid-strips ECO
=========================================

Release 1.1 adds MIN_STRIPS to STRIP_ENABLE as a functional ECO on the routed database of release 1.0. The RTL, the bench and the design description of release 1.0 stay as they are, and make rebuilds r46 from them with the unchanged scripts. The change itself is three patches in ``eco/`` (RTL, bench and model, unit benches) that make applies to a copy in ``build/sarlat_favg/eco/src``.

Rebuilt start
-------------

``make signoff`` in a clean checkout of commit ``629cd32`` (an empty ``build/``, on 8 threads) rebuilt release 1.0 before the ECO. Its routed netlist and DEF are equal byte for byte to those of r46:

.. code-block:: text

   a448f7f91c659d198dfc5b183cddbeb5dcfa852c9663aab14c7ddd258ff723e8  build/sarlat_favg/final/sarlat_favg.v
   fdd9891cfe546de181d29972c97933929c5d1374289ba9091835dd2068ac0839  build/sarlat_favg/final/sarlat_favg.def

The same checkout then made the ECO. Its metal fill, added after the last repair round, took a new path to -0.10 ns in the router's view, so the ECO script was changed to judge each round after fill (commit ``d944773``). The checkout was brought to that commit and make reran the ECO stages alone, because only their inputs had changed. It was brought to ``090648c`` for the release run, where make ran the ECO stages once more, since a views build had overwritten the ECO's work folder, and gave the same DEF, netlist and GDS byte for byte. That is run r47.

How the ECO is made
-------------------

The patched RTL is synthesized with the settings of release 1.0. Because flat synthesis maps a small change differently all over the design (89,825 cells against 86,491, with buffer trees turned into inverter pairs), the cones are not matched by structure. ``scripts/eco_cones.py`` simulates the patched netlist and the routed netlist of r46 from the same random register and port values, marks the registers whose inputs differ or read an added register, and walks back from each changed input. A routed net stands for a net of the patched netlist only when its signature on 4,096 random words is equal, it reads the same registers and ports, and it stays equal on four further sets of 16,384 words. The first draft of the script lacked the last two conditions, and its netlist failed equivalence: a routed register's own output had the signature of its next state because the random words never opened its write enable. Of several equal nets, the one whose driver is nearest the endpoint is taken, so that no routed net is stretched across the die.

The edit list is then proved before any placement: the database with the edits and the sweep, written as a netlist, is proved equal to the patched RTL (``make eco-proof``). Only then are the new cells placed and routed:

- Every start cell is locked from the first step to the last. In an earlier trial two start cells moved by one site during routing, where the router made room for its antenna cure. The router now bridges antennas with metal alone.
- Each new cell is placed on the connected cell nearest to the mean of its connections, each new flop on the register bit beside it, whose clock leaf and scan-enable net it takes.
- Each new flop is stitched into the chain of that register bit, right after it, and the chain table is rewritten.
- Repair may size and buffer only new cells and touched nets, and keeps 0.05 ns of setup on them. Each round is judged on extracted wires after metal fill. Two rounds were needed: the first route left setup at -1.43 ns in the router's view, on APB write paths through new gates at synthesis sizes.

.. code-block:: text

   eco: 220457 cells at the start, 34 of them drive nothing
   eco: 297 cells created, 9 of them registers, 50 register pins rewired
   eco: 171 cells swept, 171 empty nets removed
   eco: round 0, 6 cells added by repair
   eco: before round 1, setup -1.431 ns, hold 0.124 ns, 46 slew and load misses
   eco: round 1, 9 cells added by repair
   eco: before round 2, setup 0.064 ns, hold 0.124 ns, 0 slew and load misses

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Registers added
     - 9 (``u_regs.config_regs``, ``held_config`` and ``core_config``, bits 151 to 153)
   * - Registers with new inputs
     - 50 (decision reason, frame shift X and Y, read data bits 4 to 6, and 21 configuration and interrupt-enable bits whose next-state logic the patched synthesis shares with the new read path)
   * - Gates copied from the patched netlist
     - 288
   * - Routed nets reused
     - 164
   * - ``cells_added``
     - 312 (goal at most 500)
   * - ``cells_removed``
     - 171
   * - ``cells_moved``
     - 0 (goal 0)
   * - ``cells_resized``
     - 0
   * - ``nets_rerouted``
     - 1,485

The chains keep their lengths but two: chain 1 (``clk``) grows from 741 to 744 flops and chain 23 (``pclk``) from 549 to 555.

Sign-off
--------

In the first build of r47, ``make signoff SIGNOFF_ARGS=--release`` ran the sign-off command with ``signoff/sarlat_favg_eco.toml`` and then the own checks on the ECO netlist. The figures had been recorded first by ``signoff run signoff/sarlat_favg_eco.toml --only bench,placement,size,routing,slack,exceptions,constrained,power --record``, because the command refuses to record in a release run. The run ended:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 1257 s
   PASS  lvs          10 of 10 items passed, 2975 s
   PASS  drc          3 of 3 items passed, 4890 s
           note: density was not checked
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS sarlat_favg_eco: 31 passed; not applicable: rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - r46
     - r47
   * - Setup slack, ``func``, ss
     - +0.196 ns
     - +0.196 ns
   * - Hold slack, ff
     - +0.100 ns
     - +0.100 ns
   * - Setup slack, ``shift``, ss
     - not timed with ``scan_en`` free
     - +2.763 ns
   * - Clock slew at typical
     - 143.5 ps
     - 148.8 ps
   * - Cells, as sign-off counts them
     - 86,477
     - 89,811
   * - Wire length
     - 5.551 m
     - 5.583 m
   * - Power at tt
     - 280.4 mW
     - 280.4 mW

The clock slew rose by 5.3 ps with the nine new sinks, 1.2 ps under the limit of 150 ps. The cell count is that of the patched synthesis, which maps the whole design anew; the layout itself gained 312 cells and lost 171.

The scan enable in the timing models
------------------------------------

On the first build's views, ``make eco-check-views`` failed in shift mode at every corner on ``scan_en`` alone: the model read its setup slack 3.649 ns (ss), 2.082 ns (tt) and 1.413 ns (ff) above the flat block. The test-mode constraints bounded every path from ``scan_en`` by ``set_max_delay 40.0 -ignore_clock_latency``, which takes the capture clock's latency out of the check. A Liberty model folds the clock tree into each setup arc, so it cannot leave the latency out. The bound exists only to override the 10 ns crossing bound where ``scan_en``'s delay on one clock reaches the other clock's registers, so it now keeps the clock latencies (commit ``4ff4864``). Within one clock it then equals the period check. Sign-off's constrained, exceptions and sdc checks passed on r47 with the new bound (``--only constrained,exceptions,sdc``, 20 minutes), and the recorded figures did not change. The worst shift setup slack stays +2.763 ns, on a path that does not start at ``scan_en``.

The port table gave ``scan_en`` one row under ``pclk``, its last clock in the constraints, with ``pclk``'s 0.75 ns setup uncertainty applied to the slack of its ``clk`` registers, so the figure read 0.45 ns low. Each input that carries a delay against both clocks now gets a row and a model check at each clock, from the paths that its delay on that clock launches. The timer found no path for ``-from`` a clock ``-through`` the port once another port had been searched from, so the script takes the port's worst paths to each clock and keeps those of the same launching clock. A fault planted on the ``pclk`` setup arc of ``scan_en``, which the port's worst slack does not show, is refused.

.. list-table::
   :header-rows: 1

   * - ``scan_en``, shift, ss_100C_1v60
     - Before
     - After
   * - Model minus flat, setup slack
     - +3.649 ns
     - -0.002 ns (``clk``), +0.001 ns (``pclk``)
   * - Flat setup slack, ``clk`` registers
     - 21.400 ns
     - 24.751 ns
   * - Setup figure in the port table
     - one row, under ``pclk``
     - 9.949 ns (``clk``), 4.471 ns (``pclk``)
   * - ``make eco-check-views``
     - fails at 3 corners
     - passes

Two whole builds of the views into empty folders at ``76910d9`` gave equal sha256 for all 21 delivered files and tables. ``make eco-test-check-views`` refused 15 of 15 planted faults.

The views of release 1.0, rebuilt from r46 with the same scripts (commit ``76910d9``), still pass ``make check-views``, and ``make test-check-views`` refused 14 of 14 planted faults there. Its case on an input timed against both clocks reports NOT RUN, because no input of release 1.0 carries delays against both clocks.

Clean rebuild
-------------

``make signoff SIGNOFF_ARGS=--release`` in a clean checkout of ``4ff4864`` took 106 minutes. Release 1.0's routed netlist and DEF again equal r46's, and the ECO's routed netlist, DEF and GDS equal those of the first build of r47:

.. list-table::
   :header-rows: 1

   * - File
     - sha256, first 16 digits
   * - release 1.0 ``sarlat_favg.v``
     - ``a448f7f91c659d19``
   * - release 1.0 ``sarlat_favg.def``
     - ``fdd9891cfe546de1``
   * - r47 ``sarlat_favg.v``
     - ``10123974417de344``
   * - r47 ``sarlat_favg.def``
     - ``3e855923ccf8a576``
   * - r47 ``sarlat_favg.gds``
     - ``f2ab6f554550c206``

.. code-block:: text

   PASS  lvs          10 of 10 items passed, 3170 s
   PASS  drc          3 of 3 items passed, 4343 s
           note: density was not checked
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS sarlat_favg_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
   signoff: the command and every own check passed

No locked copy stood beside the clean checkout, so the lock check did not apply in that run. It passed in the same checkout once the copy was placed beside it (``--only lock``).

Not checked
-----------

- The ECO's reuse of routed nets rests on random simulation, and the proof of the edited netlist is what makes it safe; ``make eco-proof`` fails the stage if the proof fails.
- The router's view reads the worst setup at +0.05 ns after the ECO where sign-off reads +0.196 ns. The cause is the extraction: in one session on the routed database of r47 with both corners loaded, the router's own extraction (the kit's max rules, no via resistance) gave +0.048 ns, and sign-off's parasitics of the clean rebuild gave +0.196 ns, sign-off's figure. Both figures need the parasitics read before the constraints, because the port budgets count from the mean clock arrival that the constraints measure when they are read. With the constraints read first, the same session read the hold at ff_n40C_1v95 18 ps high (+0.118 ns), and +0.100 to +0.103 ns, as sign-off, once the order was right.
