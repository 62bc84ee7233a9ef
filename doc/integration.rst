Sarlat-FAVG integration notes
=============================

Sarlat-FAVG is delivered as a hard block on sky130hd: one flat cell ``sarlat_favg`` with fourteen SRAM macros inside, its signal pins on met2 and met3 at the die edge and its supply on horizontal met5 straps. The die is 2,800.48 x 2,154.24 um. These notes give what you must provide around the block at the chip level. The behaviour at the ports is in the interface document.

Release 1.4.2 is the layout of release 1.4.1 with a functional ECO of the dwell's frame-mark flag, which adds 301 gates, 127 repair cells and 6 antenna diodes and removes 260 gates. No other cell moves or changes size, and the outline, pins, straps, spare cells and scan chains are those of release 1.4.1. The netlist, routing and parasitics are new, so a top built for an earlier release must take all of its views. The figures in these notes come from the release 1.4.2 views and from the run of ``make signoff`` that signed off the layout in a clean checkout of commit ``e6f0b98``. The views were built by ``make views check-views test-check-views`` in a second build of the same commit's layout stages, whose final DEF, netlist, database and GDS are byte-identical (sha256) to those of the clean checkout. The figures of earlier releases are in the release notes.

A frame whose ``adc_frame`` comes while its raw buffer still belongs to an earlier frame is busy and is skipped at once with reason 4, so your software must accept reason 4 in LAST_FRAME. A slave that is slow to answer the raw writes costs frames in this way instead of stalling the block. An ``adc_frame`` on the next sample after an accepted ``adc_frame`` of the same run is taken as a plain sample, so a mark that follows the last accepted mark of an earlier run starts a frame. The behaviour at ``presetn`` is given under Resets.

Views
-----

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Contents
   * - Layout
     - ``sarlat_favg.gds``
     - The routed block. Each pin shape is drawn on the pin datatype (16) and on the drawing datatype (20) of its layer, so that your wires can end on drawn metal, and is labelled on datatype 5
   * - Abstract
     - ``sarlat_favg.lef``
     - The outline, each signal pin as placed, ``VPWR`` and ``VGND`` on their met5 straps, and the obstructions described under Blockages
   * - Netlist
     - ``sarlat_favg.v``, ``sarlat_favg_pg.v``
     - The flat routed netlist with clock tree, clock gates, repair and hold buffers, spare cells, taps and fill, without and with the supply pins
   * - Parasitics
     - ``sarlat_favg_ss_100C_1v60.spef``, ``sarlat_favg_tt_025C_1v80.spef``, ``sarlat_favg_ff_n40C_1v95.spef``
     - The routed wires, extracted as sign-off extracts them, with the PDK's rules derived from its calibre decks (maximum RC at ss, nominal at tt and minimum at ff) and the resistance of each via cut
   * - Timing models
     - ``sarlat_favg_func_CORNER.lib``, ``sarlat_favg_shift_CORNER.lib``
     - One cell for each mode and corner, with the setup and hold of each input, the clock-to-output of each output, the clock insertion delay and the pin loads
   * - Constraints
     - ``sarlat_favg_func.sdc``, ``sarlat_favg_shift.sdc``
     - The block's constraints of each mode, self-contained, with names from the routed netlist and the written reason above each timing exception. The shift constraints, and the shift models with them, are written from the test-mode constraints, which hold ``test_mode`` at 1 and leave ``scan_en`` free, so that shift, capture and the switching of ``scan_en`` between them are timed at the 25 MHz test period. Use them when you time the block flat
   * - Spare cells
     - ``spare_cells.tsv``
     - The place and the cells of each spare group (see Spare cells)
   * - Reports
     - ``cell_list.rpt``, ``scan_chains.tsv``, ``pins.rst``, ``straps.rst``, ``clocks.rst``, ``port_timing.rst``, ``risks.rst``, ``checksums.rst``
     - The cell list of the routed netlist, the routed scan chains, the tables of this page and the sha256 of each delivered file

You build the views from the signed-off layout and check them with:

.. code-block:: sh

   make -j4 views check-views

The views go to ``build/sarlat_favg/views``. Each view is rebuilt only when the content of its inputs changes. On the release 1.4.2 views every check passed at both modes and every corner. ``make test-check-views`` plants 18 faults, each in a copy of one view, and passes only if the checks refuse every copy. On the release 1.4.2 views it refused all 18.

Every view is written without a date, host, user or build folder in it, so that the same layout and commit give the same bytes. The GDS carries zero dates in its library and cell headers, as the stream writer leaves them when it omits timestamps, and ``make check-gds`` fails on a GDS with dates. The parasitics carry an empty ``*DATE``, and the cell list names its netlist without a folder. ``checksums.rst`` gives the sha256 of the 18 delivered files. The release 1.4.2 views were built once, so their sha256 has not been compared with a second build of the views.

Parasitics
----------

Each corner's parasitics are extracted in a session of their own, by the same open extractor and with the same settings as sign-off: the PDK's rules of the corner, the first process corner of the rules file, and the resistance of each via cut (9.3 ohm for ``mcon``, 4.5 ohm for ``via``, 3.41 ohm for ``via2`` and ``via3``, and 0.38 ohm for ``via4``), which the technology LEF leaves at zero. The layout is read from its DEF, because the open tool cannot read the router's database. At each corner the delivered parasitics equal those of the sign-off run line for line, except for the empty ``*DATE``, so the 103,977 loaded nets carry the same wire capacitance as at sign-off: 1,235.6 pF at ss_100C_1v60, 1,136.3 pF at tt_025C_1v80 and 1,001.9 pF at ff_n40C_1v95.

Under the project's constraints the views read the worst slacks of the sign-off run within 1 ps at both modes and every corner. The table gives those of functional mode on the flat block.

.. list-table::
   :header-rows: 1

   * - Timing
     - Constraints
     - Setup, ss_100C_1v60 (ns)
     - Hold, ff_n40C_1v95 (ns)
   * - Views
     - project
     - 0.217
     - 0.072
   * - Views
     - delivered
     - 0.217
     - 0.072
   * - Sign-off run
     - project
     - 0.217
     - 0.072

The clock insertion delays, port figures, risk slacks and model differences in these notes are those of this extraction.

Outline and pins
----------------

The abstract is the die, 2,800.48 x 2,154.24 um, with its origin at the lower left corner. Every signal pin is a rectangle that touches the die edge, on met3 at the west and east edges and on met2 at the north and south edges.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
   * - West
     - ``adc_*``, ``aux_in_*``, ``clk``, ``rst_n``
     - met3
   * - East
     - ``aux_out_*``
     - met3
   * - North
     - ``m_axi_*``
     - met2
   * - South
     - ``apb_*``, ``irq``, ``pclk``, ``presetn``, ``scan_*``, ``test_mode``
     - met2

The table below gives each group of pins and the span of their centers along the edge, measured from the die's lower edge (west and east) or left edge (north and south). The span of each bus is in ``build/sarlat_favg/views/pins.rst``, which ``make views`` writes from the abstract with ``flow/views.tcl`` (step ``tables``).

.. csv-table::
   :header: "Edge", "Pins", "Count", "Layer", "From (um)", "To (um)"
   :widths: 8 50 8 8 12 12

   "West", "``aux_in_data[127:0]``, ``aux_in_valid``", 129, "met3", 9.18, 122.06
   "West", "``rst_n``, ``adc_*``", 20, "met3", 122.74, 135.66
   "West", "``clk``", 1, "met3", 1395.02, 1395.02
   "North", "``m_axi_*``", 282, "met2", 1049.95, 1326.41
   "East", "``aux_out_data[127:0]``, ``aux_out_valid``", 129, "met3", 9.18, 123.42
   "South", "``apb_*``, ``irq``, ``pclk``, ``presetn``, ``test_mode``", 92, "met2", 565.11, 606.97
   "South", "``scan_in[23:0]``, ``scan_out[23:0]``", 48, "met2", 915.63, 937.25
   "South", "``scan_en``", 1, "met2", 1085.83, 1085.83

Note that ``clk`` stands alone on the west edge, about 1,260 um above the ADC pins, in the slot between the middle row and the north tier where the block's clock trunk starts (see Clocks). Every APB pin stands in the one group near ``pclk``.

Blockages
---------

The abstract obstructs li1 and met1 to met4 over the whole die, so you must not route over the block on those layers, and your signals reach each pin from outside the die. Met5 belongs to the chip. The block carries no signal and no fill on it, only its supply straps, and you may route your signals and lay your fill on met5 across the block away from the straps.

The abstract obstructs met5 only in a margin around each strap, on both sides and at both ends. The margin is met5's least spacing of 1.60 um, so each strap of 1.60 um keeps a band 4.80 um tall clear of your other nets, and two straps 3.40 um apart over a macro ring share one band 8.20 um tall. Neighbouring regular straps stand 27.20 um apart, which leaves 22.40 um of open met5 between their margins. Over the straps themselves you may lay only your own straps of the same net (see Power).

The areas follow from the 84 straps of the grid, each 1.60 um wide and 2,783.92 um long, and their margins, each 2,787.12 um long with the ends:

.. list-table::
   :header-rows: 1

   * - met5 over the die
     - Derivation
     - Area (um2)
     - Share of the die
   * - Straps
     - 84 x 1.60 x 2,783.92
     - 374,159
     - 6.2%
   * - Obstructed margins
     - 84 x (2 x 1.60 x 2,787.12 + 2 x 1.60 x 1.60), less the 1.40 um that the margins of each of the four ring pairs share (4 x 1.40 x 2,787.12)
     - 734,000
     - 12.2%
   * - Open to your wires and fill
     - the rest of the die's 6,032,906 um2
     - 4,924,747
     - 81.6%

``make check-abstract`` fails if a met5 obstruction covers a strap or lies outside every strap's margin, or if any part of a margin is left open, and prints the obstructed share of the die.

Power
-----

``VPWR`` and ``VGND`` are pins on met5 straps that run horizontally across the core, which ends 8.28 um inside the die at the west and east edges. The regular straps come in ground and power pairs. They are set by ``strap_width`` and ``strap_pitch_met5`` of ``flow/config.tcl`` and by ``flow/pdn.tcl``, and the figures below are measured from the abstract:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Strap width
     - 1.60 um
   * - Pitch of the regular straps
     - 54.40 um
   * - Center of the regular ``VGND`` straps
     - 21.76 um plus a whole number of pitches, from the die's lower edge
   * - Center of the regular ``VPWR`` straps
     - half a pitch above each ``VGND`` strap
   * - Straps in all
     - 84 (42 ``VPWR`` and 42 ``VGND``), 76 of them on the regular pattern

A regular pair is left out where it would crowd a macro ring, and extra straps lie over the met4 rings of the turned macros, off the regular pattern. Lay a met5 strap of your grid over every strap of the block, with the same net and width, so that your grid lands on them. Every strap runs from 8.28 um to 2,792.20 um along x. The table below lists the straps off the regular pattern and the regular places left empty. The full list of 84 straps is written by ``make views`` to ``build/sarlat_favg/views/straps.rst``.

.. csv-table::
   :header: "Net", "Center y (um)", "Strap"

   "VGND", 148.39, "over a macro ring"
   "VPWR", 151.79, "over a macro ring"
   "VGND", 820.23, "over a macro ring"
   "VPWR", 823.63, "over a macro ring"
   "VGND", 1445.78, "over a macro ring"
   "VPWR", 1449.18, "over a macro ring"
   "VGND", 2088.96, "regular place left empty"
   "VPWR", 2116.16, "regular place left empty"
   "VGND", 2117.62, "over a macro ring"
   "VPWR", 2121.02, "over a macro ring"

Sign-off computes the block's power and static IR drop on the sign-off workload in functional mode at tt_025C_1v80, with 8 mW added for each SRAM to the power of its Liberty view. The block draws 203.3 mW. The groups below are those of ``make power-groups`` on the sign-off run's table of the power of each instance.

.. list-table::
   :header-rows: 1

   * - Group
     - Instances
     - Power (mW)
   * - SRAM clock pins
     - 14
     - 12.8
   * - SRAM allowance
     - 14
     - 112.0
   * - Registers
     - 17,648
     - 26.2
   * - Clock tree
     - 5,643
     - 37.6
   * - Other logic
     - 183,518
     - 14.6
   * - Total
     - 206,823
     - 203.3

The SRAM figures rest on the Liberty view and the allowance, and the activity comes from a simulation without cell delays, which leaves out glitch power, so the power is an estimate. The worst drop is 1.18 mV (0.065%) on ``VGND``, at ``u_ref7``, and 0.71 mV (0.040%) on ``VPWR``, at a clock pad beside ``clk`` on the west edge. The drop is computed with the grid fed at every met5 strap, so it is the block's own share only. Your grid's drop down to the straps adds to it, and the sum must stay within the budget of 3% per rail.

Clocks
------

``clk`` is 100 MHz and ``pclk`` 40 MHz, asynchronous to each other. In scan test both run at 25 MHz on the tester's edges. They shift together, but each capture cycle must pulse only one of them (see Scan and test). Each clock reaches its registers through the block's own tree, and ``clk`` also reaches the SRAMs.

The ``clk`` pin feeds a clock trunk. An express run of repeaters carries the clock along the slot above the middle row to the middle of the core, and from there the trunk spreads through the slots, channels and corridor with a tap every 250 um. Each clock gate is cloned at every trunk site where its registers stand, and leaf trees hang on the taps and the clones. The netlist holds 112 clock gates as 448 gate cells. The specification's section "Floorplan" describes the trunk. ``pclk`` enters on the south edge among the APB pins and reaches its 555 registers through a conventional tree.

The insertion delay below is measured on the final layout at each corner, one corner per timing session, by ``make report-timing`` (``flow/views.tcl``, step ``timing``). The arrival at each register and at each SRAM clock pin is taken midway between its early and late arrival under the constraints' 5% derates. The SRAM clock pins are counted because the timing model's insertion delay covers every pin that starts a clock-to-output arc. Clock gates start no such arc and are left out. Earliest and latest are the derated extremes.

.. csv-table::
   :header: "Clock", "Corner", "Registers and SRAM clock pins", "Earliest (ns)", "Min (ns)", "Mean (ns)", "Max (ns)", "Latest (ns)", "Skew (ns)"

   "``clk``", "ss_100C_1v60", "17,111", 3.692, 3.886, 4.019, 4.210, 4.420, 0.323
   "``clk``", "tt_025C_1v80", "17,111", 2.057, 2.165, 2.267, 2.402, 2.522, 0.236
   "``clk``", "ff_n40C_1v95", "17,111", 1.366, 1.438, 1.525, 1.625, 1.707, 0.188
   "``pclk``", "ss_100C_1v60", "555", 1.590, 1.673, 1.718, 1.758, 1.846, 0.085
   "``pclk``", "tt_025C_1v80", "555", 0.887, 0.934, 0.961, 0.982, 1.031, 0.048
   "``pclk``", "ff_n40C_1v95", "555", 0.574, 0.605, 0.634, 0.644, 0.676, 0.039

Sign-off's clock check reads the insertion of ``clk`` at ss_100C_1v60 as 3.887 to 4.211 ns with a skew of 0.324 ns, and your tree must allow for it. The latest arrival misses the release's target of 4.0 ns, and the skew misses its target of 0.30 ns. Both misses stay open items of the release. ``pclk`` reads 1.675 to 1.759 ns with a skew of 0.084 ns, within its targets of 2.074 ns for the latest arrival and 0.115 ns for the skew. The table above reads the same figures within 2 ps.

Sign-off checks how far the clock of each port register lies from the mean arrival. At ss_100C_1v60 the largest distance is 0.131 ns for ``clk`` and 0.044 ns for ``pclk``. The clock slew at the registers is at most 133.1 ps at tt_025C_1v80.

The block's port budgets count from the mean clock arrival at its registers, not from the clock pin. In the delivered constraints each port delay names a reference register (``-reference_pin``), the register nearest the mean arrival at every corner. The timing models carry the insertion delay as the clock pin's ``min_clock_tree_path`` and ``max_clock_tree_path``, which agree with the least and greatest midway arrival in the table within 2 ps, and every arc counts from the clock pin. Your clock tree must therefore reach the block's ``clk`` and ``pclk`` pins early by the block's insertion delay, as it would for a register deep in your own tree. A tree that balances the block as a plain sink leaves every input's hold and every output's clock-to-output late by the insertion delay.

The budgets of the constraints, counted from the mean arrival, are:

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay (ns)
     - Output delay (ns)
   * - ``adc_*``
     - ``clk``
     - 4.0
     -
   * - ``aux_in_*``, ``aux_out_*``
     - ``clk``
     - 4.5
     - 5.5
   * - ``m_axi_*``
     - ``clk``
     - 5.0
     - 5.0
   * - ``apb_*``, ``irq``
     - ``pclk``
     - 10.0
     - 10.0
   * - ``scan_in[22:0]``, ``scan_out[22:0]``, ``test_mode``
     - ``clk``
     - 5.0
     - 5.0
   * - ``scan_en``
     - ``clk`` and ``pclk`` in shift mode, ``clk`` in functional mode
     - 5.0
     -
   * - ``scan_in[23]``, ``scan_out[23]``
     - ``pclk``
     - 5.0
     - 5.0

Every port is driven and loaded at sign-off as a ``sky130_fd_sc_hd__buf_2`` with 20 fF. The models are written without that driver, so each arc starts at the block's pin, and you set the drivers and input slews at the chip level.

Port figures of each mode and corner, the worst of each bus on each clock at 20 fF and zero input slew, are in ``port_timing.rst``, which ``make report-ports`` writes. The ``scan_in`` and ``scan_out`` pins of each chain are given under the clock of the chain's flops, as the stitch table of the layout names it, and the report fails where the constraints time a scan pin on another clock. A port gets a figure only from the paths that start or end at it. The ports that no timed path reaches are listed below each mode's table without a figure. The worst of each group in functional mode is below. The figures of an input are its setup and hold, and those of an output its maximum and minimum clock-to-output, all counted from the clock pin.

.. csv-table::
   :header: "Ports", "Clock", "Corner", "Setup or max clock-to-output (ns)", "Hold or min clock-to-output (ns)"

   "``adc_*``", "``clk``", "ss_100C_1v60", -0.733, 3.096
   "``adc_*``", "``clk``", "tt_025C_1v80", -0.569, 1.843
   "``adc_*``", "``clk``", "ff_n40C_1v95", -0.484, 1.303
   "``aux_in_*``", "``clk``", "ss_100C_1v60", -0.692, 3.609
   "``aux_in_*``", "``clk``", "tt_025C_1v80", -0.539, 2.130
   "``aux_in_*``", "``clk``", "ff_n40C_1v95", -0.539, 1.462
   "``m_axi_*`` inputs", "``clk``", "ss_100C_1v60", -0.113, 3.482
   "``m_axi_*`` inputs", "``clk``", "tt_025C_1v80", -0.172, 1.978
   "``m_axi_*`` inputs", "``clk``", "ff_n40C_1v95", -0.164, 1.344
   "``apb_*`` inputs", "``pclk``", "ss_100C_1v60", 11.554, 0.643
   "``apb_*`` inputs", "``pclk``", "tt_025C_1v80", 10.646, 0.420
   "``apb_*`` inputs", "``pclk``", "ff_n40C_1v95", 10.413, 0.295
   "``scan_in[22:0]``", "``clk``", "ss_100C_1v60", -1.547, 3.206
   "``scan_in[22:0]``", "``clk``", "tt_025C_1v80", -0.940, 1.844
   "``scan_in[22:0]``", "``clk``", "ff_n40C_1v95", -0.748, 1.263
   "``scan_in[23]``", "``pclk``", "ss_100C_1v60", 0.519, 0.319
   "``scan_in[23]``", "``pclk``", "tt_025C_1v80", 0.203, 0.243
   "``scan_in[23]``", "``pclk``", "ff_n40C_1v95", 0.055, 0.167
   "``aux_out_*``", "``clk``", "ss_100C_1v60", 7.498, 5.464
   "``aux_out_*``", "``clk``", "tt_025C_1v80", 4.147, 3.101
   "``aux_out_*``", "``clk``", "ff_n40C_1v95", 2.692, 2.062
   "``m_axi_*`` outputs", "``clk``", "ss_100C_1v60", 8.073, 5.274
   "``m_axi_*`` outputs", "``clk``", "tt_025C_1v80", 4.418, 2.895
   "``m_axi_*`` outputs", "``clk``", "ff_n40C_1v95", 2.872, 1.924
   "``apb_prdata``, ``apb_pready``, ``irq``", "``pclk``", "ss_100C_1v60", 4.974, 2.726
   "``apb_prdata``, ``apb_pready``, ``irq``", "``pclk``", "tt_025C_1v80", 2.607, 1.473
   "``apb_prdata``, ``apb_pready``, ``irq``", "``pclk``", "ff_n40C_1v95", 1.658, 0.957
   "``apb_pslverr``", "``pclk``", "ss_100C_1v60", 11.219, 0.938
   "``apb_pslverr``", "``pclk``", "tt_025C_1v80", 10.646, 0.505
   "``apb_pslverr``", "``pclk``", "ff_n40C_1v95", 10.413, 0.325
   "``scan_out[22:0]``", "``clk``", "ss_100C_1v60", 7.593, 5.166
   "``scan_out[22:0]``", "``clk``", "tt_025C_1v80", 4.182, 2.895
   "``scan_out[22:0]``", "``clk``", "ff_n40C_1v95", 2.757, 1.938
   "``scan_out[23]``", "``pclk``", "ss_100C_1v60", 3.975, 3.215
   "``scan_out[23]``", "``pclk``", "tt_025C_1v80", 2.123, 1.739
   "``scan_out[23]``", "``pclk``", "ff_n40C_1v95", 1.354, 1.124

In functional mode ``apb_pslverr`` follows ``apb_psel``, ``apb_penable`` and ``apb_paddr[11:8]`` within the access cycle. The setup of ``apb_psel`` and ``apb_penable`` and the maximum clock-to-output of ``apb_pslverr`` are therefore those of the path through the block (up to 1.219 ns at ss_100C_1v60) plus the 10 ns budget at its other end, and so are the worst APB input figures at tt_025C_1v80 and ff_n40C_1v95. At ss_100C_1v60 the worst APB input figure, 11.554 ns at ``apb_paddr``, is that of a path into a register, and shift mode gives ``apb_paddr`` the same figure there. In shift mode the figures are the same as in functional mode within 1 ps, except for ``apb_paddr``, ``apb_psel``, ``apb_penable``, ``apb_pslverr`` and ``apb_pready``, and for ``scan_en``, which is timed in shift mode only (see Scan and test). ``test_mode`` is held by case analysis in both modes, and ``scan_en`` is held at 0 in functional mode, so no timed path starts at them there. There they have no figure and the models give them no arc. The unused AXI and APB pins are in the same list.

Timing models
-------------

Each model is written in a session that holds its own corner only, because with several corners loaded the fast model can take the slow corner's clock-to-output and hide hold misses. The setup and hold arcs carry the block's derates of 5% on cells and wires and 10% on the SRAMs, but the clock-to-output arcs do not. Set the same 5% early and late cell derate on the block's instance as on your own cells, and the model then times each port as the flat block does.

``make check-views`` checks this at every mode and corner. It times a top that holds only the model, under the delivered constraints less their reference registers and with the 5% derates, and compares each port's setup and hold slack with that of the flat block on the routed netlist and parasitics under the same constraints. Every port must agree within 20 ps, which is under a tenth of the worst setup slack of this layout (217 ps at ss_100C_1v60 under the delivered constraints) and under half of its worst hold slack of 72 ps at ff_n40C_1v95. The model's insertion delay must agree with the measured one within the same 20 ps. Every port agrees within 13.2 ps, and the models' insertion delay of both clocks agrees with the measurement within 2 ps, at every mode and corner. The largest port differences, with the port where each occurs, are:

.. list-table::
   :header-rows: 1

   * - Corner
     - Largest difference, ``func``
     - Largest difference, ``shift``
   * - ss_100C_1v60
     - 11.9 ps (``m_axi_awid[3]``)
     - 11.9 ps (``m_axi_awid[3]``)
   * - tt_025C_1v80
     - 6.8 ps (``aux_out_data[57]``)
     - 6.8 ps (``aux_out_data[57]``)
   * - ff_n40C_1v95
     - 5.6 ps (``apb_pwdata[13]``)
     - 13.2 ps (``scan_en``)

The same check times the delivered constraints on the flat block against the project's own constraints, as sign-off reads them, and requires each port's slack to agree within 20 ps. The project's constraints choose the reference register at each corner alone, the delivered ones one register for all three corners, so the two differ slightly. They differ by at most 1.7 ps.

Resets
------

Both resets are active low and may be asserted asynchronously, alone or together. Hold each reset low for at least four ``pclk`` cycles (100 ns), which is ten ``clk`` cycles. The release is synchronised inside the block into both clocks.

``rst_n`` is also ARESETn of the block's AXI4 master port. You must reset the AXI slave, and any interconnect between it and the block, with the same ``rst_n``. A write burst that ``rst_n`` cuts short has no legal continuation, and an interconnect that kept it would take the next burst's beats as the rest of the old one.

``presetn`` alone does not reset the core but stops its run. The core completes every burst it has issued, so your AXI slave must keep answering after ``presetn`` falls. STATUS and the result registers are not cleared by ``presetn``, and STATUS reads RUNNING 1 until the stop is complete. A START written before RUNNING falls is ignored, so your software must wait for RUNNING to fall before it starts the next run.

The constraints bound each reset pin to 10 ns into the block. The models give that bound as setup arcs of ``rst_n`` and ``presetn`` against ``clk`` and ``pclk`` at the reset synchronisers. They carry no hold arc for either reset, because the constraints time no hold check from a reset pin.

Pass-through bus
----------------

The 128-bit auxiliary stream crosses the block from west to east in exactly two ``clk`` cycles, registered in two stages that stand at one and two thirds of the width. Its input budget is 4.5 ns and its output budget 5.5 ns, so the chip-level segments on either side of the block must fit in what is left of the 10 ns period. The slack of each segment inside the block is given under Known risks.

Scan and test
-------------

In functional mode hold ``test_mode`` and ``scan_en`` at 0. In scan test ``test_mode`` is 1, both clocks run at 25 MHz and both reset pins are held at 1. ``test_mode`` selects the reset pins in place of the synchronised resets, so they drive every asynchronous reset directly. ``scan_en`` is 1 while the chains shift, when it holds every clock gate open, and 0 for capture. Chain N runs from ``scan_in[N]`` to ``scan_out[N]``, chains 0 to 22 on ``clk`` and chain 23 on ``pclk``. Each ``scan_out`` follows the last flop of its chain in every mode, so its value carries no meaning outside scan shift.

Your tester must pulse ``clk`` and ``pclk`` in separate capture cycles, never both in one. Both clocks may pulse on the same edges while the chains shift, because no chain mixes the clocks. The shift-mode constraints therefore drop the hold check between the two clocks, as the functional ones do, and the layout adds no delay for it. A capture cycle that pulsed both clocks would race the direct crossings, such as ``u_regs.cmd_request`` and ``u_regs.result_ack`` into their synchronisers and ``u_regs.held_config`` into ``u_regs.core_config``. At ss_100C_1v60 a ``pclk`` register launches 1.67 to 1.76 ns after the edge and a ``clk`` register captures up to 4.21 ns after it (see Clocks), so those paths would need up to about 2.5 ns of added delay, less their own.

``make report-scan`` traces each chain in the routed layout from its ``scan_in`` pin through the scan data pins to its ``scan_out`` pin, and fails unless the order is that of the stitch table and no chain mixes clocks or runs past 1,200 flops. It writes ``scan_chains.tsv``:

.. csv-table::
   :header: "Chain", "Clock", "Flops"

   0, "``clk``", 741
   1, "``clk``", 740
   2, "``clk``", 741
   3, "``clk``", 742
   4, "``clk``", 742
   5, "``clk``", 744
   6, "``clk``", 741
   7, "``clk``", 740
   8, "``clk``", 741
   9, "``clk``", 741
   10, "``clk``", 740
   11, "``clk``", 741
   12, "``clk``", 740
   13, "``clk``", 741
   14, "``clk``", 741
   15, "``clk``", 740
   16, "``clk``", 741
   17, "``clk``", 741
   18, "``clk``", 740
   19, "``clk``", 741
   20, "``clk``", 741
   21, "``clk``", 740
   22, "``clk``", 741
   23, "``pclk``", 555

The 24 chains hold 17,596 flops. ``scan_chains.tsv`` also names the first and last flop of each chain.

The shift-mode constraints and models time shift, capture and the switching of ``scan_en`` between them at the 25 MHz test period. ``scan_en`` carries an input delay of 5.0 ns against each clock, because it reaches registers and clock gates of both. Every path from its pin is also bounded to one test period (40 ns) with the clock latencies kept, which within one clock equals the period check. The models therefore carry ``scan_en`` as setup and hold arcs against ``clk`` and ``pclk``, and ``make check-views`` compares them with the flat block at each clock, where they agree within 4.5 ps. Taken over both clocks together, the port's worst slacks agree within 13.2 ps, at ff_n40C_1v95. The figures below are those of ``port_timing.rst``, from the flat block at zero input slew, counted from each clock pin.

.. csv-table::
   :header: "Clock", "Corner", "Setup (ns)", "Hold (ns)"

   "``clk``", "ss_100C_1v60", 10.848, 2.701
   "``clk``", "tt_025C_1v80", 5.755, 1.568
   "``clk``", "ff_n40C_1v95", 3.478, 1.068
   "``pclk``", "ss_100C_1v60", 6.638, -1.039
   "``pclk``", "tt_025C_1v80", 3.702, -0.599
   "``pclk``", "ff_n40C_1v95", 2.306, -0.399

The ``clk`` registers set both limits at every corner. At ss_100C_1v60 ``scan_en`` must reach the block's pin at least 10.848 ns before a rising edge at the ``clk`` pin and stay stable for 2.701 ns after it. With the clocks on the tester's edges, that leaves about 26.5 ns of each 40 ns cycle in which your path from the tester may change ``scan_en`` at the block's pin.

SRAM macros
-----------

The PDK has only a typical view of ``sky130_sram_2kbyte_1rw1r_32x512_8``. The block's timing of every path into and out of the macros rests on that view at all three corners, with a derate of 10% early and late. Every macro input and output is registered beside the macro.

The ten single-port SRAMs (``u_strip0``, ``u_strip1`` and ``u_ref0`` to ``u_ref7``) hold ``clk1`` low, and every SRAM takes ``clk0`` from a clock gate enabled by the registered select of port 0. Only the ``clk0`` pins and the ``clk1`` pins of the four dual-port SRAMs are therefore counted in the insertion delay. Nothing changes at the block's ports.

Spare cells
-----------

The block carries 52 spare groups for metal-only fixes, one per 200 x 200 um tile of logic. Each group holds ten approved cells and a tie cell: ``a21oi_2``, ``buf_2``, ``dfrtp_2``, two ``inv_2``, ``mux2_2``, two ``nand2_2``, two ``nor2_2`` and ``conb_1``. Their inputs are tied and their outputs left open, so that a fix can use them by changing metal and via layers only. The place and cells of each group are listed in ``spare_cells.tsv``, which is delivered with the views. The 572 spare cells are counted in the cell list.

Known risks
-----------

The design was planned around several risks. Each is answered below with a figure of release 1.4.2. The slacks are those of the delivered functional constraints on the flat block, the worst setup slack at ss_100C_1v60 and the worst hold slack at ff_n40C_1v95, written by ``make check-views`` to ``risks.rst`` for every corner. The views' worst slacks under both sets of constraints are given under Parasitics. The cell counts come from ``cell_list.rpt``, and the count after synthesis from the sign-off run.

.. list-table::
   :header-rows: 1

   * - Risk
     - Measured on
     - Figure
   * - Fan-out of the strip pixel to the 17 lanes of a row
     - Pixel tree registers in the rows, and the lanes' multiply registers
     - setup 4.917 ns and 0.466 ns, hold 0.165 ns and 0.250 ns
   * - Reference reads from eight macros
     - Wall read registers, read hub, window registers in the rows
     - setup 1.391, 0.695 and 0.537 ns, hold 0.203, 0.162 and 0.148 ns
   * - Single-cycle 27-bit accumulate
     - Lane sum registers
     - setup 0.391 ns, hold 0.216 ns
   * - Pass-through bus in two stages
     - Input to stage 1, stage 1 to stage 2, stage 2 to ``aux_out_*``
     - setup 1.401, 5.265 and 0.921 ns
   * - Growth of adders and multiplexer trees
     - Adder cells (``fa``, ``ha``, ``maj3``) and multiplexers (``mux2``, ``mux2i``, ``mux4``) of the routed netlist
     - 2,454 adder cells and 3,745 multiplexers, 64,212 cells of synthesized logic and 301 of the ECO's logic, against 84,164 cells after synthesis (17,596 of them registers)
   * - Hold fixing on the approved cell list
     - Hold buffers of the routed netlist
     - 3,035 hold buffers of 10 cell types, and 0 cells off the approved list in 206,823
   * - Global-route overflow
     - Gcell edges short of tracks after the global router's repair in the route stage
     - 12,492 tracks over capacity, the global router's own sum over layers. Detailed routing ends with 0 violations, and the routing and DRC checks of sign-off pass

The congestion report of the route stage gives the overflow in each horizontal band between the macro rows, as ``flow/congestion_map.py`` counts it:

.. csv-table::
   :header: "Band", "y (um)", "Gcell edges over capacity", "Tracks over capacity"

   "Corridor along the south edge", "0 to 146.2", "1,312", "2,715"
   "South tier, 6 SRAMs", "146.2 to 829.3", "1,250", "2,881"
   "Slot between the south tier and the middle row", "829.3 to 930.0", "1,612", "4,093"
   "Middle row, 3 SRAMs", "930.0 to 1,346.5", 72, 83
   "Slot between the middle row and the north tier", "1,346.5 to 1,443.5", 313, 536
   "North tier, 5 SRAMs", "1,443.5 to 2,126.7", 314, 601
   "Gap above the north tier", "2,126.7 to 2,154.2", 25, 25

The report is the one that the global route of the whole block writes after repair, before the clock pads are laid, and the route stage keeps it aside while the pads and the resized clock buffers are routed. It gives the capacity and usage of each gcell edge summed over its layers, and the bands count the usage above that capacity, so they add up to 10,934 tracks against the router's own sum over layers of 12,492 tracks for the same route. The slots on either side of the middle row also carry the clock trunk, its taps and the gate clones. The slot below the middle row holds more than a third of the overflow, and with the south tier and the corridor nearly nine tenths of it. An ECO that adds cells or wires in that slot, in the south tier or in the corridor will find few spare tracks there.

Known limits
------------

- The SRAM timing rests on the typical view at every corner, with a 10% derate.
- The models cover the functional and shift modes only. ``test_mode`` is held by case analysis in both and has no arc, and ``scan_en`` has arcs in the shift mode only.
- Exceptions with ``-through`` or ``-to`` are left out of the models, so a model may be tighter than the block. The 10 ns bound on the reset pins also reaches the pins of the test-mode reset multiplexers, which a model cannot hold, so the models keep only its part at the reset synchronisers.
- The clock-to-output arcs of the models carry no derate, so you must derate the block's instance as your own cells.
- The delivered constraints take one reference register for all corners. Sign-off chooses one at each corner alone.
- The latest arrival and skew of ``clk`` miss the release's targets (see Clocks).
- The power and the IR drop are estimates, and the IR drop is the block's own share with the grid fed at every strap.
- The open items of the release are listed in the release notes.
