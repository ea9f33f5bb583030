Whole sign-off runs
===================

Two whole runs of ``signoff run signoff/foxglove_brp.toml -j 8`` were made
on the routed layout, each taking about 17 minutes. The short report of
each is under ``excerpts/``.

First run, layout of commit dc7ab06
-----------------------------------

All checks passed but two. ``record`` failed because ``runs/signoff.csv``
did not exist yet. ``ir`` failed on both rails::

   FAIL  ir           0 of 2 items passed, 863 s
           fail drop/VDD: 3.4 % (at most 3), 23.8 mV at clkbuf_macro_6_core_clk (92.07, 66.15)
           fail drop/VSS: 3.7039 % (at most 3), 25.9 mV at u_window_ctrl.data_pipe[2][46]$_DFF_P_ (188.649, 110.7)

The grid fed the rails only from M9 straps of each net every 20 um, so a
cell could sit 10 um of thin M1 and M2 rail away from the nearest via
stack, and the workload draws 134 mW over 0.029 mm2. The worst points lay
in the middle of logic, between straps, not near the pins, which put the
drop in the rails rather than in M9.

Fix: straps of each net every 10 um (``PDN_M9_PITCH``), which halves the
rail run. Routing stayed clean (0 violations) and setup moved from +35.1
to +28.3 ps.

Second run, layout of commit f55c899
------------------------------------

With ``--record``, which wrote ``runs/signoff.csv``::

   PASS  ir           2 of 2 items passed, 781 s
   ...
   SIGNOFF PASS foxglove_brp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. table:: Before and after

   ================= ============ ============
   figure            dc7ab06      f55c899
   ================= ============ ============
   drop VDD          3.40%        2.00%
   drop VSS          3.70%        2.05%
   setup slack       +35.1 ps     +28.3 ps
   hold slack        +7.8 ps      +7.4 ps
   cell area         11,389 um2   11,404 um2
   power             134.05 mW    134.11 mW
   ================= ============ ============

Not judged by the command and covered by the project's own scripts on the
same layout (``make own-checks``, all pass): clock insertion and skew per
clock and mode, Gray bus delay and skew, SLVT share, the floorplan and scan
targets, a scan shift through all 16 chains and the four-state reset check.
Macro timing, power and drop rest on typical-only SRAM models and are
estimates. The kit has no antenna rules, so ``antenna`` is not applicable.

Clean make signoff, commit 0068dbc
----------------------------------

``make signoff SIGNOFF_ARGS=--record`` ran from a fresh clone of commit
0068dbc with an empty build folder, at 4 synthesis and layout threads and
``-j 8`` for sign-off. It synthesized the RTL, ran the 11 layout stages,
extracted the SPEF, merged the GDS, ran the whole sign-off, every own check
and the views, and ended with exit 0 after 1,711 s. The netlist and the
final DEF were byte for byte those of the working build. The layout is that
of the 5% lane band with the M8 and M9 grid (records Lane band and Power
grid on M8 and M9)::

   PASS  slack        36 of 36 items passed, 285 s
           pass setup/func/SS: 0.033726 ns (at least 0), u_ranking.tap_power[130]$_DFF_P_/QN to u_ranking.pair_power[79]$_DFF_P_/D
           pass hold/func/FF: 0.006607 ns (at least 0), u_chain1.u_correlator.u_stage3.out_a[30]$_DFF_P_/QN to u_chain0.u_correlator.u_stage6.g_cluster[4].bits_q[24]$_DFF_P_/SI
   PASS  ir           2 of 2 items passed, 924 s
           pass drop/VDD: 2.0001 % (at most 3), 14 mV at u_lane2.u_mem.u_mem (4.12, 59.328)
           pass drop/VSS: 2.0519 % (at most 3), 14.4 mV at u_lane2.u_mem.u_mem (4.12, 58.56)
   SIGNOFF PASS foxglove_brp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks then passed (clock latency, Gray buses, SLVT share 3.9%,
48 of 48 floorplan and scan targets, the scan shift through 16 chains and
the four-state reset check), and so did the views. The standalone
constraints of that run name the commit as 0068dbc-dirty, because the
recording run had rewritten ``runs/signoff.csv`` first; the views now
leave ``runs/`` out of that mark.

.. table:: Before and after

   ================= ============ ============
   figure            f55c899      0068dbc
   ================= ============ ============
   drop VDD          2.00%        2.00%
   drop VSS          2.05%        2.05%
   setup slack       +28.3 ps     +33.7 ps
   hold slack        +7.4 ps      +6.6 ps
   clock skew        17.9 ps      24.3 ps
   cell area         11,404 um2   11,357 um2
   wire length       253,693 um   248,481 um
   power             134.11 mW    133.91 mW
   ================= ============ ============

Clock skew here is sign-off's ``clock_skew_ns``. The full list of status
lines is in ``excerpts/signoff_0068dbc.txt``.

Clean run of 1.0, 1.1 and 1.2
-----------------------------

``make signoff SIGNOFF_ARGS=--record`` from a clean clone of commit 1e0c158,
with an empty build folder and 4 layout threads, rebuilt 1.0 and 1.1 with
final DEF files byte for byte those of the builds on which they were signed
off (MD5 0f9e347d... and 83d473ed...), and gave SIGNOFF PASS on both (27
and 28 passed), with every own check and the views passing. The 1.1 layout
matched ``runs/release-1.1.digest.gz``, and 1.2 was built on it and gave
SIGNOFF OPEN, its setup miss pending (run record ECO 2). The run added the
1.2 rows to ``runs/signoff.csv``; the 1.0 and 1.1 rows came out unchanged.
Excerpts are in ``runs/excerpts/signoff_1e0c158.txt`` and
``signoff_eco2_1e0c158.txt``. An earlier clean run at 5b7e2a2 was stopped
in the 1.2 sign-off after its patch came out in another order (ECO 2).

The same command from a clean clone of commit 2c65bc0, after the 1.2 bench
began with its reset pin high and its coincidence probes moved to the
four-state simulator, took 103.7 min. The final DEF files of 1.0, 1.1 and
1.2 were byte for byte those of the run at 1e0c158, the verdicts the same
(1.0 and 1.1 SIGNOFF PASS with 27 and 28 passed, 1.2 SIGNOFF OPEN with 27
passed and the setup miss pending), and ``runs/signoff.csv`` came out
unchanged. Excerpts are in ``runs/excerpts/signoff_2c65bc0.txt`` and
``signoff_eco2_2c65bc0.txt``.

The same command from a clean clone of commit e1447d9, after the 1.2 bench
took its aims for seeds 1 to 7 and the 1.2 layout kept the old wiring
above M4, took 101.9 min. The final DEF files of 1.0 and 1.1 were again
byte for byte those above (MD5 0f9e347d... and 83d473ed...), and the 1.2
one (MD5 8b7d6416...) that of the working build. 1.0 and 1.1 gave SIGNOFF
PASS with 27 and 28 passed, 1.2 SIGNOFF OPEN with 27 passed and the setup
miss pending (-189.0 ps). Of ``runs/signoff.csv`` only the 1.2 setup slack
and wire length changed. Excerpts are in
``runs/excerpts/signoff_e1447d9.txt`` and ``signoff_eco2_e1447d9.txt``.

The same command from a clean clone of commit cc7593d, with the release
patch of 1.2 (the clear taken near the end points, run record ECO 2), took
85.8 min. The final DEF files of 1.0 and 1.1 were again byte for byte those
above, and the 1.2 one (MD5 2f84072e...) that of the working build. All
three gave SIGNOFF PASS, with 27, 28 and 28 passed, and every own check and
the views passed on each. Of ``runs/signoff.csv`` only the 1.2 setup slack
(+32.4 ps), wire length (251,402 um) and power (133.925 mW, at the third
decimal) changed. Excerpts are in ``runs/excerpts/signoff_cc7593d.txt`` and
``signoff_eco2_cc7593d.txt``. On that build, after the run had renewed
``runs/signoff.csv``, ``signoff run signoff/foxglove_brp-eco2.toml
--release`` gave SIGNOFF PASS with the release bars and the record
compared, 29 passed in 14.9 min (``runs/excerpts/release_eco2_cc7593d.txt``).

Release 1.2 is commit 4d4ac42. From a fresh clone of it with an empty build
folder, ``make signoff SIGNOFF_ARGS=--record`` (80.6 min) gave SIGNOFF PASS
on 1.0, 1.1 and 1.2 (27, 28 and 28 passed) with every own check and the
views passing, the same three final DEF files and an unchanged
``runs/signoff.csv``, and ``signoff run signoff/foxglove_brp-eco2.toml
--release`` on that build gave SIGNOFF PASS, 29 passed with the record
compared (``runs/excerpts/release_4d4ac42.txt``).
