F9: the whole sign-off run on the layout with the shift inputs timed about the mean
====================================================================================

F9 is ``signoff run signoff/teslin_xbar.toml -j 12 --record`` on commit
eb06258, alone, on the layout that ``make final`` (10 threads) builds from it.
Commit eb06258 brings the last step of probe T1 to main, with ``rclk_rst_n``
added: in shift, the 16 scan inputs and ``rclk_rst_n`` are timed against their
own register with the window moved by that register's distance from the mean
sclk arrival (20 ps wider on each side; in the flow's session of two corners, at
the corner where that distance is smallest). The inputs into the groups after
the mean then need hold padding, which the shift hold stage adds: it inserted
558 and 62 hold buffers, where F8's layout had 338 and 113; the capture hold
stage then inserted 772 and 1 (F8: 758 and 1). Only the stages from the shift
hold stage on were redone (3 min 51 s). ``fclk_rst_n`` and the outputs are timed
as before.

The final files of this layout:

.. code-block:: text

   c0f95ad32e20e294d59d174c4fff2b6715c31543f1dd1153c7ec93f157e6c8de  build/final/teslin_xbar.def
   73e106008179f2ffc0a8034011a38be6963b6ccbae09414aeecd7319d6f9d0b5  build/final/teslin_xbar.v
   2b7f889c76e6336028ddac94dc818682ab7bc6cffa152acea426bc9fe93d8f9a  build/final/teslin_xbar.spef
   99d1a152acbec1fdb3315dd32715709cddf3a9eb31473735ca862d458fa392e7  build/final/teslin_xbar.gds

The run took 2 h 32 min, its three constraint audits from about the 33rd minute
to the 152nd, with a peak of 12.0 GB in the sign-off process. Beside it ran the
project's own checks (below), one picture of the layout, and at its end a CI
run on a clean clone.

Report
------

.. code-block:: text

   signoff 1.6d: teslin_xbar (block, asap7)
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 73 s
   PASS  design       14 of 14 items passed, 91 s
   PASS  placement    4 of 4 items passed, 98 s
   PASS  structure    7 of 7 items passed, 122 s
   PASS  grid         7 of 7 items passed, 144 s
   PASS  crossings    9 of 9 items passed, 716 s
   PASS  equiv        6 of 6 items passed, 843 s
   PASS  lvs          7 of 7 items passed, 865 s
   PASS  bench        17 of 17 items passed, 1433 s
   PASS  parasitics   3 of 3 items passed, 1899 s
   PASS  electrical   19 of 19 items passed, 1900 s
   PASS  slack        66 of 66 items passed, 1914 s
   PASS  corners      14 of 14 items passed, 1916 s
   PASS  macros       15 of 15 items passed, 2015 s
   PASS  coverage     3 of 3 items passed, 2085 s
   PASS  gatesim      24 of 24 items passed, 2800 s
   PASS  rtl          7 of 7 items passed, 2806 s
           note: not a full proof: 412 of 78819 compare points rest on 20000 random cycles (...)
   PASS  drc          3 of 3 items passed, 3018 s
           note: the deck ran on 92 of the die's 459 windows; --seed draws others
           note: 98519 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  power        4 of 4 items passed, 3196 s
   PASS  mutants      2 of 2 items passed, 3349 s
   PASS  ir           2 of 2 items passed, 3508 s
   PASS  routing      6 of 6 items passed, 3541 s
   PASS  exceptions   3 of 3 items passed, 9099 s
           note: not proved here, and so in need of the project's proof or assertion: the multicycle paths,
                 or false paths inside one clock, at flow/sdc/teslin_xbar_shift.sdc:148
   PASS  clocks       15 of 15 items passed, 9101 s
           note: 1690 listed registers are not held to the mean arrival
   PASS  constrained  26 of 26 items passed, 9101 s
   OPEN  sdc          29 of 31 items passed, 9104 s
           fail input_delay/shift: fclk_rst_n: [0.4254, 2.425] ns against the mean clock arrival at SS
                 (min at most 0, max at least 2) [open: ...]
           fail output_delay/shift: bridge_arready, bridge_bvalid, bridge_rvalid and 15 more: [-0.4254, 1.575] ns
                 against the mean clock arrival at SS (min at most 0, max at least 2); bridge_awready, dma_bid[0],
                 dma_bid[4] and 1 more: [0.4078, 2.408] ns ...; (two more groups) ...; and 191 more [open: ...]
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   figures: bench_read_beats_per_cycle=2 bench_write_beats_per_cycle=2 bench_cycles=7917
            bench_request_latency_cycles=4 bench_read_data_latency_cycles=4 bench_fault_latency_cycles=3
            synth_cells=1.0191e+05 die_area_um2=43047 core_area_um2=40809 cell_area_um2=19048
            wire_length_um=1.199e+06 power_mw=86.251 period_ns=1 setup_slack_ns=0.009368 hold_slack_ns=0.011317
            timed_endpoints=1.3146e+05 exceptions=17 excepted_endpoints=25862 max_delays_ns=1
   SIGNOFF OPEN teslin_xbar (not signed off): 27 passed; open: sdc;
            not applicable: frozen, antenna, rebuilt, levels, faults, record

Lines are cut where marked (``...``); ``[open: ...]`` stands for the text of the
matching row of ``signoff/pending``. The whole report is the run's
``report.json``, which is not committed. IR drop: 1.32% VDD, 1.06% VSS at
86.25 mW, as F8.

Slack
-----

The worst ``setup`` and ``hold`` rows of each mode and corner in the run's
timing tables (``timing/MODE/CORNER/sta.tsv``), in ns; recovery, removal and
port rows are left out.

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
     - +0.0094
     - +0.0190
     - +0.1434
     - +0.0164
     - +0.2020
     - +0.0131
   * - shift
     - +6.02
     - +0.0344
     - +6.76
     - +0.0235
     - +7.02
     - +0.0131
   * - capture
     - +5.21
     - +0.0155
     - +6.15
     - +0.0113
     - +6.67
     - +0.0119

The worst func setup path is the same as F8's (``bridge_wvalid`` into
``u_main.g_initiator[3].u_w_skid.out_data[41]``), now +9.4 ps at SS. Hold from
the scan inputs in shift: +320 ps at SS, +191 at TT and +68 at FF (worst of the
16). Removal in shift: ``rclk_rst_n`` +1.27 ns at SS and +0.73 at FF;
``fclk_rst_n`` +0.28 and +0.12, as timed against its own register. Func
recovery of ``fclk_rst_n`` against its 1 ns bound: +0.24 ns at SS.

The project's own checks
------------------------

``make signoff-checks`` on the same layout, beside the run's first 20 minutes:
every check passed. Changed from F8: 122,974 standard cells (183 more),
SLVT share 7.72% (9,490), hold buffers 2.76% of cell area (6,301 buffers,
526.4 of 19,048.5 um2). Unchanged: fclk skew 52.0 ps at SS and 22.5 ps at FF,
shift group offsets 707.6 to 903.2 ps at SS and 422.3 to 540.3 ps at FF, scan
shift through 16 chains of 1,595 registers, the scan mode switch, no control
output unknown after reset, the shift workload's drop 0.23% VDD and 0.25% VSS
at 1.25 times its power, and the committed offsets list equal to the final
netlist's.

What F9 shows
-------------

**The scan inputs and rclk_rst_n meet the window about the mean,** with every
slack item met: of the 17 shift inputs that F6 and F8 listed, only
``fclk_rst_n`` is left. Its synchronizer takes sclk 0.43 ns after the mean at
SS, so the window about the mean needs 0.43 ns of padding on its path, against
0.24 ns to spare on its func recovery bound at SS.

**The outputs are as before:** the outputs of 195 delay groups miss the window
about the mean (F8 counted 197 groups of the same ports; the grouping follows
their figures). Those launched by groups 0 and 1 would need up to 1.24 ns of
padding at SS, which their func port budgets don't allow.

**Everything else holds** on the new layout: clocks, constrained, exceptions,
DRC, LVS, routing, IR, equivalence and the function checks pass as in F8.

Not run in F9: nothing; every check ran and has a verdict.
