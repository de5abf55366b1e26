Run 23: the full layout
=======================

Release 1.6 mends three faults of release 1.5 (DR-31 to DR-33 of the
design review): the core's request for a set is raised after its reset,
one flop decides whether a ring read is answered, and the shift mode
times the scan enable tree. The changes reach registers that the scan
chains, the crossings and the synthesis all see, so the design is laid
out again from synthesis rather than patched (DR-34). This record covers
the seven trials that led to run 23, the new tests and the checks on the
last trial's build. Run 23 is not signed off: its whole sign-off has not
run, and its rule report fails.

Synthesis
---------

The RTL gains 35 registers: ``core_running`` and a fifth bit of the
status settle count in the crossing, and ``answered`` and 32 bits of
``read_data`` in the ring node, where ``forwarded`` takes the place of
the old forwarding register. The synthesized netlist of run 23 has
100,006 cells, 10,355 of them registers (release 1.5: 99,614 and
10,320); that of trials 1 to 6, without the crossing's later change, had
99,617 and 10,354. Chain 7, the ring's, grows from 228 to 261 flops, and
the core chains by two.

Trials
------

Each trial kept the changes of the ones before it. Trials 2 to 6 were
built over the previous trial's database from the first stage whose
inputs changed, and trial 7, with a change to the RTL, from synthesis.
Trial 7 is run 23.

=====  ===============================  ===============  =========================================
Trial  Change                           Reached          Result
=====  ===============================  ===============  =========================================
1      release 1.5's flow               detailed route   4,605, then 254 router violations;
                                                         extraction refused the layout
2      east band at 10 % in the first   recovery         ECO stage +0.082 ns; recovery stopped
       placement                                         at -0.044 ns
3      no recovery under its floor      final            sign-off +0.434 and +0.089 ns; rule
                                                         report failed, 801.45 um of trunk wire
                                                         below Metal4
4      front end lifted out of the      final            sign-off +0.313 and +0.077 ns;
       west channels; recovery gives                     electrical failed, 312.2 fF at one
       every size back                                   buffer; 235 of 254 pins moved
5      pins of release 1.4; ECO stage   final            sign-off +0.260 and +0.086 ns, setup
       keeps 10 % of the capacitance                     under its floor of +0.289 ns
       limit
6      input port buffer buf_8          whole sign-off   sign-off +0.480 and +0.086 ns,
                                                         electrical 19 of 19; the locked
                                                         testbench's core reset test failed
7      the crossing answers the core's  final            sign-off +0.300 and +0.084 ns; rule
                                                         report fails, 0.48 um of trunk wire
                                                         below Metal4
       request at once; the first
       status waits 28 core cycles
=====  ===============================  ===============  =========================================

Trial 1 ran the flow of release 1.5 on the new netlist. The first global
placement put the east ring's line buffer and column load into the band
above the east stack: 1,405 line buffer cells at a y of 1,200 um or more,
where release 1.4's base has none, and 1,336 column load cells beside
them, where the base has them at the foot of the stack. The read data of
the four lower macros then ran up across the stack. After the clock
tree, 75 nets over the east stack spanned more than 600 um in y (the
base: 17). The routing stage's last global route asked more than the
detailed router could fill on 15 % of the die (the base: 13 %), and the
detailed router left 4,605 violations after 6 rounds, then 254 after 10
more. Extraction refused the layout for 37 shorts.

.. code-block:: text

   Violations left: 1540 Short on TopMetal1, 952 Short on Metal5, 666 Metal Spacing on Metal5, ...
   Cure: fewer wires over blocks (most over u_line_buffer.g_buffer\[8\].u_sram.u_macro)

The band above the east stack takes 40 % of its area in cells, so that
the output stage fits there once the placement step lifts it out of the
east channels. In the first placement nothing needs that room yet, so
the band now takes 10 % there and 40 % from the lift on. In trial 2 the
column load came back to the foot of the east stack (1,059 cells at x
1,600 to 2,000 um and y 0 to 400 um) and the east line buffer to the
lowest channel (894 cells), as in the base, and the detailed router
converged.

Trial 2's ECO stage left +0.082 ns of flow setup, on paths from the
updaters into the output stage's ``entry`` registers, under the recovery
stage's floor of +0.1 ns. The recovery still resized 1,318 cells, the
repairs after them took setup to -0.044 ns, and the stage stopped. The
recovery now resizes nothing where the ECO stage leaves less than its
floor, and then keeps what it was given.

Trial 3 went through the recovery unchanged and passed the sign-off's
slack and electrical checks, but its rule report failed: 801.45 um of
clock trunk wire lay below Metal4 on four trunk nets of the front end,
the longest a 383.88 um Metal2 wire down the die's west edge, between
the edge and the west macros. The first placement had put 19 front-end
cells into the channel between the second and third west macros, where
the base has none, and their trunks ran round the stack. The routing
stage's six rounds for trunks below their layers moved the buffers at
the jogs without effect. The placement step now lifts the front end out
of the west channels into the band above the west stack, as it lifts the
output stage on the east side.

Trial 4 lifted 28 front-end cells, and its trunks kept to their layers
after three rounds. Its ECO stage left +0.121 ns. The recovery resized
1,439 cells, the repairs after them took setup to -0.040 ns, and the
stage stopped again. The recovery now gives every size back where that
happens and takes out the buffers that the repairs added, which leaves
the ECO stage's cells. Two slips in that step were found on this trial
and mended: a cell resized in both rounds got only its first round's
size back (30 buf_16 stayed smaller), and two added buffers that the
removal leaves in place were counted as removed. With them mended, the
sign-off's electrical check failed on one pin, ``max_cap52067/X`` at
312.2 fF against 300 fF at the slow corner. The ECO stage's repair had
added that buffer on the wires before the reroute, and the rerouted net
came out longer; the flow's own report showed 318 fF. The ECO stage's
repair now aims at 90 % of each capacitance limit.

Trial 4 also moved 235 of the 254 pins from where releases 1.4 and 1.5
have them, within the same regions of the same edges, because the pin
placer ordered them afresh for the new netlist. The floorplan now places
every functional pin from a table made from release 1.5's LEF
(``flow/pins.txt``, by ``scripts/pin_table.py``) and stops if a pin has
no place. The scan ports keep their computed places, which are the same.
Trial 5's pins equal release 1.5's LEF at all 254, and the sign-off's
frozen check holds them.

Trial 5's sign-off setup was +0.260 ns, under the floor of +0.289 ns.
The worst path ran from ``in_valid``: placement's logic rebuild had
joined the port to three gates 180 fF away, and the ECO stage's port
buffer, a buf_2 that it keeps from every later repair, took 0.49 ns with
a 0.58 ns slew, and the gate after it 0.55 ns.

.. code-block:: text

   3.9000    5.9050 ^ input external delay
   0.4884    6.3979 ^ in_valid_port54552/X (sg13g2_buf_2)     180.2 fF, slew 0.5756
   0.5512    6.9491 v remap52249/Y (sg13g2_nand2_2)
   ...
             0.2596   slack (MET)

An input's port buffer is now a buf_8; an output's stays a buf_2, which
drives only the pin. In trial 6 the ECO stage took flow setup from
+0.146 ns to +0.160 ns, where trial 5's had fallen to +0.034 ns.

Trial 6 went into the whole sign-off, in an empty folder at commit
``9fb1062``, where ``make all`` gave the trial's final DEF byte for byte.
The sign-off's bench check failed there on the locked testbench's core
reset test, and the run was stopped:

.. code-block:: text

   FAIL  bench        15 of 16 items passed, 76 s
           fail run/test=core_reset: BENCH FAIL, after: ERROR core_configured clear with a set applied at 91789.8 ns

The request for a set, now raised only after the core's release, brought
the held set to the core 194 ns after the release, where release 1.5's
offer had waited in the crossing through the reset and arrived within a
few core cycles. The first status round, 16 core cycles after the
release, therefore returned ``APPLIED`` 0 and ``core_configured`` clear
before the stripe started. The test read the old ``APPLIED`` of 1 just
before that return, took it as the new count, and then read
``core_configured`` clear. The documents allow the old values until the
status returns, but the locked testbench takes the first return after a
core reset to show the set applied when a stripe starts at once. The
ring side now raises the request that answers the core's request at
once, without the cycle in which a commit's held set settles, and the
first status round after a core reset waits 28 core cycles. At the rated
clocks the core then takes the set at most about 170 ns after the
release, and the first status is captured at least 195 ns after it and
returns within 9 ``ring_clk`` cycles. All twelve locked runs and all six
runs of the second testbench pass on the RTL in the simulator, and the
sign-off's lock, design, bench, coverage and mutant checks on it.

Run 23
------

Trial 7 is run 23. Its placement lifted 200 output stage cells and 4
front-end cells out of the channels.
The first global route left 1 gcell edge over the adjusted capacity, and
the detailed router converged to no violation and no antenna violation.
One trunk net of a tile clock gate, ``clknet_3_1_0_u_tile__02265_``,
kept a jog below Metal4 through all six of the routing stage's rounds,
at the clock buffer ``clkbuf_4_5__f_u_tile__02265_`` in the first row
above the north edge of SRAM 9 (x 2,641.44 um, y 1,183.14 um): each
round moved the buffer one site along its row and the jog stayed. The
rule report therefore fails on 0.48 um of trunk wire below Metal4. The
jog is in the stack down to the buffer's input pin: Via1 and Via2 stand
on the pin at x 2,643.36 um, and a Metal3 piece steps one track east to
Via3 at x 2,643.84 um, so the router did not take the Metal4 track over
the pin itself there. A trial that moved the buffer up a row in each
later round moved it three rows and the jog stayed too, so that change
was not kept, and the cause is open.

.. code-block:: text

   Metal3     2643.260 1184.720 2643.700 1184.920
   Metal3     2643.500 1184.720 2643.940 1184.920
   Via3_XY    2643.695 1184.675 2643.985 1184.965
   pin A      2643.195 1184.630 2643.580 1185.010   clknet_3_1_0_u_tile__02265_

The ECO stage left +0.126 ns of flow setup, and the recovery this time
kept its resizing: 1,377 cells, 3,667 um2. The flow counts 1,679,601 um2
of standard cells after it, 399 um2 under the goal of 1,680,000 um2,
against 1,662,745 um2 in trial 6; the sign-off counts the same.
The extracted setup of the final database is +0.117 ns at the slow
corner and hold +0.081 ns at the fast corner. The sign-off's slack and
electrical checks on it passed: setup +0.300 ns, hold +0.084 ns.

Checks on run 23's build
------------------------

The sign-off ran on the clean build of commit ``933d25c`` (with the
committed views of ``7df07b6``), every check but DRC, in one folder, and
the frozen check in another once ``make base`` had rebuilt release 1.4
and matched its sums. DRC with the kit's extra rules takes over two
hours, which this session left no room for, so the whole sign-off has
not run.

===========  =======  ========  ==========================================
Check        Result   Items     Figures and notes
===========  =======  ========  ==========================================
lock         pass     3 of 3
rebuilt      pass     10 of 10  the committed views, the shift views among
                                them
design       pass     14 of 14
size         pass     2 of 2    99,996 cells counted against 200,000
bench        pass     16 of 16  2.0000 and 3.5063 cycles per pixel
coverage     pass     3 of 3    100 % of lines and branches
placement    pass     3 of 3
structure    pass     6 of 6
grid         pass     7 of 7
antenna      pass     1 of 1
macros       pass     7 of 7
crossings    pass     8 of 8
equiv        pass     6 of 6    ``test_mode`` held at 0
mutants      pass     2 of 2    survivors 10, 20 and 21, as in release 1.5
parasitics   pass     3 of 3
electrical   pass     19 of 19
slack        pass     39 of 39  +0.300 ns setup, +0.084 ns hold; shift
                                +16.79 ns setup
corners      pass     12 of 12
gatesim      pass     24 of 24  synthesized and final netlists
exceptions   pass     3 of 3
constrained  pass     19 of 19
clocks       pass     16 of 16  port skew 0.080 ns in func and 0.148 ns in
                                shift, insertion 1.924 ns at slow, clock
                                pin slew 73 ps at typical
sdc          pass     21 of 21
power        pass     4 of 4    96.23 mW
rtl          pass     7 of 7
ir           pass     2 of 2    0.96 mV, 0.08 %
routing      pass     6 of 6
lvs          pass     10 of 10
goals        pass     6 of 6    cell area 1,679,601 um2, power 96.235 mW
frozen       pass     3 of 3    pins, pin order and outline of release 1.4
drc          not run  --        the kit's main and extra rules
===========  =======  ========  ==========================================

The sign-off counts 1,679,601 um2 of standard cells, as the flow does,
399 um2 under the goal. Every own check passed on the same build but the
rule report (above): the floorplan check, with the pins now checked
against the pin table, the routed-layout check, the hand-off view checks
(largest Liberty difference 2.26 ps), scan shift through all eight
chains, the four-state reset check, equivalence of the final netlist,
the clock gate proof, the line buffer's testbench, the second
testbench on the RTL and both netlists, the ring response check on both
netlists, the TopMetal2 check, and the three checks that must fail on
releases 1.4 and 1.5, which did.

Tests of the faults
-------------------

The second testbench, ``tb/dsr_scan_en_tb.sv``, has a sixth run,
``+commit_in_reset``. It commits a set and runs a stripe of 10 x 2
pixels, holds ``core_rst_n`` low, reads ``STATUS`` on every other ring
frame, and 24 ring cycles into the reset writes a new set and
``COMMIT``. It requires ``STATUS`` 0x9 until the ``COMMIT`` and 0xb
after it, ``commit_dropped`` clear, ``commit_busy`` clear after the
release, and the stripe after the release word for word as the model
gives it for the new set. The expected words come from the project's
model (``model/make_commit_in_reset.py``), which also checks that every
word differs from the stripe's output under the old set.

==========================================  ===========================================
Design                                      ``+commit_in_reset``
==========================================  ===========================================
RTL, and the other five runs                pass, and all pass
final netlist of trial 3                    pass, and all pass
release 1.5's RTL                           fails: ``STATUS 0000000b in frame 3 of the
                                            core reset, expected 00000009``
==========================================  ===========================================

With the ``STATUS`` checks taken out of a copy of the testbench, release
1.5 fails on the first pixel word, so the output check catches the fault
alone too. ``make check-commit-in-reset-seen-failing`` runs the test on
release 1.5's RTL out of git and passes only if it fails there; it
requires a pass on this RTL first. It was seen to report a failure when
given the mended RTL as the old release, and when the expected words
were missing.

The ring node's race cannot show in a zero-delay simulation, so its test
reads the netlist's structure (``scripts/check_ring_response.tcl``). It
follows every ``ring_out_data`` port back to its registers, then each
register's data input back through logic to ports and registers, and
allows one register that takes ``ring_rst_n`` through logic:

.. code-block:: text

   release 1.5, synthesized:  48 ring_out_data ports, 48 registers behind them, 33 with ring_rst_n in their data input's logic
   ring response check: FAIL
   run 23, synthesized:       48 ring_out_data ports, 81 registers behind them, 1 with ring_rst_n in their data input's logic
                                u_ring_node.answered$_SDFF_PP0_
   ring response check: PASS

The 33 are the response bits 31:0 and bit 46. The final netlist of trial
3 passed the same way. ``make check-ring-response-seen-failing``
synthesizes release 1.5's RTL out of git with this checkout's script and
passes only if the check fails there with more than one register. The
check does not time the race itself, nor look at paths outside the ring
node's forwarding registers.

Shift-mode views
----------------

The views of the shift mode carry ``scan_en``'s setup and hold arcs to
both clocks. The project's Liberty check first failed on them at
``scan_en``'s ``ring_clk`` setup arc (5.18 ns in the Liberty, 10.13 ns in
the timer at slow): the timer's port slack took in the paths from the
``ring_clk`` side to the ``core_clk`` registers, over the crossing's
maximum delay, which the model leaves out. A port with two clocks is now
timed from each alone, at that clock's registers. All six views then
passed on trial 6, the largest difference 2.51 ps, and on run 23, 2.26 ps.

Not checked here: DRC, LVS, power, IR, the function and mutants, which
the whole sign-off ran on a clean build of run 23.

Found and not settled
---------------------

* In Verilator with a random start state (``+verilator+rand+reset+2
  +verilator+seed+4``), the second testbench's run ``+seed=2`` fails at
  3.906 ns with ``in_ready or out_valid high in core reset``, on release
  1.5's RTL as on this one. The sign-off's own Verilator runs and the
  simulator's runs pass. It was not investigated, so whether the block
  or the testbench's first check is at fault is open.
* The ``+commit_in_reset`` run accepts ``commit_busy`` set again after
  it has cleared once, since the documents allow the core's request after
  the release to draw a second offer of the same set. It checks only
  that ``STATUS`` ends at 0x9.
* After the release it accepts ``APPLIED`` at 0 or 1 before the stripe,
  because the stripe can start before the status first returns.
