Demodulator plan
================

``demod`` is the only demodulator of a touch and active-stylus controller. It
takes the 16 receive ADCs of a 16 × 16-electrode panel at 1 MS/s, correlates
every receiver against up to ``BINS`` tones with four complex multiply lanes,
closes windows into 16-bit complex results on a 64-bit AXI4-Stream, and moves
noisy drive tones to quiet listen frequencies between frames. It is one flat
block on IHP SG13G2, clocked at 144 MHz (``clk``) with an APB3 port on its own
48 MHz clock (``pclk``). This document is the specification of the block's
architecture, floorplan and clocking. What the ports and registers do is in the
Demodulator interface document, which a testbench can be written from alone.

Numbers
-------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - From
   * - Engine clock
     - 144 MHz, 6.944 ns
     - 144 cycles a vector at 1 MS/s
   * - APB clock
     - 48 MHz, 20.833 ns
     - asynchronous to ``clk``
   * - Bins per receiver (``BINS``)
     - 24 (24 to 30 accepted)
     - 16 drive, 4 stylus, ``BINS``-20 listen; chosen from the trial
       synthesis (see Size)
   * - Slots a sample
     - 1 to 8 at any ``BINS``, ceil(``BINS``/4) to name every bin once
     - four lanes a slot
   * - Block
     - 32 vectors, 4,608 cycles
     - ping-pong half of the sample buffer
   * - Accumulator
     - 28 bits
     - 256 samples × 2^18 product, with 2 bits spare
   * - Result
     - 16 bits, shift 0 to 12, round half up
     -
   * - Hop sums
     - 32 bits, saturating
     - 16 receivers × 16 windows × 49,152 < 2^32

The accumulator width follows from the largest window. A product of two
10-bit signed numbers lies within ±2^18, and a window holds at most 256 samples,
so a bin named once in the schedule needs 27 bits. The 28th bit allows a bin to
be named in two slots. A bin named in more slots can wrap, modulo 2^28 as the
interface document states.

Data flow
---------

Samples arrive as four 10-bit samples a beat, four beats a vector. They are
registered at the pins, staged twice and written into the sample buffer (SB),
one 256 × 64 SRAM holding two blocks of 32 vectors, one beat a word. While one
block fills, the engine processes the other.

The engine works receiver by receiver. For receiver ``r`` it first fills the
register file with the receiver's running sums, then passes every sample of the
block through the schedule's slots, four lanes a cycle, and finally spills the
sums. Each lane computes its bin's phase, reads its own tone table (TT0 to TT3,
256 × 32 each, one quarter-wave of cosine and sine), rotates by quadrant and
multiplies the sample by the cosine and sine. The products are added into the
bin's 28-bit ``I`` and ``Q`` in the accumulator register file.

The register file holds one receiver's bins. Two 256 × 64 banks keep every
receiver's sums between blocks of a window, one bin a word at address
``{r, b[4:1]}``. Bin ``b`` of receiver ``r`` is kept in BANK0 when ``b[0]`` and
``r[0]`` are equal and in BANK1 otherwise, so that each bin's spill and the next
receiver's fill of it fall in different banks (see Swap timeline). In a
window's first block the fill writes zeros and the banks are not read. After
its last block the spilled sums are read back for the window close.

The window close rounds, subtracts the baseline from the baseline memory BL
(256 × 32, one complex 16-bit word a receiver and drive tone), saturates, packs
two bins a beat and hands the beats to the result FIFO. It also hands every
closed bin to the hop monitor, which keeps the frame's magnitude sums and runs
the hop step at the frame's end.

.. list-table::
   :header-rows: 1

   * - Unit
     - Job
   * - ``sample_in``
     - pin registers on their own clock gate, two staging registers, beat,
       vector, block and frame counting, frame table copy at the strobe
   * - ``sample_buffer``
     - SB, write first, prefetched engine reads
   * - ``engine_ctrl``
     - block queue, receiver passes, slot issue, fill and spill sequencing,
       engine frequency table
   * - ``tone_lane`` × 4
     - phase, tone table read, quadrant, two 10 × 10 multiplies
   * - ``acc_regfile``
     - ``BINS`` × (28-bit ``I``, 28-bit ``Q``), four accumulate, two fill and
       two spill ports
   * - ``bank_ctrl``
     - BANK0 and BANK1
   * - ``window_close``
     - round, baseline, saturate, pack, BL
   * - ``result_out``
     - result FIFO with window-aware dropping, AXI4-Stream master
   * - ``hop_monitor``
     - magnitude sums, hop step, tone-update register
   * - ``apb_slave``, ``apb_cdc``, ``csr``
     - APB3 on ``pclk``, request and acknowledge crossing, registers on ``clk``

Every SRAM, clock gate and synchronizer stands behind a wrapper
(``sram_256x64``, ``sram_256x32``, ``clock_gate``, ``sync_2ff``,
``reset_sync``).

Pipeline
--------

The SRAMs' clock-to-output is about 5.15 ns at the slow corner, 5.4 ns with 5%
OCV, against 6.74 ns of period after setup uncertainty. Every SRAM output is
therefore captured by flip-flops at its pins, with no logic in between, and
every SRAM input comes from flip-flops at its pins. A read takes two cycles.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - E0
     - issue: slot, four bins, sample, vector index ``n``
   * - E1
     - phase = (``F[b]`` × ``n``) mod 1024
   * - E2
     - tone table address at the macro
   * - E3
     - tone table read, captured at its pins
   * - E4
     - quadrant rotation, two 10 × 10 multiplies, registered under the lane
   * - E5
     - transport to registers beside the register file
   * - E6
     - accumulate: read the bin, add, write back, in one cycle

The accumulate stage is the block's hardest path: a ``BINS``:1 read
multiplexer, a 28-bit add and the write select of six write ports, about 5.9 ns
estimated against 6.74 ns. Because the read, add and write-back finish in one
cycle, a bin hit on consecutive cycles needs no bypass. The register file is
bit-sliced so that each read multiplexer stays inside its slice and only the
carry chains cross.

Lane 3's products travel up to 1.5 mm from under TT3 to the register file. The
transport stage E5 gives that wire a cycle of its own.

Swap timeline
-------------

Each bin of the register file carries a tag that says which receiver pass it
holds. A slot issues only when every valid lane's bin holds the current pass.
Between passes the swap moves the bins one at a time, each on its own:

1. The swap after a pass starts with its last vector, whether or not the next
   block has arrived. A bin may be chosen once the last slot that names it has
   accumulated in that vector, which is seven cycles after that slot issued.
   Each bin's last slot is recorded from the first vector of every pass, and
   its first slot, with a bit that says the bin is named, from the first pass
   of a frame. The records are cleared whenever no frame runs, which is the
   only time the schedule can change, so a bin that the new schedule leaves out
   is seen as not named. A bin that no slot names may be chosen from the first
   accumulate of the last vector.
2. Every bin goes in every swap, one chosen a cycle. Of the bins that may be
   chosen, the one whose first slot is earliest goes first (the lowest bin among
   equals), because the next receiver's first vector needs it first. A bin that
   no slot names is chosen only in a cycle in which no named bin may be.
3. A bin's command is registered in the cycle after it was chosen, and reads
   the bin through the spill port of its parity. In the next cycle the spill is
   registered at the pins of the old receiver's bank for the bin, with the old
   receiver's address, and the fill read at the pins of the other bank, with
   the next receiver's address. Both banks are accessed in the same cycle, so
   commands can follow each other in every cycle, and the fill port writes the
   bin four cycles after its command. In a window's first block the fill writes
   zeros in the command's cycle and no bank is read. A frame is a whole number
   of windows, so the swap after a block's last receiver knows from that block
   whether receiver 0 of the next block starts a window.
4. The bin's tag turns when it is chosen. A slot that names it issues at the
   earliest in the command's cycle and accumulates six cycles later, two cycles
   after the fill.

After a reset of ``clk`` every tag shows the first pass and every bin holds
zero, which is what the first pass needs, so it starts without a swap. A reset
of ``pclk`` alone does not reach the engine.

The swap's order follows the schedule, so the window close cannot take the bins
from the spill ports. After a window's last pass, once the swap's last spill
has been written, the bins are read back from the banks one pair a read (bin
``2k`` from bank ``r[0]``, bin ``2k+1`` from the other, at the same address),
one pair every second cycle in bin order, and the next swap waits until they
are all read. A read-back is not started in a cycle whose bank access belongs
to a command, so reads and commands never share a bank cycle. A read-back takes
``2P`` cycles, ``P`` = ⌈``BINS`` / 2⌉.

The stall of the next pass is bounded as follows, with ``S`` slots and ``B``
named bins (at most ``BINS``). Let slot ``s`` of the last vector issue at cycle
``T`` + ``s``, so that a bin whose last slot is ``l`` may be chosen from ``T`` +
``l`` + 7 on, and slot ``j`` of the next pass's first vector issues at ``T`` +
``S`` + ``j`` + ``D_j``, where ``D_j`` is the stall so far. The bins that this
slot and the slots before it name must have been chosen by the cycle before.
Take the bins whose first slot is ``j`` or earlier, and let ``τ`` be the last
cycle before the last of them is chosen in which the swap was idle or chose
another bin. All of them that are chosen after ``τ`` could not be chosen at
``τ``, so their last slot is at least ``u`` = ``τ`` - ``T`` - 6, and from ``τ``
on they are chosen one a cycle. There are at
most ``4(j + 1)`` of them (they are named in slots 0 to ``j``), at most
``4(S - u)`` (they are named again in slots ``u`` to ``S`` - 1) and at most
``B``. Hence

    ``D_j ≤ u - j + 7 - S + min(4(j + 1), 4(S - u), B)``

and the stall of a pass, ``D``, is the largest of these over ``u`` and ``j``
from 0 to ``S`` - 1. Slots of later vectors never wait, since every named bin
has gone by then. The bound holds between the passes of a frame. The swap into
a frame's first pass runs in the order of the frame before, so it can take
longer, but it ends while the engine waits for the frame's first block.

.. list-table::
   :header-rows: 1

   * - ``BINS``
     - ``D``, eight slots
     - Worst ``(u, j)``
     - Cycles a pass
     - Cycles a vector
   * - 24 to 26
     - 20
     - (2, 5)
     - 276
     - 138
   * - 27
     - 21
     - (1, 6)
     - 277
     - 138.5
   * - 28 to 30
     - 22
     - (1, 6), and (0, 7) at 30
     - 278
     - 139

The bound is reached by these schedules. The testbench runs them on the RTL
built at every ``BINS`` from 24 to 30, with eight slots:

* ``(2, 5)``: slots 0 and 1 name eight bins, slots 2 to 5 name 16 others once,
  and slots 6 and 7 name the first eight again in reverse order. Nothing may go
  before the last vector's slot 2 has accumulated, and from then on the 24 bins
  that the next vector's slots 0 to 5 need go one a cycle.
* ``(1, 6)``: slot 0 names four bins that slot 7 names again, and slots 1 to 6
  name 24 others once.
* ``(0, 7)`` at 30 bins: every bin named once in ascending order, which is the
  workload's schedule.

With eight slots a pass takes 256 cycles of issue and the budget is 288
(4,608 / 16), so the stall may be at most 32 cycles. It is at most 22 at every
``BINS`` from 24 to 30, so a block takes at most 16 × 278 = 4,448 cycles, 139 a
vector, for every legal schedule. With fewer slots ``32S + D`` is at most 246
(seven slots). A closing pass's read-back adds ``2P`` + 3 cycles before the next
swap can start, which delays a pass only when ``S`` is small: a pass then takes
at most ``2P + BINS`` + 20 cycles, 80 at 30 bins, far within its budget. The
bench figure ``vector_cycles`` (cycles from a window's last sample beat to its
``res_tlast``, divided by 32 and rounded up) also counts the last receiver's
swap, read-back and close, about 80 cycles, and must stay at or below 144.

The moves that the swap replaced are kept here because they set its design.
Release 1.1 moved bins ``2k`` and ``2k+1`` together, with even bins in BANK0
and odd bins in BANK1, one pair every second cycle. A pair could go only when
both bins were done and was needed when either was first named, so a schedule
whose first slots name one bin of every pair and whose last slots name the
other stalled each pass by up to ``2P + 5`` cycles, a bound of 145.5 cycles a
vector at 30 bins, and 145 was measured (run record 17). Moving bins one at a
time in the same banks would not have been enough: a schedule that names only
even bins leaves all the work to BANK0, one bin every second cycle. With the
bank chosen by ``b[0]`` and ``r[0]``, every bin's two accesses fall in
different banks in one cycle, whatever the schedule.

Size
----

``BINS`` sizes the register file and most of the area. The sheet's figure of
about 31,000 cells is an estimate made before the RTL. The first synthesis at
28 bins gave 51,240 logic cells (buffers and ties aside) and 8,486 registers.
At 24 bins it gave 46,458 cells, the nearest to the estimate that the accepted
range allows, so ``BINS`` is 24: 16 drive, 4 stylus and 4 listen bins, in six
slots (run record 01).

Since group clock gates replaced the hold multiplexers after freeze, and the
swap moved single bins (release 1.2), the design at 24 bins synthesizes to
40,160 logic cells and 8,149 registers, 8,060 on ``clk`` and 89 on ``pclk``
(run record 18). That count is the design's size; nothing was added or left out
to move it. The estimate left out most of the storage outside the register file
and the banks: the three frequency tables (720 bits), the thresholds (512), the
schedule (256), the 16-entry result FIFO with its extra entry (about 1,100) and
the hop sums (640), about 3,200 registers with their scan and gating, and the
fill, spill and accumulate multiplexers of a register file that has six write
ports.

Clocks
------

``clk`` carries one clock gate near the root for the whole engine. It is open
while a frame collects or is processed, while blocks or result beats wait, while
a hop beat is pending, and while an APB request is pending (synchronized, held
until its acknowledge), so that register and table writes made in idle get a
clock. Its enable comes straight from a flip-flop placed beside it, because a
gate that high in the tree loses the tree's insertion delay from its enable's
cycle.

The sample-bus pin registers sit on the free clock behind their own gate,
enabled by ``smp_valid``. The root gate's enable flop also takes ``smp_valid``
straight from the port, so a beat that the pin registers capture at edge N
opens the root gate for edge N+1, where the first of two staging registers
takes it. No beat is lost on leaving idle, even with beats back to back.

Below the root gate, register groups with an enable (register-file bins, lane
pipelines, register groups, FIFO entries, sums) have their own gates. So do
registers that load every cycle but are read only in some: a pipeline stage is
clocked only when its input stage is valid, an SRAM read capture only in the
cycle its read data is on the macro pins, and the hop step's registers only
outside its idle state. Each of these gates is enabled from flip-flops through a
few gates, and a register whose next value needs a late condition stays on the
engine clock. The SRAMs are disabled when not accessed. In idle, with ``pclk``
running and no APB traffic, only the clock root, the pin registers' gates, the
crossing's synchronizers and the reset synchronizers toggle in ``clk``. The
sheet's idle limit is 15% of full-load standard-cell power, clock tree included.

The clock tree is laid out for the power it draws in each state:

* The free-running loads of ``clk`` (the root gate and its enable flop, the
  reset synchronizer, the sample-bus pin registers and their gate, the
  crossing's synchronizers) sit in two rows beside the ``clk`` pin, so that
  about 0.4 mm of clock wire toggles in idle.
* The ``pclk`` registers sit in a 200 × 200 um region at the APB pins.
* Both idle trees are built from the two smallest buffers, and padded with
  ``buf_1`` stages to the arrivals planned below.
* The rest of the tree uses buffers from ``buf_1`` up, with a slew aim of 0.15
  ns at the slow corner and leaf clusters of up to 150 um that never take more
  sinks than the library's fanout limit of 8, and registers are
  placed in lines by their clock, so that a gated net spans less of the core.
  Clusters of 60 um (release 1.2) left leaves of about three registers, 100 um
  took 0.25 mW off the tree in the workload (run record 18), and 150 um another
  0.2 mW (run record 20).

With the root gate open, the tree from the root gate to the group gates (the
trunk) runs in every cycle. It reaches the group gates, eight SRAMs and 207
registers that load in nearly every engine cycle or need a late enable.
Everything below a group gate runs only in the cycles its enable passes. The
group gates therefore keep the places that placement gives them, about 180 um
from their registers on average, while the tree is built, so that the distance
from the root gate is wired behind them. Left free, the tree builder moved them
onto their registers and carried that distance in the trunk, which drew
0.47 mW more in the workload in the first layout of release 2.0 than in
release 1.4 (run record 21).

Clock plan
~~~~~~~~~~

An arrival below is the mean of a sink's early and late clock latency at the
slow corner, measured against the mean arrival of the 8,060 ``clk`` registers.
The clock tree stage sets each planned sink on estimated wires, and the routed
repair trims the SRAM clocks again on extracted wires. ``make clock_report``
reads the routed block and fails when a sink leaves its window.

.. list-table::
   :header-rows: 1

   * - Sinks
     - Planned arrival
     - Window
   * - Clock pins of TT0 and TT3
     - −0.90 ns
     - ±0.10 ns
   * - Clock pins of TT1 and TT2
     - −1.05 ns
     - ±0.10 ns
   * - Clock pins of BANK0, BANK1 and SB
     - −1.10 ns
     - ±0.10 ns
   * - Clock pin of BL
     - −0.95 ns
     - ±0.10 ns
   * - Free-running ``clk`` registers (root enable, reset synchronizer,
       sample-bus pin registers, crossing synchronizers), as a mean
     - −0.10 ns
     - ±0.10 ns
   * - ``pclk`` registers, all 89
     - one arrival
     - spread at most 0.15 ns

Each SRAM's clock sets three kinds of path. Its read data leaves the macro
about 5.5 ns after its clock at the slow corner and goes to capture registers
on the engine tree, so every picosecond of early clock adds to the read paths'
setup slack. Its address, data and enables come from registers on the same
tree, so an early clock takes the same from their setup slack, which is 3.55 to
4.27 ns with the arrivals of run N. Their hold is what binds. The macro holds
its inputs for 0.39 ns after its clock at the fast corner, while the worst
inputs (``A_DIN``, ``A_ADDR``) change 0.03 to 0.26 ns after the mean there, and
the constraints add 0.05 ns of hold uncertainty. An SRAM clocked at the mean
would need a hold cell on every input, and the routed repair keeps 0.1 ns of
margin on top. A clock arrival on this tree scales by about 0.45 from the slow
to the fast corner, so the clock must come 0.6 to 1.1 ns early at the slow
corner, by the SRAM, before the inputs meet hold unpadded.

We derived each window from the SRAM's own paths on a routed layout of the
release's flow, before the routed repair padded anything (``make
sram-paths``, run record 18, run N). The latest arrival for hold keeps the worst
input at 0.1 ns of hold slack at the fast corner, scaled back to the slow
corner by that SRAM's own ratio of fast to slow arrival. The read path keeps
0.5 ns of setup slack up to the second bound, and the inputs keep 0.5 ns of
setup slack down to the earliest arrival. The last column is the earliest that
the SRAM's feed reaches with no chain buffer.

.. list-table::
   :header-rows: 1

   * - SRAM
     - Arrival in run N, slow / fast
     - Worst input hold, fast
     - Latest for hold
     - Latest for read
     - Earliest for input setup
     - Reach
   * - TT0
     - −0.914 / −0.417
     - 0.070
     - −0.98
     - −0.39
     - −4.28
     - −0.91
   * - TT1
     - −1.007 / −0.450
     - 0.123
     - −0.96
     - +0.27
     - −4.70
     - −1.01
   * - TT2
     - −1.018 / −0.455
     - 0.144
     - −0.92
     - −0.45
     - −4.54
     - −1.02
   * - TT3
     - −0.895 / −0.405
     - 0.096
     - −0.90
     - −0.36
     - −4.66
     - −0.90
   * - BANK0
     - −1.125 / −0.521
     - 0.341
     - −0.60
     - −0.34
     - −4.20
     - −1.13
   * - BANK1
     - −1.048 / −0.489
     - 0.142
     - −0.96
     - −0.26
     - −4.10
     - −1.05
   * - SB
     - −1.108 / −0.506
     - 0.099
     - −1.11
     - −0.02
     - −4.72
     - −1.11
   * - BL
     - −1.100 / −0.507
     - 0.272
     - −0.73
     - −0.49
     - −4.33
     - −1.10

Every window is wide on the early side, so the plan takes each SRAM about as
early as its feed reaches without chain buffers, which costs no power beyond
the feed itself: TT1, TT2, BANK0, BANK1 and SB at −1.05 to −1.10 ns. TT1 and
TT2 reach only −1.01 and −1.02 ns on the routed wires and stay there, inside
their windows. TT0 and TT3, at the ends of the tone tables' row, reach only
−0.90 ns, at or a little after their hold bound, so their latest inputs keep a
few hold cells, and so may SB, whose plan lies 0.01 ns after its bound. BL keeps
−0.95 ns, between its bound and its reach. The worst inputs are write data
(``A_DIN``) and addresses (``A_ADDR``) from registers near the mean.

The window of ±0.10 ns is what the routed wires move a clock pin after the
routed repair's last trim, with room. It is a tolerance, not a region where
hold is met unpadded: its late edge lies past the hold bound of TT0, TT1, TT3
and SB, and an SRAM there takes hold cells from the routed repair. Each SRAM
clock pin has a ``buf_4`` repeater of its own, at the pin of the tree net it
taps that lies nearest the SRAM, and chain buffers (``buf_1``, about 0.086 ns
each at the slow corner on the placement's estimates and 0.10 ns on the routed
wires) ahead of it set the arrival. The routed repair trims each pin with the
routed figure, aimed 0.03 ns early, because a pin trimmed late of its plan
lies past its hold bound (run record 21). The nets beside the far
SRAMs arrive too late for the plan, so SB's repeater stands at a trunk buffer
beside the root gate, and the four tone tables share one feed wire from the
root gate to a hub buffer below the middle of their row, with their repeaters
at the hub. An early SRAM clock costs power in its wire, about 15 uW for each
millimetre in the workload, and the shared feed halves the tone tables' wire
(run record 18).

The free-running ``clk`` registers include ``pin_frame`` and ``pin_valid``,
which capture the sample bus. The sign-off holds every register on a port path
within 0.5 ns of the mean (``port_skew_ns``), and we hold it to 0.40 ns as a
goal. Release 1.2 clocked these eight registers 0.42 ns early, and the sign-off
read 0.455 ns of port skew: the tree builder had padded them to the gated
registers' latency with large buffers, which the resize of the idle tree to the
smallest buffers shortened. They are now padded with ``buf_1`` stages between
the ``clk`` pin and these registers to 0.10 ns before the mean. The root gate
and the SRAM feeds behind it tap the pin ahead of the padding. That keeps them
well inside the port budget, with room for a top-level change, with the fewest
stages that reach it, because each stage toggles in idle and costs about 2 uW
there.

``pclk`` feeds 45 free registers and, through the APB request gate, 44 that
load only during a transfer. In release 1.2 the tree builder gave the gated
registers one buffer level more than the free ones, and the resize of the idle
tree left that level a ``buf_1`` behind the gate itself, so the gated registers
came 0.5 ns after the free ones. The free branch is now padded at its root to
the gated registers' mean, and a leaf more than 0.07 ns before the latest leaf
gets one more buffer. This one pass holds the spread to 0.15 ns only where it
was at most 0.22 ns before, so the clock report checks the spread on the
routed block and fails above 0.15 ns. The ``pclk`` period is 20.8 ns, so the
spread limit serves the port budgets and the shift mode, not the internal
paths.

The idle trees cost 0.10 mW of release 1.3's 0.187 mW in idle (0.065 mW the
free-running ``clk`` part, 0.035 mW ``pclk``), against an idle target of 0.30
mW, which is 1.3% of the 22.27 mW at full load.

Resets and crossings
--------------------

``rst_n`` and ``presetn`` are asserted asynchronously and released through a
synchronizer in their own domain. APB transfers cross by a four-phase request
and acknowledge with held address, data and direction. The ``clk`` side
captures the transfer when its synchronized request rises. The held request
and the held response have no reset, because either reset can come while the
other side is taking them. The ``clk`` domain's reset state is a ready flag
that the ``clk`` reset clears. It crosses into ``pclk`` through a two-flop
synchronizer that only ``presetn`` clears, so no ``pclk`` flip-flop but its
first stage samples the asynchronous edge of the ``clk`` reset. The APB side
refuses transfers from the third ``pclk`` edge after that reset starts, unless
the pulse is over before the ``pclk`` side samples the flag. The outcome of
each reset alone is given in the interface document.

Scan and test
-------------

Full scan in eight chains, each within one clock domain, so no lockup latch is
needed. The chains are stitched by location after global placement, and no chain
ends on a synchronizer's first stage or on a flip-flop without reset, whose
unknown state would show on ``scan_out`` after reset. ``scan_mode`` bypasses the reset
synchronizers, opens every clock gate through its test enable and holds the
SRAMs disabled. The ``shift`` mode runs both clocks at 25 MHz with ``scan_en``
held at 1.

Floorplan
---------

Utilization is the standard-cell area with scan flip-flops plus the macro area,
over the core area. The plan's first pass put the core at about 1,940 × 1,210
um from an estimate of 600,000 um² of standard cells, which the placed design
exceeded by half (62.6% at that size, run record 02).

The RTL was frozen at commit 51e6230. The outline was then fixed from the frozen
netlist's placed standard-cell area, 942,427 um² with scan flops, and the
526,984 um² of macros, at 48% starting utilization and 1.6:1 with the long side
south:

.. list-table::
   :header-rows: 1

   * - Item
     - Size
   * - Core
     - 2,211.36 × 1,383.48 um (4,607 sites × 366 rows), 3,059,372 um²
   * - Die
     - 2,231.52 × 1,406.16 um, 3,137,874 um² (``die_area_um2``)
   * - Core margin
     - 10 um, rounded up to whole sites and rows

Later RTL changes need a reason from a report, a review or a failing test.
Such a change leaves the outline as it is. The 48% is the starting utilization
that sized the outline from the frozen netlist, not a figure to hold: the
floorplan check holds the die and core to the fixed sizes, the aspect ratio and
the pin sides, reports the utilization beside the 48% start, and fails when it
rises above the start by more than 2 points, since the cells would then no
longer fit the planned density. With the group clock gates the placed
utilization is 45.9% (run record 13).

.. list-table::
   :header-rows: 1

   * - Place
     - Contents
   * - North edge
     - TT0 to TT3 in a row, R0, pins facing south; each lane sits under its
       own table
   * - Centre
     - accumulator register file, products registered on its north side
   * - South edge, west part
     - BANK0 and BANK1 side by side, MX, pins facing north
   * - South edge, east part
     - sample-bus and tone-update pins, sample input registers just inside
   * - East edge, middle
     - SB, MX, pins facing north
   * - West edge, middle
     - BL, R0, pins facing south toward the window close; result pins below
       it, APB pins above it
   * - North-west
     - APB, crossing, registers and schedule

Macros keep at least 40 um of channel to each other and sit flush with the
core edge behind them. The tone-update register sits beside its south pins,
one stage after the hop monitor.

Each TT macro is 416.64 × 118.78 um, so the north row takes 1,667 um of the
2,211 um width, with about 180 um channels between the tables. The two banks
(784.48 × 118.78 um each) and their 40 um channel take 1,609 um of the south
edge, which leaves about 600 um at the south-east corner for the sample and
tone-update pins.

Power grid
----------

Metal1 rails, Metal5 horizontal straps that also cross the SRAMs' Metal4
supply pins (VDD!, VDDARRAY!, VSS!) in a macro grid, and TopMetal1 vertical
straps that are the block's supply pins. Nothing is drawn on TopMetal2, which
belongs to the top level. Signals use Metal1 to Metal5. The sheet allows 2% of
static drop on each rail; the block and the top share it, so the block keeps
to 1%.

Interrupt
---------

Release 1.4 added an interrupt to release 1.3's routed block as a functional
ECO, so that the firmware can sleep between frames instead of polling
``STATUS``, and every poll it saves keeps the root gate closed. From release
2.0 the interrupt is part of the RTL and is synthesized and laid out with the
rest of the block. The function is release 1.4's exactly.

Logic
~~~~~

The ``clk`` side has the status bit ``FRAME_DONE``, the register
``IRQ_ENABLE`` at 0x020 and a pending flag. The flag is registered from the
next state of the five status bits and of the enables, so it changes on the
same edge as they do and always equals the OR of the enabled bits. The flag
crosses into ``pclk`` through a ``sync_2ff`` wrapper, whose second flop drives
``irq`` through a port buffer, as the APB outputs are driven.

.. list-table::
   :header-rows: 1

   * - Register
     - Clock
     - Reset
     - Function
   * - ``u_csr.write_irq_enable``
     - transfer gate
     - ``rst_n``
     - write strobe of 0x020, with the other write strobes
   * - ``u_csr.irq_enable[5:1]``
     - transfer gate
     - ``rst_n``
     - ``IRQ_ENABLE``, loaded by its strobe like ``CTRL``
   * - ``u_csr.frame_done``
     - engine clock
     - ``rst_n``
     - ``STATUS.FRAME_DONE``, set by the hop step's end (``hop_done``)
   * - ``u_csr.irq_pending``
     - engine clock
     - ``rst_n``
     - OR of the enabled status bits
   * - ``u_irq_sync.meta``, ``u_irq_sync.q``
     - ``pclk``, free-running
     - ``presetn``, synchronized
     - synchronizer, ``q`` drives ``irq``

Every bit and enable changes on an edge that the root gate passes: events
occur while a frame runs, and writes while a transfer holds the gate open. The
flag is clocked with the status bits, so it never waits for an edge that the
gate may not pass. The eight ``clk`` flops are gated and cost nothing in idle.
The two synchronizer flops must follow the flag without any transfer, so they
are on the free-running ``pclk`` tree. Their clock pins cost about 1 uW at
48 MHz in idle.

For 0x020 a read returns ``IRQ_ENABLE`` and a write loads it, and a read of
0x008 returns ``FRAME_DONE`` in bit 5. The write strobe is ``req_valid`` and
``req_write`` at 0x020, which no refusal can stop.

Crossing and timing
~~~~~~~~~~~~~~~~~~~

The flag is a flop output and the only foreign signal into the synchronizer,
so the crossing is a plain two-flop synchronizer. The existing bound of one
``clk`` period from ``clk`` to ``pclk`` covers the wire from the flag to the
first flop. ``irq`` gets the APB outputs' budget, 10 ns of the 20.8 ns
``pclk`` period for the top. The interface document gives the edges. The
synchronizer sits beside the APB pins, and ``irq`` leaves on the west edge at
y = 802.62 um, inside the APB pins' region, where release 1.4 put it.

Spare cells
-----------

Release 2.0 is a base layout for later fixes, and the next one is expected to
be made in the metal layers alone. Clusters of spare cells are therefore
placed through the block, beside the units that a fix is most likely to touch
and wherever else logic can stand. A metal-only change disconnects a spare
cell's pins from their tie cells and wires them into the logic, with no change
to the base layers.

Make-up
~~~~~~~

Each cluster holds the same cells, from the kit's library.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - Count
     - Use
   * - ``flop``
     - ``sg13g2_sdfrbpq_1``
     - 4
     - scan flip-flop with reset; ``flop_0`` holds the gate closed
   * - ``gate``
     - ``sg13g2_slgcp_1``
     - 1
     - clock gate with test enable, clocks the cluster's flip-flops
   * - ``inv``
     - ``sg13g2_inv_1``
     - 4
     - inverters, or two buffers as inverter pairs
   * - ``nand2``, ``nor2``
     - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 4 each
     - two-input gates
   * - ``nand3``, ``nor3``
     - ``sg13g2_nand3_1``, ``sg13g2_nor3_1``
     - 2 each
     - three-input gates
   * - ``aoi21``, ``oai21``, ``aoi22``
     - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``, ``sg13g2_a22oi_1``
     - 2 each
     - and-or and or-and gates, for a changed enable or select
   * - ``mux2``
     - ``sg13g2_mux2_1``
     - 2
     - a changed select or a register with a hold path
   * - ``xor2``
     - ``sg13g2_xor2_1``
     - 2
     - a changed compare or parity
   * - ``buf``
     - ``sg13g2_buf_8``
     - 1
     - strong buffer for a long new wire or a port
   * - ``tielow``, ``tiehigh``
     - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - 10, 1
     - tie cells, at most eight pins each

A cluster has 43 cells and 627.8 um² of area, 26 logic gates and one strong
buffer among them. Its leakage is about 7.6 nW at the typical corner and
31 nW at the slow corner (1.08 V, 125 °C) from the library's figures.

Ties, clocks and names
~~~~~~~~~~~~~~~~~~~~~~

Every input of a spare cell but the clock pins and the gate's enable is wired
to a tie cell of its own cluster, with at most eight pins on one tie cell, the
kit's fanout limit. That is 77 pins low and 3 high a cluster: the resets of
``flop_1`` to ``flop_3`` are tied high and all other inputs low, so that a
metal change can take any pin by rewiring one via and wire. Outputs are open,
except two that keep the cluster's clock closed.

A flip-flop needs a clock for the timing checks: with its clock pin tied, the
timer counts it as an unclocked register and the constraints check fails. The
cluster's clock gate therefore has its ``CLK`` pin on a leaf of the clock
tree, and its ``GCLK`` drives the four flip-flops' clock pins. The gates are
taken off the clock before the tree is built, since 104 flip-flops scattered
over the core gave the engine tree one more level and the registers 0.18 ns
more latency in a trial. Each gate is then hung on the nearest leaf of its
clock's tree, through the group gates, whose loads are registers only and
number fewer than eight, and whose slew stays within the tree's 0.15 ns at
the slow corner with the gate and its wire on it. A gate that none of the
twelve nearest leaves can take gets a buffer of its own at the nearest one
(five gates in the release layout, whose clusters lie up to 307 um from a
leaf with room). Its enable cannot be tied
either, since the timer then reads the gated clock as a constant and the
flip-flops as unclocked again. ``flop_0`` has its reset tied low, so its
output is 0 for good, and drives the gate's ``GATE`` pin. The gate stays
closed, the flip-flops never toggle, and the timer still sees a gated clock.
The gate's test enable is tied low, so the spare flip-flops are not clocked
in scan mode either.

The cluster by the APB pins (``apb``) has its gate on the ``pclk`` tree, so
that a fix in the APB slave finds ``pclk`` flip-flops. The other gates are on
the engine clock, most of them behind a group gate. A gate's clock pin toggles
only when its leaf does, about 3 uW at full rate, and the run record gives
what the spares cost in the workload and in idle. Their leakage is below
1 uW at the slow corner for all clusters.

The spare flip-flops are not on the scan chains. Their scan input and enable
are tied low and the scan checks count them apart.

To use spare flip-flops, a fix makes these changes, all in the metal layers:

* the gate's ``CLK`` moves to a leaf of the clock and group gate that the new
  registers need (the transfer gate for register writes, for example), where
  that leaf has fewer than eight loads;
* the gate's ``GATE`` moves from ``flop_0`` to the fix's own enable or to a
  tie-high cell, and its ``SCE`` to ``scan_mode``, as every clock gate's test
  enable is wired;
* each flip-flop used, ``flop_0`` among them, takes the reset of its clock
  domain on ``RESET_B``;
* each flip-flop used goes into a chain of its clock: ``SCE`` to ``scan_en``,
  ``SCD`` from a chain flop's ``Q`` and its ``Q`` to that flop's former
  successor's ``SCD``, so that the chain stays whole.

The flip-flops are then clocked one gate delay after the leaf, about 0.24 ns
at the slow corner and 0.12 ns at the fast one. A flip-flop can instead be
moved to a nearby leaf of its own where that leaf has room.

Cells are named ``spare_CLUSTER_KIND_N``, for example ``spare_csr0_nand2_3``,
and their nets ``spare_CLUSTER_low_N``, ``spare_CLUSTER_high_0``,
``spare_CLUSTER_clock`` and ``spare_CLUSTER_hold``, so that an ECO finds a
cluster and its free cells by name. The cells are marked don't-touch, so that
no repair resizes, moves or removes them, and are fixed once legalized. Fill
takes only empty sites, so it never replaces them.

Places
~~~~~~

The clusters follow the data flow. A unit's cluster stands at the unit's
register nearest the mean place of its registers after global placement, or,
for a unit with two, of each half of its registers split across the unit's
longer side.

.. list-table::
   :header-rows: 1

   * - Cluster
     - Unit (registers)
     - Clusters
     - Gate clock
   * - ``apb``
     - APB slave and crossing (``u_apb_slave``, ``u_apb_cdc``), beside the
       APB pins
     - 1
     - ``pclk``
   * - ``csr0``, ``csr1``
     - register interface (``u_csr``)
     - 2
     - engine clock
   * - ``lane0`` to ``lane3``
     - each multiply lane, under its tone table
     - 4
     - engine clock
   * - ``regfile0``, ``regfile1``
     - accumulator register file
     - 2
     - engine clock
   * - ``close``
     - window close
     - 1
     - engine clock
   * - ``hop``
     - hop monitor
     - 1
     - engine clock
   * - ``sample``
     - sample input and sample buffer
     - 1
     - engine clock
   * - ``engine``
     - engine and bank control
     - 1
     - engine clock
   * - ``result``
     - result FIFO and stream
     - 1
     - engine clock

Clusters ``fill0`` and on are then added until every point of the
standard-cell rows lies within 375 um of a cluster's centre, as the sum of the
distances in x and y. The distance is measured at the points of a grid on the
rows, 15 um apart, so a point between them can lie up to 15 um farther. The
flow aims at 365 um at global placement, and the next cluster covers the
farthest point left, at the place within reach of it that covers most of the
points left. A cluster takes a box
of rows 48 um wide, four rows high, at the free place nearest its anchor that
no macro, halo or hard blockage touches. A cluster inside a lane's placement
region joins the region's group, so that legalization keeps it there.

In release 2.0 this gives 14 unit clusters and 13 more, 27 in all, with
1,161 cells and 16,950 um², 1.8% of the cell area (the limit is 2%). The
farthest row point is 363 um from a cluster at global placement and 365 um on
the placed block. From release 2.1 on, every cluster keeps its release 2.0
centre, which the flow's settings list, because a metal-only fix is planned
with those places. The rules above place only a cluster that the list lacks,
and the reach is still measured: release 2.1's placement alone would have
given 26 clusters in other places. On release 2.1's placed block the clusters
take 1.86% of the cell area, and the farthest row point lies 364.8 um from a
cluster.

Against release 1.4's ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4's interrupt took 10 flip-flops beside the register interface
(eight on the engine clock, two ``pclk`` synchronizer stages), about 35
gates, one port buffer and 30 taps on released nets. The clusters ``csr0`` and
``csr1`` hold eight engine-clock flip-flops and ``apb`` four ``pclk`` ones,
with 78 gates of the kinds above and three strong buffers. All eight engine
flip-flops are free once both gates' enables are rewired. The taps served to
keep the released paths' loads. A metal-only fix reads released nets
directly, or through a spare inverter pair where a path lacks the slack.

A metal-only change cannot add a port, since the pins, the abstract and the
top's wiring are fixed with the base. The interrupt, redone that way, would
end at ``STATUS`` and ``IRQ_ENABLE``, and a new output needs a new base. We
reserve no spare ports, because this base keeps release 1.4's 229 pins.

A fix costs its wire to the cluster and back, up to twice the reach: about
0.7 ns for 375 um each way at the slow corner, more with coupling. A fix on a
path with less slack than that, such as the accumulate (about 0.5 ns at the
slow corner), is not possible in metal only, unless the path gives up logic
of its own. A compare against a new field is limited by the flip-flops: a
cluster has four, so a field of more than about eight bits needs a new
base.

The floorplan check holds the clusters of the base layout to this section:
each unit's cluster present, every cluster with the table's kinds and counts,
fixed and kept from repair, every tied input on a tie cell of its cluster with
at most eight pins, every output open but the two above, the gate held by
``flop_0``, on its clock's tree and clocking its four flip-flops only, each
unit's cluster within 48 um of one of the unit's registers, the 375 um reach
over the grid points, and the area within 2%.
