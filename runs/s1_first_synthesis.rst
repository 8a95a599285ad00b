S1 and S2: first synthesis and the choice of FW_REGIONS
========================================================

The first synthesis of the full RTL (S1, commit 715846b, ``FW_REGIONS`` 8) gave
112,507 cells, 27,504 flip-flops and 21,298 um2, against a planned 57,000 cells at
synthesis and about 50,000 placed. A trial at four regions (S2) gave 101,403
cells and 25,522 flip-flops, so each region costs about 3,100 cells over both
copies and all four initiators. Four is the smallest value that the
specification allows and the nearest to the planned size, so the RTL was set to
four in commit 423b3c7.

.. list-table:: Synthesis at the slow corner
   :header-rows: 1

   * - Run
     - ``FW_REGIONS``
     - Cells
     - Flip-flops
     - Inverters
     - Area (um2)
     - SLVT share
   * - S1
     - 8
     - 112,507
     - 27,504
     - 22,859
     - 21,298
     - 4.6%
   * - S2
     - 4
     - 101,403
     - 25,522
     - 20,772
     - 19,672
     - 4.6%

Where the excess comes from
---------------------------

The firewalls are about the size the plan gave them. The rest of each copy is
larger than the plan's estimate:

* About 13,500 inverters sit directly behind flip-flop outputs. The only ASAP7
  flip-flops that have a scan twin (DFFHQN and SDFH) give an inverted output,
  and synthesis keeps every register in its own polarity because the RTL
  equivalence check pairs registers by name and value.
* Every register has a synchronous reset. Data registers that feed compared
  outputs must be reset, or the two copies differ after power-up and the
  checkers report a false mismatch.
* The registers of both copies count 5,600 in the read trackers, 4,722 in the
  configuration registers (the region registers and their read-back
  multiplexer), 3,004 in the W paths (the eight-beat FIFOs) and about 6,600
  cells of skid buffers in each copy. The top adds 2,945 lag-stage registers
  and 1,393 registers of the injection mask.

The lock's ceiling of 100,000 cells is the specification's limit on the planned
size, and sign-off allows 1.5 times that at synthesis. The excess is recorded as
an open item against the planned size.

What was not tried
------------------

Removing the reset from storage that never reaches a compared output, merging
the skid buffers into the first pipeline register, and decoding the injection
mask without registers would each save cells. None was made in this pass.
