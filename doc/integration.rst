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

There are 24 scan chains, none longer than 1,200 flops, none mixing ``clk`` and ``pclk``. Hold ``test_mode`` and ``scan_en`` at 0 in functional mode. In test mode the raw reset ports drive every asynchronous reset directly.
