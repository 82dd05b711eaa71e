Swap of single bins, and release 1.2
====================================

Runs: ``make bench30`` on release 1.1's RTL, the bench, ``make bench30`` and
``make bench-bins`` on the new swap, the sign-off's function checks, a trial
``make signoff`` on the working tree, and then ``make signoff`` with
``--record`` and with ``--release`` on a clean checkout of the commit tagged
``v1.2``.

The miss
--------

Release 1.1 moved bins ``2k`` and ``2k+1`` together, one pair every second
cycle, with even bins in BANK0 and odd bins in BANK1. At 30 bins the run
``worst_schedule``, whose first slots name the even bins and whose last slots
the odd ones, took 145 cycles a vector::

    worst_schedule worst_schedule   2.57 s  BENCH FAIL FIGURE vector_cycles 145

Every pair there is done only after the last slots of a receiver's last vector
and is needed in the next receiver's first slots, so the whole swap, two cycles
a pair, falls between the two passes. The plan's bound was ``2P + 5`` cycles a
pass, 35 at 30 bins against 32 spare cycles.

Cause and fix
-------------

The pair was one cause, the banks the other. A bin swap needs one bank read
(the next receiver's fill) and one bank write (the old receiver's spill). With
the bank fixed by the bin's parity, a schedule that names only even bins leaves
every access to BANK0, one bin every second cycle, whatever the order. The bank
of bin ``b`` of receiver ``r`` is now ``b[0]`` XOR ``r[0]``, so a bin's spill
and fill fall in different banks and are issued in the same cycle, and the swap
moves one bin a cycle at any schedule. Each bin has its own tag, first slot and
last slot, the named bins go in the order of their first slot, and bins that no
slot names go only when no named bin can. The plan's Swap timeline derives the
stall for every legal schedule: 20 cycles a pass up to 26 bins, 21 at 27 and
22 at 28 to 30, with the schedules that reach it.

The change is in the engine's swap, the bank control (one request a bank, the
spill written to the bank of its receiver's parity, the read data put back in
bin order) and the register file (fill and spill by bin). Results at the ports
are the same bit for bit: the twelve sign-off runs and ``worst_derived`` pass on
the RTL at 24 bins, and every run of ``make bench30`` at 30.

.. list-table::
   :header-rows: 1

   * - ``vector_cycles``
     - 1.1, 24 bins
     - 1.2, 24 bins
     - 1.1, 30 bins
     - 1.2, 30 bins
   * - ``workload``
     - 107
     - 108
     - 141
     - 141
   * - ``worst_schedule``
     - 142
     - 140
     - 145
     - 141
   * - ``worst_derived``
     - not run
     - 140
     - not run
     - 141

``make bench-bins`` builds the RTL at every ``BINS`` from 24 to 30 and runs the
workload and both worst schedules: 140 to 141 cycles a vector with eight slots,
108 to 141 for the workload. The workload at 24 bins (six slots) lost one
cycle a vector, because a pair used to move both of its bins in one command and
a single bin now follows the other a cycle later.

Testbench
---------

The bench was open again for this release. Its new checks, each seen to fail
once on a damaged copy of the RTL or a tightened bound:

* the root gate to the edge at the end of a hop step (``hop``) and after the
  last waiting result beat (``overflow``), through the wait states of
  tone-table reads, which differ by one ``clk`` edge with the gate open or
  closed (register reads at ``pclk`` = ``clk`` / 3 cannot show it);
* the first access after ``rst_n`` alone and after ``presetn`` alone, timed to
  its earliest edge, and an early access after a mid-traffic ``rst_n`` refused
  at its second edge;
* baseline reads during closes timed against the receivers' closes
  (``apb_rules``), which catches the widened baseline read of release 1.1's
  draw;
* a source one block ahead (``long``), a sample overrun (``apb_rules``) and a
  reset in test mode (``reset_clk``), for coverage;
* the case ``swap_order`` after ``worst_schedule``, behind a ``clk`` reset,
  and the receivers of each closing block held to 32 × ``S`` to 32 × ``S`` +
  ``D`` cycles apart in the sustained runs (276 of 276 at 24 bins in the worst
  schedules, 278 of 278 at 30).

.. list-table::
   :header-rows: 1

   * - Check
     - 1.1
     - 1.2, before the new tests
     - 1.2
   * - Mutants caught, all
     - 27 of 30
     - 26 of 30
     - 29 of 30
   * - Mutants caught, control
     - 19 of 20
     - 17 of 20
     - 19 of 20
   * - Line and branch coverage
     - 98.3%, 96.7%
     - 98.3%, 96.7%
     - 99.5%, 99.1%

The new swap brought four survivors into the draw: a slot issued on another
bin's tag, a first-slot record taken from the wrong lane, one with its
condition inverted, and a bin rewritten with stale fill data. ``swap_order``
and the spacing check catch all four. Two survivors stay, a result FIFO
entry's data never reset and a lane-1 acknowledge never reset, which nothing
at the ports shows (README, Open items). The spacing check uses ``D`` = 22 for
fewer than eight slots, which is tighter than the interface with one slot and
windows of one block at 27 bins and more (56 to 61 cycles against 54); no
sustained run has such a schedule.

Review
------

The changed plan was reviewed from the hand-off sheet and the plan alone
(design review R9 to R17). No finding needed a change of the RTL: the records
of first and last slots were already cleared whenever no frame runs and carry a
named bit, and a ``clk`` reset already leaves every tag at the first pass and
every bin at zero. The plan now says so, and separates the cycle in which a bin
is chosen from the cycle of its command.

Layout
------

The first ``make signoff`` on the new RTL passed every timing check but read
hold at the fast corner at +0.012 ns, on ``apb_paddr[10]`` into
``u_apb_slave.req_addr[10]``::

    0.2329 v input external delay            (u_rst_sync_pclk.held, reference)
    0.3599   data arrival time
    0.3477   data required time
    0.0121   slack (MET)

The repair had read the same path at +0.10 ns. Input and output delays count
from the register nearest the mean clock arrival, and the repair picked that
register when it read the constraints, before the extracted wires. There it was
``u_apb_slave.req_wdata[10]``, 0.33 ns from the clock pin at the fast corner,
against 0.23 ns for the sign-off's pick on extracted wires. The repair now reads
the constraints again after each extraction (and then the wires, for the
loads), and added hold buffers on the APB inputs. Hold at the fast corner is
+0.097 ns, within 3 ps of release 1.1.

The flow to GDS took about six minutes at eight threads.

Results
-------

From ``make signoff SIGNOFF_FLAGS="--record -j 8"`` on f88f872 (SIGNOFF PASS,
every own check passed), against release 1.1 (record 16):

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1
     - 1.2
   * - Setup, slow / typical / fast
     - +0.180 / +1.539 / +2.162 ns
     - +0.449 / +1.769 / +2.250 ns
   * - Hold, slow / fast
     - +0.315 / +0.100 ns
     - +0.329 / +0.097 ns
   * - Shift setup / hold
     - +1.470 / +0.100 ns
     - +1.404 / +0.097 ns
   * - Port skew of ``clk``
     - 0.471 ns
     - 0.455 ns
   * - Clock latency (slow), skew, slew (typical)
     - 2.210 ns, 0.703 ns, 116 ps
     - 1.897 ns, 0.741 ns, 102 ps
   * - Synthesized cells, logic cells, registers
     - 40,168, 38,705, 8,032
     - 41,769, 40,183, 8,149
   * - Clock gates
     - 208
     - 212
   * - Cell area, own utilization
     - 944,613 um², 46.0%
     - 958,520 um², 46.7%
   * - Wire length
     - 3.961 m
     - 4.072 m
   * - ``power_mw`` at the workload
     - 11.277 mW
     - 11.766 mW
   * - Idle and full-load standard-cell power
     - 0.183 and 21.77 mW
     - 0.179 and 22.40 mW
   * - Static IR drop
     - 0.040%
     - 0.053%
   * - ``vector_cycles``, workload and worst schedule
     - 107, 142
     - 108, 140
   * - DRC, LVS
     - 0, clean
     - 0, clean

The pins stay on their edges and in their regions, which the floorplan check
holds, but the pin placer moved several within their regions for the new
netlist (``rst_n`` by 11.5 um, the result and APB pins by up to 45 um), so the
LEF of release 1.2 replaces release 1.1's. The integration notes' pin table is
renewed from the routed DEF (``make pin-table``).

The ``pclk`` tree now spreads its 89 registers over 0.55 ns at the slow corner
(``make clock_report``, after the tree), against 0.13 ns at release 1.1, and
five SRAM clock pins lie 0.26 to 0.69 ns before the ``clk`` registers' mean (one at
release 1.1).
The sign-off's port skew of ``pclk`` rose from 0.066 to 0.271 ns (limit 0.625)
and every path meets timing. The cause was not looked into.

The swap's logic (a tag, first and last slot for each bin instead of each pair,
the choice among 24 bins, the bank requests and the read order) added 1,478
logic cells and 117 registers. Full-load power rose by 0.63 mW and stays
within the limits of 0.30 mW idle and 25.0 mW full load.

Beside the record run, the kit's extra DRC rules ran on its GDS, ``signoff run
--only drc -j 4`` with a copy of signoff/demod.toml in the build folder that
leaves out ``[decks] extra_rules = false``: 862 rules, 0 markers, 66 minutes.

Release run
-----------

``make signoff SIGNOFF_FLAGS="--release -j 8"`` on a clean checkout of the
commit tagged ``v1.2`` (aa9133c) took 63 minutes::

    PASS  faults       5 of 5 items passed, 1092 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS demod: 32 passed; not applicable: frozen, levels

The project's checks that ``make signoff`` runs after it passed: floorplan and
scan targets, the scan shift through every chain, the four-state run, the
power check (idle 0.1789 mW, full load 22.397 mW) and ``make bench30`` (every
run, 141 cycles a vector in the workload and both worst schedules). The routed
DEF is the record run's, byte for byte, and the views equal the committed
ones. Its figures equal the record run's except those of the bench, which
gained its new tests after the record run: mutants 29 of 30 and 19 of 20,
coverage 99.5% of lines and 99.1% of branches, and ``power_mw`` 11.763 mW
(11.766), since the workload run is 0.17 us longer.

``.ci/run`` on a clean clone of the tag with an empty ``HOME`` passed in about
12 minutes, ``make bench`` with ``worst_derived`` included.
