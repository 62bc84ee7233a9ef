Sarlat-FAVG specification
=========================

Sarlat-FAVG is the drift-corrected frame averager of the SEM acquisition ASIC. It is one flat block, ``sarlat_favg``, on sky130hd at 100 MHz, with fourteen ``sky130_sram_2kbyte_1rw1r_32x512_8`` macros, built only from the approved cell list. The ports, registers and behaviour seen from outside are in the interface document. This page gives the arithmetic, the units and their connections, the memories, clocking and resets, the floorplan and the budgets.

Arithmetic
----------

All divisions below are floor divisions (rounded towards minus infinity), also for negative numerators. ``>>>`` is an arithmetic shift.

Dwell average
^^^^^^^^^^^^^

With ``D`` samples ``a[i]`` of a pixel and ``S = sum(a[i])`` (22 bits), the pixel is the round-half-up average

``p = floor((2 * S + D) / (2 * D))``, a 16-bit value.

Strip capture
^^^^^^^^^^^^^

Strip pixel ``s[i][j]`` (``i`` 0 to 15, ``j`` 0 to 111) is ``p(X + j, Y + i) >> 8``, the top 8 bits of the frame pixel at the window origin (``X``, ``Y``). The strip mean is

``m = floor((sum(s) + 896) / 1792)``,

and the correlator uses the signed pixels ``q[i][j] = s[i][j] - m`` (-255 to 255). Subtracting the mean makes a constant brightness add the same amount to every lag, and leaves of a linear gradient ``g`` only ``g * lag * sum(q)``, with ``sum(q)`` within plus or minus 896.

Lag sums
^^^^^^^^

Reference strip ``R[l][c]`` (``l`` 0 to 31, ``c`` 0 to 127) holds the 8-bit average at (``x0 - 8 + c``, ``y0 - 8 + l``). For lags ``lx`` and ``ly`` from -8 to 8,

``C(lx, ly) = sum over i, j of q[i][j] * R[8 + i - ly][8 + j - lx]``.

The magnitude of ``C`` stays below 2^26 (at most 896 * 255 * 255 when half the pixels are 0 and half 255), so every lane holds a 27-bit two's complement sum.

Peak fit
^^^^^^^^

The integer peak (``Lx``, ``Ly``) is the first maximum of ``C`` in raster order (``ly`` from -8 to 8, and ``lx`` from -8 to 8 within each ``ly``), so a later equal value does not replace it. A peak with ``Lx`` or ``Ly`` equal to -8 or 8 makes the strip invalid. Otherwise, in each axis, with ``Cm`` and ``Cp`` the sums one lag below and above the peak along that axis and ``C0`` the peak,

``a = Cp - Cm``, ``b = 2 * C0 - Cm - Cp``,

``f = floor((16 * a + b) / (2 * b))`` clamped to -8 to 8, or ``f = 0`` when ``b`` is 0.

The strip shift in 1/16 pixel is ``16 * (P + L) + f`` in each axis, where ``P`` is the frame's predicted offset.

Merge
^^^^^

In each axis the frame shift is the median of the valid strips' shifts: the middle value of three, the value of one, and ``floor((u + v) / 2)`` of the two middle values of two or four. It saturates to the range -1024 to 1024 (64 pixels), held in 12 bits. With no valid strip, or with fewer valid strips than MIN_STRIPS (STRIP_ENABLE bits 6:4), the previous frame shift is kept. The predicted offset of a later frame is ``P = S >>> 4``.

Registration
^^^^^^^^^^^^

For a frame shift (``Sx``, ``Sy``) let ``ix = x + (Sx >>> 4)``, ``fx = Sx & 15``, and the same in ``y``. The source pixel ``v(u, w)`` is the raw frame pixel at (``clamp(u, 0, WIDTH - 1)``, ``clamp(w, 0, HEIGHT - 1)``). The interpolated pixel is

``g = ((16 - fx) * (16 - fy) * v(ix, iy) + fx * (16 - fy) * v(ix + 1, iy) + (16 - fx) * fy * v(ix, iy + 1) + fx * fy * v(ix + 1, iy + 1) + 128) >> 8``.

The first frame registered in a run is written as ``A(x, y) = g`` with a zero shift, which is the raw pixel. Every later registered frame adds ``A(x, y) = A(x, y) + g`` modulo 2^32.

Reference refresh
^^^^^^^^^^^^^^^^^

After the frame is added, ``N`` frames are in the accumulator (``N`` counts this one). Each pixel that lies in an enabled strip's reference is refreshed with

``r = min(255, floor(A(x, y) / (256 * N)))``.

Units
-----

All units run on ``clk`` except ``favg_regs``, which has a half on each clock. The top, ``sarlat_favg``, holds the units, the fourteen memory wrappers, the two reference wall buses (``u_ref_wall_west`` and ``u_ref_wall_east``, instances of ``favg_ref_wall``) and the reset synchronisers, and nothing else.

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
     - Macros
     - Planned cells
   * - ``favg_dwell``
     - Dwell average, pixel and line count, frame completeness
     - none
     - 2,500
   * - ``favg_strip_capture``
     - Strip windows, strip buffer writes, strip mean, strip tokens
     - ``u_strip0``, ``u_strip1`` (written)
     - 1,500
   * - ``favg_corr``
     - ``CORR_ROWS`` rows of 17 lanes, reference read hub and refresh arbiter, pass sequencer, readout
     - ``u_ref0`` to ``u_ref7``, ``u_strip*`` (read)
     - 4 x 10,000
   * - ``favg_peak``
     - Integer peak, parabolic fit, median merge, frame shift
     - none
     - 6,000
   * - ``favg_register``
     - Frame read-back, bilinear interpolation, accumulate, reference refresh
     - ``u_src*`` (read), ``u_acc*`` (written)
     - 9,000
   * - ``favg_axi``
     - AXI4 master, raw write buffer, accumulator read FIFO, write-back, source fill
     - ``u_src*`` (written), ``u_acc*`` (read)
     - 6,000
   * - ``favg_ctrl``
     - Run state, frame numbering, registration decision, reference readiness, status events
     - none
     - 800
   * - ``favg_regs``
     - APB4 register file, command and status crossings, interrupt
     - none
     - 3,000
   * - ``favg_aux_pipe``
     - 128-bit pass-through, two register stages
     - none
     - 300

``CORR_ROWS`` is the sizing parameter (3 to 7). It is set to 4, which comes nearest the planned 88,000 cells: the first synthesis gave 84,982 cells at four rows and 95,479 at five (see the synthesis run record). A strip's search takes ``ceil(17 / CORR_ROWS)`` passes of 1,792 cycles, five at four rows.

Wrappers
^^^^^^^^

``favg_sram_512x32`` registers address, controls and write data on the way in and read data on the way out. A read presented in cycle ``t`` gives its data in cycle ``t + 3`` only. The capture register has no enable, so that nothing but that register sits on the macro's output. A write in cycle ``t`` is seen by a read of either port presented in cycle ``t + 1`` or later. A write on port 0 and a read on port 1 of one address in the same cycle are never issued.

.. code-block:: systemverilog

   module favg_sram_512x32 #(
     parameter bit PORT1_USED = 1'b1,
     parameter bit CLK0_GATED = 1'b0
   ) (
     input  logic        clk,
     input  logic        rst_n,
     input  logic        scan_en,
     input  logic        p0_cs,
     input  logic        p0_we,
     input  logic [3:0]  p0_wmask,
     input  logic [8:0]  p0_addr,
     input  logic [31:0] p0_wdata,
     output logic [31:0] p0_rdata,
     input  logic        p1_cs,
     input  logic [8:0]  p1_addr,
     output logic [31:0] p1_rdata
   );

The macro inside is ``u_macro``. The macro's power view charges every edge of ``clk0`` and ``clk1``, selected or not, so the wrapper stops the edges that do nothing. With ``PORT1_USED`` at 0 the wrapper holds ``clk1`` low and ``csb1`` high, has no port 1 registers and reads 0 on ``p1_rdata``. The ten single-port instances (``u_strip0``, ``u_strip1`` and ``u_ref0`` to ``u_ref7``) are built so. With ``CLK0_GATED`` at 1, ``clk0`` comes from a clock gate (``g_clk0_gate.u_gate``) whose enable is the registered select of port 0. That select is settled a whole cycle before the edge at which the macro samples it, and the macro ignores an edge with ``csb0`` high and keeps ``dout0``, so the function is unchanged. All fourteen instances gate ``clk0``, since every macro is deselected in 88% to 98% of the cycles of the sign-off workload.

.. list-table::
   :header-rows: 1

   * - Instances
     - Port 1
     - ``clk0`` gated
     - ``csb0`` high on the workload
     - Saving (mW)
   * - ``u_ref0`` to ``u_ref7``
     - held off
     - yes
     - 97.9%
     - 22.1 and 21.6
   * - ``u_strip0``, ``u_strip1``
     - held off
     - yes
     - 97.7%
     - 5.5 and 5.4
   * - ``u_src0``, ``u_src1``
     - used
     - yes
     - 94.7%
     - 5.2
   * - ``u_acc0``, ``u_acc1``
     - used
     - yes
     - 88.5%
     - 4.9

Each figure pair gives the saving of the held port and of the gated ``clk0``, at 2.76 mW for each clock pin (13.8 pJ on each of two edges at 100 MHz) from the power check of release 1.1.

``favg_clock_gate`` (``clk``, ``enable``, ``scan_en``, ``gclk``) is one ``sky130_fd_sc_hd__sdlclkp_2`` with ``scan_en`` on its test enable. ``favg_sync`` (``clk``, ``rst_n``, ``d``, ``q``) is a two-flop synchroniser reset to 0. ``favg_reset_sync`` (``clk``, ``rst_in_n``, ``test_mode``, ``rst_out_n``) is a ``favg_sync`` with ``d`` tied high, whose output is replaced by ``rst_in_n`` when ``test_mode`` is 1.

Connections
^^^^^^^^^^^

The signals between units are listed by producer. Pulses are one cycle. A ``valid``/``ready`` pair transfers when both are high.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signals
     - Meaning
   * - ``favg_ctrl``
     - dwell
     - ``accept_frames``
     - An ``adc_frame`` may start a frame
   * - ``favg_ctrl``
     - dwell
     - ``buffer_held[1:0]``
     - Raw buffer ``b`` belongs to a captured frame that is not yet registered or skipped
   * - ``favg_dwell``
     - ctrl
     - ``mark_capture``, ``mark_parity``
     - Pulse when an ``adc_frame`` is accepted for a frame that is not busy, with the parity of its number
   * - ``favg_dwell``
     - ctrl
     - ``dwell_idle``
     - No frame is open and no frame mark is on its way to the other units
   * - ``favg_dwell``
     - capture, axi, ctrl
     - ``pix_valid``, ``pix_data[15:0]``, ``pix_x[8:0]``, ``pix_y[8:0]``
     - One pixel, in raster order
   * - ``favg_dwell``
     - capture, axi, ctrl
     - ``frame_start``, ``frame_end``, ``frame_complete``
     - Pulses. ``frame_start`` comes before the frame's first pixel, ``frame_end`` after its last pixel and before the next ``frame_start``, with ``frame_complete`` high if the frame was complete. Capture and axi see ``frame_start`` only for frames that are not busy
   * - ``favg_dwell``
     - ctrl
     - ``frame_busy``
     - High with the ``frame_start`` of a busy frame, which has no pixels and no ``frame_end``
   * - ``favg_ctrl``
     - capture, axi, register
     - ``frame_num[15:0]``, ``carry_strips``
     - Number of the frame of the last ``frame_start``, busy frames included, valid from the cycle after it. ``carry_strips`` is 0 for frame 0
   * - ``favg_strip_capture``
     - corr
     - ``tok_valid``, ``tok_ready``, ``tok_strip[1:0]``, ``tok_ok``, ``tok_buf``, ``tok_mean[7:0]``, ``tok_px[9:0]``, ``tok_py[9:0]``, ``tok_frame[15:0]``, ``tok_last``
     - One token for each strip of every frame, in strip order (all four invalid for a frame without strips). ``tok_ok`` 1: captured in buffer ``tok_buf``. ``tok_last`` marks strip 3
   * - ``favg_corr``
     - capture
     - ``buf_release[1:0]``
     - Pulse: the search using that buffer has ended
   * - ``favg_corr``
     - ctrl
     - ``ref_req``, ``ref_req_frame[15:0]``, ``ref_req_strip[1:0]``
     - The correlator waits to search a strip
   * - ``favg_ctrl``
     - corr
     - ``ref_grant``, ``ref_absent``
     - The reference of that strip holds the last registered frame, or there is no reference (the strip becomes invalid)
   * - ``favg_register``
     - corr
     - ``rf_valid``, ``rf_ready``, ``rf_macro[2:0]``, ``rf_addr[8:0]``, ``rf_data[31:0]``
     - Reference refresh write of one word
   * - ``favg_corr``
     - peak
     - ``pk_sum_valid``, ``pk_sum[26:0]``
     - The 289 lag sums of a searched strip, in raster order
   * - ``favg_corr``
     - peak
     - ``pk_tok_valid``, ``pk_tok_strip[1:0]``, ``pk_tok_ok``, ``pk_tok_px[9:0]``, ``pk_tok_py[9:0]``, ``pk_tok_last``
     - Pulse after a strip's sums (or alone for an invalid strip). ``pk_tok_ok`` 1 if sums were sent
   * - ``favg_peak``
     - capture, ctrl
     - ``shift_valid``, ``shift_x[11:0]``, ``shift_y[11:0]``, ``strip_valid[3:0]``, ``strip_shift[95:0]``, ``offset_x[9:0]``, ``offset_y[9:0]``, ``no_valid``
     - ``shift_valid`` pulses when a frame shift is declared. ``shift_x`` and ``shift_y`` hold the latest one. ``strip_shift`` holds x then y (12 bits each) for strips 0 to 3, strip 0 lowest
   * - ``favg_ctrl``
     - peak
     - ``run_start``
     - Pulse at START: clears the frame shift to 0
   * - ``favg_ctrl``
     - peak
     - ``shift_stale``
     - The next declaration belongs to a frame started before START: it changes no result
   * - ``favg_axi``
     - ctrl
     - ``raw_done``, ``raw_lost``, ``raw_error``
     - Pulse when every raw burst of the oldest unfinished frame has its response, with that frame's flags
   * - ``favg_axi``
     - ctrl
     - ``raw_overflow``, ``axi_error``
     - Event pulses
   * - ``favg_axi``
     - ctrl
     - ``axi_idle``
     - No burst is outstanding or waiting to be issued
   * - ``favg_ctrl``
     - axi, register, dwell
     - ``stop_bursts``
     - Issue no new burst, end the frame in progress and drop its raw pixels that are not yet in an issued burst
   * - ``favg_ctrl``
     - register
     - ``reg_start``, ``reg_frame[15:0]``, ``reg_first``, ``reg_count[15:0]``, ``reg_shift_x[11:0]``, ``reg_shift_y[11:0]``
     - Start registration of a frame, with ``N`` in ``reg_count``
   * - ``favg_register``
     - ctrl
     - ``reg_busy``, ``reg_done``, ``ref_done[3:0]``
     - ``ref_done[k]`` is set once the running registration has refreshed strip ``k`` (or strip ``k`` is not refreshed), and cleared at ``reg_start``
   * - ``favg_register``
     - ctrl
     - ``reg_cut``
     - With ``reg_done``: the registration was stopped before every accumulator line had its response
   * - ``favg_regs``
     - ctrl, and the configuration to every unit
     - ``cmd_start``, ``cmd_stop``, ``cfg_dwell[6:0]``, ``cfg_width[9:0]``, ``cfg_height[9:0]``, ``cfg_raw_base[19:0]``, ``cfg_acc_base[19:0]``, ``cfg_strip_en[3:0]``, ``cfg_min_strips[2:0]``, ``cfg_strip_x[39:0]``, ``cfg_strip_y[39:0]``
     - Configuration taken at START, stable for the run; ``cfg_strip_x`` holds ``x0`` of strip 0 in bits 9:0
   * - top
     - ctrl
     - ``stop_req``
     - ``presetn`` synchronised into ``clk``, high while the APB side is in reset
   * - ``favg_ctrl``
     - regs
     - ``ev_valid``, ``ev_bits[5:0]``, status and results
     - Events in IRQ_STATUS order, and the values of STATUS, SHIFT, FRAME_COUNT, LAST_FRAME, OFFSET and STRIP_SHIFT

Memories
--------

.. list-table::
   :header-rows: 1

   * - Macros
     - Content
     - Word of pixel
   * - ``u_strip0``, ``u_strip1``
     - One captured strip each, 448 words
     - ``s[i][j]`` in word ``i * 28 + j / 4``, byte ``j mod 4``
   * - ``u_ref0`` to ``u_ref7``
     - Four reference strips
     - ``R[l][c]`` of strip ``k`` in macro ``l mod 8``, word ``k * 128 + (l / 8) * 32 + c / 4``, byte ``c mod 4``
   * - ``u_src0``, ``u_src1``
     - Four source lines of 512 x 16 bits
     - Pixel ``x`` of slot ``s`` in macro ``(x / 2) mod 2``, word ``s * 128 + x / 4``, half ``x mod 2``
   * - ``u_acc0``, ``u_acc1``
     - Two accumulator lines of 512 x 32 bits
     - Pixel ``x`` of half ``h`` in macro ``x mod 2``, word ``h * 256 + x / 2``

Byte 0 and half 0 are the low bits.

The reference macros stand in two walls: ``u_ref0``, ``u_ref2``, ``u_ref4`` and ``u_ref6`` in the west wall, ``u_ref1``, ``u_ref3``, ``u_ref5`` and ``u_ref7`` in the east. Consecutive reference lines therefore alternate walls, and at four rows each wall serves at most two rows at a time (about 0.57 words a cycle). Each wall has one 32-bit write-data bus to its four macros and one 32-bit read return: ``favg_ref_wall`` selects one of the wall's four read words and registers it beside the macros, and the hub schedules the reads in time slots so that each wall returns at most one word a cycle (two at seven rows, where ``favg_ref_wall`` carries two words). This keeps 110 signal nets across each wall instead of 300.

.. list-table::
   :header-rows: 1

   * - Port
     - Use at one pixel per clock
   * - ``u_src*`` port 0
     - 0.25 writes a cycle each (raw fill, one word of each beat)
   * - ``u_src*`` port 1
     - 0.5 reads a cycle each (two lines, half a word a pixel each)
   * - ``u_acc*`` port 0
     - 0.5 writes a cycle each (sums)
   * - ``u_acc*`` port 1
     - 0.5 reads a cycle each (write-back)
   * - AXI read data
     - 48 of 64 bits a cycle (2 raw and 4 accumulator bytes a pixel)
   * - AXI write data
     - 36 of 64 bits a cycle at dwell 4

The kit has only a typical view of the macro, and sign-off derates it by 10%. The read data leave the macro after the falling edge, which leaves about 3.6 ns at the slow corner from the data to the capture register. This figure is an estimate from the typical view, so nothing but the wrapper's capture register sits on that path.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Name
     - Kind
     - Value
   * - ``clk``
     - core clock
     - 10 ns in ``func``, 40 ns in ``shift``, uncertainty 0.30 ns setup and 0.05 ns hold
   * - ``pclk``
     - APB clock, asynchronous to ``clk``
     - 25 ns in ``func``, 40 ns in ``shift``, uncertainty 0.75 ns setup and 0.05 ns hold
   * - ``func``
     - functional mode
     - ``test_mode`` = 0, ``scan_en`` = 0
   * - ``shift``
     - scan shift
     - ``test_mode`` = 1, ``scan_en`` = 1, both clocks at 25 MHz

Each reset is synchronised into both clocks by ``favg_reset_sync``. The core runs on ``rst_n`` synchronised into ``clk``. The APB registers run on ``presetn`` synchronised into ``pclk``. Each half of the command crossing is reset from its own clock's synchronised OR of both resets (``rst_n & presetn`` into a reset synchroniser). Both halves of the results crossing are reset by ``rst_n`` alone, so the result registers keep the core's state through an APB reset. ``presetn`` synchronised into ``clk`` is the core's stop request, and ``rst_n`` synchronised into ``pclk`` tells the APB slave that the core is in reset. The core's copy of the configuration is reset by ``rst_n`` alone, so an APB reset never changes a running core's addresses.

The configuration crosses to the core as one held word with a toggle handshake. The word is 154 bits wide in release 1.1, three more than in release 1.0, because MIN_STRIPS is added as its most significant field. Every other field keeps its bit position.

Each reset lasts at least four ``pclk`` cycles (100 ns), which is ten ``clk`` cycles. A two-flop synchroniser and a toggle handshake clear within two cycles of each clock after both resets end.

Full scan covers every flop. Chains never mix clocks, so no lock-up latch is needed, and no chain ends on the first stage of a synchroniser. There are 24 chains of at most 1,200 flops.

Clock gates
^^^^^^^^^^^

Every clock gate is an instance of ``favg_clock_gate``, named ``u_gate`` or ``u_gate_`` followed by what it gates, with its cell ``u_cell`` inside. Six gates stop whole units while they have no work: one in each correlator row, one in the peak unit and one for the registration datapath. The other 92 gates stop 5,676 ``clk`` registers in groups that share a load enable which is rarely high. Fourteen more gate the SRAMs' ``clk0`` pins, as the wrappers section describes.

A register behind one of these gates loads whenever its gated clock ticks, and the gate's enable is the group's load condition, so every register takes the same values as it would behind an enable mux, cycle for cycle. A finer select inside a group stays in the data path. That is the lane of a raw beat, and the push of a prefetch entry. The prefetch gates open at every word that arrives from the accumulator macros, so that their enable does not depend on ``m_axi_wready``, which arrives late in the cycle. No gate enable has an input port in its cone. Registers with an asynchronous reset keep it, and ``scan_en`` opens every gate, so every chain shifts.

The table gives each group's load probability on the sign-off workload and the estimated saving, both taken from the power check of release 1.1 (layout r47). The saving is the clock-pin power of the group's registers in the cycles where they do not load, less the power of the gates. The prefetch gates open in about 23% of the cycles in all, which takes about 0.06 mW off the 1.00 mW that a gate on the push alone would save. Together the gates save about 22.5 mW, before the switching power of the gated clock nets, which is not counted.

.. list-table::
   :header-rows: 1

   * - Instances
     - Gates x registers
     - Registers
     - Enable
     - Load probability
     - Saving (mW)
   * - ``u_axi.g_raw[*].u_gate_raw``
     - 32 x 64
     - ``raw_beat``
     - ``pixel_write`` into beat ``write_entry``, any lane
     - 0.007
     - 8.0
   * - ``u_axi.g_acc[*].u_gate_acc``
     - 32 x 64
     - ``acc_mem``
     - ``r_acc`` into entry ``acc_write_ptr``
     - 0.0027
     - 7.97
   * - ``u_corr.u_hub.g_wall[*].g_entry[*].u_gate_queue``
     - 8 x 43
     - ``queue_macro``, ``queue_addr``, ``queue_data``
     - ``push[w]`` into entry ``tail[w]``
     - 0.0029
     - 1.34
   * - ``u_axi.g_prefetch[*].u_gate_prefetch``
     - 4 x 64
     - ``prefetch_mem``
     - ``prefetch_arrive`` at entry ``prefetch_write``, loading on ``prefetch_push``
     - 0.0004
     - 0.94
   * - ``u_regs.u_gate_results``
     - 1 x 194
     - ``held_results``, ``held_events``, ``result_request``
     - ``result_capture``
     - 2e-5
     - 0.91
   * - ``u_axi.g_slot[*].u_gate_slot``
     - 4 x 39
     - ``slot_y``, ``slot_burst``, ``slot_page``, ``slot_record``, ``slot_base``
     - ``alloc_ok`` into slot ``alloc_slot``
     - 0.0009
     - 0.72
   * - ``u_regs.u_gate_config``
     - 1 x 154
     - ``core_config``
     - ``cmd_start & ~st_running``
     - 1e-6
     - 0.72
   * - ``u_register.u_gate_setup``
     - 1 x 138
     - ``strip_x0``, ``strip_y0``, ``strip_active``, ``first_line``, ``last_src_line``, ``last_x``, ``last_y``, ``last_burst``, ``height_less_2``, ``height_less_3``
     - ``state == ST_SETUP``
     - 6e-6
     - 0.63
   * - ``u_ctrl.g_record[*].u_gate_record``
     - 4 x 28
     - ``rec_shift_x``, ``rec_shift_y``, ``rec_strips``
     - ``shift_counted`` into slot ``shifted_slot``
     - 1e-6
     - 0.43
   * - ``u_register.u_gate_frame``
     - 1 x 63
     - ``width_q``, ``height_q``, ``first_q``, ``frames_q``, ``shift_x_int``, ``shift_y_int``, ``frac_x``, ``frac_y``, ``fetch_parity``, ``fetch_first``
     - ``state == ST_IDLE && reg_start``
     - 6e-6
     - 0.29
   * - ``u_capture.g_context[*].u_gate_context``
     - 2 x 32
     - ``context_frame``, ``context_x``, ``context_y``
     - ``in_start`` into bank ``new_bank``
     - 3e-6
     - 0.25
   * - ``u_capture.u_gate_offset``
     - 1 x 54
     - ``offset_x``, ``offset_y``, ``low_x``, ``low_y``, ``high_x``, ``high_y``
     - ``frame_start``
     - 6e-6
     - 0.21
   * - ``u_ctrl.u_gate_command``
     - 1 x 45
     - ``reg_frame``, ``reg_first``, ``reg_shift_x``, ``reg_shift_y``, ``reg_strips``
     - ``register_frame``
     - 6e-6
     - 0.14

Registers on ``pclk`` stay ungated, because the largest group there, the held configuration copy, would save only about 0.4 mW and would put a gate in front of 156 of the 555 ``pclk`` sinks.


Floorplan
---------

The block is a rectangle 1.3 times as wide as it is tall, sized so that the cells fill 56% of the placeable core at first placement. The floorplan script derives the outline from the scan-inserted cell area of the netlist: it grows the core a row at a time until the utilization is at most 56% and every row of macros and channels fits. With the netlist of the RTL freeze that gives 2,811.06 x 2,162.40 um, 6.079 mm2, within the die-area goal of 6,367,000 um2 and the 7 mm2 allotment, and 56.3% at first placement.

The macros take 64% of that core, so they stand along the north and south edges, turned 90 degrees, and the logic fills a middle band between them and the channels between the macros.

.. list-table::
   :header-rows: 1

   * - Row
     - Macros from west to east
     - Orientation and sides
   * - North tier, at the north edge
     - ``u_src0``, ``u_src1``, ``u_acc0``, ``u_acc1``, ``u_ref5``
     - turned, port 0 and port 1 on the long sides, each facing a channel; port-0 address pins at the lower end
   * - Middle row, in the middle band
     - ``u_strip0``, ``u_strip1``, ``u_ref7``
     - unturned, port 0 facing south
   * - South tier, on the corridor band
     - ``u_ref0``, ``u_ref2``, ``u_ref4``, ``u_ref6``, ``u_ref1``, ``u_ref3``
     - turned in facing pairs, port 0 into a shared channel, the unused port-1 sides back to back or at the die edge

Every port-1 side of a dual-port macro faces a channel, and every port-0 side faces a channel or the middle band. The even reference macros stand in the west half of the south tier and the odd ones in the east, near the shared bus of their wall.

.. list-table::
   :header-rows: 1

   * - Region
     - Size
     - Derived from
   * - Corridor band along the south edge
     - 138 um from the core edge to the south tier (20 gcells), 128 um clear of the halo
     - the 150 west pins on met3 (102 um) and at least 120 um between the macros and the edge; the 129 east pins, the APB and scan pins and the pass-through stages stand in it
   * - Reference channels of the south tier
     - 84.6 to 85.1 um
     - 126 nets of two port-0 sides that share their write data, at 70% of met4 and half of met2 (1.85 nets per um), 68 um, plus a share of the spare width
   * - AXI channel of the north tier
     - 301.3 um
     - 403 nets: the 282 AXI pins, port 0 of ``u_src1`` and port 1 of ``u_acc0``, 218 um, plus its share
   * - Other north channels
     - 82.8 to 118.2 um
     - two port-0 sides (158 nets), two port-1 sides (84 nets, at least 60 um) or one of each (121 nets)
   * - Middle row
     - 342.7 um of logic at each side of the strip buffers, 59.8 um between them
     - 60 um between macros; the rest of the width to the logic
   * - Routing gap above the north tier
     - 13.8 um (2 gcells), a hard placement blockage
     - the port-1 address and select pins on the upper ends of the north tier and the wiring between the tier's channels
   * - Pass-through stage regions
     - 92.9 x 128.0 um in the corridor band, at one and two thirds of the width
     - 129 flops each at 30% density, so that each segment keeps its budget (5.2 ns in, 9.7 ns between the stages, 4.2 ns out)
   * - Halo around each macro
     - 10 um
     -

The west pins stand in the corridor band, the AXI pins in the AXI channel, and the APB, interrupt and scan pins along the middle 60% of the south edge. Each turned macro's top edge lies 1.26 um above a line of the 6.9 um global routing grid, and the north tier's 0.8 to 1.5 um, which kept the gcells beside them whole. Soft placement blockages 40 um deep stand at the channels' mouths on the middle band.

The ``clk`` pin stands on the west edge, on the met3 track nearest the middle of the slot between the middle row and the north tier, where the clock trunk starts. The slot runs the whole width above the middle row and opens into every north channel and every opening of the middle row, and the centre of the ``clk`` sinks lies near its height. From the pin an express run of clkinv_16 repeaters without taps runs along that slot to the middle of the core's width, and from there the trunk runs both ways along the slot, up each north channel, down through each opening of the middle row and each south channel, and along the lower slot and the corridor, with a tap every 250 um. Each clock gate of the netlist is cloned at every tap site where its registers stand, and its clones hang on the trunk beside the taps, so that a gate's clock leads its registers by one leaf tree. A site with fewer than 16 of a gate's registers shares the clone of a larger group of that gate only within 400 um, so that no clone's net reaches far registers. The clones take the gate's enable and test enable, so each stays the gate of the function tables. The tree builder builds only the nets below the taps and the gates' clones, and pad cells in front of the early taps and clones align the nets; after routing, each pad's cell is chosen again from nine so that the nets' latest arrivals close on the latest net without a pad. ``pclk``, whose 555 sinks stand in the register file near the south edge, keeps its pin in the corridor band and the stock tree, less the chained buffers that the tree builder puts below the pin's buffer, and its buffers are sized again after routing so that its sinks' arrivals close up. Both are judged on OpenROAD's extraction of the routed design, as sign-off extracts. The last repair stage puts a clock buffer beside register clock pins whose slew is over 0.20 ns at ss_100C_1v60, so that no clone drives far registers over a long wire. The core reset is distributed through a tree of leaf buffers on 250 um tiles under mid buffers on 800 um tiles, because slew repair alone chained it. Spare groups of ten cells stand one per 200 x 200 um tile of logic.

Utilization is the standard-cell area of the scan-inserted netlist at first placement, taps and fill excluded, over the placeable core area (the core less the macros, their halos and the hard blockages kept for routing). Timing-driven global placement adds repair buffers, 1.9% of the cell area on the earlier floorplan, and the script allows for them. The floorplan check fails outside 56% plus or minus 2 points.

Five other arrangements of the same rows were placed and globally routed and are described in the run record "Floorplan at the 56% outline". None of the six routes globally without overflow. The chosen one has the least, and its detailed routing is clean.

RTL freeze
^^^^^^^^^^

The RTL is frozen at commit ``ac723b9``. From here on an RTL change needs a reason from a report, a review row or a failing test. At freeze the scan-inserted netlist took 959,074 um2 of cells at first placement, taps and fill excluded, which set the die-area goal of 6,367,000 um2. One change has been made since: the registration unit's arrays are declared zero-based or packed, because the sign-off RTL check paired their flops by the wrong index on r37. The equivalence checker proves the netlists before and after the change equal.

Release 1.1 added MIN_STRIPS. Release 1.2 changes the RTL only in how clocks reach registers and SRAMs: the clock gates of the register groups and of the SRAMs' ``clk0``, and ``clk1`` held low on the single-port SRAMs. Its netlists are proved equal to the release 1.1 RTL with every clock gate taken as an enable.

Signals use met1 to met4. The grid uses met4 vertical and met5 horizontal straps, and met5 carries no signal. Each turned macro has its met4 ring running horizontally, so a macro grid puts met5 straps over it.

Timing plan
-----------

Long paths are cut in the RTL, not left to repair.

- Every SRAM input and output is registered in the wrapper beside the macro.
- The strip pixel reaches the lanes through a pipelined tree with a register at each row and half-row, matched to the reference window timing.
- The reference read hub is pipelined from each wall to each row's window input.
- The multiply sits in the stage before the 27-bit accumulate, which completes in one cycle with a parallel-prefix carry.
- Without four-input cells, wide muxes are built from ``mux2``, ``mux4`` and three-input cells.
- Synthesis keeps duplicated pipeline registers.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Budget
     - Figure
   * - Search of one strip
     - ``ceil(17 / CORR_ROWS) * 1792`` cycles of passes, plus at most 400 of readout and fit (9,360 at four rows)
   * - Frame shift after the last pixel
     - at most 12,000 cycles, with the strips spaced as the interface document's placement rule asks
   * - Registration
     - at most 1.10 cycles per pixel on 512-pixel lines, with read latency up to 28 cycles
   * - Macros
     - 14 x 0.285 mm2 = 3.98 mm2
   * - SRAM read data to capture register
     - about 3.6 ns at ss, estimated from the typical view
