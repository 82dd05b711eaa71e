Trial of group clock gates after freeze
=======================================

Run: a scratch clone of commit e0363e1 with a change that gives every register
group with a common load enable (register map words, result FIFO entries, hop
sums, lane pipeline stages and smaller groups) a clock gate of its own in place
of its hold multiplexer, answering the ``clock_gating`` row of
signoff/pending. The change was not committed; the frozen RTL stays at
51e6230.

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen RTL
     - With group gates
   * - Logic cells (buffers and ties aside)
     - 46,729
     - 38,356
   * - Registers, clock gates
     - 7,960, 30
     - 7,960, 180
   * - Bench runs, ``vector_cycles``
     - 12 pass, 109
     - 12 pass, 109
   * - Mutants caught, all and control
     - 27 of 30, 15 of 20
     - 27 of 30, 15 of 20
   * - Coverage, lines and branches
     - 97.9%, 96.2%
     - 98.0%, 96.2%
   * - Placed setup WNS, hold (ideal clocks)
     - +0.62 ns, -0.66 ns
     - +0.43 ns, -0.70 ns
   * - Placed utilization on the fixed outline
     - 48.0%
     - 45.9%

With the gates, 6,680 of the 7,871 ``clk`` flops sit behind a group gate
(1,941 before). The 12 bench runs were also run on the old and new RTL side by
side, comparing every output at every clock edge: no mismatch in about 1.6
million comparisons. With the flow unchanged the new netlist placed at
-0.52 ns, because setup repair undid its own work after buffer removal; the
+0.43 ns above needed ``repair_timing -skip_buffer_removal`` in the placement
script, a change that would come with the RTL.

The floorplan check then fails::

    utilization 0.459 (cells 878772 um2, macros 526984 um2, core 3059372 um2)
    FAIL outline and utilization
         utilization 0.459 is not 0.48 within 0.02

The hold multiplexers that the gates replace were about 64,000 um² of cells,
so the fixed outline is now 2.1 points emptier than the sheet's starting 48%.
Either the outline is sized again, which the sheet allows only at freeze, or
the floorplan target is read as the utilization at freeze. That needs a
decision before the change lands, and a whole sign-off after it. Until then the
row stays in signoff/pending.
