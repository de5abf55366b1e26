Doorframe-DSR interface
=======================

The block ``dsr`` takes pixels of a stripe on a 64-bit input stream at its
west edge and returns the inpainted pixels on a 64-bit output stream at its
east edge, both on ``core_clk``. Settings and status are reached through the
chip's register ring on ``ring_clk`` at the north edge. The two clocks are
asynchronous. How pixels are processed is defined in the Doorframe-DSR
specification. This document defines what is seen at the ports and in the
registers.

Ports
-----

The top module has one parameter, ``NODE`` (6 bits, default 1), the ring
node number.

==================  =====  =====  ==========  ===========================================
Name                Dir    Width  Clock       Meaning
==================  =====  =====  ==========  ===========================================
``core_clk``        in     1                  core clock, 128 MHz
``ring_clk``        in     1                  ring clock, 25 MHz, asynchronous to core_clk
``core_rst_n``      in     1      async       core domain reset, active low
``ring_rst_n``      in     1      async       ring domain reset, active low
``in_valid``        in     1      core_clk    input word valid
``in_data``         in     64     core_clk    pixel: red 15:0, green 31:16, blue 47:32,
                                              infrared 63:48
``in_ready``        out    1      core_clk    block accepts the input word
``out_valid``       out    1      core_clk    output word valid
``out_data``        out    64     core_clk    inpainted red, green, blue in 47:0,
                                              corrected infrared / 2 in 62:48,
                                              dilated mask bit in 63
``out_ready``       in     1      core_clk    sink accepts the output word
``ring_in_valid``   in     1      ring_clk    ring frame valid
``ring_in_data``    in     48     ring_clk    ring frame from the previous node
``ring_out_valid``  out    1      ring_clk    ring frame valid
``ring_out_data``   out    48     ring_clk    ring frame to the next node
``test_mode``       in     1      static      test operation, reset synchronizer bypass
``scan_en``         in     1      core_clk    scan shift while ``test_mode`` is high
``scan_in``         in     8      see below   scan chain inputs
``scan_out``        out    8      see below   scan chain outputs
==================  =====  =====  ==========  ===========================================

Either clock may run slower than rated, with ``core_clk`` at most eight
times ``ring_clk``. Bounds given in ``ring_clk`` cycles hold at the rated
frequencies.

Scan chains 0 to 6 are clocked by ``core_clk`` and chain 7 by ``ring_clk``.

Pixel streams
-------------

Both streams follow the same rules. A word is transferred on a rising edge
of ``core_clk`` at which valid and ready are both high. The source must not
make valid depend on ready. Once valid is high, it stays high and the data
is held unchanged until the transfer or a core reset. Ready can rise and
fall at any time without a transfer. The block obeys these rules on
``out_valid`` and ``out_data``, and the source upstream must obey them on
``in_valid`` and ``in_data``.

A stripe has no markers. The block accepts exactly width x height words for
a stripe, in raster order, with the settings applied at the start of that
stripe. It returns the same number of words in the same raster order. The
last rows of a stripe leave while no input is accepted, because five flush
rows follow its last input row. ``in_ready`` stays low from the last input
word of a stripe until the stripe has left the line buffer and the tile.
Gaps in ``in_valid`` and stalls on ``out_ready`` change only the timing,
never an output word.

Ring
----

A ring frame has these fields:

=======  ========  ========================================================
Bits     Field     Values
=======  ========  ========================================================
47:46    command   0 none, 1 write, 2 read, 3 read response
45:40    node      node number
39:32    address   register address
31:0     data      write data, or the register value of a read response
=======  ========  ========================================================

The ring has no flow control, and a frame can arrive on every ``ring_clk``
cycle. The node registers every frame once, so ``ring_out_valid`` and
``ring_out_data`` after a rising edge of ``ring_clk`` equal ``ring_in_valid``
and ``ring_in_data`` before it, apart from the data of a read response. The
node serves a frame when
``ring_in_valid`` is high, the node field equals ``NODE`` and the command is
write or read:

* A write updates the addressed register on that edge, and the frame is
  forwarded unchanged.
* A read is forwarded with command 3, the same node and address fields, and
  the register's value in bits 31:0.

Every other frame, read responses and frames with ``ring_in_valid`` low
included, is forwarded unchanged.

Registers
---------

The register map is the one of the specification, repeated here.

=======  ============  ======  ==========================================
Address  Name          Access  Fields
=======  ============  ======  ==========================================
0x00     ``ID``        RO      0x4453_5201
0x01     ``MIX``       RW      mix_r 7:0, mix_g 15:8, mix_b 23:16
0x02     ``DETECT``    RW      threshold 15:0, avg_shift 18:16
0x03     ``GEOMETRY``  RW      width 9:0, height 31:16
0x04     ``ITERATE``   RW      iterations 4:0
0x05     ``COMMIT``    WO      any write commits the settings
0x06     ``STATUS``    RO/W1C  0 set_valid, 1 commit_busy,
                               2 commit_dropped (write 1 to clear),
                               3 core_configured
0x07     ``APPLIED``   RO      15:0 count of sets applied by the core,
                               modulo 65,536
=======  ============  ======  ==========================================

Bits outside the fields read as zero and ignore writes. ``COMMIT`` and
unlisted addresses read as zero. Writes to ``ID`` and ``APPLIED`` are
ignored, and a write to ``STATUS`` changes only ``commit_dropped``. The
read-write fields reset to zero on a ring reset.

The settings written to ``MIX``, ``DETECT``, ``GEOMETRY`` and ``ITERATE``
stay in the ring registers until ``COMMIT`` is written. A commit with
``commit_busy`` clear copies all four into the held set at once, sets
``set_valid`` and ``commit_busy``, and offers the held set to the core.
``commit_busy`` clears when the core has copied the set into its shadow set
and the crossing is idle again. This takes at most 10 ``ring_clk`` cycles
from the ``COMMIT`` while neither reset is asserted. The core applies the
newest shadow set at the start of the next stripe, with the clamps of the
specification (N to max(4, W) to 16, width to 1 to 512, height to at least
1), and increments ``APPLIED``. ``APPLIED`` and ``core_configured`` are
returned from the core continuously and follow a change within 10
``ring_clk`` cycles while neither reset is asserted. After a core reset
both keep their old values while the core is in reset, and within 10
``ring_clk`` cycles after the release they show the core's values since
the reset, with ``APPLIED`` counting from zero. A read always returns a
complete count, old or new.

A stripe starts with the transfer of its first input word, and the newest
shadow set is applied on that edge. ``in_ready`` rises for the first word
of a stripe only once the previous stripe has left the block's line buffer
and tile. Up to five of its words can then still be in the output stage.
After a core reset it rises only once an offer has reached the core.

Concurrent requests
-------------------

The table gives the outcome wherever two requests meet on one register or
resource. Where it says that the order is free, both outcomes are correct.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - Write to a setting register while a stripe runs
     - The running stripe keeps its applied set. The new value takes
       effect only through a later commit.
   * - Setting write, then ``COMMIT`` in the next frame
     - The commit copies the new value.
   * - Write, then read of the same register in the next frame
     - The read returns the written value. A read followed by a write in
       the next frame returns the old value.
   * - ``COMMIT`` against a stripe start
     - A commit that has completed (``commit_busy`` read clear) before the
       first input word of stripe k is transferred applies to stripe k,
       unless a later commit replaces it, also while the core waits idle
       between stripes. A commit written after that word is transferred
       applies to stripe k+1 or later. Between the two the order is free,
       and ``APPLIED`` shows which stripe took the set.
   * - Two commits during one stripe
     - If the second is accepted (``commit_busy`` clear when it is
       written), it replaces the first in the shadow set, and only the
       second applies at the next stripe start. ``APPLIED`` increments
       once.
   * - ``COMMIT`` while ``commit_busy`` is set
     - The write is ignored and ``commit_dropped`` is set. The earlier
       offer goes on unchanged.
   * - ``commit_dropped`` cleared and set in consecutive frames
     - The later frame wins.
   * - Read of ``APPLIED`` or ``STATUS`` against a stripe start
     - The order is free within the 10 ``ring_clk`` cycles of the status
       return.

Resets
------

``core_rst_n`` and ``ring_rst_n`` are asserted asynchronously and released
through a two-flop synchronizer in their own clock domain. Each must be held
low for at least four cycles of its own clock, with that clock running.
Both clocks must run while either reset is released. No port accepts a
transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Reset
     - Cleared
     - Seen at the ports
   * - ``core_rst_n`` alone
     - Front end, line buffer, tile, output, shadow and applied sets,
       ``APPLIED`` count. Any stripe in progress is lost, including output
       words not yet transferred.
     - At the assertion ``in_ready`` and ``out_valid`` go low, and the
       source may drop ``in_valid``. After the release the core asks for
       the held set, which is offered if ``set_valid`` is set.
       ``in_ready`` rises once an offer has reached the core after the
       release, and ``out_valid`` with the first output word of the next
       stripe. The core applies the set at the first stripe start, and
       the source sends that stripe from its first word. The ring keeps
       serving frames.
   * - ``ring_rst_n`` alone
     - Setting registers, ``set_valid``, ``commit_dropped`` and the ring
       side of the crossing. The held set keeps its contents but is not
       offered again until the next commit.
     - Frames pass unchanged and unserved from the assertion until the
       fourth rising edge of ``ring_clk`` after the release (the second
       in capture), and are served from then on. ``commit_busy`` reads
       set until the crossing is idle, so a ``COMMIT`` in the first
       frames after the reset can be dropped. ``APPLIED`` and
       ``core_configured`` read zero until the status has returned once,
       which is within 10 ``ring_clk`` cycles after the release, or after
       the core's release if that comes later. The core keeps its sets
       and the streams go on.
   * - Both
     - Both of the above.
     - ``set_valid`` is clear, so ``in_ready`` stays low until a
       committed set has reached the core. This is the state after
       power-up.

A reset against a transfer has these outcomes:

* An input word is not transferred on an edge at which ``core_rst_n`` is
  low, because ``in_ready`` is low. The same holds for output words and
  ``out_valid``.
* A frame that reaches the node while its reset is asserted, or before the
  fourth ``ring_clk`` edge after the release (the second in capture), is
  forwarded unchanged and neither updates nor reads a register.
* A frame on the edge at which ``ring_rst_n`` falls is either served or
  forwarded unchanged, whole.
* A ring reset while an offer is in the crossing leaves the core with
  either the complete committed set or its earlier shadow set, never a
  mixture. ``APPLIED`` shows whether the set was applied.
* An offer that answers the core's request and starts on one of the
  next two ``ring_clk`` edges, and one that a commit accepted in the
  reset makes, are taken by the core after its release and applied at
  its first stripe start. ``commit_busy`` reads set until the core has
  taken them, so a further ``COMMIT`` is dropped. An offer in the
  crossing when ``core_rst_n`` falls either waits in the same way or
  completes in the reset. After the release the core takes the held set.

Test controls
-------------

In functional operation the chip must hold ``test_mode`` low, and
``scan_en`` can take any value and can toggle. In scan test the chip
holds ``test_mode`` high and drives ``scan_en`` high for shift cycles and
low for capture cycles, switching it between clock edges within a
quarter of the 40 ns test clock period. The block's behaviour in every combination of the two, capture
included, is defined in the Doorframe-DSR specification, under Test mode.
