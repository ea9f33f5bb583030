Foxglove-BRP 1.5
================

Release 1.5 is the 1.25 GHz grade of 1.4 with a Golay correlator that
matches Ga128 and Gb128 as IEEE 802.11ad sends them, chip 0 first. A TRN
unit from a standard transmitter now gives its correlation peak at the
path's tap, so the taps, scores and ranking of the result packets hold for
real training fields. Releases 1.0 to 1.4 match the pair sent backwards and
should be replaced by 1.5 wherever they sit. Ports, registers, packet
formats, latency, outline, pin map, macro places and abstract pins are
those of 1.4, and the block drops in where 1.4 sits.

What changed
------------

Each correlator stage now delays its ``b`` input and forms
``w a(n) + b(n - d)`` and ``w a(n) - b(n - d)``, which is the standard's
generator run as a filter (specification, Golay correlator). The widths
and floor shifts are unchanged. Stage 2 delays the 8-bit ``b_1`` in place
of the 7-bit ``a_1``, so each chain holds 2,028 delay-line flops at
``W = 8``, 16 more than before.

The change is ``golay/repair.patch``, applied after both ECO patches, the
power patch and the speed patch to a copy under ``build/golay/src``. It
changes the correlator stage, the reference model's correlator and Golay
pair, the model's self-test and the chain unit bench. The model's pair now
comes from the standard's generator and must start with the first 16
chips of each printed table. The bench's cases are made again from the
repaired model. The layout is built anew from synthesis with 1.4's
constraints and settings.

For a standard TRN on tap 63 with 20 LSB per chip (four transmit chains,
one candidate, ``W = 8``), bank word 0 of every chain now holds tap 63
with I = 320 and Q = 0. Release 1.4 gave tap 27 with I = 57.

How it was tested
-----------------

- The model's self-test checks the pair against the printed chips and the
  generator, the correlator's impulse response, and the TRN case above at
  ``W = 8`` and 12.
- The chain unit bench runs at ``W = 8``, 10 and 12 against a
  sample-by-sample reference with the standard's chips and checks that
  each sent path peaks at its tap (``make golay-unit``).
- Both fail on the 1.4 copy (``make golay-unit-fault``).
- The 12 bench runs pass on the RTL and both netlists, with the cases
  made by the repaired model.
- The comparison with the 1.3 RTL at the grade's constants, with the same
  repair applied to both, passes on all 12 runs (``make golay-compare``).

What chip integration takes again
---------------------------------

- Every mask, both netlists, the SPEF and the spare list
  (``build/golay/views``, ``make golay-views``). The abstract's pins are
  compared with 1.4's by ``make golay-view-compare``.
- The timing models and the clock latency (doc/integration.rst,
  Release 1.5).
- Software that reads ID cannot tell 1.5 from 1.2 to 1.4, since ID still
  reads 0x46420003.

Figures and verdict
-------------------

The 1.5 figures are those of ``signoff run
signoff/foxglove_brp-golay.toml --record`` on the working build at commit
3c81c1b, which gave SIGNOFF PASS (28 passed), and of the own checks and
views on the same layout. Setup is +47.4 ps (func, SS), hold +7.8 ps (FF),
static drop 2.29% (VSS), core_clk insertion 208.3 ps and skew 26.7 ps by
the own check (SS), clock slew at the registers 41.1 ps (TT), SLVT share
4.3%, standard-cell power 39.94 mW and all 105.75 mW on the workload at
TT. Subfields are taken every 290.9 ns, and the bench's latency is 138
cycles at 800 ps.

Release 1.5 is commit b02c9dc. From a fresh clone of it beside the locked
limits, with an empty build folder, ``make signoff SIGNOFF_ARGS=--record``
(187.1 min) gave SIGNOFF PASS on 1.0 to 1.5 (28, 29, 29, 28, 28 and 28
passed) with every own check, comparison, unit test and view passing, the
final DEF files of 1.0 to 1.4 byte for byte as before, the 1.5 DEF that of
the working build, and ``runs/signoff.csv`` unchanged. Against 1.4 the
standard cells draw 1.23 mW less on the workload (flops -0.42 mW, clock
buffers -0.67 mW, ``make golay-power-compare``). ``signoff run
signoff/foxglove_brp-golay.toml --release`` on that build gave SIGNOFF
PASS, 29 passed with the record compared
(``runs/excerpts/release_b02c9dc.txt``).

How to build
------------

From a clean checkout, ``make signoff`` builds 1.0 to 1.4 as before, builds
the 1.5 layout beside them, and signs off 1.5 last. 1.5 alone:

.. code-block:: sh

   make golay-layout          # 1.5 source copy, synthesis, layout, GDS
   make golay-own-checks      # own checks, probes, aim table, comparison
   make golay-unit            # unit tests of the repair
   make golay-views           # views and spare list
   make golay-signoff         # sign-off, own checks, unit tests, views

Open items
----------

- Only the first 16 chips of each printed table are typed into the
  tests; the other 112 rest on the standard's generator.
- Sign-off's mutant run counts 1.4's six survivors; the unit benches catch
  the five that they reach, and none is in the correlator.
- Everything open in 1.4 stays open (README).
