Teslin-XBAR interface
=====================

Teslin-XBAR connects four AXI4 initiators to two AXI4 targets at 1.0 GHz. This
document gives what you can see at its ports and registers, and is meant to be
complete enough to verify the block from. Every timing figure is in cycles of
``fclk`` unless it names another clock.

Ports
-----

Every AXI port uses the AXI4 signal names after its prefix, with 64-bit data and
40-bit addresses and no region or user signals. The block is the subordinate on
the four initiator ports and the manager on the two target ports.

.. list-table:: Port groups
   :header-rows: 1

   * - Prefix
     - Connects to
     - Role of the block
     - ID width
     - Pins
   * - ``cluster0_``, ``cluster1_``
     - dual-core lockstep clusters
     - subordinate
     - 8
     - 314 each
   * - ``dma_``
     - safety DMA
     - subordinate
     - 8
     - 314
   * - ``bridge_``
     - application-domain bridge
     - subordinate
     - 8
     - 314
   * - ``ddr_``
     - LPDDR5X controller
     - manager
     - 10
     - 322
   * - ``sram_``
     - system SRAM
     - manager
     - 10
     - 322

Each AXI port carries these signals, with ``N`` the ID width. The direction is
given for an initiator port and is reversed on a target port.

.. list-table:: Signals of one AXI port
   :header-rows: 1

   * - Channel
     - Inputs of an initiator port
     - Outputs of an initiator port
   * - AW
     - ``awid[N-1:0]``, ``awaddr[39:0]``, ``awlen[7:0]``, ``awsize[2:0]``,
       ``awburst[1:0]``, ``awlock``, ``awcache[3:0]``, ``awprot[2:0]``,
       ``awqos[3:0]``, ``awvalid``
     - ``awready``
   * - W
     - ``wdata[63:0]``, ``wstrb[7:0]``, ``wlast``, ``wvalid``
     - ``wready``
   * - B
     - ``bready``
     - ``bid[N-1:0]``, ``bresp[1:0]``, ``bvalid``
   * - AR
     - ``arid[N-1:0]``, ``araddr[39:0]``, ``arlen[7:0]``, ``arsize[2:0]``,
       ``arburst[1:0]``, ``arlock``, ``arcache[3:0]``, ``arprot[2:0]``,
       ``arqos[3:0]``, ``arvalid``
     - ``arready``
   * - R
     - ``rready``
     - ``rid[N-1:0]``, ``rdata[63:0]``, ``rresp[1:0]``, ``rlast``, ``rvalid``

.. list-table:: Other ports
   :header-rows: 1

   * - Port
     - Direction
     - Clock
     - Function
   * - ``fclk``
     - in
     - 
     - 1.0 GHz system clock, the LPDDR5X-8000 command clock
   * - ``rclk``
     - in
     - 
     - 100 MHz configuration ring clock, asynchronous to ``fclk``
   * - ``sclk``
     - in
     - 
     - 100 MHz scan clock from the test controller
   * - ``fclk_rst_n``
     - in
     - async
     - reset of the ``fclk`` system, active low
   * - ``rclk_rst_n``
     - in
     - async
     - reset of the ring node, active low
   * - ``test_mode``
     - in
     - static
     - 1 selects ``sclk`` for every register
   * - ``scan_en``
     - in
     - ``sclk``
     - 1 shifts the scan chains
   * - ``scan_in[15:0]``
     - in
     - ``sclk``
     - scan chain inputs
   * - ``scan_out[15:0]``
     - out
     - ``sclk``
     - scan chain outputs, low in the RTL until scan insertion
   * - ``ring_in_data[7:0]``, ``ring_in_valid``
     - in
     - ``rclk``
     - configuration ring, from the previous node
   * - ``ring_out_data[7:0]``, ``ring_out_valid``
     - out
     - ``rclk``
     - configuration ring, to the next node
   * - ``fault_lockstep[1:0]``
     - out
     - ``fclk``
     - lockstep mismatch, one bit from each checker, held until ``fclk_rst_n``
   * - ``fault_ecc_corrected``
     - out
     - ``fclk``
     - one-cycle pulse for each buffer word read with a corrected single-bit error
   * - ``fault_ecc_uncorrected``
     - out
     - ``fclk``
     - one-cycle pulse for each buffer word read with a double-bit error
   * - ``fault_timeout``
     - out
     - ``fclk``
     - pulses for one cycle in each cycle in which one or more timeouts expire
   * - ``fault_isolated[1:0]``
     - out
     - ``fclk``
     - level, bit 0 for ``ddr`` and bit 1 for ``sram``, held until ``fclk_rst_n``
   * - ``fault_ring``
     - out
     - ``rclk``
     - mismatch between the two ring nodes, held until ``rclk_rst_n``

Address map and routing
-----------------------

Bit 39 of the start address selects the target. Addresses with ``addr[39]`` set
go to ``ddr`` and all others go to ``sram``. The address reaches the target
unchanged. Every other request field is passed through unchanged, except the ID.
A target sees a 10-bit ID whose top two bits are the initiator's index and whose
low eight bits are the initiator's ID.

.. list-table:: Initiator index
   :header-rows: 1

   * - Initiator
     - Index
   * - ``cluster0``
     - 0
   * - ``cluster1``
     - 1
   * - ``dma``
     - 2
   * - ``bridge``
     - 3

A read burst of more than 128 beats (an INCR burst with ``arlen`` of 128 or
more) is sent to the target as two bursts with the same ID. The first has 128
beats at the start address, and the second has the remaining beats at the start
address rounded down to the beat size, plus 128 times the beat size. The initiator sees one burst, with
``rlast`` on its last beat only.

Ordering
--------

Each initiator receives its read responses in the order of its read requests,
and its write responses in the order of its write requests, whatever their IDs
and targets. This keeps same-ID order across the two targets. Reads and writes
are not ordered with each other, because AXI4 does not order the two channels.

Requests of different initiators to one target are granted round-robin, for
reads and for writes separately. The pointer moves past the initiator that was
granted. The target receives them in grant order, so the outcome of two
initiators writing one address, or one writing while another reads it, depends
on the grant order and is free. ``awqos`` and ``arqos`` are passed through and do
not change the grant.

An initiator's requests are granted in its own request order on each channel,
so a request that waits for a credit holds back its later requests on that
channel. In a cycle with both a grant and a credit return at one target, the
returned credit serves grants from the next cycle.

Write data reaches each target in the order of its granted write addresses.
Beats for a target leave in the order they were taken: those in the W FIFO
first, then those in the replay buffer, then new ones. While the FIFO is full,
new beats are written behind the stored ones in the replay buffer, and once the
FIFO has room the switch takes no new beat for that target until the buffer is
empty. The
block may hold ``wready`` low on an initiator port until the address of that
burst has been accepted on the same port, so an initiator must not wait for
``wready`` before it presents ``awvalid``. ``rlast`` and ``wlast`` are always
formed from the block's own beat counters.

Each initiator can have at most four writes outstanding (two at each target) and
reads of at most 128 beats in total awaiting their data. A beat counts from the
admission of its read until the block reads it from the reorder buffer, and up
to three beats already read from the buffer may still wait for the initiator.
Each target has at most
four reads and two writes outstanding from all initiators together. A read
credit returns in the cycle in which the burst's ``rlast`` is registered at the
target's pins, and a write credit in the cycle in which its B response is.

Firewall
--------

Every request is checked against the firewall regions of its initiator. Each
initiator has ``FW_REGIONS`` regions (4 as built). A region covers whole 4 KB
pages from its base page to its limit page, both included, where a page number
is ``addr[39:12]``. A region whose base page is above its limit page covers
nothing.

A request is allowed when all of these hold:

* at least one enabled region of its initiator contains the page of its start
  address, permits its direction (read or write) and, if the region is marked
  privileged, the request has ``axprot[0]`` set,
* the burst does not cross a 4 KB boundary (an INCR burst crosses one when its
  start offset in its page, rounded down to the beat size, plus its length in
  bytes is over 4096, and FIXED and WRAP bursts never cross one),
* ``axsize`` is at most 3, the width of the data bus.

Because no legal AXI burst crosses a 4 KB boundary, the start address decides
for every burst type. A request that is not allowed is a miss. It is never sent
to a target, and it is answered with SLVERR in order with the initiator's other
responses:

* a read miss returns ``arlen`` + 1 beats with ``rdata`` of zero, ``rresp`` of
  SLVERR and ``rlast`` on the last beat,
* a write miss takes the burst's W beats, drops them, and returns ``bresp`` of
  SLVERR once ``wlast`` has been taken.

The firewall registers a region's address match and its permission in the same
cycle. A request therefore is decided by one configuration, even if the ring
changes the region while the request waits later in the pipeline. After an
``fclk`` reset every region is disabled, so every request is a miss until the
ring configures the firewall.

Bandwidth regulation
--------------------

Each initiator has a token bucket for read beats and one for write beats. A
bucket whose capacity is zero does not regulate, which is the reset state.
Otherwise the bucket gains the refill amount once in every interval, up to its
capacity. A request is admitted only while its bucket holds more than zero
tokens, and admission takes the burst's beat count, so the count may become
negative. Writing a regulator register fills its bucket to the new capacity. A
request that waits for tokens holds back the later requests of its initiator in
the same direction. A firewall miss neither waits for tokens nor takes any.

Unloaded latency
----------------

Latency is counted as the number of ``fclk`` edges from the edge that samples a
handshake at one port to the first edge that samples the resulting valid signal
high at the other. With no other traffic, the block gives these figures.

.. list-table:: Unloaded latency
   :header-rows: 1

   * - Path
     - Cycles
     - Bound
   * - AR or AW handshake at an initiator to ``arvalid`` or ``awvalid`` at the target
     - 4
     - 4
   * - R handshake at a target to ``rvalid`` at the initiator
     - 4
     - 6
   * - Lockstep mismatch at a port to ``fault_lockstep``
     - 3
     - 4

Timeouts and isolation
----------------------

Each target has an acceptance limit and a response limit, in cycles, set in its
``TIMEOUT`` register. A limit of zero turns that timeout off, which is the reset
state. ``fault_timeout`` pulses for one cycle in each cycle in which one or more
timeouts expire. A limit written during a wait applies in full from the next
wait. Its effect on the wait under way is not specified.

The acceptance timer counts the cycles in which the request at the target's AR
or AW output is presented and not accepted. When it reaches the limit, the
initiator is answered with SLVERR (a read at once, as for a miss, and a write
once its ``wlast`` has been taken). The request stays presented, because AXI4
forbids taking it back. While it stays presented, later requests for that
target are answered with SLVERR without being sent. This includes the second
half of a read of more than 128 beats whose first half was already sent: the
initiator keeps the data of the beats that the target returns for the first
half, and every later beat of that burst is SLVERR with data of zero. If the
target accepts it later, the response is discarded. The beats of a timed-out write still pass
through the W path in order, and every beat of that burst leaves the W output
with ``wstrb`` of zero. The eight-beat W FIFO and the 256-beat replay buffer
hold a whole burst behind an address that is not accepted. For a stalled target
the block takes up to 267 beats of one initiator (the W FIFO, the replay buffer,
the W output register and the port's two-beat input register).

The response timer of a target counts consecutive cycles in which the target
owes a handshake and gives none. The target owes one while it has an
outstanding read, while it has a write whose beats have all been sent and whose
B response has not come, and while a W beat of a burst whose address it has
accepted is presented to it. It owes nothing once the last R beat or the B has
been handshaked at its pins. A cycle in which the block holds ``rready`` low
counts only for the writes that the target owes, and the block never holds
``bready`` low. Any R, B or W handshake at that target restarts the timer. A stalled initiator never makes a target owe anything, so it can't have a
healthy target isolated.

The block keeps its record of every request it has sent, with its credit and its
place in the ID order, until the target's own response, even after the initiator
has been answered by a timeout or by isolation. A late response is matched to
that record and discarded, and never to a newer request with the same ID.

When the response timer reaches the limit, the target is isolated until
``fclk_rst_n``, and ``fault_isolated`` shows it. Each outstanding read ends with
its remaining beats as SLVERR with data of zero, and each outstanding write is
answered with SLVERR once its ``wlast`` has been taken. Beats that the target
returned before the isolation keep their data. Later requests to that
target are answered with SLVERR. Late responses are taken and discarded. Valid
signals already asserted towards the target stay asserted until their
handshake, and no new transfer is started. Every other beat stored for that
target is discarded, and the remaining beats of every open write to it are
taken from the initiators and dropped, including those of writes already
answered by an acceptance timeout.

The W timer of a target counts consecutive cycles, from the first cycle in
which the burst's address is presented to the target, in which its W output
has no beat and waits for the next beat of its oldest burst, the initiator that
owes the beat presents none at its port, and the block holds none of that
initiator's beats that can still be sent (in the port's input register, or
behind an address that its target has accepted). Any other cycle restarts it.
The timer reads the port through its input register, so the timeout takes
effect in the cycle after the count reaches the response limit. The block then
completes the burst towards
the target with beats of ``wstrb`` zero and ``wlast`` on the last (beats
already sent keep their strobes), and answers
the initiator's write with SLVERR. The initiator's later beats of that burst are
taken and dropped up to its ``wlast``. This timeout does not isolate the target.

Buffer protection
-----------------

Every word stored in the read reorder buffers and the write replay buffers
carries a (72,64) SEC-DED code on its data and a separate code on its tag (the
read response or the write strobes). A single-bit error is corrected and pulses
``fault_ecc_corrected``. A double-bit error pulses ``fault_ecc_uncorrected`` and
has these outcomes:

.. list-table:: Double-bit errors
   :header-rows: 1

   * - Buffer
     - Outcome
   * - read reorder data or tag
     - that beat is returned with ``rresp`` of SLVERR
   * - write replay data or strobes
     - that beat is sent with ``wstrb`` of zero, and the burst's B response is SLVERR

Only W beats that find the target's eight-beat W FIFO full are stored in the
replay buffer, so a replay error needs a stalled target W channel.

Lockstep
--------

A shadow copy of all logic repeats the main copy's work one cycle later, and two
checkers compare every output of the main copy with the shadow's, one cycle
delayed. The compared vector contains every AXI output, the fault outputs, the
configuration handshake towards the ring node, the reset state of each copy and
the inputs of every buffer before encoding. A mismatch sets both bits of
``fault_lockstep`` three cycles after it is seen at a port. The reset states are
always compared, and every other bit is compared whenever neither copy is in
reset.

The first 816 bits of the compared vector are the AXI outputs:

.. list-table:: Compared vector
   :header-rows: 1

   * - Bits
     - Contents
   * - 90 *i* + 0 to 63
     - ``rdata`` of initiator *i*
   * - 90 *i* + 64 to 71
     - ``rid``
   * - 90 *i* + 72, 73
     - ``rresp``
   * - 90 *i* + 74, 75
     - ``rlast``, ``rvalid``
   * - 90 *i* + 76 to 83
     - ``bid``
   * - 90 *i* + 84, 85
     - ``bresp``
   * - 90 *i* + 86 to 89
     - ``bvalid``, ``awready``, ``wready``, ``arready``
   * - 360 + 228 *t* + 0 to 75
     - AW outputs of target *t* (``awid``, ``awaddr``, ``awlen``, ``awsize``,
       ``awburst``, ``awlock``, ``awcache``, ``awprot``, ``awqos``, ``awvalid``,
       from bit 0 up)
   * - 360 + 228 *t* + 76 to 149
     - ``wdata``, ``wstrb``, ``wlast``, ``wvalid``
   * - 360 + 228 *t* + 150
     - ``bready``
   * - 360 + 228 *t* + 151 to 226
     - AR outputs, in the order of the AW outputs
   * - 360 + 228 *t* + 227
     - ``rready``

Bits from 816 on are listed in the plan. An index beyond the vector flips
nothing.

Configuration ring
------------------

The registers are read and written over a byte-wide ring in ``rclk``. A frame is
eight bytes on consecutive cycles with ``ring_in_valid`` high. Frames may follow
each other with no idle cycle. A frame that ends early is discarded. Multi-byte fields are sent high byte first.

.. list-table:: Ring frame
   :header-rows: 1

   * - Byte
     - Request
     - Response
   * - 0
     - bit 7 clear, bits 6:0 hop count
     - 0x80
   * - 1
     - command, 0x01 read or 0x02 write
     - status, 0x00 done or 0x01 no such register
   * - 2, 3
     - register address
     - register address
   * - 4 to 7
     - write data, or zero for a read
     - read data, or the request's data for a write (also a refused one)

A request with a hop count of zero is taken by this node. Any other request is
passed on with the hop count decreased by one, and a response is passed on
unchanged. A frame that is passed on leaves ``ring_out`` two ``rclk`` cycles
after it arrives. The node answers a request it takes with a response frame once
``fclk`` has applied the access. The ring master keeps one request outstanding
at a time and waits for its response before the next one. A request for this
node that arrives while it is still busy with the previous one, and any frame
that arrives while it sends a response, is dropped. A frame whose first byte
arrives in the cycle before the response's first byte appears on ``ring_out``,
or with one of its first seven bytes, is dropped. One whose first byte arrives
with the response's last byte is handled normally. A request with a command
other than read or write gets no response.

A write is applied whole or not at all, and is acknowledged only once ``fclk``
has applied it. A request that reaches the node while ``fclk`` is in reset is
applied after the reset ends. A write to a read-only register, or an access to
an address that is not listed, changes nothing and returns status 0x01. The
response to a write carries the request's data, also when the write is refused,
and a read of an address that is not listed returns zero.

Registers
---------

Registers are 32 bits wide and addressed by word. Bits not listed read zero.
Reset values apply after ``fclk_rst_n``, and ``rclk_rst_n`` changes no register.

.. list-table:: Register map
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x5458_0001
     - block identifier and version
   * - 0x0001
     - ``STATUS``
     - RO
     - 0x0000_0400
     - 1:0 isolated targets, 15:8 ``FW_REGIONS``
   * - 0x0002
     - ``ECC_CORRECTED``
     - RO
     - 0
     - 15:0 corrected errors, saturating
   * - 0x0003
     - ``ECC_UNCORRECTED``
     - RO
     - 0
     - 15:0 double-bit errors, saturating
   * - 0x0004
     - ``FAULT_INJECT``
     - RW
     - 0
     - 10:0 compared bit, 30 ring node, 31 arm
   * - 0x0005
     - ``ECC_INJECT``
     - RW
     - 0
     - 1:0 buffer, 2 double, 6:4 unit, 15:8 bit, 31 arm
   * - 0x0008 + *t*
     - ``TIMEOUT`` of target *t*
     - RW
     - 0
     - 15:0 acceptance limit, 31:16 response limit
   * - 0x0010 + *i*
     - ``READ_LIMIT`` of initiator *i*
     - RW
     - 0
     - 15:0 capacity, 23:16 refill amount, 31:24 interval minus one
   * - 0x0014 + *i*
     - ``WRITE_LIMIT`` of initiator *i*
     - RW
     - 0
     - as ``READ_LIMIT``
   * - 0x0100 + 0x40 *i* + 4 *r*
     - ``REGION_BASE``
     - RW
     - 0
     - 27:0 base page
   * - 0x0101 + 0x40 *i* + 4 *r*
     - ``REGION_LIMIT``
     - RW
     - 0
     - 27:0 limit page
   * - 0x0102 + 0x40 *i* + 4 *r*
     - ``REGION_ATTR``
     - RW
     - 0
     - 0 enable, 1 read, 2 write, 3 privileged only

Target *t* is 0 for ``ddr`` and 1 for ``sram``. Initiator *i* follows the
initiator index, and region *r* runs from 0 to ``FW_REGIONS`` minus one.

Fault injection
~~~~~~~~~~~~~~~

A write to ``FAULT_INJECT`` with bit 31 set flips bit 10:0 of the main copy's
compared vector in exactly one cycle, the second cycle after ``fclk`` applies
the write. An AXI or fault output bit is then seen inverted at its pin for that
cycle, and a flipped buffer input is stored. With
bit 30 set as well, the main ring node instead inverts bit 0 of byte 0 of the
response frame to this write, and ``fault_ring`` rises within four ``rclk``
cycles. Bit 31 reads back as zero once the flip is made.

A write to ``ECC_INJECT`` with bit 31 set arms one injection into the next word
written to the chosen buffer. It flips the stored bit given by bits 15:8 and,
with bit 2 set, the next bit up as well. Bit 31 reads back as zero once the word
is written.

.. list-table:: ECC_INJECT buffer and unit
   :header-rows: 1

   * - Bits 1:0
     - Buffer
     - Unit (bits 6:4)
     - Stored bits
   * - 0
     - read reorder data
     - initiator index
     - 0 to 71
   * - 1
     - read reorder tag (response)
     - initiator index
     - 0 to 5
   * - 2
     - write replay data
     - target
     - 0 to 71
   * - 3
     - write replay tag (strobes)
     - target
     - 0 to 12

Other buffer, unit and bit values, and a double flip of the top stored bit, have
no specified effect.

Resets
------

``fclk_rst_n`` is the AXI reset of the whole ``fclk`` system, so initiators and
targets are reset with the block and no transfer is owed across it. It is
asserted asynchronously and released through a synchronizer. A reset of
``fclk`` alone returns every ``fclk`` register, the configuration and any
isolation included, to its reset value. While it is asserted, every
``awready``, ``wready``, ``arready``, ``rvalid``, ``bvalid``, ``awvalid``,
``wvalid``, ``arvalid``, ``rready`` and ``bready`` output is low, and
``fault_lockstep``, ``fault_isolated``, ``fault_ecc_corrected``,
``fault_ecc_uncorrected`` and ``fault_timeout`` are low. A request presented in
the first cycle after the reset ends is served normally once ``awready`` or
``arready`` rises. A ring access that an ``fclk`` reset alone meets returns the
register's value and status from before or after the reset, never a mixture.
An access that ``fclk`` applied before the reset is answered with the values
from then.

A reset of ``rclk`` alone stops the ring node, drops any frame in progress,
including one whose last byte is sampled after ``rclk_rst_n`` falls, and
clears ``fault_ring``. The node leaves reset at the third ``rclk`` edge after
``rclk_rst_n`` rises. It takes a frame whose first byte is sampled at the fourth
edge or later, and drops whole a frame that was already under way at the third. ``ring_out_valid`` is low while it is asserted. The
configuration is left as it is. A write whose frame was complete before the
reset is either applied whole or not at all. A request taken before an ``rclk``
reset gets no response.

Test modes
----------

With ``test_mode`` set, ``sclk`` clocks every register in place of ``fclk`` and
``rclk``. With ``scan_en`` clear the block then works as in functional mode, at
the speed of ``sclk`` (capture mode). With ``scan_en`` set the registers shift
through 16 chains from ``scan_in`` to ``scan_out``, the buffer macros' clocks are
stopped, and four groups of registers are clocked at staggered times.
``scan_en`` may change only from 3.3 ns to 3.9 ns after ``sclk`` falls. Before
that the last group's delayed clock may still be high, and after it the change
may not reach every scan flip-flop and macro clock gate before ``sclk`` rises.
