Runs 18 to 20: area recovery in the flow
========================================

Release 1.4 cuts the standard cells that the flow adds, at the causes
that the area breakdown of run 17 found (Runs, area breakdown of run 17),
to the locked goal of at most 1,680,000 um2. The RTL, the outline, the
macros and the pins are those of release 1.3. Areas below are standard
cells in um2 (the stage log's design area less the macros' 1,501,024
um2); slacks are the flow's worst setup slack at the slow corner in the
functional mode, in ns.

Trials
------

Each trial ran on a copy of the repository with one change, from run
17's grid database (placement changes) or its placed or clock-tree
database, through a trial stage that does what the routing stage does up
to detailed routing: the first global route, the repair on the global
routes (limits, setup with 0.15 ns, hold) and the incremental global
route after it. "Edges" are the gcell edges over the adjusted capacity
of the first global route and of the route after the repair. The columns give the
area after placement and after the clock tree (with the tree's slack
below it), the first global route's edges, the slack on the global
routes before and after their repair, and the area and edges after that
repair. Trials A to D also stitched the scan chains clock gate by clock
gate (below).

=====  ============================================  =========  =========  =====  ======  =========  =========  =====
trial  change                                        placement  tree       edges  routes  repaired   area       edges
=====  ============================================  =========  =========  =====  ======  =========  =========  =====
E      none (run 17's clock-tree database)           1,589,688  1,671,765  4      -0.518  +0.138     1,710,317  4
A      chains stitched by clock gate                 1,586,161  1,668,774  1      -1.257  +0.281     1,783,833  9
                                                                (+0.332)
B      A, repair of failing paths only at            1,588,945  1,640,867  1      -2.264  +0.325     1,789,497  9
       placement and clock tree                                 (-2.208)
C      A, slack beyond the margin spent on area at   1,567,030  1,648,063  0      -0.947  +0.193     1,795,873  8
       placement and clock tree                                 (+0.253)
D      A, synthesized buffers removed before         1,590,062  1,675,350  3      -1.432  +0.321     1,746,019  1
       placement                                                (+0.268)
F      slack spent on area at the clock tree         run 17     1,642,054  0      -0.688  +0.266     1,771,442  9
                                                                (+0.260)
G      slack spent on area at placement and clock    1,564,974  1,641,519  2      -0.861  +0.135     1,718,282  5
       tree                                                     (+0.253)
H      repair on global routes to 0.10 ns with       run 17     run 17     4      -0.518  +0.180     1,704,759  7
       slack spent on area
I      synthesized buffers removed before placement  1,591,668  1,669,967  2      -0.647  +0.340     1,769,421  1
                                                                (+0.198)
J      tie cells merged after placement (8 loads in  1,597,532  1,660,610  2      -0.436  +0.210     1,762,503  12
       40 um squares)                                           (+0.418)
K      repair of failing paths only on the global    run 17     run 17     4      -0.518  +0.028     1,686,363  4
       routes
L      K, and the same at the clock tree             run 17     1,643,313  4      -0.937  -0.141     1,656,589  3
                                                                (-0.398)
M      K, with F's clock tree                        run 17     1,642,054  0      -0.688  -0.031     1,657,930  1
=====  ============================================  =========  =========  =====  ======  =========  =========  =====

What the trials show:

- The repair on the global routes decides the area. Sizing all cells
  together for slack and area, it took run 17 from -0.518 to +0.138 ns
  for 38,552 um2, and F from -0.688 to +0.266 ns for 129,388 um2: the
  further behind it starts, the more it spends, and it overshoots its
  0.15 ns. Changing only the cells of failing paths (K) cut that to
  14,598 um2 and left +0.028 ns on the global routes.
- Spending slack beyond the margin at the clock tree (F) saved 29,700 um2
  there, but without K the global routes' repair took it back and more.
  With K (M) the two together came to 52,387 um2 under E.
- Changing only failing paths at the clock tree (B, L) left 2.2 and 0.4
  ns to the global routes; L came to about M's area with 0.11 ns less
  slack, so the clock tree keeps the full repair.
- Stitching the chains by clock gate (A) cut the steps between gates from
  5,726 to 458 but made the scan wire 580 mm instead of 357 mm, loading
  the pixel registers' outputs: every trial with it lost 0.3 to 0.7 ns
  more at the global routes than without. A first try that reordered the
  chains by clock leaf after the tree (2,000 steps between leaves instead
  of 7,188) began the clock tree's repair at -0.672 ns with 936 failing
  endpoints, against -0.453 ns and 26 in run 17. Neither was taken; the
  chain order stays as in release 1.3.
- Removing the synthesized buffers before placement (D, I), which the
  layout tool suggests, gave no smaller trees and more repair.
- Merging tie cells (J) took 3,584 to 2,441, but the clock tree's repair
  of the limits split them again (1,804 added), since the layout tool
  holds a tie cell to fewer pins and less wire than that. Not taken; the
  tie cells stay an open cause.

Hold padding: on run 17's clock-tree database, on the global routes, the
stage's hold repair in both modes added 1,012 hold cells (worst hold
+0.088 ns). The layout tool pads ends that meet the 0.08 ns margin
narrowly, for coupling and variation, which the sign-off does not time.
Padding only the ends that miss the margin added 246 cells for a worst
hold of +0.080 ns; aiming no further than the margin alone changed
nothing (1,032 cells).

Recovery: the layout tool's own power recovery changed no cell of run
17's routed database, at setup margins of 0 to 0.15 ns, on extracted
wires or on placement estimates. The project's recovery stage
(``flow/recover.tcl``) on run 17's ECO database gave 5,844 cells a
smaller size, gave 2,699 back their size for setup, and kept 3,734
after a second round and the repair of the limits: 9,801 um2 less, with
+0.148 ns of setup and +0.123 ns of hold on the extracted wires, and no
router or antenna violation.

Run 18
------

The clock tree's repair spends the slack beyond its margin on area, and
the repairs on the global routes, on the extracted wires and in the ECO
stage change only the cells of failing paths. Built from run 17's files
with these changes (``make all``, 16 min 33 s).

- First global route: 0 edges over the adjusted capacity.
- Standard cells 1,682,491 um2 (run 17: 1,733,026).
- Flow setup +0.097 ns at the slow corner, under the floor of +0.1 ns:
  the ECO stage's repair reached +0.100 ns and its route took 3 ps.
- The routing stage's repair on the extracted wires added 2,944 hold
  cells, again mostly on scan paths.

Run 19
------

Run 18, with hold repair padding only the ends that miss the margin, the
recovery stage after the ECO stage, and the ECO stage's margin at
0.12 ns (``make all``, 15 min 46 s).

- First global route: 1 edge over the adjusted capacity, by 1 track,
  vertical, in the tile at (1,285, 1,321) um; none at the channel mouth.
- Hold cells: 544 in all (run 17: 4,340), 51 from the repair on the
  extracted wires.
- Recovery: 1,218 cells resized, 2,662 um2.
- Standard cells 1,649,440 um2.
- Flow timing: setup +0.100 ns at slow, hold +0.080 ns at fast, no router
  or antenna violation.
- The sign-off's slack check (``signoff run signoff/dsr.toml --only
  slack`` with a folder of its own) read +0.277 ns of setup, under the
  floor of +0.289 ns, and +0.093 ns of hold. Its worst path runs from
  ``u_tile.g_position[2].g_mask.mask_q[1]`` to
  ``u_tile.g_position[4].g_row[6].color_q[40]``, the flow's worst
  endpoint too. The sign-off read 0.177 ns more than the flow, not the
  0.23 ns of earlier runs. Run 19 was not taken.

Run 20
------

Run 19 with more setup kept in the last repairs.

ECO tries on run 19's routed database: with a margin of 0.16 ns and
only failing paths' cells changed, the repair stopped at +0.134 ns and
the ECO route left +0.081 ns; with a lower price of area as well, at
+0.098 and +0.073 ns. The layout tool sizes all cells together only
before detailed routing, so the repairs on extracted wires and in the ECO
stage went back to the tool's plain repair: +0.130 ns in the repair and
+0.123 ns after the ECO route, for 569 resized cells.

Run 20 keeps 0.15 ns on the extracted wires as well (0.05 ns before),
with the plain repair there. Built in a trial folder from run 19's
clock-tree database, which the changes do not reach, through the
routing, ECO, recovery and final stages of commit ``f73c59c``:

===========================================  ==========  ==========
figure                                       run 19      run 20
===========================================  ==========  ==========
first global route, edges over               1           1
repair on the global routes, then            -0.088      -0.088
repair on extracted wires, then              +0.055      +0.131
after the routing stage                      +0.055      +0.117
ECO repair (margin), then after its route    +0.120      +0.155
                                             (0.12),     (0.16),
                                             +0.106      +0.130
recovery: cells resized, area                1,218,      1,219,
                                             2,662 um2   2,660 um2
flow setup at slow, final                    +0.100      +0.121
flow hold at fast, final                     +0.080      +0.080
sign-off slack check, setup                  +0.277      +0.293
sign-off slack check, hold                   +0.093      +0.093
standard cells                               1,649,440   1,650,456
===========================================  ==========  ==========

Run 20's first global route leaves one gcell edge over the adjusted
capacity, by one track with free tracks, vertical, in the tile at
(1,285, 1,321) um, as in run 19; the mouth of the west stack's middle
channel has no spot. The routing, ECO and recovery stages end with no
router and no antenna violation, and no trunk net above or below its
layers. Both modes at both corners in the final stage: functional setup
+0.121 and +2.302 ns, hold +0.249 and +0.080 ns; shift setup +17.513 and
+20.132 ns, hold +0.249 and +0.080 ns (slow and fast). The final stage's
own timing is the table's last lines; the sign-off's slack check ran as
``signoff run signoff/dsr.toml --only slack`` with a folder of its own on
the final DEF, its worst setup path from
``u_tile.g_position[2].g_mask.mask_q[1]`` into the pixel registers of
position 4, row 6.

The routing stage writes the first global route's report of full gcells,
and a later incremental route in the same stage writes it again: run
20's file on disk lists 121 gcells at or over capacity from that later
route. The figure above is the first route's own count in the stage log.

Run 20's whole sign-off, in an empty build folder from commit
``94b894d``, gave the trial build's DEF byte for byte, +0.293 ns of
setup, +0.093 ns of hold, 97.906 mW and 1,650,456 um2 of standard cells,
and passed the goals, but failed the electrical check on the slew at six
SRAM data pins of the east ring (Runs, whole sign-off of run 20). The
slack checks that chose runs 19 and 20 had left the electrical check
out; it should go with the slack check on every candidate.

Area of run 20 by origin
------------------------

Printed by ``scripts/area_breakdown.py`` from run 20's stage databases
as for run 17 (Runs, area breakdown of run 17), against run 17:

========================================  =====================  =====================
origin                                    run 17                 run 20
                                          cells / um2            cells / um2
========================================  =====================  =====================
synthesized cells kept, synthesized size  83,762 / 1,186,454     89,148 / 1,237,370
scan conversion                           10,320 / 149,797       10,320 / 149,797
synthesized cells resized                 6,403 / +9,990         5,390 / +4,868
tie cells                                 3,579 / 25,975         3,579 / 25,975
ports                                     248 / 2,676            248 / 2,453
limits of slew, capacitance, fanout       940 / 11,611           987 / 10,418
setup: buffers                            15,272 / 123,112       15,105 / 114,649
setup: rebuilt logic                      14,804 / 141,288       5,269 / 50,596
hold                                      4,340 / 32,784         544 / 5,010
clock tree                                2,151 / 49,181         2,151 / 49,181
antenna                                   29 / 158               26 / 142
all standard cells                        125,125 / 1,733,026    117,057 / 1,650,456
========================================  =====================  =====================

By stage, the change in standard-cell area:

==========  =========  =========
stage       run 17     run 20
==========  =========  =========
placement   +39,402    +39,402
clock tree  +82,076    +52,104
routing     +59,402    +10,211
ECO         +1,860     +1,112
recovery               -2,660
==========  =========  =========

The cells that the flow adds come to 321,257 um2 (run 17: 403,827), and
82,570 um2 less in all: 53,362 um2 less setup repair (its buffers,
rebuilt logic and resized cells, net of the synthesized cells that it
replaced), as the repair on the global routes no longer sizes cells of
met paths and the clock tree's repair spends its spare slack on area, and
27,774 um2 less hold padding. The recovery stage gave 2,660 um2. Hold cells by
class in run 20: 266 on scan paths between clock gates (2,081 um2), 156
at the SRAM inputs, 81 whose loads left in later steps and 41 others.
The buffer trees above the fanout limit's least are 48,436 um2 (run 17:
52,230), and the tie cells are unchanged.
