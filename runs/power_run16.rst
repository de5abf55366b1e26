Power breakdown of run 16
=========================

Release 1.2 (run 16) draws 128.04 mW in the sign-off's power check. The
check ran as ``signoff run signoff/dsr.toml --only power`` with a folder of
its own, on the build of run 16 that its whole sign-off had made from
commit ``820d53b`` (``make all`` in an empty folder, the same DEF and GDS
as the flow run). It simulates the bench's workload run (49 rows of 512
pixels, 500.4 us) on the final netlist at 7.8125 ns, and times the power
at the typical corner in the functional mode with the sign-off's own
extracted parasitics. The tables below were printed by
``scripts/power_breakdown.py`` from that run's report, per-instance table
and activity file.

By group
--------

The groups overlap: internal, switching and leakage add up to the total,
and so do clock, sequential, combinational and macro.

=============  ======
group          mW
=============  ======
internal       96.41
switching      31.60
leakage        0.03
clock          16.90
sequential     33.22
combinational  26.68
macro          51.24
total          128.04
=============  ======

By unit
-------

Each instance of the per-instance table is counted under the unit whose
hierarchy holds it. Cells that the flow added outside any unit are
counted by kind, from the prefix of their names. The SRAM macros are
counted apart from the rest of the line buffer.

==============================  =========  ======  =====
unit                            instances  mW      %
==============================  =========  ======  =====
u_line_buffer (SRAM macros)     10         51.24   40.0
u_tile                          72,583     38.25   29.9
clock tree buffers              2,011      16.34   12.8
timing and slew repair buffers  24,281     11.65   9.1
u_column_load                   3,126      2.75    2.1
u_line_buffer                   3,498      2.38    1.9
u_front_end                     3,661      1.56    1.2
hold buffers                    9,057      1.31    1.0
logic rebuilt by timing repair  10,383     1.20    0.9
u_output                        966        0.98    0.8
u_dilate                        41         0.11    0.1
top-level glue logic            92         0.10    0.1
u_cfg_cdc                       182        0.07    0.1
u_ring_node                     190        0.05    0.0
port buffers                    248        0.04    0.0
u_core_reset                    3          0.01    0.0
u_regs                          225        0.00    0.0
u_ring_reset                    4          0.00    0.0
antenna and filler cells        188,841    0.00    0.0
sum of instances                319,402    128.04  100.0
==============================  =========  ======  =====

The SRAM macros are the largest part, 40 % of the total. The tile follows
with 38.25 mW spread over 72,583 instances, and the clock tree buffers
with 16.34 mW.

SRAM pins
---------

The fraction of the workload's time for which each macro's enable pins
are high, from the activity file that the check annotates:

=====  ==========  ==========  ==========
macro  A_MEN high  A_WEN high  A_REN high
=====  ==========  ==========  ==========
0      0.783       0.392       0.392
1      0.783       0.392       0.392
2      0.783       0.392       0.392
3      0.783       0.392       0.392
4      0.783       0.392       0.392
5      0.783       0.392       0.392
6      0.783       0.392       0.392
7      0.783       0.392       0.392
8      0.783       0.392       0.392
9      0.783       0.392       0.392
=====  ==========  ==========  ==========

Every macro is enabled in 78.3 % of the cycles: it is read in every read
slot and written in every write slot (39.2 % each). So every column costs
ten writes, eight of them only moving rows from one macro to the next.

To split the macros' 51.24 mW by pin, ``scripts/macro_clock_power.py``
timed the same netlist, parasitics and activity again, once with the
macro Liberty as the check read it and once with a copy that keeps only
the internal power of ``A_CLK``:

.. code-block:: text

   macro power, all pins       51.24 mW
   macro power, A_CLK only     49.83 mW  (97.3 %)

The timer gives the ten ``A_CLK`` pins 49.83 mW, which confirms the plan's
estimate of about 50 mW. It weighs each of the pin's power states by the
probabilities of ``A_MEN``, ``A_WEN`` and ``A_REN`` as if they were
independent. No other cause is larger. The tile's 38.25 mW is the
next largest, and it does not come from one mechanism that a change can
remove. The line buffer's two-ring change (DR-21 of the design review)
targets the macros.
