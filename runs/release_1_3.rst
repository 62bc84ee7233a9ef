Release 1.3: seven functional repairs in a new layout
=====================================================

Release 1.3 repairs seven cases in which release 1.2 did not do what the interface document says, and restores four items that release 1.2 had eased. Every change to the RTL, the constraints and the flow went into one new layout. This record gives the cause and the fix of each case, the test that shows it, and the layout runs.

Functional repairs
------------------

Each repair has a test of its own in the top-level bench, chained with ``+then=`` onto the run of the same subject so that the bench keeps its twelve runs. Every new test was run on the release 1.2 RTL, where it fails, and on the release 1.3 RTL, where it passes.

.. list-table::
   :header-rows: 1

   * - Case
     - Test
     - Release 1.2 (first message)
   * - A frame starts while the frame two before it still holds its raw buffer, and overwrites it
     - ``busy_overwrite``
     - ``raw write frame 2 pixel (0,0) is 5299, expected 81db``
   * - A frame that starts while three are undecided is dropped without a report
     - ``busy_dropped``
     - ``frame 4 LAST_FRAME 00100004 ... expected 00400004``
   * - A slow slave backs up the strip tokens and the block hangs
     - ``busy_slow_reads``
     - the assertion at the strip capture's token store fires at frame 5's mark
   * - STOP just after a frame mark lets RUNNING fall while the frame's bursts go on
     - ``stop_after_mark``
     - ``RUNNING fell with 0 of 128 raw write responses``
   * - A ``presetn`` stop in mid-frame leaves a raw burst that the next run writes at the old address
     - ``apb_stop_frame``
     - ``write burst ID 0 at 0a67dc00, in the raw buffers of a run stopped at cycle 28476``
   * - A ``presetn`` stop during a strip search loads the stale shift into the new run
     - ``apb_stop_search``
     - the new run's frame 0 declares SHIFT ``000000a0``, expected 0
   * - After ``presetn`` alone STATUS reads idle while the core still stops, and a START is lost
     - ``apb_stop_status``
     - ``first STATUS after presetn reads 00000000, expected 00000009``
   * - A registration cut by ``presetn`` is reported as registered
     - ``apb_stop_registration``
     - ``frame 2 LAST_FRAME 00830002 FRAME_COUNT 3, expected 00530002 2``
   * - A doubled frame mark with idle cycles between its samples loses the frame
     - ``double_mark``
     - ``frame 1 LAST_FRAME 00100001 ... expected 00810001``

Raw buffers. No unit kept a frame's resources until the frame was registered or skipped: the AXI master took the raw page from the frame number alone, the strip capture kept tokens for two frames, and the controller admitted a third undecided frame and silently refused a fourth. A cut frame takes a few hundred cycles and a slow slave is allowed, so all three happen. The controller now holds raw buffer ``n mod 2`` from the capture of frame ``n`` until the frame is skipped or its registration ends. A frame whose ``adc_frame`` finds its buffer held is busy: the dwell unit ignores its samples, the strip capture and the AXI master never see it, and the controller numbers it and skips it at once with reason 4, which was reserved. At most two captured frames are then unfinished, so the records and the token store cannot overflow, and the limit of three undecided frames is gone. Each record keeps its frame's number, which the decision, the registration command and the reference grant use.

Marks in flight. The dwell unit raises ``frame_start`` 18 cycles after it accepts a mark, and the controller judged a stop drained without it, so the frame was decided as a forced skip. The controller now leaves its stop states only when the dwell unit has no frame open and no mark on its way.

``presetn`` stops. The AXI master dropped only full raw slots at the stop request, and the dwell unit kept the frame open, so the slot being filled was issued at its old page when the next run began. At the stop request the dwell unit now ends the frame in progress, and the AXI master drops every raw slot and pixel that is not yet in an issued burst until the next frame starts; the frame still has its one raw report, with lost pixels. The peak unit loaded a declaration that belonged to a frame started before START into its frame shift; it now leaves every result alone for such a declaration. The registration unit ended a stopped registration with the same ``reg_done`` as a finished one; it now flags it, and the controller reports it as skipped with reason 5 and does not count it. The ``pclk`` half of the results crossing was cleared by ``presetn`` and refilled only by the next transfer; both halves are now reset by ``rst_n`` alone.

Doubled mark. The dwell unit ignored a second mark only in the cycle right after an accepted one. It now ignores marks up to the next valid sample.

The release 1.2 bench passes unchanged on the release 1.3 RTL. The controller's unit bench starts a frame only when its raw buffer is free, as the dwell unit does, and its case of a third frame behind a registration was rewritten for the buffer rule. The back-end unit bench has new stop cases that cut a raw frame, and the controller's unit bench a case that reads STATUS and the results from the first access after ``presetn``.

Eased items
-----------

met5. Release 1.2 filled met5 to the kit's density rules and obstructed met5 in its abstract everywhere but in bands along the straps, 93.8% of the die, so no chip net could cross the block. The last repair stage now fills met1 to met4 from the kit's rules less met5 (on the route stage the kit's rules had made 186,032 met5 fill shapes), the GDS stream fails on any met5 fill, and the abstract obstructs met5 only in a margin of met5's spacing (1.60 um) around each of the 84 straps, 12.2% of the die. The abstract check fails on an obstruction over a strap or outside every margin, and on a margin left open, and ``make test-check-views`` plants one fault of each kind.

Hold between the clocks in scan test. The shift constraints kept the functional false paths for hold between ``clk`` and ``pclk``, whose reason, clocks without a fixed phase, does not hold when the tester gives both clocks the same edges. In capture a ``pclk`` register launches about 2 ns before a ``clk`` register captures at ss on the release 1.2 layout, and up to about 3 ns on release 1.3's, whose ``clk`` insertion is later, so direct crossings would need that much added delay to be timed. The comment above the exceptions in the shift constraints still gives the release 1.2 figure of about 2 ns. The integration notes now require one clock per capture cycle, and that is the exceptions' written reason. The views step copies each exception's reason into the delivered constraints and fails on an exception without one.

Route-stage open items. CI's routing check matched an open item by its key alone, so any setup or hold miss passed. Each slack row of ``flow/route_stage.pending`` now gives the worst slack it allows, and the check fails on a miss beyond it, on a row without a bound, on an unknown key and on an item that was not measured. ``make test-check-route`` shows each refusal.

Planned size. The locked limits now read ``cells = 88000`` as the planned size, and the size check allows 1.5 times it.

Layout
------

Every stage ran again from the repaired RTL, which synthesizes to 82,871 cells and 17,596 registers (release 1.2: 82,734 and 17,504).

The first route stage, with release 1.2's settings on the first repaired RTL (commit ``e963761``, before the AXI master's and the results crossing's repairs), overflowed global routing by 24,906 tracks and left 1,715 violations after detailed routing, where release 1.2 had 9,533 and 0. The congestion map showed the south tier's reference channels and the macros beside them full. Global placement had put three of the four correlator rows in the south corridor, far from their hub in the middle band, and their nets ran up through those channels. Keeping release 1.2's outline (785 rows instead of the 786 that the target utilization gives for the new cells) on the whole repaired RTL made it worse, 33,509 tracks, so the outline was not the cause. The draws below were placed from the whole repaired RTL, and each route stage reads the open item's setup figure with the flow's extraction. The flow fixes the draw of global placement because the overflow swings with it, so other draws were placed and globally routed:

.. list-table::
   :header-rows: 1

   * - Draw
     - Overflow at placement (tracks)
     - Route stage: overflow after repair, violations, setup at ss
   * - 2 (release 1.2's)
     - not run
     - 24,906 and 1,715 on the first repaired RTL; 33,509 at release 1.2's outline; not timed
   * - 1
     - 7,237
     - 7,013, 0, -0.476 ns
   * - 3
     - 14,201
     - not run
   * - 4
     - 6,170
     - 8,139, 0, -1.20 ns
   * - 5
     - 13,063
     - not run
   * - 6
     - 7,709
     - 11,144, 0, -1.08 ns
   * - Release 1.2 netlist, draw 2
     - 6,878
     - 9,533, 0, -0.553 ns

Draw 1 was kept. Its last repair stage ended every pass from the second at -0.001 ns in the flow, and a ``make signoff`` run of commit ``3242c2d`` failed only the slack check, by -0.072 ns from ``m_axi_wready`` to ``u_axi.m_axi_wlast`` (1 of 36,240 endpoints); every other item and every own check passed. The write channel's beat logic stands about 700 um from the port, and the register of ``m_axi_wlast`` is clocked 0.61 ns before the port's reference latency:

.. code-block:: text

   5.0000    9.9598 v input external delay
   ...
   0.0001   13.4571 v u_axi.m_axi_wlast$_DFFE_PP0P_/D (sky130_fd_sc_hd__sdfrtp_4)
   0.0005   14.3454 ^ u_axi.m_axi_wlast$_DFFE_PP0P_/CLK (sky130_fd_sc_hd__sdfrtp_4)
  -0.6601   13.3853   library setup time
            -0.0718   slack (VIOLATED)

The repair stage now puts a clock buffer (clkbuf_2, 0.29 ns at ss) in front of the clock pin of the worst registers once its passes stop gaining, where the register's outputs and its data hold have room for the delay. On draw 1 it put six buffers on AXI write-channel registers in the third pass, the flow read +0.137 ns of setup and +0.064 ns of hold, and sign-off's slack, electrical and clocks checks, run alone on that layout, passed with setup +0.084 ns at ss and hold +0.065 ns at ff.

Sign-off
--------

``make signoff`` ran in a clean checkout of commit ``d9dccd3`` with an empty ``build/`` and the locked copy beside it. The route stage repeated draw 1's figures exactly, and the repair stage put the same six skew buffers. The command ended with ``SIGNOFF PASS sarlat_favg: 29 passed`` and every own check passed (cell list, floorplan and spare cells, four-state reset, scan shift through all 24 chains, equivalence with the RTL, ``make check-clocks`` with the three clock rows open, and the power groups):

.. code-block:: text

   PASS  slack        42 of 42 items passed, 304 s
   PASS  clocks       16 of 16 items passed, 769 s
   PASS  mutants      2 of 2 items passed, 1501 s
   PASS  lvs          10 of 10 items passed, 1542 s
   PASS  drc          3 of 3 items passed, 2470 s
   PASS  goals        5 of 5 items passed, 0 s
   figures: ... synth_cells=82857 die_area_um2=6.0329e+06 ... power_mw=198.6 period_ns=10 setup_slack_ns=0.084404 hold_slack_ns=0.065269
   SIGNOFF PASS sarlat_favg: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   clocks: ss_100C_1v60 clk midway 4.259 to 5.020 ns, spread 0.761 ns, slew at most 215.8 ps, over 17111 registers and SRAM clock pins
   clocks: ss_100C_1v60 pclk midway 2.015 to 2.143 ns, spread 0.128 ns, slew at most 143.9 ps, over 555 registers and SRAM clock pins
   signoff: the command and every own check passed

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2, ``5e07c35``
     - Release 1.3, ``d9dccd3``
   * - Setup at ss, hold at ff
     - +0.146, +0.061 ns
     - +0.084, +0.065 ns
   * - ``clk`` insertion, spread at ss
     - 3.663 to 4.209 ns, 0.546 ns
     - 4.259 to 5.020 ns, 0.761 ns
   * - ``pclk`` insertion, spread at ss
     - 1.999 to 2.091 ns, 0.092 ns
     - 2.015 to 2.143 ns, 0.128 ns
   * - Clock slew at tt
     - 113.2 ps
     - 133.4 ps
   * - Power at tt
     - 195.7 mW
     - 198.6 mW
   * - Overflow after repair at the route stage
     - 9,533 tracks
     - 7,013 tracks
   * - Die
     - 6,017,370 um2
     - 6,032,910 um2

The ``clk`` figures are later and wider than in release 1.2 with the same clock scheme. The rise came with the new placement draw and was not traced further; the three clock rows stay open.

The mutation check of that run left survivor 14, the fourth shift record's clock gate held open, which the controller's unit bench catches. The bench test ``late_raw_response`` was written for it afterwards: it holds the response to frame 3's last raw burst so that frame 4 declares while frame 3 waits in record slot 3, and it fails with the mutant applied to a copy of the RTL. ``signoff run signoff/sarlat_favg.toml --only lock,design,bench,coverage,mutants`` on the RTL with that test caught 30 of 30 mutants and 19 of 20 control mutants; the survivor is 101, which ``make prove-mutant101`` proves equal from reset.

A dry run of ``.ci/run`` on a clean checkout of ``d9dccd3``, with an empty HOME and the locked copy beside it, passed in 733 s; its routing check read the route stage's setup miss of -0.476 ns as open within its bound of -0.50 ns.

After ``make signoff`` the release run in the same checkout ended with ``SIGNOFF PASS sarlat_favg: 30 passed`` (lock and record included). ``make views check-views test-check-views`` in that checkout passed, every port of the models within 10.2 ps of the flat block, and refused 18 of 18 planted faults; the views were built once.

Not checked: the cause of the later ``clk`` insertion; the density rules, which sign-off's DRC does not run; a second build of the views.
