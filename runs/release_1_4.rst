Release 1.4: a stop at a frame mark, and the clock insertion traced
===================================================================

Release 1.4 repairs one functional case that release 1.3 opened and traces the later and wider clock insertion of release 1.3's layout to its causes. Both needed the RTL or the layout to change, so the block was laid out once more.

Stop at a frame mark
--------------------

The dwell unit delays a start mark by 18 cycles and an end mark by 17, so that an end reaches the other units before the next start. Release 1.3 ends the frame in progress at a ``presetn`` stop, and a stop that reached the dwell unit in the cycle after it accepted a mark gave an end in the cycle after the start, which then reached the other units in the same cycle as the start. The strip capture unit took both at once and kept the cut frame's token bank, so the next run's first frame found the store full, and no frame of that run was ever decided. A line mark that ends the frame could meet the start the same way, although the geometry limits keep ``HEIGHT`` at 32 or more. The dwell unit now takes any end that comes in the cycle after an accepted start one cycle later, through the register that already delays the end of a complete frame.

.. list-table::
   :header-rows: 1

   * - Test
     - Release 1.3
     - Release 1.4
   * - ``apb_stop_at_mark`` in the bench, chained after ``registers``: ``presetn`` falls at four times from 1.6 clk cycles before the mark is taken to 1.85 after, and a run at new bases follows each stop
     - round 0 (fall 1.6 cycles before): frame 1 skipped with reason 5, then ``favg_strip_capture.sv:465: Assertion failed`` at the new run's first start; built without assertions, no progress, waiting for SHIFT_DONE of frame 0
     - all four rounds pass, about 7 s
   * - Front unit bench: ``stop_frames`` one to three cycles after the mark
     - fails at two cycles: ``frame_end in the cycle of frame_start``, then the capture assertion
     - passes

Run one fall at a time on release 1.3, only the fall 1.65 cycles before the mark failed; falls at 2.3 cycles before and earlier left frame 1 unbegun, and later ones passed.

The bench test first drops ``presetn`` while samples go on after the mark. If no sample follows the mark before the stop, the next run's first ``adc_frame`` is taken as a plain sample on release 1.3 and on release 1.4 alike, by the interface's rule on a mark that follows an accepted one, and the new run starts with its second frame mark. The interface does not limit that rule to one run. It is listed as an open item and not changed.

Clock insertion
---------------

Release 1.3's layout read ``clk`` 4.259 to 5.020 ns with a spread of 0.761 ns at ss with sign-off's parasitics, against 3.663 to 4.209 ns and 0.546 ns in release 1.2, with the same clock scheme. The arrival of every tap and gate net on the router's extraction of release 1.3's route stage showed two causes.

- The trunk hangs each register on the nearest trunk site that a route clear of the macros reaches, and a group of fewer than 16 sinks of one gate joins the nearest large group of that gate, however far. On release 1.3's placement four registers of the peak unit joined a clone about 1,000 um away, whose net, with 9 sinks, arrived 4.42 to 4.74 ns in the flow's view. It was the latest net without a pad, 0.64 ns after release 1.2's (4.09 ns), and the pad passes brought every other net up to it. Ten more registers of the peak unit and the eight frame count registers of the registration unit hung on clones 1,350 and 2,000 um away in the same way.
- The repair stage put clock buffers beside register clock pins whose slew was over 0.20 ns at ss. Those pins were the ones at the end of such long wires, and the buffers made them later still: the 18 latest pins, from 4.98 to 5.02 ns, were ``u_peak.sum_in`` and ``u_register.frames_q`` behind those buffers, while the bulk lay at 4.26 to 4.65 ns.

The ``pclk`` tree is the tree builder's own. On release 1.4's first layout it read 2.069 to 2.217 ns with a spread of 0.148 ns. The builder ran the pin's buffer into one buffer near the registers and two more levels a few microns apart, and it spent the whole skew bound of 0.15 ns.

Fixes, each judged at the tree stage or on the router's extraction before the next run:

- A small group joins a large group only within the clone spread (400 um) of its own site, and keeps a clone at its own site otherwise. On the release 1.4 netlist 135 small groups stay at their sites.
- The chained upper levels of the ``pclk`` tree are taken out below the pin's buffer, as the tap trees' are (three buffers).
- The pad table gains clkbuf_4 (0.22 ns) and clkbuf_8 (0.17 ns) below clkbuf_2 (0.29 ns). With clkbuf_2 as the smallest pad, nets up to 0.145 ns short of the latest stayed unpadded and padded ones overshot by up to 0.17 ns.
- The tree builder's skew bound is 0.08 ns in place of 0.15 ns. The tap trees keep under that, and ``pclk`` spent the old bound in full.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - ``clk`` at ss
     - ``pclk`` at ss
     - Route stage: setup, overflow after repair
   * - a
     - small groups kept near their sites
     - 3.658 to 3.992 ns, 0.335 ns (sign-off's parasitics)
     - 2.069 to 2.217 ns, 0.148 ns
     - -1.06 ns, not kept
   * - b
     - a, ``pclk`` chained levels out
     - 3.698 to 4.155 ns, 0.457 ns (sign-off's parasitics)
     - 1.633 to 1.792 ns, 0.159 ns
     - -0.68 ns, not kept
   * - c
     - b, smaller pads
     - 3.763 to 4.128 ns, 0.365 ns (router's extraction)
     - 1.550 to 1.682 ns, 0.132 ns
     - -0.99 ns, 12,930 tracks
   * - d (release 1.4)
     - c, skew bound 0.08 ns
     - 3.665 to 4.014 ns, 0.349 ns (router's extraction)
     - 1.552 to 1.654 ns, 0.103 ns
     - -1.55 ns, 12,492 tracks

Runs a and b show how much the ``clk`` figures move with the routing of a changed tree (0.12 ns of spread for a change to ``pclk`` only). The repair stage closed setup on every run (+0.226 to +0.280 ns in the flow) without skew buffers, and put no clock buffers beside register clock pins. Runs c and d ran at seven threads; run d repeated exactly at eight.

A run with a skew bound of 0.04 ns, at seven threads, left the last repair stage with a slew miss after its six passes, and its latest net without a pad arrived at 4.207 ns in the flow's view (run d: 4.171 ns), so the bound stayed at 0.08 ns.

The route stage's overflow after the global router's repair rose to 12,492 tracks on run d (12,930 on run c, 12,634 on the run with a bound of 0.04 ns), against 7,013 on release 1.3; the logs of runs a and b, which were overwritten, did not keep it. Detailed routing still ends with 0 violations. The rise came with the release 1.4 netlist's placement or with the clock changes that all three runs share, and it was not traced.

The route stage now misses setup by 0.7 to 1.6 ns before the repair rounds, more than release 1.3's bound of -0.50 ns allowed. CI therefore runs the layout through the repair rounds and checks the repaired database, which must stand clean, and the route stage's list of open items is gone.

Last slew mend
--------------

``make signoff`` on a clean checkout of run d's commit (``97d83c2``) failed one item: sign-off read 1.539 ns of slew at ``slew_1_20920827/A`` at ss in both modes, against a limit of 1.5 ns, and every other check passed. The repair stage had put a buffer halfway along a wire in its second pass, and the wire from it ran round a macro of the south tier (0.41 pF for 550 um between the pins). The flow's extraction read 1.48 ns there, under the limit, so the passes stopped. After its last pass the stage now swaps the buffers that drive pins over 75% of the limit for buf_16 once more, and puts no new buffer. On the same route stage it swapped two drivers, the pin read 1.23 ns in the flow, and setup and hold stayed at +0.226 ns and +0.066 ns. Counting slews in the passes against the limit less the repair's margin of 10% was tried first: the passes went on to the sixth, each one's halfway buffers left a new long wire, and the last read 1.62 ns.

Sign-off
--------

``make signoff`` ran in a clean checkout of commit ``ea669c0`` with an empty ``build/`` and the locked copy beside it. The stages repeated run d's figures exactly up to the repair stage, which swapped two drivers after its last pass. The command ended with ``SIGNOFF PASS sarlat_favg: 29 passed`` and every own check passed (cell list, floorplan and spare cells, four-state reset, scan shift through all 24 chains, equivalence with the RTL, ``make check-clocks`` with the three clock rows open, and the power groups):

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 247 s
   PASS  slack        42 of 42 items passed, 256 s
   PASS  clocks       16 of 16 items passed, 596 s
   PASS  mutants      2 of 2 items passed, 1439 s
   PASS  drc          3 of 3 items passed, 2167 s
   figures: ... synth_cells=82869 die_area_um2=6.0329e+06 ... power_mw=201.62 period_ns=10 setup_slack_ns=0.22032 hold_slack_ns=0.044051
   SIGNOFF PASS sarlat_favg: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   clocks: ss_100C_1v60 clk midway 3.666 to 4.091 ns, spread 0.425 ns, slew at most 209.1 ps, over 17111 registers and SRAM clock pins
   clocks: ss_100C_1v60 pclk midway 1.630 to 1.762 ns, spread 0.132 ns, slew at most 142.7 ps, over 555 registers and SRAM clock pins
   signoff: the command and every own check passed

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2, ``5e07c35``
     - Release 1.3, ``d9dccd3``
     - Release 1.4, ``ea669c0``
   * - Setup at ss, hold at ff
     - +0.146, +0.061 ns
     - +0.084, +0.065 ns
     - +0.220, +0.044 ns
   * - ``clk`` insertion, spread at ss
     - 3.663 to 4.209 ns, 0.546 ns
     - 4.259 to 5.020 ns, 0.761 ns
     - 3.666 to 4.091 ns, 0.425 ns
   * - ``pclk`` insertion, spread at ss
     - 1.999 to 2.091 ns, 0.092 ns
     - 2.015 to 2.143 ns, 0.128 ns
     - 1.630 to 1.762 ns, 0.132 ns
   * - Clock slew at tt
     - 113.2 ps
     - 133.4 ps
     - 133.1 ps
   * - Power at tt
     - 195.7 mW
     - 198.6 mW
     - 201.6 mW
   * - Overflow after repair at the route stage
     - 9,533 tracks
     - 7,013 tracks
     - 12,492 tracks
   * - Die
     - 6,017,370 um2
     - 6,032,910 um2
     - 6,032,910 um2

Sign-off's parasitics put the ``clk`` figures of run d 0.08 ns later at the top than the router's extraction did (4.091 against 4.014 ns), and the ``pclk`` spread 0.03 ns wider. The ``clk`` insertion and spread are better than in releases 1.2 and 1.3 and still miss their targets, and so does the ``pclk`` spread, now 4 ps over release 1.3's. The latest ``pclk`` arrival meets its target. The power of the clock tree rose from 33.1 to 36.1 mW, with 5,414 cells against release 1.3's 5,547; the cause was not traced.

The mutation check caught 30 of 30 mutants and 19 of 20 control mutants. Its survivor is numbered 102 in this draw and is the mutant that earlier draws numbered 101 (the ``ST_PREP`` match of ``pixel_write`` inverted), which ``make prove-mutant101`` proves equal from reset.

A dry run of ``.ci/run`` on a clean checkout of ``ea669c0``, with an empty HOME and the locked copy beside it, passed in 914 s.

After ``make signoff`` the release run in the same checkout ended with ``SIGNOFF PASS sarlat_favg: 30 passed`` (lock and record included). ``make views check-views test-check-views`` in that checkout passed: every port of the models within 9.3 ps of the flat block, the insertion within 1 ps, the delivered constraints within 3.5 ps of the project's. ``make test-check-views`` refused all 18 planted faults. The views were built once.

Not checked: the cause of the higher global-route overflow and of the higher power of the clock tree; the density rules, which sign-off's DRC does not run; a second build of the views.
