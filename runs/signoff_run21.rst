Whole sign-off of run 21
========================

The whole sign-off ran on run 21 with ``make signoff SIGNOFF_ARGS=--record``
at commit ``539ae09`` (the flow of ``2a60219`` and run 21's hand-off
views), in an empty build folder, in both modes at the slow, typical and
fast corners, with the kit's extra DRC rules and every goal of the locked
limits, the cell-area and power goals among them. ``make all`` rebuilt
run 21 first (about 15 min) and gave the final DEF of the trial build
(Runs, whole sign-off of run 20) byte for byte. The target started at
11:25 and ended after 2 h 36 min, most of it in the DRC's extra rules.
Commit ``99190d7``, which adds the area breakdown's target to the
Makefile, landed while it ran; the project's own checks below read that
Makefile, whose rules for them it leaves as they were.

It ended ``SIGNOFF PASS``, and every one of the project's own checks
passed, so ``make signoff`` exited 0. The command's verdict:

===========  =======  ========  ==========================================
Check        Result   Items     Figures and notes
===========  =======  ========  ==========================================
lock         pass     3 of 3    the locked testbench, cases and limits
rebuilt      pass     7 of 7    the committed hand-off views of run 21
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
electrical   pass     19 of 19  worst SRAM data pin 0.440 ns of slew at
                                slow (limit 0.595 ns)
slack        pass     39 of 39  +0.294 ns setup, +0.093 ns hold
corners      pass     12 of 12
gatesim      pass     24 of 24  synthesized and final netlists
exceptions   pass     3 of 3
constrained  pass     19 of 19
clocks       pass     16 of 16  port skew 0.106 ns, insertion 2.057 ns
sdc          pass     21 of 21
power        pass     4 of 4    97.91 mW
rtl          pass     7 of 7    10,277 of 10,320 next states proved
ir           pass     2 of 2    1.03 mV on VDD (0.09 %), 1.23 mV on VSS
                                (0.10 %)
routing      pass     6 of 6    0 opens of 117,797 signal nets
lvs          pass     10 of 10  SRAMs as black boxes
drc          pass     3 of 3    main and extra rules (862), 8,162 s
goals        pass     6 of 6    2.0000 and 3.5063 cycles per pixel, die
                                area 5,041,428 um2, power 97.914 mW,
                                cell area 1,650,554 um2
record       N/A      --        17 figures written to runs/signoff.csv
frozen       N/A      --        nothing is frozen
levels       N/A      --        no hardened block
faults       N/A      --        no fault is listed
===========  =======  ========  ==========================================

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

The figures went to ``runs/signoff.csv``, which this run wrote
(``--record``) and commit ``c7b3522`` took; the release run below is
compared with them.

Against runs 16 and 17
----------------------

=====================================  ==============  ==============  ==============
Sign-off figure                        Run 16          Run 17          Run 21
=====================================  ==============  ==============  ==============
setup slack, both modes, all corners   +0.569 ns       +0.419 ns       +0.294 ns
hold slack, both modes, all corners    +0.139 ns       +0.125 ns       +0.093 ns
core_clk skew at port registers, slow  0.086 ns        0.110 ns        0.106 ns
core_clk mean insertion, slow          1.935 ns        2.028 ns        2.057 ns
clock pin slew, typical                67.8 ps         65.7 ps         63.6 ps
IR drop, VDD / VSS                     1.47 / 1.31 mV  1.06 / 1.24 mV  1.03 / 1.23 mV
power, bench workload                  128.0 mW        99.46 mW        97.91 mW
standard-cell area                     1,783,440 um2   1,733,030 um2   1,650,554 um2
placed cells                           130,577         125,125         117,054
wire length                            8.494 m         8.761 m         8.648 m
trunk wire below Metal4 (rule report)  0.00 um         0.00 um         0.00 um
first global route, edges over         0               4               1
DRC with the extra rules               6,773 s         10,219 s        8,162 s
=====================================  ==============  ==============  ==============

Run 16's area and wire length are those of its record in
``runs/signoff.csv``, rounded to six figures there. The power by group
against run 17, from this run's power report, as
``scripts/power_breakdown.py --compare`` tables it:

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

The script's table by unit gives where the 1.54 mW went: the logic that
the timing repair rebuilt draws 1.15 mW less (1.71 to 0.56 mW), the hold
buffers 0.35 mW less and the repair buffers 0.36 mW less, and the tile's
own cells 0.36 mW more. The clock tree draws 0.04 mW less, and the
SRAMs and the other units within 0.01 mW of run 17.

The worst setup path runs inside the tile, from
``u_tile.g_position[2].g_mask.mask_q[1]`` to
``u_tile.g_position[4].g_row[6].color_q[40]``, +0.294 ns at the slow
corner, the flow's worst endpoint too. The worst hold path is a scan
path from the output stage into the tile, from ``u_output.entry[154]``
into the scan input of ``u_tile.g_position[7].g_row[7].present_q``,
+0.093 ns at the fast corner. Both modes and all corners keep at least
these margins, above the +0.289 and +0.064 ns kept since release 1.0 and
run 10. The worst SRAM data pin, ``A_DIN[8]`` of macro 5, has 0.440 ns
of slew at the slow corner against the macro's 0.595 ns, where run 20
had 0.724 ns at bit 27.

The project's own checks
------------------------

The same ``make signoff`` then ran the project's own checks on run 21.
Every one passed, and the target exited 0:

==========================  ======  ===========================================
Check                       Result  Figures
==========================  ======  ===========================================
floorplan                   pass    tile region 60.7 %, 8 chains balanced
routed layout               pass    0 router violations, 0 unrouted nets of
                                    117,722
hand-off LEF                pass    pins, keep-out, open Metal5 groups and
                                    every shape against the final DEF
hand-off Liberty            pass    every arc within 2.60 ps of the timer at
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
``make all`` rebuilt run 21 there at commit ``539ae09`` (11:28 to 11:43,
15 min 10 s), beside the whole run, and gave its final DEF and its large
hand-off views byte for byte. The clone was then brought to ``c7b3522``,
which adds the whole run's record and, before it, the area breakdown's
target and the SRAM slew buffers' origin in its script, which no check
runs, and ``make signoff
SIGNOFF_ARGS=--release`` ran in it from 14:02 to 14:39. Its verdict:

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed, 1 s
   PASS  electrical   19 of 19 items passed, 334 s
   PASS  slack        39 of 39 items passed, 341 s
   PASS  mutants      2 of 2 items passed, 362 s
           note: survivor 10 (all): rtl/dsr_sram.sv:20: u_line_buffer.g_buffer[0].u_sram.test_mode stuck at 1 in 'test_mode && scan_en', ...
           note: survivor 19 (all): rtl/dsr_tile.sv:156: u_dilate.column_pad[8] stuck at 1 in '!column_pad[r]', ...
           note: survivor 20 (all): rtl/dsr_tile.sv:165: bit 1 of '{2{shift_half}} & half_flags' stuck at 0 ...
   PASS  power        4 of 4 items passed, 1095 s
   PASS  lvs          10 of 10 items passed, 1828 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
   PASS  drc          3 of 3 items passed, 1863 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS dsr: 31 passed; not applicable: frozen, levels, faults

The record check found every figure of ``runs/signoff.csv`` again
(+0.294 ns of setup, +0.093 ns of hold, 97.91 mW, 1,650,554 um2), and the
rebuilt check the committed hand-off views. As the command does above
10,000 cells, the release run leaves out the kit's extra DRC rules, which
the whole run above passed. Every one of the project's own checks passed
there too, the line buffer's testbench and its bad copies among them, and
the target exited 0. The mutant survivors are those of the survivors
record.
