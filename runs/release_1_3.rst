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
