# Teslin-XBAR

Teslin-XBAR is the lockstep AXI4 safety crossbar of an ASIL-D automotive domain
controller, in ASAP7 at 1.0 GHz. Two dual-core lockstep clusters, the safety DMA
and the application-domain bridge reach the LPDDR5X controller and the system
SRAM through it, with a firewall and bandwidth regulators per initiator, ordered
responses, timeouts with target isolation, and SEC-DED protected reorder and
replay buffers in twelve SRAM macros. All logic but the macros and their codecs
is built twice, and two checkers compare the copies in every cycle.

![Cell classes of the final layout, run F16](doc/images/layout_blocks.png)

The picture is the final layout of run F16 (commit 0816932), drawn by
`make picture-blocks` with the routing left out: the main copy (blue) with its
port and lag stages (orange) under the AXI pins at the top, the twelve macros
(grey) across the middle with the codecs, wrappers and clock cells (magenta),
and the shadow copy (green) at the bottom. A picture of the routing, from run
F9, is in [doc/images/layout_routed.png](doc/images/layout_routed.png).

The latest whole sign-off run, R5, ran with `--record` on the layout that
`make final` builds from commit 0816932 (run F16), and its verdict is
**SIGNOFF PASS**: 28 checks pass and none fails
([runs/r5_signoff.rst](runs/r5_signoff.rst)). The project's own checks pass on
the same layout. The requirements sign a design off on `make signoff` from a clean checkout.
That command, run R6 on commit c77618d, rebuilt the same layout (run F17) and
gave **SIGNOFF PASS**: 28 checks pass with R5's figures, `record` among them.
Its constraint audits took 5 h 8 min. The own checks passed again on F17
([runs/r6_signoff.rst](runs/r6_signoff.rst)). Release 1.0 has not been made.
Two points temper the verdict, and both are listed below: sign-off's `clocks`
check judges no port skew, because the offsets list names every scan
flip-flop and holds no mode, so the project's `make port-skew` stands in for
func and capture (a `tool:` row in `signoff/pending`); and the placed cell count
misses the specification's estimate (pending).

The RTL of the layout stands at commit 7670dc0. R5's report records the
inputs of commit 5a46957, which differs from 0816932 only in the testbench
and the documents: the testbench file changed in the work tree while R5's
constraint audits ran, after its bench, coverage, gatesim and mutant checks
had used the testbench of 0816932, and run B2 then ran the bench and mutant
checks on 5a46957.

The flow tools and their versions are listed in [tools/README.rst](tools/README.rst);
the rest of the project calls them through `tools/tools.mk`.

## Targets and results

Every figure names its run and commit; the runs are listed in
[runs/index.rst](runs/index.rst), each with its record. F16 is the layout that
`make final` builds from commit 0816932, R5 the whole sign-off run on it with
`--record`, and the own checks ran on it with `make signoff-checks`.

| Target | Specification | Result | Run | Commit |
| --- | --- | --- | --- | --- |
| Setup and hold, func, SS, TT and FF | slack 0, extracted, 5% OCV | setup +24.8 ps at SS, +143 ps at TT, +196 ps at FF; hold +15.5 ps at SS, +17.6 ps at TT, +12.7 ps at FF. The worst setup path is `bridge_arvalid` into the bridge AR skid buffer's output register | R5 | 0816932 |
| Setup and hold, shift and capture, SS, TT and FF | slack 0 | shift setup +40.3 ps at SS (scan_en to an SE pin), hold +37.1 ps at SS, +23.0 ps at TT, +13.0 ps at FF; capture setup +134.9 ps at SS, hold +13.7 ps at SS, +16.2 ps at TT, +9.2 ps at FF | R5 | 0816932 |
| scan_en window (interface and locked limit) | 3.3 to 3.9 ns after sclk falls, at the sclk pin | met: the shift and capture constraints time scan_en to the roots, SE pins and macro clock gates at 3.3 to 3.9 ns after sclk falls, and sdc passes (31 of 31) | R5 | 0816932 |
| Port windows in shift, against the sclk pin edge (locked limit) | 0 to 2 ns | met: every shift input and output is timed against `-clock sclk` alone, each scan input through its group's delay taps; sdc passes (31 of 31) | R5 | 0816932 |
| Bumps | 50 um pitch | 18 bumps (9 VDD, 9 VSS) in three rows and six columns, 50 um apart | F16 | 0816932 |
| Static IR drop, full load | 2.4% at the workload's power (3% at 1.25 times) | 2.25% VDD, 2.18% VSS at 87.4 mW (macros at the specification's estimates) | R5 | 0816932 |
| Clocks: port skew about the mean | at most 0.5 ns in shift | clocks passes (6 of 6), but it judges no port skew item: the offsets list names all 25,565 registers (every scan flip-flop) and holds no mode. Own `make port-skew` stands in (5% or 30 ps about the mean): func 11.5 ps at SS and 7.0 ps at FF (limit 50 ps), capture 16.3 and 7.0 ps (limit 500 ps), F16 (`tool:` row in pending) | R5 | 0816932 |
| Static IR drop, shift workload (own script) | 3% at 1.25 times shift power | 0.45% VDD, 0.36% VSS at 1.25 times the shift power | F16 | 0816932 |
| fclk skew, func (own script) | 80 ps | 60.5 ps at SS, 21.9 ps at FF, extracted, macro clock pins included | F16 | 0816932 |
| Shift group offsets, SS and FF (own script) | 400 ps to 1 ns | 771 to 999 ps at SS, 460 to 576 ps at FF | F16 | 0816932 |
| Peak shift current, staggered against aligned (estimate) | (the reason for the stagger) | 53.4 against 180.4 mA on VDD at SS, 140.5 against 477.0 mA at FF, in 50 ps bins | E2 | cd81c97 |
| SLVT share of cells (own script) | at most 28% | 9.09% (11,335 of 124,656) | F16 | 0816932 |
| Hold buffers (own script) | under 8% of cell area | 2.59% (5,933 buffers) | F16 | 0816932 |
| North pin order (own script) | the bridge row's order, exact | 1,900 north pins at the positions of the committed pin order, generated for the 263.088 um die | F16 | 0816932 |
| Hand-off views (own script) | within 2 ps or 1% of flat timing | pass: LEF and pins agree, and every port timing figure agrees within 1.25 ps (`ring_out_data[7]`) | F16 | 0816932 |
| Scan shift through every chain (own script) | every chain | 16 chains, 25,561 registers, on the routed netlist | F16 | 0816932 |
| Scan mode switch (own script, R2-3) | one edge per sclk pulse | pass with scan_en switched 3.3 and 3.9 ns after sclk falls, on the routed netlist with only the delay line's cells delayed | F16 | 0816932 |
| No control output unknown after reset (own script) | none | none of the 77 control outputs in 400 cycles, four-state RTL simulation | F16 | 0816932 |
| Outline (goal) | at most 43,300 um2 | 43,260 um2 (263.1 by 164.4 um) ; goals 6 of 6 passed | R5 | 0816932 |
| Utilization at placement | 53% | 53.47% as placement starts | F16 | 0816932 |
| Placed cells | about 50,000 (estimate) | 124,656 standard cells after routing and the three hold stages; missed (pending, cause in doc/plan.rst, section Size) | F16 | 0816932 |
| Read and write beats per cycle; request, read data and fault latency | 2.0 each; at most 4, 6 and 4 cycles | 2.00 and 2.00 beats, and 4, 4 and 3 cycles; bench 17 of 17 and goals 6 of 6 passed | R5 | 0816932 |
| Coverage of the RTL | 90% of lines and of branches | coverage check passed | R5 | 0816932 |
| Mutants caught | 26 of 30 over all modules, 14 of 20 in control logic | mutants check passed; 3 survivors in R5, 2 in B2 with the bench of 5a46957, which kills mutant 8 (listed in tb/README.rst) | R5, B2 | 0816932, 5a46957 |
| Equivalence, routed netlist to synthesis and RTL | proved | equiv and rtl passed with scan_en held at 0; rtl rests 558 of 78,942 compare points on 20,000 random cycles | R5 | 0816932 |
| DRC and LVS | no class beyond a stock block's | DRC passed on R5's 92 windows and on six more draws, 326 of 459 windows in all (71.0%, D3); LVS passed (metal traced to every pin, macros as black boxes) | R5, D3 | 0816932 |
| Electrical: slew, capacitance, fanout | Liberty's and the SDC's limits | pass, 19 of 19 items | R5 | 0816932 |
| Release faults | each planted hazard caught | not run since R2 (a release run plants them) | R2 | 0faf02e |
| CI time | aim at 20 minutes | 10.3 minutes from a clean clone with an empty HOME, beside R5's constraint audits, 11 of 11 steps (C14) | C14 | 0a409e0 |

## Open items

The rows of `signoff/pending` are the project's own, and sign-off judges
none of them:

* The placed cell count, 124,656 against the estimate of about 50,000 (F16;
  the recoverable excess is an area job after release 1.0, cause in
  doc/plan.rst, section Size).
* `tool:` `[[timing.offset]]` takes no mode, so the shift port registers that
  it lists, every scan flip-flop since `scan_en` reaches their SE pins, also
  leave sign-off's port skew in func and capture, and R5's `clocks` check
  judged no port skew item. `make port-skew` stands in (table above).

Also open:

* The multicycle paths to the shift group roots' select pins
  (`flow/sdc/teslin_xbar_scan_enable.sdc`, which sign-off notes as not proved
  here) rest on the scan mode switch simulation, which switches `scan_en` at
  both ends of its window but delays only the delay line's cells, so the
  window's ends rest on the constraints' timing, not on the simulation. The
  false path to the scan flip-flops' D pins in shift rests on the scan-enable
  check in CI.
* Func setup at SS is met by 24.8 ps and shift setup at SS by 40.3 ps (R5);
  the shift hold stage reads the `scan_en` tree into group 0's SE pins at
  12.5 ps, where sign-off reads 40.3 ps.
* Group 0's upper shift offset to group 1 at SS is 999.3 ps, 0.7 ps inside
  the window of 400 ps to 1 ns (F16), since group 0 now holds the reset
  synchronizers.
* The static drop on VDD is 2.25% against 2.4% at full load (R5), with 18
  bumps on the 50 um array.
* `runs/signoff.csv` holds R5's figures.
* R6's constraint audits took 5 h 8 min, where R5's took 110 minutes on the
  same layout. The cause is not known.
* The lockstep bench run flips only three of the 1,392 compared bits, and the
  testbench's timer mirrors predict expiries up to three cycles early
  ([tb/README.rst](tb/README.rst), section Known weaknesses).

## Release 1.0

Not made. A release run (`signoff run --release`, which plants the faults)
has not run on this layout; the last, R2, failed on sdc, faults and record.
The hand-off views of the current layout can be built with `make handoff`,
and `make check-views` holds them to it.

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
| `make final` | The flow through detailed routing, the shift, capture and port hold ECO stages, extraction and the GDS |
| `make picture-final` | Picture of the routed layout |
| `make ir-macro-drop DROP_POWER=FILE` | Static drop of the final layout, one net at a time, for ranking grid changes before a sign-off run; no sign-off |
| `make offsets` | Writes `signoff/teslin_xbar.offsets.toml`, the registers at ports in shift mode that the sign-off configuration lists as offsets, from the final netlist; `make check-offsets` fails while the committed list differs, and `make check-offsets-case` shows it failing on a list without one register |
| `make pin-order` | Writes `flow/pins/teslin_xbar_north_pins.csv`, the north pin order, from the interface document's port tables; `make check-pin-order` fails while the committed file differs, and the floorplan check fails where a placed pin is not where the file puts it |
| `make picture-blocks` | Picture of the final layout's cell classes: macros, main copy, shadow copy, port band and shared logic |
| `make handoff` | The views for chip integration in `build/handoff`: routed database and DEF, GDS, LEF abstract, Liberty models of func at SS and FF, netlist, SPEF, SDC, pin order and a manifest; `make check-views` holds them to the layout, and `make check-views-case` shows it failing |
| `make port-skew` | Skew of the port registers about their mean in func and capture at SS and FF, which the offsets list takes out of sign-off's port skew; `make port-skew-case` shows it failing |
| `make shift-current` | Estimate of the peak shift current, staggered and aligned (run E2) |
| `make signoff` | `make final`, the whole sign-off run, and `make signoff-checks` |
| `make signoff-checks` | The project's own checks alone on the final layout, one after another: the offsets list, the pin order, floorplan, fclk skew, port skew, shift offsets, scan shift, scan mode switch, reset unknowns, SLVT share, hold-buffer share, the shift workload's static drop and the hand-off views |
| `make results-tables RESULTS_RUN=... RESULTS_COMMIT=...` | The timing and drop tables of a whole sign-off run, for the documents |
| `make drc-coverage DRC_RUNS=...` | The share of the die's DRC windows that several drc runs (other seeds) drew |

The flow tools run with `THREADS=10` unless told otherwise: placement and routing
repeat exactly only at a fixed thread count, and the recorded layouts of runs F5
to F16 are the ones that 10 threads build.

`build/` holds every result and is never committed. Make it a link to a folder
of your own under `/var/cache` if you want results to outlive the checkout.

## Documents

* [doc/plan.rst](doc/plan.rst): the implementation plan, floorplan, clocking and budgets
* [doc/interface.rst](doc/interface.rst): ports, registers and behaviour
* [doc/integration.rst](doc/integration.rst): notes for chip integration
* [doc/design_review.rst](doc/design_review.rst): the review findings and what covers them
* [doc/protocol_model.rst](doc/protocol_model.rst): the protocol models
* [tb/README.rst](tb/README.rst): the testbench and its runs
