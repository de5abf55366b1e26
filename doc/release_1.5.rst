Doorframe-DSR release 1.5
=========================

Release 1.5 is the layout of run 22: release 1.4's routed layout (run
21) with the scan enable qualified by the test mode, put in by an ECO on
the routed database. While ``test_mode`` is low, ``scan_en`` now has no
effect and the block works as in functional operation, where release
1.4 opened every clock gate and gave no defined output (DR-26 to DR-30
of the design review). This release's commit is named in the README's
table of releases. Every figure below is from run 22 and its whole
sign-off (Runs, run 22 and whole sign-off of run 22), unless it names
another run. Release 1.4 stays buildable from its commit, ``c7b3522``.

Changes from 1.4
----------------

* RTL: one qualifier, ``u_scan_enable`` (``rtl/dsr_scan_enable.sv``, the
  kit cell sg13g2_and2_1 in a wrapper), forms ``scan_en`` AND
  ``test_mode``. Its output replaces ``scan_en`` at every user: the
  clock gates' test enables, the SRAM wrappers' disable and capture gate,
  and the scan flops' SCE pins. The reset synchronisers' bypass keeps
  ``test_mode``. No other RTL line changed.
* Constraints: the functional mode holds only ``test_mode`` at 0 and
  times ``scan_en`` as a level from the core clock's side, a quarter of
  the period, like the scan inputs. The shift mode holds both at 1. No
  exception names ``scan_en``.
* Specification and interface reference: the block's behaviour in every
  combination of the test controls, and what the chip must hold in each
  mode (Doorframe-DSR specification, Test mode; interface reference,
  Test controls).
* A second testbench, ``tb/dsr_scan_en_tb.sv``, raises and toggles
  ``scan_en`` at random with ``test_mode`` low during stripe traffic,
  ring writes, commits across the clocks, each reset alone at its
  minimum length and the first cycles after it, and compares the output
  word for word with the locked cases' references. Its fifth run holds
  ``test_mode`` high and ``scan_en`` low. It passes on the RTL and on the
  synthesized and final netlists, and fails on release 1.4's RTL and
  final netlist (``make check-scan-en``, ``make
  check-scan-en-seen-failing``). The locked testbench is unchanged and
  passes.
* Proofs: the equivalence job and the sign-off's ``[[inserted]]`` entry
  hold only ``test_mode`` at 0, so ``scan_en`` is free in every proof.
* Flow: ``make base`` rebuilds release 1.4, and the ECO stage
  (``flow/scan_enable.tcl``) works on it; the final stage starts from the
  ECO's database. The scan stage connects the SCE pins to the
  qualifier's output where the netlist has one, so a later full
  implementation of this RTL takes the qualified enable.

Base and ECO
------------

The base is release 1.4 itself. ``make base`` takes the RTL,
constraints and design file of commit ``c7b3522`` out of the
repository's history, builds them with this release's flow in
``build/base/`` (about 10 minutes) and checks the netlist and the slow
and fast parasitics against the sums that release 1.4 recorded. No
netlist or database is committed. A checkout without that history stops
at this step with a message. CI runs in a fresh clone, which holds the
history; ``.ci/run`` prints whether the clone is shallow and whether the
commit is there.

The ECO stage finds its objects by query. In release 1.4 the
``scan_en`` port drives one inverter of the scan enable tree. The stage
puts a port buffer (sg13g2_buf_2) and the qualifier (sg13g2_and2_1,
named as synthesis names it) into the nearest windows of fillers beside
the ``scan_en`` pin, each with a free site on either side, legalizes
them with every other cell locked, and moves the inverter's input to
the qualifier's output. ``test_mode`` feeds the qualifier from its port
net. The four changed nets are routed again with the clock trunks held,
the fillers go back, and the routing, antenna, limit and port checks
follow.

=============================  =====================================================
Change                         Figure
=============================  =====================================================
cells added                    2: ``scan_en_buffer`` at (1,272.00, 1,825.74) um and
                               ``u_scan_enable.u_cell`` at (1,278.24, 1,821.96) um
fillers                        3 removed, 2 added in the gaps beside the new cells
cells removed, resized, moved  0, 0, 0
nets rerouted                  4
routing and antenna            0 and 0 violations
ports without a buffer         0, ``scan_en`` included
=============================  =====================================================

The sign-off's frozen check starts from the base's DEF and keeps
placement, pins, pin order and outline. It passed, and gave the figures
above. It counts neither an added cell nor a filler as a change to
placement, so it lists no exception: the added cells and the removed
fillers, first listed under ``except``, failed as matching no change.

Sign-off
--------

The whole sign-off ran on the build of run 22 with ``make signoff
SIGNOFF_ARGS=--record`` in an empty build folder at commit ``412fd57``,
with the kit's extra DRC rules, every goal of the locked limits and the
frozen check against the rebuilt base, in both modes at the slow,
typical and fast corners. ``make all`` rebuilt the base and the ECO
there first and gave the trial build's final DEF byte for byte. Its
verdict:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 430 s
   PASS  slack        39 of 39 items passed, 436 s
   PASS  mutants      2 of 2 items passed, 457 s
   PASS  equiv        6 of 6 items passed, 466 s
           note: compared only with test_mode = 0
   PASS  frozen       4 of 4 items passed, 1013 s
   PASS  power        4 of 4 items passed, 1221 s
   PASS  rtl          7 of 7 items passed, 1337 s
   PASS  lvs          10 of 10 items passed, 2219 s
   PASS  drc          3 of 3 items passed, 8111 s
           note: density was not checked
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: ... cell_area_um2=1.6506e+06 ... power_mw=97.914 period_ns=7.8125 setup_slack_ns=0.29433 hold_slack_ns=0.093314 ...
   SIGNOFF PASS dsr: 31 passed; not applicable: levels, faults, record

Every one of the project's own checks passed on the same build, and the
target exited 0. Among them the second testbench passed on the RTL, the
synthesized netlist and the final netlist, and failed on release 1.4's
RTL in its four runs with ``scan_en`` toggled (Runs, whole sign-off of
run 22).

Release run
-----------

A release run followed from a fresh clone in an empty build folder.
``make all`` rebuilt run 22 there at commit ``412fd57`` (16 min),
beside the whole run, and gave its final DEF and the large views of the
table below byte for byte. The clone was then brought to ``fd2f784``,
which adds the whole run's record and the run 22 record before it, and
``make signoff SIGNOFF_ARGS=--release`` ran in it. Its verdict:

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed, 2 s
   PASS  equiv        6 of 6 items passed, 373 s
   PASS  mutants      2 of 2 items passed, 375 s
           note: survivor 14 (all): rtl/dsr_scan_enable.sv:11: u_scan_enable.scan_en stuck at 1 at pin A of u_scan_enable.u_cell
   PASS  electrical   19 of 19 items passed, 421 s
   PASS  slack        39 of 39 items passed, 426 s
   PASS  frozen       4 of 4 items passed, 764 s
   PASS  power        4 of 4 items passed, 1037 s
   PASS  lvs          10 of 10 items passed, 1960 s
   PASS  drc          3 of 3 items passed, 2015 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS dsr: 32 passed; not applicable: levels, faults

The record check found the figures of ``runs/signoff.csv`` again, the
rebuilt check the committed hand-off views, and the frozen check the
same figures as the whole run. The mutant check counted the locked
testbench alone, 26 of 30 and 20 of 20. As the command does above 10,000
cells, the release run leaves out the kit's extra DRC rules, which the
whole run passed. Every one of the project's own checks passed there
too, the second testbench and its run on release 1.4's RTL among them,
and the target exited 0 after 42 min.

Figures
-------

=====================================  =================  ====================  ====================
Figure                                 Limit              Release 1.4 (run 21)  Release 1.5 (run 22)
=====================================  =================  ====================  ====================
setup slack, both modes, all corners   +0.289 ns          +0.294 ns             +0.294 ns
hold slack, both modes, all corners    +0.064 ns          +0.093 ns             +0.093 ns
flow setup at slow, hold at fast       +0.1 ns, 0 ns      +0.118, +0.080 ns     +0.118, +0.080 ns
core_clk skew at the port registers    0.5 ns             0.106 ns              0.106 ns
static IR drop per rail                3 %                0.09 and 0.10 %       0.09 and 0.10 %
power, bench workload at 128 MHz       100 mW             97.91 mW              97.91 mW
standard-cell area                     1,680,000 um2      1,650,554 um2         1,650,572 um2
throughput, clean and dirty            2.0, 3.92 cyc/px   2.0000, 3.5063        2.0000, 3.5063
router and antenna violations          0                  0, 0                  0, 0
padding, reserved tracks, trunk wire   0                  0, 0, 0.00 um         0, 0, 0.00 um
Liberty views against the timer        5 ps               2.60 ps               2.60 ps
=====================================  =================  ====================  ====================

The ECO costs no setup or hold in either mode at any corner, because the
qualifier's output is held by ``test_mode`` in both modes and no timed
path passes it. Sign-off setup keeps its 5 ps above the floor. The area
grows by the two new cells (9.07 um2 each), and the power by less than
0.001 mW. Outline, macros and pins are those of release 1.4, nothing
lies on TopMetal2, and the first global route is release 1.4's (1 edge
over).

Mutants
-------

The sign-off's mutant check draws on the changed RTL. Outside a release
it counts both testbenches, and at a release the locked one alone:

==========================  ==========================  ==========================
Figure                      both testbenches            locked testbench (release)
==========================  ==========================  ==========================
all                         27 of 30, 1 equivalent      26 of 30, 1 equivalent
control                     20 of 20, 1 equivalent      20 of 20, 1 equivalent
survivors                   10, 20, 21                  10, 14, 20, 21
==========================  ==========================  ==========================

Mutant 14, the qualifier's ``scan_en`` input stuck at 1, acts only with
``test_mode`` high and is caught by the second testbench's capture run.
Mutants 20 and 21 are the equivalent mutants of the earlier draws.
Mutant 10, the SRAM disable without ``test_mode``, which release 1.4
left open, is now equivalent, because the wrapper's ``scan_en`` input
is the qualified enable (the mutant survivors record).

Hand-off views
--------------

The small views are committed in ``handoff/`` and equal the views of a
clean build, which the sign-off's rebuilt check confirms. The functional
SDC holds only ``test_mode`` and gives ``scan_en`` its input delay. The
timing views have no arc for ``scan_en``, whose paths end at the
qualifier, and the project's Liberty check now requires exactly that for
a port with a delay and no timed path (Runs, run 22). The LEF's outline
and pins are those of release 1.4, and the antenna figures of
``scan_en`` and ``test_mode`` and the obstructions along the rerouted
nets follow the new wires. The large views are built by ``make
handoff``; the whole sign-off's build and the release run's fresh clone
gave these:

.. code-block:: text

   file                   bytes  sha256
   dsr.gds          176,808,166  63ad42ca4d5f208f9111bf20537bcc33ff0f9bdcc917536c27cd536f6f7a5317
   dsr.v             30,008,267  d9184c8cf5aa4281e6d4f0b6824b990edb5a38976d990ff298060c8a3aa51e5e
   dsr_pg.v          33,520,627  b20d49f54d03c1b24c2768bf084af0e10f7999a785d74ef18b6327e5ff088d2e
   dsr_slow.spef    239,298,953  6975e23d2aa6802160aacc992d761ccaeeed0601c93c15981b3adf0168996a55
   dsr_typ.spef     239,298,883  77dbb6fbb722adef6b22ed97c8515f08f165b7daeed789aae6ba63e013b4a09c
   dsr_fast.spef    239,298,953  9561951a8f35392ed50d3da1e34df4ccac4fd8ee8b22ad2612f221c4e2690210

Open items
----------

* Sign-off setup keeps 5 ps above its floor of +0.289 ns, as in release
  1.4, so a later change to the layout needs a new repair and a new slack
  check.
* The first global route, release 1.4's, leaves 1 gcell edge over the
  adjusted capacity (the plan's aim is 0). The detailed router leaves no
  violation.
* The tie cells and the buffer trees stay as causes of area, and
  synthesis mapped for area was not tried (release 1.4 notes).
* The flow times the cells with the kit's Liberty and the sign-off with
  the older revision of the open flow's platform, 0.17 to 0.26 ns apart
  on the worst setup path, pessimistic in the flow.
* The IR drop feeds each rail over its TopMetal1 pins; the chip's grid
  adds its own drop.
* The block carries no metal fill, and the kit's density rules were not
  run. Fill is left to the chip.
* Mutants 20 and 21 survive as equivalent mutants, and mutant 10, now
  equivalent, stays a survivor because the sign-off's proof cuts out the
  qualifier's cell. At a release mutant 14 survives too, since the
  locked testbench never raises ``test_mode`` (the survivors record).
* The second testbench does not shift the chains or change
  ``test_mode`` within a run, and its zero-delay runs cannot show a
  glitch through the qualifier; that rests on the qualifier being one
  AND cell whose other input ``test_mode`` holds.
* A full implementation of this RTL was not run. Its scan stage takes the
  qualifier's output, but its ECO stage would still skip ``scan_en`` in
  the port check, which the release 1.4 base needs as it is.
