F7: the whole sign-off run with the offsets list, recorded
==========================================================

F7 is ``signoff run signoff/teslin_xbar.toml -j 12 --record`` on the tree
of commit 6135427, on the layout that ``make final THREADS=10`` builds from it (the same
layout as F5, F5b and F6: the rebuild gave the same DEF, netlist, SPEF and GDS,
byte for byte). The run was made on that tree's first commit, which was lost
with its machine before it landed; 6135427 holds the same files but for the
wording of two pending rows. The commit adds the list of the registers at ports in shift
mode (``[[timing.offset]]``, 1,690 registers, written by ``make offsets``) and
takes the pending rows for shift port skew and for the record out. The run took
3 h 50 min, with a peak of 13.4 GB in the sign-off process.

It ran beside other work for most of its length: the probe T1 (a second build
of the layout and three ``--only slack`` runs of three timers each). The three
constraint audits, one a mode at SS, then ran past their time-out of 180 minutes
(patience 3), where alone in F6 they took 2 h 45 min. So clocks, sdc,
constrained and exceptions have no verdict in F7; F6's verdicts for them stand
for this layout, except that of clocks, which the offsets list changes. Commit
dccc645 raises patience to 5 (300 minutes) for the next whole run, which should
run alone.

Report
------

.. code-block:: text

   signoff 1.6d: teslin_xbar (block, asap7)
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 127 s
   PASS  design       14 of 14 items passed, 129 s
   PASS  placement    4 of 4 items passed, 138 s
   PASS  structure    7 of 7 items passed, 158 s
   PASS  grid         7 of 7 items passed, 194 s
   PASS  crossings    9 of 9 items passed, 493 s
   PASS  lvs          7 of 7 items passed, 1062 s
   PASS  electrical   19 of 19 items passed, 2100 s
   PASS  parasitics   3 of 3 items passed, 2104 s
   PASS  slack        66 of 66 items passed, 2122 s
   PASS  corners      14 of 14 items passed, 2127 s
   PASS  equiv        6 of 6 items passed, 2415 s
   PASS  bench        17 of 17 items passed, 2706 s
   PASS  macros       15 of 15 items passed, 2818 s
   PASS  coverage     3 of 3 items passed, 2905 s
   PASS  power        4 of 4 items passed, 3934 s
   PASS  drc          3 of 3 items passed, 4480 s
           note: the deck ran on 92 of the die's 459 windows; --seed draws others
           note: 98522 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  gatesim      24 of 24 items passed, 4494 s
   PASS  ir           2 of 2 items passed, 4660 s
   PASS  routing      6 of 6 items passed, 4779 s
   PASS  mutants      2 of 2 items passed, 5001 s
   PASS  rtl          7 of 7 items passed, 5066 s
           note: not a full proof: 2330 of 78819 compare points rest on 20000 random cycles
                 (u_replay_sram.u_check/wd_in[0], ... and 2327 more)
   ERROR sdc          0 of 1 items passed, 13785 s
           error run: openroad had not finished after 180 minutes (patience = 3 triples every time-out);
                 see .../timing/func/SS/audit.log
   ERROR exceptions   0 of 1 items passed, 13785 s   (the same time-out)
   ERROR constrained  0 of 1 items passed, 13785 s   (the same time-out)
   ERROR clocks       0 of 1 items passed, 13785 s   (the same time-out)
           note: 1690 listed registers are not held to the mean arrival
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_read_beats_per_cycle=2 bench_write_beats_per_cycle=2 bench_cycles=7917
            bench_request_latency_cycles=4 bench_read_data_latency_cycles=4 bench_fault_latency_cycles=3
            synth_cells=1.0191e+05 die_area_um2=43047 core_area_um2=40809 cell_area_um2=19028
            wire_length_um=1.1985e+06 power_mw=86.251 period_ns=1 setup_slack_ns=0.009604 hold_slack_ns=0.009459
   SIGNOFF FAIL teslin_xbar (not signed off): 24 passed; failed: clocks, sdc, constrained, exceptions;
            not applicable: frozen, antenna, rebuilt, levels, faults, record

Lines are cut where marked (``...``); the whole report is the run's
``report.json``, which is not committed. Every other figure equals F6's: IR drop
1.32% VDD and 1.06% VSS, coverage 100% of lines and 99.5% of branches, mutants
29 of 30 (18 of 20 in control logic).

Slack
-----

The same as F5 and F6 (ns):

.. list-table::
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
     - +5.79
     - +0.034
     - +6.35
     - +0.024
     - +6.65
     - +0.013
   * - capture
     - +6.89
     - +0.015
     - +7.26
     - +0.015
     - +7.46
     - +0.009

What F7 shows
-------------

**The record.** ``runs/signoff.csv`` now holds the 15 recorded figures of a
whole run (slack, bench throughput and latencies, sizes, wire length, power).
The next whole run without ``--record`` compares its figures with them, within
2%.

**The offsets list.** The clocks check read all 1,690 listed registers ("1690
listed registers are not held to the mean arrival"), so every name matched a
register; an unmatched name would have stopped the check. The list is the same
set of registers that F6 counted as port registers in shift mode, so sign-off's
port skew in shift has no register left to hold to the mean, and in func and
capture it holds the remaining port registers, which F6 found within 18 ps of
the mean together with the listed ones. That the clocks check now passes is
expected from this, and is not yet shown by a run.

**What it did not judge.** clocks, sdc, constrained and exceptions, from the
time-out above. The shift port windows in sdc are unchanged by this commit and
stay pending with F6's figures; run T1 shows how the 17 inputs among them can be
closed.

Next
----

One whole run alone, with patience 5, on the layout that is to be signed, and
without ``--record`` unless a figure has moved: clocks should pass; sdc keeps
the shift windows pending.
