F3: the first complete whole sign-off run
=========================================

F3 is ``signoff run signoff/teslin_xbar.toml -j 12`` on commit 21d7e89, on the
layout that ``make final THREADS=10`` builds from that commit: scan, clock
trees, routing, the shift and the capture hold ECO stages, extraction and the
GDS. It ran in all three modes at SS, TT and FF. Every check but four finished
with a verdict, DRC, gatesim and mutants for the first time (F1 and F2, record
F1 and F2, were stopped before them). The four that did not are clocks, sdc,
constrained and exceptions: the run's own process was killed for want of memory
at about 20:41, 2.5 hours in, when run F4 was started beside it, while their
audits were still running. The audits' tools ran to their end (21:32 to 21:59),
but nothing read their results. Run F3a repeats those four checks alone on the
same layout (section F3a). The four first gave a verdict in the whole run F6,
on main's layout (record of run F6).

What changed since F2
---------------------

.. list-table::
   :header-rows: 1

   * - F2 finding
     - Change (commit 26b55b6)
   * - ``cluster0_awvalid``, ``fclk`` and ``rclk`` meet logic with no buffer
     - Every port buffer is kept out of the repairs, an input that the port
       placement passes by gets a buffer (``test_mode`` did), and ``fclk`` and
       ``rclk`` get one ahead of their clock multiplexers once the trees stand.
       ``cluster0_awvalid`` is not mended by this: its buffer is still gone
       after placement's repairs, and F3 passed only because a capture hold
       buffer became the port's one load (section F4).
   * - 28 to 37 capture hold misses, up to 24 ps at FF
     - A second ECO stage, ``capture_hold``, times the capture mode on the
       shift-repaired layout and pads hold with a 10 ps margin; the final
       layout comes from it. It added 974 hold buffers.
   * - Power, IR and parasitics stopped on bracketed names
     - Fixed by commit 718bf1e before F2's record; first run here.

The capture stage's own timer reads 179 port paths as missing hold by up to
56 ps at FF, which timing of the same layout on its written parasitics, one
corner at a time, reads as met: its in-session extraction gives the clock about
60 ps less latency (133 against 194 ps at the reference register). The stage
pads them all the same, which costs buffers and no slack that sign-off reads.
The shift hold stage times the same way. Since sign-off passes both test modes,
this stands here as a known weakness of the two stages, not as an open item: they
pad more than they need to, and a stage that read its parasitics as sign-off does
would need fewer buffers.

Report
------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 87 s
   PASS  placement    4 of 4 items passed, 94 s
   PASS  design       14 of 14 items passed, 116 s
   PASS  structure    7 of 7 items passed, 117 s
   PASS  grid         7 of 7 items passed, 134 s
   PASS  crossings    9 of 9 items passed, 396 s
   PASS  equiv        6 of 6 items passed, 826 s
   PASS  lvs          7 of 7 items passed, 1181 s
   FAIL  power        4 of 5 items passed, 2369 s
           fail pending/*: nothing fails under the pending row teslin_xbar:power: remove the row
   PASS  macros       15 of 15 items passed, 2488 s
   PASS  bench        17 of 17 items passed, 2488 s
   PASS  coverage     3 of 3 items passed, 2566 s
   FAIL  electrical   19 of 20 items passed, 2731 s
           fail pending/port_buffers: nothing fails under the pending row teslin_xbar:electrical:port_buffers: remove the row
   FAIL  parasitics   3 of 4 items passed, 2738 s
           fail pending/*: nothing fails under the pending row teslin_xbar:parasitics: remove the row
   FAIL  slack        66 of 67 items passed, 2748 s
           fail pending/hold/capture/*: nothing fails under the pending row teslin_xbar:slack:hold/capture/*: remove the row
   PASS  corners      14 of 14 items passed, 2750 s
   OPEN  ir           0 of 2 items passed, 3062 s
           fail drop/VDD: 3.565 % (at most 2.4), 25 mV at u_reorder_cluster0.u_data (11.956, 72.096)
           fail drop/VSS: 4.1164 % (at most 2.4), 28.8 mV at u_reorder_bridge.u_data (224.932, 71.712)
   PASS  drc          3 of 3 items passed, 3138 s
           note: the deck ran on 92 of the die's 459 windows; --seed draws others
           note: 82027 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  gatesim      24 of 24 items passed, 3162 s
   PASS  mutants      2 of 2 items passed, 3447 s
   PASS  routing      6 of 6 items passed, 3545 s
   PASS  rtl          7 of 7 items passed, 3556 s
           note: not a full proof: 473 of 78819 compare points rest on 20000 random cycles
   (clocks, sdc, constrained and exceptions: see "The constraint audits" below)

The constraint audits
~~~~~~~~~~~~~~~~~~~~~

The clocks, sdc, constrained and exceptions checks share one audit a mode at SS,
which asks the timer for the paths from and to each of the 1,965 ports. In F3
these audits took 2.5 to 3 hours (19:00 to 21:59), the longest part of a whole
run on this design; F2 was stopped before them too. Their verdicts were lost
with the run's process (above), so F3a runs them again.

F3a: the constraint audits alone
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run ... --only clocks,sdc,constrained,exceptions -j 4`` on the same
layout (main at commit 0142703, whose flow is F3's), started at 22:00 with
nothing beside it. Once runs F5 and F5b ran beside it, its func audit had
reached 400 of 1,965 ports in 50 minutes, so it could not end within the
session, and it was stopped at 23:07 with no verdict. The audits stay without
one (signoff/pending); a whole run with nothing beside it is the next step.

The four checks that fail on a pending row fail only because the row outlived
its cause: power, parasitics, port buffers and capture hold pass under them.
The rows are removed in the commit that records this run; F4 (below) read the
same for power, parasitics and capture hold on its layout.

.. list-table:: Worst slack in F3's timing reports (ns), extracted, 5% derates
   :header-rows: 1

   * - Mode
     - SS setup
     - SS hold
     - TT setup
     - TT hold
     - FF setup
     - FF hold
   * - func
     - +0.045
     - +0.017
     - +0.158
     - +0.019
     - +0.206
     - +0.013
   * - shift
     - +6.46
     - +0.034
     - +6.96
     - +0.023
     - +7.22
     - +0.013
   * - capture
     - +6.86
     - +0.012
     - +7.25
     - +0.017
     - +7.45
     - +0.012

What F3 failed, and what it calls for
-------------------------------------

.. list-table::
   :header-rows: 1

   * - Class
     - Finding
     - What it calls for
   * - Static IR drop at the workload's power (86.3 mW)
     - 3.57% on VDD and 4.12% on VSS against 2.4%. Only macro nodes exceed the
       limit: on VDD ``u_reorder_cluster0.u_data`` (3.57%) and
       ``u_reorder_bridge.u_check`` (3.53%), the two macros at the band's ends,
       then four macros at 2.3% and the worst standard cell at 1.3%. Each macro
       draws its 3 mW at one node of its M4 pin straps, and in the band's bump
       row both ends carry VSS bumps, so the end macros' VDD current comes
       from bumps 24 um away.
     - More cuts and straps between the macro pins and M9 over the band, and
       the band row's bumps arranged so that each end macro has both rails
       near it (bumps stay on the 50 um grid). Judged with the flow's own drop
       analysis first, then sign-off's power and IR.

F4: the denser M8 and M9 grid (commit a4f70e6)
----------------------------------------------

With sign-off's layer resistances, the drop of the macros' currents alone on F3's
layout was 22.8 mV; with M8, M9 and their vias given no resistance it was
0.6 mV, and 1.6 mV with M9 alone so (``make ir-macro-drop`` with ``DROP_ZERO``,
commit 7bf0f1f; with F3's instance powers it reads F3's 3.57% and 4.12%). M9's
1.6 um straps every 10 um carried the drop. Commit a4f70e6 made the core's M8
and M9 straps 1.5 um wide every 5 um for each net, 1.0 um apart as the
wide-metal spacing wants; the first try at 2.0 um left the router 667 spacing
markers on M8 and M9. The layout routed with no router marker.

F4 is ``signoff run ... --only placement,macros,grid,routing,power,ir,drc,lvs,
corners,parasitics,slack,electrical,structure,crossings,equiv,rtl,gatesim -j 10``
on that layout (the four constraint audits, which take hours, and the function
checks were left out):

.. code-block:: text

   PASS  placement    4 of 4 items passed, 94 s
   PASS  structure    7 of 7 items passed, 109 s
   PASS  grid         7 of 7 items passed, 146 s
   PASS  crossings    9 of 9 items passed, 384 s
   PASS  equiv        6 of 6 items passed, 469 s
   PASS  lvs          7 of 7 items passed, 997 s
   FAIL  electrical   12 of 19 items passed, 2526 s
           fail slew/func/SS: 13 pins over; worst u_main.g_initiator[0].u_read_regulator.tokens[12]$_SDFF_PP0_/SI 0.4522 ns (at most 0.32), ...
           fail slew/func/TT: 3 pins over; ... (and the same pins in shift and capture)
           fail port_buffers: 1 ports meet logic with no buffer or pad between: cluster0_awvalid
   FAIL  slack        65 of 67 items passed, 2545 s
           fail setup/func/SS: -0.021879 ns (at least 0), ddr_bvalid to u_main.g_target[0].u_b_skid.out_data[2]$_SDFFE_PP0P_/D; 7 of 51682 endpoints miss, by 0.05274 ns in all
   PASS  corners      14 of 14 items passed, 2550 s
   PASS  macros       15 of 15 items passed, 2639 s
   PASS  gatesim      24 of 24 items passed, 2890 s
   PASS  routing      6 of 6 items passed, 3095 s
   PASS  drc          3 of 3 items passed, 3203 s
   ir: drop/VDD and drop/VSS passed: 1.32% on VDD, 1.12% on VSS at 86.4 mW
   PASS  rtl          7 of 7 items passed, 3863 s
   SIGNOFF FAIL teslin_xbar (not signed off): 12 passed; failed: power, ir, parasitics, slack, electrical; not run: lock, design, ...

(power, parasitics and ir failed only on the stale pending rows, as in F3.)

The drop is met, but the new placement lost three things that F3 had:

* Setup at SS: seven paths from ``ddr_bvalid`` miss by up to 22 ps. The router's
  own timing read the layout at +11.0 ps after routing (F3's: +34.4 ps), so the
  margin that port paths need against sign-off's reading was gone.
* Slew: 13 scan inputs over the 320 ps limit at SS. The hold stages repair with
  the design repair skipped, and nothing repairs slew on the chain links that
  they lengthen.
* ``cluster0_awvalid`` meets logic with no buffer again. A probe of the
  placement stage found why: timing-driven global placement had already put a
  buffer (``rebuffer1713``) at that port, the port placement took it for the
  port's own, and only the buffers that the port placement inserts are kept out
  of the repairs, so the first setup repair removed it. The same happens in F3's
  flow; F3 passed only because a capture hold buffer became the port's one load.
  Keeping every input's single buffer load out of the repairs is the fix.

The flow went back to F3's grid (commit 7c9c136) while the three were looked
into; section F5 gives the mends and the grid's return.

.. list-table:: Worst slack in F4's timing reports (ns)
   :header-rows: 1

   * - Mode
     - SS setup
     - SS hold
     - TT setup
     - TT hold
     - FF setup
     - FF hold
   * - func
     - -0.022 (7 endpoints)
     - +0.025
     - +0.107
     - +0.018
     - +0.179
     - +0.010
   * - shift
     - +6.48
     - +0.034
     - +6.96
     - +0.023
     - +7.22
     - +0.013
   * - capture
     - +6.89
     - +0.021
     - +7.25
     - +0.016
     - +7.44
     - +0.008

Own checks on F4's layout all passed: fclk skew 35.3 ps at SS and 21.1 ps at FF;
shift offsets 782 to 970 ps at SS and 459 to 563 ps at FF; SLVT 9.08% (11,183 of
123,176 cells); hold buffers 2.76% (6,305); shift workload drop 0.28% on VDD and
0.30% on VSS at 1.25 times 13.5 mW; scan shift, mode switch, reset unknowns and
floorplan pass.

F5: the grid with the three misses mended (commit 5550b21)
---------------------------------------------------------

Main's flow brought the denser grid back (efb754d) together with two mends:
every input whose one load is a buffer keeps it out of the repairs (6862f6e),
and the capture hold stage repairs slew and capacitance too (5550b21). F5 is
``signoff run ... --only slack,electrical,parasitics -j 3`` on that layout:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 2097 s
   PASS  parasitics   3 of 3 items passed, 2104 s
   PASS  slack        66 of 66 items passed, 2109 s
   figures: period_ns=1 setup_slack_ns=0.009604 hold_slack_ns=0.009459

.. list-table:: Worst slack in F5's timing reports (ns)
   :header-rows: 1

   * - Mode
     - SS setup
     - SS hold
     - TT setup
     - TT hold
     - FF setup
     - FF hold
   * - func
     - +0.010
     - +0.019
     - +0.141
     - +0.014
     - +0.202
     - +0.013
   * - shift
     - +6.49
     - +0.034
     - +6.98
     - +0.024
     - +7.24
     - +0.013
   * - capture
     - +6.89
     - +0.015
     - +7.26
     - +0.015
     - +7.46
     - +0.009

Setup at SS is met by 9.6 ps, against F3's 44.5 ps: the margin is thin. The
project's drop analysis of F5's layout with F4's instance powers reads 1.32% on
VDD and 1.05% on VSS (``make ir-macro-drop``). The own checks on F5's layout
all pass: fclk skew 52.0 ps at SS and 22.5 ps at FF; shift offsets 708 to 903 ps
at SS and 422 to 540 ps at FF; SLVT share 7.73% (9,490 of 122,791 cells); hold
buffers 2.66% (6,118); shift workload drop 0.23% on VDD and 0.25% on VSS at 1.25
times 13.4 mW; scan shift, mode switch, reset unknowns and floorplan (53.53% as
placement starts) pass. The other layout and netlist
checks of F5's layout (power, IR, DRC, LVS, routing, grid, placement, macros,
equivalence, rtl, structure, crossings, gatesim, corners) run as F5b; the
constraint audits on it have not been run.

F5b is ``signoff run ... --only power,ir,drc,lvs,routing,grid,placement,macros,
equiv,rtl,structure,crossings,gatesim,corners -j 12`` on F5's layout, from a
checkout whose flow files equal commit 5550b21's:

.. code-block:: text

   PASS  placement    4 of 4 items passed, 102 s
   PASS  structure    7 of 7 items passed, 118 s
   PASS  grid         7 of 7 items passed, 170 s
   PASS  equiv        6 of 6 items passed, 396 s
   PASS  crossings    9 of 9 items passed, 438 s
   PASS  lvs          7 of 7 items passed, 1114 s
   PASS  corners      14 of 14 items passed, 2256 s
   PASS  gatesim      24 of 24 items passed, 2402 s
   PASS  macros       15 of 15 items passed, 2731 s
   PASS  drc          3 of 3 items passed, 2850 s
           note: the deck ran on 92 of the die's 459 windows; --seed draws others
   PASS  rtl          7 of 7 items passed, 3032 s
   PASS  routing      6 of 6 items passed, 3093 s
   PASS  power        4 of 4 items passed, 3486 s
   FAIL  ir           2 of 3 items passed, 3875 s
           fail pending/*: nothing fails under the pending row teslin_xbar:ir: remove the row
   figures: die_area_um2=43047 core_area_um2=40809 cell_area_um2=19028 wire_length_um=1.1985e+06 power_mw=86.251

The drop is 1.32% on VDD and 1.06% on VSS at 86.2 mW, against 2.4%; the ir row
is removed. With F5, every check of sign-off but the function checks (unchanged
since F3: lock, design, bench, coverage, mutants), size (synthesis unchanged) and
the four constraint audits has passed on main's layout, in two partial runs; no
whole run has been made on it.

The DRC windows hold markers of GCUT.AUX.1, M4.W.5, M2.A.1 and a few other
rules where a window cuts a cell's gates or a wire; sign-off does not judge
them, and a flat check of eight such rules on the whole GDS found none of them
(commit a62945e, taken out again in d77a1b5 since nothing is open).

Own checks on F3's layout
-------------------------

``make signoff`` runs these after the command; they ran on a copy of the same
build, on the ``capture_hold`` stage.

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - fclk skew (func)
     - 34.1 ps at SS, 15.6 ps at FF, limit 80 ps
   * - Shift group offsets
     - 786 to 993 ps at SS, 464 to 576 ps at FF, window 400 to 1,000 ps. The
       steps grew from F2's (about 830 ps at SS) to 846 to 924 ps, so group 0
       to 1 at SS lies 7 ps inside the bound; the shift hold stage's layout
       reads the same.
   * - Scan shift through every chain
     - 16 chains, 25,520 registers, routed netlist
   * - Scan mode switch
     - pass: 5 roots, 16 chains
   * - Reset unknowns
     - no control output unknown in 400 cycles
   * - SLVT share
     - 8.86% (10,848 of 122,470 cells), limit 28%
   * - Hold buffers
     - 2.49% of cell area (5,717 buffers), limit under 8%
   * - Shift workload drop
     - 13.5 mW; 0.39% on VDD and 0.37% on VSS at 1.25 times, limit 3%
   * - Floorplan
     - 53.53% as placement starts (55.93% placed); pins, halos, macros, layers
       and chains pass

Sizes
-----

115,935 cells placed and 122,470 standard cells after the tree, routing and
both hold stages, on the die of 262.2 by 164.2 um (record F1 and F2 gives the
derivation). The capture stage added 974 hold buffers.
