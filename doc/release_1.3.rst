Doorframe-DSR release 1.3
=========================

Release 1.3 is the layout of run 17, in the outline of releases 1.0 to
1.2, on the frozen RTL with two changes after the freeze: the clock gate
wrapper of release 1.2 (DR-18 of the design review) and the two-ring line
buffer (DR-21). It is built by the flow of commit ``1651d93``. Every
figure below is from run 17 (Runs, run 17 and the sign-off of run 17).
Release 1.2 stays buildable from its commit, ``8b29dfc``.

Changes from 1.2
----------------

* The ten SRAMs form two rings of five, one per stack, each with a
  pointer that steps back by one at each row's end. A column writes two
  macros, the live row into the west ring and window row 5 into the east
  ring, in place of ten writes that moved every row down by one macro.
  Only the two written macros are enabled in a write slot. The power
  breakdown of run 16 gave the reason: the SRAMs drew 51.24 of its
  128.04 mW, 49.83 mW of it at their ``A_CLK`` pins.
* Each stack's five words are rotated by its pointer into a new column
  register, which adds one cycle of latency to the column stream and
  keeps its throughput. The east ring's write data comes from that
  register, so the wire across the die starts at a register. A write
  with no read beside it waits for the column register, so a row of
  width 1 takes four cycles instead of three.
* The function at the ports is unchanged. The locked testbench passes
  unchanged, and a new testbench of the line buffer checks its columns
  against a row map and the SRAM pins in every slot.
* The floorplan check reports the synthesized netlist's utilization
  (57.26 %) instead of judging it against the 56 % that sized the
  frozen outline.

Power
-----

The sign-off's power check on the workload, at the typical corner in the
functional mode, with the workload, bench, power settings and port loads
of release 1.2:

=============  ===========  ===========  ===========
group          run 16 (mW)  run 17 (mW)  change (mW)
=============  ===========  ===========  ===========
internal       96.41        66.54        -29.87
switching      31.60        32.89        +1.29
leakage        0.03         0.03         -0.00
clock          16.90        17.85        +0.95
sequential     33.22        35.15        +1.93
combinational  26.68        25.82        -0.86
macro          51.24        20.63        -30.61
total          128.04       99.46        -28.58
=============  ===========  ===========  ===========

The goal is at most 108 mW. The table by unit is in the record of run 17.

Sign-off
--------

The whole sign-off ran on the build of run 17 with ``make signoff
SIGNOFF_ARGS=--record`` in an empty build folder, with the kit's extra DRC
rules and every goal of the locked limits, in both modes at the slow,
typical and fast corners. Its verdict:

.. code-block:: text

   PASS  power        4 of 4 items passed, 1585 s
   PASS  lvs          10 of 10 items passed, 2763 s
   PASS  drc          3 of 3 items passed, 10219 s
           note: density was not checked
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: ... power_mw=99.455 period_ns=7.8125 setup_slack_ns=0.41936 hold_slack_ns=0.12491 ...
   SIGNOFF PASS dsr: 30 passed; not applicable: frozen, levels, faults, record

Every one of the project's own checks passed on the same build, the rule
report and the line buffer's testbench among them, and the target exited
0:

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
   line buffer check: PASS
   line buffer seen failing: PASS

Release run
-----------

A release run followed from a fresh clone in an empty build folder.
``make all`` rebuilt run 17 there at commit ``9f9684d`` (20 min 35 s)
and gave the final DEF of the whole run byte for byte. The clone was then
brought to ``a99d914``, which adds only the whole run's record, and
``make signoff SIGNOFF_ARGS=--release`` ran in it. Its verdict:

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed, 3 s
   PASS  mutants      2 of 2 items passed, 484 s
   PASS  lvs          10 of 10 items passed, 2428 s
   PASS  drc          3 of 3 items passed, 2539 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS dsr: 31 passed; not applicable: frozen, levels, faults

The record check found the figures of ``runs/signoff.csv`` again, and the
rebuilt check the committed hand-off views. As the command does above
10,000 cells, the release run leaves out the kit's extra DRC rules, which
the whole run above passed. The target took 49 min. Every one
of the project's own checks passed there too, the line buffer's
testbench and its bad copies among them, and the target exited 0.

===========================================  =================  ====================  ====================  ====================
Figure                                       Limit              Release 1.1 (run 14)  Release 1.2 (run 16)  Release 1.3 (run 17)
===========================================  =================  ====================  ====================  ====================
setup slack, both modes, all corners         0 ns               +0.480 ns             +0.569 ns             +0.419 ns
hold slack, both modes, all corners          0 ns               +0.118 ns             +0.139 ns             +0.125 ns
core_clk skew at the port registers, slow    0.5 ns             0.102 ns              0.086 ns              0.110 ns
static IR drop per rail                      3 %                0.09 and 0.09 %       0.12 and 0.11 %       0.09 and 0.10 %
power, bench workload at 128 MHz             108 mW             128.1 mW              128.0 mW              99.5 mW
clock trunk wire below Metal4                0 um               51.60 um              0.00 um               0.00 um
first global route, edges over               0                  49                    0                     4
die area                                     5,041,400 to       5,041,428 um2         5,041,428 um2         5,041,428 um2
                                             5,041,460 um2
===========================================  =================  ====================  ====================  ====================

The limit of 108 mW is new in release 1.3, and the earlier releases had
no power goal.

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
   dsr.gds          179,720,916  b9c4c7b65d55d4a4d7afd3ba3172a5a3728c4e221b217f016f5d13a24c5b4ec1
   dsr.v             30,293,410  b585b855567cbb8a64e2581f4726c3caf9044a5aca6da5a99d977deb1de6f4d5
   dsr_pg.v          34,047,792  b7f06caebda0c59b417a26855cfbffc44578ed7434e2ea2b1583bc246310b0bf
   dsr_slow.spef    246,778,603  d665e469b89d88769783141779b1dd804ee2c59eb8e6ffbb55d11455a8c0dcc3
   dsr_typ.spef     246,778,600  ad4633ed2eb3b04fac0d5e379d4b00cfec8fcbcb1489875a4458e22a06453b89
   dsr_fast.spef    246,778,603  93ff66f6249e565e67005ac4801f9d779aaef0db6321c976d8356755c46d55b3

The integration reference describes each view and what the chip must do
with it.

Open items
----------

* The first global route leaves 4 gcell edges over the adjusted
  capacity, each by one track (release 1.2: 0). Three lie among the
  tile's repair buffers and one at the mouth of the west stack's middle
  channel, where the rotation's inputs from the stack's other channel
  and band meet. Ten placement trials gave 1 to 101 edges, and none
  reached 0 without losing setup at the global route. The detailed
  router leaves no violation.
* The flow times the cells with the kit's Liberty and the sign-off with
  the older revision of the open flow's platform. The two differ by up
  to 0.23 ns on the worst setup path, pessimistic in the flow.
* The IR drop feeds each rail over its TopMetal1 pins; the chip's grid
  adds its own drop.
* The block carries no metal fill, and the kit's density rules were not
  run. Fill is left to the chip.
* Mutants 19 and 20 survive as equivalent mutants, and mutant 10 shows
  only with ``scan_en`` high and ``test_mode`` low, where the
  specification defines no output (the survivors record). The release
  run's mutant figure counts the locked testbench alone: 27 of 30 and
  20 of 20 caught, with one equivalent mutant in each draw.
