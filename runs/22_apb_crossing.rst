APB crossing resets, release 2.2
================================

Runs: the bench on release 2.1's RTL, on a first repair and on the final
repair; ``make gds`` from the sources of release 2.1 in a clean checkout, and
the sign-off's crossing check on its netlist with the narrowed crossing
entries; the flow to GDS on the first repair, on the final repair, and again
with the new rule for chain ends, each judged by the sign-off's layout, timing,
power and crossing checks; the project's own checks on the last two layouts;
``signoff run --record`` on the working tree, once for each of the last two; ``make signoff`` with ``--release`` on a clean checkout of the
commit tagged ``v2.2``; and the kit's extra DRC rules on the final GDS, by
hand.

The faults
----------

Both faults come from a reset of one domain alone in mid-traffic.

* ``presetn`` between edge ``C`` and the ``clk`` side's capture. The held
  request registers in the APB slave were cleared by ``presetn``, and the
  ``clk`` side copies them one or two ``clk`` edges after edge ``C``. A
  ``presetn`` in that gap turned a write into a read of ``CTRL``. On silicon
  the 46 held bits clear at different times, so a capture edge inside that
  spread could take a partly cleared address and write a register or table
  word that the firmware never addressed.
* ``rst_n`` into the ``pclk`` state machine. The synchronizer that carries the
  ``clk`` side's ready flag into ``pclk`` was cleared by the synchronized
  ``clk`` reset, so its output fell at any time against ``pclk`` and reached
  the D inputs of the slave's state, request and response registers and the
  request gate's enable in the same cycle. With the request register taking a
  start and the state register not, the slave is left in ``IDLE`` with the
  request high, which no branch clears, and the port refuses every transfer
  until ``presetn``. The held response, cleared by ``rst_n``, could change
  while the slave took it.

The crossing entries hid both. The reset entry for ``u_rst_sync_clk.held``
named no endpoint, and the entries for the held request and response gave
reasons that a reset made untrue.

The fix
-------

* The held request and the held response have no reset. They change only
  when a request starts or is answered.
* The ready flag's synchronizer is cleared by ``presetn`` only, so the ``clk``
  reset reaches the ``pclk`` side through both flops, and the slave sees it
  from the third ``pclk`` edge after ``rst_n`` falls (edge ``X``).
* A first repair stopped there. The bench then showed a short ``rst_n`` (one
  or two ``clk`` cycles low) that falls just before the slave starts a
  transfer: the slave still sees the ``clk`` side ready and starts it, the
  ``clk`` side leaves its reset, sees the request and takes it, and the slave
  drops it at edge ``X`` with ``apb_pslverr``. The write took effect, which
  the interface allows for a cut transfer. Reading the RTL showed the worse
  case: the late acknowledge reached the slave after it had left its drain
  state, so the next transfer completed with the cut transfer's response. The
  slave now settles for three cycles after dropping a request, as after
  ``presetn``, before it trusts the acknowledge. The next access phase is
  taken at edge ``X`` + 5 at the earliest. Three cycles are enough because
  the ``clk`` side raises its acknowledge within four ``clk`` edges of the
  drop, one of them for a late synchronizer count, and the slave's
  synchronizer samples it at the second ``pclk`` edge after the drop, about
  two ``clk`` cycles later at 144 and 48 MHz. This was worked out from the
  RTL, not simulated with late counts.

The interface's Resets section gives the new edges, and the plan's Resets and
crossings section the structure. The crossing entries now list only what the
RTL holds: the clk reset's entry into ``pclk`` is gone, and the held request
and response entries name their capturing registers.

Tests, before and after
-----------------------

The bench gains a ``presetn`` that falls 7 ps, 3.5 ns, 6.9 ns and 10.4 ns
after edge ``C`` of a ``THRESH`` write, with the engine clock stopped and with
a frame running, and ``rst_n`` against reads, writes, an access phase waiting
in the drain state and a cut table write answered late, swept in steps of an
eighth or a sixteenth of a ``pclk`` cycle.

.. list-table::
   :header-rows: 1

   * - RTL
     - ``reset_pclk``
     - ``reset_clk``
   * - Release 2.1
     - fails, 14 errors: 7 writes lost (4 of 4 with the engine clock stopped,
       3 of 4 with a frame running)
     - fails, 176 errors: the slave refused at the first ``pclk`` edge after
       ``rst_n`` fell
   * - First repair, no settling
     - passes
     - fails, 83 errors; in the late-answer sweep the ``clk`` side took the
       cut write at 11 of 32 points, and at each of them the next read
       completed with the cut write's response (0x00000000 OKAY at edge
       ``X`` + 5, where 0xFFFFFFFF at ``X`` + 11 was due)
   * - Final repair
     - passes
     - passes; the ``clk`` side took the cut write at 11 of 32 points, and
       the next read waited for its answer and returned its own data

Every other bench run passes on the final repair. Zero-delay simulation
cannot make two registers disagree, so the second fault's lock-up itself is
shown by the crossing check, not by the bench.

The crossing check with the narrowed entries, on release 2.1's netlist
(rebuilt from the sources of ``v2.1``, DEF MD5 sum
c8a0ee01512eecd10b1958cc25aefbda, as in its release run) and on the final
one:

::

    release 2.1   FAIL  crossings    7 of 8 items passed
                  fail unlisted/func: 2 crossings with no [[crossing]] entry:
                  u_rst_sync_clk.held (clk) to u_apb_cdc.u_ready_sync.q (pclk)
    release 2.2   PASS  crossings    8 of 8 items passed

The layout
----------

The release layout is the committed flow's own result at seed 1 on the final
RTL, rebuilt from the sources with 8 threads. Three layouts were made:

* The first repair's layout was judged only by the sign-off's layout checks.
  All passed, with +0.528 ns of setup, 11.278 mW in the workload and 663 hold
  cells (258 on register paths, against 29 in release 2.1).
* The final RTL's first layout passed every check of the sign-off but the
  planted faults. The four-state run of the routed netlist failed without a
  fault, because the stitch by location had ended the ``pclk`` chain on
  ``u_apb_slave.req_wdata[30]``, which now has no reset, so ``scan_out[7]``
  was unknown from reset until the first transfer:

  ::

      ERROR 151138: unknown output: apb_pready 0 apb_pslverr 0 irq 0 scan_out[7] x
      error tvalid_without_reset: the command fails without the fault

  The stitch now passes over flops without reset when it picks a chain's last
  flop, and the floorplan check fails a chain that ends on one. On that
  layout's placed database the check gave ``chain 7 ends on the flop without
  reset u_apb_slave.req_wdata\[30\]$_DFF_P_`` (6 passed, 1 failed).
* The release layout ends chain 7 on ``u_apb_slave.apb_prdata[12]`` (DEF MD5
  sum 2f6d6d43b5dc1c42d0b5ea1e79927251). The pins, the outline and the 27
  spare clusters are release 2.1's.

Each new RTL and each stitch placed the logic differently, and the hold cells
(663, 295, 350) and the cell area (961,190, 956,768 and 943,047 um²) moved
with it; the three were not compared further.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off unless named)
     - Release 2.1
     - Release 2.2
   * - Setup, slow / typical / fast, ``func``
     - +0.581 / +1.741 / +2.304 ns
     - +0.557 / +1.666 / +2.236 ns
   * - Hold, slow / typical / fast, ``func``
     - +0.285 / +0.169 / +0.104 ns
     - +0.170 / +0.144 / +0.106 ns
   * - Shift, setup slow / hold fast
     - +1.488 / +0.104 ns
     - +0.833 / +0.109 ns
   * - ``port_skew_ns``; ``pclk`` at the slow corner
     - 0.272; 0.036 ns
     - 0.215; 0.056 ns
   * - Clock latency ``clk``, ``pclk``, slow
     - 2.138, 0.992 ns
     - 2.223, 1.138 ns
   * - Workload power (``power_mw``), of it the clock group
     - 11.066, 3.379 mW
     - 11.343, 3.692 mW
   * - Idle and full-load standard-cell power (``make power-ratio``)
     - 0.187, 21.33 mW
     - 0.187, 21.48 mW
   * - Cell area (final database)
     - 943,858 um²
     - 943,047 um²
   * - Synthesized cells, of them buffers
     - 41,559, 1,531
     - 41,710, 1,857
   * - Hold cells, on SRAM inputs (``make census``)
     - 345, 40
     - 350, 10
   * - Free-running ``clk`` registers from the mean; ``pclk`` spread, slow
       (``make clock_report``)
     - −0.108; 0.035 ns
     - −0.193; 0.061 ns
   * - IR drop, ``VDD`` / ``VSS``
     - 0.031% / 0.030%
     - 0.031% / 0.037%

The workload's clock power, 3.692 mW, lies 0.09 mW above the spread of
release 2.1's flow over three placer seeds (3.379 to 3.602 mW), and the
workload's power stays 0.46 mW below its goal. The free-running ``clk``
registers sit 0.193 ns before the mean, inside the plan's window of −0.10 ±
0.10 ns by 7 ps. Neither was looked into further.

Release run
-----------

``make signoff SIGNOFF_FLAGS="--release -j 8"`` on a clean checkout of 27be96e
(tag ``v2.2``) rebuilt the DEF with the same MD5 sum as the working tree's and
the views byte for byte, and took 42 minutes with the project's own checks:

::

    PASS  crossings    8 of 8 items passed
    PASS  faults       7 of 7 items passed
    PASS  record       16 of 16 items passed
    SIGNOFF PASS demod: 31 passed; not applicable: lock, frozen, levels

    utilization 0.471 against 0.48 at the start
    7 passed, 0 failed                       (floorplan and spare cells)
    chain 7     91 flops  last \u_apb_slave.apb_prdata[12]$_DFF_PP0_
    chain 0..7: traced = measured, mismatches 0   (scan shift at 25 MHz)
    four-state run passed
    power_idle_target 0.1868 mW (at most 0.30)
    power_full_target 21.4818 mW (at most 22.40)
    power_ratio 0.0087 (limit 0.1500)
    workload / worst_schedule / worst_derived at 30 bins: vector_cycles 141
    reschedule 138, one_slot 33                (make bench30)
    PASS: every SRAM clock pin, the free-running clk registers and the pclk
          registers meet the plan            (farthest SRAM 0.058 ns, TT3)
    Hold cells ... 350; SRAM inputs 10
    PASS: 229 signal pins of build/views/demod.lef against 229 of release 1.4,
          0 differ
    Verdict: EQUIVALENT (exit 0)             (routed netlist with its spares)

The lock check has no locked files in a clean checkout and was run in the
working checkout instead, where it passes. The kit's extra DRC rules were
started by hand, with a copy of the configuration that sets ``[decks]
extra_rules = true``, in ``signoff run`` with ``--only drc`` and ``-j 2``, on
the GDS written from the same DEF in the working tree; it differs from the
release run's GDS only in the time stamps of its records (MD5 sum
30fe61d51e92527660b70b38d75b4b2a): 862 rules, 0 markers, with the GDS holding
every shape and cell of the database, in 80 minutes on one core.

After the release run, ``make bench_four_state`` (all 15 runs in four
states) and ``make bench-bins`` passed on the working tree at 13778a1, whose
RTL and bench are those of ``v2.2``. At 24 to 30 bins every sustained run
passed, the workload and both worst schedules at 141 cycles a vector or less.
Not run for this release: ``make power-split``, ``make clock-levels`` and
``make sram-paths``.
The bench's new checks ran at 24 bins in ``make bench``, in four states and in
the sign-off's bench check, and at 30 bins in ``make bench30``.
