Foxglove-BRP 1.0
================

Release 1.0 is the first production hand-off of the block to chip
integration. It holds the frozen RTL, the constraints of the functional and
scan-shift modes, the flow from synthesis to the GDS, the hand-off views,
the benches and the project's own sign-off scripts, and the documents in
``doc/``.

Contents
--------

.. table:: What the release builds

   ======================= ==========================================================
   item                    built by
   ======================= ==========================================================
   gate netlist            ``make synth``
   routed database, DEF    ``make final`` (floorplan to fill, 11 stages)
   SPEF                    ``make extract``
   GDS                     ``make gds``
   hand-off views          ``make views``: abstract LEF, Liberty at SS, TT and FF,
                           netlists with and without supplies, SPEF, standalone
                           func and shift SDC, each read back
   sign-off                ``make signoff``: the ``signoff`` command, the own
                           checks and the views
   ======================= ==========================================================

Since the first full pass to the GDS, this release adds the power straps on
M8, the lane band sized from its contents (5% of the core width), the own
clock and Gray checks on extracted parasitics with per-interface latency
and per-bus reports for the neighbours, the scan shift in the four-state
simulator with the kit's cell models, the hand-off views, and the
integration notes.

Figures and verdict
-------------------

The figures come from ``make signoff SIGNOFF_ARGS=--record``, run from a
clean checkout of commit 0068dbc with an empty build folder, at 4
synthesis and layout threads and ``-j 8`` for sign-off. Later commits up to
the release commit 9f264fc change documents, records and the header line of
the standalone constraints only, and the release run below rebuilt the same
layout from 9f264fc.

.. table:: Results (clean make signoff of 0068dbc)

   ========================================= ================ ==========================
   figure                                    limit            result
   ========================================= ================ ==========================
   sign-off verdict                          SIGNOFF PASS     SIGNOFF PASS, 28 passed
   own checks                                all pass         6 of 6
   views and their read-back                 all pass         pass
   setup slack, worst (func, SS)             0                +33.7 ps
   hold slack, worst (FF)                    0                +6.6 ps
   static drop VDD, VSS                      3%               2.00%, 2.05%
   core_clk insertion, skew (SS)             350 ps, 80 ps    196.1 ps, 27.5 ps
   lane clock insertion, skew (SS)           200 ps, 80 ps    62.3 ps, 2.9 ps
   Gray delay, bit-to-bit skew (SS)          700 ps, 150 ps   169.2 ps, 32.4 ps
   power on the workload                     none             133.9 mW
   placed cells, cell area                   none             66,019, 11,357 um2
   die area                                  29,095 um2       29,094 um2
   duration of make signoff                  none             1,711 s
   ========================================= ================ ==========================

Release run
-----------

``make signoff SIGNOFF_ARGS=--release`` ran from a fresh clone of commit
9f264fc, the release commit. Its sign-off step, ``signoff run
signoff/foxglove_brp.toml -j 8 --release``, applies the release bars and
compares the figures with ``runs/signoff.csv``. It gave **SIGNOFF PASS**
(29 passed, ``record`` among them with 17 of 17 figures within their
bounds; not applicable: frozen, antenna, rebuilt, levels and faults), with
the same figures as the run of 0068dbc. The own checks and the views passed
in the same run, and the standalone constraints name 9f264fc. The release
run found nothing open, and the pending list is empty.

A first attempt asked for ``--release`` and ``--record`` together, which the
command refuses (SIGNOFF ERROR: CI and releases compare figures with the
record). It had built the stages by then, and the second call reused them.
The status lines are in ``runs/excerpts/release_9f264fc.txt``.

Notes of that run, which are not misses: the rtl check rests 498 of 61,022
compare points on 20,000 random cycles instead of a proof, DRC ran on 62
of the die's 308 windows, the LVS traces metal to the cells' pins because
the kit has no LVS deck, crossings inside the elastic buffer macro are not
seen, and power and drop that pass through the macros are estimates.

Open items
----------

- The Golay pair comes from the 802.11ad delay and weight vectors and
  is complementary in the model's self-test, but it has not been compared with
  the standard's printed tables.
- Two mutants survive (25 and 104, both in ``brp_ranking``), which no legal
  input reaches (tests/README.rst).
- The M8 straps are 0.128 um wide, between the via pads of a row's rails,
  because a wider strap over a rail takes away that rail's stacks to M9.
  Sign-off's DRC passes on its windows. Its deck also finds 43,503 markers
  in 17 rules that stock blocks break too, which it does not judge. The 1 um
  spacing beside long M8 edges (M8.S.8) is among them and cannot be met by
  any M8 strap over 0.27 um rows. The straps leave the drop unchanged.
- Timing, power and drop that pass through the SRAM macros are estimates,
  since the macros have typical-only views.
- The Liberty models leave out every path inside the block, clock
  uncertainty and on-chip variation.
- The core scan chains hold 1,633 or 1,634 flops each, which sets the shift
  time of a test pattern.
- The kit has one set of extraction rules, so the slow and fast corners use
  the same parasitics.
