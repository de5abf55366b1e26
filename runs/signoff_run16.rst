Whole sign-off of run 16
========================

The whole sign-off ran on run 16 with ``make signoff SIGNOFF_ARGS=--record``
at commit ``820d53b``, in an empty build folder, in both modes at the slow,
typical and fast corners, with the kit's extra DRC rules and the die-area
goal of the locked limits. ``make all`` rebuilt run 16 first and gave the
final DEF and GDS of the flow run byte for byte. The target started at
18:55 and ended after 2 h 16 min, most of it in the DRC's extra rules. The
command's verdict:

===========  =======  ========  ==========================================
Check        Result   Items     Figures and notes
===========  =======  ========  ==========================================
lock         pass     2 of 2
rebuilt      pass     7 of 7    the committed hand-off views
design       pass     14 of 14
size         pass     2 of 2    89,764 cells counted against 200,000
bench        pass     16 of 16
coverage     pass     3 of 3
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
slack        pass     39 of 39
corners      pass     12 of 12
gatesim      pass     24 of 24  synthesized and final netlists
exceptions   pass     3 of 3
constrained  pass     19 of 19
clocks       pass     16 of 16
sdc          pass     21 of 21
power        pass     4 of 4    128.0 mW
rtl          pass     7 of 7    9,751 of 9,794 registers proved, the rest
                                by 64 random runs with no difference
ir           pass     2 of 2    1.47 mV on VDD (0.12 %), 1.31 mV on VSS
                                (0.11 %)
routing      pass     6 of 6    0 opens of 131,320 signal nets
lvs          pass     10 of 10  SRAMs as black boxes
drc          pass     3 of 3    main and extra rules (862), 6,773 s
goals        pass     4 of 4    2.0000 and 3.5074 cycles per pixel, die
                                area 5,041,428 um2
record       N/A      --        17 figures written, not compared
frozen       N/A      --        nothing is frozen
===========  =======  ========  ==========================================

.. code-block:: text

   PASS  lvs          10 of 10 items passed, 1884 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
   PASS  drc          3 of 3 items passed, 6773 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
           note: density was not checked
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: ... die_area_um2=5.0414e+06 ... power_mw=128.04 period_ns=7.8125 setup_slack_ns=0.56918 hold_slack_ns=0.13917 ...
   SIGNOFF PASS dsr: 30 passed; not applicable: frozen, levels, faults, record

The figures went to ``runs/signoff.csv``, which this run wrote
(``--record``) and later runs are compared with.

Against runs 11 and 14
----------------------

=====================================  ==============  ==============  ==============
Sign-off figure                        Run 11          Run 14          Run 16
=====================================  ==============  ==============  ==============
setup slack, both modes, all corners   +0.289 ns       +0.480 ns       +0.569 ns
hold slack, both modes, all corners    +0.019 ns       +0.118 ns       +0.139 ns
core_clk skew at port registers, slow  0.176 ns        0.102 ns        0.086 ns
core_clk mean insertion, slow          1.855 ns        1.911 ns        1.935 ns
clock pin slew, typical                62.7 ps         60.3 ps         67.8 ps
IR drop, VDD / VSS                     1.06 / 1.15 mV  1.04 / 1.04 mV  1.47 / 1.31 mV
power, bench workload                  128.2 mW        128.1 mW        128.0 mW
placed cells                           --              129,543         130,577
trunk wire below Metal4 (rule report)  59.05 um        51.60 um        0.00 um
first global route, edges over         0               49              0
=====================================  ==============  ==============  ==============

The worst setup path runs inside the tile, from
``u_tile.g_position[3].g_row[6].luma_q[5]`` to
``u_tile.g_position[4].g_row[7].luma_q[15]``, +0.569 ns at the slow
corner. The worst hold path is a scan path in the tile, from
``u_tile.g_position[8].g_row[7].color_q[31]`` into the scan input of
``color_q[5]`` at the same position, +0.139 ns at the fast corner. Both
modes and all corners keep at least these margins. The highest IR drop
now lies at clock buffers near x = 1,770 um, y = 925 um, and stays under
an eighth of a percent.

The project's own checks
------------------------

The same ``make signoff`` then ran the project's own checks on run 16.
Every one passed, and the target exited 0:

==========================  ======  ===========================================
Check                       Result  Figures
==========================  ======  ===========================================
floorplan                   pass    tile region 58.2 %, 8 chains balanced
routed layout               pass    0 router violations, 0 unrouted nets of
                                    131,305
hand-off LEF                pass    pins, keep-out, open Metal5 groups and
                                    every shape against the final DEF
hand-off Liberty            pass    252 ports, both clocks; every arc within
                                    2.81 ps of the timer at every corner
hand-off SDC                pass    255 figures equal in each mode
scan shift, final netlist   pass    chains 0 to 6 (core_clk) of 1,366 or
                                    1,367 flops, chain 7 (ring_clk) of 228;
                                    4,117 shift cycles on every chain
four-state reset            pass    RTL and final netlist, 432 words out
rule report                 pass    no trunk wire below Metal4 or above
                                    Metal5, padding and reserved tracks clear
TopMetal2 (TM2.bR)          pass    no TopMetal2 shape
equivalence, final netlist  pass    EQUIVALENT (exit 0)
clock gate wrapper          pass    EQUIVALENT in both directions
==========================  ======  ===========================================

.. code-block:: text

   liberty check: PASS
   sdc check func: PASS, 255 figures equal
   sdc check shift: PASS, 255 figures equal
   scan shift: PASS, 8 chains
   reset X check: PASS
     trunk wire below Metal4 (um)               0.00     pass
   rule report: PASS
   tm2 check: PASS
   Verdict: EQUIVALENT (exit 0)

Release run
-----------

The release run rebuilt run 16 in a fresh clone in an empty build
folder. ``make all`` ran at commit ``5d34c52`` (11 min 19 s) and gave the
final DEF of the whole run byte for byte. The clone was then brought to
``193ef6c``, which adds only this run's record and takes the rule
report's pending row off, and ``make signoff SIGNOFF_ARGS=--release``
took 40 min there:

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed, 2 s
   PASS  lvs          10 of 10 items passed, 2035 s
   PASS  drc          3 of 3 items passed, 2079 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS dsr: 31 passed; not applicable: frozen, levels, faults

The record check found the figures of ``runs/signoff.csv`` again, and the
rebuilt check the committed hand-off views. Every one of the project's
own checks passed, and the target exited 0.
