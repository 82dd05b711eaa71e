Clock tree
==========

Run: ``make cts`` at commit c578eaa, both corners loaded, estimated wires.

The root gate stands at the mouth of the channel that brings ``clk`` in between
BANK0 and BANK1, with its enable flop 18 um away in the same row. The eight
SRAM clock pins are taken off the engine clock before the tree is built and
each is hung afterwards on the nearest leaf net with fewer than eight loads, so
the SRAMs sit on the register tree and no clock net exceeds the kit's fanout of
eight.

.. list-table::
   :header-rows: 1

   * - Clock
     - Sinks
     - Buffers
     - Latency (ns, slow)
     - Skew, all sinks (ps)
   * - ``clk``
     - 7,871 flops and 8 SRAMs
     - 2,462
     - 1.79 to 1.91
     - 120 slow, 109 fast
   * - ``pclk``
     - 89
     - 19
     - 0.59 to 0.60
     - 6

The SRAM clock pins arrive within 54 ps of the register mean (the project's
clock report, ``make clock_report``, which counts the macros that the
sign-off's figures leave out). Behind the tree the constraints are read again
against the built tree, setup needed no repair (+0.47 ns) and hold repair with
a 0.1 ns margin added 641 buffers, most of them on the SRAM inputs, which need
about 0.7 ns of hold delay at the slow corner. Hold then stood at +0.10 ns.
