Interrupt ECO and release 1.4
=============================

Runs: ``make gds`` from the sources of release 1.3, trial runs of ``make eco``
on its routed database, the sign-off of the ECO configuration with ``--record``
on the working tree, and ``make signoff`` with ``--release`` on a clean
checkout of the commit tagged ``v1.4``, which signs off both blocks. The RTL,
testbench and constraint changes are the patch in eco/, applied by make to a
copy of the sources in build/eco/src.

Release 1.3's database
----------------------

``make gds`` rebuilt release 1.3's routed block from rtl/, constraints/ and
the layout scripts as they stand. Its DEF has the same MD5 sum
(38520249b431c4165aadaf047c5e981b) as the DEF of release 1.3's release run, and
the views written from it equal that run's, file for file. The ECO reads that
database and writes into the copy's build folder.

The change
----------

The first step adds 75 cells: 10 scan flip-flops, 34 gates, the port buffer of
``irq`` and 30 tap cells. It finds the registers it reads and rewires by their
names and the nets from their pins, and hangs each new flop on the nearest leaf
of the clock tree, reset tree and scan enable tree of a released register of
the same clock and reset. Eight ``clk`` flops went into chain 4 and the two
synchronizer flops into chain 7. Every released net that the new gates read is
read through a tap cell beside its driver (30 nets, 28 buffers and two
inverters where the net was full and only an inverter it drives had room). The
second step gives each of the ECO's own hold ends that misses 0.1 ns a delay
cell: one, on the scan path into ``u_csr.frame_done`` (0.095 ns in shift mode
at the fast corner). That makes 76 cells. Only the nets that gained or lost a
pin are routed again, 139 nets and two for the delay cell. The sign-off counts
195 nets rerouted, because the router also moved neighbouring wires.

The new paths, from the script's timing on the routed repair's extraction
(``build/eco/src/build/flow/reports/irq_ends.rpt``), in ns:

.. list-table::
   :header-rows: 1

   * - End
     - Setup slow
     - Setup fast
     - Hold slow
     - Hold fast
   * - ``u_csr.write_irq_enable``, ``u_csr.irq_enable[5:1]``, worst
     - +4.21
     - +5.77
     - +0.84
     - +0.30
   * - ``u_csr.frame_done``
     - +5.04
     - +6.09
     - +1.02
     - +0.35
   * - ``u_csr.irq_pending``
     - +2.30
     - +5.10
     - +1.17
     - +0.42
   * - ``u_irq_sync.meta`` (one ``clk`` period bound)
     - +5.56
     - +6.45
     -
     -
   * - ``irq`` (10 ns output budget)
     - +9.14
     - +9.83
     - +0.83
     - +0.28
   * - ``u_csr.rsp_rdata[5:1]``, worst (released read path with one new gate)
     - +0.52
     - +4.43
     - +0.85
     - +0.30
   * - scan ends in and after the new flops, worst
     - +38.27
     - +38.98
     - +0.40
     - +0.13

The path into ``irq`` was timed again after the release run, in the layout
tool's timer on the ECO'd database with the sign-off's extracted parasitics of
that run and the patched functional constraints (derates included), one corner
a session: setup +9.142 ns slow and +9.828 ns fast, hold +0.831 ns slow and
+0.276 ns fast, against the output delay of 10 ns (0 ns minimum) on ``pclk``.
The sign-off's own figures are in the table at the end.

Failed trials
-------------

* The first script read the status and timing with ideal clocks, because it
  did not mark the tree as built, and reported a hold miss of 0.69 ns that
  was not there.
* Read straight from their flip-flops, the lane acknowledges put 0.16 pF on
  ``u_lane3.mem_ack`` (1 ns slew), and the read path into ``rsp_rdata[28]``
  fell from +0.78 to +0.17 ns at the slow corner on the routed repair's
  extraction. Tap cells beside the drivers mended that.
* With taps only beyond 60 um and the read gates at the mean place of their
  nets, ``rsp_rdata[5]`` kept +0.25 ns: a tap stood on the released D net
  itself, and bit 5 took three gates. The read gates now stand at their
  registers, bit 5 takes one ``a21o`` like the others, and every released net
  that a new gate reads has a tap, which also keeps the address bits' loads.
* Gate names equal to the names of the nets they drive stopped the sign-off's
  netlist reader. New gates now take the prefix ``eco_``.
* The sign-off's electrical check failed twice: ``u_lane0.mem_ack`` and
  ``u_lane1.mem_ack`` drove nine pins with their taps (limit 8), and ``irq``
  met its flop with no port buffer. A full net is now tapped behind a buffer
  or inverter that it drives, and ``irq`` has its buffer.
* ``[frozen]`` failed on the order of the west pins (``presetn`` now follows
  ``irq``) and on an exception for fill cells that matched nothing, because
  the check does not count fill. Both were corrected in the configuration.
* The clock tree's leaves were taken as every net on a clock pin, which
  includes the net that feeds the transfer gate, so ``u_csr.irq_pending``
  arrived 0.65 ns before the registers' mean. Only nets whose loads are all
  flops now count.
* The database was written with the platform's via resistances, which the
  wire estimates use, so the views read the ``hop_*`` and ``res_*``
  clock-to-output up to 0.081 ns short of release 1.3's. The LEF's values are
  now set before each write, as release 1.3's flow leaves them.

Release run
-----------

A first release run, ``make signoff SIGNOFF_FLAGS="--release -j 6"`` on a clean
clone of 5842312, gave **SIGNOFF PASS** for the ECO's configuration, but
release 1.3's configuration failed its planted faults, with errors, not
catches: the disk filled while the sign-off copied the project for them,
because the clone now also holds the ECO's copy and build. Its rerun after
space was freed was cut off when the machine stopped, and its build folder was
lost with it. Commit cfd8d99 changed only how the ECO's copy keeps file dates.

The release run is ``make signoff SIGNOFF_FLAGS="--release -j 8"`` on a clean
clone of cfd8d99, the commit tagged ``v1.4``, with an empty home folder. It
rebuilt release 1.3's block (the same DEF, MD5 sum as above), applied the ECO
(the same DEF as the working tree's, MD5 sum 19978b3208a22a31341a65cfabf249ee)
and ran both configurations side by side, with the release bars. The ECO's
configuration gave **SIGNOFF PASS demod-irq: 31 passed** (lock, levels and
faults not applicable), release 1.3's **SIGNOFF PASS demod: 30 passed** (lock,
frozen, rebuilt and levels not applicable; its six planted faults all caught).
The lock check has no reference in a clean clone; in the working checkout
``signoff run`` with ``--only lock`` passed for both configurations. The
project's checks on release 1.3's block passed as at its release: floorplan and
scan targets (6 passed, utilization 46.7% on the placed database,
``8_placed``), the scan shift of all eight chains
(8,149 flops), the four-state run, power (0.1867 mW idle, 22.27 mW at full
load), every bench run at 30 bins (141 cycles a vector), the clock report, the
census (16 hold cells on SRAM inputs) and the pins (the 228 of release 1.2
equal). The project's checks on the ECO'd block ran in the clone's copy (``make
eco-checks``) and all passed: floorplan and scan targets (6 passed, utilization
47.8% on the ECO'd routed database, ``13_irq``), the scan shift of all eight chains (chain 4 now 1,160 flops, chain 7
91), the four-state run, power (0.1895 mW idle, 22.29 mW at full load, 0.85%),
every bench run at 30 bins (141 cycles a vector), the clock plan (every SRAM
within 0.056 ns of its plan, ``pclk`` spread 0.078 ns, free-running registers
−0.106 ns), the equivalence of the final netlist with the patched RTL
(EQUIVALENT), the views check (56 passed) and the pins (the 228 of release 1.2
equal, and ``irq`` new). The whole run took 103 minutes.

The power check of that run still held full-load power to 25.0 mW, where the
bar has been release 1.2's 22.40 mW since release 1.3. Commit 2ef884f set it to
22.40 mW, and ``make power-ratio`` with it on the release run's builds passed
for both blocks (22.27 and 22.29 mW) and failed with the bar set to 22.20 mW.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off unless named)
     - Release 1.3
     - Release 1.4
   * - Setup, slow / typical / fast, ``func``
     - +0.556 / +1.862 / +2.356 ns
     - +0.556 / +1.863 / +2.356 ns
   * - Hold, slow / typical / fast, ``func``
     - +0.203 / +0.156 / +0.112 ns
     - +0.203 / +0.156 / +0.112 ns
   * - Shift, setup slow / hold fast
     - +1.427 / +0.112 ns
     - +1.427 / +0.112 ns
   * - ``port_skew_ns``; ``clk``, ``pclk`` at the slow corner
     - 0.146; 0.137, 0.042 ns
     - 0.146; 0.138, 0.044 ns
   * - Clock latency ``clk``, slow
     - 2.074 ns
     - 2.075 ns
   * - Workload power (``power_mw``)
     - 11.729 mW
     - 11.755 mW
   * - Cell area; utilization, routed database (release 1.3: the final
       database, whose cells give 47.8%; its floorplan check reads the placed
       database, 46.7%)
     - 934,035 um²; 47.8%
     - 935,303 um²; 47.8%
   * - Registers; synthesized cells
     - 8,149; 41,694
     - 8,159; 41,551 (the patched RTL)
   * - IR drop
     - 0.049%
     - 0.049%
   * - DRC, LVS
     - 0 markers, clean
     - 0 markers, clean
   * - Mutants; coverage
     - 29/30, 19/20; 99.5% lines, 99.1% branches
     - 29/30, 19/20; 99.5% lines, 99.1% branches
   * - ``frozen``
     - not applicable
     - 76 added, 0 removed, 0 resized, 0 moved, 195 nets rerouted
   * - RTL check
     - 125 points on random cycles
     - 126 points on random cycles (of 26,210)

Not run: ``make census`` and ``make sram-paths`` on the ECO'd block (they
read release 1.3's layout stages). The kit's extra DRC rules ran by hand on
the release run's GDS of the ECO'd block, with a copy of the ECO's
configuration that sets ``[decks] extra_rules = true``, in ``signoff run``
with ``--only drc``: 862 rules, 0 markers, in 82 minutes. A first such
run, on the working tree's GDS of the same DEF, gave the same in 77 minutes.
