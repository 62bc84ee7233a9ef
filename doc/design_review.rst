Sarlat-FAVG design review
=========================

The plan was reviewed from the requirements and the plan alone, by working concrete cases through it. Each row gives the failing case, its severity, the fix now in the specification or the interface document, and the test or run that covers it. A second review of the plan added rows R2-1 to R2-5. The review of the release 1.1 plan (minimum valid strips as a functional ECO) added rows ECO-1 to ECO-5, and a later reading of the interface against that change added rows ECO-R1 onward. The review of the release 1.2 plan (clock distribution, clock gating and spare cells) added rows R12-1 to R12-5. The "Covered by" column names the bench run or flow step that exercises the case; where that run has not yet passed on the RTL, the status column says so.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 18 8

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - DR-1
     - A 512-pixel line read, added and written back in one accumulator macro while the other is refilled needs every port of both macros at 100%, so a line takes 768 cycles (1.5 cycles per pixel). The source buffer had the same limit.
     - high
     - The old accumulator line streams from DRAM through a FIFO and is added as it arrives. Words alternate between the two macros of a pair, so a beat is one cycle on each port. Write bursts are complete before their address.
     - bench run ``workload`` (``registration_cycles_per_pixel`` on 512-pixel lines)
     - passes, 1.029 cycles per pixel
   * - DR-2
     - The fourth strip of a 512-line frame, tracked 9 lines down, needs line 512, which never comes; the merge waited for four results and the block stopped for good. An early frame mark, an edge strip, edge peaks and busy buffers did the same.
     - high
     - A strip becomes invalid on an edge peak, a window outside the frame, an early frame end or no free buffer. The frame shift is declared after the fourth strip finishes or is invalid; with no valid strip the previous shift is kept.
     - bench run ``drift``
     - passes
   * - DR-3
     - At three rows, two strips near the frame end, searched one after the other, finish about 20,500 cycles after the last pixel. The first latency figure left eight lines of slack and would have passed.
     - medium
     - The interface document gives a placement rule for the strip spacing as a formula and a table. The figure is measured with the last strip ending on the frame's last line at the closest allowed spacing.
     - bench runs ``workload`` (``shift_latency_cycles``) and ``drift`` (closest spacing at 512-cycle lines)
     - passes, 9,183 cycles
   * - DR-4
     - ``presetn`` pulsed alone clears two flops of the ``clk`` half of the results crossing on different edges, and results and ``irq`` stop until the next ``rst_n``. With ``rst_n`` alone the APB slave accepted writes the core could not take.
     - high
     - Each reset is synchronised into both clocks; each crossing half is reset from its own clock's synchronised OR of both resets; core-side registers answer with ``apb_pslverr`` while the core is in reset; each reset lasts at least 100 ns.
     - bench run ``resets``
     - passes
   * - DR-5
     - ``rst_n`` after 5 of 16 W beats with reads outstanding: the slave takes the next burst's beats as the rest of the old one.
     - medium
     - ``rst_n`` is ARESETn of the AXI interface, and the integration notes require the slave to be reset with it.
     - bench run ``midburst``
     - passes
   * - DR-6
     - With only scan ports timed in shift mode, about 650 functional ports have no delay, and the constrained check fails.
     - medium
     - The shift constraints keep every functional port's delays in ns and add the scan ports.
     - ``signoff run --early`` in both modes, and sign-off's slack check on the routed layout in both modes
     - passes; shift mode meets every check on the routed layout from r34 on
   * - DR-7
     - W stalled 300 cycles while R flows: the fill overwrote about 400 unsaved sums.
     - medium
     - Line ``y`` goes into the half that line ``y - 2`` used, and the adder stalls on a word not yet written back.
     - bench run ``wstall``
     - passes
   * - DR-8
     - Dual-port macros in the outer column had their read port against the die edge, 158 to 545 um from the capture registers, and 17 of 32 bits broke the pin's capacitance limit.
     - high
     - Every port-1 side of a dual-port macro faces a channel. In the tier floorplan the dual-port macros stand in the north tier, each long side on a channel, and every SRAM output that is read is buffered right outside the halo.
     - floorplan check in CI (every used port side faces at least 60 um of core), sign-off's electrical check on the routed layout
     - floorplan check passes on r46, the release layout
   * - DR-9
     - Three rotated macros leave 151 um of gaps in a 2,200 um wall, and about 444 nets must pass the west wall's inner column.
     - high
     - Gaps are sized from a track count, the corridor is at least 120 um tall, and refresh data and reference reads use one shared bus per wall, which leaves 110 signal nets between each wall's reference macros and the center instead of 300.
     - global route of the placed design and after the clock tree, run records "Buffers in the wall channels", "Clock tree and routing" and "Floorplan at the 56% outline"
     - open: the walls were replaced by north and south tiers at the 56% outline (nothing now passes a macro column), with channels sized from the nets that leave them; 6,979 tracks of overflow after repair on r45 and on the release layout r46, in the slots between the rows; detailed routing ends with 0 violations
   * - DR-10
     - With empty halos and gaps counted as free, the center was 77% full and the top band 120%.
     - medium
     - Utilization counts only placeable area, and each region's density is reported at first placement (at most 70%).
     - floorplan check in CI
     - passes on r45 and r46: utilization 56.3% at first placement, stage regions 30% and 33%; the check fails outside 56% plus or minus 2 points
   * - DR-11
     - The SRAM read budget was taken as 4.2 ns, but the typical view, a 10% derate, the flop's setup at ss and the uncertainty leave about 3.6 ns.
     - medium
     - The plan uses 3.6 ns and marks it as an estimate from the typical view.
     - sign-off's slack check on the routed layout at ss, which times the macro paths from the typical view with a 10% derate
     - passes on r34 and r38: the SRAM read paths meet setup; sign-off marks them as estimates
   * - R2-1
     - Raw unsigned products make the peak follow brightness: a gradient of 0.25 codes per pixel moves the peak towards the search edge, and 0.02 moves the fit by 0.2 pixel. Random-noise images hide it.
     - high
     - The strip's mean is subtracted before the broadcast and the products are signed, which cancels a constant or linear gradient in the reference. The sums still fit 27 bits.
     - bench run ``corners`` (gradient image, zero drift)
     - fixed, test passes
   * - R2-2
     - ``presetn`` alone during registration reset a configuration that the core read directly, and the next burst used a reset base address.
     - high
     - The core's copy of the configuration is reset by ``rst_n`` alone. ``presetn`` reaches the core as a stop request: no new burst, issued bursts completed, frame skipped, then idle.
     - bench run ``resets`` (``presetn`` during registration)
     - fixed, test passes
   * - R2-3
     - A frame aborted after 300 of 512 lines was registered, adding 212 stale lines into the accumulator and the references.
     - high
     - An incomplete frame, or one that lost raw pixels or had a raw write error, is never registered; a status bit and the skip reason report it.
     - bench run ``corners`` (frame aborted after 300 of 512 lines)
     - fixed, test passes
   * - R2-4
     - Clamped windows put two strips on line 0 22 and 11 lines from their true position, outside the search; their peaks were false but valid, and the clamp contradicted the invalid-window rule.
     - medium
     - The clamp is gone. A strip whose tracked window leaves the frame is invalid and takes no buffer.
     - bench run ``corners`` (large negative offset)
     - fixed, test passes
   * - R2-5
     - A burst-deep accumulator FIFO adds the whole read latency to every burst: at 30 cycles, 1.94 cycles per pixel. Reads issued without room could block R and deadlock.
     - medium
     - The FIFO holds 32 beats, one burst plus the beats used during 28 cycles of latency, and room is reserved before each read. The latency is stated in the interface document and used by the bench.
     - bench runs ``workload`` (20-cycle latency) and ``corners`` (60 cycles)
     - fixed, test passes
   * - R3-1
     - Mutant 101 of the sign-off mutation check (the clear of the registration's pixel write pointer moved from ``ST_PREP`` to the states before it) survives every bench run.
     - low
     - None needed: the mutant is equivalent. Both designs enter ``ST_RUN`` with the queue pointers at 0, and a queue row is read only after the current frame wrote it.
     - ``make prove-mutant101``: the equivalence checker proves the mutant equal to the RTL from reset; ``make test-prove-mutant101`` shows the proof rejecting an observable mutant
     - equivalent, proved
   * - R3-2
     - The sign-off RTL check paired the registration unit's unpacked-array flops by the wrong index on r37, and the configuration listed ``u_register.*`` as retimed, which it is not.
     - medium
     - The arrays are declared zero-based or packed. The entry is removed.
     - sign-off's RTL check; the equivalence checker on the netlists before and after the change
     - fixed: the RTL check passes, the netlists are proved equal
   * - R3-3
     - The timing models' insertion delay of ``clk`` differed from the measured one by up to 71 ps at ss and 30 ps at tt on r42, against a bound of 20 ps. The measurement took the registers only, while the model counts every pin that starts a clock-to-output arc, the SRAMs' clock pins among them.
     - medium
     - The measurement counts the SRAMs' clock pins as well, and fails if it finds fewer than two on each SRAM.
     - ``make check-views`` at both modes and every corner
     - fixed: model and measurement agree within 2 ps on r46
   * - ECO-1
     - The configuration word is packed with ``dwell`` in its least significant bits. A MIN_STRIPS member declared beside ``strip_en`` moves ``strip_x`` and ``strip_y`` up by three bits in the register, held and core copies, so about 250 flops of the routed release 1.0 netlist change name. Cones matched by register name then either copy all of them, near the 500-cell budget of the ECO, or pair a MIN_STRIPS cone with a flop that the capture unit reads as ``strip_x[0]``.
     - high
     - MIN_STRIPS is the most significant member of the configuration word, so no existing bit moves.
     - sign-off's [frozen] check and the goal on cells added, in the release 1.1 run; equivalence of the ECO netlist with the patched RTL
     - passed on r47: 312 cells added, 0 moved, proved equal
   * - ECO-2
     - The held copy of MIN_STRIPS runs on ``pclk`` but is placed beside its ``clk`` load. Stitched into the nearest chain, a ``clk`` chain, its output reaches the next ``clk`` flop about 1.4 ns before that flop's edge at ff in shift mode, and the chain drops a bit on each shift. Hung on the nearest clock leaf, a core flop could land behind the peak unit's clock gate.
     - high
     - Each new flop goes on a leaf of its own clock, ungated for configuration flops, and into a chain of its own clock and edge. The chain table is rewritten.
     - scan shift simulation through every chain of the ECO netlist; the floorplan and scan check, which rejects a chain of mixed clocks; equivalence
     - passed on r47, 24 chains
   * - ECO-3
     - MIN_STRIPS 2 with a steady drift of 0.9 pixel. A frame with a single false strip peak 7.9 pixels off is skipped, but its declared shift moves the next frame's windows by 8 pixels. Every later strip then peaks on the search edge, no strip is valid, and every later frame is skipped until START.
     - medium
     - A frame with fewer valid strips than MIN_STRIPS counts as a frame with no valid strip for the frame shift. SHIFT keeps its previous value, and STRIP_SHIFT still reports the measured strips.
     - bench run ``strip_rules``, min_strips part (frame 3 with one strip peak 5 pixels off is skipped with reason 7, and frame 4 registers with the shift of frame 2)
     - passes
   * - ECO-4
     - Frame 0 is cut short (reason 1). Frame 1 carries strips, all answered as having no reference, and is decided with REF_LOADED at 0. A rule that skips every frame that carries strips at MIN_STRIPS 5 to 7 would skip it, REF_LOADED would never be set, and the run would register nothing.
     - medium
     - The exception is stated once, as a frame decided while REF_LOADED is 0. Values 5 to 7 skip every frame decided after the reference is loaded.
     - bench run ``strip_rules``, min_strips part (frame 0 cut short at MIN_STRIPS 2 and 7, frame 1 registered with strip bits 0000); controller unit bench
     - passes
   * - ECO-5
     - An incomplete frame usually also has too few valid strips. A reason 7 tested ahead of the incomplete, lost-pixel or write-error terms passes every run that tests precedence against STOP and FULL only, and FULL needs 65,535 frames, more than a top-level run can take.
     - medium
     - The bench cuts a frame, loses raw pixels of another and gives a third a raw write error at MIN_STRIPS 5, and expects reasons 1, 2 and 3. FULL against reason 7 is tested in the controller's unit bench.
     - bench run ``strip_rules``, min_strips part (MIN_STRIPS 5); controller unit bench (FULL comes before too few valid strips)
     - passes
   * - ECO-R1
     - Reason 7 and the rule that a strip without reference is invalid both depend on REF_LOADED at a frame's decision, but the interface said neither when REF_LOADED is set nor when a frame is decided. With frame 0 cut short at MIN_STRIPS 2, a testbench that reads "no earlier frame has been registered" as "no registration has finished" expects REF_LOADED 0 while frame 1 registers, and reads 1.
     - low
     - The interface now states that frames are decided in order, by the start of their registration or by their skip, never while an earlier frame is registering. REF_LOADED is set together with REGISTERING when the first frame of a run starts registration and stays set until START or a core reset, so at a decision it is 1 exactly when an earlier frame of the run was registered.
     - controller unit bench (MIN_STRIPS 7 with frame 0 cut short, STATUS after frame 1 registers); strip_rules run, min_strips part (MIN_STRIPS 2 and 7 with frame 0 cut short)
     - fixed in text; no bench reads STATUS while the first registration runs
   * - ECO-R2
     - Frame 0 cut short, frame 1 loads the reference. The specification's registration arithmetic wrote only "the first frame of a run" as ``A(x, y) = g`` with a zero shift, which reads as frame 0 and leaves frame 1 to be added with its declared shift.
     - low
     - The specification now reads "the first frame registered in a run", as the interface does.
     - strip_rules run, min_strips part (MIN_STRIPS 2 and 7 with frame 0 cut short); controller unit bench (frame 1 starts registration as the first frame)
     - fixed in text
   * - ECO-R3
     - Software written for release 1.0 that writes 0xFFFF_FFFF or 0xFF to STRIP_ENABLE to enable every strip was legal, because the unused bits were ignored. In release 1.1 that write sets MIN_STRIPS to 7, and every frame after the first registered one is skipped with reason 7. The interface said only that MIN_STRIPS 0 gives the behaviour of release 1.0.
     - medium
     - The interface now states that software written for release 1.0 must write 0 to STRIP_ENABLE bits [6:4], because a write of all ones sets MIN_STRIPS to 7.
     - strip_rules run, min_strips part (STRIP_ENABLE written with all ones reads 0x7F)
     - fixed in text
   * - R12-1
     - With the leaf trees built under the tap nets, the tree builder builds each listed net on its own. A register behind a new clock gate on the same tap as a free register gets the gate, about 0.33 ns at ss driving one clkbuf_16, and a first level of its own, 0.26 to 0.41 ns, so it arrives 0.59 to 0.74 ns late against a spread target of 0.30 ns. Two tap trees of different density can differ by a level.
     - high
     - Each clock gate hangs directly on a tap. After the leaf trees, every tap net and gated net is measured, and the early ones are padded until all agree within 0.2 ns, before routing. In the third attempt each gate is cloned at every tap site where its registers stand and hangs on the trunk beside the taps, and the pads on the extracted wires aim at the latest net without a pad.
     - the insertion check's spread of ``clk`` at ss_100C_1v60 in ``make signoff``; hold at ff in both modes in sign-off's slack check
     - open after three attempts: the spread of ``clk`` is 0.546 ns on sign-off's parasitics in ``make signoff`` at commit ``5e07c35`` (best 0.413 ns at ``db047d8``, whose layout failed sign-off); hold is met in both modes (+0.061 ns at ff); listed as ``clk_spread`` in ``signoff/pending``
   * - R12-2
     - The SRAM's power view charges 13.8 pJ on every edge of ``clk0`` and ``clk1``, selected or not, so 77.3 mW of the 280.4 mW of r47 is clock-pin power of 28 pins. The register groups first named as candidates are mostly behind gates already, and gating them saves about 4 mW, which leaves about 276 mW against a goal of 260 mW.
     - high
     - ``clk1`` is tied low on the ten macros that never use port 1 (27.6 mW). ``clk0`` is gated by the port's select where the SRAM paths still meet at both corners. The goal is 245 mW, which needs the register gating, the shorter tree and some ``clk0`` gating too.
     - sign-off's power check against the goal on ``power_mw`` in the configuration; the power breakdown by group in the run record
     - met: 195.71 mW against the goal of 245 mW in ``make signoff`` at commit ``5e07c35``; the breakdown by group is in the run record
   * - R12-3
     - The held configuration copy runs on ``pclk`` (156 of its 555 sinks). A clock gate in front of it adds about 0.33 ns on a stock tree that balances gated branches coarsely, against a ``pclk`` spread target of 0.115 ns, to save 0.4 mW.
     - medium
     - ``pclk`` registers stay ungated.
     - the insertion check's ``pclk`` figures in ``make signoff``
     - open after three attempts: ``pclk`` reaches 1.999 to 2.091 ns with a spread of 0.092 ns at ss in ``make signoff`` at commit ``5e07c35``, 17 ps later than r47; listed as ``pclk_insertion`` in ``signoff/pending``
   * - R12-4
     - Coverage shows that a new gate's enable toggles, not that it is high in every cycle in which a register of its group loads. A state that the top-level bench cannot reach, such as FULL after 65,535 frames, could hide a missed load.
     - medium
     - The equivalence checker proves the release 1.2 netlist equal to the release 1.1 RTL, with clock gates taken as enables. Where it cannot, the gap is listed.
     - ``make equiv-1.1``, beside the locked bench at RTL and gate level
     - passes on the synthesized netlist and on the routed netlist in ``make signoff`` at commit ``5e07c35`` (110 s), with the gates' clones folded into their gates; the locked bench, the gate-level runs (24 of 24) and coverage passed in that sign-off run
   * - R12-5
     - The middle row's macros block met1 to met4 across most of the middle band, and both slots beside the row were over capacity in r46 (1,817 tracks in the lower slot and 591 in the upper). A met3 trunk at double width and spacing takes three tracks, about 800 tracks of demand over 400 gcells, and the router moves pre-drawn clock wires anyway.
     - medium
     - The ``clk`` pin and the trunk use the upper slot, whose tracks are reserved before global routing, and the router routes the trunk nets under a non-default rule of double width and spacing on met3 and met4. The overflow per band is compared with r46.
     - the global-route overflow by band in the run record of release 1.2 and the run table
     - open: the trunk's tracks are not reserved before global routing; the third attempt overflows by 9,533 tracks after repair, twice r46's in the two slots; detailed routing, DRC and sign-off's routing check pass at commit ``5e07c35``
