T1: timing the shift inputs against the mean arrival (probe)
============================================================

Sign-off reads the port windows of the test modes against the mean sclk
arrival, and in F6 17 shift inputs missed them (``scan_in`` and the two resets)
because the shift constraints time each input against its own register. T1
asks whether the inputs can meet the window about the mean, with the hold
padding that this calls for, without breaking func. It is a probe: its four
commits stood on the branch ``probe-shift-inputs``, each on top of the one
before and all on the tree of 6135427; the branch never landed and was lost with
its machine, so they are named T1a to T1d here, and its layouts were built in a
separate build folder by ``make final THREADS=10``, which redid only the shift
and capture hold stages and the GDS. Each layout was judged by
``signoff run signoff/teslin_xbar.toml --only slack -j 3`` (all three modes at
SS, TT and FF), beside run F7. The outputs are left as they are, timed against
their own registers: an output launched by group 0 changes up to 1.24 ns before
the mean at SS, and delaying it would break the same port's budget in func.

.. list-table:: The four probes
   :header-rows: 1

   * - Commit
     - Shift inputs timed against
     - Hold buffers added by the shift hold stage
     - Sign-off slack (--only slack)
   * - T1a
     - ``at_mean_arrival sclk``, as the ports of func are
     - 440 and 37 (main: 338 and 113); the stage's own timing then read hold
       +105 ps at FF and +250 ps at SS
     - hold/shift -0.510 ns at SS, -0.396 at TT, -0.345 at FF (scan_in[10] to
       a group-2 register's SI); removal/shift -0.462 ns at SS (fclk_rst_n);
       func setup +9.7 ps
   * - T1b
     - each input's own register, with its window moved by that register's
       distance from the mean (min = mean - arrival - 20 ps, max = 2 ns +
       mean - arrival + 20 ps), at the session's first corner
     - 768 and 61; +101 ps at FF, +242 ps at SS
     - shift hold and removal met at every corner; recovery/func -1.27 ns at SS,
       -0.56 at TT, -0.16 at FF (fclk_rst_n to u_fclk_reset.second_stage,
       against its bound of 1 ns)
   * - T1c
     - as T1b, but in a session of several corners at the corner where the
       groups lie closest (FF)
     - 594 and 62; +101 ps at FF, +108 ps at SS
     - shift hold and removal met at every corner (worst hold +11.4 ps, in
       func at FF); recovery/func -0.775 ns at SS, -0.219 at TT, met at FF
       (the same reset path)
   * - T1d
     - as T1c for ``scan_in`` only; the resets stay timed against their own
       registers, as on main
     - 565 and 71; +100 ps at FF, +108 ps at SS
     - all 66 items met: setup +9.5 ps, hold +9.5 ps (both in func, as on
       main); shift hold +34 ps at SS, +24 at TT, +13 at FF; removal/shift
       +105 ps at FF (rclk_rst_n)

What the probe shows:

* ``at_mean_arrival`` times a port against the register nearest the mean. With
  four staggered groups no register lies near it: the one chosen,
  ``main_delayed[1319]``, takes sclk at 1.13 ns at SS (mean 1.53) and 0.66 ns at
  FF (mean 0.90). Sign-off's sdc check counts such a pin as the mean, but the
  timer uses its own arrival, 0.4 ns early, so inputs into group 3 need about
  1.65 ns of delay at SS, not 1.24. The flow's session of two corners chose
  another pin (0.96 ns at FF), so its repair stopped short of what sign-off
  reads (T1a).
* Written against the input's own register, with the window moved by the
  register's distance from the mean at the corner being timed, the window about
  the mean is exact at each sign-off corner, and the shift hold stage pads the
  scan inputs enough at every corner (T1b, T1c).
* The scan inputs close this way: ``scan_in`` is held at 0 in func, so its
  padding costs nothing there. ``fclk_rst_n`` does not: its padding breaks its
  func bound (``set_max_delay 1000 -ignore_clock_latency``) by 0.78 ns at SS.
  Its synchronizer takes sclk 0.43 ns after the mean at SS (F6), and less at
  FF; the stage's margin of 100 ps on port paths and its repair at both
  corners padded well beyond that (removal/shift +0.36 ns at SS).

Not judged in T1: the sdc, clocks, constrained and exceptions checks (the
audits take about three hours), and every other check. By construction the 16
scan inputs of T1d have the window of 0 to 2 ns about the mean at each
corner (within 20 ps to spare), which leaves the two resets of the 17 inputs
that F6 listed; that is still to be shown by a whole run. Next: bring T1d
to main and make one whole run alone on its layout; the reset inputs need a pad
sized for both bounds, or stay pending.

Commit eb06258 brought T1d to main, with ``rclk_rst_n`` timed the same way, and
the whole run F9 judged that layout: the 16 scan inputs and ``rclk_rst_n`` meet
the window about the mean, and every check but sdc passes.
