F12 and R3: the layout with the mended RTL, 50 um bumps and scan_en timed
=========================================================================

F12 is ``make final`` at 10 threads on commit 36c6b4e: the RTL mends of
1e78c44, the 50 um bump array of 91d62d2, the ``scan_en`` constraints and port
buffer of 656b429, and the pin order for the wider die. R3 is ``signoff run
signoff/teslin_xbar.toml -j 12 --record`` on that layout, with CI run C12 beside
it for its first hour. The own checks ran with ``make signoff-checks``.

Layout
------

The mended RTL's cell area made the core one macro grid step wider, so the
die is 262.656 by 164.160 um (43,117 um2, under the 43,300 um2 goal), and the
committed pin order failed the floorplan stage's die-width check until
``make pin-order`` wrote it again for that width.

.. list-table:: Flow stages of F12 (the tools' own extraction)
   :header-rows: 1

   * - Stage
     - Figure
   * - Global route
     - 97 tracks of overflow after routing, 132 after repair
   * - Detailed route
     - setup WNS +3.1 ps at SS, hold +6.5 ps at FF, 0 router markers
   * - Shift hold
     - hold -262.0 ps at FF and -478.6 ps at SS before, +104.1 and +132.5 ps after; setup +57.2 ps at SS
   * - Capture hold
     - hold -55.6 ps at FF and -103.8 ps at SS before, +10.0 and +24.5 ps after; setup +16.0 ps at SS

Sign-off
--------

.. code-block:: text

   PASS  lock, size, placement, design, structure, grid, bench (17 of 17), coverage, equiv, crossings, lvs
   PASS  macros, parasitics, gatesim (24 of 24), electrical (19 of 19), corners, drc, mutants, power, routing, ir, rtl
   FAIL  slack        65 of 66 items passed, 2262 s
           fail hold/capture/SS: -6.6e-05 ns (at least 0), cluster1_awvalid to shadow_inputs[1260]$_DFF_P_/D; 1 of 77351 endpoints miss
   (clocks, sdc, constrained, exceptions, levels, goals, faults and record had not ended in the run's 130th minute; the
   session's stop then ended the run after rtl passed, so they never gave a verdict and runs/signoff.csv was not written)

.. list-table:: Worst slack by mode and corner, ps (from R3's timing tables)
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func
     - +12.2
     - +151.8
     - +207.3
     - +2.2
     - +10.6
     - +9.4
   * - shift
     - +85.6
     - +412.9
     - +596.8
     - +35.5
     - +24.4
     - +13.2
   * - capture
     - +38.5
     - +352.0
     - +533.1
     - -0.066
     - +6.5
     - +7.1

The worst setup in shift and capture is now ``scan_en`` to an SE pin, timed
from 3.9 ns after ``sclk`` falls. The one hold miss is a port path that the
capture hold stage leaves unpadded on purpose (its own extraction reads port
paths about 60 ps short, and a buffer at the port's driver would delay the same
path in func). The port hold stage of commit 8baae30 mends it (run R4).

The static drop at full load is 2.19% on ``VDD`` and 2.36% on ``VSS`` against
2.4%, fed over the 9 pins of each net, against 1.32% and 1.06% with the 33
bumps of R2. The shift workload's drop (own check) is 0.48% and 0.39% at 1.25
times its power.

Own checks
----------

``make signoff-checks`` ran on F12. The offsets list, pin order, fclk skew
(62.4 ps at SS, 37.8 ps at FF), shift offsets (759 to 941 ps at SS, 450 to 554
ps at FF), scan shift, scan mode switch (at 3.3 and 3.9 ns), reset unknowns,
SLVT share (8.46%), hold buffers (2.72%) and the shift drop passed. Two failed:

* floorplan-check reported chain 6 broken after 979 registers. A clock
  inverter (CKINVDCx20) that the repair put on the fclk reset synchronizer's
  output lies on that chain's path to the next scan input, and the tracer
  followed only BUF, INV and HB cells. Commit 88c4cca follows CKINV cells too,
  and the check then passes on F12 (16 chains of 1,597 to 1,598 registers). The
  scan shift simulation had shifted every chain of the same netlist.
* check-views failed on one figure: ``ddr_arready`` setup at SS is -116.28 ps
  in the Liberty model and -114.03 ps flat, 2.25 ps apart against 2.0 ps. The
  cause was not looked into.

CI run C12, a clean clone of 88c4cca with an empty HOME beside R3, passed 11 of
11 steps in 33 minutes.
