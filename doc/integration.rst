Integration notes
=================

Teslin-XBAR is delivered as one hard block, ``teslin_xbar``, for the domain
controller's top level. These notes give what you need to place it, connect it
and time it there. The port list and behaviour are in the interface document.

Placement and pins
------------------

The block is a rectangle of about 1.6:1 with its long edge to the north. The six
AXI ports take the north edge in the order of the abutting bridge row:
``cluster0``, ``cluster1``, ``ddr``, ``sram``, ``dma``, ``bridge``. Their pins are
on M5 and M7, grouped by channel within each port. The fault and ring pins are on
the west edge, and the clock, reset and test pins on the south edge. The pin
order is written by the floorplan script from the port list, so the bridge row
can take its own order from the same script.

Signals use M1 to M7 inside the block. M8 and M9 carry only power, so the top
level may route over the block on those layers only where it keeps clear of the
block's straps.

Clocks and resets
-----------------

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Period
     - Source
     - Notes
   * - ``fclk``
     - 1.0 ns
     - LPDDR5X-8000 command clock
     - the memory port needs no crossing
   * - ``rclk``
     - 10 ns
     - configuration ring
     - asynchronous to ``fclk``
   * - ``sclk``
     - 10 ns
     - test controller
     - used only with ``test_mode`` set

``fclk_rst_n`` must reset the initiators and targets of the fclk system with
the block, since no transfer is owed across it. ``rclk_rst_n`` resets only the
ring node. Both are asserted asynchronously and released through synchronizers
inside the block.

Port timing
-----------

The block registers every AXI signal at its pins. It assumes the external
delays below, counted from the mean clock arrival at its port registers, and the
top level must meet them.

.. list-table:: External delays
   :header-rows: 1

   * - Ports
     - Input and output delay
   * - ``cluster0_*``, ``cluster1_*``
     - 450 ps
   * - ``dma_*``
     - 400 ps
   * - ``bridge_*``
     - 500 ps
   * - ``ddr_*``
     - 550 ps (the LPDDR5X controller sits across the die)
   * - ``sram_*``
     - 400 ps
   * - ``fault_*``
     - 500 ps (outputs)
   * - ``ring_*``
     - 4 ns of ``rclk``

Every input is assumed to be driven by a BUFx4 and every output to drive 5 fF.

Power
-----

VDD and VSS enter the block on M9 from bumps on a 50 um grid. The static drop
budget of the block is 2.4% of the supply at its full-load power, which is 3% at
1.25 times that power. The drop of the top level's own grid adds to it, so the
chip's budget must leave room for both levels.

Safety outputs
--------------

Connect ``fault_lockstep[1:0]`` to two independent inputs of the safety manager.
``fault_isolated`` tells which target the block has cut off, and stays set until
``fclk_rst_n``. ``fault_ring`` is in ``rclk`` and must be synchronized by the
receiver.
