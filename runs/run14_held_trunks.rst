Runs 12 to 14: own parasitics and held clock trunks
===================================================

Runs 12 to 14 build the frozen RTL (``aa96af0``) in the outline of
run 11. Run 12 takes the flow's own parasitics (``flow/rc.tcl``) and a hold
margin of 0.08 ns, as the parasitics correlation record explains. Run 13
lowers the setup margins of the repairs after the clock tree and on the
global routes from 0.3 and 0.5 ns to 0.15 ns, because the estimates now
follow the extraction. Run 14 routes the clock trunks first and holds
them while the other nets are routed, repairs setup once more in the ECO
stage, and estimates unrouted signal wires on the layer mix of run 11's
routes. Run 14 is the layout of release 1.1.

Results
-------

Timing is the flow's own, on the kit's library, in the functional mode.
The sign-off rows come from ``signoff run signoff/dsr.toml --only slack``
on the final DEF. Trunk wire is the rule report's figure, and overflow
the gcell edges over the adjusted capacity at the first global route.

===================================  ==========  ==========  ==========  ==========
Figure                               Run 11      Run 12      Run 13      Run 14
===================================  ==========  ==========  ==========  ==========
setup, slow (ns)                     +0.189      +0.411      +0.363      +0.119
hold, fast (ns)                      +0.071      +0.120      +0.123      +0.097
sign-off setup, all corners (ns)     +0.289      +0.636      --          +0.480
sign-off hold, all corners (ns)      +0.019      +0.136      --          +0.118
trunk wire below Metal4 (um)         59.05       84.32       116.48      51.60
trunk wire above Metal5 (um)         0           0           0           0
router and antenna violations        0           0           0           0
first global route, edges over       0           90          58          49
core utilization                     65 %        66 %        66 %        65 %
===================================  ==========  ==========  ==========  ==========

Run 14's first pass through the ECO stage, without its setup repair, ended
at +0.045 ns in the flow, and the sign-off's slack run read +0.473 ns of
setup and +0.118 ns of hold on that database. The setup repair took the
flow to +0.119 ns. The sign-off rows of run 14 come from its whole
sign-off, which has a record of its own.

Held trunks
-----------

The detailed router moves routed trunk wires and the via stacks written
at trunk pins aside for the nets that it routes, which left 44 jogs at
buffer pins in run 11 (31.59 um). Every detailed route now routes the
trunk nets alone first, on their stacks, with all other nets held, and
then routes the other nets with the trunks held. A held net is made
special and carries a copy of its wire as special wires, and its own wire
is detached until it is given back. Other nets keep only the default
spacing from a special wire, so a trunk wire of full width is held
0.21 um wider on each side, which is what the trunk rule adds. While the
widened trunks are held, the router counts them against each other (313
spacing violations in run 14's ECO stage, all on trunk nets), so one more
detailed route after the release counts the violations on ordinary
wires. It found none.

On run 11's clock-tree database the held trunks took the jogs at buffer
pins from 44 to 2 and the antenna-diode jogs from 2 to none, and the
trunk wire on Metal4 and Metal5 came out 1.7 mm shorter. Without the
widening, other nets' shapes came within the trunk rule's spacing at
4,348 places, which the router's own check does not count. Setup fell
from +0.189 to +0.063 ns in one path, through a 1,433 um net from
``u_column_load._4288_`` that was routed round the trunks (925 um in
run 11). Detailed routing took four times as long as in run 11.

In run 14 the same happened on a read-register net of the column load
(``u_line_buffer.g_buffer[8].u_sram.read_data[34]``, 1.35 ns from clock
to output at the slow corner). The ECO stage now repairs setup on the
extracted wires with 0.1 ns in hand and routes the changed nets with the
trunks held, which took the flow from +0.045 to +0.119 ns.

Run 14 keeps 12 jogs at buffer pins (23.10 um) against run 11's 44. The
stack writer left out three buffer pins that lie under a Metal4 strap
(``skipped, strap on Metal4: 3`` in the routing log), and the others
were made in the trunks' own route or in a later round, not by other
nets moving a written via. The 108 jogs at clock-gate CLK pins (28.50 um)
remain, because no stack is written there.

.. code-block:: text

   pieces below Metal4 by kind
     not a stack jog: another wire leaves it                  2       2.40
     not a stack jog: end on a via stack that runs through       1       1.44
     stack jog                                              117      47.77
     buffer input     all                                            8      17.28          6
     buffer output    all                                            4       5.82          3
     clock gate CLK   all                                          108      28.50        108

Clock-gate CLK pins
-------------------

``scripts/clock_gate_access.tcl`` takes the trunk pins of run 11's
final database, turns each cell's Metal1 pin shapes to the four
orientations that its rows allow (R0 and MY in R0 rows, MX and R180 in
MX rows) and lists the crossings of a Metal2 and Metal4 track with a
Metal3 track at which the Metal1 pad of one of the 17 Via1 vias lies
inside one shape of the pin. The site width equals the Metal2 pitch
(0.48 um), the row height is nine Metal3 pitches and every row starts
on a track, so every legal position of a cell meets the tracks at the
same place in the cell. Every buffer pin and every GCLK pin has a
crossing in every orientation. The CLK pin of ``sg13g2_slgcp_1`` has
none in any orientation or position:

=========================  ==================  ===========================
Pad on Metal1              Best point (R0)     Result
=========================  ==================  ===========================
0.29 x 0.21 (Via1_XX/XY)   5.760, 1.680 um     15 nm past the east edge
0.21 x 0.29 (Via1_YX/YY)   5.760, 1.680 um     25 nm past the south edge
=========================  ==================  ===========================

The pin (5.585 to 5.890 by 1.560 to 2.000 um in R0) is 0.305 um wide,
which leaves a wide pad a window of 15 nm (x from 5.730 to 5.745 um)
that the Metal2 track at 5.760 um misses. A narrow pad fits at that
track for y from 1.705 to 1.855 um, which the Metal3 tracks at 1.680
and 2.100 um miss by 25 nm. MX, MY and R180 mirror the same figures,
and the larger Via1 vias fit nowhere. Via2 and Via3 carry no Metal1
shape and the cells have no shape above Metal1, so the upper vias of
the stack cannot change the result. No placement of the clock gates
gives their CLK pins a crossing, so no placement trial was run.

In a routing trial on run 11's clock-tree database, the stack writer
put each CLK pin's stack at the track x and 25 nm above the Metal3
track, where the narrow pad fits. The router kept none of the 89 and
put in its own Via1 as in run 11: 49 narrow pads in the middle of the
pin, 100 nm off the Metal3 track, 39 wide pads 25 to 30 nm off the
Metal2 track and one larger pad, each with a jog to the crossing.

=========================  ================  ================
Pieces below Metal4        Run 11            Stack off track
=========================  ================  ================
clock gate CLK pins        106 / 26.94 um    105 / 25.83 um
buffer inputs              30 / 21.95 um     39 / 37.98 um
buffer outputs             14 / 9.64 um      28 / 12.04 um
clock gate GCLK pins       0                 1 / 0.01 um
antenna diodes             2 / 0.51 um       2 / 0.02 um
all                        152 / 59.05 um    175 / 75.88 um
above Metal5               0                 7.14 um
setup / hold (ns)          +0.189 / +0.071   +0.160 / +0.069
=========================  ================  ================

The trial left no routing or antenna violation, but one trunk
(``clknet_3_4_0_core_clk``) kept 7.14 um on TopMetal1 through three
rounds of diodes and routing again.

The output of the computation on run 11's final database is kept in
``runs/clock_gate_access.txt``. The script fails when the database is
missing or a track grid is uneven, and it checks its turned pin shapes
against every placed trunk pin. With the MX turn made wrong on purpose
it reported 1,243 mismatches and exited 1.

A Via1 pad that overhangs the CLK pin by up to 25 nm puts the stack on
the track crossing. On run 11's clock-tree database it took the CLK-pin
jogs from 106 to 10 with no router violation (the record of run 11's
clock trunks, attempt 4). Its layout was given to the sign-off's own
DRC, main and extra rules, with ``signoff run signoff/dsr.toml --only
drc`` and an output folder of its own. The run was stopped twice before
its verdict, first when the session that had started it ended, then to
keep memory for run 14's whole sign-off, which ran beside it. Four of
the six decks of extra rules had finished, all with no marker:

==========  ==================================================  =======
Deck        Rules                                               Markers
==========  ==================================================  =======
extra1      LU.a                                                0
extra2      LU.d                                                0
extra3      LU.d1                                               0
extra5      M1.c, M1.c1, M1.d, V1.b1, V1.c1 and the rest of 90  0
==========  ==================================================  =======

Extra5 holds the Via1 end-cap enclosure (V1.c1), which bears on a pad
that overhangs its pin. The main decks, which hold the Metal1 spacing
and the Via1 rules (M1.a, M1.b, V1.a, V1.c), and two decks of extra
rules did not finish, so the pad is not judged, and it is not in the
flow. Because a pad of the kit's own Via1 may put these stacks on the
crossing, the jogs at CLK pins are not shown to be forced by the grid
and the via rules, and the specification's via stack was not widened to
take them in.

First global route
------------------

Runs 12 to 14 leave 49 to 90 gcell edges over the adjusted capacity at
the first global route, each by one or two tracks and all with free
tracks, where run 11 left none. The detailed router converged to no
violation in every run. Global routing alone was repeated on clock-tree
databases to find the cause:

==========================================  ==============  ===============
Clock-tree database                         platform RC     ``flow/rc.tcl``
==========================================  ==============  ===============
run 11                                      0               3
run 14                                      60              49
run 14, hold repair at 0.03 ns in the tree  --              51
run 14, placed on the platform's RC         --              0
==========================================  ==============  ===============

The parasitics of the global route itself and the hold buffers of the
tree's repair (1,004 at 0.03 ns against 1,282 at 0.08 ns) account for a
few edges only. The cause is the placement: timing-driven placement
under ``flow/rc.tcl`` inserts more buffers in its repairs (7.09 % of
cell area against 6.90 %) and leaves the tile crowded in places, and the
overflowing edges lie in the tile.

A trial carried run 14's flow through to the final stage with only the
placement stage on the platform's RC script (late stages on four
threads, so not the same routes as at eight):

===================================  ============  ============================
Figure                               Run 14        Trial, placed on platform RC
===================================  ============  ============================
first global route, edges over       49            0
setup, slow (ns)                     +0.119        +0.245
hold, fast (ns)                      +0.097        +0.121
trunk nets                           638           719
trunk wire below Metal4 (um)         51.60         37.00
at CLK pins                          108 / 28.50   121 / 21.87
at buffer pins                       12 / 23.10    11 / 15.13
router and antenna violations        0             0
sign-off setup / hold (ns)           +0.480/0.118  +0.552/0.135
===================================  ============  ============================

The trial came after run 14's whole sign-off had started, and a new
layout and sign-off did not fit the time left for release 1.1, so the
trial stays a record and release 1.1 keeps run 14. Of the sign-off,
only its slack was run on the trial (``--only slack``). The placement
stage's estimates are the next change to the flow.

Not checked
-----------

No DRC of the kit or LVS ran on runs 12 and 13. The spacing of held
trunks was measured only in the trial on run 11's database.
