# Teslin-XBAR

Teslin-XBAR is the lockstep AXI4 safety crossbar of an ASIL-D automotive domain
controller, in ASAP7 at 1.0 GHz. Two dual-core lockstep clusters, the safety DMA
and the application-domain bridge reach the LPDDR5X controller and the system
SRAM through it, with a firewall and bandwidth regulators per initiator, ordered
responses, timeouts with target isolation, and SEC-DED protected reorder and
replay buffers in twelve SRAM macros. All logic but the macros and their codecs
is built twice, and two checkers compare the copies in every cycle.

![Placed layout: copy regions, the macro band and the M7 straps](doc/images/layout_placed.png)

The picture shows the placed design of run P2 (commit 423b3c7): the main copy's
region at the top under the AXI pins, the twelve macros in the middle band, the
shadow copy's region below, and the M7 straps of the power grid. It is made by
`make picture`.

**The design is not signed off.** It is synthesized, scanned, placed on its
floorplan, and taken through the clock tree and global routing; detailed
routing, GDS and the whole sign-off run are not done yet, and global routing
still overflows in the sram column.

## Targets and results

| Target | Specification | Result | Run | Commit |
| --- | --- | --- | --- | --- |
| Setup at SS, func, after placement | WNS at least -50 ps at placement, 0 at sign-off | +30.1 ps, TNS 0 (placement estimate, ideal clocks) | P2 | 423b3c7 |
| Setup and hold in all modes at SS and FF | slack 0 | func at global route: setup +17.5 ps at SS, hold +6.6 ps at FF (wire estimates); test modes not timed | G1 | 30de814 |
| fclk skew, func | 80 ps | 33.9 ps at SS, 25.8 ps at FF at global route (wire estimates) | G1 | 30de814 |
| Shift group offsets at SS and FF | 400 ps to 1 ns | not measured: no stagger built yet | | |
| SLVT share of cells | at most 28% | 4.6% of placed cells | P2 | 423b3c7 |
| Hold buffers | under 8% of cell area | 1.81% at global route | G1 | 30de814 |
| Static IR drop, full load | 2.4% at the workload's power (3% at 1.25 times) | not measured by sign-off; own estimate 2.05% VDD, 2.25% VSS at FW_REGIONS 8 | P1 | 039ef86 |
| Static IR drop, shift workload | same limit | not measured | | |
| Read beats per cycle | 2.0 | 2.00 | B3 workload | 2f22433 |
| Write beats per cycle | 2.0 | 2.00 | B3 workload | 2f22433 |
| Request latency | at most 4 cycles | 4 | B3 latency | 2f22433 |
| Read data latency | at most 6 cycles | 4 | B3 latency | 2f22433 |
| Fault latency | at most 4 cycles | 3 | B3 latency | 2f22433 |
| Mutants caught | 85% of 30 over all modules, 70% of 20 in control logic | 28 of 30, 18 of 20 | B5 | 6cea660 |
| Placed cells | about 50,000 (estimate) | 116,443 | P2 | 423b3c7 |
| Full-scan chains | 16, balanced within 5% | 16 of 1,595 registers | P2 | 423b3c7 |
| Utilization at placement | 53% | 53.47% at the start of placement | P2 | 423b3c7 |
| Equivalence, placed netlist to RTL | proved | proved in 41 s | P2 | 423b3c7 |

Each run is listed in [runs/index.rst](runs/index.rst) with its record. Open
items stand in `tb/pending` and `signoff/pending`.

## Using the repository

You need the installed `signoff` command (the project's sign-off, required),
the four flow tools named in [tools/README.rst](tools/README.rst), OpenROAD,
Verilator and rumur (for `make model` only).

| Command | What it does |
| --- | --- |
| `bash .ci/run` | The test command: sign-off of the RTL and testbench with mutants, the flow through placement, equivalence, the early sign-off and the project's own checks |
| `make ci` | Synthesis, floorplan, scan swap, power grid, placement with scan stitching, equivalence of the placed netlist, floorplan, scan-enable and lockstep reset checks |
| `make bench` | Every testbench run in the simulator |
| `make model` | The Murphi protocol models (outside CI, about 15 minutes) |
| `make picture` | Pictures of the placed layout |

`build/` holds every result and is never committed. Make it a link to a folder
of your own under `/var/cache` if you want results to outlive the checkout.

## Documents

* [doc/plan.rst](doc/plan.rst): the implementation plan, floorplan, clocking and budgets
* [doc/interface.rst](doc/interface.rst): ports, registers and behaviour
* [doc/integration.rst](doc/integration.rst): notes for chip integration
* [doc/design_review.rst](doc/design_review.rst): the review findings and what covers them
* [doc/protocol_model.rst](doc/protocol_model.rst): the protocol models
* [tb/README.rst](tb/README.rst): the testbench and its runs
