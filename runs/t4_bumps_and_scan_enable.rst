T4: a 50 um bump array and scan_en timed in the test modes
==========================================================

T4 is a probe on the RTL of commit 54404ff, in a worktree with its own build
folder, with the flow changes of commits 91d62d2 and 656b429 but without the
``scan_en`` port buffer. ``make final`` ran at 10 threads, and then ``signoff
run --only power,ir,slack,electrical`` and ``signoff run --early`` on its
placed DEF.

Bumps
-----

The power grid stage had put bump columns 25 um apart (33 bumps in three rows
of 11), so a package with a 50 um pitch could not have served them. On a true
50 um array the same die holds six columns in three rows. With the M9 straps
at a 4 um pitch and 0.99 um wide, half of 50 um is an odd number of half
pitches, so alternate columns land on straps of alternate nets, and each net
keeps 25% of M9 (30% before).

.. list-table:: Static drop at the workload's power, limit 2.4%
   :header-rows: 1

   * - Layout
     - Bumps
     - ``VDD``
     - ``VSS``
     - Run
   * - 25 um columns
     - 17 ``VDD``, 16 ``VSS``
     - 1.32%
     - 1.06%
     - R2
   * - 50 um array
     - 9 ``VDD``, 9 ``VSS``
     - 2.29%
     - 2.15%
     - T4

The placement-stage estimate (``make ir-estimate``) read 0.99% and 0.95% on the
old array and 1.88% and 1.60% on the new one. A pad of 16 um on M9 for each
bump, with the other net's straps cut back around it, read 2.01% and 1.71% in
that estimate, worse, since the cuts take M9 from the other net, so it was not
kept.

scan_en
-------

With ``scan_en`` given an input delay after the falling edge of ``sclk`` and
left free in shift and capture, data checks at the group root multiplexers'
selects and the SE pins read, at 3.0 to 4.6 ns after the fall:

.. code-block:: text

   RESULT shift slow min to selects: slack -160.3            (shift_root_fclk_3/B2, last tap falls 3.2 ns after sclk)
   RESULT shift slow max from scan_en: slack -628.8 at u_main.u_config_regs.region_limit[342]$_SDFFE_PP0P_/SE
   RESULT capture slow max from scan_en: slack -570.2 at u_main.g_target[1].u_write_path.out_beat[7]$_SDFFE_PP0P_/SE
   RESULT capture slow max to gates: slack 70.5

The documented window, 3 ns after the fall to the rising edge, was therefore
wrong at both ends: the last delay line tap falls 3.2 ns after ``sclk`` at SS,
and the ``scan_en`` buffer tree takes about 1.2 ns to the farthest SE pin. The
window became 3.3 to 3.9 ns after the fall. The data checks needed a multicycle
of 1 for setup and -1 for hold to compare with the next rising edge and the same
falling edge, since a data check compares within the launching cycle by default.

With that window the layout's shift and capture hold stages met their targets,
and slack passed 66 of 66 items. Electrical failed one item, ``port_buffers``:
``scan_en``, now switching, met the root multiplexers and an inverter directly.
Commit 656b429 gives it a port buffer in the clock tree stage. The early run on
the placed DEF failed sdc on ``scan_en``'s window in shift and capture against
the locked window of 0 to 2 ns, which stands in ``signoff/pending``.
