ECO 1 (release 1.1)
===================

Release 1.1 changes the host unit in two ways. A write to ERRORS (0x05)
now clears its three counters, and ID reads 0x46420002. The change was made
as an ECO on the routed database of 1.0, not as a new layout, so the
outline, the pins, the clock tree and every 1.0 cell that the change does
not need stay where chip integration already has them. The ECO is a script
on ``build/pnr/final.odb`` that make runs with no hand edits, and its
figures below come from the layout of commit fe6e645.

The change and its end points
-----------------------------

The RTL, model and bench change is ``eco/eco1.patch``, which make applies
to a copy of the sources under ``build/eco1/src`` (``make eco-source``).
The copy is synthesized with the 1.0 script and constraints (``make
eco-synth``). In the netlist the change reaches 26 register inputs of
``u_host``, all of them D pins:

.. table:: Changed end points

   ==================== ====== ============================================
   register             bits   why it changed
   ==================== ====== ============================================
   ``failed_count``     8      cleared by a write to ERRORS
   ``dropped_count``    8      cleared by a write to ERRORS
   ``bad_count``        8      cleared by a write to ERRORS
   ``reply_data[1:0]``  2      ID reply, 0x46420001 becomes 0x46420002
   ==================== ====== ============================================

No register was added.

Patch
-----

``make eco-patch`` compares the 1.0 netlist, patched so far, with the 1.1
netlist register by register, copies the fan-in cones of the points that
differ, and compares again. The comparison lists at most 16 points a run,
so it took three rounds: 16 points, 10 more, then equal. From
``build/eco1/patch/patch.log``::

   compare_netlists: NOT-EQUIVALENT, 16 points listed
   compare_netlists: NOT-EQUIVALENT, 10 points listed
   compare_netlists: EQUIVALENT, 0 points listed
   eco_patch: 26 changed end points, 142 cells copied, 50 nets reused, equal after 3 comparisons

A cone stops at register and macro outputs (55 leaves, no input port), or
at a net that the 1.0 netlist has with the same logic behind it and that
the layout still drives from the same cell. The patch reuses such a net
rather than copying its logic, which happened for 50 nets.

.. table:: Cells copied from the 1.1 netlist (142)

   ================================================ =====
   cells                                            count
   ================================================ =====
   AO32                                             27
   inverters (INVx1 to INVx5)                       27
   AND2 to AND5                                     27
   OR2, OR3                                         17
   OA21, OA22, OA211, OA331, OA332                  14
   NAND2, NOR2, AOI21, OAI21, XOR2                  14
   full adders (FAx1)                               8
   AO21, AO221, AO332                               8
   ================================================ =====

Of these, 111 are RVT, 15 LVT and 16 SLVT, as synthesis chose them. The 8
full adders are the ripple carry of ``dropped_count``, which counts up by
the drops that a list header reports, not by one. The clear enters ahead of
that adder, so this path grew the most.

Sweep
-----

After the patch, the gates of the old cones that no longer drive anything
are removed, and then the gates behind them, down to registers, macros and
the clock tree. That removed 92 gates (18 inverters, 16 AO32, 13 AND2, 9
OA211, 7 full adders and 29 others), each listed in
``build/eco1/pnr/12_eco_record.txt`` and under ``except`` in the ECO's
``[frozen]`` table.

Placement
---------

Only the new cells are placed. Each starts among the registers that it
feeds and then moves, over a few passes, to the median of the cells that it
connects to, so that a chain of new cells settles between its ends.
Legalization then runs with every 1.0 cell locked. The largest move of a
patch cell in legalization was 4.5 um. The patch sits in the host unit near
the east edge (picture below).

Spare cells
-----------

The same stage adds 35 spare groups for later metal-only changes, on a grid
of 7 columns by 5 rows over the core. A grid point over a macro or its
2.5 um halo moves to the nearest free point. Each group holds 11 cells:

.. table:: One spare group

   ==================== ===== ==============================================
   cell                 count use
   ==================== ===== ==============================================
   ``INVx2``            2     inversion, and the select of the mux
   ``NAND2x1``          2     gating, simple logic
   ``NOR2x1``           2     gating, simple logic
   ``AOI21x1``          1     and-or terms
   ``OAI21x1``          1     or-and terms
   ``AO22x1``           1     a 2:1 mux with one of the inverters
   ``BUFx2``            1     a buffer for a long or loaded net
   ``TIELOx1``          1     ties every input of the group low
   ==================== ===== ==============================================

The gates are under ``dont_touch``, their outputs are open, and they are in
no scan chain. No spare flop was added. A flop would need a clock from a
leaf of the frozen tree, a scan input and an enable, and with a tied clock
it would be of no use, so a later fix that needs a new register cannot come
from the spares. The rule for placement is that every core point outside
the macros lies within ``SPARE_REACH`` (25 um, in ``eco.mk``) of a group's
centre. The stage fails otherwise. From the stage record::

   spare groups: 35, spare cells: 385 (ties included)
   spare reach: every core point outside the macros lies within 20.5 um of a group's centre

The list of spares with their places is ``build/eco1/pnr/spares.txt``,
which ``make eco-views`` hands off as ``foxglove_brp.spares.txt``.

Lane tie cells
--------------

The ECO's floorplan check reads the final layout, where 1.0's reads the
placed one. It found 11 tie cells of the elastic buffers' unused inputs
(TIELO and TIEHI) just outside their lane regions, where the 1.0
clock-tree stage had left them. The ECO stage puts each into its lane's
group, and legalization moves it inside the region. The 11 are listed in
the stage record and under ``except`` in the ``[frozen]`` table, for
example::

   moved u_lane2.u_mem.u_mem_5538 TIELOx1_ASAP7_75t_L to (11.394, 58.320) in group lane2

Routing
-------

Fill (382,954 cells) is removed before anything else. The stage then
reroutes, incrementally, the 343 nets that gained or lost a pin, and the
detailed router drew them around the existing wires with 0 violations and
0 antenna violations. ``scripts/eco_rerouted.py`` compares the final DEF
with the unfilled 1.0 database ``build/pnr/10_route.def``, net by net::

   nets in the final layout: 70743, in the start: 70588
   nets whose wiring differs or that are new: 485
     touched by the ECO (pins added or removed, new or repaired cells): 467
     new nets: 247
     neighbours that the router rerouted as well: 18
   nets removed: 92

So the router rerouted 18 nets that the ECO did not touch. They include one
leaf net of the ``core_clk`` tree (``clknet_leaf_188_core_clk``) and
``scan_out[9]``. Their connections are unchanged, and sign-off times them
with the rest.

Repair
------

Timing on the parasitics extracted after the first stage showed setup
failing in ``dropped_count``. Repair runs in rounds, each on the
parasitics extracted after the round before, and only where a miss shows
(setup within 20 ps or hold within 2 ps of failing). The 1.0 cells are held
under ``dont_touch`` during repair, so only patch cells are resized and
only buffers are added.

.. table:: Repair rounds (layout tool, SS and FF on extracted parasitics)

   ========= ================ ================= ======================================
   stage     setup before     hold before       changes
   ========= ================ ================= ======================================
   13_eco    -40.9 ps         +6.5 ps           4 cells resized (2 smaller, 2 other
                                                VT), 50 hold buffers, 115 nets rerouted
   14_eco    -22.0 ps         +8.0 ps           3 full adders of ``dropped_count`` to
                                                a faster VT, 12 hold buffers, 38 nets
                                                rerouted
   ========= ================ ================= ======================================

After the second round the layout tool timed +23.3 ps of setup on the
extracted parasitics. Hold passed before each round, but the repair pads end
points whose hold margin it takes to be narrow, which added the 62 buffers.
Fill is then redone with plain fill cells (381,537),
``global_connect`` runs, and the supply check found no open pin
(``supply pins open: 0``).

What failed on the way
----------------------

- A structural comparison of the two netlists, cone by cone, flagged 5,733
  end points, because synthesis maps logic differently far from the
  change. The register-by-register comparison replaced it.
- The first placement put each new cell at the mean of its connections.
  One far leaf drew a patch cell to x = 62 um, 138 um from its register at
  x = 200 um, and the worst setup was -504 ps. The median gave -36 ps.
- One repair round with a setup margin of 10 ps (layout of dad4255) gave
  +10.6 ps in the layout tool, but a sign-off subset on that layout read
  +2.2 ps at ``dropped_count[7]``, through the 8 full adders. The repair
  sees the nets that it creates only as placement estimates.
- One round with a margin of 30 ps ended at -22 ps after routing, for the
  same reason. Two rounds, each on fresh extraction, are what the flow now
  runs.

Sign-off
--------

``make eco-signoff SIGNOFF_ARGS=--record`` on the layout of fe6e645 (the
recording run of the ECO) ran ``signoff run signoff/foxglove_brp-eco1.toml
-j 8 --record``, which also wrote the ECO's rows of ``runs/signoff.csv``::

   PASS  frozen       7 of 7 items passed, 172 s
           note: placement: frozen.except allows 103 changes
   PASS  slack        36 of 36 items passed, 205 s
           pass setup/func/SS: 0.033718 ns (at least 0), u_ranking.tap_power[130]$_DFF_P_/QN to u_ranking.pair_power[79]$_DFF_P_/D
   PASS  ir           2 of 2 items passed, 830 s
           pass drop/VDD: 2.0001 % (at most 3), 14 mV at u_lane2.u_mem.u_mem (4.12, 59.328)
           pass drop/VSS: 2.0519 % (at most 3), 14.4 mV at u_lane2.u_mem.u_mem (4.12, 58.56)
   SIGNOFF PASS foxglove_brp-eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The worst setup path is the one of 1.0, in the ranking unit, so sign-off
times every patch path, ``dropped_count[7]`` among them, at +33.7 ps or
more. The layout tool read +23.3 ps there. On the layout of dad4255 the two
timers differed the other way on the same path (+10.6 against +2.2 ps), so
neither is taken as a margin for the other.

The ``frozen`` check counts 589 cells added (142 patch cells, 385 spare
cells and 62 repair buffers), 92 removed, 11 moved, none resized, and 576
nets rerouted. That count of nets is not made the same way as the own count above
(485 changed or new, 92 removed); the two were matched later, for
release 1.2 (run record ECO 2, Nets rerouted, own count against
sign-off's: 485 - 1 clock net + 92 removed = 576). The ECO bench
passed 12 of 12 runs on the RTL and on both netlists, with line and branch
coverage of 99.5% and 98.4%, and the mutant runs caught 29 of 30 (all) and
19 of 20 (control). The two survivors are those of 1.0 (mutants 25 and 104
in ``brp_ranking``).

Before and after
----------------

The 1.0 column is the clean ``make signoff`` of 0068dbc, whose figures the
release run of 9f264fc repeated. The 1.1 column is the recording run of
the ECO at commit fe6e645 (``make eco-signoff SIGNOFF_ARGS=--record``),
with the own checks of the same run.

.. table:: 1.0 against 1.1

   ======================================= ============= ============= =============
   figure                                  limit         1.0           1.1
   ======================================= ============= ============= =============
   setup slack, worst (func, SS)           0             +33.7 ps      +33.7 ps
   hold slack, worst (FF)                  0             +6.6 ps       +7.5 ps
   static drop VDD, VSS (estimate)         3%            2.00%, 2.05%  2.00%, 2.05%
   wire length                             none          248,481 um    249,995 um
   placed cells                            none          66,019        66,516
   cell area                               none          11,357 um2    11,398 um2
   power on the workload (estimate)        none          133.9 mW      133.9 mW
   sign-off clock skew                     none          24.3 ps       24.1 ps
   core_clk insertion, skew (SS)           350, 80 ps    196.1, 27.5   196.1, 27.5
   lane clock insertion, skew (SS)         200, 80 ps    62.3, 2.9     62.3, 2.9
   Gray delay, bit-to-bit skew (SS)        700, 150 ps   169.2, 32.4   169.2, 32.4
   SLVT share of cells                     32%           3.9%          3.9%
   ======================================= ============= ============= =============

The own checks of the same run (``make eco-own-checks``) passed on the
ECO's final layout and SPEF: clock latency, Gray buses, the SLVT share
(2,580 of 66,516 cells), the floorplan and scan targets (48 of 48), the
scan shift through all 16 chains and the four-state reset check. The
ECO kept the clock tree and every register in place, so every clock
latency group differs from 1.0 by 0.1 ps at most. The Gray figures differ
only on the lane 2 read bus, whose least delay at SS is 138.4 ps against
138.6 ps.

Power and drop pass through the SRAM macros, whose views are typical only,
so they are estimates, as are the setup and hold of macro paths.

Pictures
--------

.. figure:: ../doc/images/eco1_patch.png
   :width: 40%

   The patch region in the host unit, patch cells boxed.

.. figure:: ../doc/images/eco1_spares.png
   :width: 80%

   The whole block, with the spare groups in yellow and the patch in cyan.

Both are drawn from the ECO's final DEF by ``make eco-doc-images``. The
1.0 layout picture is ``doc/images/layout.png``.

Not checked
-----------

No metal-only change was tried on the spares, so their use rests on the
list and the procedure in the integration notes alone. The margin of the
patch rests on one path, the ripple carry of ``dropped_count``, which is the
ECO's worst path in the layout tool. Sign-off reports only its worst path
per check, so there is no sign-off figure for the patch path itself, only
that it is +33.7 ps or more. The 18 neighbour nets were not timed apart
from the whole sign-off. The 1.0 layout keeps its 11 lane tie cells outside
their regions, because the fix is part of the ECO only.
