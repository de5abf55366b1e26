Doorframe-DSR release 1.6
=========================

Release 1.6 is the layout of run 24, laid out in full from synthesis. It
mends three faults of release 1.5 (DR-31 to DR-37 of the design review):
a ``COMMIT`` written while the core was held in reset was dropped, a read
frame at the edge where ``ring_rst_n`` fell could leave part response and
part request, and the scan enable tree had no slack in any mode. This
release's commit is named in the README's table of releases. Every
figure below is from run 24 and its whole sign-off (Runs, run 24 and
whole sign-off of run 24), unless it names another run. Release 1.5
stays buildable from its commit, ``fd2f784``.

Changes from 1.5
----------------

* RTL, crossing (``rtl/dsr_cfg_cdc.sv``): the core's request for a set
  resets to 0 and rises on the first ``core_clk`` edge after the
  release, from a new flop, ``core_running``. A core reset no longer
  draws an offer. Unless an offer is under way at the assertion (in the
  crossing, or answering the core's request on the first two
  ``ring_clk`` edges of the reset), ``commit_busy`` reads clear in the
  reset, and the first ``COMMIT`` written in it is accepted and applied
  at the first stripe after the release. A second ``COMMIT`` in the same
  reset is dropped. An offer in the crossing at the assertion either
  waits for the release or completes in the reset (Doorframe-DSR
  specification, Resets). The ring side answers the core's request at
  once, and the first status round after a core reset waits 28 core
  cycles instead of 16, so that with a set held and the source ready the
  core starts a stripe before the status first returns.
* RTL, ring node (``rtl/dsr_ring_node.sv``): the forwarding registers
  keep the frame (``forwarded``), the read data (``read_data``) and the
  decision to answer (``answered``) apart, and the response bits are
  selected after them by ``answered`` alone. ``ring_out`` stays one
  ``ring_clk`` cycle behind ``ring_in``. No other RTL line changed.
* Constraints: the shift mode holds only ``test_mode`` at 1 and gives
  ``scan_en`` a quarter of the 40 ns period from each clock's side, so
  it times the scan enable tree to the scan flops, the clock gates and
  the SRAM disables, and the capture cycles at the test clock. The
  functional mode is unchanged. The layout constraints with both test
  controls free, which nothing read, are gone.
* Views: Liberty views of the shift mode at three corners
  (``dsr_shift_slow.lib``, ``dsr_shift_typ.lib``,
  ``dsr_shift_fast.lib``) carry the scan ports' arcs and ``scan_en``'s
  setup and hold arcs to both clocks.
* Specification and interface reference: the request for a set after a
  core reset, the outcome of a frame at the edge where ``ring_rst_n``
  falls, ``scan_en`` in the shift mode, and the bounds and corrections
  on ``in_ready``, the status return, ``commit_busy``, ``APPLIED``, the
  clocks and the output stage that verification needs.
* Tests: the second testbench's run ``+commit_in_reset`` follows the
  dropped commit at the rated clocks and checks ``STATUS`` and the
  stripe after the release word for word. The ring response check reads
  a netlist and allows one register behind ``ring_out_data`` that takes
  ``ring_rst_n`` through logic. Both fail on release 1.5 (``make
  check-commit-in-reset-seen-failing``, ``make
  check-ring-response-seen-failing``) and pass on the RTL and both
  netlists of run 23.
* Flow: the whole flow runs from synthesis again. The floorplan places
  the pins from a table of release 1.4's (``flow/pins.txt``). The first
  placement keeps the band above the east stack nearly empty, and the
  placement step lifts the front end out of the west channels as it
  lifts the output stage out of the east ones. The ECO stage keeps a
  tenth of each capacitance limit in hand, gives an input port a buf_8,
  and checks ``scan_en`` for a port buffer. The recovery stage resizes
  nothing where the ECO stage leaves less setup than its floor, and
  gives every size back where its repairs lose the floor. Release 1.5's
  scan enable ECO (``flow/scan_enable.tcl``) stays in the tree outside
  the build and runs at ``fd2f784``. After its rounds, the routing
  stage moves a trunk net's Via3 that the router left a track along
  Metal3 from the via stack at a pin back over the stack, with the
  Metal4 wire and the via up to Metal5 (``flow/trunk_jogs.tcl``).

Layout
------

Run 23 took seven trials to reach a layout that met every check but
the rule report, which failed on 0.48 um of one tile clock net below
Metal4 at a buffer beside SRAM 9 (Runs, run 23). Run 24 is the same
flow with that jog straightened on the wire: its clock-tree database is
run 23's byte for byte, the straightening moved the one via by 0.48 um,
the router's next passes found no violation, and 86 of 121,092 nets
ended with other wires than in run 23 (Runs, run 24).

Sign-off
--------

The whole sign-off ran on the build of run 24 with ``make signoff
SIGNOFF_ARGS=--record`` in the empty build folder of a fresh clone at
commit ``638c6b7``, with the kit's extra DRC rules, every goal of the
locked limits and the frozen check against the rebuilt release 1.4, in
both modes at the slow, typical and fast corners. Its verdict:

.. code-block:: text

   PASS  crossings    8 of 8 items passed, 462 s
   PASS  equiv        6 of 6 items passed, 510 s
           note: compared only with test_mode = 0
   PASS  mutants      2 of 2 items passed, 512 s
   PASS  electrical   19 of 19 items passed, 538 s
   PASS  slack        39 of 39 items passed, 546 s
   PASS  frozen       3 of 3 items passed, 1051 s
   PASS  power        4 of 4 items passed, 1129 s
   PASS  rtl          7 of 7 items passed, 1394 s
   PASS  lvs          10 of 10 items passed, 2113 s
   PASS  drc          3 of 3 items passed, 7302 s
           note: density was not checked
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: ... cell_area_um2=1.6796e+06 ... power_mw=96.234 period_ns=7.8125 setup_slack_ns=0.30005 hold_slack_ns=0.083686 ...
   SIGNOFF PASS dsr: 31 passed; not applicable: levels, faults, record

Every one of the project's own checks passed on the same build, and the
target exited 0 after 2 h 13 min. Among them the rule report, the
second testbench on the RTL, the synthesized netlist and the final
netlist in all six runs, the ring response check on both netlists, and
the three checks that must fail on releases 1.4 and 1.5, which did
(Runs, whole sign-off of run 24).

Release run
-----------

A second fresh clone built run 24 with ``make all`` at ``638c6b7`` in an
empty build folder and gave the whole run's final DEF and large views
byte for byte. It was then brought to ``ee9f302``, which adds the whole
run's figures in ``runs/signoff.csv``, and ``make signoff
SIGNOFF_ARGS=--release`` ran in it. Its verdict:

.. code-block:: text

   PASS  rebuilt      10 of 10 items passed, 4 s
   PASS  mutants      2 of 2 items passed, 471 s
           note: survivor 14 (all): rtl/dsr_scan_enable.sv:11: u_scan_enable.scan_en stuck at 1 at pin A of u_scan_enable.u_cell
   PASS  electrical   19 of 19 items passed, 458 s
   PASS  slack        39 of 39 items passed, 471 s
   PASS  frozen       3 of 3 items passed, 1014 s
   PASS  power        4 of 4 items passed, 1017 s
   PASS  lvs          10 of 10 items passed, 2204 s
   PASS  drc          3 of 3 items passed, 2274 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS dsr: 32 passed; not applicable: levels, faults

The record check found the figures of ``runs/signoff.csv`` again, and
the rebuilt check the committed hand-off views. The mutant check counted
the locked testbench alone, 26 of 30 and 20 of 20. As the command does
above 10,000 cells, the release run leaves out the kit's extra DRC
rules, which the whole run passed. Every one of the project's own checks
passed there too, the second testbench and its runs on releases 1.4 and
1.5 among them, and the target exited 0 after 51 min.

Figures
-------

=====================================  =================  ====================  ====================
Figure                                 Limit              Release 1.5 (run 22)  Release 1.6 (run 24)
=====================================  =================  ====================  ====================
setup slack, both modes, all corners   +0.289 ns          +0.294 ns             +0.300 ns
hold slack, both modes, all corners    +0.064 ns          +0.093 ns             +0.084 ns
shift setup, scan_en to the tree       0 ns               not timed             +16.79 ns
flow setup at slow, hold at fast       +0.1 ns, 0 ns      +0.118, +0.080 ns     +0.117, +0.081 ns
core_clk skew at the port registers    0.5 ns             0.106 ns              0.080 ns
static IR drop per rail                3 %                0.09 and 0.10 %       0.08 and 0.08 %
power, bench workload at 128 MHz       100 mW             97.91 mW              96.23 mW
standard-cell area                     1,680,000 um2      1,650,572 um2         1,679,586 um2
synthesized cells                      about 100,000      99,490                99,996
throughput, clean and dirty            2.0, 3.92 cyc/px   2.0000, 3.5063        2.0000, 3.5063
router and antenna violations          0                  0, 0                  0, 0
padding, reserved tracks, trunk wire   0                  0, 0, 0.00 um         0, 0, 0.00 um
Liberty views against the timer        5 ps               2.60 ps               2.26 ps
=====================================  =================  ====================  ====================

Release 1.5 kept release 1.4's placement and repair; release 1.6 has a
placement, clock tree and repair of its own, with 35 more registers, and
the flow's hold repair now also sees the shift mode. Its standard cells
grew by 29,014 um2 and lie 414 um2 under the goal; how much each of
these causes added was not measured. Sign-off setup keeps 11 ps above
the floor. Outline and pins are those of release 1.4, nothing lies on
TopMetal2, and the first global route leaves 1 gcell edge over.

Mutants
-------

==========================  ==========================  ==========================
Figure                      both testbenches            locked testbench (release)
==========================  ==========================  ==========================
all                         27 of 30, 1 equivalent      26 of 30, 1 equivalent
control                     20 of 20, 1 equivalent      20 of 20, 1 equivalent
survivors                   10, 20, 21                  10, 14, 20, 21
==========================  ==========================  ==========================

The survivors are those of release 1.5, for the same reasons (the
mutant survivors record).

Hand-off views
--------------

The small views are committed in ``handoff/`` and equal the views of a
clean build, which the sign-off's rebuilt check confirms. The
functional views hold ``test_mode`` low and carry no ``scan_en`` arc;
the three new views of the shift mode carry the scan ports' arcs and
``scan_en``'s setup and hold arcs to both clocks. The LEF's outline and
pins are those of release 1.4. The large views are built by ``make
handoff``; the whole sign-off's build and the release run's fresh clone
gave these:

.. code-block:: text

   file                   bytes  sha256
   dsr.gds          176,587,606  1ee273afff536977717f2e6fda5c3c73fbac643c0ad103cfb16ee86cfe28172e
   dsr.v             30,222,448  daff77db5b89a765037bd33990049296ae25d691392e58a75265f1da8f982aa9
   dsr_pg.v          33,833,640  1b2ffca91384c72459ec5450fb54529a5a305f4f6719ef46efeab10c7fdf2d94
   dsr_slow.spef    239,596,065  122c1a0b2821d92cbf9320667cc74734a0716e2d3073d6e32eff54ceb733dd7a
   dsr_typ.spef     239,596,729  d14c0e16891a42643875b891df318c84821ae621ba9e4a0783e7cc33d30402f7
   dsr_fast.spef    239,596,065  c1d35ed2a14723f365c170dcaf4a6bae6f9e2d98573013417c4a9fb7cee602e6

Open items
----------

* The cells lie 414 um2 under their goal, so a later change needs a new
  recovery. The recovery's repairs lost the setup floor in three of run
  23's trials, and why is open.
* The trunk jog is mended by editing the wire; why the router sets that
  via a track off the stack is not known.
* The first global route leaves 1 gcell edge over the adjusted capacity
  (the plan's aim is 0). The detailed router leaves no violation.
* The tie cells and the buffer trees stay as causes of area, and
  synthesis mapped for area was not tried (release 1.4 notes).
* The flow times the cells with the kit's Liberty and the sign-off with
  the older revision of the open flow's platform, 0.17 to 0.26 ns apart
  on the worst setup path, pessimistic in the flow.
* The IR drop feeds each rail over its TopMetal1 pins; the chip's grid
  adds its own drop.
* The block carries no metal fill, and the kit's density rules were not
  run. Fill is left to the chip.
* Mutants 10, 20 and 21 survive, and mutant 14 too at a release (the
  survivors record).
* The second testbench does not shift the chains or change
  ``test_mode`` within a run. Its Verilator failures with a random start
  state and with ``--public-flat-rw`` come from how the simulator models
  the reset and runs the testbench's stream process, not from the block
  (Runs, run 24).
* The ring response check reads the structure of the ring node's
  forwarding registers; it does not time the race.
