Clock trees for idle and full load
==================================

Runs: release 1.0's RTL through two trial flows to GDS in separate build
folders, each followed by ``make power-ratio`` and ``make power-split``, and
``signoff run --only slack,clocks,electrical,corners,power`` on the second.
The tree changes were first compared at the clock-tree stage, where
``make power-split`` on the placed database (estimated wires, the 1.0 activity
files) gave the routed figures within 0.15 mW.

Trial A
-------

* The free-running ``clk`` loads (the root gate's enable flop, the reset
  synchronizer, the sample pins' valid and frame registers and their gate, the
  crossing's two synchronizers and ``clk_ready``) are found as the loads of the
  ``clk`` net and placed in the row above the root gate, next to the ``clk``
  pin. The sample pins' registers then lie 0.9 mm from their pins, which their
  3.5 ns input budget allows.
* The ``pclk`` registers and the APB request gate's registers go into a
  200 × 200 um region at the APB pins, above the baseline SRAM.
* The tree is built from ``buf_1`` to ``buf_16`` (``buf_4`` up before), with
  its leaves aimed at 0.15 ns at the slow corner. Leaves of one to three
  registers no longer get a ``buf_4``.

The free-running ``clk`` wire fell from 3.7 to 0.4 mm and the ``pclk`` tree's
from 3.8 to 2.3 mm, but the tree builder still padded the free-running loads
with ``buf_4`` to ``buf_16`` cells behind ``buf_1`` ones, and kept ``buf_8``
and ``buf_16`` in the ``pclk`` tree.

Trial B
-------

* Global placement lines registers up by clock (``tools/layout.tcl``), so that
  a gated net spans less of the core.
* After the tree is built, the idle trees are rebuilt in place from the two
  smallest buffers: a buffer that drives one buffer becomes ``buf_1``, one that
  drives registers ``buf_2``. The ``pclk`` tree, gated branch included, kept a
  spread of 0.69 to 0.84 ns at the slow corner. The free-running ``clk`` loads
  then come about 0.3 ns before the gated registers, and the hold repair behind
  the tree pads the few paths between them.

Trial B's first sign-off read hold at the fast corner as +0.067 ns, on the
tone table's read enable (``u_lane2.table_we`` to ``A_REN``), below release
1.0's +0.076 ns. The routed repair's hold margin was raised from 0.03 to 0.1
ns, and the same placement and tree then read +0.102 ns.

Figures
-------

Standard-cell power from the power check, typical corner, mW:

.. list-table::
   :header-rows: 1

   * - Part
     - 1.0 idle
     - 1.0 full
     - A idle
     - A full
     - B idle
     - B full
   * - Free-running ``clk`` tree
     - 0.244
     - 0.244
     - 0.116
     - 0.116
     - 0.059
     - 0.059
   * - ``pclk`` tree
     - 0.136
     - 0.136
     - 0.095
     - 0.095
     - 0.047
     - 0.047
   * - Root gate to group gates
     - 0.000
     - 7.014
     - 0.000
     - 5.710
     - 0.000
     - 4.849
   * - Below the group gates
     - 0.001
     - 3.551
     - 0.001
     - 2.790
     - 0.001
     - 2.299
   * - Clock tree in all
     - 0.386
     - 11.464
     - 0.217
     - 9.241
     - 0.111
     - 7.774
   * - Registers
     - 0.077
     - 10.112
     - 0.077
     - 10.066
     - 0.076
     - 9.920
   * - Logic
     - 0.005
     - 8.208
     - 0.005
     - 8.041
     - 0.005
     - 7.815
   * - Standard cells
     - 0.468
     - 29.784
     - 0.299
     - 27.347
     - 0.192
     - 25.509

Trial B in the sign-off: ``power_mw`` 16.354 (18.889 at 1.0, clock tree 4.93
against 7.26), setup +0.147 ns at the slow corner (+0.281), hold +0.102 ns at
the fast corner after the repair change (+0.076), clock latency 1.97 ns (1.86),
skew 0.63 ns. Slack, clocks, electrical, corners and power passed.

The tree from the root gate to the group gates was still 4.85 mW, 438
buffers over 64 mm, because 1,184 registers hang on it directly. Record 16
takes these behind group gates.
