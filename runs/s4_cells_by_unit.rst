S4: cells by unit at the current RTL
====================================

S4 repeats S3 on the current RTL (checkout at 0816932, RTL of 7670dc0), the
RTL that run F16 lays out. It is a synthesis with the same script, inputs and
settings as ``make synth``, but with every module kept and logic optimized
across their borders, so that the cells can be counted by module. That one
setting was added to a scratch copy of the synthesis script, the run used 6
threads and went to a scratch folder, and ``make`` does not rebuild it. It
counts 104,928 standard cells, 1.9% more than the flat synthesis that the
layout takes (102,926, F16), and the same 25,565 registers. Like S3, it
stopped after its reports at the flow's check for asynchronous flops, because
the kept hierarchy writes the synchronizers' names with another separator, so
no netlist was written. The counts come from its cell usage report, with each
module counted once for every instance of it.

.. list-table:: Cells by unit, both copies where duplicated
   :header-rows: 1

   * - Unit
     - Cells (S3)
     - Cells (S4)
     - Registers (S3)
     - Registers (S4)
   * - Skid buffers
     - 11,010
     - 11,002
     - 4,296
     - 4,296
   * - Firewalls
     - 8,014
     - 8,062
     - 1,264
     - 1,264
   * - Read and write trackers, response order writers
     - 23,066
     - 23,406
     - 7,184
     - 7,184
   * - Regulators, arbiters, target reads and writes, watchdogs
     - 10,226
     - 10,134
     - 2,100
     - 2,112
   * - Write paths with their W FIFOs
     - 10,618
     - 10,700
     - 3,004
     - 3,032
   * - Logic between the units of each copy
     - 14,636
     - 14,984
     - 4
     - 4
   * - Configuration registers and read-back
     - 9,252
     - 9,314
     - 2,802
     - 2,802
   * - Top: lag stages, injection mask, checkers, codecs, ring nodes,
       synchronizers, buffer wrappers
     - 17,286
     - 17,326
     - 4,870
     - 4,871
   * - Total
     - 104,108
     - 104,928
     - 25,524
     - 25,565

The logic between the units holds 9,220 inverters in S4 (8,984 in S3). The
41 new registers are in the write paths (28), the regulators and target units
(12) and the top (1).

The figures below are counted on the flat synthesized netlists
(``build/synth/teslin_xbar.v``) of F9 and F16.

.. list-table:: Counts on the synthesized netlist
   :header-rows: 1

   * - Figure
     - F9
     - F16
   * - Inverters with the input driven directly by a flip-flop output, of all
       inverters
     - 13,176 of 21,375
     - 13,640 of 21,766
   * - Registers with a synchronous reset
     - 22,124
     - 22,096
   * - with an enable
     - 19,341
     - 19,303
   * - without an enable
     - 2,775
     - 2,785
   * - resetting to 1
     - 8
     - 8
   * - Registers without a reset
     - 3,396
     - 3,465
   * - of them in the lag stages (shadow inputs, main copy's compared outputs)
     - 2,945
     - 2,945
   * - Injection mask registers
     - 1,393
     - 1,393
   * - Reset registers without an enable whose D is driven by an AND3
     - 1,577
     - 1,520
   * - the same, by an AND2
     - 260
     - 247

On F16's final netlist (``build/final/teslin_xbar.v``) there are 124,656
standard cells without fill, decap and tap cells, so 21,730 cells were added
between synthesis and the final layout (21,063 in F9). Of them, 5,933 are hold
buffers by their instance names, which the project's hold-share check confirms
on F16's final DEF (2.59% of the cell area), and 384 are the scan input delay
cells.

To check the counting, the synthesis of 25f5662 was run again in a scratch
folder, flat and with the same kept hierarchy. It gave 101,911 and 104,108
standard cells, and the same counting gave every figure of S3's table and of
the F9 column above.

S4 was not laid out, and neither it nor its netlist went through equivalence
or sign-off. Its synthesis self-check simulated 2 of its 1,949 words rather
than proving them, which does not matter for a count but would for a netlist.
The ring's own lag registers on rclk (105 in F16) are not in the lag-stage
figure, as they were not in F9's.
