Whole sign-off of run 22
========================

The whole sign-off ran on run 22 with ``make signoff SIGNOFF_ARGS=--record``
at commit ``412fd57``, in an empty build folder, in both modes at the
slow, typical and fast corners, with the kit's extra DRC rules, every
goal of the locked limits and the frozen check against release 1.4's
rebuilt database. ``make all`` first synthesized the RTL, rebuilt
release 1.4 in ``build/base/`` with its sums matched and ran the ECO
stage and the views (about 16 min), and gave the final DEF of the trial
build (Runs, run 22) byte for byte. The target started at 17:04 and
ended after 2 h 39 min, most of it in the DRC's extra rules.

It ended ``SIGNOFF PASS``, and every one of the project's own checks
passed, so ``make signoff`` exited 0. The command's verdict:

===========  =======  ========  ==========================================
Check        Result   Items     Figures and notes
===========  =======  ========  ==========================================
lock         pass     3 of 3    the locked testbench, cases and limits
rebuilt      pass     7 of 7    the committed hand-off views of run 22
design       pass     14 of 14
size         pass     2 of 2    92,766 cells counted against 200,000
bench        pass     16 of 16  2.0000 and 3.5063 cycles per pixel
coverage     pass     3 of 3    497 of 497 lines, 167 of 167 branches
placement    pass     3 of 3
structure    pass     6 of 6
grid         pass     7 of 7
antenna      pass     1 of 1
macros       pass     7 of 7
crossings    pass     6 of 6
equiv        pass     6 of 6    ``test_mode`` held at 0, ``scan_en`` free
mutants      pass     2 of 2    27 of 30 and 20 of 20 caught, both
                                testbenches
parasitics   pass     3 of 3
electrical   pass     19 of 19  worst SRAM data pin 0.440 ns of slew at
                                slow (limit 0.595 ns)
slack        pass     39 of 39  +0.294 ns setup, +0.093 ns hold
corners      pass     12 of 12
gatesim      pass     24 of 24  synthesized and final netlists
exceptions   pass     3 of 3
constrained  pass     19 of 19
clocks       pass     16 of 16  port skew 0.106 ns, insertion 2.057 ns
sdc          pass     21 of 21  ``scan_en`` at a quarter period in func
frozen       pass     4 of 4    placement, pins, pin order, outline
power        pass     4 of 4    97.91 mW
rtl          pass     7 of 7    10,277 of 10,320 next states proved
ir           pass     2 of 2    1.03 mV on VDD (0.09 %), 1.23 mV on VSS
                                (0.10 %)
routing      pass     6 of 6    0 opens of 117,799 signal nets
lvs          pass     10 of 10  SRAMs as black boxes
drc          pass     3 of 3    main and extra rules (862), 8,111 s
goals        pass     6 of 6    2.0000 and 3.5063 cycles per pixel, die
                                area 5,041,428 um2, power 97.914 mW,
                                cell area 1,650,572 um2
record       N/A      --        17 figures written to runs/signoff.csv
levels       N/A      --        no hardened block
faults       N/A      --        no fault is listed
===========  =======  ========  ==========================================

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 457 s
           note: all: 86.7% by the design's own bench alone, which is what binds at a release
   PASS  equiv        6 of 6 items passed, 466 s
           note: compared only with test_mode = 0
   PASS  frozen       4 of 4 items passed, 1013 s
   PASS  power        4 of 4 items passed, 1221 s
   PASS  drc          3 of 3 items passed, 8111 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
           note: density was not checked
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: ... cell_area_um2=1.6506e+06 ... power_mw=97.914 period_ns=7.8125 setup_slack_ns=0.29433 hold_slack_ns=0.093314 ...
   SIGNOFF PASS dsr: 31 passed; not applicable: levels, faults, record

The frozen check's figures, the ECO's impact: cells added 2, removed 0,
resized 0, moved 0, nets rerouted 4. Fillers are not counted.

The figures went to ``runs/signoff.csv``, which this run wrote
(``--record``) and commit ``fd2f784`` took; the release run is compared
with them (release notes of 1.5).

The project's own checks on the same build, the second testbench on the
RTL, the synthesized netlist and the final netlist among them:

.. code-block:: text

   rule report: PASS
   floorplan check: all passed
   route check: PASS
   lef check: PASS
   liberty check: PASS
   sdc check func: PASS, 255 figures equal
   sdc check shift: PASS, 255 figures equal
   scan shift: PASS, 8 chains
   reset X check: PASS
   tm2 check: PASS
   Verdict: EQUIVALENT (exit 0)
   line buffer check: PASS
   line buffer seen failing: PASS
   scan_en check: seed=1,workload PASS ... seed=5,capture PASS  (RTL, synthesized, final)
   scan_en seen failing: PASS, release 1.4 failed seed=1,workload seed=2 seed=3 seed=4

Release run
-----------

A fresh clone built run 22 with ``make all`` at ``412fd57`` in an empty
build folder (16 min), with the final DEF and the large hand-off views
of the whole run byte for byte, and then ran ``make signoff
SIGNOFF_ARGS=--release`` at ``fd2f784`` (19:40 to 20:22). It ended
``SIGNOFF PASS dsr: 32 passed; not applicable: levels, faults``, with
the record check at 19 of 19 against this run's figures, the mutant
check at 26 of 30 and 20 of 20 on the locked testbench alone, and the
DRC without the extra rules, as the command runs it above 10,000 cells.
Every one of the project's own checks passed, and the target exited 0.

Against run 21
--------------

=====================================  ==============  ==============
Sign-off figure                        Run 21          Run 22
=====================================  ==============  ==============
setup slack, both modes, all corners   +0.294325 ns    +0.294325 ns
hold slack, both modes, all corners    +0.093314 ns    +0.093314 ns
core_clk skew at port registers, slow  0.106 ns        0.106 ns
core_clk mean insertion, slow          2.057 ns        2.057 ns
clock pin slew, typical                63.6 ps         63.6 ps
IR drop, VDD / VSS                     1.03 / 1.23 mV  1.03 / 1.23 mV
power, bench workload                  97.91 mW        97.91 mW
standard-cell area                     1,650,554 um2   1,650,572 um2
placed cells                           117,054         117,056
signal nets                            117,797         117,799
wire length                            8.648 m         8.648 m
synthesized cells (files.synth)        99,604          99,490
exceptions counted                     12              11
DRC with the extra rules               8,162 s         8,111 s
=====================================  ==============  ==============

The ECO cost no setup or hold at any corner in either mode: the
qualifier's output is held by ``test_mode`` in both modes, so no timed
path passes it, and the four rerouted nets carry no timed path either.
The area grows by the two new cells, 9.07 um2 each, and the power
differs by less than 0.001 mW. The synthesized netlist that the
sign-off reads is the new RTL's, which synthesizes to 114 cells fewer
than release 1.4's. The layout keeps release 1.4's netlist with the two
cells added, and the equiv check proves that netlist equal to the new
synthesized one. The
functional constraints lost the case analysis on ``scan_en``, one of
the exceptions that the check counts.

Not run: the kit's density rules, as before (no fill).
