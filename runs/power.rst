Power recovery (release 1.3)
============================

Release 1.3 lays out the 1.2 function anew, in the same outline and pin
map, with its idle registers and memory clocks gated and a clock tree built
for power. Sign-off reads 34.62 mW of standard-cell power (``power_mw`` less
``macro_power_mw``) against 43.79 mW for 1.2 and the goal of 37.2 mW, on the
same workload run at the typical corner. The whole-chip figure falls from
133.92 to 100.30 mW, most of it in the memories, whose figure is an
estimate. Timing, clock, drop and area targets still hold. The 1.3 figures
below come from ``signoff run signoff/foxglove_brp-lp.toml --record`` on the
working build at commit a746323 and the own checks on the same layout
(``runs/excerpts/signoff_lp_a746323.txt``), the 1.2 figures from the 1.2
sign-off in the working build, whose layout and recorded figures are those
of release 1.2, unless a section names another run.

Where the power went in 1.2
---------------------------

The power table of the 1.2 sign-off gives, by kind of cell (mW, typical
corner, the whole 38.6 us workload run):

.. table:: 1.2 power by kind

   ============== ======= ======== ========= =======
   kind            cells  internal switching  total
   ============== ======= ======== ========= =======
   flops           19,882    27.74      1.82   29.56
   clock buffers      276     2.11      5.02    7.13
   clock gates        256     1.21      1.92    3.14
   other logic     46,102     1.36      2.57    3.96
   macros (model)      12    52.53      0.06   54.14
   ============== ======= ======== ========= =======

The standard cells draw 43.79 mW, and the macros 54.14 mW by sign-off's
model plus 36.0 mW of the locked per-macro estimates. A flop whose data
never changes still draws 1.209 uW (median of the 3,255 RVT flops whose
output never switches), which is almost all of the flops' figure: most
flops clock data that does not change. Only the correlator delay lines
(8,048 flops behind 256 gates) were gated. By unit, the four chains drew
about 6.45 mW each, the ranking 3.04 mW, the window controller 0.97, the
host 0.88 and the bank controller 0.86; the clock buffers and logic that
synthesis and layout add (11.09 mW) carry no unit in their names.

Gating report
-------------

``make power-report`` runs the workload on the 1.2 RTL with a dump of every
register group and its enable or valid bits, and
``scripts/power_groups.py`` turns it into ``runs/power-gating.txt``
(generated, committed). For each group it gives the flops, whether the RTL
has a load condition, the fraction of cycles in which the group loads, and
for a group that loads in every cycle the fraction in which its stage is
valid. The expected saving is flops times idle fraction times 1.209 uW, and
the gate's cost is 12.25 uW per gate of 32 flops, the mean total of the 256
existing gates. That cost includes each gate's output net and is an upper
bound (their internal power alone is 4.71 uW). Some rows::

   unit          group                 flops  kind       load  valid   saving  cost    net
   u_ranking     part products           608  every     1.000  0.013   0.725  0.233  0.492
   u_ranking     list entries            168  condition 0.003      -   0.202  0.073  0.129
   u_bank_ctrl   job queue               300  condition 0.001      -   0.362  0.147  0.215
   u_window_ctrl control data pipe       406  every     1.000  0.849   0.074  0.171 -0.098
   u_host        waiting list            211  condition 0.000      -   0.255  0.086  0.169
   u_chain*      peak ring              1856  condition 0.425      -   1.290  0.735  0.556
   u_chain*      correlator stage outp. 1776  every     1.000  0.851   0.320  0.686 -0.365

The groups with a positive net save 8.41 mW before the gates' cost and
4.70 mW after it, at the upper-bound cost. Groups busy in about 85% of
cycles come out negative and stay ungated: the window controller's control
data pipe, the correlator inputs and stage outputs, the deskew's correlator
words and the lanes' core-side head words.

Groups gated
------------

``lp/power.patch`` gates 323 more clusters, each of at most 32 flops (34
for a command buffer entry), with the 1.0 wrapper ``brp_clock_gate`` and
``scan_en`` as its test enable. Most are an instance of the new
``brp_gated_register``. Duty is the load or valid fraction of the workload.

.. table:: Register groups gated in 1.3

   ================= ========================================================== ===== =========== ========= =========
   unit              registers                                                  flops enable      duty      saving mW
   ================= ========================================================== ===== =========== ========= =========
   ``u_ranking``     part, square, tap, pair data and events                    1,628 stage valid 0.013     1.268
   ``u_ranking``     acc_event, log, score, half, minimum, compare stages       393   stage valid 0.003     0.375
   ``u_ranking``     ``acc_num``, ``acc_den``                                   224   load        0.013     0.169
   ``u_ranking``     list registers                                             211   load        0.003     0.156
   ``u_bank_ctrl``   job queue entries                                          324   load        0.001     0.215
   ``u_bank_ctrl``   ``s1``, ``s2``, ``read_q``                                 420   stage valid 0.013     0.315
   ``u_window_ctrl`` current, despread context, failure registers               202   load        0.003     0.136
   ``u_window_ctrl`` ``pk_*``                                                   82    stage valid 0.013     0.054
   ``u_host``        command buffer, configuration, noise, reply, lists, result 698   load        0.001     0.516
   ``u_chainN``      ``ring_q``, ``acc_q``, ``hold_q[2]`` (four chains)         2,704 load        0.11-0.43 0.965
   ``u_chainN``      ``emit_q``, ``hold_q[0..1]``, squares, powers (four)       1,648 pair window 0.21-0.43 0.491
   ================= ========================================================== ===== =========== ========= =========

Savings are the report's nets, at the upper-bound gate cost. A group gated
on its load condition holds in every cycle what 1.2 holds. A stage gated on
the valid of the stage before holds its last value while idle, where 1.2
followed its input, and the specification names these registers. Each such
group has an assertion that in a cycle where its value is read, it equals
the group's input of the cycle before, which is what the ungated 1.2
register holds; every bench run checks them. The chains' shift registers
settle to the last tap of a pair, so their gates open only for the six
cycles after a pair and their contents equal 1.2's from the first pair on.
Every enable is a register output or a short decode of registers and ports.

Memories
--------

The memory wrappers gate the banks' clock with their enable, the window
memories' write and read clocks with their write and read enables, and the
elastic buffers' read clocks, which are on ``core_clk``, with their read
enables. The lane-side write clocks stay ungated. In the workload the banks
are enabled in 2.65% of cycles, the window ports in 42.5% and the elastic
buffers' reads in 85.1%. Sign-off's macro model charges 1.345 pJ on each
edge of a clock pin, so the report expected 24.46 mW less; sign-off reads
54.14 to 29.68 mW (-24.46). The models carry no power data of their own, so
this is an estimate, and it is outside the standard-cell goal.

Clock tree
----------

The tree was chosen from trials of the 1.0 clock tree stage on the placed
1.0 database (the 1.2 layout has the same tree), each with one setting
changed. Power is OpenSTA's report at TT with placement parasitics and an
input activity of 0.1, so it compares trees and is not the sign-off figure;
the commands are those of ``scripts/tree_trial.tcl``.

.. table:: Clock tree trials on the 1.0 placement

   ===== ====================== ===== ========= ========== ========= ========= ==========
   trial buffers                slew  clock mW  tree cells insertion skew      slew at TT
   ===== ====================== ===== ========= ========== ========= ========= ==========
   A     SLVT (1.0)             60    9.55      276        215 ps    23 ps     53.1 ps
   B     RVT                    60    9.54      572        296 ps    25 ps     n/r
   C     RVT                    75    9.10      456        302 ps    19 ps     n/r
   D     SLVT                   75    9.25      356        215 ps    29 ps     n/r
   E     LVT                    75    8.84      344        247 ps    28 ps     59.6 ps
   F     RVT, x8 to x16 only    75    9.23      348        293 ps    30 ps     n/r
   G     LVT                    70    8.97      356        248 ps    31 ps     56.9 ps
   H     LVT                    65    9.30      363        235 ps    25 ps     54.6 ps
   I     LVT, no SLVT gates     70    9.25      306        248 ps    24 ps     50.1 ps
   ===== ====================== ===== ========= ========== ========= ========= ==========

Slew is the tree builder's target at SS, insertion and skew its own report
at SS. An RVT tree needed more buffers to hold the slew and came out no
better than SLVT at 60 ps, with insertion near 300 ps of the 350 ps budget.
A larger slew target saves the most, but the register clock pins are held
to 60 ps at TT, and the placement estimate read 59.6 ps at a 75 ps target.
1.3 therefore uses LVT buffers (x4, x8, x12f, root x16f) at 70 ps, trial G,
in ``flow/lp.mk``. Keeping the tree builder off SLVT gate sizes (trial I)
cost 0.28 mW in larger buffers. The tree builder already places each gate
beside its flops: after the tree a gate stands a median 1.7 um from the
centre of its flops (9.0 um before), and a trial that moved the gates there
before the tree gave 1.0 um and no gain in clock power (9.86 against 9.81
mW by the trial script), so the flow does not move them. Gated and ungated flops take the same levels, a gate in
place of a leaf buffer: the own clock check reads 224.2 ps for the latest
gated and 221.0 ps for the latest ungated flop at SS.

Runs
----

The first 1.3 layout, from the patch before its gate clusters became a
module, routed clean, and sign-off's power check alone read 34.43 mW of
standard-cell power (100.10 mW in all). The refactored patch gives the same
cells (56,338 after synthesis, 19,882 flops, 579 gates). Its layout took 2
min 51 s at 4 threads: tree latency 216 to 238 ps at SS, route 0
violations, setup +19.8 ps and hold +10.0 ps by the flow's estimate.

The first whole sign-off of that layout passed 28 checks and failed
``record``, since ``runs/signoff.csv`` had no row for the new
configuration. Of the own checks, the floorplan check failed on
"utilization at the floorplan 52.63% within 1 point of 54%": the gated
netlist is smaller (cell area 11,314 against 11,398 um2), and the outline is
the one fixed at RTL freeze. The 1.3 check now holds the core to that
outline instead of the 54% start. The abstract's pins and header equal
1.2's (``make lp-view-compare``), and the timing models are new.

.. table:: Release 1.3 against 1.2

   ============================================ =============== ===============
   figure                                       1.2             1.3
   ============================================ =============== ===============
   standard-cell power (goal 37.2 mW)           43.79 mW        34.62 mW
   flops                                        29.56 mW        21.68 mW
   clock buffers                                7.13 mW         4.89 mW
   clock gates                                  3.14 mW         4.24 mW
   other logic                                  3.96 mW         3.80 mW
   ``clock_power_mw``                           10.27 mW        9.14 mW
   macros, model (estimate)                     54.14 mW        29.68 mW
   ``power_mw`` (with the locked 36.0 mW)       133.92 mW       100.30 mW
   u_ranking, u_host, u_bank_ctrl               3.04, 0.88,     0.14, 0.09,
                                                0.86 mW         0.06 mW
   each chain                                   about 6.46 mW   about 5.92 mW
   flops behind a clock gate                    8,048           16,614
   clock gates                                  256             579
   clock buffers                                276 SLVT        295 LVT
   core_clk insertion and skew, SS (own)        196.1, 27.5 ps  224.2, 24.0 ps
   lane clock insertion and skew, SS (own)      62.3, 2.9 ps    77.2, 12.6 ps
   clock slew at registers, TT (sign-off)       43.4 ps         43.1 ps
   setup slack, worst (func, SS)                +32.4 ps        +41.7 ps
   hold slack, worst (FF)                       +7.5 ps         +7.9 ps
   Gray bus delay and skew, SS (own)            169.2, 32.4 ps  170.4, 27.0 ps
   static IR drop                               2.05%           1.94%
   SLVT share of cells                          3.9%            5.0%
   placed cells, cell area                      66,516, 11,398  65,012, 11,314
   wire                                         251,402 um      245,617 um
   ============================================ =============== ===============

Sign-off's clock figures are ``clock_latency_ns`` 198.6 ps and
``clock_skew_ns`` 23.3 ps. The 1.2 clock-tree counts are of its 1.0 tree.
``make lp-power-compare`` writes the power by kind, unit and master
(``build/lp/power_compare.txt``).

.. image:: ../doc/images/lp_gates.png

The 1.3 layout, clock gates boxed: cyan the correlators' gates, which 1.2
has too, yellow the 323 new ones and the memory gates (``make
lp-doc-images``).

1.3 against 1.2
---------------

``make lp-lockstep`` runs each of the 12 bench runs with a renamed copy of
the 1.2 RTL beside 1.3 on the bench's inputs and compares, at every clock
edge, the output ports, 970 registers, 18 arrays and the 12 memory
contents, the 202 registers of the specification's idle groups only in
cycles where their stage is valid: 12 of 12 runs pass. With one gate's
enable a cycle late (``make lp-lockstep-fault``) all 12 fail, and with the
host's noise gate losing its reset term (the same target with
``LOCKSTEP_FAULT_FILE=rtl/brp_host.sv`` and that enable as
``LOCKSTEP_FAULT_FROM`` and ``LOCKSTEP_FAULT_TO``) all 12 fail at
``u_host.noise``, X against 0 from 8 ns on. The proof with
the equivalence tool, gated clocks read as enables, did not decide for the
whole block. Unit by unit (``make lp-proof-units``, after the release run),
the host's 1.3 synthesis equals the 1.2 host in about 6 s, and with its
noise gate's reset term removed it is found unequal in 4 s; the ranking
stayed undecided after 33 s and the window controller's changed ``strobe``
port stops the comparison. Everything else is only simulated.

What failed or stays open
-------------------------

- CI from a fresh clone of 37505c4 failed all 12 bench runs of 1.3 with
  "case files missing under build/eco2/src/tests/cases": the 1.2 bench
  reads its cases from the 1.2 copy unless a run names others, and CI
  builds the 1.3 copy before the 1.2 one. In the working build the 1.2 copy
  was there, so every earlier 1.3 run had read 1.2's cases, which are byte
  for byte the same. Since ae9d252 each 1.3 run names the 1.3 copy's cases
  (``+cases=build/lp/src/tests/cases``, ``scripts/bench_cases.py``). The
  clean release run begun at 37505c4 was stopped for this and started again
  at ae9d252.

- The proof of 1.3 against 1.2 (``make lp-proof``) ended undecided, so
  it is a miss, and 1.3's equality with 1.2 rests on the lockstep runs. In
  the working build at ae9d252, with 162 gates bypassed and the flops
  renamed to their 1.2 registers, it ran 11 min 47 s at 3 threads and
  found no relation between the registers of the two designs, with 4,986
  registers of 1.2 left unknown and the hint to name the reset. The same job by hand in a
  scratch folder with the five resets named (mode reset, 8 cycles) used up
  its search share after 2,407 s, again undecided. Only the host is
  proved, unit by unit.
- The gating report's costs are upper bounds, and its savings count the
  flops' clock floor alone, not the leaf nets that a closed gate also
  stops.
- Memory power is the models' figure and rests on no power data.
- The lane clocks' skew rose from 2.9 to 12.6 ps at SS: each elastic
  buffer's lane-side clock pin arrives about 10 ps after its lane's
  registers (77.2 against 66.9 ps in lane 0). It is within 80 ps, and its
  cause was not traced.
