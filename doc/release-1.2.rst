Foxglove-BRP 1.2 (not released)
===============================

Release 1.2 was planned as the first metal-only change of the block, made
from the spare cells of release 1.1. A read of ERRORS (0x05) clears its
three counters in the cycle in which the reply register takes their value,
a write to ERRORS still clears them, and ID (0x00) reads 0x46420003. The
interface specification (Registers, and Meeting on one resource) gives the
behaviour. The change was built, routed and checked, but it misses setup
timing by 189.0 ps in sign-off, and a metal-only change may not add cells
to mend it. 1.2 is therefore not released, and 1.1 stays the release for
chip integration. This note records what the candidate is and what it
would take again.

What changed
------------

The 1.0 and 1.1 sources, patches, scripts and configurations are
unchanged, and make still builds and signs off both. The 1.2 change to the
RTL, the model and the bench is ``eco/eco2.patch``, applied after
``eco/eco1.patch`` to a copy under ``build/eco2/src``. On the routed and
filled 1.1 database a script made by make:

- found the 25 changed register inputs (the three counters and bit 0 of
  the ID reply) by comparing the 1.1 and 1.2 syntheses;
- rewired four spare gates of group ``spare_g26`` (an AO22, an AOI21 and
  two inverters) to nets that the 1.1 layout already has, and moved ten
  load pins onto their outputs;
- kept the old wiring of the two touched nets that reached above M4, cut
  only at one first-layer via each, routed the new connections of the ten
  touched nets on M2 to M4 with every other net held, and left every cell,
  filler included, where it was.

Sign-off's equivalence check proves the result against the 1.2 synthesis,
and its ``[frozen]`` check passes with the base layers and every layer
from V4 up unchanged. The run record ECO 2 (``runs/eco2.rst``) gives the
patch, the spares, the nets and the timing.

Masks
-----

A metal-only change cuts only the masks that differ. Against the 1.1 GDS,
``make eco2-masks`` finds these layers changed, with the shapes of each
layer's XOR:

.. table:: Masks cut again

   ====== ===== ====== ===== ====== ===== ======
   M1     M2    V1     V2    M3     V3    M4
   ====== ===== ====== ===== ====== ===== ======
   1      121   30     49    159    54    82
   ====== ===== ====== ===== ====== ===== ======

Every layer below M1 and every layer from V4 up are unchanged. M1 differs
in one shape, the M1 enclosure of a new V1 via that reaches beyond the
pin under it. Two rewired nets had old wiring over M5 and M6; it is kept,
so those masks and V4 and V5 stay, where rerouting those nets would have
cut ten masks (M2 to M6, V1 to V5).

What chip integration would take again
--------------------------------------

The pin map is that of 1.0 and 1.1. ``make eco2-views`` writes the views
of the candidate into ``build/eco2/views`` with the same names and
read-back checks as 1.1's. Compared with the 1.1 views
(``scripts/compare_views.py``), the abstract holds the same pins and
obstructions (only the order of the pins in the file differs), and the
Liberty models keep every port arc of 1.1's. They differ only in the
minimum period of ``core_clk`` (1,213.0 ps at SS against 976.8 ps, 836.3
against 707.9 ps at TT, 631.0 against 603.7 ps at FF), which is the
internal path that misses. The chip would take again the GDS, the
database and DEF, both netlists, the SPEF, the renewed spare list
(``foxglove_brp.spares.txt``, four cells of ``spare_g26`` marked used) and
the list of masks to cut again (``foxglove_brp.masks.txt``, the layer
comparison above).

Figures and verdict
-------------------

The figures are those of ``make signoff SIGNOFF_ARGS=--record`` from a
clean clone of commit e1447d9 (run record ECO 2 and
``runs/excerpts/signoff_eco2_e1447d9.txt``). On the 1.2 configuration every
sign-off check passed except ``slack``: setup at SS in func mode is
-189.0 ps, hold +7.5 ps. The verdict is SIGNOFF OPEN with that miss in
``signoff/pending``. The static drop (2.05%), wire length (250,043 um),
power (133.92 mW), clock insertion and skew, and the Gray bus figures are
those of 1.1 within rounding.

How to build
------------

From a clean checkout, ``make signoff`` builds 1.0, then 1.1 on its
database, checks the 1.1 layout against ``runs/release-1.1.digest.gz``,
builds 1.2 on it, and runs sign-off, own checks and views of all three.
1.2 alone, with what it needs of 1.0 and 1.1 built first:

.. code-block:: sh

   make eco2-final eco2-extract eco2-gds   # the metal-only stage
   make eco2-own-checks                    # own checks, slack, masks, probes
   make eco2-views                         # views and spare list
   make eco2-signoff                       # sign-off, own checks, views

Open items
----------

- Setup at SS in func mode misses by 189.0 ps in sign-off (-213.0 ps in
  our session) on the ``dropped_count`` path, 24 end points in all
  (``signoff/pending``). No patch from the spares meets it; three were
  tried. A read clear rebuilt from the earliest nets of 1.1 would need at
  least 20 spares in three groups and would leave an estimated 25.7 ps for
  all wire and load at the adder (``make eco2-bound``). A routed trial of
  such a patch, 25 spares in four groups, missed by 353.8 ps and rerouted
  wiring up to M7 (``make eco2-tree-trial``). A patch that takes the clear
  near the registers, with a carry select at bit 4 of the ``dropped_count``
  adder, needs 34 spares in seven groups and missed by 384.5 ps in a routed
  trial (``make eco2-select-trial``), since only ``spare_g26`` lies beside
  the adder.
- ``signoff run --release`` was not run on 1.2, since the slack fails.
- ``eco1_n052372`` keeps its old 4.42 um route towards the load that it
  lost as a branch without a pin (it costs the ID bit 9 ps of its
  +171 ps), and the nine loads of the old write clear are reached over a
  tree drawn for their old driver: the price of keeping M5, M6, V4 and V5.
- The coincidence probes of the bench run on RTL only, in the four-state
  simulator, by ``make eco2-probes`` (also in CI), because sign-off's
  bench may not reach inside the design.
- The bench holds ``core_rst_n`` high for its first 4 ns, because the lane
  write sides' reset-start flops have no reset and stay X in a four-state
  simulation from a reset held from time 0 (doc/integration.rst, Resets).
- ``readback`` aims its clears with idle counts taken for each of the
  seeds 1 to 7, and fails at any other seed with a message that says so.
- Everything open in 1.1 stays open (README).
