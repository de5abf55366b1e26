Whole sign-off of run 24
========================

The whole sign-off ran on run 24 with ``make signoff SIGNOFF_ARGS=--record``
at commit ``638c6b7``, in the empty build folder of a fresh clone, in
both modes at the slow, typical and fast corners, with the kit's extra
DRC rules, every goal of the locked limits and the frozen check against
release 1.4's rebuilt database. ``make all`` had built run 24 there at
``debbff4`` (17 min; the commit after it adds only the views it gave and
the layout picture), and the target rebuilt the hand-off SDC and checked
the base's sums before the command ran. The target started at 07:54 and
ended after 2 h 13 min, 7,302 s of it up to the end of the DRC.

It ended ``SIGNOFF PASS``, and every one of the project's own checks
passed, so ``make signoff`` exited 0. The command's verdict:

===========  =======  ========  ==========================================
Check        Result   Items     Figures and notes
===========  =======  ========  ==========================================
lock         pass     3 of 3    the locked testbench, cases and limits
rebuilt      pass     10 of 10  the committed hand-off views of run 24,
                                the shift views among them
design       pass     14 of 14
size         pass     2 of 2    93,217 cells counted against 200,000;
                                99,996 synthesized, 10,355 registers
bench        pass     16 of 16  2.0000 and 3.5063 cycles per pixel
coverage     pass     3 of 3    504 of 504 lines, 170 of 170 branches
placement    pass     3 of 3
structure    pass     6 of 6
grid         pass     7 of 7
antenna      pass     1 of 1
macros       pass     7 of 7
crossings    pass     8 of 8    777 crossings, none unlisted in either
                                mode
equiv        pass     6 of 6    ``test_mode`` held at 0
mutants      pass     2 of 2    27 of 30 and 20 of 20 caught, both
                                testbenches; survivors 10, 20 and 21
parasitics   pass     3 of 3
electrical   pass     19 of 19  worst SRAM data pin 0.290 ns of slew at
                                fast (limit 0.38 ns); worst capacitance
                                279.1 fF (limit 300 fF)
slack        pass     39 of 39  +0.300 ns setup, +0.084 ns hold
corners      pass     12 of 12
gatesim      pass     24 of 24  synthesized and final netlists
frozen       pass     3 of 3    pins, pin order and outline of release 1.4
power        pass     4 of 4    96.23 mW at the typical corner
exceptions   pass     3 of 3
constrained  pass     19 of 19
clocks       pass     16 of 16  port skew 0.080 ns in func and 0.146 ns in
                                shift at slow, insertion 1.924 ns, clock
                                pin slew 73 ps at typical
sdc          pass     21 of 21
rtl          pass     7 of 7    10,312 of 10,355 next states proved, the
                                rest with no difference in 64 random runs
ir           pass     2 of 2    0.91 mV on VDD (0.08 %), 0.96 mV on VSS
                                (0.08 %)
routing      pass     6 of 6    0 opens of 121,092 signal nets
lvs          pass     10 of 10  322,729 instances, SRAMs as black boxes
drc          pass     3 of 3    main and extra rules (862), 0 markers
goals        pass     6 of 6    2.0000 and 3.5063 cycles per pixel, die
                                area 5,041,428 um2, power 96.234 mW,
                                cell area 1,679,586 um2
record       N/A      --        17 figures written to runs/signoff.csv
levels       N/A      --        no hardened block
faults       N/A      --        no fault is listed
===========  =======  ========  ==========================================

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 512 s
           note: all: 86.7% by the design's own bench alone, which is what binds at a release
   PASS  frozen       3 of 3 items passed, 1051 s
   PASS  lvs          10 of 10 items passed, 2113 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
   PASS  drc          3 of 3 items passed, 7302 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
           note: density was not checked
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: ... cell_area_um2=1.6796e+06 ... power_mw=96.234 period_ns=7.8125 setup_slack_ns=0.30005 hold_slack_ns=0.083686 ...
   SIGNOFF PASS dsr: 31 passed; not applicable: levels, faults, record

The frozen check's figures against release 1.4's layout count a new
layout: 26,949 cells added, 23,654 removed, 27,527 resized, 92,782
moved and 136,034 nets routed again. The check holds only pins, pin
order and outline here, and none of them changed.

The figures went to ``runs/signoff.csv``, which this run wrote
(``--record``) and commit ``ee9f302`` took.

The project's own checks on the same build, the second testbench on the
RTL, the synthesized netlist and the final netlist among them:

.. code-block:: text

   floorplan check: all passed
   route check: PASS
   lef check: PASS
   liberty check: PASS                (six views, largest difference 2.26 ps)
   sdc check func: PASS, 255 figures equal
   sdc check shift: PASS, 255 figures equal
   scan shift: PASS, 8 chains
   reset X check: PASS                (RTL and final netlist)
   rule report: PASS
   tm2 check: PASS
   Verdict: EQUIVALENT (exit 0)       (final netlist, and the clock gate proof)
   line buffer check: PASS
   line buffer seen failing: PASS
   scan_en check: seed=1,workload PASS ... seed=6,commit_in_reset PASS  (RTL, synthesized, final)
   scan_en seen failing: PASS, release 1.4 failed seed=1,workload seed=2 seed=3 seed=4 seed=6,commit_in_reset
   commit_in_reset seen failing: PASS, release 1.5 failed every run
   ring response check: PASS          (synthesized and final: 1 of 81 registers)
   ring response seen failing: PASS, release 1.5 fails the check

Release run
-----------

A second fresh clone built run 24 with ``make all`` at ``638c6b7`` in an
empty build folder, with the final DEF and the large hand-off views of
the whole run byte for byte, and then ran ``make signoff
SIGNOFF_ARGS=--release`` at ``ee9f302`` (10:21 to 11:12). It ended
``SIGNOFF PASS dsr: 32 passed; not applicable: levels, faults``, with
the record check at 19 of 19 against this run's figures, the rebuilt
check at 10 of 10, the mutant check at 26 of 30 and 20 of 20 on the
locked testbench alone (survivors 10, 14, 20 and 21), and the DRC
without the extra rules, as the command runs it above 10,000 cells.
Every one of the project's own checks passed, and the target exited 0.

Against run 23
--------------

The figures of run 23's checks (Runs, run 23) and run 24's agree in
setup (+0.300 ns), hold (+0.084 ns), shift setup (+16.79 ns, from
``scan_en`` to a clock gate), the electrical limits, IR drop (0.08 %),
clock insertion and port skew in the functional mode, and clock pin
slew. They differ in cell area, 1,679,586 um2 (run 23: 1,679,601), power,
96.234 mW (96.235), and port skew in the shift mode, 0.146 ns (0.148).
The rule report passes, and DRC, which had not run on run 23, passed
with the extra rules.
