Foxglove-BRP 1.3
================

Release 1.3 is a new base layout of the 1.2 function for lower power. The
ports, outline, pin map, macro places and behaviour at the ports are those
of 1.2, cycle for cycle. Idle register groups and the memory clocks are
clock-gated, and the clock tree is built from LVT buffers at a slew target
chosen for power. On the workload run at the typical corner, the standard
cells draw 34.62 mW against 43.79 mW in 1.2 (goal 37.2 mW), and the whole
block 100.30 mW against 133.92 mW, most of the difference in the memories,
whose figure is an estimate. The specification (Clock gating) names the
registers whose contents differ from 1.2's while their stage is idle; no
port or register that a port can observe differs.

What changed
------------

The 1.0, 1.1 and 1.2 sources, patches, scripts and configurations are
unchanged, and make still builds and signs off all three. The 1.3 change
is ``lp/power.patch``, applied after both ECO patches to a copy under
``build/lp/src``; it changes RTL, the specification and the
microarchitecture notes only, so the 1.3 bench is the 1.2 bench byte for
byte. It adds:

- 323 clock gates on register groups, chosen from a gating report of the
  1.2 workload (``make power-report``, ``runs/power-gating.txt``). About
  4,400 flops are gated on their load conditions and hold what 1.2 holds,
  and about 4,200 pipeline flops that 1.2 loaded in every cycle are gated
  on the valid of the stage that feeds them (in the chains, on the cycles
  after a tap pair), each group with an assertion that a value read equals
  the one that the ungated register would hold;
- clock gates inside the memory wrappers: the banks on their enable, the
  window memories' write and read ports on their enables, and the elastic
  buffers' core-side read ports on their read enables;
- the module ``brp_gated_register``, a register behind one gate per
  cluster of at most 32 flops.

The layout runs the 1.0 stages on the 1.3 synthesis in ``build/lp``, with
``flow/lp.mk`` over the 1.0 settings: a clock tree of LVT buffers at a 70 ps
slew target (SS), and a spare stage after placement with the 35 groups of
the 1.1 rule and five more beside the host's counters and parser (50
gates there, against the 41 that 1.2 used). The run record Power recovery
(``runs/power.rst``) gives the report, the groups, the tree trials and the
before-and-after table.

Equivalence with 1.2
--------------------

``make lp-lockstep`` runs every one of the 12 bench runs with the 1.2 RTL
beside 1.3 on the same inputs and compares the output ports, 970 registers,
18 arrays and the 12 memory contents on every clock edge, the idle groups of
the specification's table only while their stage is valid. All 12 runs
pass, and a gate enable moved one cycle late fails all 12. This is
simulation only. The proof with the equivalence tool (``make lp-proof``,
1.3 synthesis against the 1.2 RTL, gated clocks read as enables, the gates
of the idle groups, memories and chain shift stages replaced by wires)
ended undecided. A seeded fault (the host's noise gate without its reset)
is found unequal. Proved unit by unit (``make lp-proof-units``), the host,
whose gates all follow load conditions, equals 1.2's host with the gates
read as enables, and the same fault is found there too. The ranking, whose
stages are gated on their valids, stayed undecided that way, and the other
units gate memory clocks or change an internal port, so they rest on the
lockstep alone.
Sign-off's own equivalence check proves the 1.3 layout equal to the 1.3
RTL.

What chip integration takes again
---------------------------------

The outline, the pin map and the abstract's pins are those of 1.2
(``make lp-view-compare``, ``scripts/compare_abstract.py``: 253 pins shape
for shape, the header and the obstructions equal), and each timing model
has the same pins with the same directions. Everything else is new, because
every mask is new. Chip integration takes again:

- the GDS, the database and DEF, both netlists and the SPEF;
- the three Liberty models (minimum period of ``core_clk`` at SS 977.6 ps,
  1.2: 989.5 ps), and the abstract, which it may check against 1.2's;
- the power figure: 100.30 mW on the workload at the typical corner, of
  which 65.68 mW are the memories by model and locked estimate;
- the new spare list (``foxglove_brp.spares.txt``).

Figures and verdict
-------------------

The 1.3 figures are those of ``signoff run signoff/foxglove_brp-lp.toml
--record`` on the working build at commit a746323, which gave SIGNOFF PASS
(28 passed), and of the own checks, the lockstep and the views, which passed
on the same layout (``runs/excerpts/signoff_lp_a746323.txt``). Setup is +41.7 ps (func, SS), hold +7.9 ps (FF), static drop 1.94%,
core_clk insertion 224.2 ps and skew 24.0 ps by the own check (SS), clock
slew at the registers 43.1 ps (TT), SLVT share 5.0%.

Release 1.3 is commit ae9d252. From a fresh clone of it with an empty build
folder, ``make signoff SIGNOFF_ARGS=--record`` (118.9 min) gave SIGNOFF PASS
on 1.0, 1.1, 1.2 and 1.3 (27, 28, 28 and 27 passed) with every own check,
the lockstep with 1.2, the view comparisons and the views passing, the
final DEF files of 1.0 to 1.2 byte for byte as before, the 1.3 DEF that of
the working build, and ``runs/signoff.csv`` unchanged.
``signoff run signoff/foxglove_brp-lp.toml --release`` on that build gave
SIGNOFF PASS, 28 passed with the record compared
(``runs/excerpts/release_ae9d252.txt``).

How to build
------------

From a clean checkout, ``make signoff`` builds 1.0, 1.1 and 1.2 as before,
builds the 1.3 layout beside them, and after them runs sign-off, own checks
and views of 1.3 too. 1.3 alone:

.. code-block:: sh

   make lp-layout          # 1.3 source copy, synthesis, layout, GDS
   make lp-own-checks      # own checks, probes and the lockstep with 1.2
   make lp-views           # views and spare list
   make lp-view-compare    # abstract and model pins against 1.2's
   make lp-signoff         # sign-off, own checks, views, comparisons
   make lp-proof           # equivalence tool, 1.3 against 1.2 (undecided)
   make lp-proof-units     # the host unit against 1.2's (proved)
   make lp-doc-images      # pictures of the layout and its clock gates

Open items
----------

- The proof against 1.2 is undecided for the whole block, so the
  equality rests on the lockstep runs; only the host unit is proved.
- Memory power is the models' figure: the SRAMs carry no power data, and
  their real idle clock power is not known.
- The lane clocks' skew grew from 2.9 to 12.6 ps (SS), within 80 ps.
- Everything open in 1.2 stays open (README), except the spare groups
  beside the host, which 1.3 places anew.
