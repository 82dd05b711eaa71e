Demodulator interface
=====================

This is what the demodulator ``demod`` shows at its ports and registers. It
is written so that a testbench and a reference model can be built from it
alone. The architecture behind it is in the demodulator plan.

Sizes and names
---------------

``BINS`` is the number of bins a receiver has, 24 to 30. Bins 0 to 15 are the
drive bins (one per drive tone), bins 16 to 19 the stylus bins and bins 20 to
``BINS``-1 the listen bins. A window is 1 to 8 blocks, a block is 32 sample
vectors, and a vector holds one sample of each of the 16 receivers. A frame is
1 to 16 windows.

``P`` = ceil(``BINS``/2) is the number of result beats a receiver has in each
window, so a window closes into 16 × ``P`` beats.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - Engine clock, 144 MHz
   * - ``rst_n``
     - in
     - 1
     -
     - Reset of the ``clk`` domain, asserted low, asynchronous assertion
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 48 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     -
     - Reset of the ``pclk`` domain, asserted low, asynchronous assertion
   * - ``smp_valid``
     - in
     - 1
     - ``clk``
     - A sample beat is on ``smp_data``
   * - ``smp_frame``
     - in
     - 1
     - ``clk``
     - Frame strobe, taken only with ``smp_valid``
   * - ``smp_data``
     - in
     - 40
     - ``clk``
     - Four 10-bit two's complement samples
   * - ``hop_valid``
     - out
     - 1
     - ``clk``
     - One cycle for each tone exchange
   * - ``hop_tone``
     - out
     - 4
     - ``clk``
     - Drive tone that moves
   * - ``hop_freq``
     - out
     - 10
     - ``clk``
     - Its new frequency code
   * - ``res_tdata``
     - out
     - 64
     - ``clk``
     - Two complex results
   * - ``res_tvalid``
     - out
     - 1
     - ``clk``
     - AXI4-Stream valid
   * - ``res_tlast``
     - out
     - 1
     - ``clk``
     - Last beat of a window
   * - ``res_tready``
     - in
     - 1
     - ``clk``
     - AXI4-Stream ready
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - ``pclk``
     - APB3 control
   * - ``apb_paddr``
     - in
     - 13
     - ``pclk``
     - Byte address; bits 1:0 are ignored
   * - ``apb_pwdata``
     - in
     - 32
     - ``pclk``
     - Write data
   * - ``apb_prdata``
     - out
     - 32
     - ``pclk``
     - Read data
   * - ``apb_pready``
     - out
     - 1
     - ``pclk``
     - Transfer completes
   * - ``apb_pslverr``
     - out
     - 1
     - ``pclk``
     - Transfer refused or cut short
   * - ``irq``
     - out
     - 1
     - ``pclk``
     - Interrupt, high while an enabled status bit is set
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable, 0 in functional use
   * - ``scan_mode``
     - in
     - 1
     -
     - Test mode, 0 in functional use
   * - ``scan_in``
     - in
     - 8
     -
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 8
     -
     - Scan chain outputs

Every output is driven to 0 while it carries nothing: ``hop_tone`` and
``hop_freq`` while ``hop_valid`` is low, ``res_tdata`` and ``res_tlast`` while
``res_tvalid`` is low, and ``apb_prdata`` and ``apb_pslverr`` except in the
cycle in which ``apb_pready`` completes a transfer. During a reset of the
``clk`` domain, ``hop_valid`` and ``res_tvalid`` are low. During a reset of the
``pclk`` domain, ``apb_pready`` and ``irq`` are low.

Sample bus
----------

A beat is taken in every ``clk`` cycle in which ``smp_valid`` is high. Beat
``k`` of a vector (``k`` = 0 to 3) carries receivers ``4k`` to ``4k+3``, with
receiver ``4k+i`` in ``smp_data[10i+9:10i]``. Beats may come back to back or
with gaps. The four beats of a vector come in order.

A frame starts with a beat that has ``smp_frame`` high, when ``CTRL.ENABLE`` is
1 and no frame is collecting samples. That beat is beat 0 of vector 0 of the
frame. The frame then collects the next windows × blocks × 32 × 4 beats, the
first one included, and stops collecting after the last of them.

* A beat that comes while no frame is collecting, and does not start one, is
  ignored.
* A beat with ``smp_frame`` high while a frame is collecting is stored as an
  ordinary beat of that frame, and sets ``STATUS.STROBE_IN_FRAME`` at the
  third ``clk`` edge after the edge that takes it.
* A new frame may start in the cycle after the last beat of the previous one,
  while the previous frame is still being processed.
* Clearing ``CTRL.ENABLE`` during a frame does not stop that frame.

Vectors must start at least 144 ``clk`` cycles apart, the ADC rate. If a block starts
arriving while the block before the previous one is still being processed,
``STATUS.SAMPLE_OVERRUN`` is set at the third ``clk`` edge after the edge
that takes the block's first beat, and the results of that frame are not
defined.

The engine processes a block in at most 4,448 cycles, counted from the third
``clk`` edge after the edge that takes its last beat, or from the end of the
block before if that is later. That is 139 cycles a vector, for every legal
schedule at any ``BINS`` from 24 to 30, so it keeps up with one vector in 144
cycles. With eight slots each receiver takes 256 cycles of issue
and a stall of at most 22 cycles between receivers (20 at 24 to 26 bins, 21 at
27). With fewer slots ``S`` a receiver takes at most 32 × ``S`` + 22 cycles,
except that after a window's last block the read-back for the close, ``2P`` +
3 cycles, can set the pace when ``S`` is small, up to 2 ``P`` + ``BINS`` + 20
cycles a receiver (80 at 30 bins). The time from a window's last sample beat
to its ``res_tlast`` adds the close of the last receiver, at most 80 cycles.

With ``res_tready`` high, the first beats of receivers ``r`` and ``r`` + 1 of
a window therefore leave at least 32 × ``S`` cycles apart, and at most the
larger of 32 × ``S`` + ``D`` and 2 ``P`` + ``BINS`` + 20 cycles apart, where
``D`` is the stall above (22 with fewer than eight slots). With one slot the
read-back term is the larger at every ``BINS`` (68 cycles at 24 bins), and
with two or more slots the issue term is.

Demodulation
------------

Each frame uses the frequency table that was current when its first beat was
taken (see Tone hopping). Let ``F[b]`` be bin ``b``'s 10-bit frequency code in
that table, and ``n`` the vector's index in the frame, counted from 0 at the
strobe. The phase of bin ``b`` at vector ``n`` is

    ``phase = (F[b] × n) mod 1024``

The schedule has ``S`` = ``CONFIG.SLOTS`` + 1 slots. Each slot ``s`` names up
to four bins, one on each lane ``l`` (0 to 3). A bin is *scheduled* if a valid lane of one of
those slots names it. For every sample ``x`` (receiver ``r``, vector ``n``) and
every valid lane ``l`` of every slot, with bin ``b`` on that lane, the lane
forms one product pair. It reads word ``a = phase[7:0]`` of its own tone table
``TT[l]``, takes ``c = word[9:0]`` and ``s = word[25:16]`` as 10-bit two's
complement numbers, and rotates them by quadrant ``q = phase[9:8]``:

.. list-table::
   :header-rows: 1

   * - ``q``
     - cosine
     - sine
   * - 0
     - ``c``
     - ``s``
   * - 1
     - ``-s``
     - ``c``
   * - 2
     - ``-c``
     - ``-s``
   * - 3
     - ``s``
     - ``-c``

Negation is in 10-bit two's complement, so -(-512) stays -512. Tables should
hold values within ±511. The products ``x × cosine`` and ``x × sine`` are
20-bit signed numbers, added to bin ``b``'s 28-bit accumulators ``I`` and ``Q``
modulo 2^28. A bin named in several slots gets every product. A bin that is not
scheduled keeps 0.

Accumulators start at 0 at the first vector of each window and collect every
vector of the window.

Window close
------------

When a window's last block has been processed, each receiver's bins are
closed in order. With ``v`` a 28-bit accumulator and ``h = CONFIG.SHIFT``
(0 to 12):

1. Round: ``u = v`` if ``h`` = 0, else ``u = floor((v + 2^(h-1)) / 2^h)``,
   computed without overflow.
2. Baseline: for a drive bin (``b`` < 16), ``u = u - B``, where ``B`` is the
   16-bit signed ``I`` or ``Q`` half of baseline word ``BL[16r + b]``. Other bins
   have no baseline.
3. Saturate ``u`` to -32768 … 32767.

The results leave on the stream as 16 × ``P`` beats per window: receiver 0
first, and within a receiver beat ``k`` carries bins ``2k`` and ``2k+1``:

.. list-table::
   :header-rows: 1

   * - ``res_tdata`` bits
     - Content
   * - 15:0
     - ``I`` of bin ``2k``
   * - 31:16
     - ``Q`` of bin ``2k``
   * - 47:32
     - ``I`` of bin ``2k+1``, or 0 if ``2k+1`` ≥ ``BINS``
   * - 63:48
     - ``Q`` of bin ``2k+1``, or 0 if ``2k+1`` ≥ ``BINS``

``res_tlast`` is high on the window's last beat (receiver 15, beat ``P``-1).
A baseline word written while a frame runs is used by every close that reads
it after the write has completed; for a close of the same word at about the
same time, the order is free.

Result stream and overflow
--------------------------

The stream never stalls the engine. A result FIFO holds 16 beats and one more
entry that only a window's last beat may take.

* A beat other than a window's last is dropped when 16 beats are waiting. From
  the first dropped beat on, the rest of that window is dropped, except its
  last beat, which is still sent with ``res_tlast`` high (it may take the extra
  entry). The consumer sees a short packet.
* If 17 beats are waiting when a window's first beat arrives, the whole window
  is dropped, its last beat included.
* Each dropped beat adds one to ``DROPS.BEATS`` and each window dropped whole
  one to ``DROPS.WINDOWS``, and the first drop sets ``STATUS.RESULT_OVERFLOW``,
  each at the ``clk`` edge at which the dropped beat (for a window, its first
  beat) would have been taken with ``res_tready`` high throughout. The stream
  never stalls the engine, so these edges do not depend on ``res_tready``.

Outside a ``clk`` reset, packet boundaries mark whole windows, and a packet of
any length other than 16 × ``P`` beats is a damaged window.

A receiver's ``P`` beats are produced in a burst of at most ``2P`` cycles, and
bursts start at least 32 × ``S`` cycles apart. No beat is dropped while
``res_tready`` is high in at least ``P`` of every 32 × ``S`` consecutive
cycles. At 24 bins and 6 slots, ``res_tready`` may so stay low for
up to 180 cycles at a time.

Tone hopping
------------

The block keeps the *next* frequency table, which the ``FREQ`` registers read
and write. A frame takes a copy of it when its first beat is taken.

During a frame, every result of a drive bin (0 to 15) and of a listen bin (20
and up) adds its magnitude ``max(|I|, |Q|) + floor(min(|I|, |Q|) / 2)`` to that
bin's 32-bit sum, which saturates at 2^32-1. The sums start at 0 with each
frame and add every receiver and every window of it.

When the frame's last window has closed, the hop step takes the drive tones
``t`` = 0 to 15 in order. Tone ``t`` is *tested* if bin ``t`` is scheduled, its
sum exceeds ``THRESH[t]`` (unsigned), and it is not exempt. A tested tone takes
the eligible listen bin ``j`` with the smallest sum (the lowest ``j`` on a tie):

* it sends one beat on ``hop_valid`` with ``hop_tone = t`` and ``hop_freq`` =
  the next table's ``FREQ[j]``;
* it exchanges ``FREQ[t]`` and ``FREQ[j]`` in the next table;
* it sets ``STALE[t]``, because the tone's baselines were measured at its old
  frequency.

If no listen bin is eligible, the tone keeps its frequency and sets
``BLOCKED[t]`` and ``STATUS.HOP_BLOCKED``. The hop step decides one tone every
four ``clk`` cycles and ends at the edge ``F`` at which ``FRAMES`` counts the
frame (Frame activity), so tone ``t`` is decided at edge ``F`` - 61 + 4 ×
``t``. The hop step ends at edge ``F``, 67 ``clk`` cycles after the edge at
which the last window's ``res_tlast`` beat would be taken with ``res_tready``
high throughout. A blocked tone sets its bits at that edge, which is the edge at which
its ``hop_valid`` beat would have been taken.
Exemption and eligibility follow the exchanges:

* An exchange is *waiting* from its ``hop_valid`` beat until the next frame
  starts; that frame is the first to use it, and the exchange is then *active
  from* that frame. A beat in the same cycle as a frame's first beat waits for
  the next frame.
* In the hop step of frame ``G``, tone ``t`` is exempt if an exchange of bin
  ``t`` is waiting, or is active from frame ``G`` or a later frame. So a tone is
  tested again at the earliest in the hop step of the second frame that uses
  its new frequency.
* Listen bin ``j`` is eligible if it is scheduled and no exchange of it is
  waiting or active from a frame after ``G``. A listen bin chosen in this hop
  step is waiting, so it is not chosen twice.

The drive sequencer applies each beat at the first strobe after the beat that
starts a frame (a strobe inside a frame starts none), as the block does. ``FRAMES`` counts frames whose hop step has ended. Thresholds
must lie above the largest sum that a touch can give.

Frame activity
--------------

A frame *runs* from its first beat until its hop step has ended, and
``STATUS.FRAME_ACTIVE`` reads 1 meanwhile. With back-to-back frames the block
runs without a break. ``STATUS.FRAME_DONE`` is set at the edge at which
``FRAMES`` counts a frame. With one frame at a time that is edge ``F`` of the
next table, at which ``FRAME_ACTIVE`` clears.

Engine clock in idle
--------------------

The engine runs on ``clk`` behind one root clock gate, which must be closed
whenever the block has no work, because the specification's idle power limit
allows little more than the clock root. While a frame runs the gate is open.
While no frame runs, the gate passes
no ``clk`` edge later than the one listed for the latest of these events:

.. list-table::
   :header-rows: 1

   * - Event
     - Last edge passed
   * - A sample beat that starts no frame and joins none, taken at edge ``B``
     - ``B`` + 3
   * - ``STATUS.FRAME_ACTIVE`` cleared at the end of a hop step, at edge ``F``
     - ``F`` + 1
   * - The last waiting result beat taken (``res_tvalid`` and ``res_tready``
       high at edge ``A``)
     - ``A`` + 1
   * - An APB transfer that the ``clk`` side answers, whose ``apb_pready``
       rises at ``pclk`` edge ``R``
     - The fourth ``clk`` edge after ``R``
   * - A ``hop_valid`` beat taken at edge ``H``
     - ``H`` + 4

Edges are counted as in Transfer timing. A result beat that waits on the
stream keeps the gate open, and so does an APB transfer from the edge after
the ``clk`` side sees its request (edge ``C`` + 1 if the gate is open then,
else ``C`` + 2).

APB
---

APB3 transfers take wait states while they cross into ``clk``. A transfer
completes with ``apb_pslverr`` high, and has no effect, when it is refused:

* the address is not in the register map below, or a ``FREQ`` index is not
  below ``BINS``;
* a write to ``CONFIG``, ``SCHED``, ``FREQ`` or a tone table, or a read of a
  tone table, while a frame runs;
* a ``SCHED`` write whose valid lanes name one bin twice, or a bin not below
  ``BINS``;
* a ``CONFIG`` write with ``SHIFT`` above 12;
* the ``clk`` domain is in reset.

A refused transfer returns ``apb_prdata`` = 0. A transfer that a ``clk`` reset
cuts short completes with ``apb_pslverr`` and may or may not have taken effect,
so the firmware repeats it. Reads of fields that are not listed return 0, and
writes to read-only registers (``FRAMES``, ``INFO``) complete normally and have
no effect.

Transfer timing
---------------

A transfer crosses into ``clk`` as a request and returns as an acknowledge,
each through two flip-flops. The rules below count rising edges of the named
clock after an event. An edge at the same instant as the event does not count.
On silicon, an edge within a flip-flop's setup and hold window of the event
may count either way.

* The slave starts a transfer at the first ``pclk`` edge of its access phase
  at which it can take one (edge ``S``).
* The ``clk`` side sees the request at the second ``clk`` edge after ``S``
  (edge ``C``) and answers at edge ``C`` + ``N``, with ``N`` from the table.
* ``apb_pready`` rises at the third ``pclk`` edge after the answer, so the
  transfer completes at the fourth.
* The ``clk`` side drops its acknowledge at the third ``clk`` edge after the
  ``pclk`` edge at which ``apb_pready`` rose. The slave can start the next
  transfer from the fourth ``pclk`` edge after that.

.. list-table::
   :header-rows: 1

   * - Transfer
     - ``N``, engine clock stopped
     - ``N``, engine clock running
   * - Register access, or any transfer that the ``clk`` side refuses
     - 4
     - 3
   * - Tone-table or baseline access while no frame runs
     - 8
     - 7

The engine clock counts as running if the root gate passes edge ``C`` + 1 for
other work (see Engine clock in idle). While a frame runs, a baseline access
also waits while a close reads the baselines of one receiver's drive bins, for
at most 16 ``clk`` cycles, so ``N`` is at most 23. With ``pclk`` at a third of
the ``clk`` frequency and the engine clock stopped, a register transfer has
five wait states and a table or baseline transfer seven. Outside a ``clk``
reset, the next transfer starts three ``pclk`` cycles after the previous one
completes at the earliest, so an access phase that follows at once gets one
more wait state.

Register map
------------

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``CTRL``
     - rw
     - 0
     - 0: ``ENABLE``, frames may start
   * - 0x004
     - ``CONFIG``
     - rw, not while a frame runs
     - 0
     - 2:0 ``BLOCKS`` (window length - 1), 7:4 ``WINDOWS`` (frame length - 1),
       11:8 ``SHIFT``, 18:16 ``SLOTS`` (schedule length - 1)
   * - 0x008
     - ``STATUS``
     - r, write 1 to clear
     - 0
     - 0: ``FRAME_ACTIVE`` (read only), 1: ``RESULT_OVERFLOW``,
       2: ``HOP_BLOCKED``, 3: ``STROBE_IN_FRAME``, 4: ``SAMPLE_OVERRUN``,
       5: ``FRAME_DONE``
   * - 0x00C
     - ``DROPS``
     - r, any write clears
     - 0
     - 15:0 ``BEATS``, 31:16 ``WINDOWS``, each saturating
   * - 0x010
     - ``STALE``
     - r, write 1 to clear
     - 0
     - 15:0, one bit per drive tone
   * - 0x014
     - ``BLOCKED``
     - r, write 1 to clear
     - 0
     - 15:0, one bit per drive tone
   * - 0x018
     - ``FRAMES``
     - r
     - 0
     - 15:0, frames ended, wrapping
   * - 0x01C
     - ``INFO``
     - r
     - ``BINS``
     - 4:0 ``BINS``
   * - 0x020
     - ``IRQ_ENABLE``
     - rw
     - 0
     - 5:1, one enable for each ``STATUS`` bit of the same number
   * - 0x040 + 4t
     - ``THRESH[t]``, t = 0 to 15
     - rw
     - 0xFFFFFFFF
     - 31:0 hop threshold of drive tone ``t``
   * - 0x080 + 4s
     - ``SCHED[s]``, s = 0 to 7
     - rw, not while a frame runs
     - 0
     - lane ``l`` in byte ``l``: bits 8l+4:8l bin, bit 8l+7 valid
   * - 0x100 + 4b
     - ``FREQ[b]``, b below ``BINS``
     - rw, not while a frame runs
     - 0
     - 9:0 frequency code in the next table
   * - 0x800 + 4i
     - ``BL[i]``, i = 16r + b
     - rw
     - not reset
     - 15:0 ``I``, 31:16 ``Q`` baseline of receiver ``r``, drive bin ``b``
   * - 0x1000 + 0x400l + 4a
     - ``TT[l][a]``, l = 0 to 3, a = 0 to 255
     - rw, not while a frame runs
     - not reset
     - 9:0 cosine, 25:16 sine of phase ``a``; all 32 bits are stored

A write of 1 to a status bit in the same cycle as the event that sets it leaves
it set. A register write takes effect at the edge at which the ``clk`` side
answers it (edge ``C`` + ``N`` in Transfer timing). A register read returns
the value that the register holds after edge ``C`` + ``N`` − 2. A ``DROPS`` clear in the
cycle of a drop leaves the count at 1.
``SCHED`` and ``CONFIG`` fields that are not listed read 0 and are not stored;
``SCHED`` keeps the bin fields of invalid lanes.

Interrupt
---------

``irq`` is high while a ``STATUS`` bit from 1 to 5 and the ``IRQ_ENABLE`` bit
of the same number are both set. ``FRAME_ACTIVE`` has no enable. The ``clk``
side holds the OR of the enabled bits in a flip-flop that changes on the same
``clk`` edge as the bits and enables do, and ``irq`` is that flag after two
``pclk`` flip-flops. Edges are counted as in Transfer timing.

.. list-table::
   :header-rows: 1

   * - Change
     - ``irq`` follows at
   * - A status bit set by its event at ``clk`` edge ``E``
     - The second ``pclk`` edge after ``E``
   * - A status bit cleared, or ``IRQ_ENABLE`` written, by a transfer that the
       ``clk`` side answers at edge ``C`` + ``N``
     - The second ``pclk`` edge after ``C`` + ``N``

The events set their bits at these ``clk`` edges, where ``B`` is the edge that
takes the beat named and ``F`` the edge at which ``FRAMES`` counts the frame:

.. list-table::
   :header-rows: 1

   * - Bit
     - Set at edge ``E``
   * - ``RESULT_OVERFLOW``
     - The edge at which the first dropped beat would have been taken with
       ``res_tready`` high throughout
   * - ``HOP_BLOCKED``
     - ``F`` - 61 + 4 × ``t``, for each tone ``t`` that the hop step finds
       blocked
   * - ``STROBE_IN_FRAME``
     - ``B`` + 3, for a beat with ``smp_frame`` high inside a frame
   * - ``SAMPLE_OVERRUN``
     - ``B`` + 3, for the first beat of a block that overruns the sample buffer
   * - ``FRAME_DONE``
     - ``F``

``apb_pready`` rises at the third ``pclk`` edge after the answer, so ``irq``
has followed a clearing write one ``pclk`` edge before ``apb_pready`` rises and
two edges before the transfer completes. Where a synchronizer edge counts late
on silicon, ``irq`` follows one edge later, which is still before the transfer
completes. The flag's wire into ``pclk`` is bounded at one ``clk`` period, so
an edge up to one ``clk`` period after the flag changes may count late. A
firmware read of ``irq`` after the clearing write has completed, or a return
from its handler, therefore sees ``irq`` low unless an event has set an enabled
bit since. A write that clears the last enabled bit in the same cycle as an
event sets another enabled bit keeps ``irq`` high without a break. A write of 1
to ``IRQ_ENABLE`` for a bit that is already set raises ``irq`` in the same way
as the event would.

``irq`` is a level. A bit that is set and cleared again within about two
``pclk`` cycles may never show on ``irq``, or show for one ``pclk`` cycle only,
so firmware reads ``STATUS`` to learn which events occurred, and clears only
the bits that it has read.

While the engine clock is stopped the bits, the enables and ``irq`` hold their
values. Clearing a bit takes a transfer, which starts the clock again (Engine
clock in idle).

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Sample buffer write and engine read in one cycle
     - The write goes first; the engine reads ahead, so no sample is lost and
       results do not change.
   * - Two lanes of a slot on one bin
     - Cannot happen: such a ``SCHED`` write is refused.
   * - Fill, spill and accumulate of one bin
     - The engine orders them: the last accumulate of a receiver, then the
       spill, then the fill for the next receiver, then its first accumulate.
       Nothing shows at the ports.
   * - One bin in two slots
     - Both products are added.
   * - APB and engine on a tone table
     - Tone tables are only accessed by APB while no frame runs.
   * - APB and engine on the baseline memory
     - The engine goes first; the APB access waits for a free cycle. See Window
       close for the outcome.
   * - APB and the hop step on the frequency table
     - ``FREQ`` writes are refused while a frame runs, hop step included; a read
       returns the next table as it stands.
   * - A ``CTRL``, ``CONFIG``, ``SCHED``, ``FREQ`` or tone-table write and a
       frame's first beat taken at edge ``B``
     - A write whose request the ``clk`` side sees at edge ``C`` comes first
       if ``C`` + ``N`` is ``B`` + 1 or earlier, with ``N`` of a register
       access (Transfer timing): it takes effect, the frame uses it, and
       ``CTRL.ENABLE`` as written decides whether the beat starts a frame.
       Otherwise it comes after, and a locked write is refused.
   * - A ``CONFIG``, ``SCHED``, ``FREQ`` or tone-table write, or a tone-table
       read, and the end of a hop step at edge ``F``
     - Refused if the ``clk`` side sees its request at an edge ``C`` with
       ``C`` + ``N`` at ``F`` + 1 or earlier, with ``N`` of a register access
       (Transfer timing); taken otherwise.
   * - A ``THRESH`` write during a hop step
     - The order is free for that tone.
   * - A full result FIFO
     - See Result stream and overflow.
   * - A frame strobe during a frame
     - Ignored as a strobe; see Sample bus.
   * - Beats with no frame running
     - Ignored.
   * - A ``hop_valid`` beat and a frame's first beat in one cycle
     - The exchange waits for the next frame.

Resets
------

Each domain has its own reset. A reset of one domain alone does the following.

``rst_n`` alone, in mid-traffic
  The engine, the result FIFO, the hop state and every register return to their
  reset values, and a frame in progress is dropped. ``STATUS`` and
  ``IRQ_ENABLE`` read 0, so ``irq`` falls at the second ``pclk`` edge after
  ``rst_n`` falls and stays low until a bit is enabled and set again. A packet
  in progress on the stream is not closed. The tone tables and baselines keep
  their contents. The ``pclk`` side sees the reset through two flip-flops, from
  the third ``pclk`` edge after ``rst_n`` falls (edge ``X``). A pulse whose
  fifth ``clk`` edge after the rise comes before the first ``pclk`` edge after
  the fall can go unseen by the ``pclk`` side, and transfers then complete
  normally. A transfer whose access phase began before edge ``X`` is cut short
  if its ``apb_pready`` has not risen before that edge. It completes with
  ``apb_pslverr`` by edge ``X`` + 2, at ``X`` + 1 if the slave had started it,
  and may or may not have taken effect. After a transfer that the slave had
  started, the slave takes the next access phase at edge ``X`` + 5 at the
  earliest, and, if the ``clk`` side took the request once its reset had ended,
  only after the ``clk`` side has finished it, as after ``presetn``. From edge
  ``X``, and until the ``pclk`` side has seen the reset end, every other APB
  transfer completes with ``apb_pslverr`` and has no effect.

``presetn`` alone, in mid-traffic
  A running frame, the stream and the hop step are not disturbed. ``irq`` is
  low from the moment ``presetn`` falls. ``STATUS``, ``FRAME_DONE`` included,
  and ``IRQ_ENABLE`` keep their values, except for the effect of a transfer
  that the ``clk`` side had already seen, and events go on setting bits, so an
  enabled bit that is set raises ``irq`` again at the fourth ``pclk`` edge after
  ``presetn`` rises, before the first transfer can start. A transfer
  whose request the ``clk`` side had already seen completes there once; its
  response is lost. After ``presetn`` rises, ``apb_pready`` stays low until the
  ``clk`` side has finished that request.

First access after a reset
  After either reset ends, the first transfer completes normally (or, after
  ``rst_n``, with ``apb_pslverr`` and no effect, if it comes before the ``pclk``
  side has seen the reset end). It is never lost, never answered with the
  response of an older transfer, and never takes effect without an OKAY
  response unless it is cut short by a new reset.

  The first transfer that the block takes starts at a fixed edge after the
  reset input rises, with edges counted as in Transfer timing:

  .. list-table::
     :header-rows: 1

     * - Reset released
       - First transfer started at
       - An access phase that begins earlier
     * - ``rst_n``
       - The third ``pclk`` edge after the fifth ``clk`` edge, or later after a
         transfer that the reset cut short. A pulse that the ``pclk`` side
         does not see (``rst_n`` alone) delays no transfer.
       - Completes with ``apb_pslverr`` and has no effect, at its second edge,
         or at its second or third if it follows at once a transfer that the
         ``clk`` side answered. After a transfer that the slave had started
         and the reset cut short, the slave takes no access phase before edge
         ``X`` + 5 (``rst_n`` alone).
     * - ``presetn``
       - The seventh ``pclk`` edge, or, if later, the fourth ``pclk`` edge
         after edge ``C`` + ``N`` + 1 of a request that the ``clk`` side saw
         before the reset
       - Waits with ``apb_pready`` low and starts at that edge

  When both resets end close together, an access phase waits as after
  ``presetn`` and then counts as beginning at the seventh ``pclk`` edge for
  the ``rst_n`` row.

  After ``rst_n`` the sample bus takes no beat until ``CTRL.ENABLE`` has been
  written 1 again. ``presetn`` does not affect the sample bus, the stream or
  the tone updates.

Test mode
---------

``scan_mode`` high opens every clock gate, bypasses the reset synchronizers and
holds the memories disabled. ``scan_en`` high shifts the eight scan chains from
``scan_in`` to ``scan_out``. Both are 0 in functional use. A scan shift leaves
every register with the shifted value, so both resets must be applied after
test mode before functional use.
