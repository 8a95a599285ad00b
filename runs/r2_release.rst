R1 and R2: the release runs on the layout with the exact pin order
==================================================================

R1 and R2 are ``signoff run signoff/teslin_xbar.toml --release --out
build/signoff_release`` on the layout that ``make final`` builds at 10 threads:
R1 with ``-j 7`` on commit 1d5b6ad (the layout of run F10), R2 with ``-j 12`` on
commit 0faf02e (run F11). A release run applies the release bars, plants the
three ``[[fault]]`` entries with ``release = true``, and fails on any open item.
It compares the recorded figures with ``runs/signoff.csv`` (written by F9)
within 2%, since it does not record.

R1
--

R1 was stopped at its 50th minute, after its electrical check had failed.
Up to then it passed lock, size, placement, design, structure, grid, crossings,
equiv, lvs, parasitics, corners, slack (66 of 66) and rtl:

.. code-block:: text

   FAIL  electrical   16 of 19 items passed, 1612 s
           fail slew/func/SS: 1 pins over; worst u_main.g_target[1].u_write_path.out_beat[3]$_SDFFE_PP0P_/SI 0.3375 ns (at most 0.32)
           fail slew/shift/SS: 1 pins over; worst ... 0.3375 ns (at most 0.32)
           fail slew/capture/SS: 1 pins over; worst ... 0.3375 ns (at most 0.32)

The pin is the scan input of chain 11's first register, driven by the
``scan_in[11]`` port buffer (BUFx2) from the south edge. With the exact pin
order the placement moved that register, and the wire grew. The capture hold
stage's own extraction read the slew under 320 ps, so its repair left it.
Commit 0faf02e sets a limit of 280 ps in that stage's session, and its repair
then resized 16 cells and inserted 22 buffers over two rounds. Timed one corner
at a time on the written parasitics, the worst slew became 275.6 ps at SS in
every mode, with func setup and every hold figure unchanged.

R2
--

R2 ran on the layout of F11 and took 1 h 59 min, its three constraint audits
from about the 23rd minute to the 103rd. Its verdict is SIGNOFF FAIL: 27 checks
pass, and sdc, faults and record fail.

.. code-block:: text

   signoff 1.6d: teslin_xbar (block, asap7)
   PASS  lock, size, placement, design, structure, grid, crossings, equiv, lvs, parasitics
   PASS  electrical   19 of 19 items passed, 1101 s
   PASS  slack        66 of 66 items passed, 1112 s
   PASS  corners, bench (17 of 17), rtl, macros, coverage, gatesim (24 of 24)
   PASS  drc          3 of 3 items passed, 1818 s
           note: the deck ran on 92 of the die's 459 windows; --seed draws others
           note: 97981 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  routing, mutants (3 survivors, as in V1), power (86.35 mW), ir
   PASS  exceptions   3 of 3 items passed, 6165 s
   PASS  clocks       15 of 15 items passed, 6166 s
           note: 1692 listed registers are not held to the mean arrival
   PASS  constrained  26 of 26 items passed, 6166 s
   FAIL  sdc          29 of 31 items passed, 6168 s
           fail input_delay/shift: fclk_rst_n: [1.955, 3.955] ns against the pin edge at SS (min at most 0, max at least 2);
                rclk_rst_n: [0.3567, 2.357] ns ...; scan_in[0]: [0.2868, 2.287] ns ...; scan_in[10]: [1.952, 3.952] ns ...; and 13 more
           fail output_delay/shift: bridge_arready, bridge_rvalid, dma_rvalid and 2 more: [-1.955, 0.04524] ns against the pin edge at SS ...;
                bridge_awready, bridge_bvalid, ddr_awaddr[4] and 5 more: [-1.119, 0.881] ns ...; and 325 more
   PASS  goals        6 of 6 items passed (die_area_um2 43047, at most 43300)
   ERROR faults       2 of 3 items passed, 957 s
           error synchronizer_one_stage: the fault's build failed, which is no catch ...
           pass shift_groups_one_tap: the command exited with 2 and printed 'shift group offsets are outside'
           pass lockstep_bit_masked: caught by bench:run/test=lockstep: BENCH FAIL: lockstep with 3 failed checks ...
   FAIL  record       20 of 21 items passed, 0 s
           fail excepted_endpoints: 25886, recorded as 25862 (within 0.02)
   SIGNOFF FAIL teslin_xbar (not signed off): 27 passed; failed: sdc, faults, record

.. list-table:: Worst slack in ps (R2)
   :header-rows: 1

   * - Mode
     - Setup SS / TT / FF
     - Hold SS / TT / FF
   * - func
     - +7.0 / +140.9 / +201.5
     - +25.6 / +17.3 / +9.3
   * - shift
     - +6,520.6 / +6,992.2 / +7,242.6
     - +25.6 / +17.4 / +9.3
   * - capture
     - +6,913.9 / +7,264.9 / +7,458.5
     - +22.4 / +15.2 / +9.3

The three failures have three causes:

* sdc: the locked limit reads the shift port window against the ``sclk`` edge
  at the block's pin, where the constraints time each port against its own
  register's clock pin. Probe T2 shows what pin timing takes and what it still
  breaks (run record T2). Both items stand in ``signoff/pending``.
* faults: the planted one-stage synchronizer gives a netlist of another size,
  whose die (262.656 um wide) the floorplan refused against the pin order's
  262.224 um. The floorplan now places the order on another die where
  ``PIN_ORDER_OTHER_DIE=1`` is set, and the fault's build sets it; in a scratch
  clone with the patch that build then passed, and crossings failed on
  ``synchroniser/u_ring_main.cfg_req`` as the fault needs. A release run has
  not judged it yet.
* record: the exceptions now cover 24 more endpoints than F9 recorded (25,886
  against 25,862), a figure that must match exactly. The next whole run records
  the figures of this layout with ``--record``.

Every other figure lies within the record's bounds of F9's. The project's own
checks passed all twelve on this layout (run F11).

Func setup margin
-----------------

The worst func path at SS is the same as in F8 and F9: ``bridge_wvalid`` into
the W skid buffer's ``skid_data[0]``, met by 7.0 ps in R2 (F9: 9.4 ps). From the
report:

.. code-block:: text

   0.4319 ^ u_main.u_config_regs.region_limit[217]$_SDFFE_PP0P_/CLK   (reference at the mean arrival)
   0.9319 v input external delay                                      (the 500 ps port budget)
   0.9653 v hold28128/Y (BUFx2_ASAP7_75t_R)
   0.9943 v hold28129/Y (BUFx2_ASAP7_75t_R)
   1.0250 v input14262/Y (BUFx3_ASAP7_75t_SL)
   1.0687 v _119850_/Y (AND2x2_ASAP7_75t_SL) ... 1.1573 ^ rebuffer13552/Y (BUFx3_ASAP7_75t_SL, fanout 24)
   1.2117 ^ _177401_/Y (AO32x1_ASAP7_75t_R)
   1.2487 ^ hold28555/Y, 1.2744 ^ hold29771/Y, 1.2989 ^ hold29772/Y
   1.2990 ^ u_main.g_initiator[3].u_w_skid.skid_data[0]$_SDFFE_PP0P_/D
   1.3637 ^ ... skid_data[0]/CLK, less 30 ps uncertainty and 27.7 ps setup: required 1.3059
   0.0070   slack (MET)

Three things set the margin. The port budget gives the path 500 ps after the
mean clock arrival. The capture register sits on a group 2 leaf that the early
derate reads at 363.7 ps, 68 ps before the reference's late arrival. And five
hold buffers, 147 ps together, stand on the path: two on the input's stem,
ahead of its four-way fan-out, which the functional hold repair shares among
the branches (the lag stage's register ``shadow_inputs[966]``, which samples the
same input over a short path, has three more of its own), and three at the D
pin, which guard the skid register's other inputs. Moving the stem's two
buffers onto the branches that need them would give this path about 60 ps
without an RTL change, where the other branches' hold allows it. That rebuild of the input's
buffer tree was not tried in this series; no placement or sizing change of the
skid buffer was tried either, since the logic between them is 187 ps of the
path and all but one of its cells are already SLVT.

Shift port timing against the register pins
-------------------------------------------

R2's sdc check failed on the shift ports (above), so the two pending rows stay,
rewritten with R2's figures. The hold-buffer count of the shift hold stage
went from 620 in F9, which timed the scan inputs about the mean, to 493 on this
layout with each port timed at its own register. Probe T2, timing the ports at
the ``sclk`` pin edge as the limit reads them, padded 1,387.
