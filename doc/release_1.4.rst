Doorframe-DSR release 1.4
=========================

Release 1.4 is the layout of run 21, in the outline of releases 1.0 to
1.3, on the RTL of release 1.3: the frozen RTL with the clock gate
wrapper (DR-18 of the design review) and the two-ring line buffer
(DR-21). It is built by the flow of commit ``2a60219``; this release's
commit is named in the README's table of releases. Every figure below is
from run 21 and its whole sign-off (Runs, whole sign-off of run 21),
unless it names another run. Release 1.3 stays buildable from its
commit, ``223efd2``.

Changes from 1.3
----------------

The RTL, the outline, the macros and the pins are unchanged. The flow
adds fewer cells, at the causes that the area breakdown of run 17 found
(Runs, area breakdown of run 17):

* The clock tree's setup repair spends the slack beyond its margin on
  area. In run 17 it had sized every cell for slack and area and left
  +0.382 ns for a margin of 0.15 ns.
* The setup repair on the global routes changes only the cells of
  failing paths. Sizing all cells together, it took run 17 from -0.518
  to +0.138 ns for 38,552 um2, most of it on paths that met.
* Hold repair pads only the ends that miss its margin of 0.08 ns. Seven
  in ten of run 17's 4,340 hold cells stood on scan paths between clock
  gates, most of them padded past the margin for coupling and variation,
  which the sign-off does not time.
* The repairs on the routing stage's extracted wires and in the ECO stage
  keep 0.15 and 0.16 ns (0.05 and 0.1 ns before): the sign-off read only
  0.177 ns more setup than the flow on run 19 (DR-22).
* A recovery stage after the ECO stage (``flow/recover.tcl``) gives cells
  with 0.4 ns of setup slack the next smaller size, leaves hold delay
  cells, the clock tree, flops, clock gates, port buffers and every cell
  near a hold miss alone, repairs the limits and hold after it, and stops
  under 0.1 ns of flow setup (DR-22, DR-23).
* Where a net's SRAM data pins are over the macro's slew limit, the
  routing stage puts one buffer between them before its repair on the
  extracted wires, and the ECO stage does the same before its own. Run 21
  has seven such buffers, on the east ring's write data. Run 20, without
  them, failed the sign-off's electrical check there (Runs, whole sign-off
  of run 20).
* The layout tool's own options for these repairs stand in a hook,
  ``tools/repair_hook.tcl``; the flow keeps to OpenROAD's commands.

Thirteen trials were judged at the first global route and its repair
before any detailed route (Runs, runs 18 to 20). Not taken: the scan
chains stitched clock gate by clock gate (fewer hold cells, but 62 % more
scan wire on the pixel registers' outputs and 0.3 to 0.7 ns more to
repair), repairs of failing paths only at placement and the clock tree,
synthesized buffers removed before placement, and merged tie cells, which
the layout tool's repair split again. Synthesis mapped for area was not
tried: the flow's changes met the goal, and the netlist, its equivalence
proof and the outline's sizing stay those of release 1.3.

Area
----

Standard cells of the final database by origin, run 17 against run 21
(``make area-breakdown``; cells / um2; a row sums its stages):

========================================  =====================  =====================
origin                                    release 1.3 (run 17)   release 1.4 (run 21)
========================================  =====================  =====================
synthesized cells kept, synthesized size  83,762 / 1,186,454     89,148 / 1,237,370
scan conversion                           10,320 / 149,797       10,320 / 149,797
synthesized cells resized                 6,403 / +9,990         5,393 / +4,930
tie cells                                 3,579 / 25,975         3,579 / 25,975
ports                                     248 / 2,676            248 / 2,453
limits of slew, capacitance, fanout       940 / 11,611           984 / 10,442
setup: buffers                            15,272 / 123,112       15,105 / 114,635
setup: rebuilt logic                      14,804 / 141,288       5,269 / 50,620
hold                                      4,340 / 32,784         544 / 5,009
clock tree                                2,151 / 49,181         2,151 / 49,181
antenna                                   29 / 158               26 / 142
all standard cells                        125,125 / 1,733,026    117,054 / 1,650,554
========================================  =====================  =====================

The scan conversion and the resized cells are synthesized cells, so
their counts are not added again into the last row. The sign-off counts
1,650,554 um2 (release 1.3: 1,733,030 um2), against the locked goal of
at most 1,680,000 um2. The flow adds 321,355 um2 to the synthesized
netlist's 1,329,199 um2 (release 1.3: 403,827). Fill and decap cells are
left out of both counts.

Margins
-------

The area was bought partly with timing margin, which the table gives
beside it:

=====================================  ===========  ===========  ===========
figure                                 release 1.3  release 1.4  floor
=====================================  ===========  ===========  ===========
standard-cell area (um2)               1,733,030    1,650,554    1,680,000
sign-off setup slack, all corners      +0.419 ns    +0.294 ns    +0.289 ns
sign-off hold slack, all corners       +0.125 ns    +0.093 ns    +0.064 ns
flow setup at slow                     +0.160 ns    +0.118 ns    +0.1 ns
flow hold at fast                      +0.123 ns    +0.080 ns    0 ns
=====================================  ===========  ===========  ===========

About 0.125 ns of sign-off setup and 0.032 ns of sign-off hold went for
82,472 um2 of standard cells, by the table above.

Power
-----

The sign-off's power check on the workload, at the typical corner in the
functional mode, with the workload, bench, power settings and port loads
of release 1.3:

=============  ===========  ===========  ===========
group          run 17 (mW)  run 21 (mW)  change (mW)
=============  ===========  ===========  ===========
internal       66.54        65.89        -0.65
switching      32.89        32.00        -0.89
leakage        0.03         0.03         -0.00
clock          17.85        17.82        -0.04
sequential     35.15        35.12        -0.04
combinational  25.82        24.35        -1.47
macro          20.63        20.63        +0.00
total          99.46        97.91        -1.54
=============  ===========  ===========  ===========

The goal is now at most 100 mW (release 1.3: 108 mW). Most of the
1.54 mW is the logic that timing repair rebuilt and the hold buffers
that release 1.4 no longer adds (Runs, whole sign-off of run 21).

Sign-off
--------

The whole sign-off ran on the build of run 21 with ``make signoff
SIGNOFF_ARGS=--record`` in an empty build folder, with the kit's extra DRC
rules and every goal of the locked limits, the cell-area and power goals
among them, in both modes at the slow, typical and fast corners. Its
verdict:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 554 s
   PASS  slack        39 of 39 items passed, 598 s
   PASS  power        4 of 4 items passed, 1306 s
   PASS  lvs          10 of 10 items passed, 2145 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
   PASS  drc          3 of 3 items passed, 8162 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
           note: density was not checked
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: ... cell_area_um2=1.6506e+06 ... power_mw=97.914 period_ns=7.8125 setup_slack_ns=0.29433 hold_slack_ns=0.093314 ...
   SIGNOFF PASS dsr: 30 passed; not applicable: frozen, levels, faults, record

Every one of the project's own checks passed on the same build, the rule
report and the line buffer's testbench among them, and the target exited
0:

.. code-block:: text

   floorplan check: all passed
   route check: PASS
   lef check: PASS
   liberty check: PASS
   sdc check func: PASS, 255 figures equal
   sdc check shift: PASS, 255 figures equal
   scan shift: PASS, 8 chains
   reset X check: PASS
   rule report: PASS
   tm2 check: PASS
   Verdict: EQUIVALENT (exit 0)
   line buffer check: PASS
   line buffer seen failing: PASS

Release run
-----------

A release run followed from a fresh clone in an empty build folder.
``make all`` rebuilt run 21 there at commit ``539ae09`` (15 min 10 s),
beside the whole run, and gave its final DEF byte for byte. The clone
was then brought to ``c7b3522``, which adds the whole run's record and,
before it, the area breakdown's target, which no check runs, and ``make
signoff SIGNOFF_ARGS=--release`` ran in it. Its verdict:

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed, 1 s
   PASS  electrical   19 of 19 items passed, 334 s
   PASS  slack        39 of 39 items passed, 341 s
   PASS  mutants      2 of 2 items passed, 362 s
   PASS  power        4 of 4 items passed, 1095 s
   PASS  lvs          10 of 10 items passed, 1828 s
   PASS  drc          3 of 3 items passed, 1863 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS dsr: 31 passed; not applicable: frozen, levels, faults

The record check found the figures of ``runs/signoff.csv`` again
(+0.294 ns of setup, +0.093 ns of hold, 97.91 mW, 1,650,554 um2), and
the rebuilt check the committed hand-off views. As the command does above
10,000 cells, the release run leaves out the kit's extra DRC rules, which
the whole run above passed. The target took 37 min. Every one of the
project's own checks passed there too, the line buffer's testbench and
its bad copies among them, and the target exited 0.

===========================================  =================  ====================  ====================  ====================
Figure                                       Limit              Release 1.2 (run 16)  Release 1.3 (run 17)  Release 1.4 (run 21)
===========================================  =================  ====================  ====================  ====================
setup slack, both modes, all corners         0 ns               +0.569 ns             +0.419 ns             +0.294 ns
hold slack, both modes, all corners          0 ns               +0.139 ns             +0.125 ns             +0.093 ns
core_clk skew at the port registers, slow    0.5 ns             0.086 ns              0.110 ns              0.106 ns
static IR drop per rail                      3 %                0.12 and 0.11 %       0.09 and 0.10 %       0.09 and 0.10 %
power, bench workload at 128 MHz             100 mW             128.0 mW              99.5 mW               97.9 mW
standard-cell area                           1,680,000 um2      1,783,440 um2         1,733,030 um2         1,650,554 um2
clock trunk wire below Metal4                0 um               0.00 um               0.00 um               0.00 um
first global route, edges over               0                  0                     4                     1
die area                                     5,041,400 to       5,041,428 um2         5,041,428 um2         5,041,428 um2
                                             5,041,460 um2
===========================================  =================  ====================  ====================  ====================

The power limit of 100 mW and the area goal are new in release 1.4;
release 1.2 had no power goal and 1.3 one of 108 mW. Run 16's area is
its record's, rounded to six figures there.

Hand-off views
--------------

The small views are committed in ``handoff/`` and equal the views of a
clean build, which the sign-off's rebuilt check confirms. ``make
check-handoff`` passes on them: the LEF against the DEF, the SDC of both
modes (255 figures equal each) and the Liberty views against the timer,
within 2.60 ps at every corner. The large views are built by ``make
handoff`` and are the same on every clean build; the whole sign-off's
build and the release run's fresh clone gave these:

.. code-block:: text

   file                   bytes  sha256
   dsr.gds          176,805,566  fca8e309a7f9e8621e0b6e53fda46ea58ee2d8c4769e4cf6afb525c135604457
   dsr.v             30,008,060  c0b14d56ab785dbfe68e0fbbb11e8130698f11d1ec7c9fba2c8cb6b00c598cd1
   dsr_pg.v          33,520,360  58d3793177ef7efd63637e63693aa91e825f5c5dff1de835b04aeb1919efc405
   dsr_slow.spef    239,293,149  731c881e0bb0ee91a211750ccc6157f814983ffd9cadda891b8bb26f7c4761f6
   dsr_typ.spef     239,293,079  b72d10e7effef96044ee9ea794f61215268c056757785333815581e11bffee53
   dsr_fast.spef    239,293,149  293a93920404ed2ca31dc2b49b462eee2944fdf7a2df3648de8e23e60fef4776

The LEF's outline and the shapes of its 254 pins are those of release
1.3; its pins' antenna figures and its obstructions follow the new
routing, and the LEF check passes on the keep-out and the open Metal5
groups. The integration reference describes each view and what the chip
must do with it.

Open items
----------

* The first global route leaves 1 gcell edge over the adjusted capacity,
  by one track with free tracks, in the tile (release 1.3: 4; the plan's
  aim is 0). The spot at the mouth of the west stack's middle channel did
  not come back. The detailed router leaves no violation.
* Setup keeps 5 ps above the floor of +0.289 ns, so a later change to the
  layout needs a new repair and a new slack check.
* The tie cells (3,579 cells, 25,975 um2) and the buffer trees, 48,439
  um2 above the least tree that the fanout limit allows, stay as causes
  of area: the layout tool's repair splits merged tie cells again, and
  the bound on the trees is not a target (Runs, area breakdown of run 17
  and runs 18 to 20). Synthesis mapped for area was not tried.
* The flow times the cells with the kit's Liberty and the sign-off with
  the older revision of the open flow's platform. The two differ by 0.17
  to 0.26 ns on the worst setup path, pessimistic in the flow.
* The IR drop feeds each rail over its TopMetal1 pins; the chip's grid
  adds its own drop.
* The block carries no metal fill, and the kit's density rules were not
  run. Fill is left to the chip.
* Mutants 19 and 20 survive as equivalent mutants, and mutant 10 shows
  only with ``scan_en`` high and ``test_mode`` low, where the
  specification defines no output (the survivors record). The release
  run's mutant figure counts the locked testbench alone: 27 of 30 and
  20 of 20 caught, with one equivalent mutant in each draw.
