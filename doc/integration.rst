Integration notes
=================

Teslin-XBAR is delivered as one hard block, ``teslin_xbar``, for the domain
controller's top level. These notes give what you need to place it, connect it
and time it there. The port list and behaviour are in the interface document,
and the build, floorplan and budgets in the implementation plan.

Every figure names the run that gave it. The runs are listed, each with its
record, in the project's Runs document. The latest whole sign-off run is R5,
on the layout of run F16 (commit 0816932), and its verdict is SIGNOFF PASS.
Section What was not checked lists what that verdict leaves out.

Placement and pins
------------------

The block is a rectangle of 263.1 by 164.4 um (43,259 um2), 1.6:1 with its long
edge to the north. It holds 124,656 standard cells and twelve buffer macros
(run F16). You place it with its north edge against the bridge row, which
abuts it there.

.. list-table:: Pins by edge
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layers
     - Positions
   * - North
     - the six AXI ports, in the order ``cluster0``, ``cluster1``, ``ddr``,
       ``sram``, ``dma``, ``bridge`` from west to east
     - 1,900
     - M5 and M7, alternating
     - fixed by the pin-order file
   * - West
     - ``fault_*``, ``ring_*``
     - 26
     - M4 and M6
     - chosen by the pin placer, given in the LEF abstract
   * - South
     - ``fclk``, ``rclk``, ``sclk``, both resets, ``test_mode``, ``scan_en``,
       ``scan_in[15:0]``, ``scan_out[15:0]``
     - 39
     - M5 and M7
     - chosen by the pin placer, given in the LEF abstract
   * - East
     - none
     - 
     - 
     - 

Pin order
~~~~~~~~~

The north edge takes the abutting bridge row's order, which is written from the
port tables of the interface document. Within each port the channels follow
the data flow in the order AW, W, B, AR, R, and within a channel each signal's
bits run from bit 0 upward, west to east. The order is committed as
``flow/pins/teslin_xbar_north_pins.csv``, which ``flow/scripts/pin_order.py``
generates from the interface document (``make pin-order``). ``make
check-pin-order`` fails while the committed file differs from what the
interface document gives, and the floorplan check fails when a placed north
pin is not where the file puts it.

The file has one row for each north pin, west to east, with the columns
``port``, ``channel``, ``signal``, ``bit``, ``direction``, ``layer`` and
``x_um``. The x position is the pin's centre in um from the block's west edge,
and its header gives the die width that the order was laid out for. To use it,
give every south pin of the bridge row the same signal, layer and x as the row
of the file that it meets, with the row's origin at the block's west edge. The
same file is one of the hand-off views. Take the positions from the file, not
from these notes.

Routing over the block
----------------------

The block uses M1 to M7 for its cells and signals (M2 to M7 for routing, and
M4 to M7 for its clock trees). M8 and M9 carry only its supply straps, 1.5 um
wide with each net every 5 um, so that neighbouring straps stand 1.0 um apart.
These settings are in the flow's layout settings and power grid script.

The top level must therefore route no signal over the block. The LEF
abstract gives obstruction on M1 to M7, and M8 and M9 are kept for the supply,
with 3.0 um of every 5 um taken by the straps. Route your signals around the
block, and bring only supply connections down onto its M8 and M9 straps, which
the LEF abstract gives as the pins of ``VDD`` and ``VSS``.

Power
-----

Bumps
~~~~~

``VDD`` and ``VSS`` enter the block on M9 from bumps on a 50 um array. The
power grid stage places 18 bump pads of 16 um in three rows and six columns,
each column on the M9 straps of one net. No two bumps are closer than 50 um
(layout of run F16).

.. list-table:: Bump centres in the block, um
   :header-rows: 1

   * - Net
     - x
     - y
   * - ``VDD``
     - 6.54, 106.54, 206.54
     - 24.385, 74.385, 124.385
   * - ``VSS``
     - 56.54, 156.54, 256.54
     - 24.385, 74.385, 124.385

The middle row is centred on the macro band. The routed DEF carries each pad as
a pin of its net on M9, the width of the strap under it, and the power grid
stage lists the centres in ``build/pdn/bumps.csv``. Put the package's bumps at
those positions.

Supply currents
~~~~~~~~~~~~~~~

.. list-table:: Power and supply current at 0.7 V
   :header-rows: 1

   * - Workload
     - Power
     - Current per rail
     - At 1.25 times
     - Run
   * - Full load (every port streaming, every macro active)
     - 87.4 mW, of which about 41.6 mW in the macros
     - 125 mA, about 13.9 mA per ``VDD`` bump
     - 109 mW, 156 mA
     - R5 (macro share from F5b)
   * - Shift (half the flip-flops toggling at 100 MHz)
     - 14.0 mW
     - 20 mA
     - 17.5 mW, 25 mA
     - F16 (own checks)

The currents are the power divided by the 0.7 V supply. The macro power rests
on the specification's estimates of 3.0 mW for each 256x64 or 128x64 macro and
2.0 mW for each 256x32 macro, so the full-load figures are estimates.

Static drop
~~~~~~~~~~~

.. list-table:: Static IR drop inside the block
   :header-rows: 1

   * - Workload
     - ``VDD``
     - ``VSS``
     - Limit
     - Run
   * - Full load
     - 2.25% (15.7 mV)
     - 2.18% (15.2 mV)
     - 2.4% at this power
     - R5
   * - Shift, at 1.25 times 14.0 mW
     - 0.45% (3.18 mV)
     - 0.36% (2.52 mV)
     - 3%
     - F16 (own checks)

The block's limit is 3% at 1.25 times the full-load power, which is 2.4% at the
full-load power itself. Each net is fed at its 9 bumps of the 50 um array. The
drop of your grid and package adds to the block's. At 1.25 times full load the
block's share is 2.81% on ``VDD`` and 2.73% on ``VSS`` (the R5 figures scaled by
1.25), so if the chip holds the same 3%, your grid and package may drop at most
0.19% on ``VDD`` and 0.27% on ``VSS`` at the block's bumps. That leaves the
package almost nothing, so plan the chip's budget for the block with this in
mind.

Peak shift current
~~~~~~~~~~~~~~~~~~

The four shift groups switch about 0.8 ns apart at SS and 0.5 ns apart at FF,
so one ``sclk`` edge draws its charge in four humps. Estimated from each
group's switched capacitance and clock arrival in 50 ps bins, the peak is
about a third of what the same groups would draw aligned.

.. list-table:: Peak current of one sclk edge, estimate (run E2, layout of F16)
   :header-rows: 1

   * - Corner
     - Rail
     - Staggered
     - Aligned
   * - SS, 0.63 V
     - ``VDD``
     - 53.4 mA
     - 180.4 mA
   * - SS, 0.63 V
     - ``VSS``
     - 57.7 mA
     - 186.9 mA
   * - FF, 0.77 V
     - ``VDD``
     - 140.5 mA
     - 477.0 mA
   * - FF, 0.77 V
     - ``VSS``
     - 145.2 mA
     - 442.0 mA

The estimate counts the charge of the nets' capacitance only. Cells' internal
current, the macros and the package are left out, so the absolute peaks may be
up to about twice these, while their ratio should hold.

Clocks
------

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Period
     - Source
     - Used in
   * - ``fclk``
     - 1.0 ns
     - LPDDR5X-8000 command clock
     - ``func``, with no crossing at the memory port
   * - ``rclk``
     - 10 ns
     - configuration ring, asynchronous to ``fclk``
     - ``func``
   * - ``sclk``
     - 10 ns
     - test controller
     - ``shift`` and ``capture``, with ``test_mode`` set

A clock multiplexer in the block selects ``sclk`` for every register while
``test_mode`` is 1. The block's constraints assume that you hold ``sclk`` and
``scan_in`` low in ``func``, and ``fclk`` and ``rclk`` low in both test modes.

.. list-table:: Clock arrival at the registers, from the clock port
   :header-rows: 1

   * - Clock
     - SS
     - FF
     - Run
   * - ``fclk``, mean arrival at all registers
     - 403.4 ps
     - 228.3 ps
     - F16 (own checks)
   * - ``fclk``, skew between all registers
     - 60.5 ps
     - 21.9 ps
     - F16 (own checks)
   * - ``fclk``, mean arrival at the port registers, and their spread about it
     - 405.1 ps, within 11.5 ps
     - 228.9 ps, within 7.0 ps
     - F16 (own checks)
   * - ``rclk``, the same at its port registers
     - 408.8 ps, within 3.2 ps
     - 223.3 ps, within 1.4 ps
     - F16 (own checks)
   * - ``sclk`` in ``capture``, the same at the port registers
     - 380.7 ps, within 16.3 ps
     - 215.0 ps, within 7.0 ps
     - F16 (own checks)
   * - ``sclk`` in ``shift``, mean arrival in groups 0 to 3
     - 274, 1,174, 2,042 and 2,878 ps
     - 154, 677, 1,187 and 1,686 ps
     - F16 (own checks)

The Liberty models of the hand-off give the port timing with the clock
latency included, so you need the table only to balance your own clock tree
against the block's.

Resets
------

.. list-table:: Resets
   :header-rows: 1

   * - Reset
     - Domain
     - Assertion
     - Release
   * - ``fclk_rst_n``
     - the whole ``fclk`` system
     - asynchronous, closes every AXI port at once
     - through a two-stage synchronizer in ``fclk``
   * - ``rclk_rst_n``
     - the ring node only
     - asynchronous
     - through a two-stage synchronizer in ``rclk``

``fclk_rst_n`` is the AXI reset of the whole ``fclk`` system. Assert it together
with the initiators and targets on the four initiator ports and two target
ports, since no transfer is owed across it. The registers behind the
synchronizers reset synchronously, so keep each clock running while its reset
is low. The testbench holds ``fclk_rst_n`` low for 20 ``fclk`` cycles and
``rclk_rst_n`` for 4 ``rclk`` cycles, and no shorter reset has been run
(testbench, runs F9 and R2).

The two resets may be asserted and released in either order, and each may be
used alone. At power-on, assert both. A ring request that reaches the block
while ``fclk`` is in reset is applied after that reset ends. The ring node
leaves reset at the third ``rclk`` edge after ``rclk_rst_n`` rises and takes a
frame whose first byte is sampled at the fourth edge or later. The interface
document (section Resets) gives what each reset does at the ports.

Test mode and scan enable
-------------------------

``test_mode`` is static. Set it before you start ``sclk`` and leave it alone
while any clock runs. ``scan_en`` selects ``shift`` (1) or ``capture`` (0), and
it may change only from 3.3 ns to 3.9 ns after ``sclk`` falls, with a 50% duty
cycle at 100 MHz. The shift and capture constraints time ``scan_en`` in that
window against ``sclk`` at SS and FF, to the select inputs of the group root
multiplexers, to the SE pins of the scan flip-flops and to the macro clock
gates. The early end comes from the root multiplexers. In shift the four
register groups take ``sclk`` from taps of one delay line, and the last tap
falls up to 3.2 ns after ``sclk`` at SS, so an earlier change can give the late
groups an extra edge. The late end comes from the ``scan_en`` buffer tree,
which spans the die and must reach every SE pin and clock gate before the next
rising edge.

``make check-scan-mode-switch`` runs shift, capture and shift on the routed
netlist with ``scan_en`` switched at each end of the window, with the delay
line's cells delayed and the other cells without delay, so the timing of the
window rests on the constraints. ``make check-scan-mode-switch-case`` shows it
failing when ``scan_en`` switches 1 ns after ``sclk`` falls. The block has 16
scan chains of 1,595 registers, from ``scan_in[k]`` to ``scan_out[k]``, and
chain k lies in shift group k / 4 (rounded down).

Functional port timing
----------------------

The block registers every AXI signal at its pins. Its functional constraints
give each port a budget outside the block, counted from the mean ``fclk``
arrival at the block's port registers, and your logic must meet it. An input
budget is the latest time after that clock edge at which your input may
settle, and an output budget is the time that your logic needs from the
block's output to the next edge. An input may change from the edge on, and an
output changes no earlier than the edge.

.. list-table:: Functional port budgets
   :header-rows: 1

   * - Ports
     - Budget
     - Clock
   * - ``cluster0_*``, ``cluster1_*``
     - 450 ps
     - ``fclk``
   * - ``dma_*``
     - 400 ps
     - ``fclk``
   * - ``bridge_*``
     - 500 ps
     - ``fclk``
   * - ``ddr_*``
     - 550 ps (the LPDDR5X controller sits across the die)
     - ``fclk``
   * - ``sram_*``
     - 400 ps
     - ``fclk``
   * - ``fault_lockstep``, ``fault_ecc_*``, ``fault_timeout``,
       ``fault_isolated`` (outputs)
     - 500 ps
     - ``fclk``
   * - ``fault_ring`` (output)
     - 500 ps
     - ``rclk``
   * - ``ring_*``
     - 4 ns
     - ``rclk``
   * - ``fclk_rst_n``, ``rclk_rst_n``
     - 1 ns from the pin to every stage of its synchronizer
     - none (asynchronous)
   * - ``scan_out[15:0]``
     - 1 ns, not used in ``func``
     - none

The constraints assume that a BUFx4 drives every input and that every output
drives 5 fF. Sign-off met every budget with the block's setup slack at
+24.8 ps at SS and hold slack at +15.5 ps at SS and +12.7 ps at FF in ``func``
(run R5).

Shift port timing
-----------------

Every scan and test port in ``shift`` is timed against the ``sclk`` edge at
the block's pin: an input may change from 0 to 2 ns after ``sclk`` rises at the
pin, and an output is valid from 2 ns before the next rising edge at the pin
until that edge. Inside the block the four groups take ``sclk`` 0.3 to 2.7 ns
after the pin edge at SS, and each scan input passes its group's delay taps, so
you need not know which group a port reaches. ``test_mode`` is held at 1 in
``shift`` and is not timed there. ``scan_en`` is timed against the falling edge
of ``sclk`` at the pin, as the previous section gives.

In ``capture`` the ports keep the same 0 to 2 ns window against the mean
``sclk`` arrival, since capture is not staggered.

Safety outputs
--------------

Connect ``fault_lockstep[1:0]`` to two independent inputs of the safety manager.
``fault_isolated`` tells which target the block has cut off, and stays set until
``fclk_rst_n``. ``fault_ring`` is in ``rclk`` and must be synchronized by the
receiver.

Buffer macro models
-------------------

The twelve buffer macros (``fakeregfile_128x64``, ``fakeram_256x64`` and
``fakeram7_256x32``) have typical Liberty views only, with no slow or fast
corner, and the kit has no layout for them. Every figure that rests on them is
therefore an estimate: the timing of paths into and out of the macros at SS and
FF, which the constraints derate by twice the cells' 5%, the macro power and
with it the full-load currents and drop above, and the same paths in the
block's Liberty models. The GDS holds the macros as their LEF views, so your
merge must supply their layout.

Results of both modes
---------------------

The tables below are written by ``make results-tables`` from the reports of
the whole sign-off run that they name, and from the own check of the shift
workload's drop on the same layout.

.. include:: generated/results.rst

Views
-----

``make handoff`` builds the views from the final layout into
``build/handoff``. It first runs the flow to the final layout if the build
folder lacks it (``make final``), so from a clean checkout you need only the
installed flow tools and the ASAP7 kit. Build with the default of 10 threads,
the count that the recorded layouts are built with, since the placer and router
repeat exactly only at a fixed count.

.. list-table:: Hand-off views in build/handoff
   :header-rows: 1

   * - View
     - File
   * - Routed database, and its DEF for other tools
     - ``teslin_xbar.odb``, ``teslin_xbar.def``
   * - GDS, with the macros as LEF views
     - ``teslin_xbar.gds``
   * - LEF abstract: size, pins with their layers, obstruction on M1 to M7, the
       M8 and M9 straps as supply pins
     - ``teslin_xbar.lef``
   * - Liberty timing models of ``func`` at SS and FF, from the routed layout
       and its SPEF
     - ``teslin_xbar_func_ss.lib``, ``teslin_xbar_func_ff.lib``
   * - Final Verilog netlist
     - ``teslin_xbar.v``
   * - SPEF at maximum and minimum RC (one extraction, since the kit has one set
       of RC rules)
     - ``teslin_xbar.max.spef``, ``teslin_xbar.min.spef``
   * - SDC of each mode
     - ``sdc/teslin_xbar_func.sdc``, ``sdc/teslin_xbar_shift.sdc``,
       ``sdc/teslin_xbar_capture.sdc``
   * - North pin order
     - ``teslin_xbar_north_pins.csv``
   * - Manifest: the commit and the SHA-256 sum of every view
     - ``manifest.txt``

``make check-views`` compares the views with the layout: the LEF's size and
pins with the DEF's, the Liberty models' pins with the netlist's ports, and the
models' setup and hold at named port paths of each interface with flat timing
of the same layout and SPEF. Run ``sha256sum -c manifest.txt`` in the folder to
check that a copy is whole.

Note these points when you use the views:

* The Liberty models carry the OCV derate in their setup and hold checks but
  not in their delay arcs. Apply the constraints' 5% cell-delay derate to the
  block's instance at the top, as ``check-views`` does, or its clock-to-output
  delays read about 5% short (768.6 against 806.4 ps at ``cluster0_rvalid`` at
  SS on F9's layout, in the check's development).
* On F16's layout every figure of the check agrees with flat timing within
  1.25 ps (``ring_out_data[7]``).
* The models leave out exceptions with ``-through`` or ``-to``, which here are
  the ``scan_out`` maximum delay and its hold false path, so the ``func``
  models may be tight at ``scan_out``.
* The inputs need 280 to 330 ps of hold at SS, counted from the block's clock
  port. That is the block's own clock insertion (373 to 453 ps at SS), which
  your clock tree must balance against.
* The routed database opens only in the flow's own router, so the routed DEF
  stands beside it for other tools.
* The SDC files source the sign-off command's helper script for the mean clock
  arrival, so they load only where that command is installed. The Liberty
  models and SPEF need nothing else.

What was not checked
--------------------

* Sign-off's ``clocks`` check judges no port skew, since the offsets list,
  which holds no mode, names every scan flip-flop. The project's port skew
  check holds the port registers of ``func`` and ``capture`` to the same bar
  instead (section Clocks).
* The multicycle paths to the shift group roots' select pins rest on the scan
  mode switch simulation, which delays only the delay line's cells, and the
  constraints' timing of the window.
* The macros' timing and power rest on typical views and the specification's
  estimates (section Buffer macro models).
* DRC ran on 326 of the die's 459 windows of F16's layout over seven draws,
  all passing (runs R5 and D3). The other 133 windows were not run.
* ASAP7 has no LVS deck. Sign-off traced the GDS's metal and vias to the
  cells' pins, with the macros as black boxes, and extracted no device (run
  R5).
* Equivalence of the routed netlist with the RTL holds with ``scan_en`` at 0,
  and 558 of its 78,942 compare points rest on 20,000 random cycles rather than
  a proof (run R5).
* The kit has no antenna rules, so no antenna check was made.
* The drop is static only. No dynamic drop and no electromigration limit was
  checked, and the peak shift current is an estimate (run E2).
* The top level's own timing, drop and DRC with the block in place have not
  been run, and the Liberty models are checked only at a few named port paths
  of each interface.
* Nothing has been measured on silicon.
