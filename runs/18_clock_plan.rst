Clock plan, repair buffers and release 1.3
==========================================

Runs: the clock report, ``make census`` and ``make sram-paths`` on release
1.2's routed block, trial layouts of the changes below, ``make signoff`` with
``--record`` on the working tree, and ``make signoff`` with ``--release`` on a
clean checkout of the commit tagged ``v1.3``. The RTL is release 1.2's, bit for
bit. Release 1.2's figures were read again from its release build with the
extraction of this release (vias at the technology LEF's resistance), so the
two columns of every table are measured alike.

Release 1.2 as built
--------------------

The clock tree script hung each SRAM clock pin on the nearest register leaf
with room, so each SRAM got what that leaf gave: three tone tables at the
mean, SB and BANK1 0.3 ns early, TT2, BANK0 and BL 0.7 ns early. The SRAMs
hold their inputs 0.39 ns after their clock at the fast corner, so every input
of an SRAM near the mean needed a hold cell.

The free-running ``clk`` loads, ``pin_frame`` and ``pin_valid`` among them, came
0.42 ns before the mean: the tree builder had padded them to the gated
registers' latency with large buffers, and the resize of the idle trees to the
smallest buffers (release 1.1) took that out again. The sign-off read the
sample-bus registers' port skew as 0.455 ns against its 0.5.

``pclk`` spread 0.51 ns. Its 44 registers behind the APB request gate sat two
buffer levels below the gate, one level more than in release 1.1, and the
resize made the first of them a ``buf_1``, so the gate and that buffer came on
top of the free branch's three buffers. Nothing compared the two branches
after the resize.

``make census`` counts the cells that the layout put in, by the names its steps
give them, in the database of each stage, and the hold cells by the endpoint
of their worst hold path::

    class                            global placem detailed plac    clock tree  global route routed repair
    setup: buffers and inverters              9047          9368          8994          8994          8994
    hold                                         0             4          1103          1276          2516

    SRAM inputs 515, port paths 168, free-running clk to gated registers 2,
    scan data inputs (SCD) 1273, other register paths 558

Three in four of those hold cells were not needed: on the routed block, the
slack of their path less their own delay was still above the repair's 0.1 ns
margin (1,377 of 1,470 on scan data inputs in trial b3). The router's hold
repair by default also pads ends that meet the margin and aims the others past
it, and the tree and global-route stages padded on estimated wires.

Changes and trials
------------------

Each trial below changed what the one before it left open. They ran at 4 to
8 threads; the flow gave the same routed layout at 6 and at 8.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Result
   * - b1
     - placement without the placer's own buffering, first clock plan
     - 9,546 cells inserted by detailed placement against 11,578, but
       repair_design's slew and fanout buffers are larger: 981,574 um², 3,754
       hold cells; rejected
   * - b2
     - b1 and slack spent on area
     - 1,012,849 um² after the routed repair; rejected
   * - b4
     - synthesis buffers taken out before placement, no placer buffering
     - 962,788 um²; rejected
   * - b3
     - placement as release 1.2, clock plan
     - 955,929 um², 2,396 hold cells, three in four more than needed
   * - b5
     - hold repair pads only misses, aimed at the margin
     - 1,164 hold cells, 946,680 um², setup +0.243 ns (sign-off)
   * - A
     - hold repaired only by the routed repair; every SRAM at −1.00 ns
     - 464 hold cells (80 on SRAM inputs), but the global-route stage's setup
       repair, with every end met, resized 1,992 cells down and put in 1,017
       buffers for the slews that followed
   * - B
     - global-route setup repair only on a miss; per-SRAM plan
     - 432 hold cells (13 on SRAM inputs), 941,735 um²; the routed repair's
       trim of the SRAM clocks went to and fro over three rounds
   * - C
     - the trim acts only near the window's edge after the first round
     - one round; the record run on this layout gave setup +0.447 ns, hold
       +0.0735 ns and 12.117 mW against the goal of 11.766
   * - b8
     - C with synthesis at medium effort
     - 12.032 mW, 40,183 logic cells, a tree one level shallower
   * - E
     - extraction with the technology LEF's via resistance
     - the routed repair read hold up to 0.08 ns better than the sign-off on
       long gated-tree nets, because the platform's wire values give a via a
       ten-thousandth of the LEF's resistance; with the LEF's the repair reads
       hold within 0.02 ns of the sign-off, and lower, and setup lower too
   * - F1, F2
     - clock clusters of 100 and 150 um in place of 60
     - 100 um took 0.247 mW off the tree (shorter latency, fuller leaves);
       150 um only 0.061
   * - G
     - one ``buf_4`` repeater for each SRAM clock, no driver at the pin
     - the SRAM clock buffers' power fell from 0.376 to 0.266 mW
   * - H
     - F1, G and power recovery at the tree stage
     - 11.759 mW, 41 hold cells on SRAM inputs; TT3 0.18 ns after its plan
   * - I
     - H with the plan set to what the tree reaches (TT3 −0.90, BL −0.95,
       the rest −1.05 to −1.10) and the routed repair's setup margin at
       0.35 ns
     - every SRAM within its window, 936,537 um², 687 hold cells (45 on SRAM
       inputs), setup +0.550 ns; 11.807 mW, and 22.44 mW at full load
       against release 1.2's 22.40
   * - J1, J2, J3
     - I with synthesis at medium effort; I with power recovery in the routed
       repair too; I with synthesis priced for switching power
     - 11.810 mW; 11.807 mW (the routed repair found nothing to recover);
       11.962 mW, whose tree came out 0.19 mW above I's though its logic drew
       0.12 mW less
   * - K2, L
     - I with a clock slew aim of 0.20 ns; I with the tone tables planned at
       −0.80 ns
     - 11.784 mW; 11.792 mW: the tone tables still took the trunk, because
       the tree stage's wire estimate makes a 2 mm clock wire some 0.5 ns
       slower than the routed one, and saw no nearer net early enough
   * - N
     - I with one feed wire from the root gate to a hub buffer below the
       middle of the tone tables' row, the tables' repeaters at the hub
     - 11.729 mW; the plan's clock buffers drew 0.210 mW against I's 0.262.
       TT0 and TT3, at the ends of the row, arrive at −0.91 and −0.90 ns, so
       their plan is −0.90. The release's layout is N's but for the routed
       repair's hold cells (620 against 629): N's tree stage also priced the
       clock wires as M did, which changed no tap

Trials M and M2 (the tree stage's clock wires priced as on Metal4 and Metal5)
and K1 were stopped: M chose the same nets as L, and the router prices clock
trunks by their layers whatever that setting says.

The clock plan
--------------

The plan's Clocks section gives each SRAM's window from its own paths on run
N's layout before the routed repair (``make sram-paths``), and the plan inside
it. The tree stage hangs each SRAM clock pin on a repeater of its own at the
nearest pin of the tree net, the trunk beside the root gate or the tone
tables' hub that comes nearest below the plan, and adds chain buffers; on
estimated wires, a 2 mm clock wire reads some 0.5 ns slower than once routed,
so the routed repair trims each pin again on extracted wires, one chain buffer
at a time. The free-running ``clk`` loads are padded with ``buf_1`` stages at
the pin to 0.10 ns before the mean, the free ``pclk`` branch to the gated
registers' mean, and each ``pclk`` leaf more than 0.07 ns before the latest one
gets a buffer. ``make clock_report`` reads the routed block and fails outside
a window. With TT0's plan set to +0.50 ns (the planted fault
``signoff/faults/sram_clock_plan.patch``) it failed on run C's layout::

    TT0   u_lane0.u_table.u_macro/A_CLK              +0.500     0.10   -1.044   -1.544   -0.411  FAIL
    FAIL: 1 clock plan items missed

Figures
-------

Release 1.2's figures come from its release build (commit aa9133c), read again
where marked (\*) with this release's extraction. Release 1.3's come from the
release run (below); its layout differs from run N's only in the routed
repair's hold cells.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.2
     - Release 1.3
   * - TT0, TT1, TT2, TT3 clock against the mean, slow (\*)
     - −0.018, −0.032, −0.692, −0.023 ns
     - −0.914, −1.007, −1.018, −0.895 ns (plans −0.90, −1.05, −1.05, −0.90)
   * - BANK0, BANK1, SB, BL clock against the mean, slow (\*)
     - −0.701, −0.305, −0.302, −0.717 ns
     - −1.126, −1.138, −1.109, −0.894 ns (plans −1.10, −1.10, −1.10, −0.95)
   * - Free-running ``clk`` registers against the mean, slow (\*)
     - −0.421 ns
     - −0.105 ns
   * - ``pclk`` registers' spread, slow (\*)
     - 0.510 ns
     - 0.077 ns
   * - ``clk`` registers' spread, slow (\*)
     - 0.716 ns
     - 0.284 ns
   * - Port skew, ``clk`` / ``pclk`` (sign-off, slow)
     - 0.455 / 0.271 ns
     - 0.137 / 0.042 ns
   * - Clock latency, ``clk`` (sign-off, slow)
     - 1.897 ns
     - 2.074 ns
   * - Setup buffers and inverters (placement)
     - 8,994
     - 8,291
   * - Rebuilt logic cells (setup repair)
     - 1,666
     - 1,532
   * - Hold cells: SRAM inputs, ports, free-running to gated, scan data,
       other (\*)
     - 2,516: 515, 168, 2, 1,273, 558
     - 620: 16, 59, 0, 258, 287
   * - Slew, capacitance and fanout buffers, port buffers
     - 84, 5, 513, 222
     - 95, 11, 433, 222
   * - Clock tree cells (buffers the tree builder and the plan put in)
     - 3,248
     - 2,761
   * - Logic cells (synthesis), registers
     - 40,183, 8,149
     - 40,160, 8,149
   * - Cell area (final database), utilization (placed database, as the
       floorplan check reads it)
     - 958,520 um², 46.7%
     - 934,035 um², 46.7%
   * - Setup, func, slow / typical / fast
     - +0.449 / +1.769 / +2.250 ns
     - +0.556 / +1.862 / +2.356 ns
   * - Hold, func, slow / typical / fast
     - +0.329 / +0.201 / +0.097 ns
     - +0.203 / +0.156 / +0.112 ns
   * - Setup and hold, shift, slow and fast
     - +1.404 / +0.097 ns
     - +1.427 / +0.112 ns
   * - Workload power (sign-off)
     - 11.763 mW
     - 11.729 mW
   * - Idle and full-load standard-cell power (``make power-ratio``)
     - 0.179 and 22.40 mW
     - 0.187 and 22.27 mW
   * - Static IR drop
     - 0.053%
     - 0.049%

Classes above 500 cells and their causes:

* Setup buffers and inverters (8,291): the placer's timing-driven buffering of
  the netlist's high-fanout nets under the kit's fanout limit of 8, with
  synthesis's own buffers taken out. Left to the repairs after placement (b1,
  b4), the same nets took larger buffers and more area, so the placer keeps
  it.
* Rebuilt logic (1,532): setup repair's cone rebuilding; it replaces cells
  rather than adding them.
* Hold cells: release 1.2's 2,516 had three causes, each fixed at it: SRAM
  clocks that happened to sit at the mean (515 on SRAM inputs, now 16), the
  hold repair's default of padding ends that met the margin and aiming past
  it, and padding on estimated wires before routing. No class is above 500
  now.
* Clock tree cells (2,761): the register tree, with leaf clusters of up to 100 um
  (release 1.2: 3,248 cells with clusters of 60 um), and the plan's own buffers.

Idle power
----------

``make power-split`` on release 1.2's layout and on run N's (the release's),
idle window, typical corner:

.. list-table::
   :header-rows: 1

   * - Part
     - Release 1.2
     - Release 1.3
   * - Free-running ``clk`` tree (buffers)
     - 0.0563 mW (15)
     - 0.0651 mW (19, four of them the plan's stages)
   * - ``pclk`` tree and its gate (buffers)
     - 0.0356 mW (23)
     - 0.0351 mW (26, the plan's stages among them)
   * - Registers
     - 0.0761 mW
     - 0.0761 mW
   * - Standard cells in all
     - 0.1789 mW
     - 0.1867 mW

The free-running stages cost 0.009 mW. The ``pclk`` stages cost nothing that
shows, because the tree around them came out with fewer large buffers. At full
load the tree from the root gate to the group gates, which now also carries
the SRAM feeds, drew 3.167 mW against 3.216, and the leaves below the group
gates 3.064 against 2.760 mW. The clock tree in all drew 6.958 mW at full
load against 6.696, and the logic 7.796 against 8.223 mW.

Record and release runs
-----------------------

``make signoff SIGNOFF_FLAGS="--record -j 8"`` on the working tree at commit
100a37e passed every check but ``rebuilt``, which compared release 1.2's
committed views with the new ones; the views were renewed from its build
(f8f4d8e) and its figures recorded (f150a14)::

    SIGNOFF FAIL demod (not signed off): 30 passed; failed: rebuilt; not applicable: frozen, levels, record

The project's own checks ran on the same build: scan shift through all eight
chains, the four-state run, ``make bench30``, the clock report (every item
passes), the census and the pin check.

``make signoff SIGNOFF_FLAGS="--release -j 8"`` on a clean checkout of the
commit tagged ``v1.3`` (10ce7d2), with the release bars, built the block to
GDS in about 10 minutes and signed it off::

    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       6 of 6 items passed, 1060 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS demod: 32 passed; not applicable: frozen, levels

The goals hold the workload's power (11.729 mW, at most 11.766) and the port
skew (0.146 ns, at most 0.40). The faults include the wrong SRAM plan value,
which the clock report caught. Its routed DEF equals the record run's. The
project's own checks passed on it: the floorplan and shift checks, scan shift,
the four-state run, ``make power-ratio`` (idle 0.187 mW, full load
22.27 mW), ``make bench30``, the clock report, the census and the pin
check (228 pins equal to release 1.2's). The whole run took 58
minutes.

The kit's extra DRC rules ran on the record run's GDS, whose DEF equals the
release's, with ``signoff run --only drc -j 3`` and a copy of
signoff/demod.toml in the build folder that leaves out ``[decks] extra_rules
= false``: 862 rules, 0 markers, 75 minutes.

``.ci/run`` on a clean clone of the tagged commit, with an empty ``HOME``,
passed in 12.5 minutes (the lock check was not applicable there, because that
clone had no sibling copy of the locked files when it started).

What failed or went unchecked
-----------------------------

* The record run on commit 100a37e failed the check ``rebuilt`` only, because
  the committed views were still release 1.2's; they were renewed from that
  run's build before the tag.
* The tree stage's estimate of a long clock wire is some 0.5 ns slow against
  the routed one, so the SRAM feeds are chosen on a poor estimate and the
  routed repair does the last trim. Better estimates were not found (M).
* The trials ran on layouts of the same inputs but not all from one stage;
  each row names what it changed against the one before.
* Density rules, the kit's extra DRC rules in the regular run and IR beyond
  the block's own share are as in release 1.2 (README, Open items).
