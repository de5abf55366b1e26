Parasitics of the flow against the sign-off's
=============================================

On run 11's final database the flow read its worst hold path (a scan
path from an SRAM read register into ``u_column_load.col_color[162]``)
at +0.125 ns at the fast corner, and the sign-off at +0.019 ns. Setup
disagreed the other way: +0.189 ns in the flow and +0.289 ns in the
sign-off. Hold repair therefore worked against a skew that the sign-off
does not see.

Causes
------

Two differences account for it. Both were found on run 11's final
database by timing it one corner a session with
``scripts/timing_correlation.tcl``, changing one input at a time.

The first is the via resistance. The flow sourced the platform's RC
script, whose ``set_layer_rc`` writes its figures into the technology
layers of the database: 2 ohm for each cut of Via1 to Via4 and, on
Metal2 to Metal5, a sheet resistance of about 0.5 ohm a square. The
extraction, which uses the same kit rules as the sign-off, takes the
via resistance from those layers. The sign-off reads the kit's
technology LEF, 20 ohm a cut, and the LEF's 0.103 ohm a square. Each
trunk turn between Metal4 and Metal5 and each via stack at a clock pin
was therefore ten times too light in the flow, and the clock paths into
the column load, which turn most, were the fastest to be misread.

The second is the cell library. The sign-off times the standard cells
and the SRAM with the Liberty that the open flow's platform carries
(revision 0.1.3 of the cells), and the flow times them with the kit's
own (revision 0.1.4). On the same parasitics the kit's revision reads
the worst setup path 0.23 ns slower and the worst hold path 0.03 ns
slower. The flow keeps the kit's library, which is the one the kit
ships and the more pessimistic of the two for both checks.

Fix
---

``flow/rc.tcl`` replaces the platform's script in every stage. Wire and
via resistance come from the kit's technology LEF (RPERSQ over the
routing width, and RESISTANCE for each cut), so the layers of the
database carry the sign-off's figures and the extraction reads them.
Wire capacitance per micron is fitted by least squares to the kit's
extraction on run 11's routed signal nets (``scripts/wire_capacitance_fit.py``,
57,424 nets of 20 um or more, median error of a net's capacitance
13 %):

==========  ==============  =============
Layer       fitted, fF/um   platform, fF/um
==========  ==============  =============
Metal2      0.1909          0.1691
Metal3      0.1974          0.1828
Metal4      0.1774          0.1665
Metal5      0.1461          0.0857
TopMetal1   0.1562          --
==========  ==============  =============

Unrouted signal wires take the mean of Metal2 to Metal5, weighted by
the lengths on each layer in run 11, and clock wires take Metal4 and
Metal5.

Correlation on run 11's database
--------------------------------

Worst slack in ns, with the flow before the fix (platform RC), after it
(``flow/rc.tcl``, the same database extracted again) and the sign-off's
own figures of its run on run 11. The flow's columns use the kit's
library.

=======  =====  ============  ============  ============  ============  ============  ============
Corner   Mode   setup before  setup after   setup         hold before   hold after    hold
                                            sign-off                                  sign-off
=======  =====  ============  ============  ============  ============  ============  ============
slow     func   +0.189        +0.046        +0.289        +0.258        +0.256        +0.291
slow     shift  +18.717       +18.707       +18.827       +0.258        +0.256        +0.291
typ      func   +1.813        +1.731        +1.847        +0.143        +0.102        +0.128
typ      shift  +19.923       +19.912       +19.992       +0.143        +0.102        +0.128
fast     func   +2.463        +2.383        +2.465        +0.071        +0.009        +0.019
fast     shift  +20.557       +20.546       +20.605       +0.071        +0.009        +0.019
=======  =====  ============  ============  ============  ============  ============  ============

Clock network delay in ns at the two registers of the sign-off's worst
hold path, launch at ``u_line_buffer.g_buffer[2].u_sram.read_data[13]``
and capture at ``u_column_load.col_color[162]``, with the path's slack.
The sign-off column is the sign-off's parasitics and library timed by
the same script, which gives the sign-off's reported slack on this path
and on every worst path above within 0.2 ps.

======  ========================  ========================  ========================
Corner  before (launch, capture,  after                     sign-off
        slack)
======  ========================  ========================  ========================
slow    1.675, 1.830, +0.426      1.759, 2.039, +0.307      1.748, 1.996, +0.331
typ     1.044, 1.155, +0.233      1.129, 1.367, +0.113      1.144, 1.360, +0.128
fast    0.682, 0.764, +0.125      0.769, 0.973, +0.009      0.794, 0.982, +0.018
======  ========================  ========================  ========================

Before the fix the flow read 82 ps less skew on this path at the fast
corner than the sign-off. After it the flow reads 9 ps more, and its
hold slack lies 9 ps below the sign-off's, which is on the safe side.
With the sign-off's library in place of the kit's, the flow's
parasitics give +0.038 ns on this path against the sign-off's
+0.018 ns (20 ps) and +0.276 ns against +0.289 ns on the worst setup
path (13 ps), so the parasitics agree within the 20 ps aimed at. The
worst setup paths still differ by up to 0.24 ns, the difference between
the two library revisions. That difference is pessimistic in the flow,
and it is kept.

The remaining 20 ps on the hold path lie in the capture clock, which
arrives 24 ps later in the sign-off's extraction than in the flow's at
the fast corner. Its source was not traced. Hold repair keeps 0.08 ns
in hand (``hold_margin`` in ``flow/settings.tcl``) against 0.03 ns in
run 11, so that the sign-off's hold margin stays above run 10's
+0.064 ns with this difference and the library's.

Effect on the layout
--------------------

Run 12 is the flow of run 11 with ``flow/rc.tcl`` and the hold margin of
0.08 ns, on the same RTL and outline. A sign-off run of its slack alone
(``signoff run signoff/dsr.toml --only slack``) read:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 734 s
   figures: period_ns=7.8125 setup_slack_ns=0.6362 hold_slack_ns=0.13623

With estimates that now follow the extraction, the flow's repairs after
the clock tree and on the global routes kept more setup in hand than
they needed: the estimates after the tree read setup within 0.1 ns of
the final extraction, where the platform's read 0.27 ns better, and the
global routes read 0.55 ns worse than the extraction, where they had
read 0.06 ns better. Run 12's clock-tree repair found 928 setup
endpoints to mend against run 11's 32, and the first global route left
90 gcell edges over the adjusted capacity (run 11: none). The margins
of both repairs were lowered to 0.15 ns in the next runs (runs 13 and
14), whose records are in the run table.

Commands
--------

Each figure above is one session of ``scripts/timing_correlation.tcl``
with one corner loaded, run by the layout tool as the stages are (the
``PNR`` command of the tool include), with these variables:

.. code-block:: text

   CORRELATION_DB=build/dsr/6_final.odb CORRELATION_CORNER=fast CORRELATION_MODE=func
   CORRELATION_SPEF=build/dsr/6_final_fast.spef CORRELATION_OUT=fast_func.tsv
   CORRELATION_PATHS='hold FROM_PIN TO_PIN'

``CORRELATION_LIBERTY`` names other Liberty files in place of the flow's.
The fit is ``$PYTHON_EXE scripts/wire_capacitance_fit.py --def
6_final.def --spef`` with the sign-off's nominal extraction of the same
database.
