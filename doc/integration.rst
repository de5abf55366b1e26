Doorframe-DSR integration
=========================

Doorframe-DSR is delivered as one hard block, ``dsr``, for IHP SG13G2. It
is placed by the chip as a macro, fed from the chip's TopMetal2 over its
TopMetal1 supply straps, and timed at the chip level through its Liberty
views or through its netlist with parasitics. This document gives what the
chip needs for that. Ports, registers and transfer rules are defined in
the Doorframe-DSR interface document, and the block's function in the
Doorframe-DSR specification.

Every figure below is from run 24, the layout of release 1.6, and from
its whole sign-off (Runs, run 24 and whole sign-off of run 24). The
views are rebuilt from a later layout with ``make handoff``, and the
figures then change with it.

Views
-----

``make handoff`` writes every view into ``build/dsr/handoff/`` from the
final database of the layout. The small views are also committed in
``handoff/``, and the sign-off fails when a new build no longer gives the
committed copy.

======================  ==========  ===================================================
File                    Committed   Contents
======================  ==========  ===================================================
``dsr.gds``             no          layout, standard cells and SRAMs merged in
``dsr.lef``             yes         abstract: outline, pins, obstructions
``dsr_slow.lib``        yes         timing model at slow_1p08V_125C
``dsr_typ.lib``         yes         timing model at typ_1p20V_25C
``dsr_fast.lib``        yes         timing model at fast_1p32V_m40C
``dsr_shift_slow.lib``  yes         timing model of scan test at slow_1p08V_125C
``dsr_shift_typ.lib``   yes         timing model of scan test at typ_1p20V_25C
``dsr_shift_fast.lib``  yes         timing model of scan test at fast_1p32V_m40C
``dsr.v``               no          netlist without supply pins, fill cells left out
``dsr_pg.v``            no          netlist with ``VDD`` and ``VSS`` on every cell
``dsr_slow.spef``       no          parasitics at the slow corner (capacitance x 1.12)
``dsr_typ.spef``        no          parasitics at the typical corner (nominal)
``dsr_fast.spef``       no          parasitics at the fast corner (capacitance x 0.88)
``dsr_func.sdc``        yes         constraints of functional operation
``dsr_shift.sdc``       yes         constraints of scan test, shift and capture
``rule_report.txt``     yes         the block's own layout rules on the final layout
======================  ==========  ===================================================

``make handoff-sums`` prints the size and SHA-256 sum of each view that is
not committed, for the release notes. Those of run 24, which the whole
sign-off's build and the release run's fresh clone both gave:

.. code-block:: text

   file                   bytes  sha256
   dsr.gds          176,587,606  1ee273afff536977717f2e6fda5c3c73fbac643c0ad103cfb16ee86cfe28172e
   dsr.v             30,222,448  daff77db5b89a765037bd33990049296ae25d691392e58a75265f1da8f982aa9
   dsr_pg.v          33,833,640  1b2ffca91384c72459ec5450fb54529a5a305f4f6719ef46efeab10c7fdf2d94
   dsr_slow.spef    239,596,065  122c1a0b2821d92cbf9320667cc74734a0716e2d3073d6e32eff54ceb733dd7a
   dsr_typ.spef     239,596,729  d14c0e16891a42643875b891df318c84821ae621ba9e4a0783e7cc33d30402f7
   dsr_fast.spef    239,596,065  c1d35ed2a14723f365c170dcaf4a6bae6f9e2d98573013417c4a9fb7cee602e6

Outline and keep-out
--------------------

The block is 2,749.92 x 1,833.30 um with its origin at the south-west
corner. The north-east 250 x 250 um (x from 2,499.92 to 2,749.92 um, y from
1,583.30 to 1,833.30 um) belongs to the chip's process monitor. The block
has no cell and no wire there on Metal1 to Metal5, and the LEF closes that
square on those five layers. Six TopMetal1 supply straps of the block cross
it from south to north.

Nothing of the block is drawn on TopMetal2. Its signals use Metal2 to
TopMetal1, and its own shapes lie under the LEF's obstructions on every
layer, which the LEF check confirms against the final DEF.

Pins
----

All signal pins lie on the die edge, 0.20 um wide and 0.72 um deep. The
positions below are pin centres.

=====  ==========  =====  ================================================  ============================
Edge   Layer       Pins   Ports                                             Position (um)
=====  ==========  =====  ================================================  ============================
west   Metal3      66     ``in_valid``, ``in_data[63:0]``, ``in_ready``     y 1,333.50 to 1,514.10
east   Metal3      66     ``out_valid``, ``out_data[63:0]``, ``out_ready``  y 1,199.94 to 1,311.66
north  Metal4      98     ``ring_in_*``, ``ring_out_*``                     x 300.96 to 430.56
north  Metal4      6      ``core_clk``, ``ring_clk``, ``core_rst_n``,       x 1,275.36 to 1,351.20
                          ``ring_rst_n``, ``scan_en``, ``test_mode``
north  Metal4      2      ``scan_in[7]``, ``scan_out[7]``                   x 749.28 and 751.20
north  Metal4      14     ``scan_in[6:0]``, ``scan_out[6:0]``, in pairs     x 910.08 to 2,361.12
                          spread over the core
=====  ==========  =====  ================================================  ============================

The south edge has no pin. Each pin carries the antenna figures of the
net behind it in the LEF. The pins have kept these places since release
1.4: the floorplan places them from a table of that release's pins
(``flow/pins.txt``).

Supply
------

``VDD`` and ``VSS`` are pins of 28 TopMetal1 straps each, 4 um wide on a
100.8 um pitch, from y = 3.56 to 1,829.74 um. The first ``VSS`` strap
starts at x = 6.8 um and the first ``VDD`` strap at x = 14.8 um. Below
them the block's own grid reaches every standard cell rail and the SRAMs'
supply pins. The chip connects each strap from its TopMetal2 through
TopVia2, and every strap must be fed, because the block's drop figure below
assumes it.

TopMetal2 over the block belongs to the chip. Its straps there must keep
the kit's rule TM2.bR, which asks 5.0 um of space beside any TopMetal2
line wider than 5.0 um where the two run side by side for more than
50 um. ``make check-tm2 TM2_GDS=CHIP.gds`` runs the project's TopMetal2
check on a merged GDS.

The block's share of the static IR drop is the drop inside the block,
limited to 3 % on each rail. The sign-off read 0.91 mV on ``VDD``
(0.08 %) and 0.96 mV on ``VSS`` (0.08 %) at 96.2 mW on run 24, the power
of the bench's workload at 128 MHz and the typical corner, with an ideal
source at each of the 28 TopMetal1 straps of a rail. The chip's power
budget takes the block at 96.2 mW on that workload (97.9 mW in release
1.5, 99.5 mW in release 1.3, 128.0 mW up to release 1.2). The drop of
the chip's grid up to the straps comes on top of it.

Reserved Metal5 groups
----------------------

The chip's sensor-timing nets may cross the block on Metal5. Counted from
the core's south edge at y = 3.78 um, 16 adjacent tracks of every 64
(6.72 um in every 26.88 um, track pitch 0.42 um) hold no shape of the
block. The first group runs from y = 3.57 to 10.29 um and the 69th is cut
at the die's north edge (1,831.41 to 1,833.30 um). Each group spans the
whole width of the die. The LEF leaves the groups open outside the
keep-out, and they stay closed inside it. The block's own Metal5 straps lie
in the middle of the bands between the groups.

Clocks
------

``core_clk`` runs at 128 MHz in functional operation and ``ring_clk`` at
25 MHz. In scan shift both run at 25 MHz. The two clocks are asynchronous.
The figures below are the sign-off's clock check of run 24 in the
functional mode, with the mean insertion delay of the registers that sit
on port paths and the spread around it.

==========  ================  ==================  ===============
Clock       Corner            Mean insertion      Skew at ports
==========  ================  ==================  ===============
core_clk    slow_1p08V_125C   1.924 ns            0.080 ns
core_clk    typ_1p20V_25C     1.257 ns            0.064 ns
core_clk    fast_1p32V_m40C   0.871 ns            0.052 ns
ring_clk    slow_1p08V_125C   0.924 ns            0.032 ns
ring_clk    typ_1p20V_25C     0.594 ns            0.021 ns
ring_clk    fast_1p32V_m40C   0.406 ns            0.015 ns
==========  ================  ==================  ===============

Each Liberty view gives the whole tree's shortest and longest insertion
delay on its clock pin (``min_clock_tree_path`` and
``max_clock_tree_path``). For ``core_clk`` these include the SRAMs'
clock pins, which are fed about 0.3 ns ahead of their read registers.

Resets
------

``core_rst_n`` and ``ring_rst_n`` are active low. Each is asserted
asynchronously and released through a two-flop synchroniser in its own
clock domain, and must be held low for at least four cycles of its own
clock with that clock running. The constraints bound the path from each
reset port to one period of its clock and leave removal untimed at the
port, because the synchroniser times the release. After power-up both
resets must be applied, and the block then waits for software to commit a
setting before it accepts the first input word.

Test mode and scan
------------------

The levels that the chip must hold on ``test_mode`` and ``scan_en`` in
each mode are given in the Doorframe-DSR interface, under Test controls,
and the block's behaviour in each combination of them in the
Doorframe-DSR specification, under Test mode. There are eight chains from
``scan_in[n]`` to ``scan_out[n]``, with the registers in the order of the
layout's chain list.

=======  =========  ========  ======================
Chain    Clock      Length    Pins
=======  =========  ========  ======================
0 to 6   core_clk   1,442     north, over the core
7        ring_clk   261       north, beside the ring
=======  =========  ========  ======================

The chains hold 10,355 registers in all. A tester shifts and captures
at 25 MHz on both clocks, and switches ``scan_en`` between shift and
capture cycles with the budget of the table below, from either clock's
side.

Timing budgets
--------------

The delays below are the time that the chip may take outside the block,
from the launching register's clock to the pin for an input and from the
pin to the capturing register's clock for an output. Every input is
assumed to be driven by an sg13g2_buf_4 and every output to carry 10 fF.

=====================================  ===  ========  =========  ==========
Ports                                  Dir  Clock     func (ns)  shift (ns)
=====================================  ===  ========  =========  ==========
``in_valid``, ``in_data``              in   core_clk  3.9        3.9
``in_ready``                           out  core_clk  3.9        3.9
``out_ready``                          in   core_clk  3.1        3.1
``out_valid``, ``out_data``            out  core_clk  3.1        3.1
``ring_in_valid``, ``ring_in_data``    in   ring_clk  18.0       18.0
``ring_out_valid``, ``ring_out_data``  out  ring_clk  18.0       18.0
``scan_in[6:0]``                       in   core_clk  1.953125   10.0
``scan_out[6:0]``                      out  core_clk  1.953125   10.0
``scan_in[7]``                         in   ring_clk  10.0       10.0
``scan_out[7]``                        out  ring_clk  10.0       10.0
``scan_en``                            in   core_clk  1.953125   10.0
``scan_en``                            in   ring_clk  --         10.0
``core_rst_n``                         in   none      7.8125     40.0
``ring_rst_n``                         in   none      40.0       40.0
=====================================  ===  ========  =========  ==========

The minimum delay of every port is 0 ns. The functional SDC holds
``test_mode`` at 0 and leaves ``scan_en`` free with its input delay from
``core_clk``'s side. The shift SDC holds ``test_mode`` at 1 and gives
``scan_en`` its input delay from each clock's side, so it times the
scan enable tree, and the capture cycles at the test clock. The reset
rows are maximum delays from the port that ignore clock latency.

The budgets count from the mean clock arrival at the block's registers, so
the chip's clock must reach the block's pin one insertion delay ahead of
the chip's own registers. The hand-off SDC writes this as a
``-reference_pin`` on every port delay. It names the register nearest the
mean arrival at all three corners on the run's extracted layout,
``u_tile.g_position[2].g_row[3].color_q[16]$_DFF_P_/CLK`` for
``core_clk`` and ``u_regs.mix_b[1]$_SDFF_PP0_/CLK`` for ``ring_clk``. The means that
this choice was made against are given below, from the flow's own
extraction with the kit's cell library. The sign-off's means in the
Clocks table come from its own extraction and the older library
revision that it reads.

==========  =========  =========  =========
Clock       slow (ns)  typ (ns)   fast (ns)
==========  =========  =========  =========
core_clk    1.960      1.256      0.851
ring_clk    0.947      0.602      0.407
==========  =========  =========  =========

The SDC files are plain SDC and read without anything of this repository.
Each is the project's constraints of that mode with every value resolved,
clocks propagated, and the project's check finds the same slack at every
port and corner with either file. The reference pins are leaf pins of the
netlist, so the SDC serves timing of the netlist with its SPEF. The
Liberty views carry the same budgets as arcs of their own.

Timing models
-------------

Each Liberty view is one cell, ``dsr``, written from the final layout with
its extracted parasitics at that corner, one corner and mode a session.
The functional views hold ``test_mode`` low, so they have no arc for
``scan_en`` or the scan ports. The views of scan test hold it high and
carry the scan ports' arcs and ``scan_en``'s setup and hold arcs to both
clocks, for the chip's test timing. Setup and
hold constraints at the input pins include the block's 5 % on-chip
variation derates. Clock-to-output delays do not, so the chip's own cell
derate applies to them once. At run 24 the derates add 29 to 177 ps to a
clock-to-output path, depending on corner and port. The model's load axis
counts the output pin's own capacitance. The block's exceptions that name
``-to`` or ``-through`` are left out of the model, which can make the
model tighter than the block.

Every pin of the views carries a max_transition of 0.64 ns, an index
point of the kit's tables. The model writer times each input with every
other input at the design's transition limit, and at the kit's 2.5 ns a
slow neighbour in the ring node's shared decode gates made one ring
input's setup arc 6 ps pessimistic. The chip must keep every input's
transition and every output's load within that limit, which an
sg13g2_buf_4 driver and the 10 fF load of the constraints meet by far.

The project's Liberty check compares every port arc of each view with the
timer on the same database at the same corner and mode, and allows 5 ps.
A port with two clocks is compared at each clock's own registers. At run
24 every view lies within 2.3 ps of the timer.

Left to the chip
----------------

* Metal fill on every layer, and the kit's density rules, which the
  block's sign-off did not run.
* TopMetal2 over the block, with its connection to every TopMetal1
  strap, and the TM2.bR spacing of its straps.
* The process monitor in the keep-out, and the sensor-timing nets in the
  reserved Metal5 groups.
* Driving every input with a cell no weaker than sg13g2_buf_4, and the
  clock and reset sequences above.
* Holding the test controls at the levels of each mode (Doorframe-DSR
  interface, Test controls).

The block's rule report (``rule_report.txt``) of run 24 passes: every
clock trunk lies on Metal4 and Metal5 but for the via stacks at its
pins, and the padding and the reserved Metal5 groups are clear (Runs,
run 24).

Rebuilding the views
--------------------

The views come from the final database of a layout, so they are rebuilt
after ``make final``. The tools that run each step are named in the
Tools document, under Steps and tools.

===================================  =====================================================
Command                              Result
===================================  =====================================================
``make handoff``                     every view in ``build/dsr/handoff/``
``make check-handoff``               LEF against the DEF, Liberty against the netlist and
                                     the timer, SDC against the project's constraints
``make handoff-copy``                the small views copied into ``handoff/``, to commit
``make handoff-sums``                sizes and SHA-256 sums of the large views
===================================  =====================================================

=====================  ==========================================================
View                   Made by
=====================  ==========================================================
GDS                    ``flow/gds.py`` from the final DEF, copied
LEF                    the layout tool's abstract of the final database, with the
                       reserved groups opened by ``flow/abstract.py``
Liberty                ``flow/views.tcl``, one session a corner
netlists               the final stage's netlist, and ``flow/netlist.tcl``
SPEF                   the final stage (slow, fast) and ``flow/spef.tcl`` (typical)
SDC                    ``flow/handoff_sdc.tcl``, one session a mode
rule report            ``make rule-report`` on the final DEF
=====================  ==========================================================
