B1 to B3: first testbench runs on the full RTL
==============================================

B1 ran sign-off's bench check on the full RTL (commit a21c634) with the
testbench as first written. The Verilator build and all runs took 566 s. Every
run failed at its first ring configuration:

.. code-block:: text

   FAIL  bench        6 of 16 items passed, 566 s
           fail run/test=latency: BENCH FAIL: latency with 37 failed checks, after:
           CHECK FAILED edge 173 (configure): ring_out frame ended after 6 bytes

The testbench sent its first frame before the ring node's reset synchronizer
released. The node missed the first two bytes, took the address byte 0x01 as a
request for another node and passed the last six bytes on as a frame. The node
now drops whole a frame that is under way at its last reset edge, and the
interface states from which ``rclk`` edge frames are taken (commit 715846b).

B2 ran every run in the simulator on commit 715846b: ten of eleven passed. The
``timeout`` run failed one check:

.. code-block:: text

   CHECK FAILED edge 2531 (write acceptance timeout): ddr W beat 0 of cluster0 write
   (id 004 addr 8000510000 len 3 ...): wstrb ff, expected zero after an acceptance timeout

The W path presented a burst's first beat before ddr had accepted its address.
A presented beat must stay stable until its handshake, so the strobes could not
be cleared when the acceptance timer expired, and a late acceptance would have
written the beat. The W output register now loads a beat only once the target
has accepted its burst's address (commit 2f22433).

B3 ran every run in the simulator on commit 2f22433, and all eleven passed:

.. list-table:: B3 figures
   :header-rows: 1

   * - Figure
     - Value
     - Bound
   * - read_beats_per_cycle (workload)
     - 2.00
     - at least 2.0
   * - write_beats_per_cycle (workload)
     - 2.00
     - at least 2.0
   * - request_latency_cycles (latency)
     - 4
     - at most 4
   * - read_data_latency_cycles (latency)
     - 4
     - at most 6
   * - fault_latency_cycles (latency)
     - 3
     - at most 4

Not covered by B3: the runs were made with ``FW_REGIONS`` at 8. Mutants and
coverage had not run.
