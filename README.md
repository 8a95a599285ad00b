# Teslin-XBAR

Teslin-XBAR is the lockstep AXI4 safety crossbar of an ASIL-D automotive domain
controller, in ASAP7 at 1.0 GHz. Two dual-core lockstep clusters, the safety DMA
and the application-domain bridge reach the LPDDR5X controller and the system
SRAM through it, with a firewall and bandwidth regulators per initiator, ordered
responses, timeouts with target isolation, and SEC-DED protected reorder and
replay buffers in twelve SRAM macros. All logic but the macros and their codecs
is built twice, and two checkers compare the copies in every cycle.

![Cell classes of the final layout, run F11](doc/images/layout_blocks.png)

The picture is the final layout of run F11 (commit 0faf02e), drawn by
`make picture-blocks` with the routing left out: the main copy (blue) with its
port and lag stages (orange) under the AXI pins at the top, the twelve macros
(grey) across the middle with the codecs, wrappers and clock cells (magenta),
and the shadow copy (green) at the bottom. A picture of the routing, from run
F9, is in [doc/images/layout_routed.png](doc/images/layout_routed.png).

**The design is not signed off, and release 1.0 has not been made.** The
latest whole sign-off run, R2, is a release run on commit 0faf02e, on the
layout that `make final` builds from it (run F11: a clean checkout gave the
same DEF, netlist and SPEF). Its verdict is SIGNOFF FAIL: 27 checks pass, among
them slack in all three modes at SS, TT and FF, electrical, clocks, constrained,
exceptions, DRC, LVS, IR drop, equivalence, bench, coverage, mutants and the
outline goal, and the project's own checks all pass on the same layout. Three
checks fail:

* sdc: in shift mode the locked limit reads the port window of 0 to 2 ns
  against the `sclk` edge at the block's pin, while the shift constraints time
  each port against its own register's clock pin. The 17 scan and reset inputs
  and the outputs therefore miss it by their register's `sclk` latency (up to
  1.95 ns at SS). Probe T2 shows that timing them at the pin edge needs only
  hold padding, except on `fclk_rst_n`, whose synchronizer sits in a late shift
  group. Both items stand in `signoff/pending`.
* faults: the planted one-stage synchronizer was refused by the floorplan's
  die-width check. Commit 3f0a62e mends its build, and crossings then catches
  it; no release run has judged that yet.
* record: the exceptions cover 24 more endpoints than run F9 recorded; the next
  whole run records this layout's figures.

The RTL is frozen at commit 5a2b890 (declared at 5ab1607): from here on an RTL
change needs a reason from a report, a review finding or a failing test.

The flow tools and their versions are listed in [tools/README.rst](tools/README.rst);
the rest of the project calls them through `tools/tools.mk`.

## Targets and results

Every figure names its run and commit; the runs are listed in
[runs/index.rst](runs/index.rst), each with its record. F11 is the layout that
`make final` builds from commit 0faf02e (a clean checkout gave the same DEF,
netlist and SPEF), R2 the whole sign-off run on it with the release bars, and
the own checks ran on it with `make signoff-checks`.

| Target | Specification | Result | Run | Commit |
| --- | --- | --- | --- | --- |
| Setup and hold, func, SS, TT and FF | slack 0, extracted, 5% OCV | setup +7.0 ps at SS, +141 ps at TT, +201 ps at FF; hold +25.6 ps at SS, +17.3 ps at TT, +9.3 ps at FF. The worst setup path is `bridge_wvalid` into the W skid buffer (runs/r2_release.rst, section Func setup margin) | R2 | 0faf02e |
| Setup and hold, shift and capture, SS, TT and FF | slack 0 | shift setup +6.52 ns at SS, hold +25.6 ps at SS, +17.4 ps at TT, +9.3 ps at FF; capture setup +6.91 ns at SS, hold +22.4 ps at SS, +15.2 ps at TT, +9.3 ps at FF | R2 | 0faf02e |
| Port windows in shift, against the sclk pin edge (locked limit) | 0 to 2 ns | fail (pending): 17 inputs read up to 1.95 ns late and the outputs of 329 port groups up to 1.95 ns early against the pin edge at SS, since the constraints time each port against its own register's clock pin; probe T2 gives the fix, and the fclk_rst_n recovery bound that it still breaks (-3.54 ns at SS) | R2 | 0faf02e |
| Static IR drop, full load | 2.4% at the workload's power (3% at 1.25 times) | 1.32% VDD (9.24 mV), 1.06% VSS (7.41 mV) at 86.35 mW | R2 | 0faf02e |
| Static IR drop, shift workload (own script) | 3% at 1.25 times shift power | 0.27% VDD, 0.27% VSS at 1.25 times 13.4 mW | F11 | 0faf02e |
| fclk skew, func (own script) | 80 ps | 68.9 ps at SS, 35.6 ps at FF, extracted, macro clock pins included | F11 | 0faf02e |
| Shift group offsets, SS and FF (own script) | 400 ps to 1 ns | 717 to 889 ps at SS, 428 to 537 ps at FF | F11 | 0faf02e |
| Peak shift current, staggered against aligned (estimate) | (the reason for the stagger) | 59.1 against 186.0 mA on VDD at SS, 155.5 against 488.7 mA at FF, in 50 ps bins | E1 | 1d5b6ad |
| SLVT share of cells (own script) | at most 28% | 6.69% (8,238 of 123,054) | F11 | 0faf02e |
| Hold buffers (own script) | under 8% of cell area | 2.76% (6,336 buffers) | F11 | 0faf02e |
| North pin order (own script) | the bridge row's order, exact | 1,900 north pins at the positions of the committed pin order; the floorplan check fails on two swapped pins | F11 | 0faf02e |
| Hand-off views (own script) | within 2 ps or 1% of flat timing | LEF, Liberty pins and 64 port timing figures at SS and FF agree, the largest difference 0.83 ps | F11 | 0faf02e |
| Scan shift through every chain (own script) | every chain | 16 chains of 1,595 registers on the routed netlist | F11 | 0faf02e |
| Scan mode switch (own script, R2-3) | one edge per sclk pulse | pass on the routed netlist | F11 | 0faf02e |
| No control output unknown after reset (own script) | none | none of the 77 control outputs in 400 cycles, in the four-state RTL simulation; the check fails with `cluster0_rvalid` or `cluster0_bvalid` left unknown. Before 0530248 the check dropped `cluster0_awready`, `wready` and `bvalid`, so F11's pass covered 74 of them | local run on 0530248 (`make check-reset-unknowns check-reset-unknowns-case`) | 0530248 |
| Outline at RTL freeze (goal) | at most 43,300 um2 | 43,047 um2 (262.2 by 164.2 um) | R2 | 0faf02e |
| Utilization at placement | 53% | 53.53% as placement starts | F11 | 0faf02e |
| Placed cells | about 50,000 (estimate) | 123,054 after routing and both hold stages; missed (pending, cause in doc/plan.rst, section Size) | F11 | 0faf02e |
| Read and write beats per cycle | 2.0 each | 2.00 and 2.00 | F3, F6 | 21d7e89, 737f880 |
| Request, read data and fault latency | at most 4, 6 and 4 cycles | 4, 4 and 3 | F3, F6 | 21d7e89, 737f880 |
| Coverage of the RTL | 90% of lines and of branches | 100% of lines, 99.5% of branches (V1); coverage check passed in R2 | V1, R2 | 5ab1607, 0faf02e |
| Mutants caught | 26 of 30 over all modules, 14 of 20 in control logic | 29 of 30, 18 of 20 (V1); mutants check passed in R2 | V1, R2 | 5ab1607, 0faf02e |
| Full-scan chains | 16, balanced within 5% | 16 of 1,595 registers, four x-groups | F11 | 0faf02e |
| Equivalence, routed netlist to synthesis and RTL | proved | equiv and rtl passed with scan_en held at 0; rtl rests 408 of 78,819 compare points on 20,000 random cycles | R2 | 0faf02e |
| DRC and LVS | no class beyond a stock block's | DRC passed on every draw, the run's own 92 windows and seeds 1 to 6, which cover 320 of the 459 windows (69.7%); LVS passed (metal traced to every pin, macros as black boxes) | R2, D1 | 0faf02e |
| Electrical: slew, capacitance, fanout | Liberty's and the SDC's limits | pass; worst slew 275.6 ps at SS against 320 | R2 | 0faf02e |
| Release faults | each planted hazard caught | two of three caught (shift groups on one tap by the shift offsets check, a masked compared bit by the lockstep bench run); the one-stage synchronizer's build failed at the floorplan's die-width check, mended in 3f0a62e and then caught by crossings in a scratch clone, not yet by a release run | R2 | 0faf02e |
| CI time | aim at 20 minutes | 10.6 minutes alone (C11), 14.2 minutes on a loaded machine (C10); 11 of 11 steps | C11, C10 | cffe173, 6e3343c |

## Open items

The misses of the command stand in `signoff/pending`, and the project's own
row there gives the placed cells (123,054 against the estimate of about 50,000;
the recoverable excess is an area job after release 1.0). Also open:

* Func setup at SS is met by 7.0 ps (R2), on `bridge_wvalid` into a W skid
  buffer; `runs/r2_release.rst` says what sets it and what could recover about
  60 ps without an RTL change.
* The lockstep bench run flips only three of the 1,392 compared bits
  ([tb/README.rst](tb/README.rst), section Known weaknesses).
* `runs/signoff.csv` holds run F9's figures until the next whole run records
  this layout's.
* The timeout, ring-crossing, firewall and split-read faults of the RTL found
  at the ports (W timer, W timeouts in one cycle, late-accepted reads, zero-strobe
  beats before the address, response timer after the last handshake, a ring
  frame cut by `rclk_rst_n`, a ring response across an `fclk` reset, the split
  read's second address and the 4 KB rule) are not yet mended. Neither are the
  50 um bump array and the timing of `scan_en` in shift and capture. The
  interface text that changes with those mends is not yet in
  [doc/interface.rst](doc/interface.rst), whose other statements are current.

## Release 1.0

Not made. A release run must pass with nothing open, and R2 failed on sdc,
faults and record (above). The hand-off views of the current layout can be
built with `make handoff`, and `make check-views` holds them to it; release 1.0
waits for the shift port constraints to meet the locked pin timing.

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
| `make pin-order` | Writes `flow/pins/teslin_xbar_north_pins.csv`, the north pin order, from the interface document's port tables; `make check-pin-order` fails while the committed file differs, and the floorplan check fails where a placed pin is not where the file puts it |
| `make picture-blocks` | Picture of the final layout's cell classes: macros, main copy, shadow copy, port band and shared logic |
| `make handoff` | The views for chip integration in `build/handoff`: routed database and DEF, GDS, LEF abstract, Liberty models of func at SS and FF, netlist, SPEF, SDC, pin order and a manifest; `make check-views` holds them to the layout, and `make check-views-case` shows it failing |
| `make shift-current` | Estimate of the peak shift current, staggered and aligned (run E1) |
| `make signoff` | `make final`, the whole sign-off run, and `make signoff-checks` |
| `make signoff-checks` | The project's own checks alone on the final layout, one after another: the offsets list, the pin order, floorplan, fclk skew, shift offsets, scan shift, scan mode switch, reset unknowns, SLVT share, hold-buffer share, the shift workload's static drop and the hand-off views |
| `make results-tables RESULTS_RUN=... RESULTS_COMMIT=...` | The timing and drop tables of a whole sign-off run, for the documents |
| `make shift-port-table SHIFT_PORTS_RUN=...` | The integration notes' table of shift ports with their groups and clock offsets |
| `make drc-coverage DRC_RUNS=...` | The share of the die's DRC windows that several drc runs (other seeds) drew |

The flow tools run with `THREADS=10` unless told otherwise: placement and routing
repeat exactly only at a fixed thread count, and the recorded layouts of runs F5
to F11 are the ones that 10 threads build.

`build/` holds every result and is never committed. Make it a link to a folder
of your own under `/var/cache` if you want results to outlive the checkout.

## Documents

* [doc/plan.rst](doc/plan.rst): the implementation plan, floorplan, clocking and budgets
* [doc/interface.rst](doc/interface.rst): ports, registers and behaviour
* [doc/integration.rst](doc/integration.rst): notes for chip integration
* [doc/design_review.rst](doc/design_review.rst): the review findings and what covers them
* [doc/protocol_model.rst](doc/protocol_model.rst): the protocol models
* [tb/README.rst](tb/README.rst): the testbench and its runs
