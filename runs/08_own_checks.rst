The project's own checks of the final netlist
=============================================

Runs: ``make netlist scan-sim four-state power-ratio`` on the routed database of
commit c578eaa (the same layout as record 07), then each on a broken copy of
its input, kept in the build folder.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Seen to fail on
   * - Scan shift, 25 MHz on both clocks, five patterns a chain
     - pass: chains of 1,124, 1,124, 1,125, 1,124, 1,125, 1,124 and 1,125 flops
       on ``clk`` and 89 on ``pclk``, traced in the netlist and measured in
       simulation, 7,960 flops in all
     - scan inputs of two flops swapped between chains 0 and 4 (trace stops),
       two flops 40 apart swapped in chain 0 (count differs), one scan enable
       of chain 3 tied low (1,578 mismatches)
   * - Four-state reset
     - pass: no control output unknown after both resets, 800 cycles and eight
       register reads, which returned their reset values
     - the reset pin of the ``res_tvalid`` flop tied off, so it stays unknown
       behind the closed gate
   * - Idle against full load, typical corner, extracted parasitics
     - 0.651 mW against 50.80 mW, 1.28% (limit 15%), every pin annotated
     - a limit of 0.1%
   * - Floorplan and scan targets (``make check``)
     - pass: utilization 48.0%, macro places, orientations and channels,
       keep-outs, pin sides, routing layers, eight chains of one domain each
     - a copy of the placed database with TT2 turned MX and ``scan_out[3]``
       moved to a ``pclk`` flop (macro, keep-out and chain checks fail)

The full-load window is 64 vectors in mid-processing of the workload case; the
idle window is 4,608 cycles with both clocks running and no traffic, after the
tables are loaded. Of the 0.651 mW in idle, 0.52 mW is the clock tree above
the root gate, which the power tool prices at the constraint's clock rate. The
SRAMs (6.98 mW at full load) are not counted, as the sheet asks for
standard-cell power. The sign-off's own power check, from the bench's workload
run over its whole length, gives 45.1 mW for everything; the two windows
differ, so the figures are not the same.

The activity comes from simulations without cell delays, so glitch power is
left out. The flow checks (an unconstrained endpoint, a constraint that matches
nothing, an illegal macro and an unconnected supply) were each seen to stop the
flow on a broken copy when the flow was first written.
