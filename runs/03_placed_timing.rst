Placed timing
=============

Run: ``make place`` at commit c578eaa, func mode, slow corner, 5% derates,
0.2 ns setup uncertainty, ideal clocks, scan flops in.

Record 02 left lane 0's multiply 0.52 ns short. Lane 0's rotation and multiply
cells sat 900 um from the flops that capture TT0's output, between the table
and the register file, so the long wire lay inside the stage with 25 levels of
logic. Each captured bit also feeds the register read-back multiplexer, which
no placement of the lane can bring near.

Two changes followed:

* Each lane's table address, capture and multiply stages go into a region
  170 um deep under its own table. The distance to the register file then lies
  in the transport stage, which has no logic.
* ``repair_timing -setup`` with a 0.3 ns margin after the first legalization,
  then detailed placement again.

Trials on the same netlist, after detailed placement:

.. list-table::
   :header-rows: 1

   * - Variant
     - WNS (ns)
     - TNS (ns)
     - Area (um²)
   * - as in record 02
     - -0.52
     - -5.10
     - 1,463,815
   * - lane regions only
     - -0.41
     - -2.13
     - 1,468,836
   * - setup repair only
     - +0.66
     - 0
     - 1,452,283
   * - regions and repair
     - +0.56
     - 0
     - 1,470,913

Repair alone reaches as much slack at placement. We kept the regions as well,
because they follow the floorplan and keep the long wire out of the multiply
stage, which matters once the wires are real. On the frozen netlist (46,729
logic cells) the placed design closes at +0.62 ns, TNS 0, with hold at
-0.66 ns at the SRAM inputs before the tree.
