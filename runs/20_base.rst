New base with spare cells and release 2.0
=========================================

Runs: the flow from synthesis to the routed repair on the sources with the
interrupt folded in, first without and then with spare cells, each judged by
parts of the sign-off (slack, clocks, power) or the whole of it; ``make
signoff`` with ``--release`` on a clean checkout of the commit tagged ``v2.0``;
and the sign-off with ``--record`` on the working tree with the same DEF.

The folded sources
------------------

Release 1.4's patch went into rtl/, tb/, constraints/ and the four-state bench
as it stood. Synthesis gives 41,559 cells (40,010 logic cells, 8,159 scan
flip-flops, 212 clock gates, 8 SRAMs), as the patched RTL of release 1.4 did.
The pin table was written from release 1.4's abstract, so ``irq`` stands where
the ECO put it. The first layout of these sources, with no spare cells (run A
below), met timing at the sign-off with +0.563 ns of setup at the slow corner,
but its workload power was 12.208 mW, 0.45 mW of it more clock-buffer power
than release 1.4's.

Spare cells
-----------

The spare stage runs after scan stitching, on the global placement. It puts 14
clusters at the units' registers and 13 more until every point of a 15 um
grid on the rows lies within 365 um of a cluster, and gives each cluster a
free box of four rows by 48 um near its anchor. ``spares: 27 clusters, 13 of
them for coverage; farthest row point 362.5 um from a cluster``. Detailed
placement legalizes them and fixes them. The floorplan check on the placed
block: ``spares: 27 clusters, 1161 cells, 16950 um2 (1.84% of the cell area);
farthest row point 364.8 um from a cluster``.

Three things failed on the way:

* Reach measured at the logic cells of the global placement (first trial) gave
  47 clusters for 250 um and later stages put cells up to 391 um from any
  cluster (a setup buffer at the east edge). The reach is now measured over
  the rows, which no later cell can leave, and gives 27 clusters for 365 um.
* Clusters in the lanes' placement regions came apart in legalization, up to
  250 um wide, because cells outside a region's group are pushed out of it.
  Such a cluster now joins the region's group.
* With their clocks tied, or with the gate's enable tied low, the timer counts
  the spare flip-flops as unclocked registers, and the flow's constraints check
  stops. The first flip-flop of each cluster, held in reset, now holds the
  gate's enable low.

Spare clock gates
-----------------

With the gates on the engine clock while the tree was built (run B), the tree
builder took the 104 spare flip-flops as sinks, the engine tree grew from 14 to
15 levels, the registers' mean latency rose from 2.126 to 2.302 ns at the slow
corner, and the free-running registers fell to −0.248 ns from the mean, outside
the plan's window. The gates now come off the clock while the tree is built and
are hung on a leaf after it. On the leaves of the engine clock alone (run C)
they needed wires of up to 468 um that toggle with every cycle, so the leaves
behind the group gates are taken too. On the nearest of those (run D) a far
gate loaded a ``buf_1`` leaf with 266 um of wire:

::

    fail slew/func/typ_1p20V_25C: 168.66 ps (at most 150),
        u_acc_regfile.g_bin[17].stored_i[4]$_DFF_PP0_/CLK; 7 of 8267 pins over

A leaf is now taken only where its slew stays within 0.15 ns with the gate on
it, and five gates got a buffer of their own. The spare cells drew 8 uW of the
workload's power in run D, 7.4 uW of it in the gates.

Setup and power
---------------

The sign-off's setup at the slow corner and the workload's power moved more
between layouts than the spares cost. The routed repair reads setup 0.1 to
0.2 ns worse than the sign-off, except on nets where a weak gate drives a long
wire at over 1 ns of slew, which the sign-off read worse than the repair. Run
E's worst path was one of them:

::

    1   100.1518    1.3650    1.1579    7.8708 v _53345_/Y (sg13g2_nand3_1)
                    1.3668    0.0442    7.9150 v u_acc_regfile.spill_even[38]$_DFF_PP0_/D
                                        0.4165   slack (MET)

Setup repair with a tighter slew of its own at placement (runs G and H) took
the slack to +0.715 and +0.601 ns, but added 789 and 532 slew buffers, 0.24
and 0.19 mW of power and up to 24,000 um² of area. Clock leaf clusters of 150
um in place of 100 took 0.2 mW of clock-buffer power off (runs I2, I3). The
release flow keeps the leaf clusters of 150 um, a routed repair margin of
0.40 ns and power recovery after that repair, without the tighter slew.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup slow (ns)
     - Hold fast (ns)
     - Power (mW)
     - Cell area (um²)
   * - A
     - no spares
     - +0.563
     - +0.105
     - 12.208
     -
   * - B
     - spare gates on the tree while it is built
     - (clock plan missed)
     -
     -
     -
   * - D
     - gates on the nearest register leaf (full sign-off)
     - +0.484
     - +0.112
     - 11.819
     - 948,167
   * - E
     - leaves chosen by slew
     - +0.417
     - +0.109
     -
     -
   * - F
     - E, routed repair margin 0.50 ns
     - +0.499
     - +0.109
     - 11.839
     -
   * - G
     - F, repair slew 0.8 ns at placement
     - +0.715
     - +0.111
     - 12.041
     - about 972,000
   * - H
     - repair slew 1.0 ns, margin 0.40 ns
     - +0.601
     - +0.115
     - 11.947
     - about 958,200
   * - I1
     - repair slew 1.2 ns, margin 0.40 ns
     - +0.489
     - +0.110
     - 11.771
     - about 952,000
   * - I2
     - repair slew 1.0 ns, leaf clusters 150 um, margin 0.35 ns
     - +0.508
     - +0.107
     - 11.804
     - about 953,100
   * - I3
     - leaf clusters 150 um, margin 0.40 ns, a design slew limit of 2.5 ns
       (the library's) at placement
     - +0.566
     - +0.110
     - 11.605
     - about 947,200
   * - K
     - leaf clusters 150 um, margin 0.40 ns (commit 12860c1)
     - +0.553
     - +0.109
     - 11.879
     - 956,579
   * - J
     - K, power recovery after the routed repair's setup repair (commit
       d65c8ca)
     - +0.597
     - +0.112
     - 11.835
     - 953,761
   * - J2
     - J, margin 0.35 ns
     - +0.576
     - +0.110
     - 11.857
     - about 954,700
   * - L
     - J, slew and capacitance repaired on the routed wires with 10% in hand
       (release flow, commit 760c13c)
     - +0.598
     - +0.112
     - 11.841
     - about 953,850

Run I3 differs from run K only by a slew limit equal to the library's own,
which changed no fix on purpose but every later step of the layout. Its
0.27 mW less came from 1,000 fewer setup buffers of the routed repair (826 in
run K, where repair started from −0.10 ns, against none in I3, which started
from −0.04 ns) and 0.17 mW less in clock buffers. We took that as the spread of
the flow, not as a setting. Power recovery after the routed repair's setup
repair (run J) resized 1,104 cells down and took 0.044 mW off with setup at
+0.597 ns, and a lower margin with it (J2) gave no more. The workload's power
therefore stays open against the goal of 11.80 mW, after the layouts that held
setup (G, H, K, J, J2 and L) all missed it.

The first release run, on layout J (commit 7e986e7), failed the sign-off's
electrical check by one pin:

::

    fail slew/func/slow_1p08V_125C: 1 pins over; worst
        u_sample_buffer.u_ram.u_macro/A_MEN 0.5964 ns (at most 0.5952)

The routed repair now repairs slew and capacitance on the extracted wires as
well, keeping 10% of each limit in hand (run L): it resized 20 cells and put
in 6 buffers, and the run was stopped and made again on the new layout.

Release run
-----------

``make signoff SIGNOFF_FLAGS="--release -j 8"`` on a clean checkout of commit
ab1824f (tag ``v2.0``) rebuilt the layout with the DEF of run L (MD5
7c211eca3dfef78ae24f8bc8b46498a9) and gave:

::

    FAIL  goals        4 of 5 items passed
            fail power_mw: 11.841 (at most 11.8) [open: ...]
    ERROR faults       6 of 7 items passed
            error root_gate_held_open: the command fails without the fault
    FAIL  record       14 of 16 items passed
            fail cell_area_um2: 9.5385e+05, recorded as 9.3404e+05
            fail excepted_endpoints: 16662, recorded as 16638
    SIGNOFF FAIL demod (not signed off): 28 passed; failed: goals, faults,
        record; not applicable: lock, frozen, levels

Every other check passed, DRC (590 rules, 0 markers), LVS, IR drop (0.042%
VDD, 0.037% VSS), electrical, slack, clocks, the RTL and equivalence checks
(125 of 26,210 points on random cycles), gate-level runs (24), mutants (29 of
30 and 19 of 20) and coverage among them. The record check compared with
release 1.4's rows of runs/signoff.csv, which ``--record`` on the working tree
with the same DEF renewed after the run. The fault of the power check needs
the check to pass without the fault first, and it fails on full load:

::

    power_idle_target 0.1911 mW (at most 0.30)
    power_full_target 22.5700 mW (at most 22.40)
    power ratio fail

The project's other checks, run in the clone after the sign-off stopped ``make
signoff``: floorplan and spare cells (7 passed, utilization 47.3% on the placed
database), scan shift of the eight chains (8,159 flip-flops, 108 spare
flip-flops counted apart), the four-state run, every bench run at 30 bins (141
cycles a vector for the sustained runs, 138 for ``reschedule``, 33 for
``one_slot``), the clock report (every SRAM within 0.066 ns of its plan,
``pclk`` spread 0.088 ns, free-running registers −0.156 ns), the census (567
hold cells, 51 on SRAM inputs), the pins (229 against 229 of release 1.4, 0
differ) and the equivalence of the routed netlist, spare cells included, with
the RTL (EQUIVALENT), all passed.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off unless named)
     - Release 1.4
     - Release 2.0
   * - Setup, slow / typical / fast, ``func``
     - +0.556 / +1.863 / +2.356 ns
     - +0.598 / +1.723 / +2.267 ns
   * - Hold, slow / typical / fast, ``func``
     - +0.203 / +0.156 / +0.112 ns
     - +0.287 / +0.178 / +0.112 ns
   * - Shift, setup slow / hold fast
     - +1.427 / +0.112 ns
     - +1.057 / +0.112 ns
   * - ``port_skew_ns``; ``clk``, ``pclk`` at the slow corner
     - 0.146; 0.138, 0.044 ns
     - 0.197; 0.197, 0.070 ns
   * - Clock latency ``clk``, ``pclk``, slow
     - 2.075, 0.942 ns
     - 2.277, 1.014 ns
   * - Workload power (``power_mw``)
     - 11.755 mW
     - 11.841 mW
   * - Idle and full-load standard-cell power (``make power-ratio``)
     - 0.190, 22.29 mW
     - 0.191, 22.57 mW
   * - Cell area (final database)
     - 935,303 um²
     - 953,854 um², 16,950 of it spare cells
   * - Spare cells and their clock buffers in the workload
     - none
     - 12.2 uW, 5.4 uW of it in the clock gates
   * - Utilization, placed database (floorplan check)
     - 46.7% (release 1.3)
     - 47.3%
   * - Hold cells, on SRAM inputs (``make census``)
     - 620, 16 (release 1.3)
     - 567, 51
   * - IR drop
     - 0.049%
     - 0.042%
   * - DRC, LVS
     - 0 markers, clean
     - 0 markers, clean

The kit's extra DRC rules ran by hand, with a copy of the configuration that
sets ``[decks] extra_rules = true``, in ``signoff run`` with ``--only drc``, on
the working tree's GDS of the release DEF (the same MD5 sum): 862 rules, 0
markers, in 96 minutes beside the other runs. Not run: ``make sram-paths``.

