F10 and F11: make signoff from a clean checkout, on the layout with the exact pin order
========================================================================================

F10 is ``make signoff SIGNOFF_JOBS=7`` in a clean clone of commit 1d5b6ad, with
an empty build folder and the default of 10 threads. Since F9 the layout has
changed in four commits, each found by a check or a run of this series:

* 0841895 takes the locked limits that read the shift port window against each
  port's own register, and times every shift input at its own register again,
  as in F5 to F8. The shift hold stage then no longer pads the scan inputs into
  the groups after the mean.
* 5609342 places every north pin at its exact position from the committed pin
  order (``flow/pins/teslin_xbar_north_pins.csv``).
* 2cb41f5 lifts a macro clock gate by one tree level where its macros are
  clocked over 15 ps after the fclk mean, after the fclk skew check read
  83.7 ps against 80 on the first layout with the new pins.
* 1d5b6ad leaves the port paths out of the capture hold repair, after a timing
  of the layout one corner at a time found func setup at SS near -55 ps, on
  two capture hold buffers on ``bridge_wvalid``.

Rebuild
-------

The flow rebuilt the layout from RTL to GDS in the clean clone. Its final DEF,
netlist and SPEF have the same SHA-256 sums as the layout in the working build
folder, on which run R1 and the own checks below ran. The two GDS files differ
only in the dates of their 335 library and structure records, which the GDS
writer stamps.

.. code-block:: text

   bb252dad0cd292e3b6f106778e8d53d3ba5f3445d8e3429f1bce80cf369ecc21  build/final/teslin_xbar.def
   2c3e9f2b468c170dbd2ffaf7e5511fd6297e449ac990ab274b31e1335c7dc64f  build/final/teslin_xbar.v
   9a820894f3a34277dcb53aba4cd21933f221e69dc6efe2ad855d647b29c4d787  build/final/teslin_xbar.spef

.. list-table:: Cells by stage, and the hold buffers of the test-mode stages
   :header-rows: 1

   * - Stage
     - F9 (eb06258)
     - F10 (1d5b6ad)
   * - Placement
     - 115,842 (F8)
     - 115,790
   * - After the functional hold repair
     - 121,456 (F8)
     - 121,403
   * - After routing
     - 121,581 (F8)
     - 121,785
   * - Shift hold buffers
     - 558 and 62
     - 385 and 108
   * - Capture hold buffers
     - 772 and 1
     - 768 and 1, port paths left out
   * - Final standard cells
     - 122,974
     - 123,040

With pin timing the shift hold stage pads 493 buffers where F9's, timing the
scan inputs about the mean, padded 620. F8's layout, with the same shift
constraints as F10 and the pins that the pin placer chose, padded 451.

Sign-off run
------------

The sign-off run of F10 passed lock, placement, size, structure, grid, design
and equiv, and was then stopped in its 12th minute. It ran beside the release
run R1 on the same layout, and an earlier pair of whole runs on this machine
(47 GB) had ended with the larger one killed for lack of memory (F10a below).
R1 judges the same layout with every check and the release bars, so it stands
for this run's sign-off.

The project's own checks
------------------------

``make signoff-checks`` on the same layout (working build folder, commit
1d5b6ad) passed all twelve in 13 minutes:

.. code-block:: text

   PASS: signoff/teslin_xbar.offsets.toml lists the final netlist's shift port registers
   check-pin-order: the committed pin order is current
   pass: pin-order: 1900 north pins at their places in the pin order
   fclk skew at the slow corner: 68.9 ps, limit 80.0 ps   (mean insertion 399.5 ps)
   fclk skew at the fast corner: 35.6 ps, limit 80.0 ps   (mean insertion 224.9 ps)
   Offset group 0 to 1 at the slow corner: 716.9 to 888.9 ps ... 2 to 3: 734.8 to 838.6 ps
   Offset group 0 to 1 at the fast corner: 427.5 to 531.0 ps ... 2 to 3: 435.7 to 507.6 ps
   SCAN SHIFT PASS: 16 chains, 25520 registers
   SCAN MODE SWITCH PASS: 5 roots, 16 chains, 1659 cycles a shift
   reset unknowns check: no control output unknown in 400 cycles after reset
   slvt_share_pct 6.69 (8234 of 123040 standard cells), limit 28%
   hold_area_pct 2.76 (6336 hold buffers, 526.34 of 19070.39 um2 in 123040 standard cells), limit under 8%
   ir_shift_VDD: ... at 1.25 times the power 1.91 mV, 0.27%, limit 3.0%
   ir_shift_VSS: ... at 1.25 times the power 1.87 mV, 0.27%, limit 3.0%
   check-views: PASS, the LEF, Liberty and netlist views agree with the layout

F11
---

Release run R1 on F10's layout failed electrical on one pin (run record R1 and
R2), and commit 0faf02e mends slew against 280 ps in the capture hold stage. F11
is ``make final`` in a clean clone of 0faf02e with an empty build folder, 10
threads: it built the layout from RTL to GDS in 5 minutes, with the same DEF,
netlist and SPEF as the working build folder, and a GDS equal apart from its
dates.

.. code-block:: text

   6681051428089928796b20f612049cfaf045f01dd1f17f0cda9a039f64dc76a6  build/final/teslin_xbar.def
   a425be2d05fd0452eee28ff0613382014db2bb0c14555355edee8a4856589043  build/final/teslin_xbar.v
   e612284ffda13a391a4c431f31ec574db654c074bb121f5d6387470847f6b383  build/final/teslin_xbar.spef

The capture hold stage now adds 791 cells (769 hold buffers, 22 buffers
against slew, 16 cells resized), and the layout holds 123,054 standard cells.
``make signoff-checks`` on it (working build folder) passed all twelve, with the
figures of F10 but these: SLVT share 6.69% (8,238 of 123,054 cells), hold
buffers 2.76% of cell area (6,336 buffers, 526.34 of 19,071.41 um2), and the
hand-off views within 0.83 ps of flat timing at their 64 compared figures.
Release run R2 is the whole sign-off run on this layout.

Runs that did not finish
------------------------

F10a, ``signoff run -j 12 --record`` on fc2968c (the layout before 1d5b6ad), was
killed by the kernel for lack of memory at its 20th minute, while a release run,
two CI runs and the own checks shared the machine. R0, ``signoff run --release
-j 8`` on 7cb9eac, was stopped at its 42nd minute once the one-corner timing
above showed func setup failing on that layout. Neither gave a verdict.
