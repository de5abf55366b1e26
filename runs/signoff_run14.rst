Whole sign-off of run 14
========================

The whole sign-off ran on run 14 with ``make signoff SIGNOFF_ARGS=--record``
at commit ``141c19c``, in a clean checkout with an empty build folder, in
both modes at the slow, typical and fast corners, with the kit's extra DRC
rules and the die-area goal of the locked limits. It started at 13:11 and
ended at 15:42, most of it in the DRC's extra rules. The command's verdict:

===========  =======  ========  ==========================================
Check        Result   Items     Figures and notes
===========  =======  ========  ==========================================
lock         pass     2 of 2
rebuilt      pass     7 of 7    the committed hand-off views
design       pass     14 of 14
size         pass     2 of 2    89,556 cells counted against 200,000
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
power        pass     4 of 4    128.1 mW
rtl          pass     7 of 7    9,751 of 9,794 registers proved, the rest
                                by 64 random runs with no difference
ir           pass     2 of 2    1.04 mV on VDD and on VSS (0.09 %)
routing      pass     6 of 6
lvs          pass     10 of 10  SRAMs as black boxes
drc          pass     3 of 3    main and extra rules (862), 8,014 s
goals        pass     4 of 4    2.0000 and 3.5074 cycles per pixel, die
                                area 5,041,428 um2
record       N/A      --        17 figures written, not compared
frozen       N/A      --        nothing is frozen
===========  =======  ========  ==========================================

.. code-block:: text

   PASS  lvs          10 of 10 items passed, 2174 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
   PASS  drc          3 of 3 items passed, 8014 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
           note: density was not checked
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: ... die_area_um2=5.0414e+06 ... power_mw=128.11 period_ns=7.8125 setup_slack_ns=0.47962 hold_slack_ns=0.11797 ...
   SIGNOFF PASS dsr: 30 passed; not applicable: frozen, levels, faults, record

The figures went to ``runs/signoff.csv``, which this run wrote
(``--record``) and later runs are compared with.

Timing against run 11
---------------------

=====================================  ==============  ==============
Sign-off figure                        Run 11          Run 14
=====================================  ==============  ==============
setup slack, both modes, all corners   +0.289 ns       +0.480 ns
hold slack, both modes, all corners    +0.019 ns       +0.118 ns
core_clk skew at port registers, slow  0.176 ns        0.102 ns
core_clk mean insertion, slow          1.855 ns        1.911 ns
clock pin slew, typical                62.7 ps         60.3 ps
IR drop, VDD / VSS                     1.06 / 1.15 mV  1.04 / 1.04 mV
power, bench workload                  128.2 mW        128.1 mW
=====================================  ==============  ==============

Hold came back above run 10's +0.064 ns and setup gained 0.19 ns. The
scan paths into the column load, which set run 11's hold margin, now
have more than +0.118 ns at the fast corner: the flow extracts vias at
the kit LEF's 20 ohm a cut and repairs hold with 0.08 ns in hand, on the
skew that the sign-off sees. The worst hold path is now a ring input,
``ring_in_data[47]`` into ``u_ring_node.ring_out_data[47]``, +0.118 ns at
the fast corner. The worst setup path runs from an SRAM read register
(``u_line_buffer.g_buffer[8].u_sram.read_data[22]``) into the column load
(``u_column_load.col_luma[158]``), +0.480 ns at the slow corner, where the
flow reads +0.119 ns with the kit's newer cell library.

The project's own checks
------------------------

The same ``make signoff`` then ran the project's own checks on run 14.
The whole target took 2 h 31 min. Every check passed but the rule
report, so the target exits with an error for that check alone:

==========================  ======  ===========================================
Check                       Result  Figures
==========================  ======  ===========================================
floorplan                   pass    tile region 58.4 %, 8 chains balanced
routed layout               pass    0 router violations, 0 unrouted nets of
                                    130,245
hand-off LEF                pass    pins, keep-out, open Metal5 groups and
                                    every shape against the final DEF
hand-off Liberty            pass    252 ports, both clocks; every arc within
                                    2.8 ps of the timer at every corner
hand-off SDC                pass    255 figures equal in each mode
scan shift, final netlist   pass    chains 0 to 6 (core_clk) of 1,366 or
                                    1,367 flops, chain 7 (ring_clk) of 228;
                                    4,117 shift cycles on every chain
four-state reset            pass    RTL and final netlist, 432 words out
rule report                 fail    51.60 um of trunk wire below Metal4
                                    (listed), nothing above Metal5
TopMetal2 (TM2.bR)          pass    no TopMetal2 shape
equivalence, final netlist  pass    EQUIVALENT (exit 0)
==========================  ======  ===========================================

.. code-block:: text

   liberty check: PASS
   sdc check func: PASS, 255 figures equal
   sdc check shift: PASS, 255 figures equal
     trunk wire below Metal4 (um)              51.60     FAIL
   rule report: FAIL
   scan shift: PASS, 8 chains
   reset X check: PASS
   Verdict: EQUIVALENT (exit 0)

Release run
-----------

The release run rebuilt run 14 in a fresh clone in an empty build
folder. ``make all`` ran at commit ``88d26ee`` (10 min 59 s) and gave the
final DEF and GDS of the whole run byte for byte. The clone was then
brought to ``dc71e7b``, which adds only this run's record, and ``make
signoff SIGNOFF_ARGS=--release`` took 43 min 45 s there:

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed, 2 s
   PASS  lvs          10 of 10 items passed, 2150 s
   PASS  drc          3 of 3 items passed, 2270 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS dsr: 31 passed; not applicable: frozen, levels, faults

The record check found the figures of ``runs/signoff.csv`` again, and the
rebuilt check the committed hand-off views. The project's own checks
gave the results of the whole run, with the rule report failing alone.

