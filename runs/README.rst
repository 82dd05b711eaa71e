Runs
====

One row per run that decided something. WNS and TNS are func setup at the slow
corner with 5% derates; hold is the worst hold slack at that stage (ideal
clocks before the tree).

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
   * - 01_size, 28 bins
     - 5f7d813
     - synthesis
     -
     -
     -
     -
     -
     - 51,240 logic cells
   * - 01_size, 24 bins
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
   * - 03_placed_timing
     - c578eaa
     - detailed placement
     - +0.62
     - 0
     - -0.66
     -
     -
     - 942,427
   * - 04_clock_tree
     - c578eaa
     - clock tree
     - +0.47
     - 0
     - +0.10
     -
     -
     - 994,143
   * - 05_route
     - c578eaa
     - global route
     - +0.55
     - 0
     - +0.10
     - 0
     -
     - 995,736
   * - 05_route
     - c578eaa
     - detailed route
     - +0.53
     - 0
     - +0.03
     - 0
     - 0 (router)
     - 995,746
   * - 06_signoff_first
     - c578eaa
     - sign-off
     - +0.518
     - 0
     - +0.021
     -
     - 0
     - 995,746
   * - 07_signoff_release
     - ab8f7f8
     - sign-off, clean checkout
     - +0.518
     - 0
     - +0.021
     -
     - 0
     - 995,746
   * - 09_make_signoff
     - 28791f3
     - make signoff, clean checkout
     - +0.518
     - 0
     - +0.021
     -
     - 0
     - 995,746
   * - 10_drc_extra
     - ab8f7f8
     - DRC with the kit's extra rules
     -
     -
     -
     -
     - 0
     -
   * - 11_group_gates_trial
     - e0363e1 and an uncommitted change
     - detailed placement
     - +0.43
     - 0
     - -0.70
     -
     -
     - 878,772
   * - 12_closure, first sign-off of the new RTL
     - 834004c
     - sign-off, stopped after the slack check
     - -0.039
     - -0.039
     -
     -
     -
     -
   * - 12_closure, routed repair and reset placement
     - 97f0363
     - sign-off, timing checks
     - +0.312
     - 0
     - +0.084
     -
     -
     -
   * - 13_release
     - 54e10c8
     - make signoff, clean checkout, release bars
     - +0.281
     - 0
     - +0.076
     -
     - 0
     - 949,084
   * - 14_power_split
     - eb87496 (1.0 build inputs)
     - make signoff, power split
     - +0.281
     - 0
     - +0.076
     -
     - 0
     - 949,084
   * - 15_clock_trees, trial A
     - trial flow on 1.0's RTL
     - routed, power check
     - +0.13 (repair's reading)
     - 0
     - +0.07 (repair's reading)
     -
     -
     -
   * - 15_clock_trees, trial B
     - trial flow on 1.0's RTL
     - sign-off, timing and power checks
     - +0.147
     - 0
     - +0.102
     -
     -
     -
   * - 16_gating_release, first record run
     - 212c2a8
     - make signoff, failed clocks (slew 205 ps)
     - +0.280
     - 0
     - +0.090
     -
     - 0
     - 939,496
   * - 16_gating_release, record run
     - 6c060ca
     - make signoff with --record
     - +0.180
     - 0
     - +0.100
     -
     - 0
     - 944,613
   * - 16_gating_release, release run
     - 960e5b5 (tag v1.1)
     - make signoff, clean checkout, release bars
     - +0.180
     - 0
     - +0.100
     -
     - 0
     - 944,613
   * - 17_bin_swap, first sign-off
     - 3fb8acb
     - make signoff, failed rebuilt and record only
     - +0.449
     - 0
     - +0.012
     -
     - 0
     - 958,293
   * - 17_bin_swap, record run
     - f88f872
     - make signoff with --record
     - +0.449
     - 0
     - +0.097
     -
     - 0
     - 958,520
   * - 17_bin_swap, release run
     - aa9133c (tag v1.2)
     - make signoff, clean checkout, release bars
     - +0.449
     - 0
     - +0.097
     -
     - 0
     - 958,520
   * - 18_clock_plan, first record run
     - a4eb028
     - make signoff, failed rebuilt and goals (power 12.117 mW)
     - +0.447
     - 0
     - +0.0735
     -
     - 0
     - 941,641
   * - 18_clock_plan, trial H
     - working tree
     - routed repair, sign-off slack and power only
     - +0.588
     - 0
     - +0.112
     -
     -
     - 934,966
   * - 18_clock_plan, trial I
     - working tree
     - routed repair, sign-off slack and power only
     - +0.550
     - 0
     - +0.110
     -
     -
     - 936,537
   * - 18_clock_plan, record run
     - 100a37e
     - make signoff with --record, failed rebuilt only
     - +0.556
     - 0
     - +0.112
     -
     - 0
     - 934,035
   * - 18_clock_plan, release run
     - 10ce7d2 (tag v1.3)
     - make signoff, clean checkout, release bars
     - +0.556
     - 0
     - +0.112
     -
     - 0
     - 934,035
   * - 19_irq_eco, first trials
     - working tree
     - ECO, routed repair's extraction only
     - +0.17 to +0.26
     -
     - +0.10
     -
     - 0
     -
   * - 19_irq_eco, sign-off of the ECO configuration with --record
     - working tree (before b0f2521)
     - whole sign-off of the ECO'd block, SIGNOFF PASS
     - +0.499
     - 0
     - +0.112
     -
     - 0
     - 935,318
   * - 19_irq_eco, response gates at their released gates
     - working tree (b0f2521)
     - ECO, sign-off slack only, recorded
     - +0.556
     - 0
     - +0.112
     -
     -
     -
   * - 19_irq_eco, first release run
     - 5842312
     - make signoff, clean checkout, release bars, both blocks; ECO'd block
       SIGNOFF PASS, release 1.3's faults stopped by a full disk
     - +0.556
     - 0
     - +0.112
     -
     - 0
     - 935,303
   * - 19_irq_eco, release run
     - cfd8d99 (tag v1.4)
     - make signoff, clean checkout, release bars, both blocks, SIGNOFF PASS
       on both
     - +0.556
     - 0
     - +0.112
     -
     - 0
     - 935,303
   * - 20_base, A: folded sources, no spare cells
     - 667c6ed
     - routed repair; sign-off slack and power
     - +0.563
     - 0
     - +0.105
     -
     -
     -
   * - 20_base, D: spare gates on the nearest register leaf
     - 7dcd7e3
     - whole sign-off on a clone, clock slew missed at 7 pins
     - +0.484
     - 0
     - +0.112
     -
     - 0
     - 948,167
   * - 20_base, G: repair slew 0.8 ns, routed repair margin 0.50 ns
     - working tree (before 95f81ca)
     - routed repair; sign-off slack, clocks, power
     - +0.715
     - 0
     - +0.111
     -
     -
     - about 972,000
   * - 20_base, H: repair slew 1.0 ns, margin 0.40 ns
     - working tree (before 95f81ca)
     - routed repair; sign-off slack, clocks, power
     - +0.601
     - 0
     - +0.115
     -
     -
     - about 958,200
   * - 20_base, I3: leaf clusters 150 um, an inert slew limit
     - working tree (before 95f81ca)
     - routed repair; sign-off slack, clocks, power
     - +0.566
     - 0
     - +0.110
     -
     -
     - about 947,200
   * - 20_base, K: leaf clusters 150 um, margin 0.40 ns
     - 12860c1
     - routed repair; sign-off slack, clocks, power
     - +0.553
     - 0
     - +0.109
     -
     -
     - 956,579
   * - 20_base, J: power recovery after the routed repair
     - d65c8ca
     - routed repair; sign-off slack, clocks, power
     - +0.597
     - 0
     - +0.112
     -
     -
     - 953,761
   * - 20_base, L: slew and capacitance repaired on the routed wires
     - 760c13c
     - routed repair; sign-off electrical, slack, clocks, power
     - +0.598
     - 0
     - +0.112
     -
     -
     - about 953,850
   * - 20_base, first release run (layout J)
     - 7e986e7
     - make signoff, clean checkout, release bars; electrical failed on one
       SRAM pin's slew, stopped
     - +0.597
     - 0
     - +0.112
     -
     -
     -
   * - 20_base, release run
     - ab1824f (tag v2.0)
     - make signoff, clean checkout, release bars; SIGNOFF FAIL on the
       workload power goal (open), the power check's fault and the record
     - +0.598
     - 0
     - +0.112
     -
     - 0
     - 953,854
   * - 21_causes, release 2.0's flow, placer seeds 2 and 3
     - 289445c with the seed changed
     - routed repair; sign-off slack, clocks, power
     - +0.584, +0.515
     - 0
     - +0.113, +0.108
     -
     -
     -
   * - 21_causes, T1: group gates kept in place while the tree is built
     - working tree (before 96a5438)
     - routed repair; sign-off slack, clocks, power
     - +0.595
     - 0
     - +0.113
     -
     -
     -
   * - 21_causes, T2: T1 with the sign-off's cell views, margin 0.50 ns
     - working tree (before 96a5438)
     - routed repair; sign-off slack, clocks, power
     - +0.583
     - 0
     - +0.102
     -
     -
     -
   * - 21_causes, T4: T2 with the SRAM trim at the routed chain delay
     - working tree (before 96a5438)
     - routed repair; sign-off slack, clocks, power
     - +0.583
     - 0
     - +0.099
     -
     -
     -
   * - 21_causes, T3: T4 with the global-route repair on routed wire values
     - 96a5438
     - routed repair; sign-off slack, clocks, power
     - +0.548
     - 0
     - +0.102
     -
     -
     -
   * - 21_causes, T3 flow, placer seeds 2 and 3
     - 96a5438 with the seed changed
     - routed repair; sign-off slack, clocks, power
     - +0.538, +0.544
     - 0
     - +0.109, +0.103
     -
     -
     -
   * - 21_causes, release flow, placer seeds 2 and 3
     - c7232ac with the seed changed
     - routed repair; sign-off slack, clocks, power
     - +0.554, +0.617
     - 0
     - +0.096, +0.108
     -
     -
     -
   * - 21_causes, sign-off of the candidate with --record
     - a48d6b5, working tree
     - whole sign-off; only the pending rows failed, because nothing failed under them
     - +0.581
     - 0
     - +0.104
     -
     - 0
     - 943,858
   * - 21_causes, release run
     - d019ce2 (tag v2.1)
     - make signoff, clean checkout, release bars; SIGNOFF PASS, own checks
       passed
     - +0.581
     - 0
     - +0.104
     -
     - 0
     - 943,858
   * - 22_apb_crossing, first repair without the settling
     - working tree (before 44b9458)
     - routed repair; sign-off layout, timing, power and crossing checks
     - +0.528
     - 0
     - +0.105
     -
     -
     - 961,190
   * - 22_apb_crossing, final RTL, chains stitched by place alone
     - 6746408
     - whole sign-off with --record; the four-state run failed on
       ``scan_out[7]``
     - +0.574
     - 0
     - +0.108
     -
     - 0
     - 956,768
   * - 22_apb_crossing, sign-off of the candidate with --record
     - da0138a, working tree
     - whole sign-off; rebuilt failed only on the views, renewed in 27be96e
     - +0.557
     - 0
     - +0.106
     -
     - 0
     - 943,047
   * - 22_apb_crossing, release run
     - 27be96e (tag v2.2)
     - make signoff, clean checkout, release bars; SIGNOFF PASS, own checks
       passed
     - +0.557
     - 0
     - +0.106
     -
     - 0
     - 943,047
