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
     - ceil(``BINS``/4), at most 8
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
be named in two slots.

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

The register file holds one receiver's bins. Two 256 × 64 banks (BANK0 for even
bins, BANK1 for odd bins, one bin a word at address ``{r, b[4:1]}``) keep every
receiver's sums between blocks of a window. In a window's first block the fill
writes zeros and the banks are not read. In its last block the spill goes to the
window close instead of the banks.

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

Each register-file pair carries a tag that says which receiver pass it holds.
A slot issues only when every valid lane's bin holds the current pass. Between
passes the swap runs pair by pair (bins ``2k`` and ``2k+1``, one in each bank):

1. The swap after a pass starts with its last sample, whether or not the next
   block has arrived. A pair may go once the last slot that names either of its
   bins has accumulated in that sample. Each pair's first and last slot are
   recorded from the first sample of a pass; a pair that no slot names may go
   from the first accumulate on, and comes after the named ones.
2. Every pair goes in every swap. Of the pairs that may go, the one whose
   first slot is earliest goes first (the lowest pair among equals), because
   the next receiver's first sample needs it first. One pair goes every second
   cycle: its command spills the pair through the two spill ports into the
   banks at the old receiver's address and reads the next receiver's pair,
   which the fill ports write three cycles later (or writes zeros in a
   window's first block).
3. The pair's tag turns with its command. A slot that issues in that cycle
   reaches the register file six cycles later, after the fill.

The swap's order follows the schedule, so the window close cannot take the
pairs from the spill ports. After a window's last pass, once the swap's last
spill has been written, the pairs are read back from the banks in bin order,
one every second cycle, and the next swap waits until they are all read. A
command holds both banks for two cycles (fill read, then spill write), so reads
and swap commands never share a bank cycle. With eight slots the reads end long
before the next swap; with one slot they lengthen a pass by about ``2P``
cycles, well within its budget.

With eight slots a pass takes 256 cycles of issue and the budget is 288
(4,608 / 16), so the swap may stall the next pass by 32 cycles. Every pair is
ready at the latest seven cycles after the last slot of the last sample issues,
and from then on one goes every second cycle, so the stall is at most
``2P + 5`` cycles. At 24 bins a block therefore takes at most
16 × (256 + 29) = 4,560 cycles, 142.5 a vector, for every legal schedule; with
fewer slots the budget is larger than any stall. The bench figure
``vector_cycles`` (cycles from a window's last sample beat to its
``res_tlast``, divided by 32) also counts the last receiver's close, and must
stay at or below 144. The worst schedules found at 24 bins gave 142.

The bound stays within the 32 cycles while ``2P + 5`` does, that is up to 26
bins. At 27 and 28 bins it is 144.5 cycles a vector and at 29 and 30 bins
145.5, against the sheet's statement that 28 bins, and even 30, fit in 144. At
30 bins the workload schedule (bins in ascending order) and a descending one
gave 141, but a schedule whose first four slots name all 15 pairs and whose
later slots name some of them again gave 145. The banks move one bin a cycle
each, so the stall cannot fall much below ``2P`` for such schedules. At the
chosen 24 bins every legal schedule keeps the rate.

Size
----

``BINS`` sizes the register file and most of the area. The sheet's figure of
about 31,000 cells is an estimate made before the RTL. The first synthesis at
28 bins gave 51,240 logic cells (buffers and ties aside) and 8,486 registers.
At 24 bins it gave 46,458 cells, the nearest to the estimate that the accepted
range allows, so ``BINS`` is 24: 16 drive, 4 stylus and 4 listen bins, in six
slots (run record 01).

Since group clock gates replaced the hold multiplexers after freeze, the design
at 24 bins synthesizes to 38,838 logic cells and 8,030 registers (run record
12). That count is the design's size; nothing was added or left out to move
it. The estimate left out most of the storage outside the register file and
the banks: the three frequency tables (720 bits), the thresholds (512), the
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
enabled by ``smp_valid``. Each beat passes two staging registers before the
sample buffer write, so the engine gate is open before the first beat of a
frame needs it, and no beat is lost on leaving idle.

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
* Both idle trees are built from the two smallest buffers. The free-running
  loads are clocked about 0.3 ns before the gated registers, and hold repair
  pads the few paths between them.
* The rest of the tree uses buffers from ``buf_1`` up, with a slew aim of 0.15
  ns at the slow corner, and registers are placed in lines by their clock, so
  that a gated net spans less of the core.

With the root gate open, the tree from the root gate to the group gates runs
in every cycle. It reaches the group gates, eight SRAMs and 207 registers that
load in nearly every engine cycle or need a late enable. Everything below a
group gate runs only in the cycles its enable passes.

Resets and crossings
--------------------

``rst_n`` and ``presetn`` are asserted asynchronously and released through a
synchronizer in their own domain. APB transfers cross by a four-phase request
and acknowledge with held address, data and direction. The ``clk`` side
captures the transfer when its synchronized request rises. The ``clk``
domain's reset state crosses into ``pclk`` by a synchronizer whose flip-flops
are cleared by that reset, so the APB side refuses transfers while the engine
is in reset. The outcome of each reset alone is given in the interface
document.

Scan and test
-------------

Full scan in eight chains, each within one clock domain, so no lockup latch is
needed. The chains are stitched by location after global placement and no chain
ends on a synchronizer's first stage. ``scan_mode`` bypasses the reset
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
(784.48 × 118.78 um each) and their 40 um channel take 1,609 um of the south edge, which leaves about
600 um at the south-east corner for the sample and tone-update pins.

Power grid
----------

Metal1 rails, Metal5 horizontal straps that also cross the SRAMs' Metal4
supply pins (VDD!, VDDARRAY!, VSS!) in a macro grid, and TopMetal1 vertical
straps that are the block's supply pins. Nothing is drawn on TopMetal2, which
belongs to the top level. Signals use Metal1 to Metal5. The sheet allows 2% of
static drop on each rail; the block and the top share it, so the block keeps
to 1%.
