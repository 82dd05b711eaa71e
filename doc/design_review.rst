Design review
=============

The plan was reviewed before design work from the hand-off sheet and the plan
alone, by working concrete cases through it. A second reading of the plan added
the cases R1 to R4, and a review of the later change to the swap order the
cases R5 to R8. Each row gives the failing case, its severity, the fix that
the plan and the specification took, and the test or run that covers it. The
bench runs are named as in ``design.json``.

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

The swap in order of readiness was reviewed from the plan and interface
document alone. The review also found sound the pair readiness, the stall
bound, the fill, spill and tag timing, the bank addresses of the close reads,
the result order and ``res_tlast``, the one- and eight-slot cases, result
bursts, the hop monitor's use of closed results, sample overrun and reset in
mid-frame.

Checked and found sound in the first review: macro sizes and total macro area
(526,984 um²), the standard-cell estimate against the core at 48%, macro rows,
channels and pin edges, the SRAM read path, the one-cycle accumulate with a
parallel-prefix adder, the root-gate enable path, the port budgets, throughput
at 24 and 28 bins, arithmetic widths, memory depths, one-slot schedules, the
idle power estimate and static IR drop with full-length TopMetal1 pins.
