Clock tree and repair power at their causes, release 2.1
========================================================

Runs: ``make clock-levels`` on the routed blocks of release 1.4's base, run A
of record 20, release 2.0 and this release; the routed repair's timing of
release 2.0's final layout against the sign-off's, endpoint by endpoint; the
routed repair's cells of release 2.0 by class; the release flow on three
global-placement seeds, before and after the fixes; trial layouts T1 to T4,
each judged by the sign-off's slack, power, clocks and electrical checks;
``make power-ratio`` on T1 and on the release layout; ``signoff run
--record`` on the working tree; ``make signoff`` with ``--release`` on a
clean checkout of the commit tagged ``v2.1``; and the kit's extra DRC rules on
that run's GDS, by hand.

Release 2.0 met every bar of the specification but the project's power bars:
11.841 mW in the workload against the goal of 11.80 mW, and 22.57 mW of
standard-cell power at full load against 22.40 mW. Its clock tree was 0.20 ns
longer than release 1.4's on nearly the same RTL, and its routed repair put
in 826 setup buffers.

The clock tree against release 1.4
----------------------------------

``make clock-levels`` walks the ``clk`` tree from the port and reports each
level, the group gates' places and levels, and the clock capacitance ahead of
the root gate, between it and the group gates (the trunk, which toggles in
every engine cycle), and behind the group gates. All four blocks were read
with the same cell views on their own extraction at the slow corner.

.. list-table::
   :header-rows: 1

   * - Routed block
     - Release 1.4
     - Run A (2.0 RTL, no spares)
     - Release 2.0
     - Release 2.1
   * - Leaf clusters
     - 100 um
     - 100 um
     - 150 um
     - 150 um
   * - Group gates by level (mean)
     - 7.2
     - 8.6
     - 9.2
     - 7.8
   * - Registers by depth
     - 9 to 11
     - 9 to 12
     - 10 to 13
     - 9 to 12
   * - Trunk: nets, wire, capacitance
     - 233, 45,235 um, 8.97 pF
     - 331, 51,090 um, 10.29 pF
     - 191, 49,097 um, 9.56 pF
     - 172, 38,462 um, 7.77 pF
   * - Behind the group gates: wire, capacitance
     - 325,399 um, 80.74 pF
     - 325,609 um, 80.12 pF
     - 337,178 um, 81.81 pF
     - 356,103 um, 83.18 pF
   * - Clock buffers, buf_1/2/4/8/16
     - 781/917/448/533/56
     - 913/1,096/274/400/32
     - 338/929/547/444/56
     - 383/1,124/519/263/20
   * - Register arrival, mean and latest (ns)
     - 2.081, 2.247
     - 2.126, 2.391
     - 2.283, 2.552
     - 2.142, 2.446

The settings, the register count (8,060 against 8,068), the registers' spread
and the root gate's place are the same in the first three. After placement
the group gates stand about 180 um from their registers' centroid in each.
The tree builder then moved them: to a median of 50 um in release 1.4 and
21 um in run A. A gate pulled onto its registers takes the climb from the
root gate, about 1.1 mm on average, into the tree above it. In run A the trunk
had 93 more buffers than in release 1.4, which drew all of the 0.47 mW of
extra clock-tree power in the workload (2.18 against 2.78 mW in the trunk's
buffers, from the sign-off's cell table), and the group gates sat 1.3 levels
deeper. Leaf clusters of 150 um took 0.40 mW of it back in release 2.0, but
added a level (builder latency 2,235 to 2,390 ps), and the registers' mean
arrival rose to 2.283 ns. Nothing that the clock stage does after the tree
builder lengthens the register paths: its chain buffers sit on the SRAM
branches. The clock plan's cells drew 0.04 mW more than in release 1.4, and
the spare gates 5 uW.

The fix keeps the group gates at their placed places while the tree is built.
At the tree stage of release 2.0's placement this took 0.42 mW of full-load
clock power off (bench activity, typical corner, placement estimates), all of
it in the trunk, and one level off the depth:

::

    9_cts         builder latency         registers min/mean/max   tree power   trunk
    release 2.0   2029.1-2390.5 ps, 15    1.944 / 2.235 / 2.538    7.150 mW     3.592 mW
    gates kept    2025.3-2336.6 ps, 14    1.954 / 2.182 / 2.410    6.728 mW     3.145 mW

The routed repair against the sign-off
--------------------------------------

On release 2.0's final layout the routed repair read worst setup +0.405 ns at
the slow corner and the sign-off +0.598 ns. On the repair's 200 worst
endpoints the sign-off read 0.13 to 0.38 ns more slack (median 0.26 ns). One
input of the repair's timer was changed at a time:

.. list-table::
   :header-rows: 1

   * - Repair's timer
     - Worst setup (ns)
     - Sign-off minus repair, min / median / max (ns)
   * - as released
     - +0.405
     - +0.129 / +0.258 / +0.376
   * - with the sign-off's extraction
     - +0.482
     - gain +0.021 / +0.058 / +0.091
   * - with the sign-off's cell views
     - +0.562
     - gain +0.087 / +0.200 / +0.304
   * - with both
     - +0.598
     - gain +0.129 / +0.257 / +0.376

With both of the sign-off's inputs the two timers agree to 0.001 ns on 199 of
the 200 endpoints (0.047 ns on one, where they take different arcs through a
``nand2b``), CRPR and the 5% derates included. The cause is the cell views.
The flow read the kit's own (revision 0.1.4), and the sign-off reads the
platform's (0.1.3). The kit's give every input pin a capacitance range, and
the timer loads late edges with its upper end, so that each stage read 4 to 6%
slower:

::

    sg13g2_nand2_1 A, kit:       rise_capacitance_range (0.00242924, 0.0029993)
    sg13g2_nand2_1 A, platform:  rise_capacitance_range (0.00277468, 0.00277468)

    u_lane3.product_q[18], stage _61604_/Y (xnor2_1)
      kit views:       0.0142 pF  0.2668 ns      slack 0.4049
      platform views:  0.0130 pF  0.2501 ns      sign-off 0.5976

The rest is the extraction: the router's gives the nets about 2% more
capacitance than the sign-off's. The layout now reads the platform's cell
views. On the same layout the repair then reads +0.562 ns, and the sign-off
0.002 to 0.18 ns above it (median 0.05 ns). On the release layout the
routed repair ended at +0.527 ns and the sign-off read +0.581 ns. At the fast corner the repair had
read hold 0.009 to 0.086 ns below the sign-off; it now reads up to 0.014 ns
above it at a few ends and up to 0.060 ns below it at others. The routed repair now keeps the +0.50 ns of the slow corner itself,
with 0.02 ns more for the routing of its own changes, and its hold aim went
from 0.09 to 0.10 ns, so that the sign-off keeps the 0.076 ns bar.

The routed repair's setup buffers by class
------------------------------------------

All 662 endpoints below the repair's margin on release 2.0's routed layout
were register to register. The 826 setup buffers (6,898 um²) fall into these
classes:

.. list-table::
   :header-rows: 1

   * - Class
     - Paths
     - Endpoints
     - Setup buffers
     - Median slack at placement / tree / global route / routed (ns)
   * - A
     - the lanes' bin select into the register file's bins
     - 586
     - 721
     - 0.99 / 0.65 / 0.73 / 0.32
   * - B
     - the engine's command valid and bin into the bins and the spill
       registers
     - 57
     - 40
     - 1.44 / 0.88 / 1.01 / 0.21
   * - C
     - the CSR read address into the read data
     - 16
     - 26
     - 1.19 / 0.72 / 1.34 / 0.31
   * - other
     - engine, CSR, reset tree, ports
     - 3
     - 39
     -

No endpoint was below the margin at an earlier stage, so no earlier repair
left them. The slack fell at two steps. Placement sees no clock skew (0.35 to
0.56 ns on these classes), and global routing estimated the wires with the
platform's nominal values, while the routed repair reads the slow corner at
1.12 times the capacitance and with the LEF's via resistance, which alone read
class A 0.26 to 0.33 ns better at global route. Detours of the detailed routes
took 0.14 ns (A) to 0.74 ns (C) more. In the workload's full-load activity the
826 buffers drew 0.53 mW.

The global-route repair now reads the slow corner's wires as the routed repair
does, and keeps 0.60 ns, the routed repair's margin and 0.10 ns for detours.
On the release layout it put in 1,577 buffers and sized up 6,228 cells at
global route, before any wire was drawn. The routed repair then found 18
endpoints below its margin of 0.52 ns and sized 6 cells up, and 2 more and 4
cells in its second round, with no setup buffer; its power recovery sized
2,863 cells down. Class B
(slew on a weak gate's long wire) and class C (a path group with a margin of
its own at placement) were left to that repair.

Hold cells on SRAM inputs
-------------------------

Release 2.0 had 51 hold cells on SRAM inputs against 16 in release 1.3. The
extra ones were on TT3 (2 to 16), TT0 (11 to 22), SB (2 to 11) and BL (1 to
2), on ``A_DIN`` and ``A_ADDR``. On the routed layout release 2.0's SRAM clocks
came 0.12 to 0.33 ns earlier than their plan, and the routed repair added 18
chain buffers, counted at 0.086 ns each as on the estimates. On the routed
wires each gave 0.095 to 0.15 ns, so that TT3, SB and BL landed 0.05 to
0.08 ns late of their plan, and their inputs' hold at the fast corner needed
padding. The trim now counts 0.10 ns a buffer and aims the plan's tolerance
early. On the release layout every SRAM clock lies within 0.062 ns of its plan,
on the early side but for BANK0 and BANK1 (+0.023 and +0.014 ns), and 40 hold
cells pad SRAM inputs: 10 on TT0, 19 on TT3, 9 on SB and 2 on BL. Before the
routed repair these inputs had 0.095 to 0.125 ns of hold at the fast corner
(``make sram-paths``: TT0 0.125, TT3 0.095, SB 0.098 ns), below the repair's
margin of 0.11 ns. TT0 and TT3 have the latest arrival of the plan (−0.90 ns),
which the plan derives from their worst input at 0.1 ns of hold, so their
write data and address stand at the margin by design.

The release layout has 345 hold cells against 567, and 88 of them on port
paths against 40: 35 on the sample bus's data inputs, whose registers
(``pin_data``) the tree clocks up to 0.27 ns after the registers' mean (the
block's largest port skew, within the goal of 0.40 ns), 32 on the stream's
data outputs (40 in release 2.0) and 21 on APB inputs.

The flow's spread
-----------------

The release flow was run again with the global placer's seed at 2 and 3 in
place of 1, a change that decides nothing in the design but moves every later
step. Before the fixes (release 2.0's flow) and after them:

.. list-table::
   :header-rows: 1

   * - Flow, seed
     - Setup slow (ns)
     - Clock power (mW)
     - Workload power (mW)
   * - 2.0, 1 (release 2.0)
     - +0.598
     - 4.141
     - 11.841
   * - 2.0, 2
     - +0.584
     - 4.325
     - 11.987
   * - 2.0, 3
     - +0.515
     - 4.114
     - 11.768
   * - 2.1, 1 (release 2.1)
     - +0.581
     - 3.379
     - 11.066
   * - 2.1, 2
     - +0.554
     - 3.557
     - 11.349
   * - 2.1, 3
     - +0.617
     - 3.602
     - 11.246

Clock power is the sign-off's clock group in the workload. The fixes took the
clock power down by 0.5 to 0.8 mW at each seed, but its spread stayed at
0.22 mW, against the aim of about 0.05 mW. The sign-off's cell table, joined
with the levels of ``make clock-levels``, puts all of it in the trunk:

::

    seed                           1        2        3        release 2.0
    trunk buffers                  146      206      177      149
    trunk buffers' power (mW)      1.629    1.796    1.863    2.237
    buffers behind the gates (mW)  1.029    1.006    1.008    1.141
    group gates (mW)               0.396    0.394    0.398    0.399
    clock plan cells (mW)          0.221    0.241    0.232    0.251

The tree builder balances the 209 group gates against each other from the
root gate, and the count of buffers that this takes in the trunk follows the
gates' places, which move with each placement. A trunk of the flow's own, with
the gates on its taps, would fix that count; it was not tried in this release
(Open items). The workload's goal of 11.80 mW lies 0.45 mW above the worst of
the three seeds.

Trials
------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup slow (ns)
     - Hold fast (ns)
     - Clock power (mW)
     - Workload power (mW)
   * - T1
     - group gates kept in place while the tree is built
     - +0.595
     - +0.113
     - 3.779
     - 11.404 (full load 21.82)
   * - T2
     - T1, the sign-off's cell views, routed repair margin 0.50 ns, hold aim
       0.10 ns
     - +0.583
     - +0.102
     - 3.423
     - 11.165
   * - T4
     - T2, SRAM trim at the routed chain delay
     - +0.583
     - +0.099
     - 3.417
     - 11.160
   * - T3
     - T4, global-route repair on the routed repair's wire values at
       0.60 ns
     - +0.548
     - +0.102
     - 3.434
     - 11.123
   * - T3, seed 2 and 3
     - as T3
     - +0.538, +0.544
     - +0.109, +0.103
     - 3.432, 3.559
     - 11.083, 11.318

In T2 the layout read setup 0.16 ns better at every stage, so that the repairs
at placement and after the tree did less, and the routed repair started from
−0.10 ns again and put in 1,061 buffers. The workload's power still fell by
0.24 mW, 0.36 mW of it in the clock tree, whose buffers the tree stage sized on
the new views. T3 moved that repair before routing. Its layout placed 26 spare
clusters, because the placement with the new views left a different reach; the
clusters now keep release 2.0's 27 centres, and the release flow is T3 with
that and with a routed repair margin of 0.52 ns (the first run at 0.50 ns
ended at +0.490 ns after routing its own changes).

Release run
-----------

``make signoff SIGNOFF_FLAGS="--release -j 8"`` on a clean checkout of commit
d019ce2 (tag ``v2.1``) rebuilt the layout in about 10 minutes at eight
threads, with the final DEF's MD5 sum c8a0ee01512eecd10b1958cc25aefbda, the
same as that of the working tree's ``--record`` run, and gave in 83 minutes in
all:

::

    PASS  goals        5 of 5 items passed
    PASS  faults       7 of 7 items passed
    PASS  record       16 of 16 items passed
    figures: ... cell_area_um2=9.4386e+05 ... power_mw=11.066
        setup_slack_ns=0.58128 hold_slack_ns=0.10369 ...
    SIGNOFF PASS demod: 31 passed; not applicable: lock, frozen, levels

The power check's planted fault (the root gate held open) was caught, and so
were the six others. DRC (590 rules, 0 markers), LVS, IR drop (0.031% VDD,
0.030% VSS), electrical, slack, clocks, the RTL and equivalence checks (125 of
26,210 points on random cycles), gate-level runs (24), mutants (29 of 30 and
19 of 20) and coverage passed among the 31.

The project's other checks, run in the clone after the sign-off by ``make
signoff``, all passed:

::

    utilization 0.470 against 0.48 at the start
    7 passed, 0 failed                       (floorplan and spare cells)
    8 chains, 8159 of 8159 scan cells chained, 108 spare scan cells off the chains
    chain 0..7: traced = measured, mismatches 0   (scan shift at 25 MHz)
    four-state run passed
    power_idle_target 0.1866 mW (at most 0.30)
    power_full_target 21.3343 mW (at most 22.40)
    power_ratio 0.0087 (limit 0.1500)
    workload / worst_schedule / worst_derived at 30 bins: vector_cycles 141
    reschedule 138, one_slot 33                (make bench30)
    PASS: every SRAM clock pin, the free-running clk registers and the pclk
          registers meet the plan            (farthest SRAM 0.062 ns, BL)
    Hold cells ... 345; SRAM inputs 40; port paths 88
    PASS: 229 signal pins of build/views/demod.lef against 229 of release 1.4,
          0 differ
    Verdict: EQUIVALENT (exit 0)             (routed netlist with its spares)

The kit's extra DRC rules ran by hand, with a copy of the configuration that
sets ``[decks] extra_rules = true``, in ``signoff run`` with ``--only drc`` and
``-j 2``, on the release run's GDS (MD5 sum b454154aa78807a8c3b010d56f9372b5,
copied from the clone): 862 rules, 0 markers, with the GDS holding every shape
and cell of the database. The extra rules run on one core and took 184 minutes
beside the release run and CI, against 81 to 96 minutes for earlier releases.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off unless named)
     - Release 1.4
     - Release 2.0
     - Release 2.1
   * - Setup, slow / typical / fast, ``func``
     - +0.556 / +1.863 / +2.356 ns
     - +0.598 / +1.723 / +2.267 ns
     - +0.581 / +1.741 / +2.304 ns
   * - Hold, slow / typical / fast, ``func``
     - +0.203 / +0.156 / +0.112 ns
     - +0.287 / +0.178 / +0.112 ns
     - +0.285 / +0.169 / +0.104 ns
   * - Shift, setup slow / hold fast
     - +1.427 / +0.112 ns
     - +1.057 / +0.112 ns
     - +1.488 / +0.104 ns
   * - ``port_skew_ns``; ``clk``, ``pclk`` at the slow corner
     - 0.146; 0.138, 0.044 ns
     - 0.197; 0.197, 0.070 ns
     - 0.272; 0.272, 0.036 ns
   * - Clock latency ``clk``, ``pclk``, slow
     - 2.075, 0.942 ns
     - 2.277, 1.014 ns
     - 2.138, 0.992 ns
   * - Workload power (``power_mw``), of it the clock group
     - 11.755, 4.079 mW
     - 11.841, 4.140 mW
     - 11.066, 3.379 mW
   * - Idle and full-load standard-cell power (``make power-ratio``)
     - 0.190, 22.29 mW
     - 0.191, 22.57 mW
     - 0.187, 21.33 mW
   * - Full load: clock tree, registers, logic
     - 6.96, 7.51, 7.80 mW
     - 7.09, 7.50, 7.96 mW
     - 5.93, 7.55, 7.84 mW
   * - Setup buffers of the routed repair
     - (ECO'd block)
     - 826
     - 0
   * - Cell area (final database)
     - 935,303 um²
     - 953,854 um²
     - 943,858 um²
   * - Utilization, placed database (floorplan check)
     - 46.7% (release 1.3)
     - 47.3%
     - 47.0%
   * - Hold cells, on SRAM inputs (``make census``)
     - 620, 16 (release 1.3)
     - 567, 51
     - 345, 40
   * - IR drop, ``VDD``
     - 0.049%
     - 0.042%
     - 0.031%
   * - DRC, LVS
     - 0 markers, clean
     - 0 markers, clean
     - 0 markers, clean
