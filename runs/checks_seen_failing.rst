Own layout checks seen failing
==============================

The rule report and the TopMetal2 check were run on the final layout of
run 10 and on six copies of it, each with one defect.
``scripts/bad_layouts.py`` makes the copies from ``6_final.def`` and
``6_final.gds``: the DEF copies differ from the layout in one added line
or, for the padding copy, in the positions of two cells, and the GDS
copies in two added boxes. ``make seen-failing`` makes the copies, runs
both checks through their own targets (``rule-report`` and ``check-tm2``)
and judges every figure against the unchanged layout's. It took 1 minute
53 seconds.

.. code-block:: text

   make FINAL_DEF=build/run10/6_final.def FINAL_GDS=build/run10/6_final.gds \
     SEEN_OPEN="trunk-below trunk-above" seen-failing

Copies
------

===================  ====================================================
Copy                 Defect
===================  ====================================================
trunk_metal3.def     a Metal3 wire of 5.00 um on ``core_clk``, the trunk
                     net from the port to the root buffer, from its via
                     stack at (1219.335, 1827.420) um
trunk_topmetal1.def  a TopMetal1 wire of 5.00 um on ``core_clk`` at x
                     1234.335 um, about 4 um clear of the nearest
                     supply strap
padding.def          the scan flop
                     ``u_tile.g_position[8].g_infrared.infrared_q[4]``
                     moved 0.48 um west against ``hold91390``
                     (sg13g2_buf_1), and the one-site filler between
                     them moved to the flop's east side
reserved_track.def   a Metal5 wire of 5.00 um on ``_0003_`` at y
                     249.060 um, inside the group from 245.49 to
                     252.21 um
tm2_close.gds        two TopMetal2 lines of 6 x 100 um, 3 um apart, at
                     the centre of the block
tm2_spaced.gds       the same two lines 6 um apart (control)
===================  ====================================================

Results
-------

===================  ================================  ==========  ======  ============
Input                Rule                              Unchanged   Copy    Verdict
===================  ================================  ==========  ======  ============
trunk_metal3.def     trunk wire below Metal4 (um)      628.11      633.11  seen failing
trunk_topmetal1.def  trunk wire above Metal5 (um)      29.38       34.38   seen failing
padding.def          padding violations                0           1       seen failing
reserved_track.def   shapes on reserved tracks         0           1       seen failing
tm2_close.gds        TM2.bR violations                 0           1       seen failing
tm2_spaced.gds       TM2.bR violations                 0           0       control
===================  ================================  ==========  ======  ============

Every copy's report ended in ``FAIL`` with a non-zero exit, and every
other row of its report kept the unchanged layout's figure. Lines from
the reports:

.. code-block:: text

   trunk_metal3:     Metal3           503.31      2831        (unchanged 498.31, 2830)
                     trunk wire off Metal4 and Metal5: 662.49 um on 595 nets (633.11 um below, 29.38 um above)
   trunk_topmetal1:  TopMetal1         34.38         2        (unchanged 29.38, 1)
   padding:          padding violations: 1 {u_tile.g_position\[8\].g_infrared.infrared_q\[4\]$_DFF_P_}
   reserved_track:   shapes in groups: 1 (wires 1, vias 0, patches 0, special 0, pins 0) on 1 nets _0003_
   tm2_close:        TM2.bR violations (space < 5.0 um, run > 50 um)             1
                       3.000 um apart at (1324.96, 915.15) to (1424.96, 918.15)
                     tm2 check: FAIL

The unchanged layout passes the padding, reserved-track, unrouted-trunk
and TopMetal2 rows, and fails the two trunk rows (628.11 and 29.38 um),
which stand open. Those two rows are therefore seen failing by their
figure rising by exactly the added 5.00 um, not by a pass turning into a
fail. Without ``SEEN_OPEN`` the target fails on run 10 for that reason:

.. code-block:: text

   ERROR: the unchanged layout fails 'trunk wire below Metal4 (um)'
   ERROR: the unchanged layout fails 'trunk wire above Metal5 (um)'
   seen failing: FAIL

The judging step was also seen failing on altered reports. With the
unchanged report in place of the padding copy's it printed ``padding
violations ... 0 0 NOT SEEN``, with the reserved-track row deleted it
found the report could not be judged, and with an exit status of 0 beside
a ``FAIL`` verdict it refused the report. Each time it ended in ``seen
failing: FAIL`` with exit status 1.

Run 11
------

The same target ran on run 11's final layout in a fresh clone, with
``make seen-failing SEEN_OPEN="trunk-below"`` (2 min 34 s). Run 11 has no
trunk wire above Metal5, so that row now passes on the unchanged layout
and fails on its copy:

.. code-block:: text

   layout                 rule                                              unchanged       copy  verdict
   unchanged              trunk wire below Metal4 (um)                          59.05             fails, open
   unchanged              trunk wire above Metal5 (um)                              0             pass
   trunk_metal3.def       trunk wire below Metal4 (um)                          59.05      64.05  seen failing
   trunk_topmetal1.def    trunk wire above Metal5 (um)                              0          5  seen failing
   padding.def            padding violations                                        0          1  seen failing
   reserved_track.def     shapes on reserved tracks                                 0          1  seen failing
   tm2_close.gds          TM2.bR violations (space < 5.0 um, run > 50 um)           0          1  seen failing
   tm2_spaced.gds         TM2.bR violations (space < 5.0 um, run > 50 um)           0          0  control
   seen failing: PASS

Run 14
------

The target ran on run 14's final layout (3 min 48 s) with
``SEEN_OPEN="trunk-below"``:

.. code-block:: text

   unchanged              trunk wire below Metal4 (um)                           51.6             fails, open
   unchanged              trunk wire above Metal5 (um)                              0             pass
   trunk_metal3.def       trunk wire below Metal4 (um)                           51.6       56.6  seen failing
   trunk_topmetal1.def    trunk wire above Metal5 (um)                              0          5  seen failing
   padding.def            padding violations                                        0          1  seen failing
   reserved_track.def     shapes on reserved tracks                                 0          1  seen failing
   tm2_close.gds          TM2.bR violations (space < 5.0 um, run > 50 um)           0          1  seen failing
   tm2_spaced.gds         TM2.bR violations (space < 5.0 um, run > 50 um)           0          0  control
   seen failing: PASS

Run 16
------

The target ran on run 16's final layout (1 min 53 s) with no open row
(``make seen-failing``). Every rule passes on the unchanged layout, and
the trunk copy now fails from zero:

.. code-block:: text

   layout                 rule                                              unchanged       copy  verdict
   unchanged              trunk wire below Metal4 (um)                              0             pass
   unchanged              trunk wire above Metal5 (um)                              0             pass
   unchanged              unrouted trunk nets                                       0             pass
   unchanged              padding violations                                        0             pass
   unchanged              shapes on reserved tracks                                 0             pass
   unchanged              unreadable inputs                                         0             pass
   unchanged              TM2.bR violations (space < 5.0 um, run > 50 um)           0             pass
   trunk_metal3.def       trunk wire below Metal4 (um)                              0          5  seen failing
   trunk_topmetal1.def    trunk wire above Metal5 (um)                              0          5  seen failing
   padding.def            padding violations                                        0          1  seen failing
   reserved_track.def     shapes on reserved tracks                                 0          1  seen failing
   tm2_close.gds          TM2.bR violations (space < 5.0 um, run > 50 um)           0          1  seen failing
   tm2_spaced.gds         TM2.bR violations (space < 5.0 um, run > 50 um)           0          0  control
   seen failing: PASS

Limits
------

The TopMetal2 check fails on any shape on TopMetal2, since the block
draws nothing there, so its verdict alone cannot show the spacing rule.
The control copy keeps TM2.bR at 0 with the lines 6 um apart while the
check still fails on its two shapes, and the target judges the TM2.bR
figure, not the verdict.

The copies are judged by these two checks alone. The moved flop's pins
no longer meet their routing, which a DRC or LVS run would report. The
added Metal3 and TopMetal1 wires were compared by hand with the other
nets' wires at their place in run 10 and touch none, and the TopMetal1
wire lies off the TopMetal1 tracks. No DRC, LVS or timing was run on the
copies.

Recovery stage
--------------

The recovery stage of release 1.4 (``flow/recover.tcl``) stops with an
error, and writes no database, when setup at the slow corner falls under
its floor of 0.1 ns, before and after its route. It was run on run 18's
ECO database, whose setup was +0.097 ns, with the flow of commit
``f73c59c``: the layout tool ran ``flow/recover.tcl`` alone, as the
``recover`` target does, with ``BUILD_DIR`` naming a folder that held
run 18's ``6_eco.odb``.

It resized cells in two rounds, gave back those on paths under the kept
slack, and then stopped, with exit status 1 and no ``6_recovered.odb``:

.. code-block:: text

   recover: after resizing, setup 0.095 ns at the slow corner, hold 0.123 ns
   Error: recover.tcl, 314 recover: setup 0.095 ns is under the floor of 0.100 ns

The second test, on the extracted wires after the route, and the test of
negative hold were not seen failing on their own.
