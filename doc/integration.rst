Sarlat-FAVG integration notes
=============================

Sarlat-FAVG is delivered as a hard block on sky130hd: one flat cell ``sarlat_favg`` with fourteen SRAM macros inside, its signal pins on met2 and met3 at the die edge and its supply on horizontal met5 straps. The die is 2,811.06 x 2,162.40 um. These notes give what you must provide around the block at the chip level. The behaviour at the ports is in the interface document.

The figures in these notes come from the views of the released layout r47 (release 1.1) and from its sign-off run. Layout r47 is a functional ECO on layout r46 of release 1.0 that adds MIN_STRIPS.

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
     - The flat routed netlist with clock tree, repair and hold buffers, taps and fill, without and with the supply pins
   * - Parasitics
     - ``sarlat_favg_ss_100C_1v60.spef``, ``sarlat_favg_tt_025C_1v80.spef``, ``sarlat_favg_ff_n40C_1v95.spef``
     - The routed wires, extracted as sign-off extracts them, with the PDK's rules derived from its calibre decks (maximum RC at ss, nominal at tt and minimum at ff) and the resistance of each via cut
   * - Timing models
     - ``sarlat_favg_func_CORNER.lib``, ``sarlat_favg_shift_CORNER.lib``
     - One cell for each mode and corner, with the setup and hold of each input, the clock-to-output of each output, the clock insertion delay and the pin loads
   * - Constraints
     - ``sarlat_favg_func.sdc``, ``sarlat_favg_shift.sdc``
     - The block's constraints of each mode, self-contained, with names from the routed netlist. The shift constraints, and the shift models with them, are written from the test-mode constraints, which hold ``test_mode`` at 1 and leave ``scan_en`` free, so that shift, capture and the switching of ``scan_en`` between them are timed at the 25 MHz test period. Use them when you time the block flat
   * - Reports
     - ``cell_list.rpt``, ``scan_chains.tsv``, ``pins.rst``, ``straps.rst``, ``clocks.rst``, ``port_timing.rst``, ``risks.rst``
     - The cell list of the routed netlist, the routed scan chains, and the tables of this page

You build the views of release 1.1 from layout r47 and check them with:

.. code-block:: sh

   make -j4 eco-views eco-check-views

These targets run the steps of ``make views check-views`` on the ECO database, with the test-mode constraints for shift, and the results go to ``build/sarlat_favg/eco/views``. Each view is rebuilt only when the content of its inputs changes. With four jobs, beside other runs, the whole build and its checks took 36 minutes. ``make eco-test-check-views`` plants a fault in a copy of each view and passes only if the checks refuse every copy. The views of release 1.0 can still be built from layout r46 with ``make views check-views``, into ``build/sarlat_favg/views``.

Every view is written without a date, host, user or build folder in it, so the same layout and commit always give the same bytes. The GDS carries zero dates in its library and cell headers, as the stream writer leaves them when it omits timestamps, and ``make check-gds`` fails on a GDS with dates. The parasitics carry an empty ``*DATE``, and the cell list names its netlist without a folder. Two whole builds of the release 1.1 views into two empty folders, at commit ``76910d9``, gave the same sha256 for each of 21 files: the 17 views that the release notes list, the tables of pins, straps and clocks of these notes, and their checksum table.

Parasitics
----------

Each corner's parasitics are extracted in a session of their own, by the same open extractor and with the same settings as sign-off: the PDK's rules of the corner, the first process corner of the rules file, and the resistance of each via cut (9.3 ohm for ``mcon``, 4.5 ohm for ``via``, 3.41 ohm for ``via2`` and ``via3``, and 0.38 ohm for ``via4``), which the technology LEF leaves at zero. The layout is read from its DEF, because the open tool cannot read the router's database. At each of the three corners the result equals sign-off's SPEF byte for byte except for the date line.

In release 1.0 the views took their parasitics from the router's own extractor, without the via resistances. At ff_n40C_1v95 that gave 4.6% more total capacitance than sign-off's extraction (972.8 pF against 930.4 pF on the 103,431 nets that both hold) and 4.4% less resistance, with per-net capacitance 24% higher at the median. With those parasitics the views read the worst hold slack 27 ps higher and the worst setup slack 146 ps lower than sign-off. The constraints were not the cause, because the project's constraints gave the same worst hold slack as the delivered ones on the old parasitics. The table gives the worst slacks of functional mode on the flat block of r46.

.. list-table::
   :header-rows: 1

   * - Parasitics
     - Constraints
     - Setup, ss_100C_1v60 (ns)
     - Hold, ff_n40C_1v95 (ns)
   * - Router's extractor, release 1.0
     - project
     - 0.050
     - 0.127
   * - Router's extractor, release 1.0
     - delivered
     - 0.050
     - 0.127
   * - Sign-off's extraction
     - project
     - 0.196
     - 0.100
   * - Sign-off's extraction
     - delivered
     - 0.196
     - 0.096
   * - Sign-off run
     - project
     - 0.196
     - 0.100

Under the project's constraints the views of release 1.1 give a worst setup slack of 0.196 ns at ss_100C_1v60 and a worst hold slack of 0.100 ns at ff_n40C_1v95, and under the delivered constraints 0.196 ns and 0.097 ns, against 0.196 ns and 0.100 ns in the sign-off run of r47.

The clock insertion delays, port figures, risk slacks and model differences in these notes are those of sign-off's extraction. In release 1.0 the least insertion of ``clk`` at ss_100C_1v60, for example, grew from 6.383 ns to 6.480 ns with it.

Outline and pins
----------------

The abstract is the die, 2,811.06 x 2,162.40 um, with its origin at the lower left corner. Every signal pin is a rectangle that touches the die edge, on met3 at the west and east edges and on met2 at the north and south edges.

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

The table below gives each group of pins and the span of their centers along the edge, measured from the die's lower edge (west and east) or left edge (north and south). The span of each bus is in ``build/sarlat_favg/eco/views/pins.rst``, which ``make eco-views`` writes from the abstract with ``flow/views.tcl`` (step ``tables``). The ECO moved no pin and no strap.

.. csv-table::
   :header: "Edge", "Pins", "Count", "Layer", "From (um)", "To (um)"
   :widths: 8 50 8 8 12 12

   "West", "``aux_in_data[127:0]``, ``aux_in_valid``", 129, "met3", 9.86, 120.70
   "West", "``clk``", 1, "met3", 55.42, 55.42
   "West", "``rst_n``, ``adc_*``", 20, "met3", 122.74, 135.66
   "North", "``m_axi_*``", 282, "met2", 1053.17, 1333.77
   "East", "``aux_out_data[127:0]``, ``aux_out_valid``", 129, "met3", 9.18, 123.42
   "South", "``apb_*`` but the seven below, ``irq``, ``pclk``, ``presetn``, ``test_mode``", 85, "met2", 567.41, 606.05
   "South", "``scan_in[23:0]``, ``scan_out[23:0]``", 48, "met2", 816.73, 838.35
   "South", "``scan_en``", 1, "met2", 1305.71, 1305.71
   "South", "``apb_paddr[1:0]``, ``apb_pwdata[11:10]``, ``apb_pprot[2:0]``", 7, "met2", 2239.51, 2243.65

Note that seven APB pins stand about 1,630 um east of the other APB pins, and that ``clk`` stands among the ``aux_in_data`` pins.

Blockages
---------

The abstract obstructs li1 and met1 to met4 over the whole die, so you must not route over the block on those layers, and your signals reach each pin from outside the die. On met5 the block carries no signal, only its supply straps. met5 is obstructed everywhere except in a horizontal band along each strap, across the full width of the die, so that 93.8% of the die area is obstructed on met5. Inside those bands you may lay only your own supply straps of the same net, over the block's.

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

A regular pair is left out where it would crowd a macro ring, and extra straps lie over the met4 rings of the turned macros, off the regular pattern. Lay a met5 strap of your grid over every strap of the block, with the same net and width, so that your grid lands on them. Every strap runs from 8.28 um to 2,802.78 um along x. The table below lists the straps off the regular pattern and the regular places left empty. The full list of 84 straps is written by ``make eco-views`` to ``build/sarlat_favg/eco/views/straps.rst``.

.. csv-table::
   :header: "Net", "Center y (um)", "Strap"

   "VGND", 148.39, "over a macro ring"
   "VPWR", 151.79, "over a macro ring"
   "VGND", 820.23, "over a macro ring"
   "VPWR", 823.63, "over a macro ring"
   "VGND", 1436.16, "regular place left empty"
   "VGND", 1459.57, "over a macro ring"
   "VPWR", 1462.97, "over a macro ring"
   "VPWR", 1463.36, "regular place left empty"
   "VGND", 2131.41, "over a macro ring"
   "VPWR", 2134.81, "over a macro ring"
   "VGND", 2143.36, "regular place left empty"

Sign-off computes the block's power and static IR drop on the sign-off workload in functional mode at tt_025C_1v80, with 8 mW added for each SRAM to the power of its Liberty view. The block draws 280.4 mW, of which 189.6 mW is in the 14 SRAMs. The worst drop is 1.89 mV (0.105%). The drop is computed with the grid fed at every met5 strap, so it is the block's own share only. Your grid's drop down to the straps adds to it, and the sum must stay within the budget of 3% per rail.

Clocks
------

``clk`` is 100 MHz and ``pclk`` 40 MHz, asynchronous to each other. In scan test, shift and capture alike, both run at 25 MHz. Each clock reaches its registers through the block's own tree, and ``clk`` also reaches the SRAMs. The insertion delay below is measured on the final layout at each corner, one corner per timing session, by ``make report-timing`` (``flow/views.tcl``, step ``timing``). The arrival at each register and at each SRAM clock pin is taken midway between its early and late arrival under the constraints' 5% derates. The SRAM clock pins are counted because the timing model's insertion delay covers every pin that starts a clock-to-output arc. Clock gates start no such arc and are left out. Earliest and latest are the derated extremes.

.. csv-table::
   :header: "Clock", "Corner", "Registers and SRAM clock pins", "Earliest (ns)", "Min (ns)", "Mean (ns)", "Max (ns)", "Latest (ns)", "Skew (ns)"

   "``clk``", "ss_100C_1v60", "17,077", 6.149, 6.473, 6.689, 6.952, 7.299, 0.479
   "``clk``", "tt_025C_1v80", "17,077", 3.488, 3.671, 3.792, 3.939, 4.136, 0.268
   "``clk``", "ff_n40C_1v95", "17,077", 2.296, 2.417, 2.487, 2.572, 2.701, 0.155
   "``pclk``", "ss_100C_1v60", "555", 1.860, 1.958, 1.986, 2.073, 2.177, 0.115
   "``pclk``", "tt_025C_1v80", "555", 1.053, 1.108, 1.124, 1.185, 1.244, 0.077
   "``pclk``", "ff_n40C_1v95", "555", 0.691, 0.727, 0.737, 0.771, 0.809, 0.043

Sign-off checks how far the clock of each port register lies from the mean arrival. At ss_100C_1v60 the largest distance is 0.234 ns for ``clk``. The clock slew at the registers is at most 148.8 ps at tt_025C_1v80.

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

Port figures of each mode and corner, the worst of each bus on each clock at 20 fF and zero input slew, are in ``port_timing.rst``, which ``make report-ports`` writes. The ``scan_in`` and ``scan_out`` pins of each chain are given under the clock of the chain's flops, as the stitch table of the layout (``scan_chains.tsv`` of the ECO stage) names it, and the report fails where the constraints time a scan pin on another clock. A port gets a figure only from the paths that start or end at it. The ports that no timed path reaches are listed below each mode's table without a figure. The worst of each group in functional mode is below. The figures of an input are its setup and hold, and those of an output its maximum and minimum clock-to-output, all counted from the clock pin.

.. csv-table::
   :header: "Ports", "Clock", "Corner", "Setup or max clock-to-output (ns)", "Hold or min clock-to-output (ns)"

   "``adc_*``", "``clk``", "ss_100C_1v60", -3.944, 5.773
   "``adc_*``", "``clk``", "tt_025C_1v80", -2.394, 3.319
   "``adc_*``", "``clk``", "ff_n40C_1v95", -1.636, 2.193
   "``aux_in_*``", "``clk``", "ss_100C_1v60", -3.761, 6.235
   "``aux_in_*``", "``clk``", "tt_025C_1v80", -2.240, 3.541
   "``aux_in_*``", "``clk``", "ff_n40C_1v95", -1.549, 2.330
   "``m_axi_*`` inputs", "``clk``", "ss_100C_1v60", -3.029, 5.804
   "``m_axi_*`` inputs", "``clk``", "tt_025C_1v80", -1.872, 3.380
   "``m_axi_*`` inputs", "``clk``", "ff_n40C_1v95", -1.265, 2.209
   "``apb_*`` inputs", "``pclk``", "ss_100C_1v60", 11.150, 1.094
   "``apb_*`` inputs", "``pclk``", "tt_025C_1v80", 10.605, 0.700
   "``apb_*`` inputs", "``pclk``", "ff_n40C_1v95", 10.390, 0.463
   "``scan_in[22:0]``", "``clk``", "ss_100C_1v60", -4.075, 5.899
   "``scan_in[22:0]``", "``clk``", "tt_025C_1v80", -2.373, 3.382
   "``scan_in[22:0]``", "``clk``", "ff_n40C_1v95", -1.623, 2.222
   "``scan_in[23]``", "``pclk``", "ss_100C_1v60", -0.679, 1.253
   "``scan_in[23]``", "``pclk``", "tt_025C_1v80", -0.446, 0.761
   "``scan_in[23]``", "``pclk``", "ff_n40C_1v95", -0.331, 0.485
   "``aux_out_*``", "``clk``", "ss_100C_1v60", 10.040, 7.996
   "``aux_out_*``", "``clk``", "tt_025C_1v80", 5.572, 4.495
   "``aux_out_*``", "``clk``", "ff_n40C_1v95", 3.578, 2.936
   "``m_axi_*`` outputs", "``clk``", "ss_100C_1v60", 10.784, 7.637
   "``m_axi_*`` outputs", "``clk``", "tt_025C_1v80", 5.910, 4.281
   "``m_axi_*`` outputs", "``clk``", "ff_n40C_1v95", 3.820, 2.800
   "``apb_prdata``, ``apb_pready``, ``irq``", "``pclk``", "ss_100C_1v60", 5.827, 3.083
   "``apb_prdata``, ``apb_pready``, ``irq``", "``pclk``", "tt_025C_1v80", 3.113, 1.691
   "``apb_prdata``, ``apb_pready``, ``irq``", "``pclk``", "ff_n40C_1v95", 1.961, 1.091
   "``apb_pslverr``", "``pclk``", "ss_100C_1v60", 11.150, 0.838
   "``apb_pslverr``", "``pclk``", "tt_025C_1v80", 10.605, 0.449
   "``apb_pslverr``", "``pclk``", "ff_n40C_1v95", 10.390, 0.279
   "``scan_out[22:0]``", "``clk``", "ss_100C_1v60", 10.185, 7.837
   "``scan_out[22:0]``", "``clk``", "tt_025C_1v80", 5.673, 4.351
   "``scan_out[22:0]``", "``clk``", "ff_n40C_1v95", 3.668, 2.828
   "``scan_out[23]``", "``pclk``", "ss_100C_1v60", 4.449, 3.561
   "``scan_out[23]``", "``pclk``", "tt_025C_1v80", 2.400, 1.938
   "``scan_out[23]``", "``pclk``", "ff_n40C_1v95", 1.519, 1.243

In functional mode ``apb_pslverr`` follows ``apb_psel``, ``apb_penable`` and ``apb_paddr[11:8]`` within the access cycle. The worst figures of the APB inputs and of ``apb_pslverr`` are therefore those of the path through the block (1.150 ns at ss_100C_1v60) plus the 10 ns budget at its other end. In shift mode the figures are the same as in functional mode, except for ``apb_paddr``, ``apb_psel``, ``apb_penable``, ``apb_pslverr`` and ``apb_pready``, and for ``scan_en``, which is timed in shift mode only (see Scan and test). ``test_mode`` is held by case analysis in both modes, and ``scan_en`` is held at 0 in functional mode, so no timed path starts at them there. There they have no figure and the models give them no arc. The unused AXI and APB pins are in the same list.

Timing models
-------------

Each model is written in a session that holds its own corner only, because with several corners loaded the fast model can take the slow corner's clock-to-output and hide hold misses. The setup and hold arcs carry the block's derates of 5% on cells and wires and 10% on the SRAMs, but the clock-to-output arcs do not. Set the same 5% early and late cell derate on the block's instance as on your own cells, and the model then times each port as the flat block does.

``make eco-check-views`` checks this at every mode and corner. It times a top that holds only the model, under the delivered constraints less their reference registers and with the 5% derates, and compares each port's setup and hold slack with that of the flat block on the routed netlist and parasitics under the same constraints. Every port must agree within 20 ps, which is about a tenth of the worst setup slack of this layout (196 ps at ss_100C_1v60 under the delivered constraints) and a fifth of its worst hold slack of 100 ps at ff_n40C_1v95. The model's insertion delay must agree with the measured one within the same 20 ps. In release 1.1 every port agrees within 20 ps and the models' insertion delay of both clocks agrees with the measurement within 2 ps, at every mode and corner. The largest port differences, with the port where each occurs, are:

.. list-table::
   :header-rows: 1

   * - Corner
     - Largest difference, ``func``
     - Largest difference, ``shift``
   * - ss_100C_1v60
     - 11.2 ps (``m_axi_awid[1]``)
     - 11.2 ps (``m_axi_awid[1]``)
   * - tt_025C_1v80
     - 10.0 ps (``aux_out_data[89]``)
     - 10.0 ps (``aux_out_data[89]``)
   * - ff_n40C_1v95
     - 4.8 ps (``apb_pwdata[4]``)
     - 4.8 ps (``apb_pwdata[4]``)

The same check times the delivered constraints on the flat block against the project's own constraints, as sign-off reads them, and requires each port's slack to agree within 20 ps. The project's constraints choose the reference register at each corner alone, the delivered ones one register for all three corners, so the two differ by a few picoseconds.

Resets
------

Both resets are active low and may be asserted asynchronously, alone or together. Hold each reset low for at least four ``pclk`` cycles (100 ns), which is ten ``clk`` cycles. The release is synchronised inside the block into both clocks.

``rst_n`` is also ARESETn of the block's AXI4 master port. You must reset the AXI slave, and any interconnect between it and the block, with the same ``rst_n``. A write burst that ``rst_n`` cuts short has no legal continuation, and an interconnect that kept it would take the next burst's beats as the rest of the old one.

The constraints bound each reset pin to 10 ns into the block. The models give that bound as setup arcs of ``rst_n`` and ``presetn`` against ``clk`` and ``pclk`` at the reset synchronisers. They carry no hold arc for either reset, because the constraints time no hold check from a reset pin.

Pass-through bus
----------------

The 128-bit auxiliary stream crosses the block from west to east in exactly two ``clk`` cycles, registered in two stages that stand at one and two thirds of the width. Its input budget is 4.5 ns and its output budget 5.5 ns, so the chip-level segments on either side of the block must fit in what is left of the 10 ns period. The slack of each segment inside the block is given under Known risks.

Scan and test
-------------

In functional mode hold ``test_mode`` and ``scan_en`` at 0. In scan test ``test_mode`` is 1, both clocks run at 25 MHz and both reset pins are held at 1. ``test_mode`` selects the reset pins in place of the synchronised resets, so they drive every asynchronous reset directly. ``scan_en`` is 1 while the chains shift, when it holds every clock gate open, and 0 for capture. Chain N runs from ``scan_in[N]`` to ``scan_out[N]``, chains 0 to 22 on ``clk`` and chain 23 on ``pclk``. Each ``scan_out`` follows the last flop of its chain in every mode, so its value carries no meaning outside scan shift.

``make report-scan`` traces each chain in the routed layout from its ``scan_in`` pin through the scan data pins to its ``scan_out`` pin, and fails unless the order is that of the stitch table and no chain mixes clocks or runs past 1,200 flops. It writes ``scan_chains.tsv``:

.. csv-table::
   :header: "Chain", "Clock", "Flops"

   0, "``clk``", 741
   1, "``clk``", 744
   2, "``clk``", 742
   3, "``clk``", 741
   4, "``clk``", 743
   5, "``clk``", 743
   6, "``clk``", 741
   7, "``clk``", 741
   8, "``clk``", 741
   9, "``clk``", 741
   10, "``clk``", 741
   11, "``clk``", 740
   12, "``clk``", 741
   13, "``clk``", 741
   14, "``clk``", 741
   15, "``clk``", 741
   16, "``clk``", 741
   17, "``clk``", 741
   18, "``clk``", 741
   19, "``clk``", 740
   20, "``clk``", 741
   21, "``clk``", 741
   22, "``clk``", 741
   23, "``pclk``", 555

The 24 chains hold 17,604 flops. The ECO stitched each of its nine new flops into the chain of the register bit beside it, so chain 1 grew from 741 to 744 flops and chain 23 from 549 to 555. ``scan_chains.tsv`` also names the first and last flop of each chain.

The shift-mode constraints and models time shift, capture and the switching of ``scan_en`` between them at the 25 MHz test period. ``scan_en`` carries an input delay of 5.0 ns against each clock, because it reaches registers and clock gates of both. Every path from its pin is also bounded to one test period (40 ns) with the clock latencies kept, which within one clock equals the period check. The models therefore carry ``scan_en`` as setup and hold arcs against ``clk`` and ``pclk``, and ``make eco-check-views`` compares them with the flat block at each clock, where they agree within 2.5 ps. The figures below are those of ``port_timing.rst``, from the flat block at zero input slew, counted from each clock pin.

.. csv-table::
   :header: "Clock", "Corner", "Setup (ns)", "Hold (ns)"

   "``clk``", "ss_100C_1v60", 9.949, 5.434
   "``clk``", "tt_025C_1v80", 5.199, 3.102
   "``clk``", "ff_n40C_1v95", 3.095, 2.013
   "``pclk``", "ss_100C_1v60", 4.471, -0.715
   "``pclk``", "tt_025C_1v80", 2.488, -0.312
   "``pclk``", "ff_n40C_1v95", 1.565, -0.238

The ``clk`` registers set the limits, because their clock arrives later than that of ``pclk`` (see Clocks). At ss_100C_1v60 ``scan_en`` must reach the block's pin at least 9.949 ns before a rising edge at the ``clk`` pin and stay stable for 5.434 ns after it. With both clocks on the tester's edges, that leaves about 24.6 ns of each 40 ns cycle in which your path from the tester may change ``scan_en`` at the block's pin.

SRAM macros
-----------

The PDK has only a typical view of ``sky130_sram_2kbyte_1rw1r_32x512_8``. The block's timing of every path into and out of the macros rests on that view at all three corners, with a derate of 10% early and late. Every macro input and output is registered beside the macro, and the read data reach their capture register about 3.6 ns after the falling edge at the slow corner, an estimate from the typical view.

Known risks
-----------

The architecture named several risks. Each is answered below with a figure of layout r47. The slacks are those of the delivered functional constraints on the flat block, the worst setup slack at ss_100C_1v60 and the worst hold slack at ff_n40C_1v95, written by ``make eco-check-views`` to ``risks.rst`` for every corner. The views' worst slacks under both sets of constraints are given under Parasitics. Under the delivered constraints the worst hold slack at ff_n40C_1v95 is 0.097 ns, on the path from ``aux_in_data`` to the first pass-through stage, because those constraints take one reference register for all corners. The cell counts come from ``cell_list.rpt``, and those after synthesis from the log of the patched synthesis, which maps the whole design anew, so its count differs from that of the layout.

.. list-table::
   :header-rows: 1

   * - Risk
     - Measured on
     - Figure
   * - Fan-out of the strip pixel to the 17 lanes of a row
     - Pixel tree registers in the rows, and the lanes' multiply registers
     - setup 5.586 ns and 0.246 ns, hold 0.188 ns and 0.246 ns
   * - Reference reads from eight macros
     - Wall read registers, read hub, window registers in the rows
     - setup 1.963, 0.574 and 1.575 ns, hold 0.234, 0.175 and 0.212 ns
   * - Single-cycle 27-bit accumulate
     - Lane sum registers
     - setup 0.256 ns, hold 0.225 ns
   * - Pass-through bus in two stages
     - Input to stage 1, stage 1 to stage 2, stage 2 to ``aux_out_*``
     - setup 1.640, 5.666 and 1.187 ns
   * - Growth of adders and multiplexer trees
     - Adder cells (``fa``, ``ha``, ``maj3``) and multiplexers (``mux2``, ``mux2i``, ``mux4``) of the routed netlist
     - 2,525 adder cells and 7,464 multiplexers, 68,012 cells of synthesized logic and 287 gates of the ECO, against 89,825 cells after the patched synthesis (17,604 of them registers)
   * - Hold fixing on the approved cell list
     - Hold buffers of the routed netlist
     - 3,316 hold buffers of 12 cell types, and 0 cells off the approved list in 220,474
   * - Global-route overflow
     - Gcell edges short of tracks after the global router's repair in the route stage of r46
     - 6,979 tracks over capacity, the global router's own sum over layers. Detailed routing ends with 0 violations, and the routing and DRC checks of sign-off pass

The overflow figures are those of the route stage of r46, because the ECO routes only the nets that it touched and reruns no global route of the whole block. The congestion report of that stage gives the overflow in each horizontal band between the macro rows, as ``flow/congestion_map.py`` counts it:

.. csv-table::
   :header: "Band", "y (um)", "Gcell edges over capacity", "Tracks over capacity"

   "Corridor along the south edge", "0 to 146.2", 893, "1,535"
   "South tier, 6 SRAMs", "146.2 to 829.3", 695, "1,343"
   "Slot between the south tier and the middle row", "829.3 to 936.9", 853, "1,817"
   "Middle row, 3 SRAMs", "936.9 to 1,353.4", 1, 2
   "Slot between the middle row and the north tier", "1,353.4 to 1,457.3", 331, 591
   "North tier, 5 SRAMs", "1,457.3 to 2,140.4", 255, 564

The report gives the capacity and usage of each gcell edge summed over its layers, and the bands count the usage above that capacity, so they add up to 5,852 tracks and not to the router's 6,979. An ECO that adds cells or wires in the slot between the south tier and the middle row, in the corridor or in the south tier will find few spare tracks there.

Known limits
------------

- The SRAM timing rests on the typical view at every corner, with a 10% derate.
- The models cover the functional and shift modes only. ``test_mode`` is held by case analysis in both and has no arc, and ``scan_en`` has arcs in the shift mode only.
- Exceptions with ``-through`` or ``-to`` are left out of the models, so a model may be tighter than the block. The 10 ns bound on the reset pins also reaches the pins of the test-mode reset multiplexers, which a model cannot hold, so the models keep only its part at the reset synchronisers.
- The clock-to-output arcs of the models carry no derate, so you must derate the block's instance as your own cells.
- The delivered constraints take one reference register for all corners. Sign-off chooses one at each corner alone.
- The IR drop is the block's own share with the grid fed at every strap.
- The open items of the release are listed in the release notes.
