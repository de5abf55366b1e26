Doorframe-DSR release 1.0
=========================

Release 1.0 is the layout of run 11 on the RTL frozen at commit
``aa96af0``, built by the flow of commit ``0047ecb``. The later commits of
the release change no layout: synthesis on one thread gives the same
netlist, and the GDS is written without build times. Every figure below
is from run 11 (Runs, run 11 and its sign-off).

Sign-off
--------

The whole sign-off ran on the build of run 11 with ``make signoff
SIGNOFF_ARGS=--record`` in an empty build folder, with the kit's extra DRC
rules, in both modes at the slow, typical and fast corners. Its verdict:

.. code-block:: text

   PASS  lvs          10 of 10 items passed, 2341 s
   PASS  drc          3 of 3 items passed, 9009 s
           note: density was not checked
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dsr: 30 passed; not applicable: frozen, levels, faults, record

A release run followed from a fresh clone in an empty build folder, with
``make signoff SIGNOFF_ARGS=--release``. It rebuilt run 11 from the
committed files, and its record and rebuilt checks found the same figures
and the same committed views. Its verdict:

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed, 4 s
   PASS  lvs          10 of 10 items passed, 2706 s
   PASS  drc          3 of 3 items passed, 2836 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS dsr: 31 passed; not applicable: frozen, levels, faults

As the command does above 10,000 cells, the release run leaves out the
kit's extra DRC rules, which the whole run above passed.

===========================================  =================  ====================
Figure                                       Limit              Run 11
===========================================  =================  ====================
setup slack, both modes, all corners         0 ns               +0.289 ns
hold slack, both modes, all corners          0 ns               +0.019 ns
core_clk skew at the port registers, slow    0.5 ns             0.176 ns
static IR drop per rail                      3 %                0.09 and 0.10 %
power, bench workload at 128 MHz             --                 128.2 mW
die area                                     5,041,400 to       5,041,428 um2
                                             5,041,460 um2
===========================================  =================  ====================

Hand-off views
--------------

The small views are committed in ``handoff/`` and equal the views of a
clean build, which the sign-off's rebuilt check confirms. The large views
are built by ``make handoff`` and are the same on every clean build:

.. code-block:: text

   file                   bytes  sha256
   dsr.gds          187,106,074  d17685abc59249a11fc511b4e71e9ef4bedabcbac3664b44dd364a31a0a3264b
   dsr.v             29,433,778  a31a03003426f9cac34ce1f37417f862593c1c638157a8462884e76b6b288232
   dsr_pg.v          33,312,240  97f520fd2e213b43455c92e852058e51f54d781dab413b14d87905d0b7d9b378
   dsr_slow.spef    241,604,531  d9fcb6cb2703a6d20534da73b598f9d111786d16e5f9299e9b85f40e87e9b514
   dsr_typ.spef     241,604,528  f74909f99957a78d1afa68c82698d7db506b9643c42adf0028c4f6edaf7b36c9
   dsr_fast.spef    241,604,531  d87dd4aee178e2dae00a7739c96d76d30b13ca7e3afc05031d09b6ce23d27d2e

The integration reference describes each view and what the chip must do
with it.

Rebuilding
----------

From a fresh clone, ``make all`` rebuilt run 11 in 9 min 31 s of wall
time (synthesis on one thread, layout on eight) and gave the committed
small views and the large views above, byte for byte. ``make
check-handoff`` took 3 min 17 s. ``make signoff SIGNOFF_ARGS=--release`` then
took 53 min 30 s in the same clone: the sign-off command ended ``SIGNOFF
PASS`` as above, and the project's own checks gave the same results as
on the whole run, so the target ended with an error for the rule report
and the Liberty check alone.

Open items
----------

* The rule report fails on 59.05 um of clock trunk wire below Metal4, in
  152 jogs inside the via stacks at trunk pins (26.94 um at the clock
  gates' CLK pins, whose shape holds no track crossing for a stacked via).
  Five attempts are recorded with run 11; the best that the flow reaches
  is this figure. It stands in ``signoff/pending``.
* The project's Liberty check allows 5 ps between a view and the timer.
  The slow view's setup arc at ``ring_in_data[35]`` lies 6.0 ps from the
  timer (pessimistic, on an input with 18 ns of budget), so the check
  fails there.
* Hold in the sign-off is +0.019 ns against +0.064 ns in run 10. The
  sign-off takes 20 ohm for every via cut from the kit's LEF, and run 11's
  trunks turn between Metal4 and Metal5 more often, so it reads up to
  0.107 ns more clock skew on a scan path than the flow. Closing that
  needs a new layout.
* ``make signoff`` exits with an error for the first two items, after every
  other check of the sign-off and of the project passed.
* The incremental global routes after the timing repairs leave 7 and then
  10 gcell edges over the adjusted capacity, all with free tracks. The
  first global route leaves none.
* The IR drop feeds each rail over its TopMetal1 pins; the chip's grid
  adds its own drop.
* The block carries no metal fill, and the kit's density rules were not
  run. Fill is left to the chip.
* Three mutants (19, 20 and 31) survive as equivalent mutants, by the
  argument in the survivors record.
