Run 9: the ECO stage on the routed database
===========================================

Run 9 is a clean rebuild of every stage with ``make all`` at commit
``d14e466``, the first with the ECO stage (``flow/eco.tcl``) between the
routing and final stages. The RTL is the frozen one (``aa96af0``).

Up to the routed database the run repeated run 7 exactly: the same
cells, the same global route (2,623 congested gcells, or 2,644 gcell
edges over the adjusted capacity, all with free tracks) and the same slack, since the stages are
deterministic at their fixed thread counts.

The ECO stage read ``6_routed.odb``, extracted it and found what the whole
sign-off of run 7 had failed on:

.. code-block:: text

   max capacitance
   u_output.skid_data[10]$_DFF_P_/Q        0.300    0.344   -0.044 (VIOLATED)
   u_column_load.col_color[372]$_SDFF_PP0_/Q    0.300    0.329   -0.029 (VIOLATED)
   eco: port in_valid buffered by in_valid_port95553
   [INFO RSZ-0034] Found 1 slew violations.
   [INFO RSZ-0036] Found 2 capacitance violations.
   [INFO RSZ-0039] Resized 2 instances.
   [INFO RSZ-0038] Inserted 4 buffers in 3 nets.
   routing violations: 0
   antenna violations: 0
   eco: ports without a buffer: 0

The flow's slow corner scales the nominal capacitance by 1.12, so it
reads these outputs about 6 % above sign-off's figures (323 and 309 fF
in run 7), and its repair to 300 fF leaves that much in hand. The new
port buffer is kept under ``set_dont_touch``, so the repair cannot take
it in again. Only the changed nets were routed again, and the stage took
about one minute.

===================  =============  ==============  =============
Stage                Setup (ns)     Hold slow/fast  Utilization
===================  =============  ==============  =============
routed, extracted    +0.071         +0.228/+0.073   65 %
after the ECO        +0.071         +0.228/+0.073   65 %
===================  =============  ==============  =============

The routed netlist holds 126,481 instances (126,476 in run 7: one port
buffer and four repair buffers more).

The whole sign-off was started on run 9. Its electrical check passed
every item of its own, capacitance and port buffers included, and failed
only on the two pending rows that no longer matched anything:

.. code-block:: text

   FAIL  electrical   19 of 21 items passed, 620 s
     fail pending/capacitance/*: nothing fails under the pending row dsr:electrical:capacitance/*: remove the row
     fail pending/port_buffers: nothing fails under the pending row dsr:electrical:port_buffers: remove the row

The rows were taken off, the run was stopped, and the sign-off was
started again on run 10, which replaced run 9 (record of run 10).
