Run 10: a smaller routing reserve on Metal2 and Metal3
======================================================

Run 10 is a clean rebuild of every stage with ``make all`` at commit
``38e6117``, the same as run 9 but for the global router's layer
adjustments: 0.45 on Metal2 and 0.3 on Metal3 in place of 0.65 and 0.5
(0.15 on Metal4, Metal5 and TopMetal1 in both). The RTL is the frozen
one (``aa96af0``). Placement and the clock tree do not read the
adjustments and came out as in runs 7 and 9.

Cause
-----

In runs 7 and 9 the global route left 2,644 gcell edges over the
adjusted capacity, 1,729 of them on Metal3, all with free tracks. Late
nets went round the congested edges, and the functional setup at the
slow corner read -1.114 ns on the first global routes, against +0.209 ns
after the clock tree. The larger reserve had been taken to keep the
detailed router fast, and that router had converged to no violation in
every run since run 1.

Trials at global route only, on run 9's clock-tree database:

=================================  ===============  ===================
Metal2 / Metal3 / upper layers     Edges over       Congested gcells
=================================  ===============  ===================
0.65 / 0.5 / 0.15 (run 9)          2,644            2,623
0.45 / 0.3 / 0.15 (run 10)         90               89
0.4 / 0.2 / 0.15                   54               54
0.3 / 0.15 / 0.1                   41               40
=================================  ===============  ===================

Two more trials on run 10's clock-tree database, while its sign-off ran,
kept 0.45 and 0.3 and took the reserve off TopMetal1: with 0.15 on Metal4
and Metal5 the global route left 27 edges over, with 0.1 there 13, at
single gcells in the tile's middle column (x about 1,210 to 1,240 um,
y 295 to 482 um), at the east stack's north-west corner and at the east
edge. Neither was built further, since each would need a new layout and
a new sign-off. They show that the remaining overflow is local, and that
clearing it needs placement's help at those places, not a smaller
reserve alone.

Every setting left some edges over the reserve, each with free tracks;
in run 10, 54 of the 92 tracks over lie on TopMetal1, 18 on Metal3 and 13
on Metal2 (the router's final congestion table). The second setting
was taken, since it removes 97 % of the overflow while keeping a third
of Metal3 in hand for the detailed router.

Result
------

===========================  =============  ==============  =============
Stage                        Setup (ns)     Hold slow/fast  Utilization
===========================  =============  ==============  =============
placed, estimate             -0.10          ideal clocks    62 %
clock tree                   +0.209         +0.136/+0.044   64 %
global route                 -0.365         +0.071/-0.043   --
global route, repaired       +0.405         +0.176/+0.046   --
routed, extracted            +0.182         +0.131/+0.030   --
after the ECO, final         +0.182         +0.234/+0.070   64 %
===========================  =============  ==============  =============

Setup is the functional mode at the slow corner, hold the functional
mode at each corner. Shift mode kept 18.4 ns of setup and 0.070 ns of
hold at the fast corner. The detailed router left no violation and no
antenna violation, the repairs added fewer cells than in run 9 (final
utilization 64 % against 65 %), and the routed netlist holds 125,512
instances (126,481 in run 9). The ECO stage buffered ``in_valid`` again
and mended one register output at 305 fF on the flow's extraction.

The rule report of run 10:

.. code-block:: text

   trunk wire off Metal4 and Metal5: 657.49 um on 595 nets (628.11 um below, 29.38 um above),
     longest segment 29.38 um on TopMetal1 in clknet_0_u_tile__02254_
   rule                                     figure   result
   trunk wire below Metal4 (um)             628.11     FAIL
   trunk wire above Metal5 (um)              29.38     FAIL
   unrouted trunk nets                           0     pass
   padding violations                            0     pass
   shapes on reserved tracks                     0     pass
   unreadable inputs                             0     pass
   rule report: FAIL

Of the wire below Metal4, most is in about 3,000 pieces between the vias
of the stacks at the trunk buffers' pins. In run 7, 2,599 of the 2,884
Metal3 pieces were under 0.3 um long and only three were over 2 um. The
via to Metal2 sits where the pin allows, the via to Metal4 on a Metal4
track, and the router joins the two with a short piece. The per-net layer
command does not govern these ways into pins.
