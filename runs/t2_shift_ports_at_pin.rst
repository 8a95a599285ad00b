T2 and T3: shift ports timed against the sclk pin edge
======================================================

Release run R2 read the locked shift window of 0 to 2 ns (``against = "pin"``)
against the edge of ``sclk`` at the block's clock pin, with no clock latency,
as the sign-off command's pin timing does at pads. The shift constraints of
commit 0841895 time each port against the clock pin of its own register, so
R2 read every input late and every output early by that register's ``sclk``
latency:

.. code-block:: text

   fail input_delay/shift: fclk_rst_n: [1.955, 3.955] ns against the pin edge at SS (min at most 0, max at least 2);
        rclk_rst_n: [0.3567, 2.357] ns ...; scan_in[0]: [0.2868, 2.287] ns ...; scan_in[10]: [1.952, 3.952] ns ...; and 13 more
   fail output_delay/shift: bridge_arready, bridge_rvalid, dma_rvalid and 2 more: [-1.955, 0.04524] ns against the pin edge at SS ...;
        ... and 325 more

T2 is a probe of the constraints that pin timing asks for, in a scratch clone
of 0faf02e with its own build folder: every shift port is timed against
``-clock sclk`` alone, so that its window counts from the ``sclk`` pin edge.
The flow was run again from the shift hold stage (``make final``, 10 threads).

.. list-table:: Shift hold stage and func timing, F11 against T2
   :header-rows: 1

   * - Figure
     - F11 (own register)
     - T2 (sclk pin edge)
   * - Shift hold before the stage, SS and FF
     - -457 ps and -252 ps
     - -2,782 ps and -1,643 ps
   * - Shift hold buffers inserted
     - 385 and 108
     - 1,306 and 81
   * - Shift hold after the stage, SS and FF
     - +177 ps and +104 ps
     - +289 ps and +108 ps
   * - Func setup at SS, one corner on the written parasitics
     - +2.6 ps
     - +3.0 ps
   * - ``fclk_rst_n`` into its synchronizer, func bound of 1 ns, SS and FF
     - +255 ps and +624 ps
     - -3,538 ps and -1,324 ps

Pin timing is met in shift by padding the scan inputs and resets into the late
groups, which the shift hold stage does unaided. The outputs need nothing,
since every group launches after the pin edge and well before the next one.
The padding on ``fclk_rst_n`` breaks its func recovery bound, because its
synchronizer lies in group 2 and takes ``sclk`` 1.98 ns after the pin edge at
SS. ``rclk_rst_n``'s synchronizer lies in group 0 (0.36 ns) and keeps its bound.

T3: the reset synchronizers on group 0
--------------------------------------

T3 went one step further in the same clone: the clock-tree stage hung both
reset synchronizers on group 0's root (0.29 ns at SS), so that ``fclk_rst_n``
would need tens of picoseconds of padding in shift against 255 ps of func
recovery slack. The flow was run again from the clock-tree stage. The result is
worse, and the idea is not ready:

.. code-block:: text

   Shift before: hold WNS -1645.5 ps ... at FF, hold WNS -2785.5 ps at SS
   Inserted 1063, 116 and 96 hold buffers
   Shift after: hold WNS -1791.4 ps, TNS -3572.3 ps at FF, hold WNS -3083.2 ps at SS
     (scan_in[15] into group 3's fifo_data[265], scan_in[12] into group 3's txn_id[34])
   func, one corner on the written parasitics:
     u_fclk_reset into its bound: met
     u_lockstep_checker1.group_mismatch[42]/SI: -3,367 ps at SS, -1,007 ps at FF

The hold repair, which in T2 padded every scan input into its group, left two
of them 1.8 ns short here, and put padding on a scan path that func then times
3.4 ns late. Padding scan inputs by up to 2.7 ns through the generic hold
repair is fragile. A sounder way, not tried yet, is to take each scan input
through the taps of the delay line that clocks its group, so that its data
follows its clock by construction, and to hang the reset synchronizers on
group 0 as in T3. Neither T2 nor T3 is on main; the two sdc items stand in
``signoff/pending``.
