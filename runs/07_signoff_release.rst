Sign-off from a clean checkout
==============================

Run: a fresh clone of commit ab8f7f8 (RTL frozen at 51e6230, outline fixed),
``make gds THREADS=8`` and then ``signoff run signoff/demod.toml --record -j 8``.
The flow took about 10 minutes to GDS and the sign-off 26 minutes. The routed
DEF and the synthesized netlist came out byte for byte the same as those of the
working tree.

Verdict::

    SIGNOFF PASS demod: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, slow / typical / fast
     - +0.518 / +1.906 / +2.529 ns
   * - Hold slack, func, fast / typical / slow
     - +0.021 / +0.093 / +0.239 ns
   * - Setup and hold slack, shift, slow / fast
     - +1.269 / +0.073 ns
   * - Clock latency and skew (``clk``, slow)
     - 1.810 ns, 0.254 ns
   * - Static IR drop
     - 0.079% (0.95 mV)
   * - Power, workload run, typical corner
     - 45.1 mW (clock 13.6 mW)
   * - Die, core
     - 2,231.52 × 1,406.16 um, 2,211.36 × 1,383.48 um
   * - Cell area, utilization
     - 995,746 um², 49.8% after the tree and repair
   * - Router violations, DRC markers, LVS
     - 0, 0, clean
   * - Bench ``vector_cycles``
     - 109
   * - Coverage, lines and branches
     - 97.9%, 96.2%
   * - Mutants caught, all and control
     - 27 of 30, 15 of 20

What this run left out, in its own words::

    note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
    note: density was not checked
    note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
    note: static, with ideal supplies: VDD over its 87 pin shapes on TopMetal1; VSS over its 90 pin shapes on TopMetal1
    note: not a full proof: 152 of 25612 compare points rest on 20000 random cycles (u_lane0.phase[4], ...)
    note: activity comes from a run without cell delays, so glitch power is left out

The IR figure feeds every TopMetal1 pin shape, which is how the block's pins
will be fed at the top, so it is the block's own share of the drop only. The
mutant survivors are listed in the README with the reason each one stands.
runs/signoff.csv holds the recorded figures of this run.
