Whole sign-off of run 20
========================

The whole sign-off ran on run 20 with ``make signoff SIGNOFF_ARGS=--record``
at commit ``94b894d`` (the flow of ``f73c59c`` and run 20's hand-off
views), in an empty build folder, in both modes at the slow, typical and
fast corners, with the kit's extra DRC rules and every goal of the locked
limits, the cell-area and power goals among them. ``make all`` rebuilt
run 20 first (about 25 min) and gave the final DEF of the trial build byte
for byte. The target started at 07:05 and ended after 2 h 42 min, most of
it in the DRC's extra rules.

It ended ``SIGNOFF FAIL``: the electrical check found the slew at six
SRAM input pins over the macro's limit. Run 20 is therefore not signed
off, and release 1.4 was not made. The record it wrote to
``runs/signoff.csv`` was not taken, so that file still holds run 17's
figures. The command's verdict:

===========  =======  ========  ==========================================
Check        Result   Items     Figures and notes
===========  =======  ========  ==========================================
lock         pass     3 of 3    the locked testbench, cases and limits
rebuilt      pass     7 of 7    the committed hand-off views of run 20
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
electrical   fail     13 of 19  slew over the limit at 2 SRAM pins at
                                slow and 4 at typical and fast, in both
                                modes
slack        pass     39 of 39  +0.293 ns setup, +0.093 ns hold
corners      pass     12 of 12
gatesim      pass     24 of 24  synthesized and final netlists
exceptions   pass     3 of 3
constrained  pass     19 of 19
clocks       pass     16 of 16  port skew 0.107 ns, insertion 2.058 ns
sdc          pass     21 of 21
power        pass     4 of 4    97.91 mW
rtl          pass     7 of 7    10,277 of 10,320 next states proved
ir           pass     2 of 2    1.03 mV on VDD (0.09 %), 1.23 mV on VSS
                                (0.10 %)
routing      pass     6 of 6    0 opens of 117,800 signal nets
lvs          pass     10 of 10  SRAMs as black boxes
drc          pass     3 of 3    main and extra rules (862), 7,852 s
goals        pass     6 of 6    2.0000 and 3.5063 cycles per pixel, die
                                area 5,041,428 um2, power 97.906 mW,
                                cell area 1,650,456 um2
record       N/A      --        17 figures written, not taken
frozen       N/A      --        nothing is frozen
===========  =======  ========  ==========================================

.. code-block:: text

   FAIL  electrical   13 of 19 items passed, 665 s
           fail slew/func/slow_1p08V_125C: 2 pins over; worst u_line_buffer.g_buffer[5].u_sram.u_macro/A_DIN[27] 0.7236 ns (at most 0.5952), u_line_buffer.g_buffer[6].u_sram.u_macro/A_DIN[27] 0.7234 ns (at most 0.5952)
           fail slew/func/typ_1p20V_25C: 4 pins over; worst u_line_buffer.g_buffer[5].u_sram.u_macro/A_DIN[27] 0.6148 ns (at most 0.476), ...
           fail slew/func/fast_1p32V_m40C: 4 pins over; worst u_line_buffer.g_buffer[5].u_sram.u_macro/A_DIN[27] 0.5266 ns (at most 0.38), ...
   PASS  slack        39 of 39 items passed, 673 s
   PASS  power        4 of 4 items passed, 1486 s
   PASS  drc          3 of 3 items passed, 7852 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
           note: density was not checked
   PASS  goals        6 of 6 items passed, 0 s
   figures: ... cell_area_um2=1.6505e+06 ... power_mw=97.906 period_ns=7.8125 setup_slack_ns=0.29302 hold_slack_ns=0.093325 ...
   SIGNOFF FAIL dsr (not signed off): 29 passed; failed: electrical; not applicable: frozen, levels, faults, record

(The typical and fast lines are cut here; the shift mode repeats the
functional one.)

The project's own checks
------------------------

The same ``make signoff`` ran the project's own checks, and every one
passed; the target exited 2 for the sign-off's verdict alone:

==========================  ======  ===========================================
Check                       Result  Figures
==========================  ======  ===========================================
floorplan                   pass
routed layout               pass    0 router violations
hand-off LEF                pass
hand-off Liberty            pass    every arc within 2.60 ps of the timer at
                                    every corner
hand-off SDC                pass    255 figures equal in each mode
scan shift, final netlist   pass    8 chains
four-state reset            pass    RTL and final netlist
rule report                 pass    no trunk wire below Metal4 or above
                                    Metal5, padding and reserved tracks clear
TopMetal2 (TM2.bR)          pass    no TopMetal2 shape
equivalence, final netlist  pass    EQUIVALENT (exit 0)
clock gate wrapper          pass    EQUIVALENT in both directions
line buffer testbench       pass    seeds 1 to 3
line buffer bad copies      pass    all 13 copies fail as named
==========================  ======  ===========================================

The slew misses
---------------

The failing pins are bits 27 of the east ring's write data at macros 5
and 6, and at the typical and fast corners bits 6 and 12 there too. Each
ring's write data is one net from a buffer to five macros' ``A_DIN``
pins along the stack. The flow saw them: its final report lists the same
pins over the macro's limit (0.544 ns against 0.380 ns at fast), and they
were there at the start of the ECO stage (1.003 ns at slow), whose repair
of the limits brought them down but not under. Run 17 had no such miss:
its repairs put 344 hold cells before the SRAM data pins, which acted as
repeaters on these nets, and run 20 has 153 there, since hold repair now
pads only the ends that miss its margin. The candidate checks of runs 19
and 20 ran the sign-off's slack check alone; the electrical check, which
would have found this in minutes, was not in them.

What was tried after the whole sign-off:

* A step in the ECO stage that puts one buffer between the failing pins
  of each such net and keeps it, on run 20's routed database: the ECO
  stage then left no SRAM pin over its limit (three nets, five pins), but
  its route took setup from the repair's +0.155 ns to +0.109 ns, and the
  recovery stage stopped under its floor (+0.096 ns after its route), as
  it should. That build was not taken.
* Run 21: the same step also in the routing stage's repair on extracted
  wires, ahead of that repair, so that the repairs after it keep their
  margins (commit ``2a60219``). Built in a trial folder from run 20's
  clock-tree database: the routing stage buffered 7 nets (14 SRAM pins),
  none was left over its limit, flow setup +0.118 ns and hold +0.080 ns,
  no router or antenna violation, 1,650,554 um2 of standard cells. The
  sign-off's electrical and slack checks (``signoff run signoff/dsr.toml
  --only slack,electrical`` with a folder of its own) both passed:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 327 s
   PASS  slack        39 of 39 items passed, 328 s
   figures: period_ns=7.8125 setup_slack_ns=0.29433 hold_slack_ns=0.093314

Run 21's setup keeps 5 ps above the floor of +0.289 ns. Its whole
sign-off, in an empty build folder, and a release run are what release
1.4 still needs; neither was run.
