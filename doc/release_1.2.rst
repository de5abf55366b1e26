Doorframe-DSR release 1.2
=========================

Release 1.2 is the layout of run 16, in the outline of releases 1.0 and
1.1, on the frozen RTL with one change after the freeze: the clock gate
wrapper (DR-18 of the design review). It is built by the flow of commit
``820d53b``. Every figure below is from run 16 (Runs, runs 15 and 16 and
the sign-off of run 16).

Changes from 1.1
----------------

* The clock gates are the kit's latch gate without a test input,
  ``sg13g2_lgcp_1``, with the scan enable ORed into the enable ahead of
  the latch, which is the function of the gate with a test input that
  they replace. The old gate's CLK pin held no track crossing for a
  stacked via in any orientation, so the trunks reached it only with a
  jog below Metal4 (108 jogs in run 14). The new wrapper is proved equal
  to the old one (``make clock-gate-equivalence``), and the bench,
  coverage, mutants and the scan-shift check pass on it. The enables keep
  +0.503 ns of setup and +0.329 ns of hold.
* Every trunk cell is fixed in place once the clock tree stage has moved
  it off the Metal4 straps, so no later legalization moves a trunk pin
  under a strap or away from its routed stack.
* A trunk net that the first trunk route leaves with a jog below Metal4
  is routed again with the trunks beside it, and from the second round
  on its cell first moves along its row. Run 16 needed five rounds.
* The rule report passes: no clock trunk wire lies below Metal4 or above
  Metal5, and ``make signoff`` exits 0.
* The first global route leaves no gcell edge over the adjusted
  capacity (run 14: 49).

Sign-off
--------

The whole sign-off ran on the build of run 16 with ``make signoff
SIGNOFF_ARGS=--record`` in an empty build folder, with the kit's extra DRC
rules, in both modes at the slow, typical and fast corners. Its verdict:

.. code-block:: text

   PASS  lvs          10 of 10 items passed, 1884 s
   PASS  drc          3 of 3 items passed, 6773 s
           note: density was not checked
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dsr: 30 passed; not applicable: frozen, levels, faults, record

Every one of the project's own checks passed on the same build, the rule
report among them, and the target exited 0:

.. code-block:: text

   floorplan check: all passed
   route check: PASS
   lef check: PASS
   liberty check: PASS
   sdc check func: PASS, 255 figures equal
   sdc check shift: PASS, 255 figures equal
   scan shift: PASS, 8 chains
   reset X check: PASS
   rule report: PASS
   tm2 check: PASS
   Verdict: EQUIVALENT (exit 0)

A release run followed from a fresh clone in an empty build folder, with
``make signoff SIGNOFF_ARGS=--release``. It rebuilt run 16 from the
committed files, and its record and rebuilt checks found the same figures
and the same committed views. Its verdict:

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed, 2 s
   PASS  lvs          10 of 10 items passed, 2035 s
   PASS  drc          3 of 3 items passed, 2079 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS dsr: 31 passed; not applicable: frozen, levels, faults

As the command does above 10,000 cells, the release run leaves out the
kit's extra DRC rules, which the whole run above passed. The project's
own checks passed there too, and the target exited 0.

===========================================  =================  ====================  ====================  ====================
Figure                                       Limit              Release 1.0 (run 11)  Release 1.1 (run 14)  Release 1.2 (run 16)
===========================================  =================  ====================  ====================  ====================
setup slack, both modes, all corners         0 ns               +0.289 ns             +0.480 ns             +0.569 ns
hold slack, both modes, all corners          0 ns               +0.019 ns             +0.118 ns             +0.139 ns
core_clk skew at the port registers, slow    0.5 ns             0.176 ns              0.102 ns              0.086 ns
static IR drop per rail                      3 %                0.09 and 0.10 %       0.09 and 0.09 %       0.12 and 0.11 %
power, bench workload at 128 MHz             --                 128.2 mW              128.1 mW              128.0 mW
clock trunk wire below Metal4                0 um               59.05 um              51.60 um              0.00 um
first global route, edges over               0                  0                     49                    0
die area                                     5,041,400 to       5,041,428 um2         5,041,428 um2         5,041,428 um2
                                             5,041,460 um2
===========================================  =================  ====================  ====================  ====================


Hand-off views
--------------

The small views are committed in ``handoff/`` and equal the views of a
clean build, which the sign-off's rebuilt check confirms. ``make
check-handoff`` passes on them: the LEF against the DEF, the SDC of both
modes (255 figures equal each) and the Liberty views against the timer,
within 2.81 ps at every corner. The large views are built by ``make
handoff`` and are the same on every clean build:

.. code-block:: text

   file                   bytes  sha256
   dsr.gds          166,502,208  e164a82057e82018845064e68730fedcd834d9cc1d4dd7f25cbee8859b49c7ad
   dsr.v             29,713,423  91f2cb2d6309653e2c8f4ffe756de825e71bd40a71b16080a4dbe358c65f12aa
   dsr_pg.v          33,631,365  23570529efbd7045cfa9ac55b7296fa61e66c77d37bc6a11f4ed0a60047e2c3e
   dsr_slow.spef    229,880,539  8cd18c8c24e2ae061398e2643c757b923d9a5d92e9aba2c53c6c5763cd78ff41
   dsr_typ.spef     229,880,539  7bd2883fd9bc268224b48e3c586f6646f71fd03be77b38a682dc34a72aec5837
   dsr_fast.spef    229,880,539  5292ea05df7e9c4f236f6c3d901f18573bde436ba14e080ac9a8cebc829fbb4e

The integration reference describes each view and what the chip must do
with it.

Rebuilding
----------

From a fresh clone of ``5d34c52`` in an empty build folder, ``make all``
rebuilt run 16 in 11 min 19 s of wall time, beside the whole sign-off
(synthesis on one thread, layout on eight), and gave the final DEF of the
sign-off's build byte for byte. The clone was then brought to
``193ef6c``, which adds only the sign-off's record and takes the rule
report's pending row off, and ``make signoff SIGNOFF_ARGS=--release`` ran
in it. It took 40 min: the sign-off command ended ``SIGNOFF PASS`` as
above, every one of the project's own checks passed, and the target
exited 0.

Open items
----------

* The first global route leaves no edge over, but the figure is not
  robust: trials that moved trunk cells in the clock tree stage or
  changed the density limits of the channels and bands gave 4 to 71
  edges over, each by one or two tracks. No change to the placement was
  found that removes the crowding among the updaters' repaired logic.
* The flow times the cells with the kit's Liberty and the sign-off with
  the older revision of the open flow's platform. The two differ by up
  to 0.23 ns on the worst setup path, pessimistic in the flow.
* The IR drop feeds each rail over its TopMetal1 pins; the chip's grid
  adds its own drop.
* The block carries no metal fill, and the kit's density rules were not
  run. Fill is left to the chip.
* Mutants 19 and 20 survive as equivalent mutants, and mutant 10 shows
  only with ``scan_en`` high and ``test_mode`` low, where the
  specification defines no output (the survivors record).
