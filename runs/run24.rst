Run 24: the trunk jog straightened
==================================

Run 24 is run 23's flow with one change in the routing stage: a trunk
jog that the stage's rounds leave below Metal4 is straightened on the
wire. Run 23's rule report failed on such a jog, so run 23 could not be
signed off. Run 24 is built clean from synthesis, and it is the layout
of release 1.6.

The jog
-------

In run 23 one trunk net of a tile clock gate,
``clknet_3_1_0_u_tile__02265_``, ran 0.48 um along Metal3 at the input
of the clock buffer ``clkbuf_4_5__f_u_tile__02265_``, in the first row
above the north edge of SRAM 9. The routing stage writes a via stack on
every trunk pin. At this pin the router kept the stack's Via1 and Via2
at x 2,643.36 um and set Via3 one track east, at x 2,643.84 um, with a
Metal3 piece between them. From Via3 the net's Metal4 wire ran straight
south 1.68 um to a Via4 under its Metal5 wire, which came from the
west and ended 0.2 um past that via. Each of the stage's six rounds
routed the net again, and from the second round on moved the buffer one
site first: the jog came back every time, one track east of the stack.

The wires round the pin left the Metal4 track over the stack free. The
buffer's own output stack, 0.96 um west, is the nearest Metal4 shape:
0.615 um from where a Metal4 wire over the input stack would stand,
against the trunk rule's spacing of 0.42 um. The net's Metal5 wire
already passes over the stack. Why the router took the next track is
not known.

The change
----------

``flow/trunk_jogs.tcl`` edits such a wire after the rounds. It reads
the net's wire into paths, and where the only wire below Metal4 is one
run along Metal3 from a via stack to a Via3, and the Metal4 wire from
that Via3 is one straight piece to a single via up to Metal5 at the end
of a straight Metal5 wire, it moves the Via3, the Metal4 wire and the
via up over the stack, moves the Metal5 wire's end with them, and puts
the stack's Metal3 patch (0.2 x 0.72 um, turned towards the old jog) in
place of the Metal3 run. Any other shape of jog is left as it is and
reported, so the rule report would fail on it. The detailed route that
follows in the same stage, of all other nets with the trunks held and
then of all nets, checks the edited wire with the rest.

On run 23's routed database the edit moved the via by 0.48 um. The
router's two following passes found 298 violations with the trunks
held at their widened size, as in run 23 itself, and none once they
were released, and left the edited wire as it was. No trunk net had
wire below Metal4 after them.

Build
-----

Commit ``debbff4`` was built by ``make all`` in an empty build folder of
a fresh clone, in 17 minutes at four threads. The clock-tree database
equals run 23's byte for byte, and the routing stage's log equals run
23's up to the end of its six rounds but for run times, the jog
included. The straightening then reported:

.. code-block:: text

   trunk jog: clknet_3_1_0_u_tile__02265_: via up moved by -0.48 um onto the stack at 2643360 1184820
   trunk nets with wire below their layers after straightening: 0
   routing violations: 0
   antenna violations: 0

The ECO stage left +0.126 ns of flow setup, as in run 23. Of the final
DEF's 121,092 nets, 86 have other wires than run 23's: the edited net
and nets that the later passes routed round it. The recovery resized
1,380 cells for 3,681 um2 (run 23: 1,377 and 3,667 um2).

=======================================  ===============  ===============
Figure                                   Run 23           Run 24
=======================================  ===============  ===============
flow setup at slow, hold at fast (ns)    +0.117, +0.081   +0.117, +0.081
standard cells (um2)                     1,679,601        1,679,586
first global route over capacity         1 gcell edge     1 gcell edge
router and antenna violations            0, 0             0, 0
trunk wire below Metal4 (um)             0.48             0.00
trunk wire above Metal5 (um)             0.00             0.00
padding violations, reserved shapes      0, 0             0, 0
sign-off setup, hold (ns)                +0.300, +0.084   +0.300, +0.084
sign-off electrical                      19 of 19         19 of 19
=======================================  ===============  ===============

The sign-off figures of the table come from its slack and electrical
checks on this build (``--only slack,electrical,goals``; the goals check
needs the other checks' figures and reported none). The whole sign-off
of the same build is its own record (Runs, whole sign-off of run 24).

The committed hand-off views and the layout picture are run 24's. Every
Liberty view changed by the 86 nets' parasitics, and the LEF by the
edited net's obstructions.

Verilator with a random start state
-----------------------------------

Run 23's record left open why the second testbench's run ``+seed=2``
fails in Verilator with a random start state. The testbench was built
with Verilator alone, as the sign-off builds its benches, and run with
``+verilator+rand+reset+2`` and twelve start seeds. A copy of the
testbench that prints the reset synchroniser's second stage, the core's
reset and the two stream controls at 0.2 ns showed the cause:

.. code-block:: text

   seed  released  core reset  in_ready  out_valid  result
   4     0         0           1         1          in_ready or out_valid high in core reset at 3.906 ns
   9     0         0           0         0          pass
   11    0         0           1         0          in_ready or out_valid high in core reset at 3.906 ns
   12    0         0           0         0          pass
   others 1        1           --        --         pass

The run fails exactly where the synchroniser's second stage starts at 0
and a stream control starts at 1. The synchroniser's output is then low
from the first instant, and never falls, so the registers whose
asynchronous reset it drives see no falling edge and keep their random
values until the first ``core_clk`` edge, 3.906 ns in, where the
testbench's check looks. A low level on an asynchronous reset holds the
register cleared in silicon. This is the way a simulator models such a
reset from a random start, not a fault of the block; the testbench and
the RTL are unchanged. Runs from a random start with the synchroniser
starting at 1, and all runs in the sign-off, pass.

A second failure came from the same probing. Built with Verilator's
``--public-flat-rw``, which keeps every signal reachable, the second
testbench fails on output data (``+seed=2``: stripe 5 word 94 of the
iterations case; ``+seed=1 +workload``: stripe 0 word 394 of the wide
case; ``+seed=3`` passes). Such a build draws other random values, so
its stimulus differs from that of the usual build from the first
``scan_en`` change on. Its cause was traced in the ``+seed=2`` run:

* A copy of the testbench wrote every change of the block's input ports,
  to the picosecond, and every transfer on its outputs. A replay
  testbench drove the recorded inputs into the RTL in the simulator and
  in Verilator builds with and without the option: all three gave the
  recorded output transfers, 4,835 lines, with no difference, and the
  same again with ``ring_clk`` moved 1 ps off the two edges where it
  rose with ``core_clk``. The block does the same with the same inputs
  in every simulator tried.
* The replay's input log shows the block taking input word 189 of the
  stripe twice, at 98,349.174 ns and 98,364.798 ns, with ``in_valid``
  high and the same data both times, so that every later word stood
  one place late in the stripe.
* In the failing build the testbench saw the first transfer at its
  rising edge, but its stream process, which waits for each falling
  ``core_clk`` edge to count the transfer and drive the next word, did
  not wake at 98,353.080 ns: it woke at the falling edges before and
  after that one only. It therefore drove the old word again, and the
  block took it, as the stream's rules allow.

So in that build the simulator misses a falling edge in the testbench's
stream process; the block is not at fault there. That build also warns
that the output stage's ``entry`` array has several driving blocks with
different clocking (each entry is written by its own block on its own
gated clock, ``rtl/dsr_output.sv``); a copy with each entry in a
variable of its own, and no warning, failed in the same way, so the
warning is not the cause. Whether the usual build can miss an edge in
the same way under other stimulus is not known. Neither the testbench
nor the RTL was changed, and the probe copies were not committed. The
sign-off's Verilator runs, the simulator's runs and the builds without
the option pass.
