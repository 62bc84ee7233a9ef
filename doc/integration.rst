Sarlat-FAVG integration notes
=============================

Sarlat-FAVG is delivered as a hard block with its GDS, LEF, Liberty for each corner, routed netlist, SPEF and constraints. These notes give what you must provide around it at the chip level. The behaviour at the ports is in the interface document.

Clocks and resets
-----------------

``clk`` is 100 MHz and ``pclk`` 40 MHz, asynchronous to each other. In scan shift both run at 25 MHz. Both resets are active low and may be asserted asynchronously. Hold each reset low for at least 100 ns (four ``pclk`` cycles).

``rst_n`` is also ARESETn of the block's AXI4 master port. You must reset the AXI slave, and any interconnect between it and the block, with the same ``rst_n``. A write burst that ``rst_n`` cuts short has no legal continuation, and an interconnect that keeps it would take the next burst's beats as the rest of the old one.

The port timing budgets are counted from the mean arrival of the block's clock at its registers, as the constraints state. The block's insertion delay is reported with each release.

Pins and layers
---------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - West
     - ``adc_*``, ``aux_in_*``, ``clk``, ``rst_n``
   * - East
     - ``aux_out_*``
   * - North
     - ``m_axi_*``
   * - South
     - ``apb_*``, ``irq``, ``pclk``, ``presetn``, ``scan_*``, ``test_mode``

Signals use met1 to met4. The block's grid uses met4 and met5 straps, and met5 carries no signal: the chip grid lands on the block's met5 straps. Each SRAM counts 8 mW in the static IR-drop budget of 3% per rail.

Pass-through bus
----------------

The 128-bit auxiliary stream crosses the block from west to east in exactly two ``clk`` cycles. Its input budget is 4.5 ns and its output budget 5.5 ns, so the chip-level segments on either side of the block must fit in what is left of the 10 ns period.

Scan
----

There are 24 scan chains, none longer than 1,200 flops, none mixing ``clk`` and ``pclk``. Chain N runs from ``scan_in[N]`` to ``scan_out[N]``: chains 0 to 22 shift on ``clk`` and chain 23 on ``pclk``, and the constraints time each scan port against its chain's clock. Shift both clocks at 25 MHz. Hold ``test_mode`` and ``scan_en`` at 0 in functional mode. In test mode the raw reset ports drive every asynchronous reset directly.

Views
-----

The views are built from the final layout into ``build/sarlat_favg/views``. The GDS is ``build/sarlat_favg/final/sarlat_favg.gds``, with the block's pin shapes also drawn on the metal datatype, so that chip-level wires can end on them.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Contents
   * - Abstract
     - ``sarlat_favg.lef``
     - The die outline, each signal pin on met2 (north and south edges) or met3 (west and east edges), ``VPWR`` and ``VGND`` on the met5 straps, and obstructions over the whole die on every layer up to met5
   * - Timing models
     - ``sarlat_favg_ss_100C_1v60.lib``, ``sarlat_favg_tt_025C_1v80.lib``, ``sarlat_favg_ff_n40C_1v95.lib``
     - One cell ``sarlat_favg`` for each corner, with the setup and hold of each input, the clock-to-output of each output, the clock insertion delay and the pin loads
   * - Parasitics
     - ``sarlat_favg_CORNER.spef`` for each of the three corners
     - The routed wires, extracted with the kit's rules
   * - Netlist
     - ``sarlat_favg.v``
     - The flat routed netlist, with clock tree, repair buffers, taps and fill
   * - Constraints
     - ``sarlat_favg.sdc``
     - The functional-mode constraints of the block, with names from the routed netlist

The parasitics come from the kit's extraction rules derived from its calibre decks (``libs.tech/openlane`` of the PDK): ``rules.openrcx.sky130A.max.calibre`` for ss_100C_1v60, ``nom`` for tt_025C_1v80 and ``min`` for ff_n40C_1v95. The SRAM macros have a typical view only, which is used at every corner.

Each timing model is written in a session that holds its own corner only. With several corners loaded, the fast model can take the slow corner's clock-to-output, which hides hold misses at the chip level. The models are written without the driving cell of the constraints, so every arc starts at the block's port, and you set the drivers and input slews of the block's ports at the chip level. Exceptions with ``-through`` or ``-to`` are left out of the models, so a model may be tighter than the block. The test inputs are held by case analysis, so the models cover functional mode only.

In the constraints file each port budget counts from the register nearest the mean clock arrival (``-reference_pin``). Use this file when you time the block flat. At the chip level the timing models stand in for it.

Rebuilding the views
~~~~~~~~~~~~~~~~~~~~

Build the layout first (``make layout``), then run:

.. code-block:: sh

   make views
   make check-views

Each view is rebuilt only when the content of its inputs changes: the final database, the constraints, the kit's Liberty and extraction rules, and ``flow/views.tcl``. ``make view-lef``, ``view-spef``, ``view-lib``, ``view-sdc`` and ``view-netlist`` build one view, and ``make view-lib-ss_100C_1v60`` builds one model. A full build takes about two minutes, and the check about six.

``make check-views`` reads the views in OpenROAD and fails if a port of the netlist has no pin shape in the abstract or no pin in a model, if the abstract's size differs from the die, if met1 to met4 have no obstruction, if a clock lacks setup, hold or clock-to-output arcs, if the latest clock-to-output of a clock does not fall from the slow corner to the typical and the fast one, or if a net with a load has no parasitics in a corner's SPEF. It also prints the worst slack of the constraints file on the netlist and SPEF at each corner.
