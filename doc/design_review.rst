Design review
=============

The plan was reviewed before design work from the hand-off sheet and the plan
alone, by working concrete cases through it. A second reading of the plan added
the cases R1 to R4, a review of the later change to the swap order the cases R5
to R8, and a review of the swap of single bins (release 1.2) the cases R9 to
R17, a review of the clock plan (release 1.3) the cases R18 to R20, a review of
the clock plan's release values the cases R21 to R28, and a review of the
interrupt ECO (release 1.4) the cases R29 to R38, and a review of the spare
cells (release 2.0) the cases from R39. Each row gives the failing
case, its severity, the fix that the plan and the specification took, and the
test or run that covers it. The bench runs are named as in ``design.json``.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - After reset no frame runs and the root clock gate is shut. A table or
       register write crosses into ``clk`` but no register sees an edge, so the
       write is lost with OKAY or ``apb_pready`` never rises.
     - serious
     - The root gate's enable also holds a synchronized pending APB request
       until its acknowledge.
     - ``idle_start``: every table loaded from idle after reset and read back,
       then a bit-exact frame
   * - 2
     - Gate shut, beat 0 of a frame arrives with the strobe; the gate opens one
       or two edges later and beats 0 and 1 are never stored.
     - serious
     - Pin registers on the free clock behind their own gate, two staging
       registers before the sample buffer write.
     - ``idle_start``: strobe on the first beat after a long idle, beats back to
       back
   * - 3
     - 30 bins, 8 slots: the two single-port banks swap about a bin a cycle, so
       the next receiver's late slots would accumulate into the old receiver's
       sums, and a bin named in slots 0 and 7 would be spilled early.
     - serious
     - A pair is spilled after the last slot naming it; each slot of the next
       receiver issues only when its bins are filled.
     - ``twice`` (8 slots, a bin in two slots), ``workload`` (``vector_cycles``)
   * - 4
     - ``res_tready`` low for about 750 cycles stalls the engine, which falls
       behind the fixed-rate input, and samples are overwritten.
     - serious
     - The stream never stalls the engine; a full FIFO drops beats, with a
       sticky bit and counts, and the specification gives the no-loss limit.
     - ``overflow``
   * - 5
     - ``presetn`` pulses while a baseline write waits; a new write in the first
       cycle after reset takes the old acknowledge and is lost or takes the old
       data.
     - serious
     - The ``clk`` side captures address and data when it first sees a request;
       after a ``pclk`` reset ``apb_pready`` stays low until the handshake reads
       idle.
     - ``reset_pclk``
   * - 6
     - Back-to-back frames: the hop step ends inside the next frame, which the
       sequencer already drives at the old tone.
     - moderate
     - Exchanges go to a next table, taken by a frame at its strobe.
     - ``hop``
   * - 7
     - A slot names one bin in two lanes; one product is lost.
     - moderate
     - Such a ``SCHED`` write is refused with ``apb_pslverr``.
     - ``twice``, ``apb_rules``
   * - 8
     - More noisy drive tones than free listen bins; the extra tone has no
       defined outcome.
     - moderate
     - It keeps its frequency, sends no beat and sets ``BLOCKED``.
     - ``hop``
   * - 9
     - ``rst_n`` asserts after a table write took effect but before ``pclk``
       sees the acknowledge; the write is answered with an error.
     - moderate
     - The specification says a transfer cut short by a ``clk`` reset may or
       may not have taken effect.
     - ``reset_clk``
   * - 10
     - A hopped tone's baselines belong to its old frequency, so its residual
       exceeds the threshold and it hops every frame.
     - moderate
     - A hopped tone is exempt through the first frame at its new frequency
       and sets ``STALE``; thresholds must exceed a touch's sum.
     - ``hop``
   * - 11
     - Lane 3's products cross up to 1.5 mm inside the multiply stage, 6.2 to
       6.7 ns with OCV.
     - moderate
     - Products are registered under each lane and moved by a transport stage.
     - placed timing at the slow corner
   * - 12
     - The SRAMs' input hold at the slow corner exceeds a flip-flop's
       clock-to-output, by about 0.7 ns on every input.
     - moderate
     - Hold delay is budgeted at every SRAM input.
     - hold at the slow and fast corners
   * - R1
     - A dropped result beat shifts every later result of the window onto the
       wrong bin, and a lost ``res_tlast`` merges two windows.
     - serious
     - After a drop the rest of the window is discarded but its last beat,
       which may take a reserved FIFO entry; a window that finds the entry
       taken is dropped whole.
     - ``overflow``
   * - R2
     - Listen bins left out of the schedule sum to 0 and always win as the
       quietest frequency; an unscheduled drive bin can exceed its threshold.
     - moderate
     - Only scheduled drive bins are tested and only scheduled listen bins are
       chosen.
     - ``hop``
   * - R3
     - Back to back, frame N+1 still measures a listen bin that frame N's hop
       step has exchanged, and hands the same frequency out again; the tone's
       exemption is spent at its old frequency.
     - moderate
     - A listen bin is not chosen until a frame has measured it with its new
       frequency; a tone stays exempt through the first frame at its new one.
     - ``hop``
   * - R4
     - A frame strobe falls between two hop beats; the sequencer applies the
       first at once while the block waits for the last.
     - moderate
     - Each exchange takes effect at the first strobe after its own beat; a
       beat in the strobe's cycle waits for the next strobe.
     - ``hop_edge``: the next frame's strobe one cycle before, in the cycle of,
       and after each of two hop beats
   * - R5
     - The swap in order of readiness: a close read of pair ``k`` could reach
       the bank before that pair's spill, and a bank cycle without a command
       is not free while fills read.
     - serious
     - A closing pass's reads start after the swap's last spill is written,
       and the next swap waits until they end.
     - every run with a window of several blocks (``workload``, ``long``)
   * - R6
     - The swap in order of readiness: a pair that no slot names has no first
       or last slot, so it might never be swapped and the close would read
       stale bank words.
     - moderate
     - Every pair goes in every swap; an unnamed pair may go from the first
       accumulate and comes after the named ones.
     - ``apb_rules`` on the case ``short`` (one slot, 20 unscheduled bins)
   * - R7
     - The swap after a block's last pass must not wait for the next block,
       or the frame never closes.
     - moderate
     - None needed: the swap starts with the pass's last sample. Stated in the
       plan.
     - ``apb_rules`` on the case ``short``, ``idle_start`` (frames that end with
       no further samples)
   * - R8
     - The throughput bound of ``2P + 5`` cycles a pass exceeds the 32 cycles of
       slack from 27 bins on, not only at 29 and 30.
     - minor
     - Stated in the plan and the interface document; ``BINS`` is 24.
     - ``worst_schedule``; ``make bench30``
   * - R9
     - A schedule changed between frames leaves bins that the new schedule no
       longer names with the old first and last slots, so they compete with
       named bins: 30 bins, frame A names bins 0 to 13 twice, frame B bins 14
       to 29 twice, stall 30 and 145 cycles a vector.
     - serious
     - The records are cleared whenever no frame runs, the only time the
       schedule can change, and a bit marks a named bin. Stated in the plan;
       the RTL already cleared them.
     - ``reschedule`` (``make bench``, and at 24 to 30 bins ``make
       bench-bins``): the schedule changes between two frames without a
       reset, and the second frame is bit-exact within the stall bound
   * - R10
     - No swap precedes the first pass after a ``clk`` reset, so the pass could
       wait forever on its tags or add to stale sums.
     - serious
     - None needed: tags reset to the first pass and bins to zero. Stated in
       the plan.
     - ``reset_clk``: reset in mid-frame, then a bit-exact frame
   * - R11
     - The plan said a bin "goes" both when it is chosen and when its command
       is registered, one cycle apart, so the bound read one cycle too high
       or too low.
     - minor
     - The plan separates the choice from the command and gives the tag's turn
       and the first issue against each.
     - ``make bench-bins``: ``worst_derived`` and ``worst_schedule`` at 24 to
       30 bins
   * - R12
     - The bound's eight slots at 24 bins conflicted with "ceil(BINS/4) slots",
       and the 27 to 30 bin schedules cannot run on a 24-bin build.
     - minor
     - Slots are 1 to 8 at any ``BINS``. The bench is built at every ``BINS``
       from 24 to 30 for those schedules.
     - ``make bench-bins``, ``make bench30``
   * - R13
     - A bin named in three slots can wrap its 28-bit sums.
     - minor
     - None needed: sums are modulo 2^28 in the interface document, and the
       model wraps the same way. Stated in the plan.
     - ``twice`` (one bin in two slots)
   * - R14
     - No rule for an APB access that meets an engine read of a tone table or
       the baseline memory.
     - minor
     - None needed: the interface document's request table keeps tone tables
       to APB while no frame runs, and gives the engine the baseline memory
       first.
     - ``apb_rules``
   * - R15
     - The swap into a frame's first pass runs in the previous frame's order,
       so the bound does not hold for it.
     - minor
     - Stated in the plan: that swap ends while the engine waits for the
       frame's first block, so no rate is lost.
     - ``hop`` (frames back to back and after idle)
   * - R16
     - The swap after a block's last receiver chooses zero or bank fill for
       the next block before its strobe, which is wrong if a frame can end in
       mid-window.
     - minor
     - None needed: a frame is a whole number of windows (``CONFIG``). Stated
       in the plan.
     - ``long`` (one window of 8 blocks), ``workload`` (2 windows of 2 blocks)
   * - R17
     - Release 1.1's bound at 30 bins is 145.5 cycles a vector, not 145.
     - minor
     - The plan gives the bound and the measured 145 apart.
     - run record 17
   * - R18
     - An SRAM clock at the late edge of its ±0.10 ns window lies 0.014 to
       0.031 ns past its own hold bound (all but TT3). Its worst input then
       holds 0.087 to 0.094 ns at the fast corner, under the routed repair's
       0.1 ns margin, so hold cells return on those inputs.
     - minor
     - None in the plan: the window stays at ±0.10 ns, the tree cannot reach
       0.10 ns before the bound on every SRAM, and the routed repair pads the
       few inputs that fall under the margin. The SRAM-input hold cells are
       counted in every run.
     - ``make census``, run record 18
   * - R19
     - The clock plan counts 8,060 ``clk`` registers where the Size section
       gave 8,030.
     - minor
     - The Size section gives the release's 8,149 registers, 8,060 on
       ``clk`` and 89 on ``pclk``.
     - run record 18
   * - R20
     - The plan did not say where the root gate's enable comes from. If it
       took the registered ``pin_valid``, the first beat after idle would open
       the gate at edge N+2, and a second beat at N+1 would overwrite the first
       before a staging register took it.
     - minor (plan text)
     - The root enable flop takes ``smp_valid`` straight from the port, as the
       RTL has it since release 1.0, so the gate passes edge N+1. The plan
       now says so.
     - every bench run: the bench sends each vector's four beats back to
       back, the first frame's from idle with the root gate closed
   * - R21
     - Leaf clusters of 100 um hold about 8.3 registers at the density that
       60 um clusters gave, so about half the leaf drivers would exceed the
       library's fanout limit of 8, and the idle trees have no fanout aim.
     - not seen in the layout
     - The tree builder's cluster size is the fanout limit of 8 (settings,
       clock tree stage), whatever the diameter, and the idle trees are
       rebuilt in place with the tree builder's levels. The plan now states
       the cap.
     - sign-off fanout check of the release run on v1.3 (no violation)
   * - R22
     - TT1, TT2 and BANK1 are planned earlier than their feed reaches
       (−1.01, −1.02 and −1.05 ns), and chain buffers only add delay, so a
       routed shift of +0.06 ns would take BANK1 out of its window.
     - minor
     - The plan now gives TT1's and TT2's reach on the routed wires. The
       values stay, because release 1.3's layout is frozen. The clock report
       fails a pin outside its window in every run.
     - ``make clock_report`` on v1.3 and on the ECO'd block: TT1 −1.007,
       TT2 −1.018, BANK1 −1.138 ns, all inside their windows
   * - R23
     - The ±0.10 ns window is a tolerance and not derived from the hold
       bound. Its late edge passes the bound of TT0, TT1, TT3 and SB, and SB's
       plan lies 0.01 ns past its bound, while the plan listed SB among the
       SRAMs that need no hold cells.
     - minor
     - The plan now calls the window a tolerance and names the SRAMs that can
       take hold cells. The routed repair pads them to 0.1 ns.
     - ``make census`` (16 hold cells on SRAM inputs) and the sign-off hold
       check at the fast corner (+0.112 ns), release run on v1.3
   * - R24
     - "About 1 ns early" does not follow from the stated 0.2 ns launch
       delay, which gives 0.76 ns. The table's bounds imply that the worst
       inputs change 0.03 to 0.26 ns after the mean at the fast corner.
     - minor (plan text)
     - The plan now gives the inputs' range and 0.6 to 1.1 ns.
     - plan table, run record 18 (run N)
   * - R25
     - One pass of the ``pclk`` leaf rule keeps the spread under 0.15 ns
       only where it was at most 0.22 ns before (leaves at 0, 0.075 and 0.25
       ns early end 0.175 ns apart).
     - minor
     - The plan now states the limit of the rule. The clock report fails a
       spread above 0.15 ns on the routed block.
     - ``make clock_report``: 0.077 ns on v1.3
   * - R26
     - The plan gave the input setup slack as 3.5 to 4 ns, the table implies
       3.55 to 4.27 ns.
     - minor (plan text)
     - Corrected. No planned value depends on it.
     - plan table
   * - R27
     - If the free-running padding stood at the ``clk`` pin ahead of the root
       gate, it would delay every register alike and the pin registers would
       stay 0.42 ns early.
     - minor (plan text)
     - The root gate and the SRAM feeds tap the pin ahead of the padding, as
       the clock tree stage builds it. The plan now says so.
     - ``make clock_report``: free-running registers −0.105 ns from the
       mean on v1.3
   * - R28
     - The plan gives no idle power budget, so the idle target cannot be
       checked from it.
     - minor (plan text)
     - The plan now gives the idle trees' share and the release's idle and
       full-load power.
     - ``make power-ratio``, release run on v1.3
   * - R29
     - If a released status flop had a clock gate of its own, its D pin
       would not carry its next state, and a flag built from D would fall
       with the bit still set, so ``irq`` would drop while work is pending.
     - serious if true
     - Status bits 1 to 4 are plain flops on the engine clock in release
       1.3 (no gate of their own), so D is their next state. The plan now
       says so.
     - the sign-off's equivalence and RTL checks of the ECO'd netlist, whose
       flag and status registers match the RTL's next states
   * - R30
     - A bit set and cleared within one ``clk`` cycle (a clear-all write
       answered one cycle after a frame end) makes a flag pulse shorter than a
       ``pclk`` period, so ``irq`` shows nothing or one ``pclk`` cycle, against
       the table's "second ``pclk`` edge".
     - minor
     - The interface now calls ``irq`` a level, says such a pulse may not
       show, and that firmware reads ``STATUS`` and clears only the bits it
       has read.
     - ``apb_rules``: a clear of every bit answered one edge after a strobe
       sets ``STROBE_IN_FRAME``; ``irq`` low when it completes, high for one
       ``pclk`` cycle at most
   * - R31
     - The placement rule "nearest leaf of its own clock's tree" could hang
       the synchronizer behind the APB request gate, where a frame end
       between transfers would never reach ``irq``.
     - serious if true
     - The ECO finds the tree from the APB acknowledge synchronizer, which is
       on the free-running ``pclk`` tree, and the plan now says so.
     - ``irq`` held-through-idle and frame-end checks of the bench on the
       ECO'd netlist (gate-level runs of the sign-off)
   * - R32
     - The first transfer after ``presetn`` cannot start at a fixed seventh
       ``pclk`` edge while a baseline access that the ``clk`` side saw before
       the reset (up to 23 ``clk`` cycles) is still open (released text).
     - minor (interface text)
     - The table now says "or later while a request that the ``clk`` side saw
       before the reset is still open", as the ``presetn`` rule above it does.
     - ``reset_pclk``: ``presetn`` cuts baseline writes held by a close, and
       the first transfer starts after the seventh ``pclk`` edge
   * - R33
     - ``presetn`` alone: "keep their values" ignored a transfer that the
       ``clk`` side had already seen, which still completes there.
     - minor (interface text)
     - The Resets section now names that exception.
     - ``reset_pclk``
   * - R34
     - The synchronizer must be reset by the synchronized ``presetn``, or
       ``irq`` returns at the second edge and its release is asynchronous.
     - minor (plan text)
     - It is (``u_irq_sync`` takes the ``pclk`` domain's synchronized reset);
       the plan's table now says so.
     - ``reset_pclk``: ``irq`` high again at the fourth ``pclk`` edge
   * - R35
     - After a scan shift the flag, the enables and the bits hold shifted
       values, so ``irq`` can stay high with nothing pending until a ``clk``
       reset.
     - minor (interface text)
     - The interface now requires both resets after test mode.
     - ``reset_clk``: a scan shift with ``irq`` high, then both resets;
       ``irq`` low and every register at its reset value
   * - R36
     - The plan quoted 0.30 mW as the sheet's idle limit.
     - minor (plan text)
     - It is the project's idle target; the plan now says so.
     - ``make power-ratio`` on the ECO'd block
   * - R37
     - An edge may count late for up to one ``clk`` period after the flag
       changes, because the crossing's wire is bounded only there, not just
       within a flop's setup and hold window.
     - minor (interface text)
     - The Interrupt section now says so. ``irq`` still follows before the
       clearing transfer completes.
     - by reading
   * - R38
     - The register rules on ``DROPS``, ``SCHED`` and ``CONFIG`` had landed in
       the Interrupt section.
     - minor (interface text)
     - Moved back under the register map.
     - by reading
   * - R39
     - The interrupt redone in metal only: ``irq`` cannot leave the block,
       since a metal-only change cannot add a pin, and no spare port is
       reserved.
     - serious
     - None in the layout: this base keeps release 1.4's 229 pins. The plan
       now says that a new port needs a new base and that such a change ends
       at ``STATUS`` and ``IRQ_ENABLE``.
     - by reading
   * - R40
     - A spare flip-flop stitched into a chain as the plan said, with its
       ``SCE`` still tied low, loads ``D`` during shift and breaks the chain;
       with the gate's ``SCE`` tied low it is not clocked in shift at all.
     - serious
     - The plan's steps now move the flop's ``SCE`` to ``scan_en`` and the
       gate's ``SCE`` to ``scan_mode``, with ``SCD`` and ``Q`` in the chain.
     - by reading (no metal change is made in this release)
   * - R41
     - The ``csr0`` and ``csr1`` gates sat below the root gate, so a register
       written while no frame runs, such as a ``FRAME_DONE`` clear, could
       miss its edge.
     - serious if true
     - The root gate opens for every APB transfer, so the engine clock does
       run for writes, but the right leaf is the transfer gate's. The plan
       now moves a used gate's ``CLK`` to the leaf that the new registers
       need; the gates now park on the nearest register leaf.
     - by reading; the floorplan check holds each gate on its clock's tree
   * - R42
     - A fix on the accumulate path takes a wire of up to twice the reach,
       0.7 to 1.3 ns at the slow corner, against about 0.5 ns of slack.
     - minor
     - The plan states the cost of the reach and that such a fix is not
       possible in metal only.
     - by reading
   * - R43
     - "Measured along the axes" could mean each axis alone, and a grid of
       15 um leaves points between grid points up to 15 um farther.
     - minor
     - The plan says the sum of the distances in x and y, measured at the
       grid points, and what lies between them.
     - floorplan check (spare cells, reach at the grid points)
   * - R44
     - The cluster table gave 11 tie-low cells where 77 low pins need 10, and
       the text 43 cells.
     - minor
     - Table corrected to 10 (43 cells, 627.8 um²).
     - floorplan check (tie cells by pin count)
   * - R45
     - "81 gates" at the register interface counted the three buffers.
     - minor
     - 78 gates and three strong buffers.
     - by reading
   * - R46
     - Only ``flop_0``'s reset was rewired, so the other spare flops used by a
       fix would leave reset unknown against the register map's 0.
     - minor
     - Every flip-flop used takes its domain's reset.
     - by reading
   * - R47
     - The tie rule said every input, but the clock pins and the gate's
       enable are not tied, and the check cannot hold a layout after a fix.
     - minor
     - The rule names the untied pins, and the check is for the base layout.
     - floorplan check
   * - R48
     - The ``apb`` gate's idle figure left out the clock pin's own switching,
       and the engine clusters' leakage was called nothing.
     - minor
     - The figures come from the release run's power (run record 20) and the
       leakage at the slow corner is stated.
     - ``make power-ratio`` and the sign-off's power at the workload
   * - R49
     - A compare against a new field needs its register bits, and a cluster
       has four flip-flops.
     - minor
     - The plan states the limit.
     - by reading


The swap in order of readiness was reviewed from the plan and interface
document alone. The review also found sound the pair readiness, the stall
bound, the fill, spill and tag timing, the bank addresses of the close reads,
the result order and ``res_tlast``, the one- and eight-slot cases, result
bursts, the hop monitor's use of closed results, sample overrun and reset in
mid-frame.

The swap of single bins was reviewed from the hand-off sheet and the plan alone,
with a cycle model of the plan's four steps. It also found sound the stall bound
under its own rules (no schedule from a search beat it), one to eight slots
with every pass closing (62 cycles a pass at one slot and 30 bins), the bank
and address choice across the wrap from receiver 15 to 0, the absence of bank
conflicts and of a fill that reads a word before its spill, the order of
spill, fill and accumulate in the register file, and the budget of 278 cycles a
pass at 30 bins.

Checked and found sound in the first review: macro sizes and total macro area
(526,984 um²), the standard-cell estimate against the core at 48%, macro rows,
channels and pin edges, the SRAM read path, the one-cycle accumulate with a
parallel-prefix adder, the root-gate enable path, the port budgets, throughput
at 24 and 28 bins, arithmetic widths, memory depths, one-slot schedules, the
idle power estimate and static IR drop with full-length TopMetal1 pins.

The clock plan was reviewed from the hand-off sheet and the plan alone, by
hand from the plan's figures and the kit's Liberty tables, without a timing
run. It read the plan's first values, derived from run A of run record 18.
It also found sound an SRAM read and a write in consecutive cycles at both
ends of the window (read setup slack at least 0.77 ns), the SRAM inputs' setup
at the slow corner (at least 3.24 ns), a scan shift through the registers that
face the SRAMs, which are disabled in test, and the arithmetic of the bounds
table.

The clock plan's release values (run N of run record 18) were reviewed again
from the hand-off sheet and the plan's Clocks section alone, by hand. That gave
R21 to R28. The review also recomputed and found consistent every "latest for
hold" value of the table (within 0.005 ns), the order of the read and setup
bounds against the planned arrivals, the values of TT0, TT3, BANK0 and BL, the
free-running ``clk`` arrival against the port skew goal, and the ``pclk``
register counts. The "latest for read" values could not be recomputed from
the section alone.

The interrupt ECO was reviewed from the hand-off sheet, the plan's Interrupt
ECO section and the interface sections that the change touches (with Engine
clock in idle and Transfer timing, from which they count edges), by working
six cases edge by edge. That gave R29 to R38. The review also found sound the
last enabled bit cleared while a new frame ends, with and without its enable;
an ``IRQ_ENABLE`` write with a bit pending, both ways; each reset alone with
``irq`` high; the first access after ``rst_n``; ``irq`` held with the engine
clock stopped and cleared by a transfer inside the gate's window; the chain
insertion; that no new flop needs an edge that the root gate does not pass;
and the cell estimate's arithmetic. It did not check the synchronizer's idle
power figure or whether the flag's 1 mm wire needs repeaters.

The spare cells were reviewed from the hand-off sheet, the plan's Spare cells
section and the interface's register map alone, by working four changes
through them in the metal layers only: release 1.4's interrupt, a one-gate fix
in a lane's accumulate, a changed compare in the hop monitor's threshold test
and a new ``pclk`` flip-flop in the APB slave. That gave R39 to R49. The
reviewer timed small netlists of the kit's cells for the gate's added clock
delay and the flop holding the gate, and recomputed the tie counts, leakage and
box fill. The review found the interrupt's flip-flops and gates within the
register interface's clusters, a ``>=`` in place of ``>`` possible with one
spare inverter and swapped operand pins, and the ``pclk`` flip-flop's timing
sound.
