Run 17: the two-ring line buffer
================================

Run 17 builds the RTL of DR-21 (two rings of five SRAMs, two writes a
column, a column register after each stack's rotation) of commit
``c703f0c``, in the frozen outline and with the flow of release 1.2
unchanged. ``make all`` took 17 min 45 s in an empty build folder, and
the whole sign-off's build at ``1651d93`` and a fresh clone's at
``9f9684d`` (20 min 35 s) gave the same final DEF. It is the layout of
release 1.3.

A first build of the change (17a) took the east ring's write data from
the west read registers through the rotation, in the cycle after they
load. At the first global route that path missed setup at the east
macros' ``A_DIN`` by 1.63 ns (``report_checks`` on the clock-tree
database with global-route parasitics), and the route stage read
-3.040 ns before its repair and -0.587 ns after it, with 6 gcell edges
over the adjusted capacity. The path crosses the die from the west stack
to the east one behind three multiplexer levels. 17a was stopped before
detailed routing, and the RTL now takes that data from window row 5 of
the column register, a register on the west side.

Results
-------

Timing is the flow's own, on the kit's library, in the functional mode.
The sign-off rows come from the whole sign-off of run 17, which has its
own record (Whole sign-off of run 17).

=====================================  ============  ============
Figure                                 Run 16        Run 17
=====================================  ============  ============
synthesized cells                      95,954        99,614
registers                              9,794         10,320
placed utilization of the core         61 %          62 %
tile region density at placement       58.2 %        60.7 %
setup at global route, before repair   -0.629        -0.518
first global route, edges over         0             4
setup, slow (ns)                       +0.196        +0.160
hold, fast (ns)                        +0.124        +0.123
router and antenna violations          0             0
trunk pins with a stack                2,821/2,821   2,897/2,897
trunk jog rounds (nets)                5 (7 to 0)    2 (2, 0)
trunk wire below Metal4 (um)           0.00          0.00
final utilization of the core          66 %          65 %
=====================================  ============  ============

The tile region's density is the floorplan check's figure on each run's
placed DEF, with the floorplan check of commit ``3c93bce``.

Line buffer paths
-----------------

``scripts/line_buffer_timing.tcl`` times the final database with the
flow's extraction. Setup is at the slow corner; hold is given at the slow
and the fast corner, in that order.

=====================================  ==========  ==================
Paths                                  Setup (ns)  Hold (ns)
=====================================  ==========  ==================
read registers, any endpoint           +2.274
into the column register               +0.516
column register into the column load   +0.480
west ring ``A_DIN`` (live row)         +4.034      +0.599, +0.221
west ring enables and address          +2.181      +0.869, +0.251
east ring ``A_DIN`` (window row 5)     +2.999      +0.660, +0.264
east ring enables and address          +0.484      +0.842, +0.365
=====================================  ==========  ==================

The read registers' own paths keep 2.27 ns. The worst path into the
column register starts at the held pointer, which selects 320 rotation
multiplexers per stack and reaches them through a buffer tree. The
column load's luma now starts at the column register (+0.480 ns); with
the rotation in the same cycle, DR-20 expected that path near -0.8 ns.
The east ring's write data crosses the die from a register and keeps
3.0 ns. The east ring's enables, which the read and write slots decode
on the west side, keep +0.484 ns.

First global route
------------------

The first global route leaves 4 gcell edges over the adjusted capacity,
each by one track, all with free tracks (run 16: 0). Three lie in the
tile's centre (x 1,231 to 1,246 um, y 756 to 914 um), where repair
buffers take up to 48 % of a 14.4 um bin, as in the spots of runs 14 to 16.
One lies in the channel between macros 2 and 1 at x 734 um, near its
mouth. The congestion report names rotation nets of the line buffer there.

Each bit of a macro's read data leaves from a pin along the channel, and
each bit of a rotation's output needs the same bit of all five macros of
its stack, which lie in three places: the channel of macros 4 and 3, the
channel of macros 2 and 1, and the band above macro 0. Vertical wires can
pass the stack only beside it, so the wires from the outer two places
enter the middle channel at its mouth wherever the placer puts the
rotation inside that channel. The flow's channel density limit (30 %)
leaves room for it there.

Trials from run 17's grid database through placement, the clock tree and
a global route, at the flow's thread counts:

=====  ==================================================  =====  ===========
Trial  Change from run 17's flow                           Edges  Setup (ns)
=====  ==================================================  =====  ===========
--     none (run 17)                                       4      -0.518
T1     channel density 25 %                                5      -0.651
T2     placement spread again after its timing repair      3      -0.228
T3     T1 and T2                                           4      -0.356
T4     T2, and the last 150 um of each channel at 20 %     2      -0.408
T5     T2, and the last 150 um of each channel at 10 %     1      -1.263
T6     T2, and channel density 20 %                        4      -1.363
T7     T2, and the last 300 um of each channel at 20 %     101    -0.536
T8     T2, and the last 150 um of each channel at 15 %     3      -0.716
T9     T1 and T4                                           2      -0.957
T10    T2, and the line buffer's logic held in strips      14     -0.714
       250 um wide beside the stacks
=====  ==================================================  =====  ===========

Spreading the placement again after its timing repair (T2) removes the
spots in the tile and leaves those at the middle channels' mouths, and so
do the trials built on it but T7 and T10. Emptier channel mouths (T4,
T5, T8, T9) cut the channel spots to one to three but cost up to 0.75 ns
of setup at the global route. A deeper mouth (T7) or a fence for the
line buffer's logic (T10) brings spots back into the tile as well. No trial reached 0 with the timing of run 17, so the
flow was not changed, and the first global route of run 17 stands at 4
edges over the adjusted capacity. Detailed routing of run 17 leaves no
violation. Taking T2 into the flow is the next flow change, with the
rotation's placement in the middle channels still to be solved.

Power
-----

The sign-off's power check (``--only power``, with a folder of its own)
on run 17, tabled by ``scripts/power_breakdown.py --compare`` against
the same check on run 16 (Power breakdown of run 16):

=============  ===========  ===========  ===========
group          run 16 (mW)  run 17 (mW)  change (mW)
=============  ===========  ===========  ===========
internal       96.41        66.54        -29.87
switching      31.60        32.89        +1.29
leakage        0.03         0.03         -0.00
clock          16.90        17.85        +0.95
sequential     33.22        35.15        +1.93
combinational  26.68        25.82        -0.86
macro          51.24        20.63        -30.61
total          128.04       99.46        -28.58
=============  ===========  ===========  ===========

==============================  ===========  ===========  ===========
unit                            run 16 (mW)  run 17 (mW)  change (mW)
==============================  ===========  ===========  ===========
u_line_buffer (SRAM macros)     51.24        20.63        -30.61
u_tile                          38.25        38.91        +0.66
clock tree buffers              16.34        17.28        +0.94
timing and slew repair buffers  11.65        9.84         -1.81
u_column_load                   2.75         2.62         -0.13
u_line_buffer                   2.38         5.03         +2.65
u_front_end                     1.56         1.56         +0.01
hold buffers                    1.31         0.43         -0.88
logic rebuilt by timing repair  1.20         1.71         +0.50
u_output                        0.98         0.97         -0.01
u_dilate                        0.11         0.11         +0.00
top-level glue logic            0.10         0.19         +0.10
u_cfg_cdc                       0.07         0.07         +0.00
u_ring_node                     0.05         0.05         +0.00
port buffers                    0.04         0.04         +0.00
u_core_reset                    0.01         0.01         +0.00
u_regs                          0.00         0.00         +0.00
u_ring_reset                    0.00         0.00         -0.00
antenna and filler cells        0.00         0.00         -0.00
==============================  ===========  ===========  ===========

The ten SRAMs go from 51.24 to 20.63 mW. In the workload each macro is
enabled in 46 to 48 % of the cycles (78 % in run 16): all ten in every
read slot (39.2 %) and two of them in each write slot, 7.2 to 8.8 % for
each macro, against 39.2 % in run 16. The line buffer's own logic
grows by 2.65 mW with the rotations and the column register, and the
clock tree by 0.94 mW. Run 17 draws 99.46 mW against the goal of at most
108 mW, so no second cause was treated.

``scripts/macro_clock_power.py`` on the same run gives the ``A_CLK``
pins' share, against 49.83 mW in run 16:

.. code-block:: text

   macro power, all pins       20.63 mW
   macro power, A_CLK only     19.13 mW  (92.7 %)

The plan expected about 19 mW at the ``A_CLK`` pins with per-macro
enables.

Line buffer testbench
---------------------

``make check-line-buffer`` runs ``tests/dsr_line_buffer_tb.sv`` on the
line buffer's RTL for seeds 1 to 3, in about 25 s. Each seed runs 16
stripes of widths 1, 2, 3, 5, 7, 23, 37, 100, 512 and one drawn at
random, with heights of 1, 4, 11, 12, 13 and 17 rows, starts in the cycle
after ``stripe_done``, random gaps in the live row and stalls of the
column stream, and two core resets (one in row 7, one in a flush row
while the stream stalls), each followed by a stripe start in the first
cycle after the release. Seed 1 takes 38,813 columns and as many write
slots. Its checks, each counted in the log:

* the words of every column where the pixel is not padding, against the
  testbench's own row map, its pad flags and its row-end and stripe-end
  flags, and the number of columns, reads and writes of each stripe;
* in every cycle at the SRAM pins: all ten macros enabled and read in a
  read slot; in a write slot exactly one macro written in each ring,
  the one that the row count gives (pw and 5 + pe), with ``A_MEN`` high,
  at the written column and with that column's data; no ``A_MEN`` outside
  the slots; each ring's ``A_DIN`` the same on its five macros and
  changing at most once between two of its write slots;
* in stripes without gaps or stalls, 2w cycles a row (four for width 1)
  and a column taken on the third edge after its read slot.

``make check-line-buffer-seen-failing`` runs the testbench on 13 bad
copies of the RTL, made by ``scripts/line_buffer_bad.py``. Each copy must
fail with the checks named for it, and every check fails on some copy.
Among them are pointers that step a row late (the written macros and the
words fail), a third macro written, an SRAM enabled with no access, the
wait for the column register left out, and the column register loading a
cycle late.

Parts of some checks were not seen failing on their own: the read
address, the watchdog and the count of reads beyond a stripe, a column
that changes while it waits, the write address, and the east ring's
``A_DIN`` changing twice. Row times and latency are judged only without
stalls, ``live_valid`` is never offered outside a stripe's words, the
test controls stay low, and a reset while a stripe's last write is
pending is not aimed at. The bad copies run with seed 1 only.

Not run on run 17 before its whole sign-off: the trials above were not
taken to detailed routing, and the power check was not repeated on them.
