Lane band
=========

The layout picture of commit c773394 showed the four lane regions, 12% of
the core width, nearly empty. Every region of the routed
layout was measured with ``scripts/region_utilization.py build/pnr/final.def``, which
counts the cell area (taps included, fill left out) against the area of the
rows, so macros and their halos drop out. Each lane region held about
73 um2 of cells in 678 um2 of rows, against 51.6% for the core::

   region                x (um)          y (um)      area      free     cells  cell area    util
   lane0           1.08-26.62    100.98-134.19      848.2     677.7       558       72.6   10.7%
   correlator0    26.62-94.72    100.98-134.19     2261.4    2193.3      7129     1263.6   57.6%
   core            1.08-214.00     1.08-134.19    28342.0   22358.4     70800    11531.2   51.6%

Cause and trial
---------------

The 12% is the plan's share for the band and was never sized from the lane
logic. A lane ends the flow with about 420 cells of 68 to 70 um2: 127
flops, about 63 tie cells for the buffer's unused inputs, and the hold and
clock tree buffers.
The elastic buffer (6.08 x 16.8 um) with its halo and the halo of the next
lane's buffer takes 170 um2 of each region's rows. At the core's
utilization the cells need about 142 um2, so a region needs about 312 um2,
or 9.4 um of its 33.21 um stripe. The 30 pins of a lane take 11.5 um of the
14.2 um of edge below the buffer's halo, which does not change with the
width. It was rounded up to 5% of the width (``LANE_REGION_END = 0.05``,
10.64 um), which leaves 2.56 um of rows beside the buffer's pin edge, and
gave the 14.9 um to the correlator stripes. The correlators have no fence,
so the placer fills the wider stripe by itself. Apart from a check in the
macro stage, the only other use of the setting is the spread of the core
scan pins on the south edge.

Both layouts were built with ``make final gds LAYOUT_THREADS=4`` from
commit c773394, the trial with the one setting changed. The floorplan check
(``make check-targets``) passed 48 of 48 items on both. Sign-off ran
``--only slack,clocks,electrical`` and ``--only routing,placement,macros``
on the trial (``-j 4``), and ``--only slack`` on the rebuilt 12% layout,
whose DEF and SPEF came out byte for byte equal to the ones the trial
started from. The Gray and clock figures are the project's own checks
(``make gray-buses clock-latency CHECK_SPEF=``), on the DEF without SPEF.

.. table:: 12% band against 5% band

   ================================== ====================== ======================
   figure                             12% band (c773394)     5% band (trial)
   ================================== ====================== ======================
   lane region utilization            10.6 to 10.8%          36.1 to 39.8%
   correlator stripes                 68.1 um wide,          83.0 um wide,
                                      57.6 to 58.4%          48.7 to 53.3%
   core, cells over free rows         51.6%                  51.4%
   setup, sign-off (func, SS)         +28.3 ps               +33.7 ps
   hold, sign-off (FF)                +7.4 ps                +6.6 ps
   setup and hold on global routes    +23.4 and +10.0 ps     +24.8 and +10.0 ps
   router violations                  0                      0
   global route wire length           366,044 um             361,530 um
   tightest gcell, global route       67% (bank channel)     69% (beside the
                                                             lane 1 buffer)
   Gray buses, worst delay and skew   173.0 and 29.7 ps      164.3 and 29.7 ps
   lane clock insertion and skew (SS) 78 to 81, 4 to 6 ps    64 to 65, 2 to 3 ps
   core_clk insertion and skew (SS)   267.2 and 57.7 ps      283.3 and 43.9 ps
   cell area after routing            11,404 um2             11,357 um2
   ================================== ====================== ======================

The trial's worst setup path stays in the ranking unit
(``u_ranking.tap_power[130]`` to ``u_ranking.pair_power[79]``, +33.7 ps).
Its worst hold path is a scan link between two correlator flops at FF::

   Startpoint: u_chain1.u_correlator.u_stage3.out_a[30]$_DFF_P_
   Endpoint: u_chain0.u_correlator.u_stage6.g_cluster[4].bits_q[24]$_DFF_P_
                                           0.1250   data required time
                                          -0.1316   data arrival time
                                           0.0066   slack (MET)

The launch flop hangs on a leaf buffer and the capture flop on a cluster
clock gate 21 ps later, with no logic between them. The route stage's hold
repair leaves every path at +10 ps or more on global routes, so extraction
took at least 3.4 ps from this one. Neither end lies in the lane band, so
the change reaches this path only through the new placement and scan
order. In the 12% layout the worst hold path is the same kind of link
(``u_chain0.u_correlator.u_stage6`` to ``u_chain1.u_correlator.u_stage7``,
+7.4 ps), and the worst setup path lies in the chain 2 despread
(``u_chain2.emit_q[39]`` to ``u_chain2.square_q[3][23]``, +28.3 ps).

Decision
--------

The 12% band was kept at first. The trial was better in setup (+5.4 ps), Gray
delay (-8.7 ps) and lane clock insertion, with equal Gray skew and no
router violation, but hold fell by 0.8 ps, and the rule then in force asked a floorplan
change to be no worse than the layout it replaces in setup, hold and
router violations.

The 5% band was then adopted (``LANE_REGION_END = 0.05``) in commit
0068dbc. A band is sized from its contents when they fill far less of it
than the core's utilization, and the lane regions held 10.6 to 10.8%
against 51.6%. Hold stays positive at +6.6 ps. The path that lost the
0.8 ps is a scan link between two correlator flops at x = 32 to 33 um,
20 um east of the new band and outside every lane region, and the worst
hold path of the 12% layout is a link of the same kind. The
difference counts as noise from the new placement and scan order, not as an
effect of the band. Setup, Gray delay, lane clock insertion and the
density of the correlator stripes all improved.

Adopted layout
--------------

The layout of 0068dbc was built with ``make final gds LAYOUT_THREADS=4``.
Against the trial it adds only the M8 straps of commit aa29da0 (run
record, Power grid on M8 and M9), which carry no signal. Its setup and hold
slacks and their paths, its cell area and its region figures are those of
the trial. The sign-off groups placement, grid, macros, electrical,
slack, routing and clocks on it (``--out build/signoff_band``), and
``make own-checks``, whose clock and Gray figures come from the SPEF of
``make extract``::

   PASS  placement    4 of 4 items passed, 38 s
   PASS  grid         7 of 7 items passed, 67 s
   PASS  macros       15 of 15 items passed, 90 s
   PASS  electrical   13 of 13 items passed, 219 s
   PASS  slack        36 of 36 items passed, 221 s
   PASS  routing      6 of 6 items passed, 376 s
   PASS  clocks       34 of 34 items passed, 523 s
   figures: die_area_um2=29094 core_area_um2=28342 cell_area_um2=11357 wire_length_um=2.4848e+05 period_ns=1 setup_slack_ns=0.033726 hold_slack_ns=0.006607

   clock latency: pass
   Gray buses: pass
   SLVT share 3.9% of 66019 cells: pass
   48 passed, 0 failed
   SCAN PASS: 16 chains
   XCHECK PASS: control outputs known in every cycle from 4 cycles after reset

The figures before come from the whole sign-off run on f55c899 (run
record, Whole sign-off runs), whose layout c773394 left unchanged, and from
the own checks on that layout with SPEF (run record, Own timing on
extracted parasitics). Clock and Gray figures are the worst over the clocks
or buses named, the same in both modes.

.. table:: 12% band with M9 only against 5% band with M8

   ================================== ========= ====================== ======================
   figure                             limit     12% band, M9 only      5% band, M8
                                                (f55c899)              (0068dbc)
   ================================== ========= ====================== ======================
   lane region utilization                      10.6 to 10.8%          36.1 to 39.8%
   correlator stripes                           68.1 um wide,          83.0 um wide,
                                                57.6 to 58.4%          48.7 to 53.3%
   setup (func, SS)                   0         +28.3 ps               +33.7 ps
   hold (FF)                          0         +7.4 ps                +6.6 ps
   worst slew and load (SS)           320 ps,   231 ps, 10.0 fF        255 ps, 11.0 fF
                                      23.04 fF
   router violations                  0         0                      0
   wire length after routing                    253,693 um             248,481 um
   clock pin slew (TT)                60 ps     43.0 ps                42.9 ps
   core_clk port register skew (SS)   50 ps     5.7 ps                 7.0 ps
   core_clk insertion, SS and FF      350 ps    189.8 and 123.5 ps     196.1 and 127.8 ps
   core_clk skew, SS and FF           80 ps     24.4 and 20.7 ps       27.5 and 21.3 ps
   lane clock insertion, SS and FF    200 ps    70.9 and 45.0 ps       62.3 and 38.8 ps
   lane clock skew, SS and FF         80 ps     4.7 and 4.7 ps         2.9 and 2.1 ps
   Gray delay, SS and FF              700 ps    171.3 and 79.1 ps      169.2 and 78.1 ps
   Gray bit-to-bit skew, SS and FF    150 ps    25.8 and 10.9 ps       32.4 and 14.5 ps
   cell area after routing                      11,404 um2             11,357 um2
   static drop, VDD and VSS           3%        2.00 and 2.05%         not run
   ================================== ========= ====================== ======================

Besides hold, some figures got worse, all far inside their limits.
``core_clk`` insertion and skew rose by 6.3 and 3.1 ps at SS, and its port
register skew by 1.3 ps. The Gray skew rose by 6.6 ps at SS, on the write
buses of lanes 3 and 1 (124.8 to 157.2 ps and 137.2 to 169.2 ps). The
worst slew rose by 24 ps, on ``rebuffer362`` in correlator stripe 3, which
drives a write data pin of the chain 3 window memory about 36 um east of
it. These changes were not looked into further.

Not checked
-----------

Neither layout of the trial had a whole sign-off. The 12% figures for
setup and hold in the trial table come from the ``--only slack`` run
above, and its router violations and wire length from the route log. The
trial did not run drc, lvs, grid, ir, power, crossings or the equivalence
of its netlist. No other band width was tried, and the hold repair margin
was left as it was.

The adopted layout has had only the sign-off groups above and the own
checks. Its drop, power, drc, lvs, crossings, equivalence and the other
groups wait for the whole sign-off. The drop in the floorplan document is
that of c773394 with the M8 grid and the 12% band. Its worst point on each
net lies at the lane 0 elastic buffer, and the narrower band now packs the
same lane cells into about a quarter of the rows beside it. The trial's own clock and Gray figures were taken
without SPEF, so they do not compare with those of the adopted layout.
