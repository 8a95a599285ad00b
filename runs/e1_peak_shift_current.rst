E1: peak shift current, staggered and aligned
=============================================

The four shift groups take sclk about 820 ps apart at SS and 490 ps apart at
FF, so that their registers, clock trees and the logic behind them do not all
switch in the same instant of a shift cycle. E1 estimates what that buys: the
supply current of one sclk rising edge in 50 ps bins, on the layout of run F9
(commit eb06258; its DEF and SPEF have F9's SHA-256 sums), once with the groups
as built and once with every group moved to the mean arrival of all registers.
It ran on commit 68158d8, with the script, the binning and the make file of
``make shift-current`` added, on a copy of the build folder, as

.. code-block:: text

   make -f Makefile -f flow/shift_current.mk shift-current BUILD=<copy of build> THREADS=4

which took 72 s: 33 s for the SS session, 29 s for the FF session and 10 s for
the binning. Once the make file is included, ``make shift-current`` does the
same on ``build/``.

**Every figure here is an estimate.** It counts only the charge of the nets'
capacitance. The last section lists what that misses.

How it is computed
------------------

One router session per corner loads the capture hold stage's database, the
extracted SPEF and the shift constraints, with the Liberty of that corner and
the macros' typical views. The derates are removed, because they bound
variation for sign-off and would only widen each arrival. The supply is the
Liberty's nominal voltage: 0.63 V at SS and 0.77 V at FF.

The clock network is traced from the sclk port through the delay line and the
clock multiplexers to the group roots (shared by all groups), and from each
group's roots through its tree to the register clock pins. Every clock net
switches once at the rising edge, rising or falling as the sclk rising edge's
arrival at its driver shows, and moves the net's pin and wire capacitance from
the SPEF. The clock gates in front of the macros are the tree's end: they stay
closed while ``scan_en`` is 1, so the macro clock pins do not switch. The sclk
port's own net is charged by the tester and is left out.

Each scan flip-flop's output toggles 0.5 times a cycle, as half the chain bits
change. The functional inputs are held and the scan inputs toggle 0.5 times a
cycle, which the power engine propagates through the logic to every cell
output (its transition density). The input ports' timing arcs are cut, because
the tester changes them at its own strobe, so only the registers launch. Each
group's cone is then timed with the other groups' roots held low by case
analysis: a cell output that the group reaches gets that group's earliest and
latest arrival for each direction. A cell that several groups reach gets its
toggles shared equally between them. Half of a data net's toggles rise and
half fall.

Each transition moves C times V, from VDD when the net rises and into VSS when
it falls. Its charge is spread evenly from the earliest arrival less half its
ramp to the latest arrival plus half its ramp, where the ramp is 1.25 times the
pin's 10 to 90% slew. The charge in each 50 ps bin over the bin width is the
bin's current. For the aligned case each group's transitions are moved by the
mean register clock arrival of all groups less that group's own. The shared
path stays where it is in both cases.

As a check on the capacitance and activity read, the data nets' switching power
from the same figures is 4.56 mW at SS and 7.38 mW at FF, where the power
engine's ``report_power`` of the same session gives 4.58 and 7.41 mW.

Results
-------

.. list-table:: Peak current of one sclk rising edge, 50 ps bins (E1)
   :header-rows: 1

   * - Corner
     - Rail
     - Staggered (bin)
     - Aligned (bin)
     - Staggered over aligned
     - Charge per edge
   * - SS, 0.63 V
     - VDD
     - 59.6 mA (400 ps)
     - 184.5 mA (1,650 ps)
     - 0.323
     - 83.7 pC
   * - SS, 0.63 V
     - VSS
     - 64.2 mA (400 ps)
     - 193.1 mA (1,650 ps)
     - 0.333
     - 72.4 pC
   * - FF, 0.77 V
     - VDD
     - 156.8 mA (200 ps)
     - 494.7 mA (950 ps)
     - 0.317
     - 111.3 pC
   * - FF, 0.77 V
     - VSS
     - 161.3 mA (200 ps)
     - 500.0 mA (950 ps)
     - 0.323
     - 95.9 pC

The stagger cuts the peak to about a third at both corners. The staggered
profile has one hump per group, and group 0 sets the peak. At SS the humps
reach 59.6, 48.8, 48.9 and 37.3 mA on VDD (bins at 400, 1,250, 2,100 and
2,850 ps), and the edge's current lasts from 150 to 3,550 ps. Aligned, all of
it falls between 1,300 and 2,450 ps. At FF the humps reach 156.8, 125.5, 123.8
and 98.9 mA. VDD carries more charge than VSS because every tree buffer and
delay cell rises with sclk. The data nets set the peaks on both rails.

.. list-table:: Charge from VDD per edge by group at SS (E1)
   :header-rows: 1

   * - Group
     - Registers
     - Mean sclk arrival
     - Clock
     - Register outputs
     - Logic
   * - 0
     - 6,382
     - 293.6 ps
     - 2.84 pC
     - 3.97 pC
     - 13.22 pC
   * - 1
     - 6,380
     - 1,116.0 ps
     - 2.83 pC
     - 3.36 pC
     - 17.80 pC
   * - 2
     - 6,382
     - 1,959.9 ps
     - 2.83 pC
     - 3.12 pC
     - 19.01 pC
   * - 3
     - 6,380
     - 2,768.0 ps
     - 2.78 pC
     - 2.82 pC
     - 9.11 pC

The groups' trees total 662 nets and 17.9 pF, the register outputs 84.3 pF, and
the shared path 54 nets and 51 fF at SS. The mean arrivals differ from those of
``make shift-offsets`` (294.2 ps for group 0 at SS, for example) by the derates
that E1 removes.

The logic carries two thirds of the charge, and its toggles rest on the power
engine's propagated density, so the same figures were binned without it, and
with other bin widths, from E1's records:

.. list-table:: Sensitivity (from E1's records)
   :header-rows: 1

   * - Case
     - SS VDD, VSS ratio
     - FF VDD, VSS ratio
   * - As above, 50 ps bins
     - 0.323, 0.333
     - 0.317, 0.323
   * - 25 ps bins
     - 0.329, 0.336
     - 0.325, 0.332
   * - 100 ps bins
     - 0.317, 0.344
     - 0.283, 0.328
   * - Clock and register outputs only
     - 0.289, 0.419 (31.2 against 107.8 mA on VDD)
     - 0.278, 0.442 (79.7 against 286.6 mA on VDD)

What the estimate leaves out
----------------------------

* The cells' internal current, short-circuit current included. The power engine
  gives 5.09 mW of cell internal power at SS and 8.04 mW at FF in the same
  sessions, about as much as the nets' switching power, and much of it falls on
  the same clock edges, so the absolute peaks may be low by up to about a
  factor of two. The ratio should move less, because that charge follows the
  same arrivals.
* The macros. Their clocks stop in shift, and their models are typical-only
  abstracts, so nothing of their current is counted.
* Glitches beyond the density model, and the real spread of a cell's
  transitions inside its arrival window, which the even spread stands in for.
* The 10,947 cell outputs that no group reaches: constants in shift such as the
  ``scan_en`` tree, and the 455 nets that only the scan inputs drive (1.31 pF
  at SS).
* The package and grid: the figures are the current drawn by the cells, before
  any decoupling or the grid's own charge smooths it.

On the final layout
-------------------

``make shift-current`` ran again on ``build/`` at commit 1d5b6ad, on the layout
with the exact north pin order, the lifted macro clock gates and the capture
hold repair kept off the port paths, in about 70 s. The figures moved by under
1.5%.

.. code-block:: text

   corner rail  staggered mA  at ps  aligned mA  at ps  ratio  charge pC
   slow   VDD           59.1    400       186.0   1650  0.318      84.03
   slow   VSS           63.8    400       196.5   1650  0.325      72.76
   fast   VDD          155.5    200       488.7    950  0.318     111.72
   fast   VSS          160.1    200       494.9    950  0.324      96.33

Run it with the thread count that built the layout (the default). Another count
changes the stages' stamps, and make then places and routes the design again
before the estimate.

Failing cases
-------------

``make shift-current-case`` shows both parts failing, on E1's SS records. The
session fails with group 2's fclk root held low
(``FAILED: group 2: 6382 of 6382 register clock pins have no sclk arrival``).
The binning fails on the records without group 2
(``FAIL: ... group 2 is empty: 0 clock nets, 0 register outputs``) and on the
records with one register's late rise arrival blanked
(``FAIL: ...:727: missing rise arrival (late) of u_fclk_reset.first_stage$_DFF_PN0_/QN``).
The session also fails when a register hangs below no root, a register output
or clock net has no sclk arrival, a register of another group still launches
with its root held, or any output has an arrival with every root held.
