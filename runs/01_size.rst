Trial synthesis and the choice of BINS
======================================

Run: ``make synth`` at commit 5f7d813 (RTL at full size), once with
``PARAMETERS=BINS=28`` and once with ``BINS=24``, slow corner Liberty, flat,
registers kept.

.. list-table::
   :header-rows: 1

   * - BINS
     - Logic cells
     - Registers
     - Clock gates
     - Buffers
   * - 28
     - 51,240
     - 8,486
     - 34
     - 2,402
   * - 24
     - 46,458
     - 7,954
     - 30
     - 2,653

Logic cells leave buffers and ties aside. The sheet estimates about 31,000
cells, and 24 is the value in the accepted range that comes nearest, so
``BINS`` is 24 from this run on.

The estimate is far below either count. A breakdown of the 28-bin netlist by
module (synthesis of each module alone) shows where it went: the register file
takes about 15,000 cells, the four lanes about 9,000, and the register map,
result FIFO and hop monitor about 19,000 together. The estimate counted the
register file and lanes but not the storage of the register map (schedule,
three frequency tables, thresholds), the 17-entry FIFO or the 32-bit hop sums.
The locked ceiling of 62,000 cells and the size check's 1.5 times that are
met with margin.

At 24 bins the testbench's workload run gives ``vector_cycles`` 109 (126 at 28
bins).
