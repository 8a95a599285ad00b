P1 and P2: placement on the designed floorplan
==============================================

The floorplan script sizes the core from the netlist's cell area and the macros
at 53%, at 1.6:1 with the long edge north. The six AXI ports take the north edge
in the order cluster0, cluster1, ddr, sram, dma, bridge. The main copy is held
in the port and main bands, the shadow copy in the band south of the macros, and
the twelve macros stand in pairs under their ports, each pair facing its codec.
After the floorplan every flip-flop is swapped for its scan twin, and after the
first detailed placement the registers are stitched by location into 16 chains,
four in each quarter of the die by x.

.. list-table:: Placement at the slow corner, func mode
   :header-rows: 1

   * - Figure
     - P1 (``FW_REGIONS`` 8)
     - P2 (``FW_REGIONS`` 4)
   * - Commit
     - 039ef86
     - 423b3c7
   * - Die
     - 273.0 x 170.9 um
     - 263.1 x 164.4 um
   * - Utilization at the start of placement
     - 53.48%
     - 53.47%
   * - Utilization after repair
     - 55.8%
     - 55.7%
   * - Placed cells
     - 128,367
     - 116,443
   * - SLVT share
     - 4.8%
     - 4.6%
   * - Setup WNS, TNS
     - +33.4 ps, 0
     - +30.1 ps, 0
   * - Scan chains
     - 16 of 1,718 or 1,719
     - 16 of 1,595
   * - Placed netlist equal to the RTL
     - proved in 65 s
     - proved in 41 s

The worst paths of P1 were logic depth, not wire or macro access: the read
tracker's address increment for the second half of a split read (about 24
levels), the ``ddr_wready`` input into the W FIFO count (550 ps of input
budget), and the firewall's 28-bit page compare (about 17 levels). If the clock
tree and routing take this margin, the tracker increment and the firewall
compare are the RTL paths to restructure.

The floorplan check (``checks/floorplan_check.py``) passed on P2:

.. code-block:: text

   pass: utilization: 53.47% as placement starts, 55.70% placed
   pass: aspect: die 263.088 x 164.430 um, 1.600:1
   pass: halos: 12 macros
   pass: pins: 1965 signal pins, ports west to east: cluster0 cluster1 ddr sram dma bridge
   pass: macros: 12 macros in the band 54.270 to 98.820 um
   pass: layers: signals on M2-M7
   pass: chains: 16 chains of 1595 to 1595 registers

The early sign-off (constraints and taps in every mode and corner) ran on P1
and gave SIGNOFF PARTIAL with lock, placement, sdc, constrained and exceptions
passing.

Open
----

* The regions act as fences, so logic outside both copies (codecs, checkers)
  is drawn towards the copy whose cells it connects to, and the macro band's
  gaps hold little logic.
* The macro grid takes about 40% of M5 and 50% of M7 over the macros, which may
  crowd the signals that cross the macro band. Global routing will show it.
* The drop estimate of P1 (2.05% on VDD, 2.25% on VSS against 2.4%) is the
  flow's own, from the slow-corner libraries at a toggle rate of 0.25 and the
  locked macro power. Sign-off's drop check has not run.
