# Teslin-XBAR

Teslin-XBAR is the lockstep AXI4 safety crossbar of an ASIL-D automotive domain
controller, in ASAP7 at 1.0 GHz. Two dual-core lockstep clusters, the safety DMA
and the application-domain bridge reach the LPDDR5X controller and the system
SRAM through it, with a firewall and bandwidth regulators per initiator, ordered
responses, timeouts with target isolation, and SEC-DED protected reorder and
replay buffers in twelve SRAM macros. All logic but the macros and their codecs
is built twice, and two checkers compare the copies in every cycle.

![Cell classes of the final layout, run F13](doc/images/layout_blocks.png)

The picture is the final layout of run F13 (commit 510dec3), drawn by
`make picture-blocks` with the routing left out: the main copy (blue) with its
port and lag stages (orange) under the AXI pins at the top, the twelve macros
(grey) across the middle with the codecs, wrappers and clock cells (magenta),
and the shadow copy (green) at the bottom. A picture of the routing, from run
F9, is in [doc/images/layout_routed.png](doc/images/layout_routed.png).

**The design is not signed off, and release 1.0 has not been made.** The
latest whole sign-off run, R4, ran with `--record` on commit 510dec3, on the
layout that `make final` builds from it (run F13), and its verdict is SIGNOFF
FAIL ([runs/r4_signoff.rst](runs/r4_signoff.rst)): 26 checks pass, among them
slack (every mode and corner meets setup and hold), bench, coverage, mutants,
equiv, rtl, crossings, gatesim, electrical, drc, lvs, power, ir, routing,
constrained, exceptions and goals. `clocks` fails on the sclk port skew in
shift (1.30 ns at SS against 0.5 ns), because `scan_en`, timed since 656b429,
makes every scan flip-flop that it reaches a port register across the four
staggered groups; `sdc` is open on the pending shift port windows and
`scan_en`'s window.

The RTL was frozen at commit 5a2b890 (declared at 5ab1607). Commit 1e78c44
changes it to mend nine faults that tests at the ports found (the W timer,
two W timeouts in one cycle, late-accepted reads, zero-strobe beats before
the address, the response timer after the last handshake, a ring frame cut by
`rclk_rst_n`, a ring response across an `fclk` reset, the split read's second
address and the 4 KB rule), each with a testbench phase that fails before its
mend ([tb/README.rst](tb/README.rst)).

The flow tools and their versions are listed in [tools/README.rst](tools/README.rst);
the rest of the project calls them through `tools/tools.mk`.

## Targets and results

Every figure names its run and commit; the runs are listed in
[runs/index.rst](runs/index.rst), each with its record. F13 is the layout that
`make final` builds from commit 510dec3, R4 the whole sign-off run on it with
`--record`, and the own checks ran on it with `make signoff-checks`.

| Target | Specification | Result | Run | Commit |
| --- | --- | --- | --- | --- |
| Setup and hold, func, SS, TT and FF | slack 0, extracted, 5% OCV | setup +12.2 ps at SS, +152 ps at TT, +207 ps at FF; hold +17.6 ps at SS, +16.9 ps at TT, +13.2 ps at FF. The worst setup path is `dma_wvalid` into the dma W skid buffer's output register | R4 | 510dec3 |
| Setup and hold, shift and capture, SS, TT and FF | slack 0 | shift setup +85.6 ps at SS (scan_en to an SE pin), hold +35.5 ps at SS, +24.4 ps at TT, +13.2 ps at FF; capture setup +38.5 ps at SS, hold +15.3 ps at SS, +12.8 ps at TT, +11.7 ps at FF | R4 | 510dec3 |
| scan_en window (interface) | timed to the roots, SE pins and macro clock gates | 3.3 to 3.9 ns after sclk falls, held by the shift and capture constraints (slack above); the locked port window of 0 to 2 ns after the edge is missed by design (pending, reason in `signoff/pending`) | R4, T4 | 510dec3, 54404ff |
| Port windows in shift, against the sclk pin edge (locked limit) | 0 to 2 ns | fail (pending) as in R2: the constraints time each port against its own register's clock pin; probe T2 gives the fix, and the fclk_rst_n recovery bound that it still breaks | R2 | 0faf02e |
| Bumps | 50 um pitch | 18 bumps (9 VDD, 9 VSS) in three rows and six columns, 50 um apart | F13 | 510dec3 |
| Static IR drop, full load | 2.4% at the workload's power (3% at 1.25 times) | 2.19% VDD, 2.36% VSS at 86.4 mW (macros at the specification's estimates) | R4 | 510dec3 |
| Clocks: sclk port skew in shift | at most 0.5 ns about the mean | **fail**: 1.30 ns at SS, 0.96 ns at TT, 0.77 ns at FF; 11,992 of 23,874 port registers over, the SE pins that scan_en reaches in all four groups (next step in the Open items) | R4 | 510dec3 |
| Static IR drop, shift workload (own script) | 3% at 1.25 times shift power | 0.48% VDD, 0.39% VSS at 1.25 times the shift power | F13 | 510dec3 |
| fclk skew, func (own script) | 80 ps | 62.4 ps at SS, 37.8 ps at FF, extracted, macro clock pins included | F13 | 510dec3 |
| Shift group offsets, SS and FF (own script) | 400 ps to 1 ns | 759 to 941 ps at SS, 450 to 554 ps at FF | F13 | 510dec3 |
| Peak shift current, staggered against aligned (estimate) | (the reason for the stagger) | 59.1 against 186.0 mA on VDD at SS, 155.5 against 488.7 mA at FF, in 50 ps bins | E1 | 1d5b6ad |
| SLVT share of cells (own script) | at most 28% | 8.46% (10,488 of 123,914) | F13 | 510dec3 |
| Hold buffers (own script) | under 8% of cell area | 2.72% (6,346 buffers) | F13 | 510dec3 |
| North pin order (own script) | the bridge row's order, exact | 1,900 north pins at the positions of the committed pin order, generated for the 262.656 um die | F13 | 510dec3 |
| Hand-off views (own script) | within 2 ps or 1% of flat timing | **fail**: LEF and pins agree; of the port timing figures, `ddr_arready` setup at SS is -116.28 ps in the Liberty model and -114.03 ps flat, 2.25 ps apart (the model is the optimistic side); the rest agree within 0.83 ps | F13 | 510dec3 |
| Scan shift through every chain (own script) | every chain | 16 chains, 25,561 registers, on the routed netlist | F13 | 510dec3 |
| Scan mode switch (own script, R2-3) | one edge per sclk pulse | pass with scan_en switched 3.3 and 3.9 ns after sclk falls, on the routed netlist with only the delay line's cells delayed | F13 | 510dec3 |
| No control output unknown after reset (own script) | none | none of the 77 control outputs in 400 cycles, four-state RTL simulation | F13 | 510dec3 |
| Outline (goal) | at most 43,300 um2 | 43,117 um2 (262.7 by 164.2 um) | F13 | 510dec3 |
| Utilization at placement | 53% | 53.50% as placement starts | F12 | 36c6b4e |
| Placed cells | about 50,000 (estimate) | 123,914 standard cells after routing and the three hold stages; missed (pending, cause in doc/plan.rst, section Size) | F13 | 510dec3 |
| Read and write beats per cycle; request, read data and fault latency | 2.0 each; at most 4, 6 and 4 cycles | 2.00 and 2.00 beats, and 4, 4 and 3 cycles; bench 17 of 17 and goals 6 of 6 passed | R4 | 510dec3 |
| Coverage of the RTL | 90% of lines and of branches | coverage check passed | R4 | 510dec3 |
| Mutants caught | 26 of 30 over all modules, 14 of 20 in control logic | mutants check passed, 3 survivors (listed in tb/README.rst) | R4 | 510dec3 |
| Equivalence, routed netlist to synthesis and RTL | proved | equiv and rtl passed with scan_en held at 0; rtl rests 726 of 78,942 compare points on 20,000 random cycles | R4 | 510dec3 |
| DRC and LVS | no class beyond a stock block's | DRC passed on R4's 92 windows and on twelve more draws, 371 of 459 windows in all (80.8%, D2); LVS passed (metal traced to every pin, macros as black boxes) | R4, D2 | 510dec3 |
| Electrical: slew, capacitance, fanout | Liberty's and the SDC's limits | pass, 19 of 19 items, `scan_en` with its port buffer | R4 | 510dec3 |
| Release faults | each planted hazard caught | not run since R2 (a release run plants them) | R2 | 0faf02e |
| CI time | aim at 20 minutes | 33 minutes beside the sign-off run R3 (C12), 11 of 11 steps; 10.6 minutes alone on cffe173 (C11) | C12, C11 | 88c4cca, cffe173 |

## Open items

The misses of the command stand in `signoff/pending`: the placed cells
(123,914 against the estimate of about 50,000; the recoverable excess is an
area job after release 1.0), the shift port windows, and `scan_en`'s window
against the locked port window. Also open:

* The hand-off views check fails on one figure by 0.25 ps over its tolerance:
  `ddr_arready` setup at SS is -116.28 ps in the Liberty model and -114.03 ps
  flat (F13). Flat timing of the falling input puts its worst endpoint at
  `u_target_reads.outstanding[1]` (slack 1,114.03 ps) and the next at
  `entry_discard[2]` (1,116.28 ps); the model's table holds the second
  endpoint's figure, so the router's model writer keeps one endpoint for the
  arc that is not the worst at zero slew, and the model reads 2.25 ps
  optimistic there. The model writer has no option that changes it; the check
  stays failing, and the integration notes give the figure.
* Func setup at SS is met by 12.2 ps (R4, `dma_wvalid` into its W skid
  buffer's output register).
* The static drop on VSS is 2.36% against 2.4% at full load (R4): the 50 um
  array has 18 bumps where the 25 um columns had 33.
* The scan mode switch check delays only the delay line's cells, so the
  window's ends rest on the constraints' timing, not on the simulation.
* `clocks` fails in R4 on the sclk port skew in shift. Since `scan_en` carries
  an input delay, sign-off counts the 23,874 registers whose SE pin it reaches
  as port registers, while `signoff/teslin_xbar.offsets.toml` lists only the
  1,691 shift port registers of the data ports as offsets. Next step: let the
  offsets generator list the registers that `scan_en` reaches too (each keeps
  its group's clock, as the scan inputs' registers do), and run clocks again.
* `runs/signoff.csv` holds R4's figures.
* The lockstep bench run flips only three of the 1,392 compared bits, and the
  testbench's timer mirrors predict expiries up to three cycles early
  ([tb/README.rst](tb/README.rst), section Known weaknesses).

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
