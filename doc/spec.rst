Doorframe-DSR specification
===========================

Doorframe-DSR removes dust and scratches from scanned film. It marks pixels
whose infrared channel is too dark compared with the local average and fills
the dilated mask around them from neighbouring pixels. The block is one flat
level, ``dsr``, on IHP SG13G2 with the kit's standard cells and ten
RM_IHPSG13_1P_512x64_c2_bm_bist single-port SRAMs. The core runs at 128 MHz
(``core_clk``) and the configuration ring at 25 MHz (``ring_clk``).

Parameters
----------

Parameters are fixed in the package ``dsr_pkg``. The top module ``dsr`` has
one parameter of its own.

====================  =======  ==============================================
Name                  Value    Meaning
====================  =======  ==============================================
``WINDOW_COLUMNS``    4        W, updater columns of the tile (even, 2 to 6)
``STAGING``           W/2+1    staging columns east of the window
``LINE_BUFFERS``      10       SRAMs, one stripe row each
``MAX_WIDTH``         512      widest stripe in pixels
``NODE`` (of dsr)     1        ring node number, 6 bits
====================  =======  ==============================================

Data formats
------------

An input word holds one pixel: red in bits 15:0, green in 31:16, blue in
47:32 and infrared in 63:48, each unsigned.

A line-buffer word holds color in bits 47:0 (as in the input word), the
corrected infrared divided by two in bits 62:48 and the raw defect bit in
bit 63.

An output word holds the inpainted color in bits 47:0, the corrected
infrared divided by two in bits 62:48 and the dilated mask bit in bit 63.

Stripes
-------

The block processes one stripe at a time. A stripe is ``width`` pixels wide
(1 to 512) and ``height`` rows tall (1 to 65535). Its pixels arrive in raster
order: row 0 from x = 0 to width-1, then row 1, and so on. Exactly
width x height words are accepted for a stripe, and exactly width x height
words leave, in the same raster order. Neighbouring stripes of a frame
overlap by eight columns upstream; the block does not know about frames.

Front end
---------

For each accepted pixel with channels R, G, B and IR, and the configured
coefficients ``mix_r``, ``mix_g``, ``mix_b`` (8 bits each, units of 1/256):

.. code-block:: text

   crosstalk = (mix_r*R + mix_g*G + mix_b*B) >> 8          (18 bits)
   cir       = max(IR - crosstalk, 0)                      (16 bits)

``cir`` is the corrected infrared. The running average ``avg`` (16 bits)
follows each row from west to east. At x = 0 it is loaded with ``cir`` of
that pixel and that pixel is never a defect. For x > 0, with the
configured ``threshold`` (16 bits) and ``avg_shift`` k (0 to 7):

.. code-block:: text

   raw  = (avg - cir) > threshold        (signed 17-bit difference)
   avg' = avg + ((cir - avg) >>> k)      (signed, shifted arithmetically,
                                          rounding toward minus infinity)

The comparison uses the average before the current pixel updates it, and
every pixel updates it, defects included. The full 16-bit ``cir`` is used
for the average and the comparison; only the line-buffer word carries
``cir >> 1`` (15 bits).

Line buffer and window rows
---------------------------

Each SRAM holds one stripe row at addresses 0 to width-1. A column of the
window at x consists of eleven pixels: window row 0 is the live pixel
(y, x) from the front end, and window row k (1 to 10) is pixel (y-k, x).
Window row 5 is the center row.

The ten macros form two rings of five, one per stack. The west ring
(macros 0 to 4) holds window rows 1 to 5 and takes the live row; the east
ring (macros 5 to 9) holds window rows 6 to 10 and takes window row 5. Each
ring has a pointer, pw for the west ring and pe for the east ring (0 to 4).
While row y is processed:

- macro pw holds row y at the columns already written and row y-5 at the
  others, and macro (pw + k) mod 5 holds row y-k for k = 1 to 4. Window
  row k (1 to 5) is read from macro (pw + k) mod 5.
- macro 5 + pe holds row y-5 at the columns already written and row y-10
  at the others, and macro 5 + (pe + k) mod 5 holds row y-5-k. Window row
  5 + k (1 to 5) is read from macro 5 + (pe + k) mod 5.

When a row's read sequence ends, each pointer steps to (p + 4) mod 5, so
each ring's oldest macro takes the next row. Both pointers are 0 after a
core reset and from each stripe start on, which comes after the previous
stripe's last write. The two pointers step and clear together, so they
always hold the same value; each is a register of its own so that each
stack's rotation and write enables are driven from its side.

The line buffer processes rows y = 0 to height+4. Rows height to height+4
are the five flush rows, during which no input is accepted and the live
pixel is padding. A window pixel (y-k, x) is padding when y-k < 0 or
y-k >= height.

A column takes a read slot, in which all ten macros are enabled and read
at x, and a write slot. The SRAM returns its data at the edge on which the
write slot samples its inputs, so the write slot after the read of column
x writes column x-1 into two macros: macro pw with the live pixel of x-1,
and macro 5 + pe with window row 5 of x-1 from the column register (see
Column stream). Only these two macros have A_MEN and A_WEN high in a
write slot, and the other eight are disabled. Each ring's write data is
one 64-bit bus to its five macros, which changes only when the live pixel
register or the column register loads.

A write keeps the pointers of the row it belongs to. The write of a row's
last column shares the slot after the read of the next row's column 0 and
writes the old row's macros, while the read in between already uses the
next row's pointers. A row of width w therefore takes 2w cycles when
nothing stalls. A write that has no read after it, the last flush row's
last column and each column of a width-1 row, waits until its column has
reached the column register, so a row of width 1 takes four cycles.

Column stream
-------------

The line buffer and the column load form a stream of columns for the tile.
For processed row y, it holds the real columns x = 0 to width-1, each with
its eleven window pixels. One padding column follows each row except the
last flush row, which is followed by W + W/2 + 1 padding columns. Every pixel of a
padding column is padding. The tile therefore starts each stripe from the
state that reset leaves (all padding) and never holds two rows' columns as
neighbours.

Each column passes two registers in the line buffer: the read registers
at the macro pins, which take the macros' data in the order of the
macros (with the live pixel register beside them), then the column
register, which takes the eleven words in
window-row order. Between them, each stack's five words are rotated by its
pointer, in stages of one, two and four words modulo 5, with the pointers
of the column's own row; the padding and row-end flags go along by window
row. The column register adds one cycle to the stream's latency; each
register takes a new column every two cycles, so the stream's
throughput is that of the macros' slots.

For each pixel of a column the column load computes its luma:

.. code-block:: text

   Y = (R + 2*G + B + 2) >> 2           (16 bits)

A tile pixel holds color (48 bits), luma (16), the raw defect bit, the
dilated mask bit, a filled bit and a padding flag. The center row pixel
also holds its 15-bit corrected infrared. A padding pixel has all of these
zero apart from the padding flag.

Dilation
--------

The dilated mask bit of window row r (1 to 9) of a real column x is the OR
of the raw bits of window rows r-2 to r+2, limited to rows 0 to 10, over
the columns x-2 to x+2 of the same processed row, limited to 0 to
width-1. Window rows 0 and 10 and padding pixels have a mask bit of zero.
The mask of a column is final once the stream column two places later has
loaded.

Updater
-------

A pixel is valid when it is not padding and its raw bit is clear. It is
known when it is valid or filled. The updaters cover window rows 1 to 9 and
tile columns 1 to W; tile columns 0 and W+1 are the west and east borders.

On each iteration, every updater whose pixel has the mask bit set looks at
its four neighbour pairs, in this order: west and east, north and south,
north-west and south-east, north-east and south-west. The names follow
the window as drawn with window row 0 at the top, so north is window row
r-1 (the later stripe row) and west is the lower x. A pair is usable when both of its pixels are known. For a usable pair
(a, b) the gradient is

.. code-block:: text

   g = | (Ya >> 4) - (Yb >> 4) |        (12 bits)

The pair with the smallest gradient is taken; among equal gradients, the
one earlier in the order above. The pixel then takes

.. code-block:: text

   channel = (a.channel + b.channel + 1) >> 1     for red, green, blue
   Y       = (Ya + Yb + 1) >> 1

and its filled bit is set. Its raw bit, mask bit and infrared are kept. A
masked pixel with no usable pair is unchanged, and a pixel without the
mask bit never changes. All updaters read the state before the iteration,
so one iteration is one cycle for the whole tile.

A single defect pixel fills in the first iteration. A raw defect fills
inward from its corners and ends, so a defect two or more pixels across in
every direction can stay partly unfilled. Masked valid pixels around a
defect are rewritten by the same rule, which smooths the rim.

Window sequence
---------------

The tile holds tile columns 0 to W+1 (the window) and W/2+1 staging
columns, W+2 to W+2+W/2, all holding consecutive columns of the stream. At
reset every tile column is padding and the staging is empty. Stream
columns enter at the first empty staging column. A window is decided when
tile column W+2 is loaded:

* A window is clean when no pixel of window rows 1 to 9 in tile columns 1
  to W has the mask bit set. A clean window shifts by one column: every
  tile column takes the one east of it. The pixel of window row 5 that
  leaves tile column 1 is emitted.
* Otherwise the window is dirty. It runs N iterations. The N-th iteration
  also shifts the tile by W/2 columns: each tile column takes the updated
  value of the column W/2 to the east. The N-th iteration waits until the
  staging is full. The W/2 pixels of window row 5 that leave tile columns
  1 to W/2, with their updated values, are emitted in west to east order.

A pixel is emitted only when it is real and its window row 5 lies inside
the stripe (rows 0 to height-1 of the stripe). The output order is then
the raster order of the stripe. Because a window starts only with its
masks final, and the sequence depends only on the stream, stalls and gaps
never change the output.

N is the configured iteration count after clamping (see below).

Throughput
----------

A clean window moves one pixel per column load, and a column load takes
two cycles, so clean stripes run at 2.0 cycles per accepted pixel. A dirty
window advances W/2 pixels in N cycles. At W = 4 and N = 7 that is 3.5
cycles per pixel, plus one padding column per row. These are steady rates.
The front end takes up to four words ahead of the line buffer.

A 4,096-pixel frame row is nine stripes (eight of 512 and one of 64
pixels) with eight columns of overlap, 4,160 stripe pixels in all, so
32 Mpx/s at 128 MHz allows 4 x 4,096 / 4,160 = 3.94 cycles per stripe
pixel; the five flush rows of a stripe take about 0.2 % of that, and the
target is 3.92.

Configuration and status registers
----------------------------------

The registers are in the ring clock domain and are reached through ring
frames with the node number ``NODE``. Addresses not listed read as zero
and ignore writes.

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

All read-write fields reset to zero. ``COMMIT`` and bits outside the
fields read as zero. Writes to ``ID`` and ``APPLIED`` are ignored, and a
write to ``STATUS`` changes only ``commit_dropped``. A write to ``COMMIT`` while
``commit_busy`` is clear copies MIX, DETECT, GEOMETRY and ITERATE into the
held set in one ring cycle, sets ``set_valid`` and offers the held set to
the core. A write to ``COMMIT`` while ``commit_busy`` is set is ignored and
sets ``commit_dropped``. ``commit_busy`` is set while an offer is in the
crossing.

The core copies every offer into its shadow set as it arrives. At the
start of each stripe, if the shadow set is newer than the applied set, the
core applies it, clamping N to max(4, W) to 16, width to 1 to 512 and
height to at least 1, and increments ``APPLIED``. Two commits during one
stripe therefore leave the later one to apply at the next stripe start.
A stripe starts with the transfer of its first input word, and the set is
applied on that edge. The core offers the first word of a stripe
(``in_ready`` high) only once the previous stripe has left the line buffer
and the tile, and only while it holds an applied set or a shadow set from
an offer since the last core reset. Up to five words of the previous stripe
can then still be in the output stage. ``core_configured`` mirrors that the
core holds an applied set. A core reset clears the count of applied sets.
A commit that has completed (``commit_busy`` read clear) before a stripe's
first input word is transferred therefore applies to that stripe, even
while the core waits idle between stripes.

Crossing
--------

The held set lives in flops without reset and changes only while the
crossing's handshake is idle. The ring side raises a request level; the
core synchronises it with two flops, copies the held set on its rising
edge and raises an acknowledge; the ring side synchronises that, drops the
request, and is idle again once the acknowledge has fallen. The request
for a commit rises one ring cycle after the held set loads, and the
request that answers the core's request for a set rises at once. Status
(``APPLIED`` and ``core_configured``) returns by a second handshake of the
same kind from the core, repeated continuously. After a core reset the
first round waits 28 core cycles, so that, at the rated clocks with a set
held and the source ready, the core starts a stripe before the status
first returns.

Resets
------

``core_rst_n`` and ``ring_rst_n`` are active low, asserted asynchronously
and released through a two-flop reset synchroniser in their own domain.
Each must be held low for at least four cycles of its own clock, with that
clock running. Both clocks must run while either reset is released.

A core reset alone clears the core domain: the front end, line buffer row
state, tile, output and the shadow and applied sets. ``in_ready`` and
``out_valid`` go low at the assertion. The core asks the ring side for a
set on the first core clock edge after the release, never during the
reset. The ring side offers the held set if ``set_valid`` is set. An offer
waits in the crossing until the core takes it after the release if a
commit makes it during the reset, or if it answers the core's request and
starts on one of the first two ``ring_clk`` edges of the reset, before the
request's fall has passed its synchroniser. An offer in the crossing when
the reset is asserted waits in the same way unless the core has already
copied it. One that the core has copied can instead complete in the
reset, and the reset clears the copy with the shadow set. ``commit_busy``
reads set while an offer waits, so a further commit then is dropped.
``in_ready`` rises once an offer has reached the core after the release,
and ``out_valid`` with the first output word of the next stripe. The core
applies the set at the first stripe start. Any stripe in progress is lost.

A ring reset alone clears the ring domain's serving logic and registers.
The setting registers and the commit logic take the synchronised reset
synchronously, so the held set never captures a half-cleared value.
``set_valid`` is cleared, so the held set (whose flops keep their contents)
is not offered again until the next commit. The ring side treats the
handshake as busy until its synchronised acknowledge has been seen low.
The core keeps its shadow and applied sets and goes on processing. The ring
node's forwarding registers have no reset, so frames arriving during a
ring reset pass through unchanged and unserved. The reset reaches the
decision to answer a read frame, which one flop takes, and the response
bits are selected by that flop after the forwarding registers. A frame at
the edge where ``ring_rst_n`` falls therefore leaves whole, either served
or unchanged.

After power-up both resets are applied. ``set_valid`` is then clear, so
``in_ready`` stays low until a set committed by software has reached the
core.

Ring node
---------

A ring frame is 48 bits: command in 47:46 (0 none, 1 write, 2 read, 3 read
response), node number in 45:40, register address in 39:32 and data in
31:0. ``ring_in_valid`` qualifies a frame. The node registers every frame
once, so ``ring_out`` follows ``ring_in`` by one ``ring_clk`` cycle.
Frames are served from the fourth rising edge of ``ring_clk`` after
``ring_rst_n`` is released (the second in capture). A valid
write or read frame carrying ``NODE`` is served: a write updates the
register and is forwarded unchanged, and a read is forwarded as a read
response with the register's value in bits 31:0. All other frames pass
unchanged.

Test mode
---------

The test controls are ``test_mode``, which selects test operation, and
``scan_en``, which selects scan shift within it. A qualifier
(``u_scan_enable``, one sg13g2_and2_1) forms the scan enable as
``scan_en`` AND ``test_mode``. The qualified enable drives every user of
scan: the test enables of the clock gates (the read registers' capture
gates among them), the SRAM wrappers' disable and the SCE pins of the
scan flops. ``test_mode`` itself drives only the bypass of the reset
synchronisers. While ``test_mode`` is low, ``scan_en`` therefore has no
effect, and a stuck or noisy ``scan_en`` pin cannot disturb the image.

=============  ===========  ===========================  ==============  ===========  ==============  ==========
``test_mode``  ``scan_en``  State                        Resets          Clock gates  SRAMs           Flops take
=============  ===========  ===========================  ==============  ===========  ==============  ==========
0              0            functional                   synchronised    own enables  read and write  D
0              1            functional, scan_en ignored  synchronised    own enables  read and write  D
1              0            capture                      from the ports  own enables  read and write  D
1              1            shift                        from the ports  open         disabled        SCD
=============  ===========  ===========================  ==============  ===========  ==============  ==========

With ``scan_en`` high and ``test_mode`` low the block works as in
functional operation, and ``scan_en`` can change on any cycle without
effect. In capture the registers load as in functional operation, but the
reset ports drive the register resets directly, past the synchronisers.
In shift every clock gate stands open and every SRAM has A_MEN low. Each
scan flop then takes its SCD input, which is the output of the flop
before it in its chain, or ``scan_in[n]`` for the first flop of chain n.

Each clock gate is the kit's latch gate without a test input
(sg13g2_lgcp_1). Its enable input takes the OR of the functional enable
and the qualified scan enable, so both pass through the latch, which is
transparent while the clock is low.

There are eight scan chains, ``scan_in[7:0]`` to ``scan_out[7:0]``.
Chains 0 to 6 hold the core domain and chain 7 the ring domain. The
chains are stitched in the layout, and ``scan_out[n]`` follows the last
flop of chain n in every state, functional operation included.

Size
----

The first full synthesis at the slow corner, with registers kept and the
instantiated clock gates, gives the counts below. They are the basis of
the outline. W stays at 4: it is the smallest width that meets the dirty
throughput, and it brings the block nearest the planned 100,000 instances.
A W of 6 would take 54 updaters and about 140,000 cells.

==========================================  ========
Unit                                        Cells
==========================================  ========
updaters (36, about 1,590 each)             57,240
tile registers, staging and window control  27,532
front end                                    3,109
column load                                  3,153
line buffer with ten SRAM wrappers           1,669
output                                       1,059
ring node, registers and crossing              560
dilation, reset synchronisers and top          284
total                                       94,604
==========================================  ========

About 17,000 of these cells are buffers and inverters, and 9,652 are
registers. Scan, the clock tree and repair add about 15 % after layout.

The two-ring line buffer of release 1.3 takes the line buffer from 1,671
cells in release 1.2's synthesis to 5,274 (the rotations and the column
register), and the whole block from 95,954 to 99,614 cells, 10,320 of
them registers.

Clocks and constraints
----------------------

=============  ============  ===========  =====================================
Clock          Port          func         shift
=============  ============  ===========  =====================================
``core_clk``   ``core_clk``  7.8125 ns    40 ns
``ring_clk``   ``ring_clk``  40 ns        40 ns
=============  ============  ===========  =====================================

The two clocks are asynchronous. Setup is checked at slow_1p08V_125C and
hold at fast_1p32V_m40C (and at slow for the macros' inputs), with 0.25 ns
of setup uncertainty, 0.05 ns of hold uncertainty and 5 % derates, early
and late, on cells and nets. The constraints are in ``constraints/``, one
file per mode over a shared part.

Every input is driven by an sg13g2_buf_4, and every output carries 10 fF
(one buf_4 input of 3.5 fF and about 40 um of wire). Port delays count from
the mean clock arrival at the block's registers.

The constraints set no slew limit of their own, on clock paths or
elsewhere, so the cells' Liberty limits apply. The sign-off's clock
check read at most 63 ps of slew at the clock pins of run 11, at the
typical corner.

================================  =================  ============  ===========
Ports                             Clock              Outside (ns)  Modes
================================  =================  ============  ===========
``in_valid``, ``in_data``,        ``core_clk``       3.9           func, shift
``in_ready``
``out_valid``, ``out_data``,      ``core_clk``       3.1           func, shift
``out_ready``
``ring_in_*``, ``ring_out_*``     ``ring_clk``       18            func, shift
``scan_in[6:0]``,                 ``core_clk``       period / 4    func, shift
``scan_out[6:0]``
``scan_in[7]``, ``scan_out[7]``   ``ring_clk``       period / 4    func, shift
``scan_en``                       ``core_clk``       period / 4    func
``scan_en``                       both               period / 4    shift
================================  =================  ============  ===========

The west stream therefore leaves 7.8125 - 3.9 - 0.25 = 3.66 ns inside the
block for the input register's setup and the wire from the pin, and the
east stream 4.46 ns from the output register's clock to the pin. Both
registers stand at their pins.

The held set and the offer request cross from ``ring_clk`` to ``core_clk``
within one core period, and the acknowledge and status cross back within
one ring period. These bounds are set as maximum delays without clock
latency, and hold is not checked between the clocks. The handshake gives
the data at least two synchroniser cycles of the receiving clock on top,
so the bound keeps the data ahead of the synchronised request. The reset
ports are bounded the same way, to one period of their own clock, and
their release is timed at the synchronisers. In func ``test_mode`` is
held at 0 and ``scan_en`` is left free, timed as a level from the core
clock's side as in the table above. The paths from ``scan_en`` end at the
qualifier, whose output is held low through ``test_mode``. In shift
``test_mode`` is held at 1 and ``scan_en`` is left free, because the
tester switches it between shift and capture cycles. It is timed from
each clock's side, so the scan enable tree to the scan flops, the clock
gates and the SRAMs is timed in shift at every corner. The shift mode
therefore also times the capture cycles at the test clock.

The block is one level, so flat timing across a hierarchy does not apply:
sign-off times the whole layout at once.

Timing budgets
--------------

The updater loop is the longest register path of the core. At the slow
corner its cells take 5.56 ns within the whole core (gradients,
comparisons and pick 2.78 ns, select 0.79 ns, rounded adder 1.73 ns, next
state 0.10 ns, clock to output 0.29 ns). The period less uncertainty and
setup leaves 7.36 ns, so 1.8 ns remain for wires between neighbouring
pixels, clock skew and the scan flops' slower clock to output.

The SRAM read path binds as well. The macro gives its data 6.42 to
6.73 ns after A_CLK at the slow corner. With the 5 % derate that is up to
7.07 ns, and the period less uncertainty and the register's setup leaves
about 0.45 ns for the wire to the read register. Each macro's clock pin
is therefore fed about 0.3 ns ahead of its read registers, which gives
the read path about 0.75 ns. Address and write data have several
nanoseconds to spare and pay for the lead. The read register stands at
the macro's data pins.

Hold into the macros is largest at the slow corner (about 1.0 ns on
A_DIN and up to 1.4 ns on A_ADDR), and the write data comes from the
previous macro's read register, which loads on the same edge. Hold is
therefore repaired with both corners loaded.

Every stage estimates and extracts with the same parasitics as the
sign-off. Wire and via resistance are the kit's technology LEF figures
(20 ohm for each cut of Via1 to Via4), and wire capacitance per micron
is fitted to the kit's extraction rules. The flow times the cells with
the kit's Liberty, which reads the worst setup path about 0.23 ns and
the worst hold path about 0.03 ns slower than the older revision that
the sign-off reads. Hold is repaired to 0.08 ns in hand at the
registers, and only the ends that miss that margin are padded. Setup is
repaired to 0.15 ns after the clock tree, on the global routes and on the
extracted wires of the routing stage, and to 0.16 ns in the ECO stage.
After the clock tree the repair spends the slack beyond its margin on
area, and on the global routes it changes only the cells of failing
paths. A recovery stage after the ECO stage gives cells with 0.4 ns of
setup slack the next smaller size, leaves hold delay cells and every cell
near a hold miss alone, and keeps at least 0.1 ns of setup in the flow;
the sign-off read 0.17 to 0.26 ns more than the flow in runs 12 to 20, so
each final database is checked with the sign-off's slack and electrical
checks. Each ring's write data is one net to five macros, so the routing
stage's repair on extracted wires and the ECO stage give SRAM data pins
that miss the macro's slew limit a buffer between them (run 21).

Floorplan
---------

The die is 2,749.92 x 1,833.30 um (5.041 mm2), 1.5 times as wide as it is
tall, with a core margin of 4.80 um at the sides and 3.78 um at the top
and bottom. The north-east 250 x 250 um belongs to the chip's process
monitor: it holds a hard placement blockage and routing blockages on
Metal1 to Metal5. The core less the keep-out is 4.95 mm2. The first full
synthesis gives 1.273 mm2 of cells and 1.501 mm2 of macros, 56.1 % of that
area. Nothing of the block is drawn on TopMetal2, and signals route on
Metal2 to TopMetal1.

The ten SRAMs (784.48 x 191.34 um, signal pins on Metal2 along one long
edge) stand in two stacks from the south edge up, R0 or MX only:

======  =====  ========================================  ==============
Stack   x      Macros from the south (orientation)       y (um)
======  =====  ========================================  ==============
west    4.80   4 MX, 3 R0, 2 MX, 1 R0, 0 MX              3.78 to 986.58
east    1960   5 MX, 6 R0, 7 MX, 8 R0, 9 MX              3.78 to 986.58
======  =====  ========================================  ==============

Facing macros share a channel of 26 rows (about 100 um between macro
edges), and back-to-back macros stand two rows apart. Macro k's write data
is macro k-1's read register, so a shared channel keeps one link of each
pair local (4 from 3, 2 from 1, 6 from 5, 8 from 7). A shared channel
carries about 205 signals to its mouth (two 64-bit read buses, one 64-bit
write bus and about 13 address and control lines), against about 237
Metal3 tracks and 140 free Metal5 tracks across its height. The channel
also holds the two read registers, fixed beside their macros' data pins,
and room for hold buffers (about a quarter of its rows). Macros 0 and 9
face the bands above the stacks.

The tile takes the centre column between the stacks, 1,171 x 1,826 um,
from the south edge to the north pins, with window rows running west to
east. The band above the west stack holds the front end at the west pins
and the ring node at the north pins. The band above the east stack holds
the output stage at the east pins, under the keep-out. The channels and
the bands take at most 30 % of their area in cells during placement, and
the band above the east stack 40 %, since it also takes the output stage.
The first placement spreads part of the output stage into the east
channels; those cells are lifted into the band before the scan chains are
stitched, so that no clock trunk of the output stage has to cross the
macros.

=====  ===================================================================
Edge   Pins
=====  ===================================================================
west   ``in_valid``, ``in_data``, ``in_ready``
east   ``out_valid``, ``out_data``, ``out_ready``
north  ring ports, clocks, resets, ``scan_en``, ``test_mode``, scan ports
=====  ===================================================================

Power grid and layout rules
---------------------------

The block's supply pins are its TopMetal1 straps (4 um wide, 100.8 um
pitch), which the chip feeds from TopMetal2. Under each TopMetal1 strap in
the cell area a Metal4 strap collects every Metal1 rail through Via1 to
Via3. Metal5 straps run east to west, one VDD and VSS pair in the middle
of each band between two reserved Metal5 groups, and join Metal4 to
TopMetal1. Over the macros the same Metal5 straps cross the macros'
Metal4 supply pins. Static IR drop is at most 3 % on each rail.

Three layout rules apply on top of the kit's rules:

* Clock trunk nets, which drive only clock buffers or clock gates, route on
  Metal4 and Metal5 with double width and double spacing, apart from the
  via stacks at their pins.
* Scan flops and cells with four or more inputs keep one empty site on
  each side, through placement padding in every placement and
  legalisation step. A site holding only a filler cell counts as empty.
* In every 64 Metal5 tracks from the core's south edge up, a group of 16
  adjacent tracks stays empty (6.72 um in every 26.88 um) for the chip's
  sensor-timing nets. Routing blockages cover the groups, and no grid
  shape lies inside one.

The rule report of the final database gives the trunk wire length by
layer, the padding violations and the shapes on reserved tracks.

The trunk rule is met in the flow at four places. After the clock tree,
a trunk buffer or clock gate with a pin under a Metal4 strap is moved
sideways until every pin keeps 1 um from the straps, because a via stack
cannot rise under a strap, and every trunk cell is then fixed in place
for the rest of the flow. Before each detailed route, a stack of Via1 to
Via3 is written over every trunk pin, on a crossing of a Metal2 and a
Metal3 track inside the pin, 1 um from other nets' stacks on Metal4 where
the pin allows, and all wires are held to the design's tracks, so that
the router meets the stacks on Metal4. The trunk nets are routed first,
alone, and then held as special wires while the other nets are routed,
so that no other net moves a trunk via. A held trunk wire of full width
is held 0.21 um wider on each side, which is what the trunk rule adds to
the spacing. Where the first route of the trunks leaves a net with a jog
below Metal4 at a stack, that net is routed again on new stacks with the
trunks that pass within 1 um of its pins, while the other trunks are
held at their true width. From the second such round on, the trunk cell
at the jog is first moved along its row until its trunk pins keep 1.5 um
from other trunks' Metal4 wires. A trunk net that
still ends up with wire above Metal5, where the router bridged an antenna
on a long Metal4 run, gets an antenna diode beside each load and is
routed again. The clock gate is chosen for its CLK pin, which holds such a
crossing in every orientation. The kit's gate with a test input has none
at which the Via1 enclosure fits.

RTL freeze
----------

The RTL is frozen at commit ``aa96af0``, with the die outline of
2,749.92 x 1,833.30 um given under Floorplan (5,041,428 um2 as the
sign-off measures it). From then on an RTL change needs a reason from a
report, a review or a failing test, named in its commit. The clock gate
wrapper changed after the freeze for the trunk rule (Doorframe-DSR design
review, DR-18), the line buffer for its SRAM power (DR-21), and the scan
enable gained its qualifier for the state that the mutant check found
undefined (DR-26 to DR-30).
