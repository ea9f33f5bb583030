Clock trees, routing and the GDS
================================

These runs took the placed design through the three new layout stages
(``9_cts``, ``10_route`` and ``11_final``), merged the GDS and drew the
pictures, all with ``make final gds images LAYOUT_THREADS=8``. The layout
sign-off checks then ran on ``build/pnr/final.def``::

   signoff run signoff/foxglove_brp.toml --only slack,clocks,electrical,routing,placement -j 8 --out build/signoff_layout

From the synthesized netlist to the GDS the flow takes about two and a half
minutes. The sign-off run takes eight to ten.

Runs
----

.. table:: Runs (setup and hold at the slow and fast corners, func mode unless noted)

   === ============ ============ ============= ========== ======== ========= ===============
   run stage        WNS          TNS           hold       overflow DRC       area
   === ============ ============ ============= ========== ======== ========= ===============
   1   10_route     -113.6 ps    -419 ps       +10.0 ps   0        536       not recorded
       (flow)
   2   sign-off     -84.7 ps,    -312 ps,      +6.8 ps    0        0         11,414 um2,
                    shift        shift                                       56.0%
                    -1,585 ps    -11.93 ns
   3   sign-off     +35.1 ps     0             +7.8 ps    0        0         11,389 um2,
                                                                             56.0%
   === ============ ============ ============= ========== ======== ========= ===============

Run 1 is the flow's own estimate on global routes. Runs 2 and 3 give the
sign-off figures, from extracted parasitics at each corner, one corner at a
time. Area is the standard-cell area without fill, and the share counts
cells, taps and macros over the core. Run 3 was repeated after the route
stage gained its stops (a setup miss over 30 ps on global routes, any router
or antenna violation left), and gave the same DEF and the same sign-off
figures.

Result
------

All five checks passed on run 3::

   PASS  placement    4 of 4 items passed, 35 s
   PASS  electrical   13 of 13 items passed, 187 s
   PASS  slack        36 of 36 items passed, 189 s
   PASS  routing      6 of 6 items passed, 272 s
   PASS  clocks       34 of 34 items passed, 474 s

.. table:: Slack by mode and corner, run 3

   ===== ====== ========== =========
   mode  corner setup      hold
   ===== ====== ========== =========
   func  SS     +35.1 ps   +23.6 ps
   func  TT     +264.8 ps  +15.7 ps
   func  FF     +311.5 ps  +7.8 ps
   shift SS     +380.7 ps  +23.6 ps
   shift TT     +488.6 ps  +15.7 ps
   shift FF     +548.3 ps  +7.8 ps
   ===== ====== ========== =========

The worst setup path at SS runs inside the chain 3 despread, from
``u_chain3.emit_q[3]`` to ``u_chain3.square_q[0][23]``. The worst hold path
at FF is a scan link in the chain 0 correlator. Paths through the macros are
estimates, because the macros have a typical view only.

.. table:: Clock trees, run 3

   ========== ============================ =============== ============ =========
   clock      insertion, tree builder (SS) mean at SS      skew         limit
   ========== ============================ =============== ============ =========
   core_clk   189 to 212 ps                168 ps          22.7 ps      350, 80
   lane_clk0  67 to 72 ps                  61 ps           4.7 ps       200, 80
   lane_clk1  67 to 73 ps                  61 ps           5.7 ps       200, 80
   lane_clk2  66 to 73 ps                  61 ps           6.3 ps       200, 80
   lane_clk3  70 to 73 ps                  61 ps           3.1 ps       200, 80
   ========== ============================ =============== ============ =========

The insertion range and skew are the tree builder's estimate on placement
wires at the slow corner. The mean arrival comes from sign-off
(``clock_arrival_*_func_SS_ns``), whose skew figure for the block is 22.0 ps
and whose worst clock-pin slew at TT is 43.0 ps (limit 60). The core tree
has 263 buffers in five levels, each lane tree five to seven.

Cause and fix
-------------

**Router violations at the east window memories (run 1).** Detailed routing
stopped after four rounds with 536 violations, every one on M4 at
x = 123.600 um, where the east window memories (chains 1 and 3) start their
supply stripes::

   violation type: Short
       srcs: net:_020334_ net:VDD
       bbox = (123.6000, 1.5840) - (123.6250, 1.5840) on Layer M4
   [WARNING DRT-9910] 536 violations are left after 4 rounds; this layout does not close.

The router reaches each memory pin with a via from M5. The west column's pin
edge lay on an M5 track, so the via sat on the edge and its M4 patch pointed
out of the macro. The east column's edge lay 12 nm off the tracks, so the
via sat on the pin's centre and the patch pointed into the macro, onto the
VDD or VSS stripe 24 nm away. The macro stage now moves each window column
west by whole sites until its pin edge lies on an M5 track (0.324 um for
the east column). Detailed routing then ended with no violation.

**Macro clock arrival.** The tree builder puts the macros of a clock on a
tree of their own. The flow takes the macro clock pins off before the tree is built
and join them afterwards. Hung on the nearest register leaf, a window memory
was clocked at 255 ps against 212 ps for the registers, because its two
25 fF clock pins slowed that leaf by 30 ps. Each macro now gets a BUFx12f of
its own, driven from the net above the nearest leaf buffer, and is clocked
at 222 ps.

**scan_en tree across the die.** Setup repair after the tree spent its
effort on four reset paths that could not be met (below) and rebuilt the
``scan_en`` buffer tree on the way, with an INVx1 at the west edge driving
flops 170 um east. The SE pins then saw 785 ps of slew against a limit of
320. The trees of ``scan_en`` and ``core_rst_n`` are now held unchanged
during setup repair.

**Slew at hold buffers.** Hold repair left some delay cells on long wires,
with up to 475 ps of slew. A slew and load repair now follows the hold
repair, and hold is checked once more.

**Ports without a buffer (run 2).** Sign-off failed ``port_buffers``::

   fail port_buffers: 8 ports meet logic with no buffer or pad between: cmd_valid, lane1_valid, lane2_valid, lane3_valid, lane_rst_n0 and 3 more

The clock tree stage now puts a BUFx2 beside the pin of every input that
reaches anything other than a buffer or inverter, 157 of them in run 3, and
keeps it out of reach of timing repair.

**Reset crossing (run 2).** ``core_rst_n`` entered the lane synchronizers
directly, under the 700 ps crossing bound. Its 500 ps input budget counts
from the mean core clock arrival (168 ps), so the budget alone left no room
for the wire::

   fail setup/func/SS: -0.084705 ns (at least 0), core_rst_n to u_lane0_wr_core_reset_sync.u_sync.stage1_q$_DFF_P_/D; 4 of 40610 endpoints miss
   fail setup/shift/SS: -1.5847 ns (at least 0), core_rst_n to u_lane0_wr_core_reset_sync.u_sync.stage1_q$_DFF_P_/D; 8 of 40610 endpoints miss

No layout can meet this. The RTL now brings each reset pin only into its own
clock's synchronizer and has the other domains resynchronize that flop, so
each reset crossing runs flop to flop. In run 3 the worst of them has
380.7 ps to spare in shift mode at SS.

Not checked
-----------

These runs did not run drc, lvs, antenna, grid, ir, power or the
equivalence of the routed netlist. ASAP7 has no antenna rules and no diode
cell, so the route stage only counts antenna violations and stops on any.
The macros have LEF views only, so their cells are empty in the GDS.
The congestion map (``build/pnr/images/congestion.png``) comes from a
second global route of the stage's placement by OpenROAD, not from the
router of the flow. The flow's own global route ended with no overflow, its
tightest gcell at 70% of capacity.
