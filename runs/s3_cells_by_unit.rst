S3: cells by unit at the frozen RTL
===================================

S3 is a synthesis of the frozen RTL (checkout at 25f5662, RTL of 5a2b890)
with the same script and settings as ``make synth``, but with every module
kept and logic optimized across their borders, so that the cells are counted
by module. That one setting was added to a scratch copy of the synthesis
script, and the run went to a scratch folder; it is not part of the flow, and
``make`` does not rebuild it. It counts
104,108 standard cells, 2.2% more than the flat synthesis that the layout takes
(101,911, F9), and the same 25,524 registers, since every register is kept
under its name. It stopped after its reports, at the flow's check for
asynchronous flops, because the kept hierarchy writes the synchronizers'
names with another separator.

.. list-table:: Cells by unit, both copies where duplicated
   :header-rows: 1

   * - Unit
     - Cells
     - Registers
   * - Skid buffers
     - 11,010
     - 4,296
   * - Firewalls
     - 8,014
     - 1,264
   * - Read and write trackers, response order writers
     - 23,066
     - 7,184
   * - Regulators, arbiters, target reads and writes, watchdogs
     - 10,226
     - 2,100
   * - Write paths with their W FIFOs
     - 10,618
     - 3,004
   * - Logic between the units of each copy (8,984 inverters)
     - 14,636
     - 4
   * - Configuration registers and read-back
     - 9,252
     - 2,802
   * - Top: lag stages, injection mask, checkers, codecs, ring nodes,
       synchronizers, buffer wrappers
     - 17,286
     - 4,870
   * - Total
     - 104,108
     - 25,524

Counted on F9's synthesized netlist (``build/synth/teslin_xbar.v``, 101,911
standard cells): 13,176 of the 21,375 inverters have their input driven
directly by a flip-flop output; 22,124 of the 25,524 registers have a
synchronous reset (19,341 with an enable, 2,775 without, 8 that reset to 1);
3,396 have none, 2,945 of them in the lag stages;
the D input of 1,577 of the 2,775 reset registers without an enable is driven
by an AND3 and 260 by an AND2.
