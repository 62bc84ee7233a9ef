Release 1.4.1: the pclk spread restored, and the clk pads trimmed
=================================================================

Release 1.4.1 is a new route and repair stage of release 1.4. The RTL, the netlist, the floorplan, the placement and the clock tree stage are those of release 1.4, and the tree stage's database is the same file. Release 1.4 left the ``pclk`` spread at 0.132 ns at ss, over release 1.2's 0.092 ns and the target of 0.115 ns, and its ``clk`` spread at 0.425 ns.

Two extractions
---------------

The route stage pads the ``clk`` taps and gates on extracted wires, and the flow's checks of a layout read the router's own extraction. Sign-off extracts with OpenROAD from the final DEF, with the kit's maximum RC rules and a resistance on each via cut. An extraction made that way of release 1.4's final DEF gave sign-off's clock figures to the picosecond, and the router's extraction of the same database read them differently:

.. list-table::
   :header-rows: 1

   * - Release 1.4 at ss, from the final database
     - ``clk``
     - ``pclk``
   * - Router's extraction, as the repair stage left it
     - 3.665 to 4.014 ns, 0.349 ns
     - 1.552 to 1.654 ns, 0.103 ns
   * - Router's extraction with the cut resistances
     - 3.678 to 4.040 ns, 0.362 ns
     - 1.564 to 1.660 ns, 0.096 ns
   * - OpenROAD's extraction with the cut resistances (sign-off's figures)
     - 3.666 to 4.091 ns, 0.425 ns
     - 1.630 to 1.762 ns, 0.132 ns

The metal fill added 2 ps at the ``pclk`` branch buffers, and the cut resistances 26 ps at the top of ``clk``. The rest is the extractor. The ``pclk`` tree runs from the south pin through one ``clkbuf_16`` that drives 1.75 mm of wire (0.40 pF, 0.6 ns of slew at ss) to five branch buffers, and the branch that serves both the registers beside the pin and those 700 um north of it read 0.03 ns later against the others on OpenROAD's extraction than on the router's. Balanced on the router's view, that branch stays the latest at sign-off.

Fixes
-----

- The flow's extraction gives the cut layers the kit's typical resistances (rcl1 and rcvia to rcvia4 of its resistor parameters).
- In each pass of the route stage the slow corner is extracted again with OpenROAD from a DEF of the design, and the pads and the sizes below are chosen on that view.
- The ``pclk`` tree's buffers below the pin's buffer are sized again in each pass, among ``clkbuf_2`` to ``clkbuf_16``. A size is kept when it narrows the spread of the sinks' midway arrivals, or keeps the latest and brings the sinks closer to it. The sinks' slew stays under 0.18 ns at ss. One size up or down moves a leaf's sinks and, through its input load, its siblings by 5 to 30 ps.
- A last pass of the route stage trims the ``clk`` pads. Every pad in front of a net that is more than 10 ps off the latest net without a pad is tried in each of nine cells from ``clkbuf_1`` to ``clkdlybuf4s50_2``, and the cell is kept that brings the nets behind it closest to that aim. A pad in front of nets that end late at every size is taken out where that helps. A pad's delay does not follow its drive strength, since its input loads the stage before it: a ``clkbuf_4`` between two pads was later than both ``clkbuf_2`` and ``clkbuf_8`` in its place.

Runs
----

Each run starts from release 1.4's tree stage database and runs the route and repair stages. The figures at ss come from OpenROAD's extraction of the final DEF, as sign-off extracts.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - ``clk`` at ss
     - ``pclk`` at ss
     - Repair stage
   * - release 1.4
     -
     - 3.666 to 4.091 ns, 0.425 ns
     - 1.630 to 1.762 ns, 0.132 ns
     - +0.226 ns, clean after two passes
   * - r61
     - ``pclk`` sizes on the router's extraction
     - 3.726 to 4.109 ns, 0.383 ns
     - 1.664 to 1.770 ns, 0.106 ns
     - +0.206 ns, two slew misses after six passes
   * - r62
     - cut resistances only, at six threads
     - 3.726 to 4.088 ns, 0.363 ns
     - 1.630 to 1.758 ns, 0.128 ns
     - +0.280 ns, clean
   * - r63
     - ``pclk`` sizes and ``clk`` pads on OpenROAD's extraction
     - 3.811 to 4.286 ns, 0.475 ns
     - 1.672 to 1.757 ns, 0.086 ns
     - +0.157 ns, clean
   * - r64 (release 1.4.1)
     - r63 and the pad trim
     - 3.887 to 4.211 ns, 0.324 ns
     - 1.670 to 1.752 ns, 0.082 ns
     - +0.198 ns, clean after three passes
   * - r65
     - r64 with a second routed trim pass
     - 3.958 to 4.430 ns, 0.472 ns
     - 1.678 to 1.764 ns, 0.086 ns
     - +0.148 ns, stalled, 60 skew buffers
   * - r66
     - ``clk`` pads on the router's extraction, ``pclk`` sizes on OpenROAD's, at seven threads
     - 3.718 to 4.232 ns, 0.514 ns
     - 1.671 to 1.908 ns, 0.237 ns
     - +0.179 ns, stalled, 20 skew buffers
   * - r67
     - r64 without ``clkbuf_1`` among the trim's cells
     - 3.910 to 4.325 ns, 0.415 ns
     - 1.671 to 1.756 ns, 0.085 ns
     - +0.059 ns, stalled, 40 skew buffers

On r63 the pads, aimed on OpenROAD's view, ended about 0.1 ns later than on r61 as a whole, because that view reads the latest net without a pad later. On r64 the trim brought the nets' latest arrivals from 4.148 to 4.490 ns to 4.142 to 4.363 ns in the flow's view, whose figures lie about 0.3 ns above the check's, with the aim at 4.290 ns. Once the resized pads were legalized and routed, the same nets read 4.204 to 4.508 ns on OpenROAD's extraction of the routed database. Routing moved the nets with chains of four or five pads the most. The repair stage moved them by about 13 ps more. On r65 the second trim aimed 0.07 ns later, since the nets without a pad had moved too. Its repair stage stalled under its setup margin and put ``clkbuf_2`` skew buffers in front of 60 register clock pins, which made the latest arrival later still. On r66 and r67 the stall did the same to both clocks; r67 left ``clkbuf_1`` out of the trim because the weakest pads move the most when their wires change, and its trim ended at 4.117 to 4.362 ns in the flow's view, close to r64's. A run that stalls puts skew buffers on the clock, and the clock figures then follow the stall and not the tree.

The trim's first form moved each pad one step along a ladder ordered by drive strength; on r64's database it left the nets 4.177 to 4.595 ns apart, since the steps did not move the delay the way the ladder assumed, and it was replaced before its run ended.

Release 1.4.1 takes r64: the ``pclk`` spread is back under release 1.2's figure and meets its target, and the ``clk`` spread is 0.10 ns narrower than release 1.4's. Its latest ``clk`` arrival, 4.211 ns, is 0.12 ns later than release 1.4's and 2 ps later than release 1.2's, which the trim does not hold: routing the trimmed pads sets it.

Overflow and clock power
------------------------

The route stage's global routing is that of release 1.4 and ends at 12,492 tracks after repair. The rise from release 1.3's 7,013 tracks was traced to the placement. The placement of the release 1.4 netlist routes globally with 9,983 tracks on its own, against 7,237 for release 1.3's. Release 1.4's clock flow on release 1.3's placement gives 9,248 tracks after repair, and release 1.3's clock flow on release 1.4's placement 12,690. Over eight placements the release 1.4 clock flow was better on five and worse on three. The extra tracks stand in the south corridor (1,121 to 3,248), the south tier's channels (1,168 to 3,054) and the slot above the south tier (3,279 to 4,556), and the six regions that rise most (3,314 tracks together) rise by 2,586 tracks already at placement, before any clock cell. Clock and enable nets are 1.3 to 3.8% of the crossings on the edges over capacity. Over five placement draws of the release 1.4 netlist the route stage read 8,512 to 15,414 tracks, so a new draw could lower it. That would change every figure of the layout, and was not done here.

The clock tree's power rose from 33.1 mW in release 1.3 to 36.1 mW in release 1.4 in the internal power of the pads. The 562 ``clkbuf_8`` and 372 ``clkbuf_4`` pads that release 1.4 added to the pad table take 8.5 mW, in place of about 6.0 mW for the 1,133 ``clkbuf_2`` and 131 ``clkdlybuf4s25_2`` pads that they replaced, although the pads fell from 2,181 to 1,833. Leaf buffers added 0.45 mW, and the ``pclk`` tree 0.02 mW. The switched capacitance of the clock nets rose by 1.1%.

Sign-off
--------

``make signoff`` ran in a clean checkout of commit ``dc674fd`` with an empty ``build/`` and the locked copy beside it. The floorplan, placement and tree stages gave release 1.4's tree stage database byte for byte, and the route and repair stages repeated r64. The command ended with ``SIGNOFF PASS sarlat_favg: 29 passed`` and every own check passed (cell list, floorplan and spare cells, four-state reset, scan shift through all 24 chains, equivalence with the RTL, ``make check-clocks`` with the two ``clk`` rows open, and the power groups):

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 296 s
   PASS  slack        42 of 42 items passed, 304 s
   PASS  clocks       16 of 16 items passed, 724 s
   PASS  mutants      2 of 2 items passed, 1836 s
   PASS  drc          3 of 3 items passed, 2472 s
   figures: ... synth_cells=82869 die_area_um2=6.0329e+06 ... power_mw=203.09 period_ns=10 setup_slack_ns=0.24136 hold_slack_ns=0.072467
   SIGNOFF PASS sarlat_favg: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   clocks: ss_100C_1v60 clk midway 3.887 to 4.211 ns, spread 0.324 ns, slew at most 209.2 ps, over 17111 registers and SRAM clock pins
   clocks: ss_100C_1v60 pclk midway 1.670 to 1.752 ns, spread 0.082 ns, slew at most 138.0 ps, over 555 registers and SRAM clock pins
   signoff: the command and every own check passed

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2, ``5e07c35``
     - Release 1.4, ``ea669c0``
     - Release 1.4.1, ``dc674fd``
   * - Setup at ss, hold at ff
     - +0.146, +0.061 ns
     - +0.220, +0.044 ns
     - +0.241, +0.072 ns
   * - ``clk`` insertion, spread at ss
     - 3.663 to 4.209 ns, 0.546 ns
     - 3.666 to 4.091 ns, 0.425 ns
     - 3.887 to 4.211 ns, 0.324 ns
   * - ``pclk`` insertion, spread at ss
     - 1.999 to 2.091 ns, 0.092 ns
     - 1.630 to 1.762 ns, 0.132 ns
     - 1.670 to 1.752 ns, 0.082 ns
   * - Clock slew at tt
     - 113.2 ps
     - 133.1 ps
     - 133.1 ps
   * - Power at tt
     - 195.7 mW
     - 201.6 mW
     - 203.1 mW
   * - Overflow after repair at the route stage
     - 9,533 tracks
     - 12,492 tracks
     - 12,492 tracks

The clock tree's power rose from 36.1 to 37.6 mW: the padding passes, aimed on OpenROAD's extraction, left 2,062 pads against release 1.4's 1,833 (15.9 against 14.6 mW), and the resized ``pclk`` buffers take 0.87 mW against 0.72 mW.

The mutation check caught 30 of 30 mutants and 19 of 20 control mutants; its survivor, numbered 102, is the mutant that ``make prove-mutant101`` proves equal from reset.

After ``make signoff`` the release run in the same checkout ended with ``SIGNOFF PASS sarlat_favg: 30 passed`` (lock and record included). ``make views check-views test-check-views`` in that checkout passed: every port of the models within 13.3 ps of the flat block, the insertion within 1 ps, the delivered constraints within 2.3 ps of the project's. ``make test-check-views`` refused all 18 planted faults. The views were built once.

A dry run of ``.ci/run`` on a clean checkout of ``dc674fd``, with an empty HOME and the locked copy beside it, passed in 1,653 s (release 1.4: 914 s); the route stage's detailed routing with its clock passes took about 13 minutes of it.

Not checked: the density rules, which sign-off's DRC does not run; a second build of the views; a new placement draw for the overflow.
