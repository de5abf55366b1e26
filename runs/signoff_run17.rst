Whole sign-off of run 17
========================

The whole sign-off ran on run 17 with ``make signoff SIGNOFF_ARGS=--record``
at commit ``1651d93``, in an empty build folder, in both modes at the slow,
typical and fast corners, with the kit's extra DRC rules and every goal of
the locked limits, the power goal among them. ``make all`` rebuilt run 17
first (18 min) and gave the final DEF of the flow run byte for byte. The
target started at 00:18 and ended after 3 h 16 min, most of it in the DRC's
extra rules. The command's verdict:

===========  =======  ========  ==========================================
Check        Result   Items     Figures and notes
===========  =======  ========  ==========================================
lock         pass     3 of 3    the locked testbench, cases and limits
rebuilt      pass     7 of 7    the committed hand-off views
design       pass     14 of 14
size         pass     2 of 2    92,866 cells counted against 200,000
bench        pass     16 of 16  2.0000 and 3.5063 cycles per pixel
coverage     pass     3 of 3    497 of 497 lines, 167 of 167 branches
placement    pass     3 of 3
structure    pass     6 of 6
grid         pass     7 of 7
antenna      pass     1 of 1
macros       pass     7 of 7
crossings    pass     6 of 6
equiv        pass     6 of 6
mutants      pass     2 of 2    27 of 30 and 20 of 20 caught
parasitics   pass     3 of 3
electrical   pass     19 of 19
slack        pass     39 of 39  +0.419 ns setup, +0.125 ns hold
corners      pass     12 of 12
gatesim      pass     24 of 24  synthesized and final netlists
exceptions   pass     3 of 3
constrained  pass     19 of 19
clocks       pass     16 of 16
sdc          pass     21 of 21
power        pass     4 of 4    99.46 mW
rtl          pass     7 of 7    all but 43 of 33,915 compare points
                                proved, those by 20,000 random cycles
ir           pass     2 of 2    1.06 mV on VDD (0.09 %), 1.24 mV on VSS
                                (0.10 %)
routing      pass     6 of 6    0 opens of 125,865 signal nets
lvs          pass     10 of 10  SRAMs as black boxes
drc          pass     3 of 3    main and extra rules (862), 10,219 s
goals        pass     5 of 5    2.0000 and 3.5063 cycles per pixel, die
                                area 5,041,428 um2, power 99.455 mW
record       N/A      --        17 figures written, not compared
frozen       N/A      --        nothing is frozen
===========  =======  ========  ==========================================

.. code-block:: text

   PASS  lvs          10 of 10 items passed, 2763 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
   PASS  drc          3 of 3 items passed, 10219 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
           note: density was not checked
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: ... die_area_um2=5.0414e+06 ... power_mw=99.455 period_ns=7.8125 setup_slack_ns=0.41936 hold_slack_ns=0.12491 ...
   SIGNOFF PASS dsr: 30 passed; not applicable: frozen, levels, faults, record

The figures went to ``runs/signoff.csv``, which this run wrote
(``--record``) and later runs are compared with.

Against runs 14 and 16
----------------------

=====================================  ==============  ==============  ==============
Sign-off figure                        Run 14          Run 16          Run 17
=====================================  ==============  ==============  ==============
setup slack, both modes, all corners   +0.480 ns       +0.569 ns       +0.419 ns
hold slack, both modes, all corners    +0.118 ns       +0.139 ns       +0.125 ns
core_clk skew at port registers, slow  0.102 ns        0.086 ns        0.110 ns
core_clk mean insertion, slow          1.911 ns        1.935 ns        2.028 ns
clock pin slew, typical                60.3 ps         67.8 ps         65.7 ps
IR drop, VDD / VSS                     1.04 / 1.04 mV  1.47 / 1.31 mV  1.06 / 1.24 mV
power, bench workload                  128.1 mW        128.0 mW        99.46 mW
placed cells                           129,543         130,577         125,125
trunk wire below Metal4 (rule report)  51.60 um        0.00 um         0.00 um
first global route, edges over         49              0               4
=====================================  ==============  ==============  ==============

The worst setup path runs inside the tile, from
``u_tile.g_position[2].g_mask.mask_q[9]`` to the enable of the pixel
clock gate of position 1, row 1, +0.419 ns at the slow corner. The worst
hold path is a scan path in the tile, from
``u_tile.g_position[0].g_row[1].g_filled.filled_q`` into the scan input
of ``raw_q`` at the same position, +0.125 ns at the fast corner. Both
modes and all corners keep at least these margins, above the +0.289 and
+0.064 ns kept since release 1.0 and run 10. The line buffer's own paths
are not among the worst (Runs, run 17, line buffer paths).

The project's own checks
------------------------

The same ``make signoff`` then ran the project's own checks on run 17,
with the scripts of commit ``9f9684d``, which the working copy held by
then. Its floorplan check reports the synthesized netlist's utilization
instead of judging it (commit ``3c93bce``), and nothing else that the
checks read had changed since ``1651d93``. Every one passed, and the
target exited 0:

==========================  ======  ===========================================
Check                       Result  Figures
==========================  ======  ===========================================
floorplan                   pass    tile region 60.7 %, 8 chains balanced,
                                    netlist utilization 57.26 % reported
routed layout               pass    0 router violations, 0 unrouted nets of
                                    125,790
hand-off LEF                pass    pins, keep-out, open Metal5 groups and
                                    every shape against the final DEF
hand-off Liberty            pass    every arc within 2.81 ps of the timer at
                                    every corner
hand-off SDC                pass    255 figures equal in each mode
scan shift, final netlist   pass    chains 0 to 6 (core_clk) of 1,441 or
                                    1,442 flops, chain 7 (ring_clk) of 228
four-state reset            pass    RTL and final netlist
rule report                 pass    no trunk wire below Metal4 or above
                                    Metal5, padding and reserved tracks clear
TopMetal2 (TM2.bR)          pass    no TopMetal2 shape
equivalence, final netlist  pass    EQUIVALENT (exit 0)
clock gate wrapper          pass    EQUIVALENT in both directions
line buffer testbench       pass    seeds 1 to 3
line buffer bad copies      pass    all 13 copies fail as named
==========================  ======  ===========================================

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
``make all`` rebuilt run 17 there at commit ``9f9684d`` (20 min 35 s)
and gave the final DEF of the whole run byte for byte. The clone was then
brought to ``a99d914``, which adds only the whole run's record, and
``make signoff SIGNOFF_ARGS=--release`` ran in it. Its verdict:

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed, 3 s
   PASS  mutants      2 of 2 items passed, 484 s
   PASS  lvs          10 of 10 items passed, 2428 s
   PASS  drc          3 of 3 items passed, 2539 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS dsr: 31 passed; not applicable: frozen, levels, faults

The record check found the figures of ``runs/signoff.csv`` again, and the
rebuilt check the committed hand-off views. As the command does above
10,000 cells, the release run leaves out the kit's extra DRC rules, which
the whole run above passed. The target took 49 min. Every one
of the project's own checks passed there too, the line buffer's
testbench and its bad copies among them, and the target exited 0.
