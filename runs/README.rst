Runs
====

One row per run that decided something. WNS and TNS are func setup at the slow
corner with 5% derates; hold is the worst hold slack at the same stage.

.. list-table::
   :header-rows: 1

   * - Record
     - Commit
     - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um²)
   * - 01_size (28 bins)
     - 5f7d813
     - synthesis
     -
     -
     -
     -
     -
     - 51,240 logic cells
   * - 01_size (24 bins)
     - 5f7d813
     - synthesis
     -
     -
     -
     -
     -
     - 46,458 logic cells
   * - 02_placed A
     - 5f7d813
     - detailed placement
     - -0.26
     - -1.02
     - -0.65
     -
     -
     - 939,841
   * - 02_placed B
     - 3e32b26
     - detailed placement
     - -0.52
     - -5.10
     - -0.64
     -
     -
     - 939,841
