make signoff from a clean checkout
==================================

Run: a fresh clone of commit 28791f3 with nothing built, ``make signoff
THREADS=8 SIGNOFF_FLAGS="--record -j 8"``. It took 46 minutes: synthesis to
GDS, the whole sign-off, then the project's own checks. Exit status 0.

Sign-off::

    SIGNOFF PASS demod: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The recorded figures equal those of record 07 to the last digit, so
runs/signoff.csv is unchanged.

Own checks, in the order the target runs them::

    utilization 0.480 (cells 942427 um2, macros 526984 um2, core 3059372 um2)
    6 passed, 0 failed
    chain 0..6: traced 1124..1125, measured the same, mismatches 0
    chain 7: traced 89, measured 89, mismatches 0
    scan shift passed
    four-state run passed
    power_idle_mw 0.6509
    power_full_mw 50.8033
    annotated_full_pct 100.00 (222338 of 222338 pins)
    power_ratio 0.0128 (limit 0.1500)
    power ratio pass

Not run by the target: the kit's extra DRC rules and density (left out of the
sign-off at this size), hand-off views (not written yet).
