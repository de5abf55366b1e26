Run 22: scan enable ECO
=======================

Release 1.5 qualifies ``scan_en`` by ``test_mode`` (DR-26 to DR-30).
The RTL gains one kit AND cell, and the layout is not built again: the
qualifier and a port buffer on ``scan_en`` go into release 1.4's routed
database by an ECO stage (``flow/scan_enable.tcl``). This record covers
the base, the ECO stage and the sign-off checks that judged it on a
trial build. The whole sign-off is in its own record (Runs, whole
sign-off of run 22).

Base
----

``make base`` rebuilds release 1.4 in ``build/base/`` from the RTL,
constraints and design file of its commit ``c7b3522``, taken out of the
repository's history, with this checkout's flow, and checks the result
against the sums that release 1.4 recorded for its netlist and its slow
and fast parasitics (Release 1.4, section Hand-off views). It was built
twice in an empty folder: once with the flow as release 1.4 left it, and
once with this release's flow, whose scan stage, settings and final
stage changed. Both took about 10 minutes and both matched:

.. code-block:: text

   cd build/base/build/dsr && sha256sum -c /work/main/flow/base.sha256
   6_final.v: OK
   6_final_slow.spef: OK
   6_final_fast.spef: OK

The scan stage now connects the SCE pins to the qualifier's output
where the netlist has one. On the base it finds none and keeps the port
net, which the sums confirm. On the synthesized netlist of the new RTL,
run through the floorplan stage in a scratch folder, it takes the
qualifier's output:

.. code-block:: text

   base:    scan enable of the scan flops: scan_en
   new RTL: scan enable of the scan flops: _2204_

The GDS and the typical corner's parasitics of the base were not built,
and its DEF was not compared with release 1.4's, whose sum was not
recorded.

ECO stage
---------

In run 21 the ``scan_en`` port drives one inverter of the scan enable
tree (``rebuffer11796``) and nothing else, and ``test_mode`` drives the
two reset bypass muxes and one gate of the SRAM disable. The stage finds
these by query, puts in a port buffer (sg13g2_buf_2, ``scan_en_buffer``)
and the qualifier (sg13g2_and2_1, ``u_scan_enable.u_cell``, the name
that synthesis gives it), and moves the inverter's input to the
qualifier's output. Each new cell goes into the nearest row window of
fillers alone with one more filler site on either side, so that no
padded neighbour loses its empty site. Every other cell is locked
while the two are legalized, and the stage stops if either moves.

.. code-block:: text

   scan enable: 1 loads on the scan_en port net: rebuffer11796/A
   scan enable: scan_en_buffer (sg13g2_buf_2) at 1272.00 1825.74 R0
   scan enable: u_scan_enable.u_cell (sg13g2_and2_1) at 1278.24 1821.96 MX
   scan enable: fillers removed: 3 FILLER_482_2640 FILLER_482_2644 FILLER_481_2652
   scan enable: fillers added: 2 FILLER_481_2658 FILLER_482_2645
   routing violations: 0
   antenna violations: 0
   timing func slow: setup wns 0.118 tns 0.000, hold wns 0.248 tns 0.000
   timing func fast: setup wns 2.303 tns 0.000, hold wns 0.080 tns 0.000
   scan enable: ports without a buffer: 0

The ``scan_en`` pin lies at x = 1,277.28 um on the north edge, so both
cells stand within 6 um of it. The four changed nets (the port net, the
buffer's output, the qualifier's output and ``test_mode``) lose their
wires and are routed again with every clock trunk held, then once more
with the trunks released. The stage took 22 s. The
flow's timing is that of run 21 to the picosecond, because in the
functional mode ``test_mode`` holds the qualifier's output and in shift
both inputs are held.

Sign-off checks on the trial build
----------------------------------

The trial build (``make all`` on the working tree) went through the
sign-off's slack, electrical, parasitics, sdc, frozen, logic and
function checks, each group in a folder of its own. Two faults were
found and mended before the whole sign-off:

* The buffer and its output net were first both named ``scan_en_port``.
  The netlist reader of the frozen check refused the final netlist for
  the clash, and the parasitics check found the net without parasitics.
  The buffer is now ``scan_en_buffer``.
* The frozen check first listed the two new cells and the three removed
  fillers under ``except``. It failed on all five as matching no change:
  it counts neither an added cell nor a filler as a change to placement.
  The list was taken out.

The sdc check also asked for a port budget of ``scan_en`` in the
functional mode, which ``signoff/dsr.toml`` now gives as a quarter of
the core period, and the project's Liberty check failed on the missing
``scan_en`` arcs, which the timing views rightly lack (below). After
these, every group passed:

===========================  =======================  =======================
Figure                       Run 21                   Run 22, trial build
===========================  =======================  =======================
sign-off setup, hold (ns)    +0.294325, +0.093314     +0.29433, +0.093314
cells added, removed         --                       2, 0
cells resized, moved         --                       0, 0
nets rerouted                --                       4
mutants, all                 27 of 30 (one bench)     27 of 30 with both benches,
                                                      26 with the locked one
equiv, rtl                   scan_en and test_mode    test_mode held at 0,
                             held at 0                scan_en free
===========================  =======================  =======================

The ECO costs no sign-off setup or hold in either mode at any corner.
The rtl check left 43 of 33,915 compare points, all in the front end's
products, to its random cycles, as in run 21.

Second testbench
----------------

``tb/dsr_scan_en_tb.sv`` runs five times, as the sign-off's extra bench
and as ``make check-scan-en`` in the simulator. The first four hold
``test_mode`` low and raise and toggle ``scan_en`` at random, and the
fifth (``+capture``) holds ``test_mode`` high and ``scan_en`` low.
Every run compares the output stream word for word with the locked
cases' references.

=================================  ================================  ==========
Design                             Result                            Simulator
=================================  ================================  ==========
RTL                                5 of 5 pass                       25 s
synthesized netlist                5 of 5 pass                       about 30 s
final netlist of the trial build   5 of 5 pass                       about 35 s
release 1.4's RTL                  runs 1 to 4 fail, capture passes  5 s
release 1.4's final netlist        runs 1 to 4 fail                  3 s
=================================  ================================  ==========

On release 1.4's RTL the ring registers read back wrong within 450 ns,
because their clock gates open with ``scan_en``; on its final netlist
the outputs go unknown within 100 ns, because the scan flops shift. The
capture run was seen failing on a copy of the RTL whose qualifier has
its ``scan_en`` input tied to 1, and on a copy of the final netlist with
the same change. In Verilator, as the sign-off builds it, the five runs
take about 7 s together.

Liberty check
-------------

The functional constraints give ``scan_en`` an input delay, but each of
its paths ends at the qualifier, whose output ``test_mode`` holds, so the
timer reports no slack for it and the views have no arc. The project's
Liberty check required an arc for every port with a delay and failed.
It now requires that such a port has no check arc, and lists it. It was
seen failing on a copy of the slow corner's timer figures that gave
``in_data[0]`` no path while the Liberty has its arcs:

.. code-block:: text

   ERROR: port in_data[0]: the timer has no path from it, but the Liberty has a check arc to core_clk
   liberty check: FAIL (1 errors)

Not checked here: DRC, LVS, power and IR, which only the whole sign-off
ran.
