The kit's extra DRC rules
=========================

Run: ``signoff run --only drc -j 4`` with a copy of signoff/demod.toml in the
build folder that leaves out ``[decks] extra_rules = false``, on the routed GDS
of record 07 (the same layout that record 09 rebuilt). It took 83 minutes.

::

    PASS  drc          3 of 3 items passed, 4954 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
            note: density was not checked

The deck ran 862 rules, the kit's main and extra ones, with no marker. The
regular sign-off keeps the extra rules out because of this run time, so they
are checked again only by hand after a layout change. Density was not checked.
