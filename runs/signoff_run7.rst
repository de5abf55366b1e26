Whole sign-off of run 7
=======================

The whole sign-off (``signoff run signoff/dsr.toml``) was started on the
final database and GDS of run 7, in both modes at the slow, typical and
fast corners. Every check but one had finished when this record was
written. The design-rule check (DRC), with the kit's extra rules, was
still running after 40 minutes and has not reported, so the command gave
no verdict for this record, and DRC on run 7 stays unjudged.

===========  =======  ==================================================
Check        Result   Items
===========  =======  ==================================================
lock         pass     2 of 2
design       pass     14 of 14
size         pass     2 of 2
bench        pass     16 of 16
coverage     pass     3 of 3
mutants      pass     2 of 2
gatesim      pass     24 of 24
equiv        pass     6 of 6
rtl          pass     7 of 7
structure    pass     6 of 6
crossings    pass     6 of 6
placement    pass     3 of 3
macros       pass     7 of 7
grid         pass     7 of 7
routing      pass     6 of 6
antenna      pass     1 of 1
power        pass     4 of 4
ir           pass     2 of 2
lvs          pass     10 of 10
parasitics   pass     3 of 3
corners      pass     12 of 12
slack        pass     39 of 39
clocks       pass     16 of 16
sdc          pass     21 of 21
constrained  pass     19 of 19
exceptions   pass     3 of 3
electrical   fail     16 of 19
drc          --       not finished
===========  =======  ==================================================

.. code-block:: text

   FAIL  electrical   16 of 19 items passed, 568 s
     fail capacitance/func/slow_1p08V_125C: 2 pins over; worst u_output.skid_data[10]$_DFF_P_/Q
          323 fF (at most 300), u_column_load.col_color[372]$_SDFF_PP0_/Q 308.9 fF (at most 300)
     fail capacitance/shift/slow_1p08V_125C: 2 pins over (the same two)
     fail port_buffers: 1 ports meet logic with no buffer or pad between: in_valid
   PASS  ir           2 of 2 items passed, 1440 s
     note: static, with ideal supplies: VDD over its 28 pin shapes on TopMetal1
   PASS  lvs          10 of 10 items passed, 2188 s
     note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)

The static IR drop read 0.09 % on each rail (worst 1.04 mV on VDD and
1.12 mV on VSS). That figure feeds the grid over all 28 TopMetal1 straps
at once, as the chip's TopMetal2 would at best, so it is a lower bound.
The drop with the chip's real feed points has not been computed.

The electrical misses and their causes are in the record of run 8 and in
``signoff/pending``. The project's own checks on run 7: the scan shift
simulation of the final netlist passed on all eight chains (4,117 shift
cycles on every chain after a flush, three times the longest chain of
1,367 flops and a margin of 16; the other chain lengths of run 7 were not
kept), the four-state reset check passed on the final netlist, the
TopMetal2 check found no shape and no TM2.bR violation, the floorplan and
routed-layout checks passed, the final netlist proved equal to the RTL,
and the rule report failed on 766.5 um of clock trunk wire off Metal4 and
Metal5 (record of run 7).
