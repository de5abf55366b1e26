Hand-off views of run 10
========================

The hand-off views were built with ``make handoff`` from the final database
of run 10 (``6_final.odb`` and the files that the final stage wrote with
it), copied into a build folder of their own, and checked with ``make
check-handoff``. The layout itself was not run again for them. Because the
copied files carry no stamps of the flow, both commands were given the
final files as old (``make -o build/dsr/6_final.odb -o build/dsr/6_final.def
...`` for every file of the final stage and the GDS), so that make took
them as they were.

Views
-----

The Liberty views at the slow and fast corners are byte for byte those
that run 10's own view stage wrote, apart from the writer's name line. The
typical view is new. Its parasitics come from a second extraction of the
final database, which gave the final stage's nominal parasitics on every
net but three. On those, two pairs of entries came in the other order and
seven values differed in the fourth to eighth significant digit.

The abstract of the layout tool closed Metal5 over the whole block,
including the 69 reserved groups that the block keeps free for the chip's
sensor-timing nets. The hand-off LEF opens them outside the keep-out:

=============================  ================  ================
Metal5 of the abstract         Tool's abstract   Hand-off LEF
=============================  ================  ================
reserved groups obstructed     1,261,800.8 um2   0
keep-out obstructed            62,500 um2        62,500 um2
=============================  ================  ================

The keep-out was already closed on Metal1 to Metal5, the abstract had no
TopMetal2 shape, and its pins were already on the floorplan's edges and
layers, with the supplies on TopMetal1 alone.

The SDC of each mode took its reference pins from the clock arrival
procedure on the extracted layout with all three corners loaded,
``u_column_load.col_color[368]$_SDFF_PP0_/CLK`` for ``core_clk`` and
``u_cfg_cdc.status[2]$_SDFF_PP0_/CLK`` for ``ring_clk``, in both modes.

Checks
------

.. code-block:: text

   lef check: build/dsr/handoff/dsr.lef against build/dsr/6_final.def
     pins east    Metal3       66
     pins north   Metal4      120
     pins supply  TopMetal1     2
     pins west    Metal3       66
     keep-out Metal5     obstructed over 62500.0 um2
     room     Metal5     69 areas, 1246208.3 um2, open
     metal    Metal2       524772 wires   853164 vias 100049 special shapes, covered
     cells    Metal1       316119 instances, covered
   lef check: PASS

   liberty check: build/dsr/handoff/dsr_slow.lib (1.08 V, 125.0 C) against build/dsr/handoff/dsr.v
     ports: 252 in the Liberty, 252 in the netlist
     clocks: core_clk, ring_clk
     setup_rising       largest difference   +4.39 ps at ring_in_data[44] (2.2837 ns in the Liberty, 2.2793 ns in the timer)
     clock to output: the constraints' derates add 61.5 to 153.8 ps in the timer, which the Liberty leaves to the chip
   liberty check: PASS

   sdc check func: PASS, 255 figures equal
   sdc check shift: PASS, 255 figures equal

The Liberty check compares 492 arcs on 246 ports at each corner. The
largest differences from the timer were:

======  ================  =================  ==================  ================
Corner  Setup             Hold               Clock to output     Early output
======  ================  =================  ==================  ================
slow    +4.39 ps          -0.01 ps           +1.47 ps            -2.31 ps
typ     +4.44 ps          -0.01 ps           +0.93 ps            -0.89 ps
fast    +3.54 ps          -0.01 ps           +0.59 ps            -0.83 ps
======  ================  =================  ==================  ================

The clock-to-output arcs of the views carry no on-chip variation derate,
while the setup and hold arcs carry it. The check therefore compares the
delays with the timer's underated figures and the checks with the
derated ones, and prints what the derates add (25 to 154 ps over the three
corners). The six ports without a port delay (both clocks, both resets,
``scan_en`` and ``test_mode``) are not compared.

``signoff run signoff/dsr.toml --only rebuilt`` passed 7 of 7 items with
the committed views in ``handoff/``.

Each check was seen to fail on a bad input:

.. code-block:: text

   $ python3 scripts/check_lef.py build/dsr/6_final.lef build/dsr/6_final.def --tech-lef ... --cell-lef ...
   ERROR: room on Metal5 outside the keep-out: 1246208.292 um2 obstructed in the LEF
   lef check: FAIL (1 errors)

   $ python3 scripts/check_liberty.py build/dsr/handoff/dsr_slow.lib ... --port-timing build/dsr/handoff_checks/port_timing_typ.txt
   ERROR: port in_data[0] setup_rising: -0.7129 ns in the Liberty, -0.4400 ns in the timer (-272.9 ps)
   liberty check: FAIL (488 errors)

   $ python3 scripts/check_liberty.py dsr_fast.lib ...      (clock attribute taken off ring_clk)
   ERROR: clock pins ['core_clk'] in the Liberty, clock ports ['core_clk', 'ring_clk'] in the constraints
   ERROR: arcs relate to ['ring_clk'], which are no clock pins
   liberty check: FAIL (2 errors)

   $ diff sdc_timing_project_func.txt sdc_timing_bad.txt    (west stream budget 3.8 ns instead of 3.9)
   < typ setup 1.6175 hold 0.1365 setup_tns 0.0000
   > typ setup 1.7175 hold 0.1365 setup_tns 0.0000

The SDC writer also stops on a constraint command that it does not know
(``nothing written for: set_sense -positive [get_pins x]``), so that no
line of the constraints is dropped unseen.

A flow rebuilt by accident
--------------------------

The first ``make handoff`` called ``make rule-report`` without the old
files, and that inner make redid the whole flow from synthesis in the
hand-off build folder. The inner make is now told to take the final DEF
as it is. That layout was discarded, but its final stage read the func
mode's slow setup at +0.055 ns against run 10's +0.182 ns (hold +0.078
against +0.070), so the flow at this commit does not give run 10's layout
again.

Not checked
-----------

The GDS, netlists and SPEF are copies of the final stage's files and were
checked only by their sums. The LEF check reads wires by their centre
lines and vias by their centres, so a wire's edge that leaves an
obstruction by less than half its width is not caught.

The hand-off SDC was also read by OpenSTA alone, with the kit's typical
Liberty, ``dsr.v`` and ``dsr_typ.spef`` and nothing of the repository. It
read both files without a warning and gave the same worst slack as the
project's timer at the typical corner:

======  ==================  ==================
Mode    OpenSTA             project's timer
======  ==================  ==================
func    +1.6172 / +0.1365   +1.6175 / +0.1365
shift   +19.7109 / +0.1365  +19.7108 / +0.1365
======  ==================  ==================

The figures are setup and hold slack in ns. The SDC was read by no other
tool.
