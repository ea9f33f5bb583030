Foxglove-BRP 1.4
================

Release 1.4 is the 1.25 GHz speed grade of the block: the 1.3 function with
``core_clk`` at 800 ps in functional mode, in a new layout with 1.3's
outline, pin map, macro places and abstract pins, so it drops into the chip
where 1.3 sits. The lane clocks stay at 880 MHz and scan shift at 100 MHz.
Result packets and command replies carry 1.3's content in 1.3's order. The
result stream leaves three core cycles (2.4 ns) later than in 1.3 at the
same clock, and replies are not delayed. Setup holds with +29.9 ps at SS and
hold with +8.1 ps at FF.

What changed
------------

The 1.0 to 1.3 sources, patches, scripts and configurations build as
before; the clock tree stage now takes its start database as a setting
(``CTS_START``) in place of 1.3's copy of the stage, and the 1.0 and 1.3
final DEF files came out byte for byte as before. The 1.4 change is
``hs/speed.patch``, applied after both ECO patches and the power patch to a
copy under ``build/hs/src``. It changes the RTL, ``design.json``, the
specification, the microarchitecture notes and the aim table of the copy's
case generator:

- the deskew's alignment window goes from 20 to 25 core cycles, 20 ns or
  17.6 lane words, as 20 cycles were at 1.0 GHz. No other count of core
  cycles stands for a time at the lanes or ports;
- each chain gets a register on its window memory reads, registered step
  decodes, a stage of partial products ahead of the squares with prefix
  adders behind it, and a sort stage with a head look-ahead ahead of the
  peak ring: three cycles on the peak stream;
- the window controller gets a matching step stage and delays failures by
  the same three cycles, so every word and failure reaches the banks
  exactly three cycles later than in 1.3;
- the ranking's squares and adders are rebuilt and its denominator selects
  decoded a stage early, and the host sums its drop counts before it
  selects them, with no added stage;
- ``design.json`` gives ``core_clk`` 0.8 ns, and the grade's cases name
  their own folder;
- the ``readback`` run's aims, taken again at 800 ps because an event
  moves against its aimed clear when the clock does.

The grade is synthesized against ``constraints/hs/func.sdc``, the 1.0
functional constraints with an 800 ps period and the same port budgets in
ps, and laid out with the 1.3 stages, the SLVT clock tree of 1.0 and the
spare groups of 1.3 (``flow/hs.mk``), and ``cmd_ready``, which the block
also reads inside, leaves through a buffer of its own at the pin
(``flow/output_buffers.tcl``), so that its timing model is exact. The run record Speed grade
(``runs/speed.rst``) gives where the time went at 800 ps, the fixes, the
tree plan and the before-and-after table.

Equivalence with 1.3
--------------------

``make hs-compare`` runs every bench run at 800 ps with the 1.3 RTL beside
the grade (the alignment window at 25 cycles, ``hs/reference.patch``) on
the same inputs, and compares command words, lists, replies, bank writes
and ERRORS events as streams, each with one offset in a run, ERRORS reads
by a stated rule and the units that the patch leaves alone register for
register. All 12 runs pass, with lists and bank writes at +3 cycles and
replies at +0. A chain whose pair valid runs a cycle ahead of its data
fails all 12 (``make hs-compare-fault``). A proof of the host against
1.3's host with the equivalence tool, run once in a scratch folder while
the patch was written, found them equal; it is not a make target, and the
other changed units rest on the comparison alone. Sign-off's own equivalence check proves the 1.4
layout equal to the 1.4 RTL.

What chip integration takes again
---------------------------------

- The timing models at 1.25 GHz: the three Liberty models (minimum period
  of ``core_clk`` at SS 775.8 ps, 1.3: 977.6 ps) and the standalone
  constraints, with the new clock latency (doc/integration.rst, Release
  1.4).
- The latency in cycles: three core cycles more on the result stream than
  1.3 at the same clock. The bench's latency figure is 138 cycles at
  800 ps (110.4 ns), within the 200 cycles (160 ns) of the specification.
- The power figure: 106.97 mW on the workload at the typical corner, of
  which 65.81 mW are the memories by model and locked estimate, and
  41.17 mW the standard cells (1.3: 34.62 mW).
- The GDS, the database and DEF, both netlists, the SPEF and the spare
  list. The abstract's pins, header and obstructions should be compared
  with 1.3's (``make hs-view-compare``).

Figures and verdict
-------------------

The 1.4 figures are those of ``signoff run signoff/foxglove_brp-hs.toml
--record`` on the working build at commit 9c31d81, which gave SIGNOFF PASS
(28 passed), and of the own checks and views on the same layout. Setup is
+29.9 ps (func, SS), hold +8.1 ps (FF), static drop 1.94%, core_clk
insertion 199.8 ps and skew 26.7 ps by the own check (SS), clock slew at
the registers 39.6 ps (TT), SLVT share 3.7%.

Release 1.4 is commit 85462ec. From a fresh clone of it with an empty
build folder, ``make signoff SIGNOFF_ARGS=--record`` (132.9 min) gave
SIGNOFF PASS on 1.0, 1.1, 1.2, 1.3 and 1.4 (27, 28, 28, 27 and 27 passed)
with every own check, the comparison with the reference, the probes, the
unit benches, the view comparisons and the views passing, the final DEF
files of 1.0 to 1.3 byte for byte as before, the 1.4 DEF that of the
working build, and ``runs/signoff.csv`` unchanged.
``signoff run signoff/foxglove_brp-hs.toml --release`` on that build gave
SIGNOFF PASS, 28 passed with the record compared
(``runs/excerpts/release_85462ec.txt``).

How to build
------------

From a clean checkout, ``make signoff`` builds 1.0 to 1.3 as before, builds
the 1.4 layout beside them, and signs off 1.4 last. 1.4 alone:

.. code-block:: sh

   make hs-layout          # 1.4 source copy, synthesis, layout, GDS
   make hs-own-checks      # own checks, probes, aim table, comparison
   make hs-views           # views and spare list
   make hs-view-compare    # abstract and model pins against 1.3's
   make hs-signoff         # sign-off, own checks, views, comparisons

Open items
----------

- Sign-off's mutant run counts six survivors, since it reads only the
  locked bench; the unit benches catch the five new ones, and four of
  them cannot be reached from legal inputs at the built width.
- Equality with 1.3 rests on simulation against the reference, with two
  stated allowances; no proof with the equivalence tool is a make
  target.
- The timing models omit full-adder carry-to-sum paths, 3.4 ps optimistic
  where such a path is a port's worst, within tolerance.
- The elastic buffers' lane-side clocks arrive 7 to 9 ps after their
  lane's registers, from wire.
- Memory power is the models' figure and the locked estimates.
- Everything open in 1.3 stays open (README).
