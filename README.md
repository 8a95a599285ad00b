# Teslin-XBAR

Teslin-XBAR is the lockstep AXI4 safety crossbar of an ASIL-D automotive domain
controller, in ASAP7 at 1.0 GHz. Two dual-core lockstep clusters, the safety DMA
and the application-domain bridge reach the LPDDR5X controller and the system
SRAM through it, with a firewall and bandwidth regulators per initiator, ordered
responses, timeouts with target isolation, and SEC-DED protected reorder and
replay buffers in twelve SRAM macros. All logic but the macros and their codecs
is built twice, and two checkers compare the copies in every cycle.

![Routed layout of run F9, M1 to M7](doc/images/layout_routed.png)

The picture shows the routed layout of run F9 (commit eb06258, main's flow),
drawn by `make picture-final` with the M8 and M9 bump straps hidden: the main
copy under the AXI pins at the top, the macro band with its twelve macros across
the middle, and the shadow copy at the bottom.

**The design is not signed off.** It has been taken from RTL through scan,
clock trees, routing, two hold ECO stages and GDS. The latest whole sign-off
run, F9 (commit eb06258, on main's layout, alone, with `--record`), ran every
check in all three modes at SS, TT and FF: 27 checks pass, among them slack,
clocks, constrained, exceptions, DRC, LVS, IR drop, equivalence, bench,
coverage and mutants, and its verdict is SIGNOFF OPEN on one check, sdc, whose
two failing items stand in `signoff/pending`: in shift mode, one input (`fclk_rst_n`) and
the outputs of 195 delay groups miss the port window of 0 to 2 ns read against the
mean sclk arrival. The locked limits read the test modes' port windows against
the mean arrival, while the plan times the four staggered shift groups' port
registers against their own clock pins and lists them as offsets
(`make offsets`), which is what made the clocks check pass. Since F9 the scan
inputs and `rclk_rst_n` are timed about the mean and padded where they need it;
`fclk_rst_n` can't be padded without breaking its func recovery bound, and the
outputs launched before the mean can't be delayed without breaking their func
port budgets.
The RTL is frozen at
commit 5a2b890 (declared at 5ab1607): from here on an RTL change needs a reason
from a report, a review finding or a failing test.

## Targets and results

| Target | Specification | Result | Run | Commit |
| --- | --- | --- | --- | --- |
| Setup and hold, func, SS, TT and FF | slack 0, extracted, 5% OCV | main's layout (F9): setup +9.4 ps at SS, +143 ps at TT, +202 ps at FF; hold +19 ps at SS, +16 ps at TT, +13 ps at FF. F8's layout (F5 to F8): setup +9.6 ps at SS, hold +13 ps at FF. F3's layout: setup +45 ps at SS, hold +13 ps at FF | F9, F8, F3 | eb06258, 80c91cb, 21d7e89 |
| Setup and hold, shift and capture, SS, TT and FF | slack 0 | main's layout (F9): shift setup +6.02 ns, hold +34 ps at SS, +13 ps at FF; capture setup +5.21 ns, hold +15 ps at SS, +11 ps at TT, +12 ps at FF; hold from the scan inputs in shift +320 ps at SS, +68 ps at FF | F9 | eb06258 |
| Static IR drop, full load | 2.4% at the workload's power (3% at 1.25 times) | F3's grid: 3.57% VDD, 4.12% VSS at 86.3 mW, at the macros. Main's grid: 1.32% and 1.12% at 86.4 mW (F4's layout); on main's layout 1.32% VDD and 1.06% VSS at 86.2 mW (F5b; ir passed again in F6 and F8) | F3, F4, F5b, F6, F8 | 21d7e89, a4f70e6, 5550b21, 737f880, 80c91cb |
| fclk skew, func (own script) | 80 ps | 52.0 ps at SS, 22.5 ps at FF on main's layout; 34.1 and 15.6 ps on F3's; extracted | F5, F8, F3 | 5550b21, 378612c, 21d7e89 |
| Shift group offsets, SS and FF (own script) | 400 ps to 1 ns | 708 to 903 ps at SS, 422 to 540 ps at FF on main's layout; 786 to 993 and 464 to 576 ps on F3's; extracted | F5, F8, F3 | 5550b21, 378612c, 21d7e89 |
| SLVT share of cells (own script) | at most 28% | 7.72% (9,490 of 122,974) on main's layout (F9); 7.73% on F8's; 8.86% on F3's | F9, F8, F3 | eb06258, 378612c, 21d7e89 |
| Hold buffers (own script) | under 8% of cell area | 2.76% (6,301 buffers) on main's layout (F9); 2.66% (6,118) on F8's; 2.49% on F3's | F9, F8, F3 | eb06258, 378612c, 21d7e89 |
| Static IR drop, shift workload (own script) | 3% at 1.25 times shift power | 0.23% VDD, 0.25% VSS at 1.25 times 13.4 mW on main's layout; 0.39% and 0.37% on F3's | F5, F8, F3 | 5550b21, 378612c, 21d7e89 |
| Power at the workload | (for IR) | 86.2 mW on main's layout (86.3 mW on F3's), of which 41.6 mW in the macros | F5b, F3 | 5550b21, 21d7e89 |
| Scan shift through every chain (own script) | every chain | 16 chains of 1,595 registers on the routed netlist, both layouts | F5, F8, F3 | 5550b21, 378612c, 21d7e89 |
| Scan mode switch (own script, R2-3) | one edge per sclk pulse | pass on the routed netlist, both layouts | F5, F8, F3 | 5550b21, 378612c, 21d7e89 |
| No control output unknown after reset (own script) | none | none in 400 cycles | F3, F8 | 21d7e89, 378612c |
| Read beats per cycle | 2.0 | 2.00 | F3, F6 | 21d7e89, 737f880 |
| Write beats per cycle | 2.0 | 2.00 | F3, F6 | 21d7e89, 737f880 |
| Request latency | at most 4 cycles | 4 | F3, F6 | 21d7e89, 737f880 |
| Read data latency | at most 6 cycles | 4 | F3, F6 | 21d7e89, 737f880 |
| Fault latency | at most 4 cycles | 3 | F3, F6 | 21d7e89, 737f880 |
| Coverage of the RTL | 90% of lines and of branches | 100% of lines, 99.5% of branches (V1); coverage check passed in F3, F6 and F8 | V1, F3, F6, F8 | 5ab1607, 21d7e89, 737f880, 80c91cb |
| Mutants caught | 26 of 30 over all modules, 14 of 20 in control logic | 29 of 30, 18 of 20 (V1); mutants check passed in F3, F6 and F8 with 3 survivors | V1, F3, F6, F8 | 5ab1607, 21d7e89, 737f880, 80c91cb |
| Placed cells | about 50,000 (estimate) | 122,974 after routing and both hold stages on main's layout (F9); 122,791 on F8's; 115,935 placed and 122,470 at the end on F3's (pending) | F9, F8, F3 | eb06258, 80c91cb, 21d7e89 |
| Full-scan chains | 16, balanced within 5% | 16 of 1,595 registers, four x-groups | F3 | 21d7e89 |
| Utilization at placement | 53% | 53.53% as placement starts | F3 | 21d7e89 |
| Equivalence, routed netlist to synthesis and RTL | proved | equiv and rtl passed, with scan_en held at 0, both layouts; rtl rests 412 of 78,819 compare points on 20,000 random cycles (F8) | F5b, F8, F3 | 5550b21, 80c91cb, 21d7e89 |
| Routing | no router marker, signals on M1 to M7 | 0 router markers; routing check passed on both layouts | F5b, F8, F3 | 5550b21, 80c91cb, 21d7e89 |
| DRC and LVS | no class beyond a stock block's | DRC passed on 92 of 459 windows; LVS passed (metal traced to every pin; macros as black boxes); both layouts | F5b, F8, F3 | 5550b21, 80c91cb, 21d7e89 |
| Timing constraints: constrained, exceptions | as sign-off states | pass: every port, clock pin and endpoint constrained in all three modes; 17 exceptions, each with a reason and matching paths | F6, F8, F9 | 737f880, 80c91cb, eb06258 |
| Timing constraints: clocks (port skew) | port registers within 50 ps (fclk), 0.5 ns (rclk, sclk) of the mean | pass: func fclk 18.0 ps at SS, 11.6 at TT, 8.3 at FF; rclk 1.1 to 1.4 ps; capture sclk 18.0 ps at SS; shift: the 1,690 port registers of the staggered groups are listed as offsets (before the list, F6: 1.24 ns at SS) | F9, F8, F6 | eb06258, 80c91cb, 737f880 |
| Timing constraints: sdc | port windows against the mean clock arrival | func and capture pass; shift (pending): fclk_rst_n at [0.43, 2.43] ns and the outputs of 195 delay groups, 0.4 to 1.24 ns off the window about the mean (F9). The 16 scan inputs and rclk_rst_n, which F6 and F8 listed, meet it since eb06258: timed about the mean, padded by the shift hold stage | F9, F8 | eb06258, 80c91cb |
| Record of figures | a whole run recorded | 19 figures in `runs/signoff.csv`, written by `signoff run --record` | F9, F8 | eb06258, 80c91cb |

Each run is listed in [runs/index.rst](runs/index.rst) with its record. Open
items stand in `signoff/pending`.

## Using the repository

You need the installed `signoff` command (the project's sign-off, required),
the four flow tools named in [tools/README.rst](tools/README.rst), OpenROAD,
Verilator and rumur (for `make model` only).

| Command | What it does |
| --- | --- |
| `bash .ci/run` | The test command: sign-off of the RTL and testbench with coverage and mutants, the flow through placement, equivalence, the early sign-off, the scan shift through every chain and the project's own checks with their failing cases |
| `make ci` | Synthesis, floorplan, scan swap, power grid, placement with scan stitching, equivalence of the placed netlist, floorplan, scan-enable and lockstep reset checks |
| `make bench` | Every testbench run in the simulator |
| `make model` | The Murphi protocol models (outside CI, about 15 minutes) |
| `make picture` | Pictures of the placed layout |
| `make final` | The flow through detailed routing, the shift and capture hold ECO stages, extraction and the GDS |
| `make picture-final` | Picture of the routed layout |
| `make ir-macro-drop DROP_POWER=FILE` | Static drop of the final layout, one net at a time, for ranking grid changes before a sign-off run; no sign-off |
| `make offsets` | Writes `signoff/teslin_xbar.offsets.toml`, the registers at ports in shift mode that the sign-off configuration lists as offsets, from the final netlist; `make check-offsets` fails while the committed list differs, and `make check-offsets-case` shows it failing on a list without one register |
| `make signoff` | `make final`, the whole sign-off run, and `make signoff-checks`, every check of the project's own: the offsets list, floorplan, fclk skew, shift offsets, scan shift, scan mode switch, reset unknowns, SLVT share, hold-buffer share and the shift workload's static drop |
| `make signoff-checks` | The project's own checks alone on the final layout, one after another |

The flow tools run with `THREADS=10` unless told otherwise: placement and routing
repeat exactly only at a fixed thread count, and the recorded layouts of runs F5
to F9 are the ones that 10 threads build.

`build/` holds every result and is never committed. Make it a link to a folder
of your own under `/var/cache` if you want results to outlive the checkout.

## Documents

* [doc/plan.rst](doc/plan.rst): the implementation plan, floorplan, clocking and budgets
* [doc/interface.rst](doc/interface.rst): ports, registers and behaviour
* [doc/integration.rst](doc/integration.rst): notes for chip integration
* [doc/design_review.rst](doc/design_review.rst): the review findings and what covers them
* [doc/protocol_model.rst](doc/protocol_model.rst): the protocol models
* [tb/README.rst](tb/README.rst): the testbench and its runs
