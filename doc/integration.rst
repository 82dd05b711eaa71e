Integration notes
=================

These notes are for the chip top that places ``demod``. The ports and registers
are specified in the Demodulator interface document.

Clocks and resets
-----------------

* ``clk`` must be 144 times the ADC sample rate (144 MHz at 1 MS/s), and
  ``pclk`` at most 48 MHz. The two are asynchronous; the block crosses between
  them itself.
* ``rst_n`` and ``presetn`` may be asserted at any time and independently.
  Each is synchronized inside the block. While ``clk`` is held in reset the
  APB port answers every transfer with ``apb_pslverr``.
* ``scan_mode`` and ``scan_en`` must be tied low in functional use.

Firmware sequence
-----------------

1. Load the tone tables, baselines, schedule, frequency table, thresholds and
   ``CONFIG`` while no frame runs (``STATUS.FRAME_ACTIVE`` = 0).
2. Set ``CTRL.ENABLE``. The next beat with ``smp_frame`` starts a frame.
3. Read results from the stream. Poll ``STATUS``, ``STALE`` and ``BLOCKED``
   between frames; there is no interrupt.
4. Repeat any transfer that ends with ``apb_pslverr`` after a ``clk`` reset.

Tone changes
------------

The drive sequencer must apply each ``hop_valid`` beat at the first frame
strobe (``smp_frame`` with ``smp_valid``) after the beat, as the block does. A
beat in the same cycle as the strobe applies at the next one. The block reads
the sample bus and the tone-update port on the same clock, so both sides see
the same order.

Thresholds
----------

A threshold is compared with the sum, over all receivers and windows of one
frame, of the magnitude of the tone's baseline-subtracted results. It must lie
above the largest sum that a touch can give, or a touch will move the tone. A
tone that has moved has stale baselines (``STALE``) until firmware measures and
writes new ones.

Result stream
-------------

The stream never holds up the engine. The consumer must take a receiver's
``P`` = ceil(``BINS``/2) beats within 32 × ``S`` cycles, where ``S`` is the schedule length. At 24 bins and 6
slots ``res_tready`` may stay low for up to 180 cycles at a time. Beyond that,
whole windows are cut short or dropped, and ``DROPS`` counts the loss. A packet
shorter than 16 × ``P`` beats is a damaged window and must be discarded.

Placement at the top
--------------------

* The sample bus and the tone-update port are on the south edge, toward the
  analog front end. The APB port and the result stream are on the west edge,
  toward the firmware subsystem.
* Supply pins are the TopMetal1 straps. TopMetal2 is free for the top.
* The block's static drop is held to half of the 2% that the sheet allows a
  rail, so the top may use the other half.
