Golay correlator repair (release 1.5)
=====================================

Release 1.5 is release 1.4 with its correlator matched to Ga128 and Gb128
as IEEE 802.11ad sends them. This record gives the failing case, the
cause, the repair and its tests, and the new layout.

Failing case
------------

One subfield of transmit chain 0 on the marked path (tap 63), I = 20 per
chip and Q = 0, with the standard's chips in the standard's order, after
40 words of zeros, on all four lanes, with CONFIG = 0x00000003 (four
transmit chains, one candidate). The strongest tap of bank word 0 should
be tap 63 with I = 4 x 20 x 128 / 2^5 = 320 at ``W = 8`` (4,095, saturated,
at ``W = 12``). Release 1.4 gave tap 27 with I = 57 (920 at ``W = 12``) on
every chain. The model of 1.4 gives the same:

.. code-block:: text

   $ make golay-unit-fault       # the 1.5 tests on the 1.4 copy
   model of 1.4: 3 tests failed, FAIL standard TRN: W = 8: tap 27, I 57, Q 0
   chain bench on the 1.4 RTL at W = 8: FAIL: 37321 errors
   chain bench on the 1.4 RTL at W = 10: FAIL: 38910 errors
   chain bench on the 1.4 RTL at W = 12: FAIL: 39320 errors

Cause
-----

Every release up to 1.4 put each stage's delay line on its ``a`` input,
``a_k(n) = w_k a_{k-1}(n - d_k) + b_{k-1}(n)``. The impulse response of
that recursion's ``a_7`` is Ga128 itself, so the correlator computed
``sum of Ga[127 - m] x(n - 127 + m)``, the matched filter of Ga128 sent
backwards. The standard's generator, ``A_k(n) = W_k A_{k-1}(n) +
B_{k-1}(n - D_k)``, has the delay on ``b``, and its sequences are ``A_7``
and ``B_7`` read backwards, so run as a filter it is the matched filter of
the pair sent chip 0 first. The model took its pair from its own
recursion's impulse response, and the stimulus and the chain unit bench
did the same, so the RTL, the model and every case agreed with each other
and not with the standard. The model's self-test compared the pair with
the generator but left out the reversal, and design review row R11 chose
the stage order by a search against the generator's sequences in index
order. Neither was checked against the printed tables.

Repair
------

``golay/repair.patch``, applied after the speed patch:

- ``rtl/brp_corr_stage.sv``: the delay line holds the ``b`` input, and the
  stage forms ``w a(n) + b(n - d)`` and ``w a(n) - b(n - d)`` at the same
  widths and floor shifts. Stage 2 now delays the 8-bit ``b_1`` in place of
  the 7-bit ``a_1``, so each chain has 16 more flops at ``W = 8`` (2,028 in
  its delay lines). Synthesis: 22,291 registers against 1.4's 22,227. The
  clock-gate count of the delay lines stays 64 per chain.
- ``model/brp_model.py``: the same change in the correlator recursion.
  ``golay_pair()`` now comes from the standard's generator read backwards
  and asserts the first 16 chips of each printed table and the
  complementarity.
- ``model/test_model.py``: the pair against the printed chips and against
  the test's own copy of the generator, the correlator's impulse response
  against the pair read backwards, the failing case above at ``W = 8`` and
  12, and the correlator against direct correlation with the generator's
  pair (which was circular before).
- ``tests/unit/chain_tb.sv``: the reference recursion moves the same way,
  the chips come from the standard's generator in chip order and are
  checked against the printed chips, and each sent path must peak at its
  tap in every subfield (10 checks). The bench also connects the window
  control's ``scan_en``, which the power patch added as a port. Left open,
  the bench failed on the 1.3 and 1.4 RTL for that reason alone (103 errors
  at ``W = 8`` with the 1.0 bench on the 1.3 RTL, in a scratch run).

The stimulus takes its chips from ``golay_pair()``, so it needs no change.
The copy's cases are made again by the copy's generator, with the same
seeds. Every sequence keeps its outcome (listed or failed, with the same
status), most scores move by a few units, and 11 of the 133 listed
sequences put another candidate first (workload sequence 1: 39 in place of
46), because the chips, and so the noise and traffic that each candidate's
taps pick up, differ.

.. code-block:: text

   $ make golay-unit
   model: 0 of 8 failed
   chain_tb CORR_WIDTH=8: 23004 correlator samples, 44 peak events and 10 sent paths checked, 0 saturated taps, ...
   chain_tb CORR_WIDTH=10: 23004 correlator samples, 44 peak events and 10 sent paths checked, 0 saturated taps, ...
   chain_tb CORR_WIDTH=12: 23004 correlator samples, 44 peak events and 10 sent paths checked, 10 saturated taps, ...
   ARITH PASS 365991 vectors, seed 1
   PEAK PASS 12 resets, 4 during a sort stage, seed 1

The comparison with the reference (``make golay-compare``) runs every
bench run with the 1.3 RTL beside 1.5, the grade's window and the same
repair applied to both, so it still holds the rest of 1.5 to 1.3's
function at the grade's constants.

Layout
------

The layout is built anew from synthesis with 1.4's constraints
(``constraints/hs/func.sdc``) and settings (``flow/hs.mk``), under
``build/golay``. The flow's own timing after the final stage read
+23.3 ps setup and +10.0 ps hold (1.4: +20.4 and +10.0), and the router
ended with 0 violations, so the layout went straight to sign-off. No ECO
was tried, and no setting was changed.

.. code-block:: text

   signoff 1.6d: foxglove_brp-golay (block, asap7)
   PASS  slack        36 of 36 items passed, 223 s
   PASS  bench        19 of 19 items passed, 250 s
   PASS  coverage     3 of 3 items passed, 627 s
   PASS  gatesim      24 of 24 items passed, 1151 s
   PASS  mutants      2 of 2 items passed, 1311 s
   figures: bench_subfield_ns=290.9 bench_latency_cycles=138 synth_cells=65805 ...
     power_mw=105.75 period_ns=0.8 setup_slack_ns=0.047441 hold_slack_ns=0.007823
   SIGNOFF PASS foxglove_brp-golay: 28 passed; not applicable: frozen, antenna,
     rebuilt, levels, faults, record

Before and after
----------------

1.4 figures are from its record run at commit 9c31d81 (the 1.4 layout
built again on this machine gave the same final DEF, MD5 00765cb9...),
1.5 figures from ``signoff run signoff/foxglove_brp-golay.toml --record``
on the working build at commit 3c81c1b and the own checks on the same
layout.

.. table:: Release 1.4 and release 1.5

   ====================================== ======================= ========================
   figure                                 1.4                     1.5
   ====================================== ======================= ========================
   setup, func SS                         +29.9 ps                +47.4 ps (``cmd_valid``)
   hold, func FF                          +8.1 ps                 +7.8 ps
   synthesized cells, flops               65,649, 22,227          65,805, 22,291
   placed cells, cell area                74,868, 12,848 um2      75,471, 12,882 um2
   utilization (sign-off)                 61.1%                   61.2%
   SLVT share (own)                       3.7%                    4.3%
   core_clk insertion, skew, SS (own)     199.8, 26.7 ps          208.3, 26.7 ps
   lane clock insertion, skew, SS (own)   65.7, 9.4 ps            64.6, 8.5 ps
   clock slew at registers, TT (sign-off) 39.6 ps                 41.1 ps
   port register skew (sign-off)          10.9 ps                 11.3 ps
   Gray bus delay and skew, SS (own)      168.6, 40.2 ps          166.9, 36.6 ps
   bench latency                          138 cycles (110.4 ns)   138 cycles (110.4 ns)
   standard-cell power (workload, TT)     41.17 mW                39.94 mW
   power, all (memories by model)         106.97 mW               105.75 mW
   static IR drop, VDD / VSS              1.94%                   1.89% / 2.29%
   wire length, vias                      280,663 um, 576,539     283,159 um, 580,131
   coverage, lines / branches                                     99.7% / 98.2%
   mutants caught, all / control          86.7% / 90.0%           86.7% / 90.0%
   ====================================== ======================= ========================

The worst setup path of 1.5 is the ``cmd_valid`` input into a command
clock gate's enable. The 17.5 ps gained is not credited to the repair,
which adds flops but no logic depth; placement and tree differ throughout
once the netlist does, and 1.4's worst path was not traced again here.
Sign-off's mutant run lists six survivors, mutants 2, 9, 24 and 28 in the
ranking's adders and squares, 94 in the chain's peak step and 103 on the
log stage's reset, the same numbers and places as 1.4's. ``make
golay-unit-mutants`` catches 2, 9, 24, 28 and 94 with the unit benches.
No correlator mutant survives.

What failed or went unchecked
-----------------------------

- Only the first 16 chips of each printed table are typed in. The other
  112 rest on the standard's generator, which the model and the tests hold
  in two separate copies.
- The ID register still reads 0x46420003, so software cannot tell 1.5
  from 1.2 to 1.4 by it.
- 1.5's power comparison with 1.4 (``make golay-power-compare``) needs a
  1.4 sign-off run in the same build. The working build had none, so it
  ran only in the clean ``make signoff`` below.
- The locked cases (``tests/cases``) belong to the 1.0 configuration and
  were made by the 1.0 model, which shares the fault; they stay as they
  are, and 1.0 to 1.4 pass them.

Release run
-----------

From a fresh clone of commit b02c9dc beside the locked limits, with an
empty build folder, ``make signoff SIGNOFF_ARGS=--record`` took 187.1 min
and gave SIGNOFF PASS on all six configurations, with every own check,
comparison, unit test and view passing. The final DEF files of 1.0 to 1.4
came out byte for byte as before (MD5 0f9e347d, 83d473ed, 2f84072e,
1016e87e, 00765cb9), the 1.5 DEF that of the working build (6b4a5fc1), and
``runs/signoff.csv`` stayed unchanged. The power comparison gave:

.. code-block:: text

   kind               1.4 cells      1.4   1.5 cells      1.5   change
   flops                  22227    24.50       22291    24.08    -0.42
   clock buffers            447     7.28         408     6.62    -0.67
   clock gates              655     4.92         655     4.90    -0.02
   other logic            51539     4.46       52117     4.34    -0.12
   standard cells                  41.17                39.94    -1.23

``signoff run signoff/foxglove_brp-golay.toml --release`` on that build
gave SIGNOFF PASS, 29 passed with the record compared, in 21.9 min
(``runs/excerpts/signoff_b02c9dc.txt``, ``runs/excerpts/release_b02c9dc.txt``).
