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

B3 ran with ``FW_REGIONS`` at 8. The testbench then moved to four regions with
the RTL.

B4 ran sign-off's function checks on the RTL of commit 423b3c7 with the
testbench of commit 0d75bd9. The bench passed in Verilator (16 of 16 items, 540
s with the build; the twelve runs take 6.2 s), with the same figures as B3. The
mutants missed the bar over all modules by one:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 540 s
   FAIL  mutants      1 of 2 items passed, 1069 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)

The five survivors over all modules are the decode of the lockstep injection
index, the restart of ddr's response timer by R and B handshakes, the ring
node's wait for a passing frame, a bit of the bridge's read-token count in the
shadow copy, and the enable of a macro clock gate. Control logic passed with 14
of 20. The survivors get better tests, and the miss stood in the open items
until then. A random start then showed a false ``fault_ring`` from unreset ring
node registers, fixed in commit 5a2b890.

C1 ran the CI script (``bash .ci/run``) from a clean clone of commit 59f2046
with an empty home folder. All seven steps passed: the flow through placement
with the equivalence check (273 s), the four own checks' failing cases, the
early sign-off (1,777 s on a loaded machine) and the function sign-off (2,073 s,
bench passed, mutants open as listed). The whole run took about 35 minutes,
over the 20-minute aim, mostly in the early sign-off and the mutants.

B5 ran sign-off's bench and mutants with the testbench of commit 6cea660, whose new
phases answer the survivors of B4:

.. code-block:: text

   PASS  bench        17 of 17 items passed, 1288 s
   PASS  mutants      2 of 2 items passed, 2763 s

It caught 28 of 30 mutants over all modules and 18 of 20 in control logic. The
four survivors are two in the ring node that need a frame to pass while the node
answers (the ring master never sends one), a long-read test that differs only
for FIXED or WRAP reads over 128 beats (illegal in AXI4), and a macro clock
gate's enable, which changes only power.

C2 ran the CI script again from a clean clone of commit b1c0524. All seven steps
passed in about 27 minutes: the flow with the equivalence check (175 s), the
own checks' failing cases, the early sign-off (1,428 s) and the function
sign-off (1,629 s), whose bench and mutants both passed.
