Hand-off Liberty check of run 11
================================

The Liberty views were written again from run 11's final database and
parasitics, copied into a build folder of their own with the flow's
stamps, so that ``make handoff check-handoff`` rebuilt the three views and
nothing of the layout. The timer's port figures, the hand-off SDC, the LEF
and the rule report came out byte for byte as in run 11.

Cause
-----

The check failed on the slow view's setup arc at ``ring_in_data[35]``:

.. code-block:: text

   ERROR: port ring_in_data[35] setup_rising: 2.0619 ns in the Liberty, 2.0559 ns in the timer (+6.0 ps)
   liberty check: FAIL (1 errors)

The check reads the arc at zero transition on both axes, which is the
first index point of the table, so no interpolation enters. The timer's
worst path from the port at zero transition ends at a ring node register:

.. code-block:: text

   0.05138    0.94416    0.84995    1.23615 v _2392_/Y (sg13g2_nand4_1)
   ...
              0.07529    0.00010    2.41575 ^ u_ring_node.ring_out_data[7]$_DFF_P_/D (sg13g2_sdfrbpq_1)
              0.03851    0.00039   40.69339 ^ u_ring_node.ring_out_data[7]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                        -0.33353   40.35985   library setup time

This gives 2.41575 - 0.69339 + 0.33353 = 2.05589 ns, the timer's figure.
The view's table holds 2.06189 ns there.

The clock latency and the corner are not the cause. The view session
loads only its own corner, every arc of the ``core_clk`` inputs matches
the timer to 0.01 ps, and the ring arcs follow the timer's slope along
both transition axes. Their error is an offset, which shrinks only where
the port's own transition nears the top of the table. At the first two
index points of each axis the view lay 5.98 to 6.00 ps above the timer.

The model writer times each input with every other input at the design's
transition limit, which is the kit's 2.507 ns. The ring inputs meet in
the ring node's shared decode gates (``_2392_`` above), and the timer
keeps one transition at each pin, the slowest of the paths that reach it.
A slow neighbour therefore slows the gates behind every ring input. With
the other inputs set to 2.507 ns and the port itself at zero, the timer
gave the view's figures exactly:

=====================  ===================  ===================  ===================
Setup, slow (ns)       timer                other inputs         view
                                            at 2.507 ns
=====================  ===================  ===================  ===================
ring_in_data[35] rise  1.91788              1.92223              1.92223
ring_in_data[35] fall  2.05589              2.06189              2.06189
ring_in_data[44] rise  1.58652              1.60122              1.60122
ring_in_data[44] fall  2.06357              2.06787              2.06787
=====================  ===================  ===================  ===================

The check compares the larger of the two edges, so the rise arc of
``ring_in_data[44]``, 14.7 ps pessimistic, was hidden behind its fall
arc. The same inputs stood at 5.0 ps in the typical view and 4.6 ps in
the fast one. The driving cell of the constraints is not the cause.
Writing the model without it gave the same file, and the timer moved by
at most 0.12 ps when every other input had the driving cell.

Fix
---

The view session sets a design transition limit of 0.6408 ns, an index
point of the kit, before the model is written. The writer then holds the
other inputs at that limit, and the views carry it as the
``max_transition`` of every pin (0.58 to 0.64 ns, less the wire from
each pin). A limit set on the ports alone left the model unchanged, so
the limit applies to the whole design and to the output pins as well. At
the slow corner an output reaches 0.64 ns at about 0.10 pF (for example
``out_data[62]``), ten times the 10 fF of the hand-off constraints. The
tables end at the limit, and the setup tables have 8 index points
instead of 9.

A limit of 1.263 ns was also written. It left setup differences of
2.78, 2.81 and 2.17 ps at the slow, typical and fast corners, against
1.37, 1.55 and 1.12 ps at 0.6408 ns.

Results
-------

The largest difference of each kind of arc from the timer, over 492 arcs
at each corner:

======  ===========================  ===========================  ================  ==================
Corner  Setup before                 Setup after                  Hold              Clock to output
======  ===========================  ===========================  ================  ==================
slow    +6.00 ps, ring_in_data[35]   +1.37 ps, ring_in_data[35]   -0.01, -0.01 ps   +1.39, +1.40 ps
typ     +4.98 ps, ring_in_data[35]   +1.55 ps, ring_in_data[35]   +0.01, +0.01 ps   +1.14, +1.06 ps
fast    +4.56 ps, ring_in_data[44]   +1.12 ps, ring_in_data[44]   -0.01, -0.01 ps   +0.60, +0.60 ps
======  ===========================  ===========================  ================  ==================

Hold and clock to output give the figures before and after. Early outputs
stayed at -2.15, -1.36 and -0.83 ps. Per edge, the rise arc of
``ring_in_data[44]`` is now 3.7 ps above the timer and the fall arc of
``ring_in_data[35]`` 1.4 ps.

.. code-block:: text

   liberty check: build/dsr/handoff/dsr_slow.lib (1.08 V, 125.0 C) against build/dsr/handoff/dsr.v
     setup_rising       largest difference   +1.37 ps at ring_in_data[35] (2.0573 ns in the Liberty, 2.0559 ns in the timer)
   liberty check: PASS
   liberty check: build/dsr/handoff/dsr_typ.lib (1.20 V, 25.0 C) against build/dsr/handoff/dsr.v
     setup_rising       largest difference   +1.55 ps at ring_in_data[35] (1.2005 ns in the Liberty, 1.1990 ns in the timer)
   liberty check: PASS
   liberty check: build/dsr/handoff/dsr_fast.lib (1.32 V, -40.0 C) against build/dsr/handoff/dsr.v
     setup_rising       largest difference   +1.12 ps at ring_in_data[44] (0.7820 ns in the Liberty, 0.7809 ns in the timer)
   liberty check: PASS
   sdc check func: PASS, 255 figures equal
   sdc check shift: PASS, 255 figures equal

The LEF check passed as well. The check still fails on a bad input. On a
copy of the new slow view with the fall table of the setup arc at
``in_data[21]`` raised by 10 ps, it gave:

.. code-block:: text

   ERROR: port in_data[21] setup_rising: -0.7135 ns in the Liberty, -0.7235 ns in the timer (+10.0 ps)
   liberty check: FAIL (1 errors)

Not checked
-----------

The committed views in ``handoff/`` are still those of run 11 and were not
renewed, so the sign-off's comparison with the rebuilt views will fail
until ``make handoff-copy`` is run and its result committed. The
integration reference (Timing models, and Left to the chip) does not yet
give the new transition limit on the block's pins. The whole sign-off was
not run on the new views, and no chip-level timer read them.
