Closure: group clock gates, swap order, routed repair
=====================================================

Runs: flows to GDS in separate build folders from commits 834004c to d1388c6,
sign-off runs on each layout, and the make signoff of record 13 for the final
figures. The RTL changed after freeze for the reasons below.

Group clock gates
-----------------

The ``clock_gating`` row was open because 5,922 ``clk`` registers held their
values with multiplexers behind the root gate alone. The trial of record 11 was
taken in as it stood (every register group with a common load enable behind
its own gate), and the held APB request on ``pclk`` got a gate as well. The
floorplan check now holds the die and core to the fixed outline and fails only
when utilization rises above the 48% start by more than 2 points. The clock
report counts the registers behind a group gate. The row was removed.

The gating checks were read at the slow and fast corners of the release run.
The worst setup path of the whole block ends at a group gate's enable
(``u_lane0.acc_select[19]`` to ``u_acc_regfile.g_bin[19].u_bin_gate``, +0.281
ns at the slow corner). The root gate's enable, which loses the tree's
insertion delay from its cycle, has +4.20 ns of setup slack at the slow corner
and +0.83 ns of hold slack at the fast one (OpenSTA on the release netlist with
the sign-off's parasitics and the functional constraints, one corner a
session).

Swap order
----------

A worst-case schedule (eight slots, bins in descending order, a bin in two
slots) took 145 cycles a vector at 24 bins, because the swap ran in ascending
pair order and waited for pair 0 named in the last slot. The swap now takes
the pairs as they become ready, earliest first slot first, and the window
close reads closing pairs back from the banks in bin order. The review of the
change added R5 to R8 to the review table. Cycles a vector:

.. list-table::
   :header-rows: 1

   * - Schedule
     - Before, 24 bins
     - After, 24 bins
     - After, 30 bins
   * - Workload (ascending, every bin once)
     - 109
     - 107
     - 141
   * - 23 to 0, then 7 to 0 in slots 6 and 7
     - 145
     - 138
     - 141
   * - ``worst_schedule``: even bins, then odd bins, descending, highest even
       bins again
     - not run
     - 142
     - 145 (fails, listed miss)

At 27 to 30 bins two single-port banks cannot move every pair within the 32
spare cycles of a pass when the schedule names each pair early and late. The
block is built at 24 bins, where every legal schedule stays within 142.5 cycles
a vector.

Routed repair and the shift-mode reset
--------------------------------------

The first sign-off of the new RTL failed in two places::

    fail setup/func/slow_1p08V_125C: -0.038991 ns, u_engine_ctrl.command_pair[2]$_DFF_PP0_/Q to
         u_acc_regfile.spill_even[11]$_DFF_PP0_/D
    fail recovery/shift/slow_1p08V_125C: -1.4723 ns, rst_n to u_lane1.table_wdata[7]$_DFF_PP0_/RESET_B;
         633 of 8030 endpoints miss

The setup miss was a NAND3 of the smallest size driving 96 fF with a 1.3 ns
slew. The flow's own timing after routing read the nominal extraction and saw
+0.27 ns, while the sign-off scales the slow corner's wire capacitance by 1.12.
A new stage, flow/eco.tcl, extracts, scales the parasitics for each corner as
the sign-off does, repairs setup with a 50 ps margin and hold with 30 ps, places
only new and resized cells and routes their nets again. On that layout it
resized six cells and added 171 hold buffers in two minutes, and the sign-off
then passed every slack item.

The recovery miss came from the lane regions of global placement, which took
the fan-in of every input of the product registers, reset pins included. The
reset synchronizer's bypass multiplexer was therefore placed in lane 3's region,
1.9 mm from the ``rst_n`` pin, and in scan mode the reset needed 8.1 ns against
the 6.944 ns bound. A looser shift-mode bound was tried and refused by the
sign-off's limit on ``set_max_delay`` (at most 6.944 ns). The regions now trace
only the data inputs, and the synchronizer and its bypass are placed beside the
root gate at the pin. The timing sign-off on that layout passed with +0.31 ns
setup and +0.08 ns hold.

Equivalence left to random cycles
---------------------------------

The sign-off's RTL comparison left 148 compare points to random cycles. Its
SAT sweep needed about 140 s and was stopped by the default time-out, so its
log was empty. With ``patience = 3`` it finishes and proves 22 more points. The
126 that stay open are bits 6 and up of the twelve 10 × 10 products and bits 7
to 9 of the phase products in the lanes: synthesis builds them in radix-4
digits and the comparison's reference as arrays of AND gates and adders, and
the SAT engine reports them undecided. Synthesis options (provable, area goal,
high effort, kept hierarchy) did not change the form. The project's own
equivalence check proves the stitched netlist equal to the RTL with synthesis'
stage hints, in CI.

Before and after
----------------

Before: the frozen RTL at commit 28791f3 (records 07 to 09). After: commit
1dec64b and the release run of record 13, whose figures are the same.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Logic cells (buffers and ties aside)
     - 46,729
     - 38,705
   * - Clock gates
     - 30
     - 182
   * - ``clk`` registers behind a group gate
     - 1,941 of 7,871
     - 6,709 of 7,941
   * - Sign-off power at the workload, typical corner, clock tree
     - 45.1 mW, 13.6 mW
     - 18.9 mW, 7.3 mW
   * - Standard cells at full load, own check (clock tree)
     - 50.80 mW (not split)
     - 29.78 mW (11.46 mW)
   * - Idle against full load, own check
     - 0.651 mW, 1.28%
     - 0.468 mW, 1.57%
   * - Setup slack, func, slow / typical / fast
     - +0.518 / +1.906 / +2.529 ns
     - +0.281 / +1.833 / +2.434 ns
   * - Hold slack, func, fast / typical / slow
     - +0.021 / +0.093 / +0.239 ns
     - +0.076 / +0.152 / +0.264 ns
   * - Setup and hold slack, shift, slow / fast
     - +1.269 / +0.073 ns
     - +2.162 / +0.076 ns
   * - Placed utilization on the fixed outline
     - 48.0%
     - 45.9%
   * - ``vector_cycles``, workload and worst schedule
     - 109, 145
     - 107, 142
   * - Static IR drop
     - 0.079%
     - 0.039%
   * - Mutants caught, all and control
     - 27 of 30, 15 of 20
     - 29 of 30, 19 of 20

The idle share rose although idle power fell, because full load fell further:
the group gates stop most registers between their loads. The idle figure is
almost all the clock tree above the root gate (0.38 mW).

The routed picture doc/routed.png is renewed from the run of record 13.
