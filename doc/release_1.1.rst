Doorframe-DSR release 1.1
=========================

Release 1.1 is the layout of run 14 on the RTL frozen at commit
``aa96af0``, in the outline of release 1.0, built by the flow of commit
``141c19c``. Every figure below is from run 14 (Runs, runs 12 to 14 and
the sign-off of run 14).

Changes from 1.0
----------------

* The flow estimates and extracts with its own parasitics. Wire and via
  resistance come from the kit's technology LEF, 20 ohm a via cut where
  the open flow's platform script had written 2 ohm into the database,
  and wire capacitance is fitted to the kit's extraction rules. On run
  11's database the flow's parasitics now agree with the sign-off's
  within 20 ps on the worst hold and setup paths (Runs, parasitics
  correlation). Hold is repaired with 0.08 ns in hand.
* The clock trunks are routed first and held while the other nets are
  routed, and the ECO stage repairs setup once more on the extracted
  wires.
* The Liberty views are written with a transition limit of 0.64 ns on
  every pin, where the kit's 2.5 ns had made one ring input's setup arc
  6 ps pessimistic (Runs, hand-off Liberty check of run 11). A chip
  tool reads it as each pin's max_transition.
* The layout picture shows the floorplan.

Sign-off
--------

The whole sign-off ran on the build of run 14 with ``make signoff
SIGNOFF_ARGS=--record`` in an empty build folder, with the kit's extra DRC
rules, in both modes at the slow, typical and fast corners. Its verdict:

.. code-block:: text

   PASS  lvs          10 of 10 items passed, 2174 s
   PASS  drc          3 of 3 items passed, 8014 s
           note: density was not checked
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dsr: 30 passed; not applicable: frozen, levels, faults, record

A release run followed from a fresh clone in an empty build folder, with
``make signoff SIGNOFF_ARGS=--release``. It rebuilt run 14 from the
committed files, and its record and rebuilt checks found the same figures
and the same committed views. Its verdict:

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed, 2 s
   PASS  lvs          10 of 10 items passed, 2150 s
   PASS  drc          3 of 3 items passed, 2270 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS dsr: 31 passed; not applicable: frozen, levels, faults

As the command does above 10,000 cells, the release run leaves out the
kit's extra DRC rules, which the whole run above passed.

===========================================  =================  ====================  ====================
Figure                                       Limit              Release 1.0 (run 11)  Release 1.1 (run 14)
===========================================  =================  ====================  ====================
setup slack, both modes, all corners         0 ns               +0.289 ns             +0.480 ns
hold slack, both modes, all corners          0 ns               +0.019 ns             +0.118 ns
core_clk skew at the port registers, slow    0.5 ns             0.176 ns              0.102 ns
static IR drop per rail                      3 %                0.09 and 0.10 %       0.09 and 0.09 %
power, bench workload at 128 MHz             --                 128.2 mW              128.1 mW
clock trunk wire below Metal4                0 um               59.05 um              51.60 um
first global route, edges over               0                  0                     49
die area                                     5,041,400 to       5,041,428 um2         5,041,428 um2
                                             5,041,460 um2
===========================================  =================  ====================  ====================

Hand-off views
--------------

The small views are committed in ``handoff/`` and equal the views of a
clean build, which the sign-off's rebuilt check confirms. ``make
check-handoff`` passes on them: the LEF against the DEF, the SDC of both
modes (255 figures equal each) and the Liberty views against the timer,
within 5 ps at every corner. The large views are built by ``make handoff``
and are the same on every clean build:

.. code-block:: text

   file                   bytes  sha256
   dsr.gds          177,809,614  9d3221dc60792205f4aee6b55f81344f258ce4d9af51fe169e1c706d4f85aadf
   dsr.v             29,606,873  83379669f7bce0bc9785f8eac23cd24129cb59aca48aa4928663278af615b3a0
   dsr_pg.v          33,493,795  50e0dd882482547b5c068da9d507ad2dd2d8f0087a853c6fc4c6800e8914d10c
   dsr_slow.spef    244,617,595  53e61ab44c14e90feaeddc55b2247ac639ff8c0c848cf3602aef82d3ed70294e
   dsr_typ.spef     244,617,457  68333b5a5d919b8295ca47dd3ebfcadc19aa856d25ab85aab9a13606144475a9
   dsr_fast.spef    244,617,595  0bd0cfb832c929ba3f6501239ef47dcc784f661929996d7a88aa4e4061eca817

The integration reference describes each view and what the chip must do
with it.

Rebuilding
----------

From a fresh clone of ``88d26ee`` in an empty build folder, ``make all``
rebuilt run 14 in 10 min 59 s of wall time, beside the whole sign-off
(synthesis on one thread, layout on eight), and gave the committed small
views, the large views above and the final DEF of the sign-off's build,
byte for byte. The clone was then brought to ``dc71e7b``, which adds only
the sign-off's record, and ``make signoff SIGNOFF_ARGS=--release`` ran in
it. It took 43 min 45 s: the sign-off command ended
``SIGNOFF PASS`` as above, and the project's own checks gave the same
results as on the whole run, so the target ended with an error for the
rule report alone.

Open items
----------

* The rule report fails on 51.60 um of clock trunk wire below Metal4, in
  120 jogs inside or beside the via stacks at trunk pins. 28.50 um lie
  at the clock gates' CLK pins, whose shape holds no track crossing for a
  stacked via with its enclosure in any orientation or position, and
  23.10 um at 12 buffer pins. It stands in ``signoff/pending``, and
  ``make signoff`` exits with an error for it alone.
* The first global route leaves 49 gcell edges over the adjusted
  capacity, by one or two tracks each and all with free tracks, where
  run 11 left none. Its cause lies in the placement under the new
  estimates. The detailed router converges to no violation.
* The flow times the cells with the kit's Liberty and the sign-off with
  the older revision of the open flow's platform. The two differ by up
  to 0.23 ns on the worst setup path, pessimistic in the flow.
* The IR drop feeds each rail over its TopMetal1 pins; the chip's grid
  adds its own drop.
* The block carries no metal fill, and the kit's density rules were not
  run. Fill is left to the chip.
* Three mutants (19, 20 and 31) survive as equivalent mutants, by the
  argument in the survivors record.
