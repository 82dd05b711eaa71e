Release 1.0
===========

Runs:

* A: a fresh clone of commit d1388c6, ``make signoff THREADS=8
  SIGNOFF_FLAGS="--record -j 8"``. A first attempt with ``--release --record``
  built the flow and the views and then stopped, because the sign-off refuses
  the two together ("CI and releases compare figures with the record; write it
  in a run of your own"). A second start with ``--record`` alone was stopped,
  because the rebuilt views differed from the committed ones. These were
  renewed (1dec64b, views/ only) and pulled into the clone. The run
  then found every flow stage up to date and wrote runs/signoff.csv (committed
  as 54e10c8). 40 minutes for the sign-off and the project's own checks.
* B: a fresh clone of commit 54e10c8 with nothing built, ``make signoff
  THREADS=8 SIGNOFF_FLAGS="--release -j 8"``: the sign-off with the release
  bars, which compares every figure with the
  record and also runs the planted fault of the idle power check. 53 minutes
  in all, the same steps as A.
* C: the kit's extra DRC rules on the layout of run A, ``signoff run --only drc
  -j 4`` with a copy of signoff/demod.toml in the build folder that leaves out
  ``[decks] extra_rules = false``. 70 minutes, beside run B.

The routed DEF of A and B is the same byte for byte. Their GDS files differ
only in the dates that the structure headers record (1,388 bytes of 80.8 MB),
so run C checked the release layout.

Verdicts::

    A: SIGNOFF PASS demod: 31 passed; not applicable: frozen, levels, record
    B: SIGNOFF PASS demod: 32 passed; not applicable: frozen, levels
    C: PASS  drc  3 of 3 items passed, 4201 s (ran 862 KLayout rules, 0 markers)

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, slow / typical / fast
     - +0.281 / +1.833 / +2.434 ns
   * - Hold slack, func, fast / typical / slow
     - +0.076 / +0.152 / +0.264 ns
   * - Setup and hold slack, shift, slow / fast
     - +2.162 / +0.076 ns
   * - Mean clock arrival (``clk``, slow), register spread, port skew
     - 1.858 ns, 0.229 ns, 0.112 ns
   * - Static IR drop, VDD / VSS
     - 0.039% (0.47 mV) / 0.033% (0.40 mV)
   * - Power, workload run, typical corner
     - 18.9 mW (clock tree 7.26 mW)
   * - Die, core
     - 2,231.52 × 1,406.16 um, 2,211.36 × 1,383.48 um
   * - Cell area, placed utilization
     - 949,084 um², 45.9%
   * - Logic cells, registers, clock gates
     - 38,705, 8,030, 182
   * - Router violations, DRC markers, LVS
     - 0, 0, clean
   * - Bench ``vector_cycles``, workload and worst schedule
     - 107, 142
   * - Coverage, lines and branches
     - 98.0%, 96.4%
   * - Mutants caught, all and control
     - 29 of 30, 19 of 20
   * - Planted faults caught
     - 5 of 5 in run B (scan chain, four-state reset, pin side, views,
       idle power); 4 of 4 in run A, which leaves out the release-only one

Own checks, in the order ``make signoff`` runs them (run B; run A gave the same lines)::

    utilization 0.459 against 0.48 at the start (cells 877907 um2, macros 526984 um2, core 3059372 um2)
    6 passed, 0 failed
    chain 0..6: 1,134 or 1,135 flops on clk, chain 7: 89 on pclk, traced and measured, mismatches 0
    scan shift passed
    four-state run passed
    split_idle_mw clock_tree 0.3842 registers 0.0717 logic 0.0000 sram 0.0000 leakage 0.0135 total 0.4694
    split_full_mw clock_tree 11.4627 registers 10.1064 logic 8.2028 sram 7.0929 leakage 0.0137 total 36.8780
    power_ratio 0.0157 (limit 0.1500)
    power ratio pass

``make views`` built the views from the same database, and their check passed
56 items. The committed LEF and Liberty models equal the rebuilt ones (the
sign-off's rebuilt check).

What these runs left out, in the sign-off's words::

    note: density was not checked
    note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
    note: static, with ideal supplies: VDD over its 87 pin shapes on TopMetal1; VSS over its 90 pin shapes on TopMetal1
    note: not a full proof: 126 of 25822 compare points rest on 20000 random cycles (u_lane0.phase[7], ...)
    note: activity comes from a run without cell delays, so glitch power is left out

Density is not checked: the block carries fill cells but no metal fill, and the
layer densities are set by the chip's fill. The IR figure is the block's own
share (integration notes, Supply).
