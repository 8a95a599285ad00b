G1: clock tree and global routing on the P2 placement
=====================================================

G1 continued the P2 placement (netlist of commit 423b3c7) through the clock
tree and global routing, with the stage scripts of commit 30de814. Every figure
here rests on wire estimates: nothing was extracted, detailed routing was not
run, and sign-off was not run on these layouts.

The fclk and rclk trees are built below the clock multiplexer, which the netlist
presents as an OA222 cell on each root. The first tree put every clock buffer in
the macro band, because the placer keeps cells of no region out of the copies'
regions. That gave leaf wires up to 60 um, 55,300 um of tree wire and 1,157
clock pins over the 60 ps slew limit at the typical corner. The regions are now
lifted while the tree is built and restored exactly afterwards: the tree then
has 29,800 um of wire, 1,135 buffers inside the copies and a worst clock-pin
slew of 44.7 ps at the typical corner. rclk is delayed by six buffers to within
12.6 ps of fclk's mean, so that sclk reaches both trees together in capture
mode.

.. list-table:: G1 figures
   :header-rows: 1

   * - Figure
     - After the tree
     - Global route, after repair
   * - Setup WNS, TNS at SS
     - +6.1 ps, 0
     - +17.5 ps, 0
   * - Hold WNS, TNS at FF
     - +14.6 ps, 0
     - +6.6 ps, 0
   * - fclk skew at SS, FF
     - 18.1 ps, 16.2 ps
     - 33.9 ps, 25.8 ps
   * - Mean insertion delay at SS, FF
     - 368.3 ps, 219.1 ps
     - 381.5 ps, 226.0 ps
   * - Hold buffers, share of cell area
     - 4,052, 1.79%
     - 4,076, 1.81%
   * - SLVT share of cells
     - 8.7%
     - 7.1%
   * - Overflow
     - 
     - 341 tracks on 330 gcell edges

The overflow is over the adjusted capacity only, on 0.7% of the die, and nearly
all of it is in the sram column: 129 tracks in the macro band at the top of the
sram replay macros, 119 in the port band and 47 in the main band, with vertical
streaks down from the ddr and sram pins. Detailed routing waits until it is
gone. The macro grid's share of M5 and M7 over the macros, and the density of
the sram port's pins, are the first causes to look at.

The worst setup path after repair runs from the AR skid buffer of the dma port
into the firewall's shape check (+17.5 ps), and the worst hold path from a
``bridge_wdata`` pin into the shadow's lag stage (+6.6 ps at FF).

Open
----

* The four staggered shift groups do not exist yet, so only the balanced trees
  are built. The shift offsets are not measured.
* In the shift and capture constraints, fclk and rclk are not clocks, so they
  take the 2 ns input delay and pass through the multiplexer's functional pins
  to every register. Those ports must be held constant or the arcs disabled,
  with a written reason, before the test modes are timed.
* Hanging the macro clock gates on the register tree did not cut hold buffers
  here (3,798 with the gates left on the tree, 4,052 with them hung).
* The hold margins (10 ps after the tree, 5 ps after global route) have not been
  checked against extracted parasitics.
