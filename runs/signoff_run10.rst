Whole sign-off of run 10
========================

The whole sign-off was run on the final database and GDS of run 10 with
``make signoff SIGNOFF_ARGS=--record`` at commit ``38e6117``, in both modes
at the slow, typical and fast corners, with the kit's extra DRC rules.
It started at 00:38 and ended at 02:43, after two hours, most of them in
the DRC's extra rules. The command's verdict:

===========  =======  ========  ==========================================
Check        Result   Items     Figures and notes
===========  =======  ========  ==========================================
lock         pass     2 of 2
design       pass     14 of 14
size         pass     2 of 2    89,556 cells counted against 200,000
bench        pass     16 of 16
coverage     pass     3 of 3
mutants      pass     2 of 2    26 of 30 (all), 19 of 20 (control)
gatesim      pass     24 of 24  synthesized and final netlists
equiv        pass     6 of 6
rtl          pass     7 of 7    43 of 32,337 points by random cycles
structure    pass     6 of 6
crossings    pass     6 of 6
placement    pass     3 of 3
macros       pass     7 of 7
grid         pass     7 of 7
routing      pass     6 of 6
antenna      pass     1 of 1
power        pass     4 of 4
ir           pass     2 of 2    0.09 % on VDD and VSS
lvs          pass     10 of 10  SRAMs as black boxes
parasitics   pass     3 of 3
corners      pass     12 of 12
slack        pass     39 of 39
clocks       pass     16 of 16
sdc          pass     21 of 21
constrained  pass     19 of 19
exceptions   pass     3 of 3
electrical   pass     19 of 19
drc          pass     3 of 3    main and extra rules, 7,505 s
goals        pass     2 of 2    2.0000 and 3.5074 cycles per pixel
record       N/A      --        17 figures written, not compared
frozen       N/A      --        nothing is frozen
rebuilt      N/A      --        no committed view is listed
===========  =======  ========  ==========================================

.. code-block:: text

   PASS  drc          3 of 3 items passed, 7505 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
           note: density was not checked
   figures: ... power_mw=126.33 period_ns=7.8125 setup_slack_ns=0.29029 hold_slack_ns=0.063911 ...
   SIGNOFF PASS dsr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The figures went to ``runs/signoff.csv``, which this run wrote (``--record``)
and later runs are compared with. Sign-off's own extraction reads setup
+0.290 ns and hold +0.064 ns over both modes and all corners, and 126.3 mW
on the bench's workload. The block carries no metal fill, so the kit's
density rules were not run; fill is left to the chip.

The clocks check gives the skew and insertion delay at the port
registers (178 on ``core_clk``, 128 on ``ring_clk``), which the project
leaves to it rather than measuring again:

.. code-block:: text

   port_skew/func/slow_1p08V_125C/core_clk: 0.15001 ns (at most 0.5), u_front_end.y_count[13]$_DFFE_PN0P_/CLK at 1.795, mean 1.945
   port_skew/func/slow_1p08V_125C/ring_clk: 0.01287 ns (at most 1.2), u_regs.height[10]$_SDFF_PP0_/CLK at 0.9227, mean 0.9356
   port_skew/func/fast_1p32V_m40C/core_clk: 0.046453 ns (at most 0.5), u_front_end.valid0$_DFF_PN0_/CLK at 0.8073, mean 0.8538
   slew/func/typ_1p20V_25C: 70.842 ps (at most 150), u_tile.g_position[1].g_row[1].color_q[8]$_DFF_P_/CLK; 0 of 9794 pins over

The static IR drop read 1.02 mV on VDD and 1.12 mV on VSS (0.09 %), with
each rail fed over its 28 TopMetal1 pin shapes, as the chip's TopMetal2
reaches them. The drop in the chip's own grid adds to it.

The mutant survivors of this run (18, 19, 20, 31 and 100) are treated in
the record of mutant survivors. The bench was extended after this run
started. The function checks, the gate-level simulation and the goals
were run again on the new bench with ``--only``, and then the whole
release run below:

.. code-block:: text

   PASS  design       14 of 14 items passed, 2 s
   PASS  coverage     3 of 3 items passed, 96 s
   PASS  bench        16 of 16 items passed, 96 s
   PASS  mutants      2 of 2 items passed, 438 s
   PASS  bench        16 of 16 items passed, 55 s
   PASS  gatesim      24 of 24 items passed, 217 s
   PASS  goals        2 of 2 items passed, 0 s

A release run on the same build and the new bench followed
(``signoff run signoff/dsr.toml --release``, 02:44 to 03:36). It applies
the release bars, under which nothing may be open, and for a block of
over 10,000 cells it leaves out the kit's extra DRC rules, which the run
above had passed. Its record check compared every figure with
``runs/signoff.csv``:

.. code-block:: text

   PASS  lvs          10 of 10 items passed, 2253 s
   PASS  drc          3 of 3 items passed, 2363 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  mutants      2 of 2 items passed, 2553 s
   PASS  ir           2 of 2 items passed, 2697 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS dsr: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its mutant survivors were 19, 20 and 31 alone, the equivalent ones.

The project's own checks on run 10, from the same ``make signoff``, which
exits with an error because the rule report fails:

=========================  ======  ===========================================
Check                      Result  Figures
=========================  ======  ===========================================
scan shift, final netlist  pass    chains 0 to 6 (core_clk) of 1,366 or
                                   1,367 flops, chain 7 (ring_clk) of 228;
                                   4,117 shift cycles on every chain after
                                   a flush (three times 1,367 and 16)
four-state reset           pass    RTL and final netlist, 432 words out
rule report                fail    628.11 um of trunk wire below Metal4,
                                   29.38 um above Metal5 (listed)
TopMetal2 (TM2.bR)         pass    no TopMetal2 shape
floorplan                  pass    tile region 61.1 %, 8 chains balanced
routed layout              pass    0 router violations, 0 unrouted nets
equivalence, final         pass    EQUIVALENT (exit 0)
=========================  ======  ===========================================
