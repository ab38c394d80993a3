First synthesis and the lane count
==================================

The plan sizes the slice at about 35,000 cells with four lanes and accepts 2
to 8. The first synthesis of the full RTL (commit 8dcc713, slow corner
ss_100C_1v60, registers kept, no scan yet) was run at both lane counts that
fit a 256-word bank.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - cells
     - registers
     - cell area (um2)
     - worst slack (ns, ideal clocks)
   * - 4
     - 25,500
     - 8,772
     - 302,543
     - -1.886
   * - 2
     - 18,997
     - 7,580
     - 238,603
     - -1.373

From the synthesis report at four lanes::

    cells 25500
    registers 8772
    worst slack -1.8856
    slacks are by ideal clocks and wires by fan-out alone, before any repair

Four lanes come nearer 35,000, so ``LANES`` stays at 4. Neither count is
near the plan's figure: the registers (8,772, about 4,100 of them FIFO
words, staging and register file) make up a third of the cells, and
the arithmetic maps into fewer cells than the plan assumed. The planned size
in the specification is corrected to about 26,000 synthesized cells, about
30,000 after scan, the clock tree and repair. The locked ceiling of 70,000
cells is unaffected.

The slack figures are the synthesis estimate before any repair, with wires
taken by fan-out. The placed figures are in the table of runs.
