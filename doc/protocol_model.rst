Protocol models
===============

The trackers of Teslin-XBAR keep the AXI4 ordering, credit, timeout, isolation
and write-replay rules of the block. Two Murphi models check these rules before
the RTL is trusted. ``model/transactions.m`` works at the level of messages
(requests, beats and responses), and ``model/pipeline.m`` steps the tracker and
grant pipeline one ``fclk`` cycle at a time. Both are checked with rumur at the
smallest size at which requests collide: two initiators, two targets and two
IDs.

Running the models
------------------

Run ``make model`` from the top of the repository. It is not part of CI. Each
run copies a model into ``build/model``, sets some of its constants, generates
the verifier with rumur, compiles it with ``cc -O2 -mcx16`` and checks it. A run
fails on any error, on a missing result and on a run longer than five minutes.
``MODEL_THREADS`` (default 2) sets the verifier's threads, and
``make -f model/Makefile model-NAME`` runs one of the runs listed under Results.
Each run's full output, with any error trace, is in ``build/model/NAME.log``.

The runs named ``no_*`` each switch off one design rule through a constant at
the top of a model, and pass only if the verifier reports the listed error. They
show that every property can fail, and they reproduce the counterexamples below.

Transaction model
-----------------

The model contains, for each initiator, its queue of open writes (the
write-response buffer of four entries) and of open reads (the reorder slots).
For each target it contains the block's record of every granted request, which
holds the credit and the ID order, the AW and AR output registers, the
write-order FIFO, the W FIFO and the replay buffer. Each request carries a token
(the initiator and a number), each W beat carries its token and its index, and a
target returns the token of the request it answers as its data.

The block's rules are modelled as the interface specification states them, with
the decisions listed below. Each initiator's requests are granted in its request
order per channel, and the choice between initiators is left free, so every
round-robin order is covered. A response is matched as the tracker matches it,
by target and ID to the oldest open request of that initiator, and the token
then shows whether the match was right. A message that the state does not
expect stops the check with an error.

The targets accept addresses, take W beats once the burst's address is accepted
(AXI4 allows a subordinate to wait for it) and answer in any order across IDs,
keeping order within an ID. Faults are events of the environment:

* a hung target stops answering, and may answer late once it is isolated,
* a stalled initiator stops sending W beats for good,
* a late target lets an acceptance timer expire on a request it still holds.

Timers are not counted. A timer can expire whenever its condition holds and the
party it waits for is faulty, or cannot act at all. The model treats a healthy
party that can act as acting within the limit.

.. list-table:: Transaction model sizes
   :header-rows: 1

   * - Item
     - Model
     - Block
   * - Initiators, targets, IDs
     - 2, 2, 2
     - 4, 2, 256
   * - Write-response entries per initiator
     - 4
     - 4
   * - Read reorder capacity per initiator
     - 2 reads of 1 beat
     - 128 beats
   * - Write and read credits per target
     - 2 and 2
     - 2 and 4
   * - W burst length
     - 2 beats
     - up to 256 beats
   * - W FIFO and replay buffer per target
     - 1 and 1 beat
     - 8 and 256 beats
   * - Requests per run
     - 2 writes and 2 reads per initiator, or fewer
     - unbounded
   * - Faults per run
     - 1 (2 in ``tx_isolate_late``)
     - any

The properties are:

* ownership and data: a target sees each burst's beats once and in order, a
  response reaches the request that asked for it, and no beat of a write
  answered SLVERR before its address was accepted reaches a target with its
  strobes,
* order: each initiator receives responses in its request order per channel,
  because it takes them only from the head of its queues,
* blame: a target's response timer runs only while that target can give the
  handshake it owes, and a W timer only while its initiator withholds beats,
  so a timeout never hits a healthy party,
* deadlock freedom and progress: no state is stuck before every request of a
  non-stalled initiator is answered.

Each run is bounded, and apart from the end of the run no rule returns to an
earlier state. A state from which the end cannot be reached therefore leads to
a stuck state, which rumur reports as a deadlock.

Pipeline model
--------------

The model steps one channel through the pipeline, the AW and W channels or the
AR and R channels, in one rule per ``fclk`` cycle whose parameters are the
ports' inputs in that cycle. It contains the input and firewall registers of
each initiator, the admission register of cycle 3 with the entry table
(write-response entries or reorder slots), the grant of cycle 4 with its
round-robin pointer and credit counter, the target output register, the
write-order FIFO, the response register at the target pins and the release to
the initiator port. Every table and counter is read as it was at the start of
the cycle, and only the advance of each stage reaches the stage before it in
the same cycle, as a ready signal does. The plan states no bypass, so a credit returned in a cycle is granted
from the next cycle, and an entry freed in a cycle is allocated from the next.

.. list-table:: Pipeline model sizes
   :header-rows: 1

   * - Item
     - ``pl_write``
     - ``pl_read``
   * - Initiators, targets, IDs
     - 2, 2, 2
     - 2, 2, 2
   * - Entries per initiator
     - 4
     - 2
   * - Credits per target
     - 2
     - 2
   * - Beats per burst
     - 2 W beats
     - 1 R beat
   * - Requests per initiator
     - 2
     - 2

It checks that the credit count plus the requests in flight at a target always
equals the credits, that the grant never finds the count at zero, that every
admitted request holds an entry, that every response is written into the entry
of the request it answers, and that W beats reach the target in order and once.
An idle cycle repeats its state, so the pipeline runs use rumur's check for
states in which every cycle repeats the state. Only the end of the run is let
out of that check, so it finds any request that can never be answered.

What the models leave out
-------------------------

You should know what a pass does not cover:

* the firewall, the regulators, the ECC codecs and the lockstep copies,
* the read split of bursts over 128 beats, read bursts of more than one beat in
  the transaction model, and reads and writes in one run of the pipeline model,
* firewall misses, which are answered like requests to an isolated target,
* counted timer limits,
* more than two requests of each kind per initiator, so the write-response
  buffer never fills (a run with unbounded requests and up to four open writes
  per initiator did not finish within five minutes),
* timeouts, isolation and the replay buffer in the pipeline model, which are
  in the transaction model only,
* more than one fault at a time, except an acceptance timeout followed by a
  hung target in ``tx_isolate_late``,
* acceptance timeouts of a target that is not hung in the run that mixes reads
  and writes (``tx_mixed``), which are covered per channel in
  ``tx_write_late`` and ``tx_read``.

Results
-------

.. list-table:: Runs
   :header-rows: 1

   * - Run
     - Contents
     - States
     - Time
     - Result
   * - ``tx_write_stall``
     - writes, stalled initiator
     - 1,975,318
     - 91 s
     - no error
   * - ``tx_write_hang``
     - writes, hung target
     - 3,484,677
     - 155 s
     - no error
   * - ``tx_write_late``
     - writes, late acceptance
     - 1,471,624
     - 74 s
     - no error
   * - ``tx_isolate_late``
     - one write each, late acceptance then hung target
     - 14,549
     - 1 s
     - no error
   * - ``tx_read``
     - reads, hung target or late acceptance
     - 163,856
     - 6 s
     - no error
   * - ``tx_mixed``
     - one write and one read each, stalled initiator or hung target
     - 3,456,589
     - 147 s
     - no error
   * - ``pl_write``
     - pipeline, AW and W
     - 498,418
     - 64 s
     - no error
   * - ``pl_read``
     - pipeline, AR and R
     - 284,602
     - 39 s
     - no error
   * - ``no_bresp_buffer``
     - B taken only in request order
     - 3,259
     - 1 s
     - MC-1 found
   * - ``no_w_owed_after_aw``
     - W beat owed before its address
     - 50
     - 0 s
     - MC-2 found
   * - ``no_w_timer_idle_port``
     - W timer counts while the port sends
     - 194
     - 0 s
     - MC-3 found
   * - ``no_replay_drain_first``
     - new beats pass stored ones
     - 2,925
     - 0 s
     - MC-4 found
   * - ``no_isolation_drop``
     - isolation keeps timed-out beats
     - 3,540
     - 1 s
     - MC-5 found
   * - ``no_credit_return``
     - returned credit not counted
     - 26,312
     - 2 s
     - invariant fails
   * - ``no_grant_credit``
     - grant without credit check
     - 33,135
     - 2 s
     - grant error

The figures are from one ``make model`` run with two verifier threads on a
loaded machine, which took 14.5 minutes in all. A run with two threads can
print a different trace for the same fault than the cases below, which come
from single-thread runs.

Counterexamples
---------------

MC-5 was found by a first run of the transaction model. MC-1 to MC-4 are what
the model finds when a rule is written the other way, as the plan or the
interface specification can be read. The rule that avoids each case is part of
the model, and the ``no_*`` run named with the case switches it off and
reproduces the trace. The cases are written
for the testbench with cluster0, dma, ``ddr`` and ``sram``, two-beat bursts and
both timeouts enabled.

MC-1 Write-response buffer (``no_bresp_buffer``)
  cluster0 writes ID 3 to ``sram`` and then ID 3 to ``ddr`` (any IDs give
  the same case). ``sram`` holds
  ``awready`` low. ``ddr`` accepts its address and both beats and presents its
  B. Without a buffer that takes B at once, ``ddr`` owes a B that the block
  does not take, its response timer runs and a healthy ``ddr`` is isolated.
  With a second initiator writing the other way round this is the deadlock of
  the plan's review. The correct outcome: the block takes the ``ddr`` B at
  once, ``sram`` then accepts, and cluster0 receives OKAY for the ``sram``
  write and then OKAY for the ``ddr`` write, with no timeout and no isolation.

MC-2 W beats ahead of the address (``no_w_owed_after_aw``)
  cluster0 writes to ``sram``, and ``sram`` waits for AW before it raises
  ``wready``. The first beat reaches the ``sram`` W output before the address
  is accepted. If a presented W beat counts for the response timer from then
  on, ``sram`` is isolated when it accepts the address later than the
  response limit but within the acceptance limit. The correct outcome: with
  the acceptance limit set above the response limit and ``sram`` accepting
  the address between the two, the write completes OKAY and ``sram`` is not
  isolated.

MC-3 W timer of a target held up by another target (``no_w_timer_idle_port``)
  cluster0 writes ID 1 to ``ddr`` and then ID 1 to ``sram``, and both
  addresses are granted. ``ddr`` holds ``wready`` low for longer than the
  ``sram`` response limit but less than its own, and cluster0 keeps
  ``wvalid`` high. The ``sram`` W output waits for beats that cluster0 cannot
  send yet. If the W timer counts these cycles, the ``sram`` write is answered
  SLVERR and written with strobes of zero although no party failed. The
  correct outcome: both writes complete OKAY with their data, and neither
  target times out. ``sram`` is never isolated by this case under any rule,
  because the W timeout does not isolate.

MC-4 Replay order (``no_replay_drain_first``)
  ``sram`` holds ``wready`` low. cluster0 writes a burst longer than the W FIFO
  (at least ten beats), so its last beats go to the replay buffer. The address
  of a dma write to ``sram`` is granted after it (a second cluster0 write gives
  the same case). ``sram`` then raises
  ``wready``. If a new beat may enter the FIFO while the buffer still holds
  beats, dma's first beat reaches ``sram`` before cluster0's stored ones. The
  correct outcome: ``sram`` receives all cluster0 beats in order, then all dma
  beats, and both writes complete OKAY.

MC-5 Isolation after an acceptance timeout (``no_isolation_drop``)
  cluster0 writes to ``sram``, and ``sram`` does not accept the address within
  the acceptance limit. cluster0's write is due SLVERR after its ``wlast``, and
  its first beat is already in the ``sram`` W FIFO. ``sram`` then accepts the
  address, takes no W beat and runs out its response limit, so it is isolated.
  If isolation drops only the beats of writes still answered normally,
  cluster0's second beat is never taken and cluster0 hangs. The correct
  outcome: the block takes and drops cluster0's remaining beats, cluster0
  receives SLVERR after its ``wlast``, ``fault_isolated[1]`` is set, and
  cluster0's next write to ``ddr`` completes OKAY.

The pipeline model found no counterexample with the rules stated. Its two
negative runs show that its checks fail when the credit returned with a
response is not counted (``no_credit_return``) and when the grant does not
check the credit (``no_grant_credit``).

Decisions
---------

The specification did not settle these points. The models use the rule given
here, and the interface specification should state it.

.. list-table:: Decisions
   :header-rows: 1

   * - Case
     - Rule in the models
   * - MC-2
     - A presented W beat counts for the response timer only once the address
       of its burst has been accepted (testbench run ``timeout``, phase
       ``wtimer_address``).
   * - MC-3
     - The W timer of a target counts only cycles in which the initiator that
       owes the beats presents no W beat at its port and the block holds none
       of its beats that can still be sent (testbench run ``timeout``, phases
       ``wtimer_busy``, ``wtimer_pair`` and ``wtimer_dead_address``).
   * - MC-4
     - The switch stops taking W beats for a target only while the replay
       buffer can drain into the W FIFO. While the FIFO is full, new beats are
       written behind the stored ones, which is what lets the buffer absorb a
       long stall.
   * - MC-5
     - Isolation drops the remaining beats of every open write to that target,
       including writes already answered SLVERR by an acceptance timeout.
   * - Late responses
     - The block keeps its record of every granted request, with its credit
       and its place in the ID order, until the target's own response, even
       when the initiator has already been answered by a timeout or by
       isolation. A late response is then matched by ID to that record and
       discarded, never to a newer request with the same ID.
   * - Acceptance timeout of a write
     - The initiator's beats still pass through the W path, with ``wstrb``
       forced to zero at the W output for every beat of that burst. The W path
       must therefore hold a whole burst behind an unaccepted address, which
       the 8-beat FIFO and the 256-beat replay buffer do.
   * - W timeout
     - Beats already sent keep their strobes, and the remaining beats are made
       by the block with ``wstrb`` of zero.
   * - Isolation
     - The beat on the W output stays presented until its handshake, and every
       other stored beat for that target is discarded.
   * - Grant
     - An initiator's requests are granted in its request order per channel,
       so a request waiting for a credit holds back its later requests on the
       same channel. The grant loads only an empty target output register, so
       a target takes at most one address every two cycles.
   * - Credit
     - In a cycle with both a grant and a credit return at one target, the
       count stays the same, and the returned credit serves grants from the
       next cycle.

Cases from the plan
-------------------

A stalled initiator, whose address was accepted and whose W beats are withheld,
does not get a healthy target isolated. The runs ``tx_write_stall`` and
``tx_mixed`` show it with the rules of the interface specification. The target
owes nothing while no beat is presented, and the W timeout completes the burst
with strobes of zero, answers the initiator SLVERR and lets the writes behind
it go on. As a testbench case, cluster0 writes to ``sram`` and stops after the
address, and dma then writes to ``sram``. cluster0 receives SLVERR once it
sends its ``wlast``, dma receives OKAY, ``sram`` receives two beats of strobe
zero followed by dma's beats, and ``fault_isolated`` stays low.

A long write stalled at ``ddr`` never gets ``sram`` isolated, because the W
timeout does not isolate. It can, however, get a healthy ``sram`` write
answered SLVERR under the rule as written (MC-3), and the decision on the W
timer removes this.

A write that times out before acceptance is answered SLVERR only after its
``wlast``, and its beats reach the target with strobes of zero if the target
accepts the address later. The run ``tx_write_late`` shows it with the decision
on its beats. The case needs the W path to hold a whole burst, and an isolation
that follows it must drop the remaining beats (MC-5). As a testbench case,
``sram`` holds ``awready`` low past the acceptance limit while cluster0 writes
to it and sends both beats. cluster0 receives SLVERR after its ``wlast``, a dma
write to ``sram`` that follows while the address is still presented receives
SLVERR without reaching ``sram``, and when ``sram`` accepts the address it
receives both beats with ``wstrb`` of zero and its B is discarded.
