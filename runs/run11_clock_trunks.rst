Run 11: clock trunks on Metal4 and Metal5, and a clean global route
===================================================================

Run 11 is a clean build of every stage with ``make all`` at commit
``0047ecb`` (flow of ``aeaa6df`` and ``dbe8cf5``), on the frozen RTL
(``aa96af0``) and outline. It closes two of the three layout items that
run 10 left open and cuts the third by more than 90 %. The trials that
led to it are given below. Unless a row names another database, each
trial is a full build of the flow in a separate work tree, judged at
global route or on the routed trunks, without a sign-off.

What run 10 left
----------------

* The rule report found 628.11 um of clock trunk wire below Metal4 and
  29.38 um above Metal5, the latter in one piece on TopMetal1 in
  ``clknet_0_u_tile__02254_``.
* The first global route left 92 tracks over the adjusted capacity on 90
  gcell edges, 54 of them on TopMetal1.

Trunk wire on TopMetal1
-----------------------

Run 10's routing log names the net as one that misses the layers that
the route hook gave it, right after the detailed router's antenna cure
reported one bridge on one net. The net runs
608 um on Metal4 from its root buffer to a ``sg13g2_buf_8`` input, and the
doubled width of the trunk rule gives that gate a Metal4 area ratio above
the kit's limit of 200. The router cured it with a bridge, and for a
vertical run the next layer in the same direction is TopMetal1. Neither
the ECO stage's incremental route nor a late rename was involved: the
piece is already in ``6_routed.odb``.

In the trials a second cause showed up. The first placement had put 369
cells of the output stage into the channels between the east macros, so
its clock trees joined the channels and the band above the stack. Their
trunks ran along the macro edges on Metal5, where the macros' Metal4 bars
leave no room to step sideways, and stepped on TopMetal1 for 1.26 and
2.52 um; one trunk also ran 386 um on Metal2 down the 5 um strip between
the east macros and the die edge.

The fixes:

* A trunk net with wire above Metal5 after a detailed route gets an
  antenna diode beside each load, loses its wire and is routed again, in
  up to three rounds, in the routing and the ECO stages. A diode beside
  the load, not a bridge, then meets the antenna rule.
* The output stage cells that the first placement leaves over the east
  stack are lifted into the band above it before the chains are stitched
  (257 cells in run 11), and that band takes up to 40 % of its area
  instead of 30 %.

Run 11 has no trunk wire above Metal5. Its routing stage protected one
net (``clknet_3_4__f_u_tile__02245_``, three loads) in one round.

Trunk wire below Metal4
-----------------------

``scripts/trunk_pieces.tcl`` sorts the pieces of trunk wire below
Metal4. On run 10's final database:

=====================================  ======  ===========
Pieces                                 Count   Length (um)
=====================================  ======  ===========
Metal2                                 312     129.80
Metal3                                 2,557   498.31
up to 0.1 um                           1,273   60.03
0.1 to 0.3 um                          1,011   165.61
0.3 to 0.48 um                         324     129.94
0.48 to 3 um                           261     272.54
longer than their layer's pitch        268     --
wholly inside one pin's via stack      2,869   628.11
at buffer inputs                       2,164   525.36
at buffer outputs                      495     53.94
at clock gate CLK / GCLK pins          123/87  27.49/21.32
at antenna diodes or elsewhere         0       0
=====================================  ======  ===========

Every piece joined two vias of one stack over one Metal1 pin, with no
branch. In 2,551 of 2,563 stacks the Via3 stood off the Metal4 track
(by 5 to 240 nm), because 4,422 of the 4,761 trunk wires on Metal4 lay
on closer tracks that the router adds to a crowded die. In 134 stacks a
Metal4 supply strap stood over the pin, which moved the Via3 a track or
more away (162 um). In 258 stacks another net's Metal3 wire held the
track over the pin and the Via2 moved (Metal2 jogs, 119 um).

Attempts, each measured with the same script:

==========================================================  ==========  ===========  ==========
Attempt                                                     Pieces      Below (um)   Above (um)
==========================================================  ==========  ===========  ==========
run 10's clock-tree database, routing only, as built        2,870       614.95       0
1. wires held to the design's tracks (same database)        971         543.30       7.14
1b. as 1, trunk nets routed first                           971         543.30       7.14
1c. as 1, with the placement changes, full flow             1,142       726.01       1.26
2. as 1c, trunk cells moved clear of the Metal4 straps      983         515.81       2.52
3. via stacks written at the pins (run 10's database)       304         281.73       50.38
3b. as 3 and 2 with the output stage lifted (run 11)        152         59.05        0
==========================================================  ==========  ===========  ==========

1. Keeping every wire on the tracks (the route hook's option) removed the
   sub-pitch jogs, but the router then took the nearest free Metal4 track,
   often one pitch away, so the length barely fell.
2. After the clock tree, trunk buffers and clock gates with a pin under a
   Metal4 strap move sideways until every pin keeps 1 um from the straps
   (363 cells in run 11), and stay fixed while the rest is legalized.
3. Before each detailed route, ``flow/trunk_stacks.tcl`` writes a stack of
   Via1 to Via3, with minimum-area patches on Metal2 and Metal3, over
   every trunk pin at a crossing of a Metal2 and a Metal3 track inside the
   pin, clear of straps and other stacks. The router kept 2,351 of 2,387
   stacks as written and met them on Metal4. In run 11 it wrote 2,509
   stacks on 2,598 trunk pins; it found no crossing inside the 89 clock
   gates' CLK pins.

The pin access settings of the detailed router (via in pin) were not
tried, since every jog already started inside the pin.

Two more attempts ran on run 11's clock-tree database through the
routing, ECO and final stages, in a separate work tree, after run 11 was
built:

==========================================================  ==========  ===========  ==========
Attempt                                                     Pieces      Below (um)   Above (um)
==========================================================  ==========  ===========  ==========
run 11 as built                                             152         59.05        0
4. Via1 pad allowed to overhang the pin by up to 25 nm      50          31.74        0
5. as 4, trunk nets with a jog routed again, two rounds     26          18.82        0
5b. as run 11, trunk nets with a jog routed again           147         57.09        1.26
==========================================================  ==========  ===========  ==========

4. With the overhang, stacks were written on all 2,598 trunk pins and the
   CLK pieces fell from 106 to 10. The kit's DRC deck, run flat on 176
   windows of 4 x 4 um around the 193 pads that leave their pin, found no
   Metal1 or Via1 marker within 1.5 um of a pad; the same deck found a
   Metal1 spacing fault put beside one pad on purpose.
5. A trunk net with any wire below Metal4 lost its wire and was routed
   again with its stacks. The jogs went away on 21 of 43 nets; on 20 of
   the other 22 they came back in the same place and at the same length,
   so the router sets them there whatever the start. Setup fell to +0.180
   ns and hold to +0.069 ns (run 11: +0.189 and +0.071).

In attempt 5b, routing again without the overhang gained nothing and
left a trunk on TopMetal1 that three rounds did not clear.

Neither went into the flow: neither reaches zero, attempt 5 gives away
2 ps of hold against run 10, and the overhanging pads were judged by a
windowed DRC only. The best figure that the flow reaches is run 11's.

What remains in run 11:

================================  ======  ===========
Pieces below Metal4               Count   Length (um)
================================  ======  ===========
clock gate CLK pins               106     26.94
buffer inputs                     30      21.95
buffer outputs                    14      9.64
antenna diodes                    2       0.51
all                               152     59.05
================================  ======  ===========

All but one are jogs wholly inside one pin's stack (longest 1.92 um); one
piece of 2.88 um at ``clkbuf_leaf_17_u_tile__02245_/A`` ends on a stack
that runs through it. The CLK pins (0.305 x 0.44 um) hold no track
crossing at which the Via1 enclosure fits, so their jogs are set by the
track grid and the via rules. The jogs at buffer pins are not: there the
router moved a written Via3 or Via2 to make way for other wires. The
specification's definition of the via stack was therefore left as it is,
and the figure stays on the pending list as the best value reached. A
Via1 pad that overhangs the CLK pin by 25 nm found a crossing at every
CLK pin in a routing-only trial (CLK pieces 97 to 13, no router
violation); it was not taken into the flow, because the kit's DRC had not
judged such a pad.

Global route
------------

Trials judged at the first global route (edges over the adjusted
capacity):

===================================================================  ======
Change                                                               Edges
===================================================================  ======
run 10                                                               90
A: no reserve on TopMetal1 (run 10's clock-tree database)            27
A, east channels at 15 % density instead of 30 %                     75
A, output stage in a placement region over the band                  216
B: A and the placer judging congestion against the router's reserve  16
B, the placer aiming at 0.9 of the routing capacity                  49
C: B and wires held to the tracks                                    3
C, trunk cells clear of the straps, output stage lifted              87
as before, band above the east stack at 50 %                         85
as before, band above the east stack at 40 % (run 11)                0
===================================================================  ======

The 54 tracks over on TopMetal1 were nets that cross the macros, where
TopMetal1 is the only upright layer and its reserve left one track a
gcell between the supply straps; no pin is reached on TopMetal1, so it
keeps no reserve now. The rest lay at single gcells in the tile at
Metal4 strap columns and along the east edge. The placer had judged
congestion without the router's reserve on Metal2 and Metal3; with it,
the placer spreads the cells at those places. Lifting the output stage
out of the channels first pushed tile cells back out of the band (87
edges); at 40 % the band holds both. A placement region kept through
legalization moved cells by up to 948 um and left -1.84 ns after
placement, so it was dropped.

In run 11 the first global route ends with no edge over the adjusted
capacity. The incremental global routes after the repairs leave 7 and
then 10 edges over, all with free tracks, and the detailed router
converges to no violation.

Result
------

===========================  ================  ================  =============
Stage                        Run 10            Run 11            Change
===========================  ================  ================  =============
placed, estimate             -0.10             +0.37             +0.47
clock tree                   +0.209 / +0.044   +0.457 / +0.030   +0.248 / -0.014
global route                 -0.365 / -0.043   +0.252 / -0.024   +0.617 / +0.019
global route, repaired       +0.405 / +0.046   +0.490 / +0.047   +0.085 / +0.001
final                        +0.182 / +0.070   +0.189 / +0.071   +0.007 / +0.001
shift mode, final            +18.4 / +0.070    +18.7 / +0.071    +0.3 / +0.001
edges over at global route   90                0                 -90
trunk wire below Metal4      628.11 um         59.05 um          -569.06 um
trunk wire above Metal5      29.38 um          0                 -29.38 um
routed instances             125,512           129,271           +3,759
utilization                  64 %              65 %              +1 point
===========================  ================  ================  =============

Setup is the functional mode at the slow corner, hold at the fast
corner, in ns, from the flow's own timing. The detailed router left no
violation and no antenna violation, and every port keeps its buffer (the
ECO stage had nothing to add). The whole sign-off of run 11 is recorded
in ``runs/signoff_run11.rst``.

Not checked: the stacks were judged by the router's own rule check and
by the sign-off's DRC of run 11, not by a separate DRC of the written
stacks alone. The trials ran at four threads, the flow at eight; the
global route of run 11 repeated at both counts.
