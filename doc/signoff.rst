Foxglove-BRP sign-off
=====================

The block is signed off by the sign-off command with the configuration in
``signoff/`` and by a few checks of the project's own, which cover the targets that
the command does not measure. ``make signoff`` runs the command and then
``make own-checks``, also when the command fails, and fails if either does.
The own checks can be run on their own at any stage from the clock tree on::

   make own-checks                                   # the routed layout, build/pnr/final.def
   make own-checks CHECK_DEF=build/pnr/9_cts.def CHECK_PARASITICS=placement
                                                     # the layout after clock tree synthesis

Every check exits non-zero when a figure is over its limit, and also when it
cannot run (a missing layout, netlist or report, or a report line that it
cannot read). Outputs go to ``build/checks/``.

Own checks
----------

.. table:: Own checks and their limits

   ================= =================================== ==================================== =============================
   make target       script                              target                               limit
   ================= =================================== ==================================== =============================
   ``clock-latency`` ``scripts/timing_targets.tcl``,     insertion delay and skew of every    core_clk 350 ps, lane_clkN
                     ``scripts/check_clock_latency.py``  clock, both modes, both corners      200 ps, skew 80 ps
   ``gray-buses``    ``scripts/timing_targets.tcl``,     the eight Gray pointer buses, both   700 ps delay, 150 ps
                     ``scripts/check_gray_buses.py``     modes, both corners                  bit-to-bit skew
   ``slvt-share``    ``scripts/check_slvt.py``           share of SLVT cells                  32%
   ``check-targets`` ``scripts/check_floorplan.py``      utilization, keep-outs, pin sides,   as in the floorplan document
                                                         macros, chains, layers
   ``scan-shift``    ``tb/scan_shift_tb.sv``             a shift through all 16 chains of     every bit out as shifted in
                                                         the layout's netlist
   ``reset-xcheck``  ``tb/reset_xcheck_tb.sv``           no unknown control output after      none unknown
                                                         reset, four-state RTL simulation
   ================= =================================== ==================================== =============================

Clock latency and Gray buses
----------------------------

``scripts/timing_targets.tcl`` runs in one session of the layout tool
(``TIME_SESSION`` in the tools' make include) for each mode (``func``,
``shift``) and corner (slow SS, fast FF). It reads the layout's DEF, its
SPEF and the mode's constraints with ``::clock_tree_built`` set, so the
clocks are propagated with the constraints' 5% derates. The script keeps to
OpenROAD's commands, and in an OpenROAD session (``func`` at SS) it gave
the same figures to within 0.6 ps.

The routed layout is timed on ``build/pnr/final.spef``, which ``make
extract`` writes from the final database. ASAP7 has one set of extraction
rules (one density model in ``rcx_patterns.rules``), and sign-off uses that
set at every corner. There is no max-RC or min-RC set to take, so the one
SPEF serves both SS and FF. The make rule and the script fail when the SPEF
is missing. Layouts before routing have no SPEF, and
``CHECK_PARASITICS=placement`` has their wires estimated from the placement
instead. The script refuses that estimate on a layout with routed nets.

In ``shift`` the session frees ``scan_en`` again after reading the
constraints. With the ICG's test enable held at 1 the timer passes no
rising edge through the gate and would leave every gated flop unclocked,
while the clock path is the same cells and wires in both modes. Each
session writes two reports to ``build/checks/timing/``, and the two checks
print their tables to ``clock_latency.txt`` and ``gray_buses.txt`` there.

``clock_latency_MODE_CORNER.rpt`` is also the clock-latency report that
goes to the neighbouring blocks. For every clock it lists the sinks in
these groups:

.. table:: Groups of clock sinks

   ========= =================================================================
   group     sinks
   ========= =================================================================
   registers clock pins of all flops of the clock
   ungated   flops whose clock comes from the port through buffers only
   gated     flops behind one of the cloned delay-line clock gates
   lane_in   flops that capture the ``laneN_*`` inputs
   cmd_in    flops that capture the ``cmd_*`` inputs
   cmd_out   flops that launch ``cmd_ready``
   res_in    flops that capture ``res_ready``
   res_out   flops that launch the ``res_*`` outputs
   macro     clock pins of the memories, each under the clock that reaches it
   all       registers and macro pins together, the row that is judged
   ========= =================================================================

The port groups are found by the timer, not by name. It walks forward from
the inputs to the data pins of the flops that capture them, and back from
the outputs to the clock pins of the flops that launch them, through any
buffers on the way. A port group that finds no flop stops the session.

Latency is the late arrival of the rising clock edge at a sink, counted
from the block's clock pin. The columns give the number of sinks, the
number that the rising edge does not reach (``unclocked``), and the
smallest, mean and largest latency of the others. An unclocked sink cannot
be measured, so it fails the check, and so does a missing group. The
insertion limit is held against the largest latency of the ``all`` row and
the skew limit against its skew, so a macro or a gated flop that sits apart
from the rest counts against the clock. The PHY and the MAC balance to the
mean of the port group that faces them, which lies within 3.3 ps of the
mean over all flops of its clock.

``gray_buses_MODE_CORNER.rpt`` has one row for each bit of each bus: the
write pointer of lane N (``u_laneN.wr_gray_q`` to
``u_laneN.u_rd_sync.stage1_q``) and its read pointer (``u_laneN.rd_gray_q``
to ``u_laneN.u_wr_sync.stage1_q``). The delay runs from the clock pin of the
source flop to the D pin of the first synchronizer stage, so it holds the
clock-to-output time and the wire but no clock latency, as the crossing's
``set_max_delay -ignore_clock_latency`` does. ``delay`` is the late figure,
``early`` the early one. The bit-to-bit skew of a bus is the spread of the
six late delays. ``check_gray_buses.py`` prints one line a bus with its
smallest and largest delay and its skew, which is the per-bus report for
the neighbours.

Two skew figures
----------------

The own clock skew and sign-off's are measured differently, and the two should
not be compared directly. On the routed layout of f55c899, ``make
clock-latency`` at commit c773394 gives 24.4 ps for ``core_clk`` at SS,
while the whole sign-off run on that layout reports a ``clock_skew_ns`` of
17.9 ps (``runs/own_timing.rst``).

.. table:: Clock skew definitions

   ================= ========================================= ==========================================
   item              own ``clock-latency``                     sign-off ``clocks``
   ================= ========================================= ==========================================
   sinks             every flop clock pin and every memory     flop clock pins on their active edge,
                     clock pin of the clock                    memories and clock gates left out
   time at a sink    late arrival of the rising edge, with     midway between the early and the late
                     the 5% late derate                        arrival, each with its derate
   skew              largest minus smallest, per clock,        largest minus smallest, per clock and
                     mode and corner                           corner, the worst reported
   ================= ========================================= ==========================================

Both effects make the own figure the larger one. Taking the late arrival
stretches the spread by the derate, and the memories of ``core_clk`` sit
up to 2.8 ps after the last flop at SS. Measured the way sign-off measures
it, the project's timing session gives 17.2 ps at SS and 17.7 ps at FF on the same SPEF,
against sign-off's 17.3 and 17.9 ps from its own extraction. The 58 ps
that the own check gave before the SPEF came from wires estimated from the
placement with the platform's wire values, not from a difference of
definition.

Other checks
------------

``check_slvt.py`` counts the standard-cell instances in the layout's DEF by
threshold flavour. Tap, filler and decap cells carry no logic and are left
out, and so are the macros. It prints the count and share of RVT, LVT and
SLVT.

``scan-shift`` writes the netlist of the layout's database, runs it in the
four-state simulator with ``tb/scan_shift_tb.sv``, and shifts a
pseudo-random stream into all 16 chains at once with ``scan_en`` high and
all five clocks on one 100 MHz tester clock. The chain lengths come from the
stitch report (``build/pnr/scan_chains.txt``). Each SDFH link inverts, so a
bit leaves a chain of odd length inverted. After the chain has filled, every bit at
``scan_out`` is compared with the bit shifted in one chain length earlier,
so a chain that is one flop short or long, broken or crossed with another
fails. Every cell takes the kit's own model, flops and clock gates
included, with LVT and SLVT copies renamed under
``build/checks/scan/cells/``. The specify blocks are off and no delays are
annotated, so the shift runs at zero delay from flops that start at X.

``reset-xcheck`` runs ``tb/reset_xcheck_tb.sv`` on the RTL in the
four-state simulator. Every reset pin is held low for 20 core cycles, above
the minimum length, and then released. From the fourth core cycle after
the pins fall, when the reset has passed its synchronizer, ``cmd_ready``,
``res_valid``, ``res_first`` and ``res_last`` must be 0 or 1 at every
core clock edge. After the reset a register read, a register write and a
second read must each be taken, and two reply packets must leave.

Failing inputs
--------------

Each check has been seen to fail on one of these inputs.

.. table:: Failing inputs

   ================= ================================================================================
   check             command
   ================= ================================================================================
   clock latency     ``python3 scripts/check_clock_latency.py tests/cases/clock_latency_bad/*.rpt
                     --core-insertion 350 --lane-insertion 200 --skew 80``
   Gray buses        ``python3 scripts/check_gray_buses.py tests/cases/gray_buses_bad/*.rpt --delay 700
                     --skew 150``
   timing sessions   ``make timing-reports`` with ``build/pnr/final.spef`` moved away, and
                     ``make timing-reports CHECK_DEF=build/pnr/9_cts.def`` (no SPEF)
   routed estimate   ``PARASITICS=placement`` on ``build/pnr/final.def`` in the timing script
   SLVT share        ``python3 scripts/check_slvt.py tests/cases/slvt_bad/slvt_bad.def --limit 32``
   scan shift        ``make scan-shift CHECK_CHAINS=tests/cases/scan_shift_bad/scan_chains.txt``
                     (chain 9 listed one flop short)
   reset             ``make reset-xcheck XCHECK_PLUSARGS=+no_reset`` (the reset pins never fall)
   floorplan         ``python3 scripts/check_floorplan.py --config tests/cases/floorplan_bad/config.mk``
   ================= ================================================================================
