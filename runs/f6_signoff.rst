F6: the whole sign-off run on main's layout
===========================================

F6 is ``signoff run signoff/teslin_xbar.toml -j 12`` on commit 737f880, alone
on the machine, on the layout that ``make final THREADS=10`` builds from it (the
layout of F5 and F5b: commit 737f880 changes no flow file since 5550b21). It ran
every check in all three modes at SS, TT and FF, the four constraint audits
(clocks, sdc, constrained, exceptions) included, which F3 had lost. It took 4 h
10 min (about 1 h 20 min for every other check, then the three audits, one a
mode at SS, for about 2 h 50 min).

Report
------

.. code-block:: text

   signoff 1.6d: teslin_xbar (block, asap7)
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 114 s
   PASS  size         2 of 2 items passed, 125 s
   PASS  placement    4 of 4 items passed, 137 s
   PASS  structure    7 of 7 items passed, 149 s
   PASS  grid         7 of 7 items passed, 178 s
   PASS  crossings    9 of 9 items passed, 481 s
   PASS  equiv        6 of 6 items passed, 1144 s
   PASS  lvs          7 of 7 items passed, 1254 s
   PASS  bench        17 of 17 items passed, 2963 s
   PASS  macros       15 of 15 items passed, 3162 s
   PASS  power        4 of 4 items passed, 3448 s
   PASS  coverage     3 of 3 items passed, 3496 s
   PASS  parasitics   3 of 3 items passed, 4019 s
   PASS  electrical   19 of 19 items passed, 4019 s
   PASS  slack        66 of 66 items passed, 4038 s
   PASS  corners      14 of 14 items passed, 4042 s
   PASS  drc          3 of 3 items passed, 4347 s
           note: the deck ran on 92 of the die's 459 windows; --seed draws others
           note: 98522 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  gatesim      24 of 24 items passed, 4359 s
   PASS  ir           2 of 2 items passed, 4410 s
   PASS  mutants      2 of 2 items passed, 4646 s
   PASS  rtl          7 of 7 items passed, 4803 s
   PASS  routing      6 of 6 items passed, 4917 s
   PASS  exceptions   3 of 3 items passed, 14966 s
           note: not proved here, and so in need of the project's proof or assertion: the multicycle paths,
                 or false paths inside one clock, at flow/sdc/teslin_xbar_shift.sdc:103
   PASS  constrained  26 of 26 items passed, 14968 s
   FAIL  clocks       15 of 18 items passed, 14969 s
           fail port_skew/shift/SS/sclk: 1.2426 ns (at most 0.5), u_shadow.u_config_regs.uncorrected_seen[1]$_SDFF_PP0_/CLK
                at 0.289, mean 1.532; 796 of 1690 port registers over
           fail port_skew/shift/TT/sclk: 0.91404 ns (at most 0.5), ... mean 1.121; 796 of 1690 port registers over
           fail port_skew/shift/FF/sclk: 0.73946 ns (at most 0.5), ... mean 0.8998; 796 of 1690 port registers over
   FAIL  sdc          29 of 31 items passed, 14972 s
           fail input_delay/shift: fclk_rst_n: [0.4254, 2.425] ns against the mean clock arrival at SS (min at most 0,
                max at least 2); rclk_rst_n: [-1.174, 0.8258] ns ...; scan_in[0]: [-1.242, 0.758] ns ...;
                scan_in[10]: [0.4243, 2.424] ns ...; and 13 more
           fail output_delay/shift: bridge_arready, bridge_bvalid, bridge_rvalid and 15 more: [-0.4254, 1.575] ns against
                the mean clock arrival at SS (min at most 0, max at least 2); bridge_awready, dma_bid[0], dma_bid[4] and
                1 more: [0.4078, 2.408] ns ...; two more groups ...; and 193 more
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for teslin_xbar: run once with --record, and commit it
   figures: synth_cells=1.0191e+05 die_area_um2=43047 core_area_um2=40809 cell_area_um2=19028
            wire_length_um=1.1985e+06 power_mw=86.251 period_ns=1 setup_slack_ns=0.009604
            hold_slack_ns=0.009459 timed_endpoints=1.3146e+05 exceptions=17 excepted_endpoints=25862
   SIGNOFF FAIL teslin_xbar (not signed off): 26 passed; failed: clocks, sdc, record

Lines are cut where marked (``...``); the whole report is the run's
``report.json``, which is not committed. Its other figures: 122,791 placed
cells, 25,524 registers, 1,319,078 vias, no router violation, IR drop 1.32%
(9.24 mV), clock slew 32.5 ps at TT, fclk port skew 18.0 ps at SS (at most
50 ps), capture-mode sclk port skew 18.0 ps at SS, coverage 100% of lines and
99.5% of branches, mutants 96.7% (90% in control logic; three survivors, listed
in the testbench's record).

Slack
-----

The same layout as F5, with the same figures (ns):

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
   * - shift (outputs included)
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

The worst func setup path at SS is ``bridge_wvalid`` to
``u_main.g_initiator[3].u_w_skid.out_data[41]`` (+9.6 ps): an input with its
0.5 ns budget into a skid buffer's load enable, which fans out to the whole
payload register. It meets timing, with little margin.

What F6 failed, and what it calls for
-------------------------------------

Both failing checks come from one cause: the shift mode's port timing against
the staggered shift groups.

**clocks, port_skew/shift at SS, TT and FF.** In shift mode the four shift
groups take sclk one after another, 400 ps to 1 ns apart (DR-9: the offsets are
what the own offsets script measures, 708 to 903 ps at SS). So the registers on
port paths lie in four bands of clock arrival, and those of the first and last
groups lie up to 1.24 ns from the mean at SS (0.74 ns at FF), against the bar of
0.5 ns. In func and capture mode, where the groups are not staggered, the same
registers lie within 18 ps of the mean. The stagger is intended; what is
missing is the configuration's list of registers clocked apart on purpose:
``signoff/teslin_xbar.toml`` has no ``[[timing.offset]]`` entry at all, although
the shift constraints' comment said that the configuration lists them (the
comment is corrected in the commit that records this run; the line numbers of
the shift constraints below it move by one). Issue 3
asked for "the staggered port registers listed as offsets"; this was not done.

**sdc, input_delay/shift and output_delay/shift.** The shift constraints time
each port against the clock pin of its own shift group's register
(``-reference_pin``), so that a port into the last group does not need 1.2 ns
of hold padding. Against the mean sclk arrival, which the check reads, the
windows then move by the group's distance from the mean: 17 inputs and the
outputs of 197 delay groups miss the window of 0 to 2 ns by 0.4 to 1.2 ns.
Timing against the mean instead would meet the window, but by the arrivals
above it would turn each port path into the late groups into a hold miss of up
to 1.2 ns (reasoned, not run).

**What it calls for.** List the port registers of the staggered groups under
``[[timing.offset]]`` with DR-9 as the reason, and run the three audits again
(about 3 hours alone). Whether the sdc check then reads the shifted windows
against the listed registers' pins is not known until that run; if it does not,
the other way is to keep every port register of shift mode in one group, which
changes the shift trees and the own offsets check, and needs a reason from
the specification's DR-9 first.

**record.** The project has no ``runs/signoff.csv`` yet. It is written by a
whole run with ``--record``; F6 was not made with it, and a record of a run
that fails two checks would only fix the figures of a layout still to change.

The three rows stand in ``signoff/pending``; the own row for the audits without
a verdict is removed, since they now have one.

Own checks
----------

The own checks of ``make signoff`` ran on this layout as F5 (same build, same
figures): fclk skew 52.0 ps at SS and 22.5 ps at FF; shift offsets 708 to 903 ps
at SS and 422 to 540 ps at FF; SLVT share 7.73% (9,490 of 122,791 cells); hold
buffers 2.66% (6,118); shift workload drop 0.23% on VDD and 0.25% on VSS;
scan shift through all 16 chains, mode switch, reset unknowns and floorplan pass.
