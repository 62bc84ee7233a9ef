Sarlat-FAVG interface
=====================

Sarlat-FAVG takes one 16-bit ADC sample per ``clk`` cycle, averages the samples of each dwell into a 16-bit pixel, writes every raw frame to DRAM, measures the frame's drift against a running reference and adds the shifted frame into a 32-bit accumulator image in DRAM. This page gives what you see at the ports and registers. It is written so that a testbench can be built from it alone, together with the arithmetic in the specification (section "Arithmetic").

Ports
-----

Every port is a scalar or a packed vector. Inputs are sampled and outputs change on the rising edge of the clock named in the table.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Use
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 100 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low, also ARESETn of the AXI interface
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 40 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``adc_data``
     - in
     - 16
     - clk
     - ADC sample, unsigned
   * - ``adc_valid``
     - in
     - 1
     - clk
     - Sample present in this cycle
   * - ``adc_line``
     - in
     - 1
     - clk
     - With ``adc_valid``: this sample is the first of a line
   * - ``adc_frame``
     - in
     - 1
     - clk
     - With ``adc_valid``: this sample is the first of a frame (and of its line 0)
   * - ``aux_in_data``, ``aux_in_valid``
     - in
     - 128, 1
     - clk
     - Pass-through bus, west side
   * - ``aux_out_data``, ``aux_out_valid``
     - out
     - 128, 1
     - clk
     - Pass-through bus, east side, exactly two cycles after the input
   * - ``m_axi_aw*``
     - both
     - 63
     - clk
     - AXI4 write address: ``awid[3:0]``, ``awaddr[31:0]``, ``awlen[7:0]``, ``awsize[2:0]``, ``awburst[1:0]``, ``awlock``, ``awcache[3:0]``, ``awprot[2:0]``, ``awqos[3:0]``, ``awvalid``, ``awready`` (in)
   * - ``m_axi_w*``
     - both
     - 75
     - clk
     - AXI4 write data: ``wdata[63:0]``, ``wstrb[7:0]``, ``wlast``, ``wvalid``, ``wready`` (in)
   * - ``m_axi_b*``
     - both
     - 8
     - clk
     - AXI4 write response: ``bid[3:0]``, ``bresp[1:0]``, ``bvalid`` (in), ``bready``
   * - ``m_axi_ar*``
     - both
     - 63
     - clk
     - AXI4 read address, the same fields as AW
   * - ``m_axi_r*``
     - both
     - 73
     - clk
     - AXI4 read data: ``rid[3:0]``, ``rdata[63:0]``, ``rresp[1:0]``, ``rlast``, ``rvalid`` (in), ``rready``
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - pclk
     - APB4 control
   * - ``apb_paddr``
     - in
     - 12
     - pclk
     - Byte address, bits 1:0 ignored
   * - ``apb_pwdata``, ``apb_pstrb``, ``apb_pprot``
     - in
     - 32, 4, 3
     - pclk
     - Write data, byte strobes, protection (``apb_pprot`` is ignored)
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - out
     - 32, 1, 1
     - pclk
     - Read data, ready, error
   * - ``irq``
     - out
     - 1
     - pclk
     - Level interrupt, high while any enabled interrupt status bit is set
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - both
     - Scan shift enable and test mode, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 24 each
     - both
     - Scan chains, chain N from ``scan_in[N]`` to ``scan_out[N]``; chains 0 to 22 shift on ``clk`` and chain 23 on ``pclk``. The RTL ties ``scan_out`` low. In the layout each ``scan_out`` follows the last flop of its chain in every mode, so its value carries no meaning outside scan shift.

The four AXI channels hold 282 pins. Every port is driven and loaded as a ``sky130_fd_sc_hd__buf_2`` with 20 fF.

Normal operation
----------------

You program the frame geometry, the dwell, the two DRAM base addresses and the four strip origins, then write START. The next frame that begins (``adc_frame``) is frame 0 of the run. For every frame of the run the block:

1. averages every ``DWELL`` samples of a line into one pixel and writes the raw pixels to DRAM,
2. captures four strips of 16 lines by 112 pixels (top 8 bits of each pixel), cross-correlates each against its reference strip over plus or minus 8 pixels in both axes, fits the peak to 1/16 pixel and merges the four strip shifts into one frame shift,
3. registers the frame: reads it back from DRAM, shifts it by bilinear interpolation, adds it into the accumulator image and refreshes the reference strips from the new running average.

The first frame that is registered in a run is written into the accumulator, not added, with a zero shift.

Sample stream and frame geometry
--------------------------------

Only cycles with ``adc_valid`` high carry a sample. ``adc_frame`` starts a frame and its line 0; ``adc_line`` starts the next line. Both are read only with ``adc_valid``. Within a line, samples are taken ``DWELL`` at a time in order: pixel ``x`` is the average of samples ``x*DWELL`` to ``x*DWELL + DWELL - 1`` of the line. A line is complete when it has ``WIDTH`` pixels; further samples of that line are ignored. A frame is complete when line ``HEIGHT - 1`` is complete; lines that follow before the next ``adc_frame`` are ignored.

A frame is incomplete if ``adc_frame`` or ``adc_line`` arrives before the line in progress is complete, or ``adc_frame`` arrives before the frame is complete. Its raw pixels are still written, its last partial burst completed with zero pixels, strips that did not finish are invalid, and it is never registered.

Samples are ignored while the block is not running, and so is a frame whose ``adc_frame`` arrives while the block is not running. An ``adc_frame`` on the next sample after an accepted ``adc_frame`` of the same run is taken as a plain sample, however many idle cycles lie between them. A line that ends before the window's last column, on one of the window's lines, makes that strip invalid at once, and the next strip is considered from there.

Geometry limits: ``WIDTH`` is a multiple of 64 from 128 to 512, ``HEIGHT`` is 32 to 512, ``DWELL`` is 4 to 64. Other values give undefined results.

DRAM layout
-----------

Frames of a run are numbered from 0 in the order they start. Raw frame ``n`` is written to two alternating buffers so that registration can read frame ``n`` while frame ``n + 1`` arrives. A buffer belongs to its frame until that frame is registered or skipped. A frame whose ``adc_frame`` comes while its buffer still belongs to an earlier frame is busy: its samples are ignored and it is skipped with reason 4. Each pixel is little-endian, four pixels to a 64-bit beat.

.. list-table::
   :header-rows: 1

   * - Image
     - Byte address of pixel (x, y)
     - Size of a pixel
   * - Raw frame ``n``
     - ``RAW_BASE + (n mod 2) * 0x80000 + y * 0x400 + x * 2``
     - 16 bits
   * - Accumulator
     - ``ACC_BASE + y * 0x800 + x * 4``
     - 32 bits

``RAW_BASE`` and ``ACC_BASE`` are 4 KB aligned.

AXI4 master
-----------

Every burst is 16 beats of 64 bits (``awlen``/``arlen`` 15, ``awsize``/``arsize`` 3, INCR), 128-byte aligned, so no burst crosses a 4 KB boundary. ``wstrb`` is all ones. ``awlock``/``arlock`` and ``awprot``/``arprot`` and ``awqos``/``arqos`` are 0, and ``awcache``/``arcache`` is ``0011``.

.. list-table::
   :header-rows: 1

   * - Stream
     - ID
     - Content
   * - Raw write
     - 0
     - Raw pixels, in stream order
   * - Accumulator write
     - 1
     - New accumulator lines, in line order
   * - Source read
     - 2
     - Raw lines of the frame being registered, each line once
   * - Accumulator read
     - 3
     - Old accumulator lines (not for the first frame)

The four streams meet on the AXI channels. Their order is free between IDs and fixed within one ID, and the testbench must accept any order that AXI4 allows. Write data follow the order of their addresses, and no W beat is sent before its burst's address. A write burst's data is complete inside the block before its address is issued, so W never waits on the block. A burst's first W beat comes at most three cycles after its AW handshake, or right after the previous burst's last beat, and its beats follow back to back while ``wready`` is high. ``bready`` and ``rready`` are always high: an accumulator read is issued only when its whole burst has room, and a source read only when its whole line has room. Read data may be interleaved between IDs.

The accumulator read FIFO holds 32 beats. Registration keeps one pixel per cycle when the slave returns the first beat of a read burst at most 28 cycles after its address handshake and then one beat per cycle. At a longer latency registration slows down and stays correct.

Any ``bresp`` or ``rresp`` other than OKAY sets AXI_ERROR. A raw write error makes its frame unregistered. An error during registration leaves that frame's accumulator lines as written, and is reported.

Registration
------------

Registration of frame ``n`` starts when three things hold: its frame shift is declared, every raw write of the frame has its write response, and the registration of the previous frame has finished. It is skipped instead (FRAME_SKIPPED, with the reason in LAST_FRAME) when the frame is incomplete, lost raw pixels, had an AXI error on its raw writes, when its buffer is busy, when the run is stopping, or when REF_LOADED is 1 and fewer of the frame's strips are valid than MIN_STRIPS asks. A skipped frame does not refresh the reference and is not counted in FRAME_COUNT. A frame that is started, or skipped, ends with REG_DONE or FRAME_SKIPPED.

Registration writes accumulator line ``y`` for ``y`` from 0 to ``HEIGHT - 1``, one pixel per cycle at best. Each raw line is read once. Registration finishes when every accumulator write has its response. FRAME_COUNT then counts the frame. A registration that ``presetn`` stops before then ends with FRAME_SKIPPED and reason 5 in place of REG_DONE, and is not counted. The accumulator keeps the lines written until the stop.

While registration passes the reference lines of strip ``k``, it writes the 8-bit running average into that strip's reference. The correlator does not search a strip of frame ``n + 1`` until the reference of that strip holds frame ``n`` (if frame ``n`` is registered) or until frame ``n`` is known to be skipped.

When 65,535 frames have been registered, further frames are skipped (reason FULL).

Strips and frame shift
----------------------

Strip ``k`` has the origin (``x0``, ``y0``) from STRIP_ORIGIN ``k``. Its reference covers average lines ``y0 - 8`` to ``y0 + 23`` and pixels ``x0 - 8`` to ``x0 + 119``. A strip takes part only when it is enabled in STRIP_ENABLE and ``8 <= x0``, ``x0 + 120 <= WIDTH``, ``8 <= y0`` and ``y0 + 24 <= HEIGHT``.

At each frame's ``adc_frame`` the block takes the predicted offset ``P = floor(S / 16)`` in each axis from the latest frame shift ``S`` (1/16 pixel) declared before that mark. Strip ``k`` of the frame is captured at ``X = x0 + Px``, ``Y = y0 + Py``. It is invalid, and takes no strip buffer, when its window leaves the frame (``X < 0``, ``X + 112 > WIDTH``, ``Y < 0`` or ``Y + 16 > HEIGHT``). The window is never clamped.

Strips are captured one at a time in index order into two strip buffers. Strip ``k + 1`` is considered only once strip ``k`` is finished or invalid, and is invalid if its first pixel has already passed by then. A strip is also invalid when no strip buffer is free at its first pixel, when the frame ends before the strip is complete, when the peak lies on the search edge (a lag of -8 or +8 in either axis), when no earlier frame of the run has been registered (REF_LOADED is 0, so there is no reference), and when the frame carries no strips. Frame 0 of a run carries no strips, so its four strips are invalid, it keeps the zero shift and sets NO_VALID_STRIP. Every later frame carries strips.

The frame shift is declared when all four strips are finished or invalid, so no missing strip can stall the block. In each axis it is the median of the valid strips' shifts, saturated to plus or minus 1024 (64 pixels). With no valid strip the previous frame shift is kept and NO_VALID_STRIP is set. The frame shift is 0 at the start of a run.

For the frame shift, a frame with fewer valid strips than MIN_STRIPS counts as a frame with no valid strip. SHIFT keeps its previous value, and the next frame's predicted offset does not change. STRIP_SHIFT still reports the measured strips, SHIFT_DONE is set as for every declared shift, and NO_VALID_STRIP is set only when no strip is valid. One false peak in such a frame therefore cannot move the next frame's windows.

Placement rule
^^^^^^^^^^^^^^

The correlator searches one strip at a time. A search takes at most ``T = ceil(17 / CORR_ROWS) * 1792 + 400`` cycles, readout and peak fit included (9,360 at the block's four rows, 11,152 at three and 5,776 at six). For the frame shift to be ready within 12,000 cycles of the frame's last pixel, and for a strip buffer to be free at each strip's first pixel, the origins of consecutive enabled strips must be at least

``Dmin = max(16, ceil(T / L))`` lines apart, with ``L = WIDTH * DWELL + B``,

where ``L`` is the line period in cycles and ``B`` the idle cycles between lines. The last strip's window must end on or before the frame's last line. Tracking moves every window of a frame by the same offset, so the spacing holds at any drift. The shortest line (``WIDTH`` 128, ``DWELL`` 4, no idle cycles) is 512 cycles, which gives:

.. list-table::
   :header-rows: 1

   * - CORR_ROWS
     - T (cycles)
     - Dmin at L = 512
     - Dmin at L >= 724
   * - 3
     - 11,152
     - 22
     - 16
   * - 4 or 5
     - 9,360 or 7,568
     - 19 or 16
     - 16
   * - 6 or 7
     - 5,776
     - 16
     - 16

With the spacing kept, the last strip's search starts when its capture ends, and the frame shift is declared at most ``T`` plus 50 cycles after the frame's last pixel.

Registers
---------

Registers are 32 bits wide at word addresses. Writes honour ``apb_pstrb`` per byte. Reads of unused bits return 0. An address that is not listed reads 0 and ignores writes, without an error. The transfer completes in its first access cycle, except right after ``presetn``: ``apb_pready`` stays low until the APB reset synchroniser has released, which is at most two ``pclk`` edges after ``presetn`` rises, so an access in the first cycle after the reset is held and then served.

Release 1.1 adds MIN_STRIPS, the minimum number of valid strips per frame, in STRIP_ENABLE bits [6:4]. In release 1.0 these bits read 0 and are ignored. With MIN_STRIPS at 0, release 1.1 behaves as release 1.0. Software written for release 1.0 must write 0 to these bits, because a write of all ones now sets MIN_STRIPS to 7.

Registers from 0x100 up are core-side. While the core is in reset (``rst_n`` low, or its synchroniser not yet released), an access to any address from 0x100 up, mapped or not, completes with ``apb_pslverr`` and has no effect. A write of CMD while an earlier command is still crossing (STATUS.CMD_BUSY) also completes with ``apb_pslverr`` and is dropped.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x46415647
     - Block identifier
   * - 0x004
     - DWELL
     - RW
     - 4
     - [6:0] samples per pixel
   * - 0x008
     - FRAME_SIZE
     - RW
     - 0x0200_0200
     - [9:0] WIDTH, [25:16] HEIGHT
   * - 0x00C
     - RAW_BASE
     - RW
     - 0
     - [31:12] raw frame base, [11:0] read 0
   * - 0x010
     - ACC_BASE
     - RW
     - 0
     - [31:12] accumulator base, [11:0] read 0
   * - 0x014
     - STRIP_ENABLE
     - RW
     - 0xF
     - [3:0] one bit per strip, [6:4] MIN_STRIPS (reset 0), minimum valid strips per frame
   * - 0x020 + 4k
     - STRIP_ORIGIN k
     - RW
     - 0
     - [9:0] x0, [25:16] y0, for k = 0 to 3
   * - 0x040
     - IRQ_STATUS
     - RW1C
     - 0
     - [0] SHIFT_DONE, [1] REG_DONE, [2] FRAME_SKIPPED, [3] AXI_ERROR, [4] RAW_OVERFLOW, [5] NO_VALID_STRIP
   * - 0x044
     - IRQ_ENABLE
     - RW
     - 0
     - [5:0] enables, as IRQ_STATUS
   * - 0x100
     - CMD
     - WO
     -
     - [0] START, [1] STOP. Reads 0. A write with neither bit set does nothing
   * - 0x104
     - STATUS
     - RO
     - 0
     - [0] RUNNING, [1] CMD_BUSY, [2] REGISTERING, [3] REF_LOADED
   * - 0x108
     - SHIFT
     - RO
     - 0
     - [11:0] frame shift x, [27:16] frame shift y, two's complement in 1/16 pixel
   * - 0x10C
     - FRAME_COUNT
     - RO
     - 0
     - [15:0] frames registered in this run
   * - 0x110
     - LAST_FRAME
     - RO
     - 0
     - [15:0] frame number, [19:16] strip valid bits, [22:20] skip reason, [23] registered. Updated when the frame's registration finishes or is skipped
   * - 0x114
     - OFFSET
     - RO
     - 0
     - [9:0] Px, [25:16] Py, two's complement: the predicted offset applied to the last frame whose shift was declared
   * - 0x120 + 4k
     - STRIP_SHIFT k
     - RO
     - 0
     - [11:0] x, [27:16] y in 1/16 pixel, [31] valid; the last declared frame's strip results

LAST_FRAME reports one of the skip reasons below. When several apply, the lowest is reported.

.. list-table::
   :header-rows: 1

   * - Reason
     - Meaning
   * - 0
     - None, the frame is registered
   * - 1
     - Incomplete frame
   * - 2
     - Raw pixels lost (RAW_OVERFLOW)
   * - 3
     - AXI error on raw writes
   * - 4
     - Buffer busy: the frame's raw buffer still belonged to an earlier frame that was not registered or skipped. No raw pixel is written, no strip is captured and no shift is declared for the frame
   * - 5
     - Stopping
   * - 6
     - FULL
   * - 7
     - Too few valid strips (fewer strip valid bits than MIN_STRIPS while REF_LOADED is 1)

Frames are decided in order, each by the start of its registration or by its skip, and never while an earlier frame is still registering. A busy frame is the exception: it is skipped about 20 cycles after its ``adc_frame``, even while earlier frames are undecided. REF_LOADED is set together with REGISTERING when the first frame of a run starts registration, and it stays set until the next START or core reset. At a frame's decision, REF_LOADED is therefore 1 exactly when an earlier frame of the run was registered.

Reason 7 compares the number of strip valid bits that LAST_FRAME reports for the frame with MIN_STRIPS. A frame decided while REF_LOADED is 0 is never skipped for this reason, so that the reference can load. Unless a lower reason applies, that frame is registered and loads the reference. It is frame 0 of the run, or a later frame when every earlier frame was skipped for another reason. Such a later frame's strips find no reference, so its strip valid bits are 0000. MIN_STRIPS values 5 to 7 are legal. A frame has at most four valid strips, so these values skip every frame decided after the reference is loaded, and FRAME_COUNT does not pass 1.

SHIFT, OFFSET and STRIP_SHIFT change together when a frame shift is declared, and SHIFT_DONE is set at the same APB cycle. FRAME_COUNT and LAST_FRAME change together with REG_DONE or FRAME_SKIPPED. A status bit is set by its event and cleared by writing 1; an event and a clearing write in the same cycle leave the bit set. RAW_OVERFLOW is set when a raw pixel is dropped because the raw write buffer is full: it holds 32 beats in at most four open bursts. A burst takes beats up to its latest pixel and frees them once its last W beat is offered (WVALID with WLAST), oldest burst first. A pixel is dropped when its beat finds no free beat, or when its burst would be a fifth open one.

Commands
^^^^^^^^

The configuration registers (0x004 to 0x02C), MIN_STRIPS included, live in the ``pclk`` domain. A write of CMD copies them into a held block and sends block and command to the core through a synchronised toggle. STATUS.CMD_BUSY is 1 until the core has taken them; this takes at most 4 ``pclk`` and 4 ``clk`` cycles.

.. list-table::
   :header-rows: 1

   * - Command
     - Core idle
     - Core running
   * - START
     - Takes the configuration, clears the frame shift, FRAME_COUNT and REF_LOADED, and runs from the next ``adc_frame``. RUNNING is 1 from START, before the first ``adc_frame`` too; a STOP then ends the run with no frame. SHIFT and FRAME_COUNT read 0 at once. OFFSET, STRIP_SHIFT and LAST_FRAME keep their values until the run's first declaration and decision
     - Ignored
   * - STOP
     - No effect
     - No new frame begins. A frame in progress is finished, its shift declared, and it is skipped with reason 5. The frame ends at its last line or at the next ``adc_frame``, which begins no frame. RUNNING stays 1 until then, and ``presetn`` stops at once. RUNNING falls when every burst has completed
   * - START and STOP together
     - STOP wins
     - STOP wins

The core uses the configuration of the START that began the run, so configuration written while a frame runs takes effect at the next START.

Resets
------

Each reset must be held low for at least four ``pclk`` cycles (100 ns), which covers every synchroniser and handshake of both clocks. Either reset may be asserted at any time, alone or with the other.

``rst_n`` alone resets the core, the AXI interface and the core half of every crossing. The core forgets its configuration and stops. The ``pclk`` halves of the crossings are reset too, so SHIFT, FRAME_COUNT, LAST_FRAME, OFFSET, STRIP_SHIFT and STATUS read 0 once the core leaves reset. The configuration registers, IRQ_STATUS and IRQ_ENABLE keep their values. While the core is in reset, core-side registers answer with ``apb_pslverr``. The AXI slave must be reset with ``rst_n`` (ARESETn), since a burst cut by the reset has no legal continuation.

``presetn`` alone resets the APB registers and the command crossing. STATUS and the result registers show the core's state from the first access after ``presetn``, and an event that reaches IRQ_STATUS while ``presetn`` is low is dropped. The core keeps its configuration and treats the reset as a stop request: it issues no new burst, completes every burst it has issued (write data included), skips the frame in progress and goes idle. The raw pixels of that frame that are not yet in an issued burst are dropped. The core takes the stop request within four ``clk`` cycles of ``presetn`` falling, and a burst may still begin in that time. No burst after that request uses a reset value. You must write START again to run.

The first APB access in the cycle after a reset ends is served normally.

Pass-through bus
----------------

``aux_out_data`` and ``aux_out_valid`` equal ``aux_in_data`` and ``aux_in_valid`` of exactly two ``clk`` cycles earlier. ``aux_out_valid`` is 0 while the core reset is applied, which lasts until two ``clk`` edges after ``rst_n`` rises, and follows ``aux_in_valid`` two cycles later from then on. ``aux_out_data`` is not reset.

Interrupt
---------

``irq`` is high while ``IRQ_STATUS & IRQ_ENABLE`` is not zero. It is registered in the ``pclk`` domain.

Scan and test
-------------

In functional mode ``scan_en`` and ``test_mode`` are 0. In shift mode both are 1 and both clocks run at 25 MHz. The 24 scan chains never mix clocks. ``test_mode`` selects the raw reset ports in place of the synchronised resets, and ``scan_en`` holds every clock gate open through its test enable.

Shared resources
----------------

Where requests meet on one resource the outcome is as follows.

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests
     - Outcome
   * - Reference macros ``u_ref*`` port 0
     - Correlator reads and registration's refresh writes
     - Correlator reads win. Refresh writes wait in a four-word queue per wall, and registration stalls while it is full. A strip is never read while it is refreshed, because the correlator waits for that strip's refresh
   * - Accumulator macros ``u_acc*``
     - Adder writes (port 0) and write-back reads (port 1)
     - Line ``y`` is written into the half that line ``y - 2`` used. The adder stalls on a word that has not yet been read for write-back, so no unsaved sum is overwritten
   * - Source macros ``u_src*``
     - AXI fill (port 0) and interpolator reads (port 1)
     - A line slot is refilled only after the interpolator has finished with it
   * - Strip buffers ``u_strip*``
     - Capture writes and correlator reads
     - A buffer belongs to capture from the strip's first pixel to its last, then to the correlator until its search ends
   * - AXI write channels
     - Raw and accumulator bursts
     - Round robin between streams with a complete burst. W follows AW order
   * - AXI read channels
     - Source and accumulator reads
     - Round robin between streams with room reserved
   * - APB registers
     - Clearing write and event on one IRQ_STATUS bit
     - The bit stays set
