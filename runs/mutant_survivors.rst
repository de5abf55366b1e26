Mutant survivors
================

The sign-off's mutant check on the frozen RTL left five survivors (numbers
from ``mutants/mutants.csv`` of that run). Two now fail the bench; three
are equivalent mutants, which no test at the ports can see. The bench
change is commit ``21cebf2``.

.. list-table::
   :header-rows: 1
   :widths: 8 34 24 34

   * - Mutant
     - Change
     - Answer
     - Evidence
   * - 18 (all)
     - ``dsr_front_end.sv:270``: ``high_product[31]`` (green's
       ``mix_g * G[15:8]``, bit 15) stuck at 0
     - ``+test=front_end``: four flat stripes with one channel's (or all
       three channels') mix and color high byte at ``0xc0`` or more
     - Hand mutant: fails at flat stripe 101 word 0, ``69526b05e1382de7``
       against ``29526b05e1382de7`` (cir / 2 off by 16384); seeds 1 to 4
       all fail. Clean RTL passes. Sign-off: caught by
       ``test=front_end``.
   * - 100 (control)
     - ``dsr_sync.sv:13``: ``u_cfg_cdc.u_status_request_sync.stage``
       without reset
     - ``+test=both_resets``: a core reset 64 to 89 ns after a ring
       reset's release, with the status request up
     - Hand mutant: fails with ``APPLIED 3 after a ring reset and a core
       reset`` on seeds 1 to 8. Clean RTL passes on seeds 1 to 8.
       Sign-off: caught by ``test=both_resets``.
   * - 19 (all)
     - ``dsr_tile.sv:156``: position 7, row 8, present flag of
       ``half_flags`` stuck at 0
     - equivalent (below)
     - Hand mutant passes all twelve runs; probe below
   * - 20 (all)
     - ``dsr_tile.sv:165``: position 8, row 10, raw bit of the shift by
       W/2 stuck at 0
     - equivalent (below)
     - Hand mutant passes all twelve runs; probe below
   * - 31 (all)
     - ``dsr_tile.sv:156``: position 8, row 5, present flag of
       ``half_flags`` stuck at 0
     - equivalent (below)
     - Hand mutant passes all twelve runs; probe below

Mutant 18: large crosstalk products
-----------------------------------

The front end forms ``mix * color`` from two 8 x 8 products per channel;
``high_product`` is ``mix * color[15:8]``, whose bit 15 is set only when
that product reaches 32768 (both factors near 0xff). The random flat
stripes of ``front_end`` use 13-bit colors except on every seventh stripe,
so they seldom reach it. The new stripes force one channel's mix and the
high byte of its color to ``0xc0`` or more (``0xc0 * 0xc0 = 36864``), the
other channels' mix to 0 to 7, and keep the flat stripes' infrared just
around the crosstalk, so ``cir`` and the defects land in range. The
expected words come from the bench's flat-stripe reference, which is the
specification's formula (as in ``model/dsr_model.py``'s ``front_end``).
A fourth stripe puts all three channels at the top, where the crosstalk
(up to 18 bits) exceeds every infrared value.

Mutant 100: a core reset against the end of a ring reset
--------------------------------------------------------

A ring reset holds the status acknowledge low, so the core's status
request is up when the ring side leaves reset, on the second ring edge
after ``ring_rst_n`` is released. The new step asserts ``core_rst_n`` 64
to 89 ns after that release, before the third edge, where the ring side's
two-flop synchroniser first samples the request. The core reset withdraws
the request, and no status returns while the core is in reset, so
``APPLIED`` and ``core_configured`` must read zero (the ring reset cleared
them) during the core reset and after its release (the core returns its
cleared count). A first stage that did not reset held the request of
before the release and passed it on, and the ring side captured the stale
held status: ``APPLIED`` read 3 with the core in reset. The step runs twice
at the end of ``both_resets`` and adds about 0.1 s.

Mutants 19, 20 and 31: the empty staging columns
------------------------------------------------

With W = 4 the tile has positions 0 to 8 (LAST): the window 0 to 5 and
the staging columns 6 to 8. ``half_flags`` at positions 7 and 8 take the
column input (``g_half_column``, since 7 + 2 and 8 + 2 lie beyond LAST),
and all three mutants change a bit that these positions load only in a
shift by W/2 (``shift_half``). That value is never used:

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
sign-off's proof of equivalence runs on the whole tile and did not finish
in its time, which leaves these three as survivors.

The argument was also checked on a probe copy of the tile, built outside
the repository and not kept: a poison bit per position is set by what a
shift takes from the column without a load and moved with the shifts, and
an ``$error`` fires if a position that holds a column (0 to
``W+1+staged``) ever holds poison. In all twelve runs, clean
and with the three mutants on together, it never fired, while poison stood
in the empty positions (4,609 shifts by W/2 and 93,211 poisoned
position-cycles in ``workload`` alone), and every run passed.

Evidence
--------

The scratch builds below ran the bench of ``tb/dsr_tb.sv`` in Verilator
with single RTL files replaced by hand-mutated copies. They were made
outside the repository and are not kept.

===========================  ==========================================
Scratch build                Result
===========================  ==========================================
``clean``                    all twelve runs pass
``m18`` (hand mutant 18)     ``front_end`` fails, seeds 1 to 4
``m100`` (hand mutant 100)   ``both_resets`` fails, seeds 1 to 8
``tile`` (+m19, +m20, +m31)  each passes all twelve runs
``tile_probe``               no poison reached a column, twelve runs
===========================  ==========================================

The hand mutant 100 keeps the first stage free of reset as the sign-off's
mutant does (a flop that samples in every cycle, reset or not).

The sign-off's function checks on the new bench
(``signoff run signoff/dsr.toml --only design,bench,coverage,mutants``):

.. code-block:: text

   PASS  design       14 of 14 items passed, 2 s
   PASS  coverage     3 of 3 items passed, 96 s
   PASS  bench        16 of 16 items passed, 96 s
   PASS  mutants      2 of 2 items passed, 438 s
   all:     90 % (at least 85), 27 of 30 caught (1 others proved equivalent, 1 set aside)
   control: 100 % (at least 70), 20 of 20 caught (1 others proved equivalent)
   survivors: 19, 20, 31 (the equivalent mutants above)
   SIGNOFF PARTIAL dsr (not signed off): 4 passed

Before, the same draw caught 26 of 30 (all) and 19 of 20 (control).
``front_end`` now takes 1.3 s and ``both_resets`` 0.4 s of wall time in
Verilator.
