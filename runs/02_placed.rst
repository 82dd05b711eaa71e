First placements at 24 bins
===========================

Runs: ``make place`` at 24 bins, func mode, slow corner, 5% derates, 0.2 ns
setup uncertainty, ideal clocks, scan flops swapped and stitched, before any
timing repair.

.. list-table::
   :header-rows: 1

   * - Run
     - Core (um)
     - Utilization
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
   * - A, planned outline
     - 1,940 × 1,210
     - 62.6%
     - -0.26
     - -1.02
     - -0.65
   * - B, outline from measured area
     - 2,211 × 1,382
     - 48%
     - -0.52
     - -5.10
     - -0.64

Run A used the plan's standard-cell estimate of 600,000 um² and came out at
62.6% utilization, against the sheet's starting 48%. The placed standard-cell
area with scan flops is 939,841 um², so run B sizes the core from that figure.

In run B every failing path is lane 0's multiply. The flop that captures TT0's
output at its pins drives 207 fF at 1.29 ns slew, so its clock-to-output alone
is 1.14 ns, into multiplier logic that the placer put far from the table::

    u_lane0.captured[16]/Q (sg13g2_sdfrbpq_1)   1.138  1.138 ^
    rebuffer3023/X (sg13g2_buf_1)               0.860  1.998 ^
    ...
    u_lane0.product_q[17]/D                            6.914 ^   slack -0.52

The placement is not driven by timing and the flow does no setup repair before
the clock tree, so the next run adds both and keeps each lane's stages near its
table. Hold misses are at the SRAM inputs, as the plan budgets, and are left to
hold repair after the tree.
