Teslin-XBAR implementation plan
===============================

Teslin-XBAR is the lockstep AXI4 crossbar of an ASIL-D automotive domain
controller. Two dual-core lockstep clusters, the safety DMA and the
application-domain bridge reach the LPDDR5X controller and the system SRAM
through it, at 1.0 GHz in ASAP7. All logic except the twelve SRAM macros and the
ECC codecs is built twice. The main copy drives the ports, a shadow copy repeats
its work one cycle later, and two checkers compare the copies every cycle. The
block is one flat level, ``teslin_xbar``, of 124,656 standard cells and 12
macros after routing and the three hold stages (run F16). The specification's
estimate of about 50,000 placed cells is missed, for the reasons that the Size
section gives.

What the block shows at its ports and registers is given in the interface
document (Teslin-XBAR interface). This plan gives how it is built, and derives
the main sizes and margins.

Units and pipeline
------------------

Each copy (module ``xbar_core``) contains the units below. The sizes are those
of one copy.

.. list-table:: Units of one copy
   :header-rows: 1

   * - Unit
     - Count
     - Function
   * - Port stage
     - 6
     - Skid buffers on every input channel and registers on every output
   * - Firewall
     - 4
     - ``FW_REGIONS`` page-granular regions per initiator, with match and
       permission registered together
   * - Regulator
     - 4
     - Token buckets for read and write beats
   * - Initiator tracker
     - 4
     - Reorder slots, write-response buffer, response order, beat counters, read
       split
   * - Target tracker
     - 2
     - Credits, outstanding table, timeouts, isolation
   * - Arbiter and switch
     - 2
     - Round-robin grant per channel with the credit check, 4:1 request select
   * - Write path
     - 2
     - Write-order FIFO, eight-beat W FIFO, replay buffer control
   * - Configuration registers
     - 1
     - Firewall, regulator, timeout, injection and status registers

A request crosses the block in four cycles when nothing waits. The input
register takes it at the first edge. In the second cycle every region of the
firewall compares the page of the start address with its base and limit, and the
match and the permission of each region are registered together. In the third
cycle the region results are combined, the regulator and the tracker admit the
request, and a reorder slot or write-response entry is allocated. In the fourth
cycle the arbiter grants it and the switch loads the target's output register.
Arbitration and switching share one cycle because the four-cycle bound leaves no
other place for them. For that reason the arbiter and switch of each target are
placed under that target's pins, and their requests arrive from registers.

Read data from a target is registered at the pins, encoded and written into the
initiator's reorder buffer. The slot is read in order in the next cycle, decoded
and registered at the initiator's pins. That is four cycles against a bound of
six. The reorder buffer returns responses in each initiator's request order,
which keeps same-ID order across the two targets.

Credits and throughput
~~~~~~~~~~~~~~~~~~~~~~

A read credit of ``ddr`` is held from the grant until ``rlast`` is registered at
the target's pins. With a first-beat latency of 40 cycles and 16-beat bursts
that is about 1 + 1 + 40 + 16 + 1 = 59 cycles, in which four credits carry 64
beats. Four credits therefore keep ``ddr`` streaming one beat per cycle as long
as its read latency stays under about 45 cycles. A write credit is held for about
1 + 1 + 16 + 4 + 1 = 23 cycles with a B latency of 4, in which two credits carry
32 beats. The two targets together therefore take two read and two write beats
per cycle when the initiators are paired to distinct targets.

Memories
--------

.. list-table:: Buffer macros
   :header-rows: 1

   * - Use
     - Macro
     - Count
     - Word contents
   * - Read reorder data, per initiator
     - ``fakeregfile_128x64``
     - 4
     - 64 data bits
   * - Read reorder checks, per initiator
     - ``fakeregfile_128x64``
     - 4
     - 8 data check bits, 2 response bits, 4 response check bits
   * - Write replay data, per target
     - ``fakeram_256x64``
     - 2
     - 64 data bits
   * - Write replay checks, per target
     - ``fakeram7_256x32``
     - 2
     - 8 data check bits, 8 strobes, 5 strobe check bits

Each macro sits behind a wrapper with its own clock gate, which stops its clock
while ``scan_en`` is 1. The macros have typical views only, so every figure that
rests on their timing or power is an estimate.

The W path of each target has an eight-beat flop FIFO ahead of its W output
register. It holds the beats that arrive before the target takes their address,
and absorbs short stalls, so with a ready target the macros are not in the path.
A beat that finds the FIFO full is written into the replay buffer. The macros are
single-port, so once the FIFO has room the buffer is drained one beat per cycle,
with the read issued a cycle ahead, and the switch takes no W beat for that
target until the buffer is empty. A stall of N cycles therefore costs about N
cycles of that target's W channel.

Lockstep
--------

The copies are ``u_main`` and ``u_shadow``, two instances of ``xbar_core``. A lag
stage registers every input of the shadow, so it sees each input one cycle after
the main copy. A second lag stage registers the main copy's compared outputs.
Two checkers, each with its own XOR and OR tree and its own fault register,
compare the delayed main outputs with the shadow's. The mismatch reaches
``fault_lockstep`` three cycles after it is seen at a pin: one cycle in the lag
stage, one in the first OR level and one in the fault register.

The compared vector has 1,393 bits. Its first 816 bits are the AXI outputs, in
the order that the interface document gives, and the rest follow.

.. list-table:: Compared vector from bit 816
   :header-rows: 1

   * - Bits
     - Contents
   * - 816 to 820
     - ``fault_ecc_corrected``, ``fault_ecc_uncorrected``, ``fault_timeout``,
       ``fault_isolated[1:0]``
   * - 821 to 855
     - configuration acknowledge, read data (32 bits), error and ring injection
   * - 856 to 887
     - ``ECC_INJECT`` register
   * - 888 to 899
     - lockstep injection pulse and bit index
   * - 900 + 82 *i* to 981 + 82 *i*
     - reorder buffer of initiator *i*: write enable, write address (7), write
       data (64), response (2), read enable, read address (7)
   * - 1228 + 82 *t* to 1309 + 82 *t*
     - replay buffer of target *t*: enable, write, address (8), write data (64),
       strobes (8)
   * - 1392
     - reset state of the copy, compared in every cycle

The injection flip is made from a registered one-hot mask, so that each output
pin sees a single XOR gate. It lands in the cycle after the copy's injection
pulse.

Each asynchronous input is synchronized once, before the split, since two
synchronizers could resolve a cycle apart and raise a false mismatch. This holds
for both resets and both directions of the ring crossing. The ring node in
``rclk`` is duplicated and compared in ``rclk``, and reports on ``fault_ring``.

Clocks, resets and modes
------------------------

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - Clocks
     - ``test_mode``
     - ``scan_en``
   * - ``func``
     - ``fclk`` 1.0 ns and ``rclk`` 10 ns, asynchronous to each other
     - 0
     - 0
   * - ``shift``
     - ``sclk`` 10 ns on every register, four staggered groups
     - 1
     - 1
   * - ``capture``
     - ``sclk`` 10 ns on every register, balanced
     - 1
     - 0

A clock multiplexer selects ``sclk`` in place of ``fclk`` and ``rclk`` when
``test_mode`` is 1. After the floorplan every flip-flop is replaced by a scan
flip-flop, and the registers are divided into four groups, each a quarter of the
die by x with equal register counts. Each group has a root multiplexer, which in
shift mode selects ``sclk`` through a delay line of g steps for group g. Chains
4g to 4g+3 lie wholly in group g, so no scan path crosses between groups.

ASAP7 scan flip-flops have no asynchronous reset, so the RTL resets
synchronously behind the two reset synchronizers.

Shift stagger
~~~~~~~~~~~~~

The offset between consecutive groups must lie between 400 ps and 1 ns at both
corners, measured from the last register of one group to the first of the next
and from the first of one to the last of the next. With a delay line of D and a
spread of s inside each group, the offsets lie between D - s and D + s. SLVT delay
cells are about 1.6 times slower at SS than at FF, so a line of 500 ps at FF is
about 800 ps at SS. With 5% derates that gives 475 ps at FF and 840 ps at SS, so
a group's spread must stay under about 75 ps at FF and 160 ps at SS.

The clock tree stage builds the stagger before the trees. Each group has one root
multiplexer (AO22) for ``fclk`` and one for ``rclk``, placed beside the clock
multiplexers. With ``scan_en`` at 0 it passes the clock multiplexer's output, so
in ``func`` and ``capture`` every group hangs on one balanced tree. With
``scan_en`` at 1 it takes ``sclk`` from a tap of one delay line: group 0 from
``sclk`` itself, group g from the end of step g. A step is 16 SLVT HB4xp67 cells,
about 490 ps at FF and 830 ps at SS with its wires. The last tap falls up to
3.2 ns after ``sclk`` at SS, so ``scan_en`` may change only from 3.3 ns after
``sclk`` falls. Data checks at each root's select inputs against both of its
clock inputs hold that window in the shift and capture constraints, so a root
never switches while either input is high. The ``rclk`` tree's
delay buffers sit below its root, so that ``sclk`` passes them in both test
modes.

``make shift-offsets`` measures the offsets on a saved stage, one corner a session.
It takes each register's arrival midway between early and late, because the line
is common to all groups up to its tap, and then takes 5% of the step between the
groups' means off the least offset and adds it to the most.

Port timing in shift
~~~~~~~~~~~~~~~~~~~~

The ports' registers lie in all four groups, so in shift they take ``sclk`` from
0.3 to 2.7 ns after the edge at the ``sclk`` pin at SS. The locked window of 0 to
2 ns counts from that pin edge, and the shift constraints time every input and
output against ``-clock sclk`` alone. An output needs nothing more, because
every group launches well after the edge and long before the next one. An input
that reaches a late group would change before that group's edge, so the clock
tree stage puts the delay line's cells ahead of each chain's first ``SI``: 16
``HB4xp67_ASAP7_75t_SL`` cells for each tap step of the chain's group, 384 in
all for the chains of groups 1 to 3. The scan input then follows its chain's
clock at every corner, and the shift hold stage pads only what the root and the
tree below it add. The two stages of each reset synchronizer that lie outside
the chains hang on group 0, whose tap is the direct ``sclk``, so that the reset
inputs need little padding within their functional bound.

The sign-off configuration lists the registers at ports in shift as offsets,
registers clocked apart for pin timing, so that sign-off's port skew about the
mean leaves them out. ``make offsets`` writes the list from the final netlist:
the registers whose ``SE`` pin ``scan_en`` reaches, since ``scan_en`` is timed
as an input in shift, and under the shift case analysis the registers that
start a path to an output and those that an input reaches at any pin but the
functional D of a scan flip-flop, which the shift constraints cut. ``make
check-offsets`` fails while the committed list differs from the final netlist's.
The list holds no mode, so these registers, every scan flip-flop among them,
are also left out of sign-off's port skew in ``func`` and ``capture``. ``make
port-skew`` holds them there instead: at SS and FF, in each of the two modes,
every register on a port path lies within 5% of its clock's period or 30 ps,
the larger, of the mean arrival of that clock's port registers. On F16 the
worst is 11.5 ps at SS in ``func`` (limit 50 ps) and 16.3 ps in ``capture``
(limit 500 ps).

The capture window counts from the mean arrival, since capture is not
staggered. Run F9 read both test modes against the mean, and there an output
launched by group 0 changed up to 1.24 ns early at SS, which no hold delay could
mend without breaking the same port's budget in ``func``.

Port buffers and hold in the test modes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every switching port has a buffer of its own, kept out of the repairs. ``fclk``
and ``rclk`` get theirs once the trees stand, ahead of their clock multiplexers,
so each delays its whole tree alike and the ``rclk`` balancing counts it; ``sclk``
does not pass them.

The functional repairs time ``fclk`` and ``rclk`` apart, so the paths between
their registers are crossings there, and they time the scan inputs only where
``scan_en`` is left free. Two ECO stages on the routed layout pad what the test
modes add. ``shift_hold`` times the shift mode, where each group takes ``sclk``
through its tap, and pads the chains and the scan ports. ``capture_hold`` then
times the capture mode, where ``sclk`` clocks the registers of both trees alike,
and pads the paths between them, chiefly the ring node's frame and the
configuration response, and the scan links between the trees in group 0. It
leaves the input ports' paths alone, since its session, with both corners
loaded, reads them tens of picoseconds short. A third ECO stage,
``port_hold``, times those paths in func and capture at SS and FF, one mode and
one corner a session on the written parasitics, and puts one delay cell
(``BUFx2``) on the branch of each register pin that an input port reaches with
under 10 ps of hold, within that pin's func setup slack; on F16's layout it
padded six such pins. The final layout is that of ``port_hold``.

Floorplan and power
-------------------

Size
~~~~

The specification estimates the block at about 50,000 placed cells. The plan's
first estimate was 57,000 cells at synthesis with eight firewall regions, or
about 17,000 registers at 0.36 um2 each with scan (SDFHx1 is 1.35 by 0.27 um) and
about 4,300 um2 of logic, which with the 4,354 um2 of macros gave a core of about
28,000 um2 at 53%. The first synthesis gave 112,507 cells at eight regions (run
S1) and 101,403 at four (run S2), about twice that. ``FW_REGIONS`` is therefore
4, the smallest value that the specification allows. Even so the block misses
the specification's estimate, and it is built at the size below. The
floorplan script sizes the core from the synthesized cell area, 17,375 um2, and
the macros' 4,354 um2 at 53% (run F16).

.. list-table:: Size as built, stage by stage (run F16)
   :header-rows: 1

   * - Stage
     - Standard cells
     - Added
   * - Synthesis, 25,565 registers and 12 macros
     - 102,926
     - 
   * - Placement, with port buffers and the repairs' buffers
     - 117,306
     - 14,380
   * - Clock trees, the scan input delays (384 cells) and the functional hold
       repair (4,316 hold buffers)
     - 122,811
     - 5,505
   * - Routing and its repairs
     - 123,110
     - 299
   * - Shift hold stage (594 and 50 hold buffers)
     - 123,754
     - 644
   * - Capture hold stage (854 hold buffers with the port paths left out,
       and 43 buffers and 41 resized cells against a slew of 280 ps)
     - 124,650
     - 896
   * - Port hold stage (one buffer on each of 6 port paths)
     - 124,656
     - 6

Fill, decap and tap cells are not counted. The die is 263.1 by 164.4 um and
the core 256.2 by 160.1 um (run F16).

The split by unit comes from a synthesis of the same RTL with every module
kept and logic optimized across their borders (run S4). It counts 104,928
standard cells, 1.9% more than the flat synthesis that the layout takes, and
the same 25,565 registers.

.. list-table:: Cells by unit at synthesis (run S4)
   :header-rows: 1

   * - Unit
     - Plan's estimate
     - Cells
     - Registers
   * - Port stages (skid buffers), both copies
     - 8,000
     - 11,002
     - 4,296
   * - Firewalls, both copies
     - 16,000 at 8 regions, 8,000 at 4
     - 8,062
     - 1,264
   * - Trackers, regulators, arbiters and target units, both copies
     - 16,000
     - 33,540
     - 9,296
   * - Write paths with their W FIFOs, both copies
     - 
     - 10,700
     - 3,032
   * - Logic between the units of each copy, chiefly inverters (9,220)
     - 
     - 14,984
     - 4
   * - Configuration registers and read-back, both copies
     - 6,000
     - 9,314
     - 2,802
   * - Lag stages, injection mask, checkers, ECC codecs, ring nodes and
       synchronizers
     - 11,000
     - 17,326
     - 4,871
   * - Total
     - 57,000
     - 104,928
     - 25,565

Only the firewalls came out at their estimate. The excess elsewhere has the
causes below. The figures of F16 are counted on its synthesized netlist, and
the last one on its final netlist as well.

.. list-table:: Causes of the excess
   :header-rows: 1

   * - Cause
     - Figure
     - Run
   * - Inverters behind the scan flip-flops. The only ASAP7 flip-flops with a
       scan twin (DFFHQN and SDFH) have an inverted output, and every register
       keeps its own polarity because sign-off's RTL check pairs registers by
       name and value.
     - 13,640 of the 21,766 inverters sit directly behind a flip-flop output
     - F16
   * - Resets on every data register of the copies. A register that reaches the compared
       vector must be reset, or the copies differ after power-up and the
       checkers raise a false mismatch.
     - 22,096 of the 25,565 registers have a synchronous reset. The 2,785 of
       them without an enable take a gate of their own ahead of D.
     - F16
   * - Eight-beat W FIFOs, one per target in each copy
     - 3,032 registers in the write paths, 10,700 cells
     - S4
   * - Skid buffers on every input channel and on the targets' R and B
       channels, each with an output and a skid register
     - 4,296 registers, 11,002 cells
     - S4
   * - Lag stages, which delay the shadow's inputs and the main copy's
       compared outputs by one cycle
     - 2,945 registers
     - F16
   * - Injection mask, a registered one-hot word over the compared vector
     - 1,393 registers
     - F16
   * - Port buffers, the repairs' buffers, the clock trees, the hold buffers
       and the scan input delays
     - 21,730 cells between synthesis and the final layout, of which 5,933
       are hold buffers and 384 scan input delays
     - F16

Most of the excess is kept by the kit, by lockstep or by the function. The
recoverable excess is about 7,000 cells (an estimate): about half of the skid
buffers' 11,002 cells, by merging each buffer's output register with the
pipeline register behind it, and the 1,393 registers of the injection mask, by decoding the
injected bit at its XOR gates. Taking the reset off storage that reaches a
compared output only behind its valid bit saves up to 2,785 more gates. This
is an area recovery job after release 1.0, and no function is cut before it.

Bands
~~~~~

.. list-table:: Bands, north to south
   :header-rows: 1

   * - Band
     - Depth
     - Contents
   * - Port band
     - about 21 um
     - the main copy's port stages and both lag stages
   * - Main copy
     - about 28 um
     - the rest of the main copy, each port's units under its pins
   * - Macro band
     - about 44 um
     - the 12 macros under their ports with 1 um halos, codecs and checkers
   * - Shadow copy
     - about 38 um
     - the whole shadow copy, in the same column order

Each band is sized from its contents at 53%, and the macro band also keeps a
4.32 um channel above its tallest macros, taken from the shadow band. Without it,
the wires between the main copy and the cells beside the macros crowded the one
free row over the sram replay buffers, and global routing overflowed there by 237
tracks. At four firewall regions the
floorplan script gives a port band of 23.22 um, a main band of 40.23 um, a macro
band of 48.87 um and a shadow band of 47.52 um (run F1), deeper than the first
estimate because the copies are about twice the planned size. A region keeps each copy's cells in
its bands, while other cells may share them. The main copy sits near the pins,
where the port budgets apply, and next to the macros, whose read path has about
700 ps left after the 240 ps access. The shadow has only register-to-register
paths. The macro band also keeps the two copies apart.

Pins
~~~~

The six AXI ports take the north edge in the order of the abutting bridge row:
``cluster0``, ``cluster1``, ``ddr``, ``sram``, ``dma``, ``bridge``, about 35 um
each on M5 and M7. A port of 322 pins in 35 um needs one pin per 0.109 um, which
M5 alone (0.048 um pitch, 729 tracks in 35 um) gives at every other track. The
targets are central, so every initiator is within two ports of the switch.
Fault and ring pins are on the west edge, and clock, reset and test pins on the
south edge.

Power grid
~~~~~~~~~~

VDD and VSS bumps sit on a 50 um grid, with one row centred on the macro band,
and feed M9 and M8 straps and a mesh down to the M1 rails. The full-load estimate
is about 65 mW, of which 34 mW is in the macros and about 14 mW in the registers'
clock pins. Over a die of about 0.0275 mm2 that is 2.4 W/mm2, and about
3.9 W/mm2 in the macro band, so the straps are densest over the macros. The
static drop limit is 3% at 1.25 times full-load power, which is 2.4% at the
workload's own power, or 16.8 mV of the 0.7 V typical supply. The shift workload
is held to the same limit.

Each macro has its own grid from its M4 supply bars to M9: M5 and M7 straps every
1.08 um in alternating nets, M6 pairs every 2.16 um and M8 straps every 5 um, with
the core's M8 and M9 straps above, 1.5 um wide and each net every 5 um, so that
neighbouring straps stand the 1.0 um apart that wide metal needs. Run F3 had
them 1.6 um wide every 10 um and read the static drop at the workload's power at
3.6% on VDD and 4.1% on VSS, all of it at the macros; with M9's resistance set to
nothing, the drop of the macros' currents alone fell from 3.3% to 0.2%
(``make ir-macro-drop``), so M9 carried it. At half the pitch run F4 read 1.3%
and 1.1% (record of run F3, sections F4 and F5). The edge that holds a macro's
signal pins lies midway between two M5 straps and two M7 straps, since the router
must take its 64 to 70 pins up from M4 there. The macros on the right of each pair
stand 24 nm off the 0.432 um placement grid, so that their pins fall between M5
tracks as the mirrored ones' do. On the grid, the router dropped vias onto the pins
whose M4 ends came within spacing of the macros' supply bars, and left about 960
violations along those edges.

Budgets
-------

Timing
~~~~~~

Every path is registered at the pins. The worst input budget is 550 ps
(``ddr``), which leaves 1000 - 550 - 30 = 420 ps for the input path after the
setup uncertainty. The worst output budget is also 550 ps, which leaves 420 ps,
or about 360 ps after the register's clock-to-output delay. The macros' inputs
need 50 ps of hold at every corner and about 900 of them carry timing, so their
launching registers are placed and clocked to keep hold buffering small. SLVT
cells are kept under 28% of the cell count, and hold buffers under 8% of the cell
area.

Verification and sign-off
-------------------------

Two Murphi models check the transaction rules and the tracker pipeline before
the tracker RTL is trusted (Protocol model). A transaction-level reference model
feeds the testbench's scoreboard. The self-checking testbench is written from the
interface document, and its workload run gives the throughput figures and the
activity for power. Sign-off uses the installed ``signoff`` command with
``signoff/teslin_xbar.toml``, which includes the locked limits.
