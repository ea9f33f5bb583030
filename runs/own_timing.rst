Own timing on extracted parasitics
==================================

The own clock-latency and Gray-bus figures used to come from wires estimated
from the placement, also on the routed layout. They now come from the SPEF
that ``make extract`` writes from the final database. This record compares
the two on the same layout and sets the own skew figure beside sign-off's.

Runs
----

Both runs time ``build/pnr/final.def`` of the frozen layout of f55c899,
which commit c773394 leaves unchanged.

.. table:: Runs compared

   ====== ============================================ ======================================
   run    what ran                                     wires
   ====== ============================================ ======================================
   before the timing script of c773394 in OpenROAD,    estimated from the placement with the
          four sessions of 60 to 80 s each             platform's wire values
   after  ``make timing-reports clock-latency          ``build/pnr/final.spef`` from ``make
          gray-buses`` on c773394 with the new script, extract`` (one SPEF for both corners)
          in the layout tool, 22 s for all four
   ====== ============================================ ======================================

Both runs use 4 threads. The ``func`` and ``shift`` reports are identical
at each corner in both runs, so the table gives each corner once.

Results
-------

.. table:: Before and after, worst over the clocks or buses named

   ============================== ======== ========== ========= ========== =========
   figure                         limit    before SS  after SS  before FF  after FF
   ============================== ======== ========== ========= ========== =========
   core_clk insertion, largest    350 ps   267.2 ps   189.8 ps  204.5 ps   123.5 ps
   core_clk skew                  80 ps    57.7 ps    24.4 ps   69.6 ps    20.7 ps
   lane clock insertion, largest  200 ps   81.1 ps    70.9 ps   52.5 ps    45.0 ps
   lane clock skew, largest       80 ps    6.3 ps     4.7 ps    5.6 ps     4.7 ps
   Gray delay, worst bus          700 ps   173.0 ps   171.3 ps  80.2 ps    79.1 ps
   Gray bit-to-bit skew, worst    150 ps   29.7 ps    25.8 ps   12.5 ps    10.9 ps
   ============================== ======== ========== ========= ========== =========

Every figure passes in both runs. The clock figures fell most. At SS the
estimate put ``core_clk`` between 209.5 and 267.2 ps, and extraction puts
it between 165.4 and 189.8 ps. The estimate charges every clock wire
51 ohm/um, whatever its layer, where the platform gives M4 to M7 12 to
20 ohm/um. Which layers the tree was routed on was not checked here. The Gray
figures changed by less than 4 ps.

The new script also counts each memory's second clock pin. The old one
took the memories from the timer's register list, which holds one clock
pin for each memory, so the lane clocks had no memory sink and
``core_clk`` had 12 instead of 16. The write clock pin of each elastic
buffer memory is now the latest sink of its lane clock (68.6 to 70.9 ps at
SS), up to 2.1 ps after the last flop.

The gated and ungated flops of ``core_clk`` stay close together, which was
the aim of cloning the delay-line clock gates:

.. table:: core_clk flops by clock gate, after

   ======== ======= ================== ========= ================== =========
   group    flops   range SS           skew SS   range FF           skew FF
   ======== ======= ================== ========= ================== =========
   ungated  11,558  165.4 to 187.0 ps  21.6 ps   102.8 to 123.5 ps  20.7 ps
   gated    8,048   168.3 to 186.9 ps  18.6 ps   104.3 to 120.0 ps  15.7 ps
   ======== ======= ================== ========= ================== =========

For the neighbours, the flops at the ports sit within 5 ps of each other.
At SS the ``cmd_*`` capture flops lie at 172.7 to 174.8 ps and the result
launch flops at 171.9 to 175.9 ps. The lane input flops lie at 64.1 to
69.1 ps. The per-group and per-bus tables are in
``excerpts/own_timing_c773394.txt``.

Skew against sign-off
---------------------

Sign-off reports a ``clock_skew_ns`` of 17.9 ps for this layout (``core_clk``
at FF, whole sign-off run of f55c899), against the own 24.4 ps. Sign-off takes
the flops alone, each at the midpoint of its early and late arrival. The own check takes
the memories too, at the late arrival. Timed that way in the project's own session on
the same SPEF, ``core_clk`` gives 17.2 ps at SS and 17.7 ps at FF, against
sign-off's 17.3 ps and 17.9 ps from its own extraction, so the two agree once
the definitions match. The 22.0 ps in the layout record belongs to the
earlier layout of dc7ab06.

Checks seen to fail
-------------------

With ``build/pnr/final.spef`` moved away, ``make timing-reports`` stopped
before any session::

   timing-reports: build/pnr/final.spef not found (make extract writes it)

The script alone stopped without a SPEF, and refused the placement
estimate on the routed DEF::

   timing_targets: SPEF is not set, and the layout's wires must come from extraction
   timing_targets: build/pnr/final.def has 70737 routed nets, so its wires must come from its SPEF

``make clock-latency CLOCK_SKEW_PS=20`` failed on ``core_clk`` in all four
reports, and ``make gray-buses GRAY_DELAY_PS=160 GRAY_SKEW_PS=20`` on six
buses at SS in each mode. The check of an old report, without the port
and register groups, failed on the missing rows. With
``CHECK_DEF=build/pnr/9_cts.def CHECK_PARASITICS=placement`` the
sessions ran on the clock tree stage and gave 267.2 ps and 57.6 ps for
``core_clk`` at SS, as the old estimate on the routed layout did.

Not checked
-----------

The memories have a typical view only, so their clock pins' latencies are
estimates. The typical corner was not run. The SPEF of ``make extract`` was
compared with sign-off's own extraction only through the clock figures
above (sign-off's mean arrival at SS is 1.8 ps later than the own figure's).
