Area breakdown of run 17
========================

Release 1.3 (run 17) has 125,125 standard cells of 1,733,026 um2 in its
final database (fill and decap left out, antenna cells counted; the
sign-off counts 1,733,030 um2). This record says where that area comes
from, on run 17's own databases, before any change for release 1.4.

How it was made
---------------

The databases are those of the build that run 17's whole sign-off made
from commit ``1651d93`` (``make all`` in an empty folder; the same DEF as
the flow run). ``scripts/area_dump.tcl`` wrote one table of instances for
each stage's database (``2_floorplan`` to ``6_final``) and, on the final
one, the worst setup and hold slack of every output pin in both modes,
from the final stage's SPEF files. ``make area-breakdown`` runs it on each
stage and then the script below (run 17 has no recovery stage, so its
list of stages leaves that out)::

    make area-breakdown AREA_DIR=DIR \
      AREA_STAGES="2_floorplan 4_placed 5_cts 6_routed 6_eco 6_final"

``scripts/area_breakdown.py`` printed the tables below; they are copied
here unchanged but for the titles. A cell keeps the origin of the stage in
which its name first appears. Repair cells are named by the repair that
made them (``load_slew``, ``fanout`` and ``max_cap`` for the limits of
slew, capacitance and fanout; ``rebuffer``, ``split`` and ``remap`` for
setup; ``hold`` for hold; ``clkbuf`` and ``sram*_clock`` for the clock
tree; ``input``, ``output`` and ``*_port`` for the ports). Cells that a
repair rebuilt take the name of the rebuilding repair, and the
synthesized cells that they replaced count as removed.

By origin
---------

========================================  ======  =========
origin                                    cells   area um2
========================================  ======  =========
synthesized netlist                       99604   1,329,199
  removed or rebuilt by repairs           -15842  -142,744
  kept, at synthesized size               83762   1,186,454
scan conversion (scan twin's extra area)  10320   149,797
synthesized cells resized at placement    3713    +1,176
synthesized cells resized at clock tree   1063    +3,505
synthesized cells resized at routing      1622    +5,282
synthesized cells resized at ECO          5       +27
tie cells                                 3579    25,975
placement: ports                          247     2,667
placement: slew, capacitance, fanout      415     3,774
placement: setup: buffers                 13387   108,196
placement: setup: rebuilt logic           3214    31,567
placement: hold                           3       49
clock tree: clock tree                    2151    49,181
clock tree: slew, capacitance, fanout     106     920
clock tree: setup: buffers                1885    14,916
clock tree: setup: rebuilt logic          3937    37,277
clock tree: hold                          310     3,177
routing: slew, capacitance, fanout        389     6,242
routing: setup: rebuilt logic             7653    72,444
routing: hold                             3840    28,201
routing: antenna                          29      158
ECO: ports                                1       9
ECO: slew, capacitance, fanout            30      675
ECO: hold                                 187     1,357
final standard cells                      125125  1,733,026
========================================  ======  =========

Placement's "setup: buffers" are mostly the synthesized buffer trees
built again: placement removed 14,414 synthesized cells of the tile
(118,058 um2), nearly all buffers and inverters, where it inserted 13,387
buffers. The flow's own additions, net of what the repairs removed, are
therefore: setup repair about 145,000 um2 (inserted 264,400, synthesized
cells removed 142,744, resized +10,000, less the ports and limits), the
clock tree 49,181, hold 32,784, tie cells 25,975, the limits of slew,
capacitance and fanout 11,611, ports 2,676 and antenna cells 158.

Synthesized cells kept, by unit, at their synthesized size:

==================================  =====  ========
unit                                cells  area um2
==================================  =====  ========
u_tile: updaters                    47215  444,434
u_tile: pixel registers             6753   331,874
u_tile: staging and window control  16826  145,988
u_line_buffer                       4744   96,165
u_front_end                         3540   65,792
u_column_load                       2985   57,943
u_output                            871    20,762
u_regs                              198    7,876
u_cfg_cdc                           173    6,780
u_ring_node                         175    3,640
u_dilate                            41     1,945
u_tile: clock gates                 87     1,706
top level                           148    1,317
u_core_reset                        3      116
u_ring_reset                        3      116
==================================  =====  ========

The pixel registers' area includes their scan twins' extra area only in
the line above; the tile's staging is its top-level logic, whose cells
synthesis names by number, with the window control.

By stage
--------

==========  ======  =========  ======  =======  =======  =======  ==========  ============  =======
stage       cells   area um2   added   area     removed  area     resized up  resized down  change
==========  ======  =========  ======  =======  =======  =======  ==========  ============  =======
floorplan   109427  1,550,287
placement   113319  1,589,688  21,949  180,239  18,057   145,934  +11,120     -6,024        +39,402
clock tree  118757  1,671,765  10,035  119,471  4,597    43,509   +12,895     -6,780        +82,076
routing     124907  1,731,166  11,911  107,099  5,761    54,292   +11,609     -5,013        +59,402
ECO         125125  1,733,026  218     2,041    0        0        +29         -210          +1,860
final       125125  1,733,026  0       0        0        0        +0          +0            +0
==========  ======  =========  ======  =======  =======  =======  ==========  ============  =======

The floorplan holds the scan flops and 9,825 tie cells, one for each
unused reset pin; placement's repair of the limits merged them to 3,584.

Setup repair by stage against the final slack
---------------------------------------------

Each stage's setup repair keeps a margin and reaches beyond it. From the
stage logs of run 17 (worst setup slack at the slow corner in the
functional mode, before and after the repair, and the repair's own count
of area):

===========================  ======  ========  =======  ==============================
stage                        margin  before    after    repair's count
===========================  ======  ========  =======  ==============================
placement                    0       -1.513    +0.473   area +0.0 %, 23,666 resized
clock tree                   0.15    -0.453    +0.382   area +0.9 %, 17,877 resized
global routes                0.15    -0.518    +0.138   area +1.6 %, 13,021 resized
extracted wires              0.05    no miss   no miss  no change
ECO                          0.1     +0.160    +0.160   no change
===========================  ======  ========  =======  ==============================

At placement and on the clock-tree database the repair sized all cells
together for slack and area, most of them on paths that met (the layout
tool's message RSZ-9969, for 23,666 and 17,877 resized cells). The cells
that each stage inserted or sized up, by their worst setup slack at the
final stage (functional mode, slow corner, worst output pin):

==========  ======================  =========================  =======================  =====================
stage       < 0.3 ns (cells / um2)  0.3 to 1 ns (cells / um2)  1 to 3 ns (cells / um2)  >= 3 ns (cells / um2)
==========  ======================  =========================  =======================  =====================
placement   1,170 / 11,766          9,850 / 83,007             3,063 / 21,025           5,346 / 37,391
clock tree  865 / 7,071             6,925 / 50,125             839 / 5,436              451 / 2,640
routing     1,550 / 13,982          8,784 / 66,405             641 / 4,208              618 / 5,699
ECO         0 / 0                   1 / 5                      6 / 33                   29 / 666
==========  ======================  =========================  =======================  =====================

A cell inserted counts with its whole area, a cell sized up with the
difference. About 58,000 um2 that placement added and 13,000 um2 of the
later stages' stand on paths with a nanosecond or more of slack at the
end. Of the cells that the final database could shrink by one size or
more, 10,480 (44,003 um2 above their smallest size) keep 0.3 ns of
setup slack and 0.2 ns of hold slack, 3,482 (13,378 um2) keep 0.5 ns.

Hold delay cells by path class
------------------------------

Each hold cell is followed over further hold cells and buffers to the
endpoints that it delays; a scan path is classed by the clock gate above
its launching and its capturing flop, walked up the tree from their clock
pins. Classes below 100 um2 are left out of this copy of the table.

============================================================  =====  ========
endpoints                                                     cells  area um2
============================================================  =====  ========
scan paths, other clock gate                                  3155   23,201
SRAM inputs (A_DIN)                                           344    3,239
no endpoint (its loads left in later steps)                   132    1,058
other register D (u_column_load)                              145    1,052
pixel registers' D (shift and load legs)                      131    951
other register D (u_line_buffer)                              128    929
other register D (u_front_end)                                57     414
other register D (u_line_buffer) + scan paths                 49     363
other register D (u_ring_node)                                35     334
other register D (u_tile)                                     23     167
other register D (u_regs)                                     22     160
scan paths from ports                                         16     116
other register D (u_front_end) + scan paths                   14     102
all hold cells                                                4340   32,784
============================================================  =====  ========

Seven in ten hold cells sit on scan paths between flops of different
clock gates: the chains are stitched by place after the first placement,
and 5,726 of their 10,312 steps go from one gate's flops to another's.
Only 2 cells serve a scan path within one gate. Of the route stage's
hold cells, 2,810 came from the repair on extracted wires, which found 52
endpoints under 0 ns and padded about 2,600 more that met hold by less
than the 0.08 ns margin.

Repair buffer trees against the fanout limit
--------------------------------------------

Trees of setup and limit repair buffers behind each driver, against the
smallest tree that a fanout limit of 8 allows, ceil((n - 8) / 7) buffers
for n loads (an inverter pair counts as one buffer). The "above least"
column shares each tree's area by the buffers above that smallest tree.

==================================  ====  =====  =======  =====  ========  ===============
driver                              nets  loads  buffers  least  area um2  above least um2
==================================  ====  =====  =======  =====  ========  ===============
u_tile: updaters                    1622  22496  4267     2054   35,865    12,696
pixel registers: luma               805   11372  2767     1070   27,612    12,211
u_line_buffer                       382   2963   1075     194    10,360    8,545
top level                           369   4550   1125     422    10,025    5,468
u_tile: staging and window control  637   11558  2306     1172   16,399    4,975
pixel registers: colour             1771  15210  1778     1345   13,033    3,181
input ports                         1     10341  1927     1477   13,038    1,374
u_column_load                       160   981    197      43     1,473     1,150
u_tile: pixel registers             80    481    96       2      816       793
u_core_reset                        1     565    155      80     1,446     700
u_front_end                         131   1226   186      74     1,174     625
u_output                            40    569    100      49     660       254
u_ring_node                         12    114    27       5      238       182
u_tile: clock gates                 8     9      8        0      69        69
u_ring_reset                        1     2      1        0      7         7
u_cfg_cdc                           1     9      1        1      7         0
all                                 6021  82446  16016    7988   132,223   52,230
==================================  ====  =====  =======  =====  ========  ===============

The one input port with 10,341 loads is ``scan_en``. The least tree
counts loads as if they stood together; the trees' spread and the slew
limit need more, so the 52,230 um2 above it is a bound, not a target.

Spots of the first global route
-------------------------------

The first global route's four gcell edges over the adjusted capacity,
read on the clock-tree database's cells (the density of the 14.4 um bin
under each edge and of the 3 x 3 bins around it, the share of repair
cells in that bin) and the nets over each edge by the origin of their
driver in the final netlist:

===============  ==========  ============  =====  ==========  ============  ====================================================================
edge at um       direction   use/capacity  bin    3 x 3 bins  repair cells  nets by driver
===============  ==========  ============  =====  ==========  ============  ====================================================================
(738.0, 752.4)   horizontal  25/24         5 %    33 %        0 %           u_line_buffer 24, slew, capacitance, fanout repair 1
(1234.8, 759.6)  horizontal  13/12         68 %   71 %        26 %          setup repair 11, staging and window control 1, updaters 1
(1242.0, 874.8)  horizontal  24/23         105 %  70 %        4 %           setup repair 7, staging 7, pixel registers 5, clock tree 2, updaters 1
(1242.0, 910.8)  horizontal  23/22         79 %   62 %        14 %          setup repair 9, pixel registers 7, updaters 4, staging 3
===============  ==========  ============  =====  ==========  ============  ====================================================================

The spot at x = 738 um is the west stack's middle-channel mouth: an
empty bin crossed by 24 of the rotation's nets, a floorplan item (DR-25).
The three in the tile's centre are crossed mostly by nets of setup repair
buffers and the pixel registers, in bins 68 to 105 % full.

Against the plan
----------------

The plan's figures hold: the flow adds 403,827 um2 to the synthesized
1,329,199 um2 (30.4 %), and the scan conversion is 149,797 um2. By cause,
net of the synthesized cells that repairs removed, setup repair is the
largest at about 145,000 um2, then the clock tree (49,181), hold (32,784,
of which 23,201 on scan paths between clock gates), the tie cells
(25,975) and the limits' repair (11,611). The plan's causes to test are
all present: stage margins that buy slack which the final stage does not
use (placement reached +0.473 ns for a margin of 0, the clock tree
+0.382 ns for 0.15), buffer trees above the fanout limit's least, hold
cells that the chain order makes, and cells sized up on paths that meet
by far. One cause the plan does not name: the tie cells, one for each
reset pin of a flop without reset, of which placement's repair keeps
3,579 for 9,767 pins where the fanout limit allows 1,221.
