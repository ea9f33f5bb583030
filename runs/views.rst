Hand-off views
==============

``make views`` writes the views that chip integration takes into
``build/views`` and reads each one back with the tool that consumes it. The
run recorded here was made on the routed layout of commit c773394, with the
change that adds ``views.mk`` applied on top, at 4 threads. It took about 10
minutes, most of it in the two sessions that write the standalone
constraints. ``make signoff`` now runs it after the own checks.

.. table:: Views

   ============================ =================================================
   file                         contents
   ============================ =================================================
   ``foxglove_brp.odb``, .def   final routed database (the layout tool's format)
                                and the same layout as DEF
   ``foxglove_brp.gds``         GDS, as for sign-off
   ``foxglove_brp.lef``         abstract, 215.082 x 135.270 um
   ``foxglove_brp.v``           gate netlist, without fill and tap cells
   ``foxglove_brp.pg.v``        gate netlist with VDD and VSS connections
   ``foxglove_brp.spef``        parasitics of the one extraction corner
   ``foxglove_brp_ss.lib``      timing model of func mode at SS, 0.63 V, 100 C
   ``foxglove_brp_tt.lib``      the same at TT
   ``foxglove_brp_ff.lib``      the same at FF
   ``foxglove_brp.func.sdc``    standalone constraints of func mode
   ``foxglove_brp.shift.sdc``   standalone constraints of shift mode
   ``interface_ss.rpt`` etc.    model against block at the ports, per corner
   ============================ =================================================

The kit has one set of extraction rules, and sign-off uses it at every
corner, so the SPEF is delivered once and serves SS, TT and FF.

Read-back
---------

All read-backs passed. The layout tool linked the abstract under a wrapper
with one port per pin, and linked both netlists against the kit's and the
macros' LEFs::

   views_check: 104 signal pins on the east M4
   views_check: 27 signal pins on the south M5
   views_check: 120 signal pins on the west M4
   views_check: 251 signal pins against 251 netlist ports
   views_check: VDD has 35 shapes on M9
   views_check: VSS has 33 shapes on M9
   views_check: netlist linked foxglove_brp with 66462 instances and 251 ports
   views_check: supplies linked foxglove_brp with 452030 instances and 253 ports

The timer (OpenSTA) read the plain netlist, the SPEF and each standalone SDC
alone, at SS and FF, and every loaded net had parasitics. The same session
with the project's own constraints gave the figures beside them. They may
differ by up to 3 ps, because the standalone view refers each clock's
budgets to one register chosen over both corners, where a session of the
project's constraints chooses it for its own corner.

.. table:: Standalone against project constraints (worst slack, ps)

   ===== ====== ================== ================ ==================
   mode  corner setup              hold             check_setup lines
   ===== ====== ================== ================ ==================
   func  SS     +22.35 / +22.35    +23.09 / +23.09  0 / 0
   func  FF     +312.70 / +310.70  +7.21 / +7.21    0 / 0
   shift SS     +459.68 / +459.68  +23.09 / +23.09  15,297 / 15,297
   shift FF     +576.58 / +576.58  +9.02 / +9.02    15,297 / 15,297
   ===== ====== ================== ================ ==================

The 15,297 lines in shift are the registers behind clock gates, which
OpenSTA leaves unclocked while the test enable is held at 1. Sign-off times
them.

The first standalone shift view was written in the layout tool, whose
timer does clock those registers. It chose a gated register as the core_clk
reference, and OpenSTA then left 13 more endpoints unconstrained (among
them ``u_core_reset_sync.u_sync.stage1_q``). The constraints are now
written in OpenSTA from the delivered netlist and SPEF, and the counts
agree.

Model against block
-------------------

Each corner's model was timed under a wrapper, and the routed block with
its SPEF, both with the standalone func constraints and every budget
counted from the clock at the block's pin. The table gives the range of
model minus block slack over the compared ports (lane data bit 0, valid and
marker of every lane, ``cmd_data[0]``, ``cmd_data[31]`` and ``cmd_valid``,
``res_data[0]``, ``res_data[63]`` and ``res_valid``). A negative
difference means that the model is pessimistic.

.. table:: Model minus block slack (ps)

   ====================== ============ ============ ============
   interface and check    SS           TT           FF
   ====================== ============ ============ ============
   lane input setup       -0.6..-0.2   -0.5..-0.1   -0.4..0.0
   lane input hold        0.0..+0.2    -0.1..+0.2   -0.2..+0.1
   cmd input setup        -4.4..+0.5   -1.9..+0.6   -1.2..+0.5
   cmd input hold         -3.6..-1.2   -1.3..-1.2   -1.0..-0.8
   res output, max        -1.0..-0.9   -0.9..-0.8   -0.9..-0.7
   res output, min        +0.4..+0.6   +0.6..+0.7   +0.5..+0.6
   ====================== ============ ============ ============

Lines from ``interface_ss.rpt``::

   port             check  against         model    block difference
   cmd_valid        setup  core_clk        294.1    298.5       -4.4
   cmd_valid        hold   core_clk        -50.7    -47.1       -3.6
   res_valid        out_max core_clk          7.1      8.1       -1.0
   res_valid        out_min core_clk        336.9    336.3       +0.6

The first comparison timed the model without derates and read the
clock-to-output arcs 16.5 to 18.8 ps optimistic at SS on both the max and
the min side, while the inputs agreed as they do now. The model's
clock-to-output arcs are written without the 5% on-chip variation, so the
wrapper now applies the standalone view's derates to the model as to any
cell, which brought every output within 1 ps.

Writing the models without ``set_driving_cell`` made no difference with the
layout tool in use here: the SS model written with the drivers is equal to
the one without, line for line, though the driver adds 21.5 ps to the core
clock's latency inside the block. The drivers are still left out, so that
the views stay right with a tool that counts them.

Failures seen
-------------

Each check was run once on a bad input and failed: an abstract without the
M3 obstruction and without the ``res_valid`` pin (two failures), a netlist
with an unknown cell (ORD-2013 at link), a standalone SDC with one
synchronizer pin misspelt (a timer warning on the SDC, and setup at -385.68
against +22.35 ps, since that Gray bus lost its bound), and the FF model
given the SS library's name (all 36 checks over the 10 ps tolerance, up to
+179.4 ps).

Not checked
-----------

The abstract was linked, not placed and routed in a top, and the GDS and
database copies are not read back here (the GDS is sign-off's own input).
The TT model has no sign-off corner to match and rests on the same
typical-only SRAM views as the others, so macro paths in every model are
estimates. The layout tool's timer read the FF hold at -0.31 ps on an inner
path (``u_chain2.power_q[1][1]``) where OpenSTA reads +7.21 ps for the whole
block. That path is inside the block and not in the model.
