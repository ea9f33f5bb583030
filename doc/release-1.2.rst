Foxglove-BRP 1.2
================

Release 1.2 is the first metal-only change of the block, made from the
spare cells of release 1.1. A read of ERRORS (0x05) clears its three
counters in the cycle in which the reply register takes their value, a
write to ERRORS still clears them, and ID (0x00) reads 0x46420003. The
interface specification (Registers, and Meeting on one resource) gives the
behaviour. With 1.1 the MAC read ERRORS and then wrote it to clear, and
every event between the read and the write was lost; with 1.2 the value
read plus the next read's value account for every event.

What changed
------------

The 1.0 and 1.1 sources, patches, scripts and configurations are
unchanged, and make still builds and signs off both. The 1.2 change to the
RTL, the model and the bench is ``eco/eco2.patch``, applied after
``eco/eco1.patch`` to a copy under ``build/eco2/src``. On the routed and
filled 1.1 database, scripts run by make:

- found the 25 changed register inputs (the three counters and bit 0 of
  the ID reply) by comparing the 1.1 and 1.2 syntheses;
- rewired 41 spare gates of seven groups to nets that the 1.1 layout
  already has, and moved 20 load pins onto their outputs. The clear is
  taken near the counters: a carry select at bit 4 of the
  ``dropped_count`` adder, with the low sums under a clear from spare
  XORs, and the clear's critical gates in ``spare_g26``, the group beside
  the adder;
- routed the 71 touched nets anew on M2 to M4, with every other net held
  as it was, and left every cell, filler included, where it was.

Sign-off's equivalence check proves the result against the 1.2 synthesis,
and its ``[frozen]`` check passes with the ports, pins, outline, base
layers, clock tree and every layer from V7 up unchanged. The run record
ECO 2 (``runs/eco2.rst``) gives the patch, the spares, the nets and the
timing, and the first patch and trials that missed timing.

Masks
-----

A metal-only change cuts only the masks that differ. Against the 1.1 GDS,
``make eco2-masks`` finds these layers changed, with the shapes of each
layer's XOR:

.. table:: Masks cut again

   ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====
   M2    V1    V2    M3    V3    M4    V4    M5    V5    M6    V6    M7
   ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====
   1987  272   524   2067  856   1346  44    108   16    27    2     3
   ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====

Every layer below M1, M1 itself and every layer from V7 up are unchanged.
The new wiring stays on M2 to M4; M5 to M7 and V4 to V6 change because the
touched nets lose old wiring there. The first 1.2 patch kept that wiring
and cut seven masks, but the release patch's nets could not all be routed
around kept wiring (runs/eco2.rst, What failed on the way).

What chip integration takes again
---------------------------------

The pin map is that of 1.0 and 1.1. ``make eco2-views`` writes the views
into ``build/eco2/views`` with the same names and read-back checks as
1.1's. Compared with the 1.1 views (``make eco2-view-compare``,
``scripts/compare_views.py``, all 1,340 tables of each model), the
abstract holds the same pins and obstructions, and the Liberty models keep
every port arc of 1.1's within 1 ps at SS, TT and FF. Only the minimum
period of ``core_clk`` in the SS model changes, from 976.8 to 989.5 ps,
within the 1,000 ps clock. Chip integration takes again:

- the GDS, the database and DEF, both netlists and the SPEF;
- the SS Liberty model (its minimum period); the TT and FF models and the
  abstract equal 1.1's, and may be taken again unchanged;
- the renewed spare list (``foxglove_brp.spares.txt``, with the 41 spares
  used marked, and the tie cell of ``spare_g26``, whose net now holds the
  adder's low masks; and the free groups nearest the host);
- the list of masks to cut again (``foxglove_brp.masks.txt``, the layer
  comparison above).

The record of the spares used, each with its group, place and longest new
net, is ``runs/eco2-spares-used.txt``.

Figures and verdict
-------------------

The figures are those of ``make signoff SIGNOFF_ARGS=--record`` from a
clean clone of commit cc7593d (85.8 min; run record ECO 2 and
``runs/excerpts/signoff_eco2_cc7593d.txt``), which gave SIGNOFF PASS on
1.0, 1.1 and 1.2 (27, 28 and 28 passed) with every own check and the views
passing. On the 1.2 configuration setup at SS in func mode is +32.4 ps
(1.1: +33.7 ps) and hold +7.5 ps (FF). The project's own timing of the changed end
points gives +10.5 ps or more for setup and +47.0 ps or more for hold at
FF. The static drop (2.05%), power (133.92 mW), clock insertion and skew,
and the Gray bus figures are those of 1.1; the wire grows by 1,407 um to
251,402 um. On that build, after the run had renewed ``runs/signoff.csv``,
``signoff run signoff/foxglove_brp-eco2.toml --release`` gave SIGNOFF PASS
with the release bars and the record compared, 29 passed
(``runs/excerpts/release_eco2_cc7593d.txt``).

Release 1.2 is commit 4d4ac42. From a fresh clone of it with an empty build
folder, ``make signoff SIGNOFF_ARGS=--record`` (80.6 min) gave SIGNOFF PASS
on 1.0, 1.1 and 1.2 (27, 28 and 28 passed) with every own check and the
views passing, the same three final DEF files and an unchanged
``runs/signoff.csv``, and ``signoff run signoff/foxglove_brp-eco2.toml
--release`` on that build gave SIGNOFF PASS, 29 passed with the record
compared (``runs/excerpts/release_4d4ac42.txt``).

How to build
------------

From a clean checkout, ``make signoff`` builds 1.0, then 1.1 on its
database, checks the 1.1 layout against ``runs/release-1.1.digest.gz``,
builds 1.2 on it, and runs sign-off, own checks and views of all three.
1.2 alone, with what it needs of 1.0 and 1.1 built first:

.. code-block:: sh

   make eco2-final eco2-extract eco2-gds   # the metal-only stage
   make eco2-own-checks                    # own checks, slack, masks, probes
   make eco2-views                         # views, spare list, spares used
   make eco2-signoff                       # sign-off, own checks, views

Open items
----------

- The setup margin at ``dropped_count`` rests on the carry multiplexer and
  the one group of spares beside the adder, which 1.2 fills (+10.5 ps in
  the project's timing session, +32.4 ps in sign-off). A later metal change of the counters
  has no spare near them, and there is no spare flop.
- Twelve masks are cut again, where keeping the touched nets' old wiring
  above M4 would have left M5 to M7 and V4 to V6; that did not route, and
  no patch that does was built.
- The coincidence probes of the bench run on RTL only, in the four-state
  simulator, by ``make eco2-probes`` (also in CI), because sign-off's
  bench may not reach inside the design.
- The bench holds ``core_rst_n`` high for its first 4 ns, because the lane
  write sides' reset-start flops have no reset and stay X in a four-state
  simulation from a reset held from time 0 (doc/integration.rst, Resets).
- ``readback`` aims its clears with idle counts taken for each of the
  seeds 1 to 7, and fails at any other seed with a message that says so.
- Everything open in 1.1 stays open (README).
