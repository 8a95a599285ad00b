F8: the whole sign-off run alone, with the offsets list, recorded
=================================================================

F8 is ``signoff run signoff/teslin_xbar.toml -j 12 --record`` on commit
80c91cb, alone on a new machine of the same kind, on the layout that
``make final THREADS=10`` built there from an empty build folder in 13 minutes.
The flow files are those of F5 to F7, and every figure below equals theirs to
the last digit, but the earlier build folders were lost with their machine, so
the new files could not be compared byte for byte with them. Their SHA-256 sums,
for the next run to compare:

.. code-block:: text

   04fb8f6b169efd1bcd3450bd6f11996e4b803e4025fda92bbc8b91cf9f56efe8  build/final/teslin_xbar.def
   ab8b7ef1f40c32888bc7e1b7c884580a8dec46cee0b88b4de0484f57b6e0e92a  build/final/teslin_xbar.v
   6eede253b8e43af30353eb2d1c496b5820004740e801b89de88f7eb6d8d947be  build/final/teslin_xbar.spef
   61e1ffe99f0810e8ba0e6e9dce917689899d61c618ddded5c2d39195c00725be  build/final/teslin_xbar.gds

The run took 2 h 32 min (its three constraint audits, one a mode at SS, from
the 28th minute to the 152nd), with a peak of 12.3 GB in the sign-off process;
the configuration's patience is 5. Beside it ran only light work: the project's
own checks (below), one picture of the layout, and for 32 minutes the CI run C8
on a clean clone.

Report
------

.. code-block:: text

   signoff 1.6d: teslin_xbar (block, asap7)
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 47 s
   PASS  placement    4 of 4 items passed, 62 s
   PASS  structure    7 of 7 items passed, 86 s
   PASS  grid         7 of 7 items passed, 92 s
   PASS  design       14 of 14 items passed, 105 s
   PASS  crossings    9 of 9 items passed, 299 s
   PASS  equiv        6 of 6 items passed, 325 s
           note: compared only with scan_en = 0
   PASS  lvs          7 of 7 items passed, 618 s
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  bench        17 of 17 items passed, 1313 s
   PASS  coverage     3 of 3 items passed, 1509 s
   PASS  parasitics   3 of 3 items passed, 1616 s
   PASS  electrical   19 of 19 items passed, 1617 s
   PASS  slack        66 of 66 items passed, 1631 s
   PASS  corners      14 of 14 items passed, 1635 s
   PASS  macros       15 of 15 items passed, 1957 s
   PASS  rtl          7 of 7 items passed, 2501 s
           note: not a full proof: 412 of 78819 compare points rest on 20000 random cycles
                 (u_replay_ddr.u_check/wd_in[3], ... and 409 more)
   PASS  gatesim      24 of 24 items passed, 2631 s
   PASS  drc          3 of 3 items passed, 2652 s
           note: the deck ran on 92 of the die's 459 windows; --seed draws others
           note: 98522 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  routing      6 of 6 items passed, 2710 s
   PASS  mutants      2 of 2 items passed, 2874 s
   PASS  power        4 of 4 items passed, 3036 s
   PASS  ir           2 of 2 items passed, 3291 s
   PASS  exceptions   3 of 3 items passed, 9092 s
           note: not proved here, and so in need of the project's proof or assertion: the multicycle paths,
                 or false paths inside one clock, at flow/sdc/teslin_xbar_shift.sdc:105
   PASS  constrained  26 of 26 items passed, 9095 s
   PASS  clocks       15 of 15 items passed, 9095 s
           note: 1690 listed registers are not held to the mean arrival
   OPEN  sdc          29 of 31 items passed, 9098 s
           fail input_delay/shift: fclk_rst_n: [0.4254, 2.425] ns against the mean clock arrival at SS
                 (min at most 0, max at least 2); rclk_rst_n: [-1.174, 0.8258] ns ...; scan_in[0]: [-1.242, 0.758] ns ...;
                 scan_in[10]: [0.4243, 2.424] ns ...; and 13 more [open: ...]
           fail output_delay/shift: bridge_arready, bridge_bvalid, bridge_rvalid and 15 more: [-0.4254, 1.575] ns
                 against the mean clock arrival at SS (min at most 0, max at least 2); bridge_awready, dma_bid[0],
                 dma_bid[4] and 1 more: [0.4078, 2.408] ns ...; (two more groups) ...; and 193 more [open: ...]
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   figures: bench_read_beats_per_cycle=2 bench_write_beats_per_cycle=2 bench_cycles=7917
            bench_request_latency_cycles=4 bench_read_data_latency_cycles=4 bench_fault_latency_cycles=3
            synth_cells=1.0191e+05 die_area_um2=43047 core_area_um2=40809 cell_area_um2=19028
            wire_length_um=1.1985e+06 power_mw=86.251 period_ns=1 setup_slack_ns=0.009604 hold_slack_ns=0.009459
            timed_endpoints=1.3146e+05 exceptions=17 excepted_endpoints=25862 max_delays_ns=1
   SIGNOFF OPEN teslin_xbar (not signed off): 27 passed; open: sdc;
            not applicable: frozen, antenna, rebuilt, levels, faults, record

Lines are cut where marked (``...``); ``[open: ...]`` stands for the text of the
matching row of ``signoff/pending``. The whole report is the run's
``report.json``, which is not committed.

Slack
-----

The worst ``setup`` and ``hold`` rows of each mode and corner in the run's
timing tables (``timing/MODE/CORNER/sta.tsv``), in ns; recovery, removal and
port rows are left out. The same as F5 and F6.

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
     - +0.0096
     - +0.0193
     - +0.1406
     - +0.0136
     - +0.2019
     - +0.0131
   * - shift
     - +6.49
     - +0.0344
     - +6.98
     - +0.0235
     - +7.24
     - +0.0131
   * - capture
     - +6.89
     - +0.0154
     - +7.26
     - +0.0146
     - +7.46
     - +0.0095

The worst func setup path is unchanged: ``bridge_wvalid`` into the load enable
of ``u_main.g_initiator[3].u_w_skid.out_data[41]``, +9.6 ps at SS.

Port skew (clocks)
------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure (limit)
   * - port_skew/func, fclk
     - 18.0 ps at SS, 11.6 at TT, 8.3 at FF (50 ps); 0 of 4,025 port registers over
   * - port_skew/func, rclk
     - 1.1 ps at SS, 1.3 at TT, 1.4 at FF (0.5 ns); 0 of 81 over
   * - port_skew/capture, sclk
     - 18.0 ps at SS, 11.7 at TT, 8.7 at FF (0.5 ns); 0 of 4,106 over
   * - port_skew/shift, sclk
     - no item: all 1,690 port registers in shift are listed as offsets
   * - clock slew, every mode
     - 32.5 ps at TT (60 ps)

The project's own checks
------------------------

``make signoff-checks THREADS=10`` (commit 378612c, which adds that target and
changes nothing else) on the same layout, beside the run's first 30 minutes.
Every check passed, with the figures of F5:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure (limit)
   * - check-offsets
     - the committed list equals the final netlist's (1,690 registers at 1,111
       inputs and 849 outputs)
   * - floorplan-check
     - 53.53% as placement starts (53%), aspect 1.597, 12 macros in the band,
       16 chains of 1,595
   * - clock-skew (fclk, func)
     - 52.0 ps at SS, 22.5 ps at FF (80 ps)
   * - shift-offsets
     - 707.6 to 903.2 ps at SS, 422.3 to 540.3 ps at FF (400 ps to 1 ns)
   * - check-scan-shift
     - 16 chains, 25,520 registers shifted through on the routed netlist
   * - check-scan-mode-switch
     - 5 roots, 16 chains, 1,659 cycles a shift
   * - check-reset-unknowns
     - no control output unknown in 400 cycles after reset
   * - check-slvt-share
     - 7.73% (9,490 of 122,791) (28%)
   * - check-hold-share
     - 2.66% (6,118 buffers, 506.2 of 19,028.2 um2) (under 8%)
   * - check-ir-shift
     - 0.23% VDD, 0.25% VSS at 1.25 times 13.4 mW (3%)

What F8 shows
-------------

**Clocks pass.** With the 1,690 shift port registers listed as offsets, the
shift mode has no port register left to hold to the mean, and func and capture
keep theirs within 18 ps of the mean. This closes the port skew miss of F6.

**Constrained and exceptions pass again** on this layout, as in F6. The
exceptions check asks for the project's proof of the false path to the scan
flip-flops' D pins in shift (the shift constraints, line 105). That proof is
structural and runs in CI: ``make check-scan`` shows, on the placed netlist,
that every scan flip-flop's SE is driven from ``scan_en`` (the routed netlist
is not checked this way; its chains are shifted through by check-scan-shift), and ``make check-scan-case`` shows it failing on
a small netlist whose scan flip-flops and clock gates break that rule.

**sdc is the one open check,** on its two pending items, with F6's figures: 17
shift inputs and the outputs of 197 delay groups miss the window of 0 to 2 ns
against the mean sclk arrival at SS. The locked limits read the test modes'
port windows against the mean arrival, while the plan times the staggered port
registers against their own clock pins and lists them as offsets. Of the
inputs, the scan inputs into groups 2 and 3 and ``fclk_rst_n`` need hold
padding to meet the window about the mean (up to 1.24 ns at SS), which probe T1
showed for the scan inputs; the others need only their windows written about
the mean. The outputs launched by groups 0 and 1 change up to 1.24 ns before the
mean, and padding them would break the same paths' func port budgets.

**The record.** ``runs/signoff.csv`` now holds 19 figures: the 15 of F7, the
same values, and four that this version of the command adds (timed endpoints,
exceptions, excepted endpoints and the largest max delay).

Not run in F8: nothing; every check ran and has a verdict.
