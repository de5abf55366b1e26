Runs 15 and 16: a clock gate that the trunks reach
===================================================

Runs 15 and 16 build the RTL of DR-18 (the clock gate wrapper on
``sg13g2_lgcp_1``) in the frozen outline. Run 15 adds two changes to the
flow of run 14: the clock gate pattern follows the new cell, and every
trunk cell is fixed in place once the clock tree stage has legalized it
and moved it off the Metal4 straps. Run 16 also routes again the trunk
nets that the first trunk route leaves with a jog, and is the layout of
release 1.2.

Results
-------

Timing is the flow's own, on the kit's library, in the functional mode.
The sign-off rows of run 15 come from ``signoff run signoff/dsr.toml
--only slack,electrical,clocks`` on its final DEF, and those of run 16
from its whole sign-off. Trunk wire is the rule report's figure, and
overflow the gcell edges over the adjusted capacity at the first global
route.

===================================  ============  ============  ============
Figure                               Run 14        Run 15        Run 16
===================================  ============  ============  ============
setup, slow (ns)                     +0.119        +0.170        +0.196
hold, fast (ns)                      +0.097        +0.125        +0.124
sign-off setup, all corners (ns)     +0.480        +0.553        see below
sign-off hold, all corners (ns)      +0.118        +0.140        see below
trunk wire below Metal4 (um)         51.60         13.63         0.00
pieces below Metal4                  120           8             0
trunk pins with a stack              2,539/2,631   2,821/2,821   2,821/2,821
trunk cells under a strap            3             0             0
trunk wire above Metal5 (um)         0             0             0
router and antenna violations        0             0             0
first global route, edges over       49            0             0
core utilization                     65 %          66 %          66 %
===================================  ============  ============  ============

Run 16's whole sign-off has its own record (Whole sign-off of run 16).

Clock gate
----------

``make clock-gate-access`` (``runs/clock_gate_access.txt``) computes the
track crossings of every integrated clock gate in the kit's Liberty.
``sg13g2_slgcp_1``'s CLK pin has none at which a Via1 pad fits, in any
orientation or position. ``sg13g2_lgcp_1``'s has one in each of the four
cases, at 4.80, 2.10 um in R0 and at 2.40, 2.10 um mirrored:

::

  sg13g2_lgcp_1/CLK      crossing in every case (4)
  sg13g2_lgcp_1/GCLK     crossing in every case (4)
  sg13g2_slgcp_1/CLK     no crossing in any orientation or position
  sg13g2_slgcp_1/GCLK    crossing in every case (4)

With the new gate, the stack writer puts a stack on all 89 CLK pins, and
none of run 14's 108 CLK-pin jogs remains. The enable now passes the OR
ahead of the latch, which synthesis merges into the enable logic. Its
timing was read at the 89 GATE pins with the flow's parasitics:

==========================  ============  ============  ============
Gate enables                Run 14        Run 15        Run 16
==========================  ============  ============  ============
worst setup, slow (ns)      +0.717        +0.373        +0.503
worst hold, fast (ns)       +0.290        +0.329        +0.329
==========================  ============  ============  ============

The worst setup path in runs 15 and 16 ends on the pixel gate of
position 4, row 6, whose enable gate (``sg13g2_o21ai_1``) drives 0.08 pF
with a 1.15 ns slew. The scan-shift check passes on run 16's final
netlist (8 chains, 4,117 bits each).

Held trunk cells
----------------

In run 14, 87 trunk cells moved after the clock tree, in the
legalizations that follow each repair and each round of antenna diodes.
Three ended under a Metal4 strap, where the stack writer puts no stack,
and others moved after their stacks had been routed. The clock tree
stage now legalizes the tree, moves every trunk cell with a pin within
1 um of a strap along its row (up to 100 sites, then one or two rows up
or down), and fixes all trunk cells. It stops when a trunk cell is still
under a strap, and lists it. That happened on run 15's first two tries:
a leaf buffer and a clock gate that the legalization had moved under a
strap after the search, and then a root buffer in the east channel
between macros 5 and 6 that found no place within 40 sites. Run 15
moved 345 trunk cells and left none under a strap.

Jogs at buffer pins
-------------------

Run 15 left 13.63 um below Metal4 on seven trunk nets, each a Metal3 jog
of up to 2.4 um between the stack's Via2 and a Via3 that the router had
moved to another Metal4 track. A count of such jogs after each of the
three detailed routes of the routing stage found all seven after the
trunks' own first route, and the same seven after the other two. At
these pins, trunks of other nets pass on Metal4 two tracks away on
either side, or the trunk pins of two or three cells lie within a few
tracks of each other.

===========================================================  ==========  ===================
Trial on run 15's clock-tree database                        Nets        First global route
===========================================================  ==========  ===================
the jogged nets routed again on their old stacks, trunks        7           --
held widened (three rounds)
the same, stacks written anew clear of the held trunks          7           --
trunk cells kept 1 um apart in x from other cells' trunk        4           54 edges
pins, in the clock tree stage
that, no ``sg13g2_buf_2`` in the tree, stacks 1 um apart        1           57 edges
that, and the jogged net routed again with the trunks           1           --
beside it, held at true width
that, and the cell at the jog moved in the second round         0           --
===========================================================  ==========  ===================

Held widened, two trunks two tracks apart leave no room for a third
wire between them, so the first two trials could not change the
router's choice. Keeping trunk pins apart in the clock tree stage
removed three jogs but moved the first global route from 0 to 54 edges
over. The flow of run 16 therefore keeps run 15's placement and tree,
and mends the jogs in the routing stage: stacks 1 um apart where the
pin allows, and rounds in which a jogged net is routed again with the
trunks beside it, held at their true width, with its cell moved first
from the second round on. Run 16 needed five rounds (7, 7, 1, 1 and 0
nets) and nine moves of 0.48 to 36.48 um. The trials ran on six threads,
so their routes differ from the flow's at eight.

First global route
------------------

Run 15 and run 16 leave no gcell edge over the adjusted capacity at the
first global route, against run 14's 49, with ``flow/rc.tcl`` in every
stage. Their placement is run 14's flow on the new netlist, and their
clock tree differs from run 14's in the held trunk cells. No change
aimed at the congestion produced the figure, and it is not robust: the
trials below moved it between 0 and 71 edges.

=====================================================  =================
Trial (run 15's netlist)                               Edges over
=====================================================  =================
run 15's flow, placement on three threads              0
routability-driven incremental placement               48
trunk pins apart in the clock tree stage               54
that, placement density 0.56 (0.60)                    57
that, channels and bands at 40 % (30 %)                4
that, at 45 %                                          8
that, at 50 %                                          4
that, channels 30 %, west band 40 %                    71
that, channels 35 %, west band 40 %                    42
=====================================================  =================

The overflowing edges of run 14 and of the trial with trunk pins apart
lie in the tile, one or two tracks over, all with free tracks. In the
14.4 um bins that hold them, the cell area is about that of the tile
(54 % and 65 %, against 61 % and 62 %), the repair buffers take 14 % and
13 % of the area (9 % over the tile), and scan flops 6 % and 4 % (22 %).
The congestion comes from logic among the updaters with long repaired
nets, not from crowded or padded flops. Raising the channels' density
limit relieves the tile, and leaves the edges over at the mouth of the
east channel between macros 7 and 8 instead.

Not checked
-----------

No DRC of the kit or LVS ran on run 15. The jog and congestion trials
stopped after the first trunk route or the first global route, and
their timing was not read.
