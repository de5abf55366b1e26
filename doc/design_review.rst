Doorframe-DSR design review
===========================

The architecture was reviewed against the requirements before design work
started, by working concrete cases through it. Each finding below led to
the change stated in the plan and the specification, and each has a test or
run that covers it. Bench runs are named by their ``+test`` argument, and
cases are the files of the same name in ``tests/cases``. Flow and
sign-off figures are those of the run that each row names, and the
current layout is run 22, release 1.5 (``runs/index.rst``).

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 7 9 32 28 24

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - high
     - Validity was taken from the dilated mask. One raw defect then masks
       a 5x5 block in which only the four corners have a usable pair, so
       21 pixels, the defect among them, never fill. A one-pixel scratch
       turns into a five-pixel band left as it was.
     - A neighbour is valid when its raw bit is clear. The mask only
       selects which pixels update, and tile pixels carry the raw bit. The
       specification states what wider defects leave unfilled.
     - Cases speck, vertical_scratch, speck_3x3 and wide_scratch in
       ``+test=cases``, and the model's own check.
   * - DR-2
     - high
     - A separate shift cycle costs N+1 = 8 cycles per two pixels at
       N = 7, which is 4.0 per pixel. With row turnarounds that is 31.2 to
       31.5 Mpx/s against 32. A figure taken inside rows would hide this.
     - The shift is folded into the N-th iteration, so a dirty window
       takes N cycles (3.5 per pixel at N = 7). Both figures are measured
       over whole rows, and the dirty limit is 3.92.
     - ``+test=workload`` and its two figures against the limits (2.0000
       and 3.5074), and the updater loop in the routed timing of run 14
       (+0.290 ns at slow) and in sign-off timing (passed).
   * - DR-3
     - high
     - With W/2 staging columns, the leading updater column's mask still
       waits for a column that loads during the iterations. A pixel can
       then fill from a neighbour that is masked later, and the output
       depends on gaps and stalls.
     - W/2+1 staging columns, so no window iterates before every updater
       column's mask is final. Border pixels are known from their raw bit
       alone.
     - ``+test=stalls`` with seeds 1 and 2, random input gaps and output
       stalls compared word for word with the model, and an RTL assertion
       that a window never starts with a mask pending.
   * - DR-4
     - medium
     - Output bits 62:48 need the center pixel's infrared, which the
       column load dropped. A fixed delay cannot realign it, because the
       time a pixel spends in the tile varies.
     - Row 5 pixels carry their 15-bit infrared through the staging and
       the tile.
     - Bits 62:48 of every output word checked in ``+test=cases`` and
       ``+test=stalls``.
   * - DR-5
     - medium
     - The SRAM's read data arrives at the edge on which the write slot
       samples. Writing column x in that slot stores column x-1's data, so
       row k+1 comes back shifted by k columns.
     - The write slot after the read of column x rewrites column x-1, and
       the last column of a row has a write slot of its own.
     - Cases edges and two_column in ``+test=cases``, and the testbench on
       the netlist with the kit's SRAM model in sign-off (passed on the
       synthesized and the final netlist of run 14).
   * - DR-6
     - high
     - The updater loop has no adder cell. A plain updater needs about
       7.9 ns at the slow corner against 7.8125 ns, and the faster form
       with four averages ahead of the pick costs about 163,000 cells for
       the block, beyond the sign-off capacity.
     - One updater is synthesized at the slow corner first. Its structure,
       gradient width and rounding are set from that run and stated
       bit-exactly in the specification. W stays at 4.
     - Synthesis of one updater at the slow corner (5.66 ns of cells,
       about 1,500 cells an updater), and placed timing at the slow corner
       of run 14 (+0.31 ns before the clock tree, against the 0.39 ns
       allowed below zero).
   * - DR-7
     - high
     - With the front end, ring node and output above the macro stacks,
       the tile had 1.46 to 1.66 mm² for about 1.2 mm² of cells, 75 to
       85 % density with padding.
     - The tile takes the whole center column up to the north pins (about
       2.2 mm², near 57 %). The ring node moves above the west stack and
       the output above the east stack.
     - Floorplan check with the tile region's density (58.4 % in run 14,
       59.8 % in run 11), the global route congestion record, and
       run 11's first global route with no edge over the adjusted
       capacity (run 14: 49 edges by one or two tracks, open).
   * - DR-8
     - high
     - Every reserved Metal5 group covers one or two cell rails. A via
       stack from such a rail to TopMetal1 lands in the group, and leaving
       it out floats a quarter of the rails.
     - Metal4 straps under each TopMetal1 strap collect every rail through
       Via1 to Via3 and reach TopMetal1 only between the groups.
     - Rule report with zero shapes on reserved tracks (run 14), and the
       sign-off grid check (passed on run 14).
   * - DR-9
     - medium
     - Macro input hold is largest at the slow corner (about 1.0 ns on
       A_DIN, up to 1.4 ns on A_ADDR). Write data from the register next
       to the macro fails by about 0.6 ns at slow and 0.25 ns at fast, so
       repair at fast alone leaves slow failing.
     - Hold into the macros is repaired with both corners loaded, with
       room for delay cells in the channels, and the SRAM clock branch
       keeps its early arrival.
     - Hold slack at the slow and fast corners in the final timing of
       run 14 (+0.353 and +0.097 ns) and in sign-off timing (passed on
       run 14). With the two rings' write buses of run 17, hold into the
       SRAMs keeps +0.599 and +0.221 ns on the west ring's ``A_DIN``,
       +0.660 and +0.264 ns on the east ring's, and +0.842 and +0.251 ns
       on the enables and address, at slow and fast (Runs, run 17).
   * - DR-10
     - high
     - After a core reset alone, a stripe started on the core's reset
       settings while the ring held the programmed ones, and every later
       stripe was misframed. A ring reset during the handshake could
       change the held data under the capture.
     - The held set has no reset and changes only while the handshake is
       idle. After a core reset ``in_ready`` stays low until a full set
       has arrived. N and the width are clamped when a set is applied.
     - ``+test=core_reset``, ``+test=ring_reset`` and
       ``+test=both_resets``: each reset in mid-traffic, in every cycle of
       the handshake, at its minimum length, with an access in the first
       cycle after it.
   * - DR-11
     - medium
     - The ring has no ready. With the forwarding register in reset,
       every frame that arrives during a ring reset is lost, those of
       other nodes included.
     - The forwarding register has no reset and copies ``ring_in`` every
       cycle. Only the serving logic and the registers are reset, so
       frames pass unserved.
     - ``+test=ring`` and ``+test=ring_reset``, with frames for this node
       and for others during and right after the reset.
   * - DR-12
     - medium
     - A configuration spans several registers. A stripe that starts
       between two writes of one update runs on a mixture, such as a new
       threshold with the old mix.
     - A commit copies all settings into the held set at once. The core
       applies only complete sets, at a stripe start, and counts them in
       ``APPLIED``.
     - ``+test=update``, with an update written while a stripe runs and a
       stripe start between its writes.

Second review
-------------

The changed plan was reviewed again in the same way, and DR-13 to DR-16
were fixed. DR-17 came from a bench run on the RTL that committed a set
while the core waited idle between stripes.

.. list-table::
   :header-rows: 1
   :widths: 7 9 32 28 24

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-13
     - high
     - Corrected infrared was clamped to 15 bits before the defect test.
       On bright film (around 60,000) a dust speck near 40,000 clamps to
       the same value as its surroundings and is missed.
     - The running average and the comparison use the full 16-bit value.
       Only the line-buffer word carries it divided by two.
     - Case bright_dust in ``+test=cases``, and the model's own check.
   * - DR-14
     - high
     - After power-up the core took the held set, which has no reset and
       holds random data, and opened its input.
     - ``set_valid`` is cleared by a ring reset and set by a commit. The
       held set is offered only while it is set, so ``in_ready`` stays
       low until software has committed.
     - ``+test=core_reset`` and ``+test=both_resets``.
   * - DR-15
     - medium
     - A commit made while an earlier one was still waiting in the
       crossing had no defined outcome.
     - The core copies every offer into its shadow set and applies the
       newest at a stripe start. A commit while ``commit_busy`` is set is
       ignored and sets ``commit_dropped``.
     - ``+test=update``.
   * - DR-16
     - medium
     - A ring reset at the edge of a commit could leave the held set with
       some registers cleared and others not.
     - The setting registers and the commit logic take the synchronized
       ring reset synchronously, so the held set loads either the old or
       the new values in full.
     - ``+test=ring_reset``, with the reset in every cycle of the
       handshake.
   * - DR-17
     - medium
     - With a stripe started as soon as the previous one had drained, a
       set committed while the core waited between frames reached only
       the stripe after next, so a corrected commit before the DMA starts
       did not apply.
     - A stripe starts with the transfer of its first word, and the
       newest shadow set is applied on that edge.
     - ``+test=update``, with two commits while the core waits idle.

After the RTL freeze
--------------------

DR-18 changed the frozen RTL for a layout rule. It came from the rule
report of run 14 and from the access computation in "Runs 12 to 14: own
parasitics and held clock trunks" (section Clock-gate CLK pins).

.. list-table::
   :header-rows: 1
   :widths: 7 9 32 28 24

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-18
     - medium
     - Run 14's rule report counts 108 jogs, 28.50 um of clock trunk wire
       below Metal4, at the CLK pins of the clock gates
       (sg13g2_slgcp_1). In no orientation that a row allows does that pin
       hold a crossing of a Metal2 and a Metal3 track at which a Via1 pad
       fits inside the pin, so the flow writes no via stack there and the
       router reaches the pin below Metal4, against the trunk rule.
     - The clock gate wrapper instantiates sg13g2_lgcp_1, the same latch
       gate without a test input, whose CLK pin holds such a crossing in
       every orientation. ``test_enable`` (``scan_en`` in every instance)
       is ORed into its enable ahead of the latch. Synthesis bars the gate
       with a test input.
     - ``make clock-gate-equivalence``: the new wrapper is proved equal to
       the old one in both directions, latch included, and the proof
       fails on copies with AND in place of OR, without ``test_enable``,
       without the latch, or with a latch open while the clock is high.
       The twelve bench runs, coverage (454 of 454 lines, 157 of 157
       branches) and mutants (27 of 30, 20 of 20) pass, as in the record
       of mutant survivors. On run 16's final netlist the scan-shift
       check passes (8 chains). The gate enables, which now pass the OR
       ahead of the latch, keep +0.503 ns of setup at the slow corner
       and +0.329 ns of hold at the fast one (run 14: +0.717 and
       +0.290 ns). The rule report of run 16 counts no trunk wire below
       Metal4 (Runs, runs 15 and 16).

Release 1.3
-----------

DR-19 and DR-20 were found when the line buffer's ring of macros was
planned for release 1.3. DR-21 is the RTL change after freeze that
carries them out. Its reason is the power breakdown of run 16 (Runs,
power breakdown of run 16), in which the ten SRAMs draw 51.2 of the
128.0 mW and every column rewrites all ten of them.

.. list-table::
   :header-rows: 1
   :widths: 7 9 32 28 24

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-19
     - high
     - With one ring of ten macros, any macro can hold any window row, so
       all 640 read bits would meet in one rotation at the tile's centre
       and fan back out to rows 1 to 10. That is about 576 wires east to
       west on the west side and 640 on the east, some 220 to 240 um of
       the tile's height at the adjusted capacity, in the tile's east-west
       traffic that is already its remaining congestion.
     - Two rings of five macros, one per stack. The west ring holds
       window rows 1 to 5 and takes the live row, the east ring holds rows
       6 to 10 and takes window row 5. Each rotation stays at its stack,
       and one 64-bit link crosses the tile, as in release 1.2.
     - ``make check-line-buffer``, over stripes of 11 to 17 rows so that
       both pointers wrap. The tile region's density and the first global
       route of run 17 against run 16, and its power check (Runs, run 17).
   * - DR-20
     - medium
     - Run 14's worst sign-off path ran from macro 8's read register into
       the column load's luma (+0.480 ns at sign-off, +0.119 ns in the
       flow). Three multiplexer levels of a rotation, about 0.3 ns each at
       the slow corner, and the wire to it in the same cycle would leave
       that path near -0.8 ns.
     - A column register after the rotation, with the padding and row-end
       flags. The column stream's latency grows by one cycle.
     - The twelve bench runs with the longer latency, the line buffer
       testbench's latency check, and the flow and sign-off timing of the
       read-register paths of run 17 (Runs, run 17).
   * - DR-21
     - medium
     - Every column wrote all ten macros, macro k with what macro k-1
       returned, so each write slot cost ten macro writes of about 80 pJ.
       In the first layout of the two-ring RTL, the east ring's write data
       came from the west read registers through the rotation, and missed
       setup at the east macros' A_DIN by 1.63 ns at global route, since
       that path crossed the whole die in the cycle after the read
       registers load.
     - The two rings of DR-19 with a pointer each. A write slot enables
       and writes only the two macros of its row, each ring's write data
       is one bus to its five macros, and the east ring's is window row 5
       of the column register. A write with no read beside it waits until
       its column has reached the column register, so a width-1 row takes
       four cycles instead of three.
     - The twelve bench runs of the locked testbench, unchanged. ``make
       check-line-buffer``: the columns against the testbench's own row
       map, and assertions that each write slot writes exactly the two
       macros of its row and that no macro is enabled outside its slots.
       ``make check-line-buffer-seen-failing``: the testbench fails on 13
       bad copies of the RTL, among them pointers that step a row late.
       Coverage 497 of 497 lines and 167 of 167 branches, mutants 27 of 30
       and 20 of 20. The power check of run 17 (Runs, run 17).

Release 1.4
-----------

DR-22 to DR-25 were found when the area recovery of release 1.4 was
planned. They change no RTL; each is met by the flow and shown by the runs
it names. The area breakdown of run 17 (Runs, area breakdown of run 17)
gave the causes, the trials and runs 18 to 20 (Runs, runs 18 to 20)
the figures, and run 21 is the release (Runs, whole sign-off of run 21).

.. list-table::
   :header-rows: 1
   :widths: 7 9 32 28 24

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-22
     - high
     - The flow's worst setup path read 0.225 to 0.259 ns less than the
       sign-off's (runs 12 and 17), mostly the library revision. A recovery
       that takes the flow's worst paths to 0 ns leaves the sign-off near
       +0.23 to +0.26 ns, below the floor of +0.289 ns. Run 19 showed a
       smaller gap: the flow's +0.100 ns read +0.277 ns in the sign-off's
       slack check, so even the flow's floor of +0.1 ns was not enough.
     - The recovery stage keeps the slack that the ECO stage left and
       stops below +0.1 ns of flow setup at the slow corner. The ECO stage
       keeps 0.16 ns (0.1 ns before run 20), and every candidate final
       database goes through the sign-off's slack check (``--only slack``
       with a folder of its own) before it is taken, and from run 21 on
       its electrical check with it (``--only slack,electrical``).
     - The slack checks of runs 19 to 21 (Runs, runs 18 to 20 and whole
       sign-off of run 20), and the whole sign-off's and the release run's
       setup slack of run 21, +0.294 ns against +0.289 ns (Runs,
       whole sign-off of run 21).
   * - DR-23
     - high
     - With recovery before the ECO stage's hold repair, the pixel
       registers' D pins end both the updater loop (the worst setup path)
       and the short shift and load legs. A delay cell there took setup to
       -0.569 ns before (hold margin record), and removing buffers brings
       hold near the +0.064 ns floor, so the repair adds delay cells of
       16.3 um2 for buffers of 9.1 um2.
     - The recovery is a stage of its own after the ECO stage
       (``flow/recover.tcl``). It only gives cells a smaller size and
       removes none. It leaves alone the hold delay cells, the clock tree,
       clock gates, flops, port buffers and every cell whose hold slack in
       either mode at either corner is under the hold margin plus its own
       delay. Slew, capacitance and fanout are repaired after it, and hold
       to its margin, and the stage stops on any setup under its floor.
     - Flow timing in both modes at slow and fast after the recovery
       stage, the whole sign-off's hold slack of run 21, +0.093 ns
       against +0.064 ns, and the area by origin before and after (Runs,
       runs 18 to 20 and whole sign-off of run 21; release 1.4 notes).
   * - DR-24
     - medium
     - The kit's Liberty limits fanout to 8, and a luma bit has more than
       24 loads, so a driver sized for the load cannot replace the pixel
       registers' buffer trees without failing the sign-off's electrical
       check.
     - Only the buffers above the smallest tree that meets the limit,
       ceil((n - 8) / 7) for n loads, count as recoverable on those nets.
       The recovery stage removes no buffer, and the trial that removed
       the synthesized buffers before placement (trial I) grew the area.
     - The breakdown's table of buffer trees against that least tree
       (Runs, area breakdown of run 17: 805 luma nets, 2,767 buffers
       against 1,070) and the sign-off's electrical checks. Run 20's found
       no fanout or capacitance miss but failed on the slew at six SRAM
       data pins, where one write-data net feeds five macros (Runs, whole
       sign-off of run 20). Run 21 buffers SRAM pins over their slew
       limit, and its whole sign-off's electrical check passed, 19 of 19
       (Runs, whole sign-off of run 21).
   * - DR-25
     - medium
     - A recovery step after the last setup repair runs after the first
       global route, so it cannot change that route, which the plan
       required back at 0 edges. None of run 17's ten trials reached 0,
       and those that cut the channel spots lost up to 0.75 ns at the
       global route.
     - The changes that reach the first global route (the clock tree's
       repair, and hold cells at the clock tree) are judged there, with
       run 17's 4 edges as the most allowed. The channel mouth is a
       floorplan item of its own and was not touched; its spot did not
       come back in runs 18 to 20.
     - The first global route of every trial and run (Runs, runs 18 to
       20): run 21's, built again by the whole sign-off and the release
       run, leaves 1 edge. The router left no violation.

Release 1.5
-----------

Release 1.4 left one state of the test controls undefined. With
``scan_en`` high and ``test_mode`` low every clock gate opened and every
gated register loaded in every cycle, and the specification gave no
output there. The mutant check found it: its mutant 10, the SRAM
disable without ``test_mode``, shows only in that state (the mutant
survivors record). Release 1.5 defines it: while ``test_mode`` is low,
``scan_en`` has no effect. One qualifier, ``scan_en`` AND ``test_mode``,
replaces ``scan_en`` at every user, and the layout is an ECO on release
1.4's routed database (run 22). DR-26 to DR-30 were found when that
change was planned.

.. list-table::
   :header-rows: 1
   :widths: 7 9 32 28 24

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-26
     - high
     - With the RTL and the functional SDC changed in place and no
       netlist or database committed, ``make all`` in an empty build
       folder synthesizes the new RTL and lays out a new design, not run
       21. Dropping the case analysis on ``scan_en`` alone changes port
       buffering and repair, the ECO lands on a base that already has the
       qualifier, and nothing compares it with run 21.
     - ``make base`` rebuilds release 1.4 from its commit's RTL,
       constraints and design file, out of the repository's history, and
       checks its netlist and slow and fast parasitics against the sums
       that release 1.4 recorded. A checkout without that history stops
       there with a message. The ECO stage starts from that base, and the
       sign-off's frozen check compares the final layout with the base's
       DEF, keeping placement, pins, pin order and outline.
     - Two base builds in an empty folder, with release 1.4's flow and
       with this one, both equal to release 1.4's sums, and the base of
       the whole sign-off (Runs, run 22). The frozen check: 2 cells
       added, none removed, resized or moved, 4 nets rerouted (Runs,
       whole sign-off of run 22).
   * - DR-27
     - high
     - Run 21 has no port buffer on ``scan_en`` or ``test_mode``: both
       are held by case analysis in every mode, and the ECO stage skips
       the test controls. Once the functional mode leaves ``scan_en``
       free, a qualifier hung on the raw port fails the sign-off's
       electrical check for a buffer at each switching port.
     - The ECO adds a port buffer on ``scan_en`` ahead of the qualifier.
       Its port check skips only ``test_mode``, which stays held in both
       modes and feeds the qualifier from its port net.
     - The ECO stage's port check, 0 ports without a buffer, and the
       sign-off's electrical check, 19 of 19 (Runs, run 22 and whole
       sign-off of run 22).
   * - DR-28
     - medium
     - The scan stage connected every SCE pin to the ``scan_en`` port
       net by name, and the equivalence job and the sign-off's
       ``[[inserted]]`` entry held both test controls at 0. A later full
       implementation would leave all 10,320 scan flops on the raw port,
       and an ECO that moved only part of the tree would pass both.
     - The scan stage finds the qualifier's output by query and falls
       back to the port net only where the netlist has no qualifier. The
       equivalence job and ``[[inserted]]`` hold only ``test_mode`` at 0,
       so ``scan_en`` is free in every proof.
     - The scan stage on the base (the port net, release 1.4's sums) and
       on the new synthesized netlist (the qualifier's output). The
       equivalence job on the synthesized and final netlists, and the
       sign-off's equiv, rtl and gatesim checks with ``scan_en`` free.
       The second testbench on the RTL and both netlists, and its failure
       on release 1.4's RTL and final netlist (Runs, run 22).
   * - DR-29
     - medium
     - The locked testbench already has twelve runs, so the new test is
       a second testbench, which the sign-off counts for mutants but not
       at a release. A qualifier written as an operator draws mutants
       that act only with ``test_mode`` high (its ``scan_en`` input stuck
       at 1, its output stuck at 0), which a test with ``test_mode`` low
       never exercises.
     - The qualifier is a kit AND cell in a wrapper, as the clock gate
       and the reset bypass are, so synthesis keeps it as one cell ahead
       of the tree. The second testbench has a capture run, with
       ``test_mode`` high and ``scan_en`` low, which catches the stuck
       input. The release's count is stated as the locked testbench's.
     - The sign-off's mutant check with both testbenches, 27 of 30 and
       20 of 20, and with the locked one alone, 26 of 30 and 20 of 20;
       the mutant survivors record.
   * - DR-30
     - medium
     - Free sites beside a scan flop or a four-input cell are the empty
       sites that the padding rule keeps, and the rule report counts a
       filler-only site as empty. A qualifier or port buffer legalized
       there gives padding violations, which must be zero.
     - Only the two new cells are legalized, into windows of fillers
       alone with one more filler site on each side, with every other
       cell locked, and the stage stops if either moves.
     - The rule report on the ECO'd layout: 0 padding violations (Runs,
       run 22 and whole sign-off of run 22).

Release 1.6
-----------

Release 1.5 had three faults. A ``COMMIT`` written while the core was
held in reset was dropped, because the core's request for a set was
raised in reset and drew an offer that the core could not take until its
release. A read frame at the ``ring_clk`` edge where ``ring_rst_n`` fell
could leave part response and part request, because the asynchronous
reset reached the select of 33 forwarding bits. The scan enable tree had
no slack in any mode, because the functional mode held ``test_mode`` low
and the shift mode held ``scan_en`` high, so the qualifier's output was a
constant in both. Release 1.6 mends all three in the RTL and the shift
constraints and lays the design out again (run 24), which the whole
sign-off and a release run passed. DR-31 to DR-37 were found when those
changes were planned and laid out.

.. list-table::
   :header-rows: 1
   :widths: 7 9 32 28 24

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-31
     - high
     - The core's request for a set reset to 1. In a core reset the ring
       side offered the held set at once, the offer waited in the
       crossing until the release, ``commit_busy`` read set through the
       reset and every ``COMMIT`` meanwhile was dropped. The first stripe
       after the release ran with the old set.
     - The request resets to 0 and rises on the first ``core_clk`` edge
       after the release, from a flop that the reset clears
       (``core_running``). The ring side answers it at once, without the
       cycle in which a commit's held set settles, and the first status
       round after a core reset waits 28 core cycles, so that with a set
       held and the source ready the core starts a stripe before the
       status first returns, as it did before.
     - The second testbench's run ``+commit_in_reset``, which follows the
       failing sequence at the rated clocks and checks ``STATUS`` through
       the reset, the ``COMMIT`` and the stripe after the release word
       for word. It passes on the RTL and both netlists and fails on
       release 1.5's RTL. The locked testbench's core reset test, which
       failed on the request alone (Runs, run 23).
   * - DR-32
     - high
     - ``addressed`` took the ring reset, which the reset port clears
       asynchronously, and through ``reg_read`` selected the data inputs
       of the forwarding register. A frame at the edge where the reset
       fell could leave with command 2 or 3 and data that was partly the
       register's value and partly the request's. A zero-delay
       simulation cannot show it.
     - The forwarding registers keep the frame, the read data and the
       decision to answer in separate flops, and the response bits are
       selected after them by the decision flop alone. ``ring_out`` stays
       one ``ring_clk`` cycle behind ``ring_in``.
     - The ring response check on the synthesized and final netlists:
       of the 81 registers behind ``ring_out_data``, one takes
       ``ring_rst_n`` through logic. On release 1.5's synthesized RTL it
       finds 33 and fails (Runs, run 23).
   * - DR-33
     - medium
     - The scan enable tree to 10,355 SCE pins, the clock gates and the
       SRAM disables had no arrival in any mode, the hand-off views had
       no ``scan_en`` arc, and the layout constraints that left both test
       controls free were read by nothing.
     - The shift mode holds only ``test_mode`` and gives ``scan_en`` the
       scan inputs' budget from each clock's side, so the flow's hold
       repair in both modes and the sign-off time the tree at every
       corner. Shift-mode views carry its arcs. The unread constraints
       were removed.
     - The sign-off's slack, sdc and constrained checks in the shift mode
       at every corner, and the Liberty check of the shift views against
       the timer, per clock, on a clean build of run 23 (Runs, run 23).
   * - DR-34
     - high
     - The RTL changes reach registers that the scan chains, the
       synthesis and the crossing checks all see, so patching release
       1.5's routed layout would need a functional patch with new scan
       flops. A new layout of a changed netlist lands on a new placement,
       which can lose routability or the setup margin of release 1.4.
     - The design is laid out again from synthesis, and the sign-off's
       frozen check holds the pins, pin order and outline to release 1.4.
       Each trial goes through the sign-off's slack and electrical checks
       before it is taken.
     - Run 23's seven trials, and the whole sign-off of run 24 on a
       clean build, the frozen check at 3 of 3 among its checks (Runs,
       run 23; whole sign-off of run 24).
   * - DR-35
     - medium
     - With the functional mode leaving ``scan_en`` free since release
       1.5, the ECO stage's port check still skipped both test controls,
       so a full layout could leave ``scan_en`` without a port buffer
       unnoticed.
     - The port check skips only ``test_mode``, which case analysis holds
       in every mode.
     - The ECO stage's count of ports without a buffer, 0, and the
       sign-off's electrical check (Runs, run 23).
   * - DR-36
     - medium
     - The response select after the forwarding registers adds a gate
       between each ``ring_out_data`` register and its pin, and 33 more
       registers to the ring's scan chain.
     - The ring outputs keep 22 ns of the 40 ns period inside the block,
       and chain 7 is stitched like the others.
     - The port budgets in the sign-off's slack check, the Liberty check
       and the scan shift simulation through every chain on a clean build
       of run 23 (Runs, run 23).
   * - DR-37
     - medium
     - The router set one tile clock net's Via3 a track along Metal3
       from the via stack at a clock buffer's input beside SRAM 9, in
       every round of routing and cell moves, so the rule report failed
       on 0.48 um of trunk wire below Metal4 (run 23).
     - After the rounds, the routing stage edits such a wire: the Via3,
       the Metal4 wire from it and the via up to Metal5 move back over
       the stack, and the Metal3 run gives way to the stack's patch
       (``flow/trunk_jogs.tcl``). The detailed route that follows checks
       the edited wire with all other wires.
     - The rule report of run 24, with no trunk wire below Metal4, the
       router's count of no violation after the edit, and the
       sign-off's routing, DRC and LVS checks on run 24 (Runs, run 24;
       whole sign-off of run 24).
