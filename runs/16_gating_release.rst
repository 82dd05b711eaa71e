Group gates behind the root gate, and release 1.1
==================================================

Runs: the bench and the sign-off's function checks on the RTL change, a
trial flow of it with the tree of record 15, and then ``make signoff`` with
``--record`` on 6c060ca and with ``--release`` on a clean checkout of the
commit tagged ``v1.1``, whose build inputs are the same.

Group gates
-----------

Record 14 found 1,184 ``clk`` registers behind the root gate alone, clocked in
every cycle at full load and hanging on the tree that runs in every cycle. 979
of them now sit behind 25 new group gates, each enabled from flip-flops through
a few gates. A gate's enable is either exact (with the enable low the register
would load its own value) or covers every cycle in which the register is read
(a held value is read only where its stage valid is low and the value is
masked):

.. list-table::
   :header-rows: 1

   * - Unit
     - Before
     - After
     - Enables
   * - ``u_hop_monitor``
     - 363
     - 7
     - result and magnitude valids, frame start or finish, the hop step outside
       its idle state
   * - ``u_lane0`` to ``u_lane3``
     - 4 × 101
     - 4 × 35
     - table address valid, capture valid or an APB table read
   * - ``u_bank_ctrl``
     - 116
     - 5
     - a new flop that marks the cycle after a bank read
   * - ``u_engine_ctrl``
     - 85
     - 16
     - block ready or queued blocks, the last vector or marks in flight, fill
       reads in flight, the close-stage gate
   * - ``u_csr``
     - 69
     - 5
     - a request, response or memory acknowledge; a new flop after a schedule
       or configuration write
   * - ``u_sample_buffer``
     - 61
     - 10
     - read valids
   * - ``u_window_close``
     - 57
     - 13
     - round valid or an APB baseline read; the existing select gate
   * - ``u_result_out``
     - 18
     - 0
     - a beat, stored beats or a drop event to clear
   * - Others (sample pins, crossing)
     - 11
     - 11
     -

The lanes' bin selects (``acc_select``, 96 registers) were gated too and then
taken back, because they launch the block's worst setup path into the bin
gates' enables and still load in 69% of full-load cycles. Registers whose next
value needs the late issue, swap or sample-pop decisions stay on the engine
clock.

The 12 bench runs pass bit-exact on the RTL and in four states. The old and new
RTL were also run side by side on all 12 runs with every port logged on every
``clk`` and ``pclk`` cycle, and the logs were equal. That comparison was a
scratch harness and is not kept in the project. The sign-off's mutant draw
moved with the new code: 27 of 30 caught (bar 26) and 19 of 20 in control
logic (bar 14). The survivors are listed in the README.

Layout fixes found on the way
-----------------------------

* The first sign-off of this layout failed ``clocks``: a ``buf_1`` leaf that
  also drives the tone table TT0's clock pin, 346 um away, gave
  ``u_lane0.table_en`` a clock slew of 205 ps at the typical corner (limit
  150). A leaf that takes an SRAM clock pin now gets at least a ``buf_8``.
* Hold at the fast corner read +0.067 ns in a trial with that fix, on the
  sample buffer's ``A_DIN[34]`` (the SRAM asks for 0.34 ns of hold), although
  the routed repair had aimed at 0.1 ns: routing the repaired nets moved them.
  The repair now reads the new routes and repeats, up to three rounds, until
  hold reads 0.09 ns or more. The trial then read +0.100 ns in the sign-off.

Before and after
----------------

Before: release 1.0 (the layout of record 14, the same as record 13). After:
``make signoff`` with ``--record`` on 6c060ca; the release run's figures
follow below.

Standard-cell power from the project's power check, typical corner, mW:

.. list-table::
   :header-rows: 1

   * - Part
     - 1.0 idle
     - 1.0 full
     - 1.1 idle
     - 1.1 full
   * - Free-running ``clk`` tree
     - 0.244
     - 0.244
     - 0.062
     - 0.062
   * - ``pclk`` tree and gate
     - 0.136
     - 0.136
     - 0.035
     - 0.035
   * - Root gate to group gates
     - 0.000
     - 7.014
     - 0.000
     - 3.096
   * - Group gate cells
     - 0.001
     - 0.510
     - 0.001
     - 0.604
   * - Below the group gates
     - 0.001
     - 3.551
     - 0.001
     - 2.921
   * - Clock tree in all
     - 0.386
     - 11.464
     - 0.102
     - 6.726
   * - Registers
     - 0.077
     - 10.112
     - 0.076
     - 7.407
   * - Logic
     - 0.005
     - 8.208
     - 0.005
     - 7.637
   * - Standard cells
     - 0.468
     - 29.784
     - 0.183
     - 21.771
   * - SRAMs
     - 0.001
     - 7.094
     - 0.001
     - 7.104

Targets of release 1.1: idle at most 0.30 mW (0.183), full load at most 25.0
mW (21.771). The power check fails above either, and its planted fault (the root
gate held open) still fails it in the release run.

Sign-off figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.1
   * - ``power_mw`` at the workload (clock tree, registers, logic, SRAMs)
     - 18.889 (7.26, 8.63, 2.46, 0.54)
     - 11.277 (3.88, 4.56, 2.30, 0.54)
   * - Setup, func, slow / typical / fast (ns)
     - +0.281 / +1.833 / +2.434
     - +0.180 / +1.539 / +2.162
   * - Hold, func, slow / typical / fast (ns)
     - +0.264 / +0.152 / +0.076
     - +0.315 / +0.178 / +0.100
   * - Setup, shift, slow (ns); hold, shift, fast (ns)
     - +2.162; +0.076
     - +1.470; +0.100
   * - Clock latency, skew, port skew, slow (ns)
     - 1.858, 0.303, 0.112
     - 2.210, 0.703, 0.471
   * - Largest clock slew at a register, typical
     - 70 ps
     - 116 ps
   * - Logic cells, registers, clock gate cells
     - 38,705, 8,030, 183
     - 38,705, 8,032, 208
   * - ``clk`` registers behind a group gate
     - 6,709 of 7,941
     - 7,688 of 7,943
   * - Placed cells, cell area
     - 53,083, 949,084 um²
     - 55,224, 944,613 um²
   * - Utilization, own check at placement
     - 45.9%
     - 46.0%
   * - Signal wire, vias
     - 4.31 m, 450,298
     - 3.96 m, 455,751
   * - IR drop, VDD / VSS
     - 0.039% / 0.033%
     - 0.040% / 0.037%

Setup at the slow corner fell from +0.281 to +0.180 ns. The worst path is now a
bank SRAM's read into ``u_bank_ctrl.read_even``, whose capture sits behind its
new gate. Port skew
rose to 0.471 ns against the sign-off's 0.5 ns: the sample bus's ``pin_valid``
register runs free on the idle tree of small buffers, 0.47 ns before the
registers' mean. Both pass, and both are listed in the README. The clock slew
rose with the smaller buffers and stays under 150 ps. The routed repair added
about 2,450 hold buffers, most of them on SRAM inputs, for 0.2 mW at full load.

Release run
-----------

``make signoff THREADS=8 SIGNOFF_FLAGS="--release -j 8"`` on a clean checkout
of the commit tagged ``v1.1`` (960e5b5) took 62 minutes beside the two runs
below. Its verdict::

    PASS  faults       5 of 5 items passed, 1086 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS demod: 32 passed; not applicable: frozen, levels

Every figure equals the record run's but the RTL simulation's run time, and the
routed DEF is the same byte for byte (the GDS files differ only in their
header dates). The planted faults were all caught, the idle power check's among
them. The project's checks after it::

    utilization 0.460 against 0.48 at the start (cells 878865 um2, macros 526984 um2, core 3059372 um2)
    6 passed, 0 failed
    scan shift passed
    four-state run passed
    power_idle_target 0.1830 mW (at most 0.30)
    power_full_target 21.7711 mW (at most 25.00)
    power_ratio 0.0084 (limit 0.1500)
    power ratio pass

Beside it:

* the kit's extra DRC rules on the record run's GDS, ``signoff run --only drc
  -j 4`` with a copy of signoff/demod.toml in the build folder that leaves out
  ``[decks] extra_rules = false``: 862 rules, 0 markers, 81 minutes;
* ``.ci/run`` on a clean clone of 960e5b5 with an empty ``HOME``: passed in
  about 10 minutes.

``make views`` built the views from the same database, and their check passed
56 items. The committed LEF and Liberty models equal the rebuilt ones (the
sign-off's rebuilt check).

What these runs left out, in the sign-off's words::

    note: density was not checked
    note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
    note: static, with ideal supplies: VDD over its 87 pin shapes on TopMetal1; VSS over its 90 pin shapes on TopMetal1
    note: not a full proof: 125 of 25828 compare points rest on 20000 random cycles (u_lane0.phase[7], ...)
    note: activity comes from a run without cell delays, so glitch power is left out
