Mutant survivors
================

The sign-off's mutant check on the RTL with the new clock gate wrapper
(Doorframe-DSR design review, DR-18) leaves three survivors, numbered as
in ``mutants/mutants.csv`` of that run. The draw follows the text of each
expression, so the wrapper's new lines moved it: three of its mutants now
lie in the wrapper, and all three are caught. Mutants 19 and 20 are the
equivalent mutants of the earlier draw, unchanged. Mutant 10 is the change
that the earlier draw set aside, and no test at the ports can see it in
any mode that the specification defines. The bench is unchanged.

.. list-table::
   :header-rows: 1
   :widths: 8 34 24 34

   * - Mutant
     - Change
     - Answer
     - Evidence
   * - 10 (all)
     - ``dsr_sram.sv:20``: ``test_mode`` stuck at 1 in
       ``test_mode && scan_en``, the SRAM disable of
       ``u_line_buffer.g_buffer[5]``
     - none: it shows only with ``scan_en`` high and ``test_mode`` low
       (below)
     - The bench holds both test controls low, as the functional
       constraints do.
   * - 19 (all)
     - ``dsr_tile.sv:156``: position 7, row 8, present flag of
       ``half_flags`` stuck at 0
     - equivalent (below)
     - Same mutant as 19 of the earlier draw. Probe below
   * - 20 (all)
     - ``dsr_tile.sv:165``: position 8, row 10, raw bit of the shift by
       W/2 stuck at 0
     - equivalent (below)
     - Same mutant as 20 of the earlier draw. Probe below

The mutants in the wrapper are 4 (``gate_enable`` inverted at the gate's
GATE pin in tile position 4, row 1), 95 (``enable`` stuck at 0 in
``enable | test_enable`` in position 1, row 8) and 108 (the same in
``u_regs.u_held_gate``). The first two are caught by ``ring_reset`` and
the third by ``ring``.

Mutant 10: the SRAM disable
---------------------------

The SRAM wrapper's macro enable is ``(read || write) && !(test_mode &&
scan_en)``, and the mutant's is ``(read || write) && !scan_en``. The
two differ only while ``scan_en`` is high and ``test_mode`` low. Functional
operation holds both low, shift holds both high, and a scan capture has
``test_mode`` high, so the mutant acts as the RTL in each. With
``scan_en`` high and ``test_mode`` low every clock gate stands open and
every gated register loads in every cycle, and the specification gives
no output to check there. A test that raised ``scan_en`` in functional
operation would therefore check the RTL's own behaviour, not the
specification, so none is written.

On the frozen RTL the same change (mutant 9 of that draw) was set aside
by the sign-off, which sets aside a mutant that shows only when a clock
gate's test pin rises while ``[[inserted]]`` holds that input at 0.
``scan_en`` was then the SCE pin of every sg13g2_slgcp_1. It now enters
the gate's enable through the OR, the sign-off no longer finds a test pin,
and the mutant stays a survivor.

Mutants 19 and 20: the empty staging columns
--------------------------------------------

With W = 4 the tile has positions 0 to 8 (LAST): the window 0 to 5 and
the staging columns 6 to 8. ``half_flags`` at positions 7 and 8 take the
column input (``g_half_column``, since 7 + 2 and 8 + 2 lie beyond LAST),
and both mutants (and 31 of the earlier draw) change a bit that these
positions load only in a shift by W/2 (``shift_half``). That value is
never used:

* ``shift_half`` needs the staging full (``staged`` = 3) and then
  ``column_ready`` is low, so no column loads in that cycle (the RTL's
  ``half_unloaded`` assertion). After it ``staged`` is 1: position 6 holds
  the column that was at 8, and positions 7 and 8 hold nothing. What they
  took from the column input is a value of no column.
* A column enters at the first empty staging position, ``W+2+staged``
  (one less in a cycle that also shifts by one), and overwrites whatever
  that position held, flags included.
* A shift by one moves position p+1 into p. Positions up to
  ``W+1+staged`` hold columns before the shift, and after it positions up
  to ``W+1+staged'`` take only from positions that held columns, or from
  the loading column. An empty position's content therefore moves only
  into positions that are still empty.
* Everything that reads ``present`` or ``raw`` of a position reads only
  positions that hold columns: the updaters and ``known`` (positions 0 to
  5), ``window_padding`` (0 to 5), the emitted pixels (1 and 2), the mask
  write at positions 4 to 6 (``present_next`` reads position 7 only with
  ``shift_one`` and a load into position 8, which cannot coincide: in a
  shift by one a column loads at ``W+1+staged``, which is 8 only with
  ``staged`` = 3, when the staging is full and takes no column), and the
  shifts as above.

So no output, valid or not, can differ in any cycle from reset on. The
sign-off's proof of equivalence runs on the whole tile and does not
finish in its time, which leaves them as survivors.

The argument was checked on a probe copy of the frozen tile, built
outside the repository and not kept: a poison bit per position is set by
what a shift takes from the column without a load and moved with the
shifts, and an ``$error`` fires if a position that holds a column (0 to
``W+1+staged``) ever holds poison. In all twelve runs, clean and with
mutants 19, 20 and 31 on together, it never fired, while poison stood in
the empty positions (4,609 shifts by W/2 and 93,211 poisoned
position-cycles in ``workload`` alone), and every run passed. No RTL
file but the clock gate wrapper has changed since the freeze, and the
wrapper's function is proved equal to the old one, so the probe's result
stands.

Earlier draw
------------

The frozen RTL with the bench before commit ``21cebf2`` left five
survivors. Two were answered by tests in that commit, and three were the
equivalent mutants above.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Mutant
     - Change
     - Answer
   * - 18
     - ``dsr_front_end.sv:270``: bit 15 of green's ``mix_g * G[15:8]``
       stuck at 0
     - ``front_end``: flat stripes with one channel's mix and color high
       byte at 0xc0 or more (the hand mutant failed on seeds 1 to 4)
   * - 100
     - ``dsr_sync.sv:13``: the status request's first synchroniser stage
       without reset
     - ``both_resets``: a core reset 64 to 89 ns after a ring reset's
       release (the hand mutant failed on seeds 1 to 8)
   * - 19, 20, 31
     - positions 7 and 8, bits loaded only in a shift by W/2
     - equivalent (above)

Evidence
--------

``signoff run signoff/dsr.toml --only lock,design,bench,coverage,mutants
-j 4`` on the working tree with the new wrapper:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  coverage     3 of 3 items passed, 113 s
   PASS  bench        16 of 16 items passed, 114 s
   PASS  mutants      2 of 2 items passed, 445 s
   all:     90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
   control: 100 % (at least 70), 20 of 20 caught (1 others proved equivalent)
   figures: bench_clean_cycles_per_pixel=2 bench_dirty_cycles_per_pixel=3.5074
            bench_mix_cycles_per_pixel=2.2122 bench_cycles=63987
   SIGNOFF PARTIAL dsr (not signed off): 5 passed

Coverage reached 454 of 454 lines and 157 of 157 branches. An earlier
run of the same groups on the same RTL gave the same draw and the same
verdicts.

==========================  ==============================  ======================
Figure                      Frozen RTL (release 1.1)        New wrapper
==========================  ==============================  ======================
all                         27 of 30, 1 equivalent,         27 of 30, 1 equivalent
                            1 set aside (9)
control                     20 of 20, 1 equivalent          20 of 20, 1 equivalent
survivors                   19, 20, 31                      10, 19, 20
bench figures               2, 3.5074, 2.2122, 63987        2, 3.5074, 2.2122, 63987
==========================  ==============================  ======================

Not checked here: the bench on the synthesized and final netlists
(``gatesim``), which needs the layout of run 15.

The two-ring line buffer
------------------------

On the RTL of DR-21 (two rings of SRAMs and a column register), ``signoff
run signoff/dsr.toml --only lock,design,bench,coverage,mutants`` with a
folder of its own gave the same three survivors, 10, 19 and 20, with the
same changes as above, so the answers above stand. The line buffer's own
mutants of that draw are all caught or proved equivalent:

======  ========================================================  ==========
Mutant  Change                                                    Verdict
======  ========================================================  ==========
6       ``move`` stuck at 0                                       caught
28      ``read_last_row`` inverted in the ``reading`` update      caught
92      bit 0 of ``read_x`` at a stripe start inverted            caught
101     ``row_end`` inverted as the condition of the row update   caught
105     ``held_full`` stuck at 0 in ``capture``                   caught
109     ``output_row_end`` never reset                            equivalent
======  ========================================================  ==========

==========================  ======================
Figure                      Two-ring line buffer
==========================  ======================
all                         27 of 30, 1 equivalent
control                     20 of 20, 1 equivalent
survivors                   10, 19, 20
coverage                    497 of 497 lines, 167 of 167 branches
bench figures               2, 3.5063, 2.2122, 63990
==========================  ======================

The line buffer's own testbench (``make check-line-buffer``) does not
count here, because the sign-off takes only benches of the top.

The scan enable qualifier
-------------------------

Release 1.5 adds the qualifier (``rtl/dsr_scan_enable.sv``, one kit AND
cell) and the second testbench, ``tb/dsr_scan_en_tb.sv``, which the
sign-off counts for mutants outside a release. ``signoff run
signoff/dsr.toml --only frozen,size,equiv,rtl,structure,crossings,gatesim,bench,coverage,mutants``
on the trial build of run 22, with a folder of its own, drew new numbers:
mutants 20 and 21 are 19 and 20 above, and 14 lies in the qualifier.

.. list-table::
   :header-rows: 1
   :widths: 8 34 24 34

   * - Mutant
     - Change
     - Answer
     - Evidence
   * - 10 (all)
     - ``dsr_sram.sv:20``: ``test_mode`` stuck at 1 in
       ``test_mode && scan_en``, the SRAM disable of
       ``u_line_buffer.g_buffer[5]``
     - equivalent (below)
     - The wrapper's ``scan_en`` is now the qualified enable.
   * - 14 (all)
     - ``dsr_scan_enable.sv:11``: ``scan_en`` stuck at 1 at pin A of
       ``u_scan_enable.u_cell``
     - caught by ``+seed=5 +capture`` of the second testbench
     - It acts only with ``test_mode`` high, so the locked testbench
       cannot see it.
   * - 20 (all)
     - ``dsr_tile.sv:156``: ``column_pad[8]`` stuck at 1 in
       ``!column_pad[r]``, the present flag of ``half_flags`` at
       position 7, row 8
     - equivalent (above, mutants 19 and 20)
     - Same bit as 19 of the earlier draws.
   * - 21 (all)
     - ``dsr_tile.sv:165``: position 8, row 10, raw bit of the shift by
       W/2 stuck at 0
     - equivalent (above)
     - Same bit as 20 of the earlier draws.

Mutant 10 turns the SRAM wrapper's macro enable ``(read || write) &&
!(test_mode && scan_en)`` into ``(read || write) && !scan_en``. The
wrapper's ``scan_en`` input is now the qualifier's output, ``scan_en``
AND ``test_mode`` at the ports, so ``test_mode && scan_en`` equals
``scan_en`` there and the mutant changes nothing in any state. The
sign-off's proof cuts out instances, the qualifier's kit cell among
them, and so takes the wrapper's input as free and cannot show this. In
release 1.4 the same mutant showed with ``scan_en`` high and
``test_mode`` low, where no output was defined; that state is now the
functional one, and the mutant acts as the RTL there.

==========================  ==============================  ==============================
Figure                      Two-ring line buffer            Scan enable qualifier
==========================  ==============================  ==============================
all, both testbenches       --                              27 of 30, 1 equivalent
all, locked testbench       27 of 30, 1 equivalent          26 of 30, 1 equivalent
control                     20 of 20, 1 equivalent          20 of 20, 1 equivalent
survivors                   10, 19, 20                      10, 20, 21; 14 too with the
                                                            locked testbench alone
coverage                    497 of 497 lines, 167 of 167    100 % of lines and branches
                            branches                        by the locked testbench
bench figures               2, 3.5063, 2.2122, 63990        2, 3.5063, 2.2122, 63990
==========================  ==============================  ==============================

At a release the sign-off counts the locked testbench alone, which
leaves mutant 14 as a fourth survivor there.

Release 1.6
-----------

The RTL of release 1.6 (runs 23 and 24) changes the crossing and the
ring node. The sign-off's mutant check on it, on clean builds of both
runs, drew the same
survivors: 10, 20 and 21, for the reasons above, with 100 % of lines and
branches covered by the locked testbench and the bench figures 2,
3.5063, 2.2122 and 63,990 cycles. The check counted both testbenches.
By the locked testbench alone, which binds at a release, it gave 86.7 %
of the draw caught, 26 of 30, as in release 1.5. The release run of run 24 gave the
same, with survivors 10, 14, 20 and 21 (Runs, whole sign-off of run
24).
