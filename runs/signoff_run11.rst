Whole sign-off of run 11
========================

The whole sign-off ran on run 11 with ``make signoff SIGNOFF_ARGS=--record``
at commit ``0047ecb``, in an empty build folder, in both modes at the
slow, typical and fast corners, with the kit's extra DRC rules and the
die-area goal of the locked limits. It started at 06:02 and ended at
08:35, most of it in the DRC's extra rules. The command's verdict:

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
mutants      pass     2 of 2    survivors 19, 20 and 31, the equivalent
                                ones
parasitics   pass     3 of 3
electrical   pass     19 of 19
slack        pass     39 of 39
corners      pass     12 of 12
gatesim      pass     24 of 24  synthesized and final netlists
exceptions   pass     3 of 3
constrained  pass     19 of 19
clocks       pass     16 of 16
sdc          pass     21 of 21
power        pass     4 of 4    128.2 mW
rtl          pass     7 of 7    43 of 32,337 points by random cycles
ir           pass     2 of 2    1.06 mV on VDD, 1.15 mV on VSS (0.09,
                                0.10 %)
routing      pass     6 of 6
lvs          pass     10 of 10  SRAMs as black boxes
drc          pass     3 of 3    main and extra rules (862), 9,009 s
goals        pass     4 of 4    2.0000 and 3.5074 cycles per pixel, die
                                area 5,041,428 um2
record       N/A      --        17 figures written, not compared
frozen       N/A      --        nothing is frozen
===========  =======  ========  ==========================================

.. code-block:: text

   PASS  lvs          10 of 10 items passed, 2341 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
   PASS  drc          3 of 3 items passed, 9009 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
           note: density was not checked
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: ... die_area_um2=5.0414e+06 ... power_mw=128.21 period_ns=7.8125 setup_slack_ns=0.28897 hold_slack_ns=0.018523 ...
   SIGNOFF PASS dsr: 30 passed; not applicable: frozen, levels, faults, record

The figures went to ``runs/signoff.csv``, which this run wrote
(``--record``) and later runs are compared with.

Timing against run 10
---------------------

=====================================  ==============  ==============
Sign-off figure                        Run 10          Run 11
=====================================  ==============  ==============
setup slack, both modes, all corners   +0.290 ns       +0.289 ns
hold slack, both modes, all corners    +0.064 ns       +0.019 ns
core_clk skew at port registers, slow  0.150 ns        0.176 ns
core_clk mean insertion, slow          1.945 ns        1.855 ns
clock pin slew, typical                71 ps           62.7 ps
IR drop, VDD / VSS                     1.02 / 1.12 mV  1.06 / 1.15 mV
power, bench workload                  126.3 mW        128.2 mW
=====================================  ==============  ==============

Setup stayed within 1 ps of run 10, but hold fell by 45 ps. The worst hold path is
a scan path at the fast corner, from a read register of SRAM 2
(``u_line_buffer.g_buffer[2].u_sram.read_data[13]``) into the scan input
of a column-load register (``u_column_load.col_color[162]``, pin SCD). The
flow's own timing gives that path +0.125 ns; the sign-off gives +0.019
ns, because its clock reaches the capturing register 0.189 ns after the
launching one, against 0.082 ns in the flow. The difference lies in the
clock buffers that drive long trunk nets: at the fast corner
``clkbuf_2_0_0_u_column_load__0001_`` takes 0.197 ns in the sign-off and
0.118 ns in the flow. Sign-off's extraction of that net sums 1,559 ohm in
40 resistors against 432 ohm in 13 in the flow's, chiefly because the
kit's technology LEF gives every via cut 20 ohm and the sign-off takes via
resistance from it, while the flow's extraction rules give vias far less.
Run 11's trunks, held to the tracks, turn between Metal4 and Metal5 more
often than run 10's, and every turn is a Via4: 5,757 Via4 cuts on 599
trunk nets against 4,823 on 595 (the via stacks at the pins are the same,
about 2,600 each of Via1 to Via3). Run 10's worst hold path
was a scan path into the column load too (+0.064 ns).

Hold still passes at every corner, but the margin of run 10 was not kept.
Closing it needs the flow to see the sign-off's via resistance, so that
hold repair at the fast corner works on the same skew; that needs a new
layout and a new sign-off, which did not fit this release.

The project's own checks
------------------------

The same ``make signoff`` then ran the project's own checks on run 11,
and the whole target took 2 h 41 min. Every check passed but the rule
report and the Liberty check of the hand-off views, so the target exits
with an error:

==========================  ======  ===========================================
Check                       Result  Figures
==========================  ======  ===========================================
floorplan                   pass    tile region 59.8 %, 8 chains balanced
routed layout               pass    0 router violations, 0 unrouted nets
hand-off LEF                pass    pins, keep-out, open Metal5 groups and
                                    every shape against the final DEF
hand-off Liberty            fail    252 ports, both clocks; typical and fast
                                    within 5.0 ps of the timer; slow within
                                    2.2 ps but for the setup arc of
                                    ``ring_in_data[35]``, 6.0 ps over
hand-off SDC                pass    255 figures equal in each mode
scan shift, final netlist   pass    chains 0 to 6 (core_clk) of 1,366 or
                                    1,367 flops, chain 7 (ring_clk) of 228;
                                    4,117 shift cycles on every chain
four-state reset            pass    RTL and final netlist, 432 words out
rule report                 fail    59.05 um of trunk wire below Metal4
                                    (listed), nothing above Metal5
TopMetal2 (TM2.bR)          pass    no TopMetal2 shape
equivalence, final netlist  pass    EQUIVALENT (exit 0)
==========================  ======  ===========================================

.. code-block:: text

   liberty check: build/dsr/handoff/dsr_slow.lib (1.08 V, 125.0 C) against build/dsr/handoff/dsr.v
   ERROR: port ring_in_data[35] setup_rising: 2.0619 ns in the Liberty, 2.0559 ns in the timer (+6.0 ps)
     setup_rising       largest difference   +6.00 ps at ring_in_data[35] (2.0619 ns in the Liberty, 2.0559 ns in the timer)
   liberty check: FAIL (1 errors)
     trunk wire below Metal4 (um)              59.05     FAIL
   rule report: FAIL

The Liberty check's 5 ps tolerance was set on run 10, whose views lay
within 4.4 ps. It was left as it is; the view errs on the safe side at
that arc.

Release run
-----------

The release run rebuilt run 11 in a fresh clone of commit ``27f5875`` in
an empty build folder (``make all``, 9 min 31 s, with synthesis on one
thread) and ran ``make signoff SIGNOFF_ARGS=--release`` there, from 08:35
to 09:26 for the sign-off command. Its rebuilt check found the committed
hand-off views, and its record check every figure of the whole run above,
so the layout is the same:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      7 of 7 items passed, 4 s
   PASS  lvs          10 of 10 items passed, 2706 s
   PASS  drc          3 of 3 items passed, 2836 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS dsr: 31 passed; not applicable: frozen, levels, faults

The same ``make signoff`` then ran the project's own checks in the clone
with the results of the table above: floorplan, routed layout, hand-off
LEF and SDC, scan shift, four-state reset, TopMetal2 and equivalence
passed, and the rule report and the slow Liberty view failed as before.
The target took 53 min 30 s and exited with an error for those two.
