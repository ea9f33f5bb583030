Foxglove-BRP 1.1
================

Release 1.1 is the first functional ECO of the block, made on the routed
database of release 1.0. A write to ERRORS (0x05) clears its three
counters, whatever the value written, and ID (0x00) reads 0x46420002, so
that software can tell 1.1 from 1.0. Nothing else changes at the ports or in
the other registers. The interface specification (Registers, and Meeting on
one resource) gives the behaviour.

What changed
------------

The 1.0 RTL, flow scripts and sign-off configuration are unchanged, and
make still builds 1.0 from them. The change to the RTL, the model and the
bench is ``eco/eco1.patch``, which make applies to a copy of the sources
under ``build/eco1/src``. The copy is synthesized, and the difference
between the two netlists is patched into the routed 1.0 database by a
script, with no hand edits:

- 26 register inputs of the host unit changed (the three 8-bit counters and
  two bits of the ID reply). Their cones were copied from the 1.1 netlist,
  142 cells in all, with 50 nets of the layout reused.
- 92 gates of the old cones that drove nothing after the patch were
  removed.
- 35 spare groups of 10 gates each, with a tie cell, were placed for later
  metal-only changes.
- 11 tie cells of the elastic buffers, left just outside their lane regions
  by the 1.0 clock-tree stage, were moved inside.
- The changed nets were routed incrementally, timing was repaired in two
  rounds on extracted parasitics, and fill was redone.

The ECO has its own sign-off configuration, ``signoff/foxglove_brp-eco1.toml``,
with the same locked limits and a ``[frozen]`` table that keeps the ports,
pins, pin order, outline, placement and clock tree of the unfilled 1.0
database. The run record ECO 1 (``runs/eco1.rst``) gives the cells, nets
and rounds, and what failed on the way.

What chip integration takes again
---------------------------------

The pin map, the abstract's pins and obstructions, the supply straps, the
clocks, resets, modes and scan chains are those of 1.0. The cells and
wires inside changed, so the chip must take every view again from
``make eco-views``: the database and DEF, the GDS, the abstract LEF, both
netlists, the SPEF, the Liberty models at SS, TT and FF, the standalone
func and shift SDCs, and the new list of spare cells
(``foxglove_brp.spares.txt``). The integration notes (Release 1.1) give
the list's format and how a metal-only change uses it.

Figures and verdict
-------------------

The figures are those of the recording run of the ECO at commit fe6e645,
``make eco-signoff SIGNOFF_ARGS=--record``, with the own checks and the
views of the same run. The release run, ``signoff run
signoff/foxglove_brp-eco1.toml --release`` on that build at commit e3e6268
(the commits after fe6e645 change documents and ``runs/`` only), gave
SIGNOFF PASS with the release bars and the record compared (30 passed,
``runs/excerpts/release_eco1_e3e6268.txt``). CI passed from a fresh clone of
e3e6268 in 589 s. A clean ``make signoff`` of both releases from a fresh
checkout was started and stopped before its end, for lack of session time,
so it has not been run: the ECO's layout and sign-off have so far been built
only on the working build, whose 1.0 database was made from the same 1.0
sources.

.. table:: Results of 1.1 beside 1.0

   ========================================= ================ ================ ================
   figure                                    limit            1.0              1.1
   ========================================= ================ ================ ================
   sign-off verdict                          SIGNOFF PASS     PASS, 28 passed  PASS, 29 passed
   frozen layout (ports, pins, pin order,    no change        not applicable   pass, 92 removed
   outline, placement, clock tree)                                             and 11 moved
                                                                               under except
   own checks                                all pass         6 of 6           6 of 6
   views and their read-back                 all pass         pass             pass
   bench runs, RTL and both netlists         all pass         12 of 12         12 of 12
   line and branch coverage                  90%              99.5%, 97.8%     99.5%, 98.4%
   mutants caught (all, control)             85%, 70%         29/30, 19/20     29/30, 19/20
   setup slack, worst (func, SS)             0                +33.7 ps         +33.7 ps
   hold slack, worst (FF)                    0                +6.6 ps          +7.5 ps
   static drop VDD, VSS (estimate)           3%               2.00%, 2.05%     2.00%, 2.05%
   core_clk insertion, skew (SS)             350 ps, 80 ps    196.1, 27.5 ps   196.1, 27.5 ps
   lane clock insertion, skew (SS)           200 ps, 80 ps    62.3, 2.9 ps     62.3, 2.9 ps
   Gray delay, bit-to-bit skew (SS)          700 ps, 150 ps   169.2, 32.4 ps   169.2, 32.4 ps
   SLVT share of cells                       32%              3.9%             3.9%
   power on the workload (estimate)          none             133.9 mW         133.9 mW
   placed cells, cell area                   none             66,019,          66,516,
                                                              11,357 um2       11,398 um2
   die area                                  29,095 um2       29,094 um2       29,094 um2
   ========================================= ================ ================ ================

The 1.0 column is the clean ``make signoff`` of 0068dbc, which the release
run of 9f264fc repeated. In the ECO, sign-off's worst setup path is still
the 1.0 path in the ranking unit. The cells that the ECO added are 142
patch cells, 385 spare cells and 62 repair buffers (589), and the run
record gives the rest.

Building 1.0 and 1.1
--------------------

From a clean checkout:

.. table:: Targets

   ====================================== ============================================
   target                                 builds
   ====================================== ============================================
   ``make signoff``                       1.0 and then 1.1, each with the whole
                                          sign-off, the own checks and the views
                                          (``base-signoff``, ``eco-signoff``)
   ``make final extract gds``             the 1.0 layout, its SPEF and GDS
   ``make views``                         the 1.0 views, in ``build/views``
   ``make eco-final eco-extract eco-gds`` the 1.1 layout on the 1.0 database, its
                                          SPEF and GDS
   ``make eco-views``                     the 1.1 views and spare list, in
                                          ``build/eco1/views``
   ``make eco-own-checks``                the own checks on the 1.1 layout
   ``make eco-rerouted``                  the nets whose wiring the ECO changed
   ``make eco-doc-images``                the pictures of the patch and the spares
   ====================================== ============================================

``SIGNOFF_ARGS`` goes to both sign-off runs of ``make signoff`` and
``ECO_SIGNOFF_ARGS`` to the ECO's alone. The command takes ``--record`` or
``--release`` in a run, not both. ``make ci`` runs ``lock``, ``design`` and
``bench`` on both configurations.

Open items
----------

Carried over from 1.0:

- The Golay pair comes from the 802.11ad delay and weight vectors and is
  complementary in the model's self-test, but it has not been compared with
  the standard's printed tables.
- Two mutants survive in ``brp_ranking``, which no legal input reaches
  (tests/README.rst).
- The M8 straps are 0.128 um wide, between the via pads of a row's rails.
  Sign-off's DRC passes, and its deck also finds markers in rules that
  stock blocks break too and that it does not judge, among them the 1 um
  spacing beside long M8 edges, which no M8 strap over 0.27 um rows can
  meet.
- Timing, power and drop that pass through the SRAM macros are estimates,
  since the macros have typical-only views.
- The Liberty models leave out every path inside the block, clock
  uncertainty and on-chip variation.
- The core scan chains hold 1,633 or 1,634 flops each, which sets the shift
  time of a test pattern.
- The kit has one set of extraction rules, so the slow and fast corners use
  the same parasitics.

New in 1.1:

- No metal-only change has been tried on the spare cells. There is no
  spare flop, so a fix that needs a new register cannot be made in metal.
- The setup margin of the patch rests on one path, the ripple carry of
  ``dropped_count`` through 8 full adders, which is the ECO's worst path in
  the layout tool (+23.3 ps after the second repair round). Sign-off's
  worst path of the ECO is the 1.0 path at +33.7 ps, so sign-off puts the
  patch path higher, but its report does not give that path's own figure.
  On the layout of dad4255 the two timers differed on it the other way
  (+10.6 ps in the layout tool, +2.2 ps in sign-off).
- The lane tie cells were moved into their regions in 1.1 only. The final
  layout of 1.0 still has the 11 tie cells just outside their lane
  regions. The 1.0 floorplan check does not see them, because it reads the
  placed layout, and the clock-tree stage added the ties after placement.
- The ECO bench places its two clearing writes in the cycle of a failure
  and of a dropped list by idle counts (``FAILED_IDLE``, ``DROPPED_IDLE``)
  measured from a trace of the ``readback`` run. Those counts tie the run
  to the pipeline's latency, so a change of latency fails it until they
  are measured again.
- The patched bench reads its cases from ``build/eco1/src``, so the ECO's
  bench runs only after ``make eco-source``.
- The router rerouted 18 nets that the ECO did not touch, among them one
  leaf net of the ``core_clk`` tree. They are listed by ``make
  eco-rerouted`` and timed by sign-off with the rest.
