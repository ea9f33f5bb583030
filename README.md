# Foxglove-BRP

Foxglove-BRP is the beam-refinement training receiver of the 802.11ay station
chip. It takes four receive chains from the converter-link PHY on their own
880 MHz lane clocks, correlates every TRN unit against the Golay pair Ga128
and Gb128, separates up to four transmit chains with an orthogonal cover,
keeps the two strongest taps of each transmit-receive pair, and ranks up to
64 candidates by the weakest per-stream SINR of their 4x4 channel. The best
eight leave as one result packet per training sequence. It is one flat block
in ASAP7 at 1.0 GHz, with 12 SRAM macros and about 66,000 placed cells.
Release 1.5, the current one, runs at 1.25 GHz and is the first whose
correlator matches the standard's Ga128 and Gb128.

![Routed layout, cells and macros](doc/images/layout.png)

(Drawn from the routed layout of commit 0068dbc by `make doc-image`.)

The specification is in [doc/specification.rst](doc/specification.rst), what
the ports and registers do in [doc/interface.rst](doc/interface.rst), the
floorplan in [doc/floorplan.rst](doc/floorplan.rst), the design review in
[doc/design_review.rst](doc/design_review.rst), the project's own sign-off
scripts in [doc/signoff.rst](doc/signoff.rst), and what chip integration
needs in [doc/integration.rst](doc/integration.rst). The release note of 1.0
is [doc/release-1.0.rst](doc/release-1.0.rst), that of 1.1
[doc/release-1.1.rst](doc/release-1.1.rst), and that of 1.2
[doc/release-1.2.rst](doc/release-1.2.rst), that of 1.3
[doc/release-1.3.rst](doc/release-1.3.rst), that of 1.4
[doc/release-1.4.rst](doc/release-1.4.rst), and that of 1.5
[doc/release-1.5.rst](doc/release-1.5.rst).
The run records are in [runs/](runs/).

## Status

Release 1.5 (commit b02c9dc), the 1.4 grade with its Golay correlator
matched to Ga128 and Gb128 as IEEE 802.11ad sends them, chip 0 first, is
the current release and is signed off (Release 1.5, below).

Releases 1.0 to 1.4 carry a correlator fault and should not be
integrated. Each of their correlator stages delays its `a` input, which
makes the correlator the matched filter of Ga128 and Gb128 sent backwards.
A TRN sent with the standard's chips then gives no correlation peak (a
path at tap 63 reads as tap 27 at a sixth of its value), so their taps,
scores and rankings mean nothing for a standard transmitter. Their
sources, patches and layouts stay in the tree, and `make signoff` still
builds and signs them off, against cases made by their own model, which
shares the fault.

Release 1.4 was the 1.3 function with `core_clk` at 1.25 GHz (800 ps) in
a new layout. Release 1.3
was a new layout of the 1.2 function with its idle registers and memory
clocks gated, release 1.2 a metal-only ECO on the routed database of
release 1.1, and 1.1 an ECO on the routed database of release 1.0 (below).
The outline of 1.0 is frozen (core 212.922 x 133.11 um, die 215.082 x
135.27 um), and 1.3 and 1.4 keep it with the pin map and macro places. A
later RTL change needs a reason from a report, a review or a failing test,
and is made as a patch applied to a copy of the sources, an ECO where the
masks allow it.

### Release 1.0

`make signoff SIGNOFF_ARGS=--record`, run from a clean checkout of commit
0068dbc with an empty build folder (4 synthesis and layout threads, sign-off
at `-j 8`), built every stage to the GDS and gave **SIGNOFF PASS** in both
modes at SS, TT and FF. Every one of the project's own checks passed, and
the hand-off views were built and read back. It took 1,711 s. The sign-off
figures are recorded in `runs/signoff.csv`, and short excerpts of the
reports are in `runs/excerpts/*_0068dbc.txt`. The release run,
`make signoff SIGNOFF_ARGS=--release` from a fresh clone of the release
commit 9f264fc, rebuilt the same layout and gave **SIGNOFF PASS** with the
release bars and the record compared (29 passed), with every own check and
the views passing (`runs/excerpts/release_9f264fc.txt`). Every hand-off item
is met as written; what is still open is listed below and in the release
note.

| target | limit | measured | source |
|---|---|---|---|
| subfield spacing at line rate | 291 ns | 290.9 ns | bench run `workload` |
| latency, last TRN sample to last list beat | 200 cycles | 143 cycles | bench run `workload` |
| bench runs, RTL and both netlists | all pass | 12 of 12 | sign-off `bench`, `gatesim` |
| coverage of lines and branches | 90% | 99.5%, 97.8% | sign-off `coverage` |
| mutants caught (all, control) | 85%, 70% | 29 of 30, 19 of 20 | sign-off `mutants` |
| setup slack, func and shift, SS to FF | 0 | +33.7 ps (func, SS) | sign-off `slack` |
| hold slack, func and shift, SS to FF | 0 | +6.6 ps (FF) | sign-off `slack` |
| core_clk insertion and skew, SS | 350 ps, 80 ps | 196.1 ps, 27.5 ps | own `clock-latency` |
| lane clock insertion and skew, SS | 200 ps, 80 ps | 62.3 ps, 2.9 ps | own `clock-latency` |
| Gray bus delay and bit-to-bit skew, SS | 700 ps, 150 ps | 169.2 ps, 32.4 ps | own `gray-buses` |
| SLVT share of cells | 32% | 3.9% | own `slvt-share` |
| static IR drop, VDD and VSS | 3% | 2.00%, 2.05% | sign-off `ir` |
| power grid layers | M8 and M9 | M8 and M9 straps | own `check-targets` |
| utilization at the floorplan | 54% | 53.99% | own `check-targets` |
| scan chains flushed | 16 | 16 | own `scan-shift` |
| control outputs known after reset | none unknown | pass | own `reset-xcheck` |
| router violations, DRC, LVS | 0 | 0, pass, pass | sign-off `routing`, `drc`, `lvs` |
| die area (frozen outline) | 29,095 um2 | 29,094 um2 | sign-off `goals` |

The own clock and Gray figures are timed on the SPEF that `make extract`
writes from the final database. The kit has one set of extraction rules, and
sign-off uses it at every corner, so one SPEF serves SS and FF. The own clock
skew counts the macros' clock pins and the late arrival, so it reads higher
than sign-off's `clock_skew_ns` (24.3 ps); doc/signoff.rst defines both.
Macro timing, power and drop rest on the SRAMs' typical-only models, so
they are estimates.

### Release 1.1

Release 1.1 is an ECO on the routed database of 1.0: a write to ERRORS
clears its three counters, and ID reads 0x46420002. The 1.0 sources stay as
they are. The change is a patch in `eco/` that make applies to a copy under
`build/eco1/src`, and a script on the routed 1.0 database copies in the
changed logic (142 cells for 26 register inputs), removes 92 gates that no
longer drive anything, adds 35 spare-cell groups for later metal-only
changes, reroutes the changed nets and repairs timing in two rounds on
extracted parasitics. The pin map and the abstract's pins are unchanged.
The run record is [runs/eco1.rst](runs/eco1.rst), the release note
[doc/release-1.1.rst](doc/release-1.1.rst).

The recording run of the ECO at commit fe6e645 (`make eco-signoff
SIGNOFF_ARGS=--record`) gave **SIGNOFF PASS** on the ECO's configuration
`signoff/foxglove_brp-eco1.toml` (29 passed, `frozen` among them), and
every own check passed on the ECO's layout. The release run on that build
at commit e3e6268 (`signoff run signoff/foxglove_brp-eco1.toml --release`)
gave **SIGNOFF PASS**, 30 passed with the record compared
(`runs/excerpts/release_eco1_e3e6268.txt`). `make signoff SIGNOFF_ARGS=--record`
from a clean clone of commit 1e0c158 with an empty build folder rebuilt 1.0
and 1.1 with final DEF files byte for byte those of the signed-off builds,
matched the 1.1 layout against its digest in `runs/`, and gave **SIGNOFF
PASS** on both (1.0: 27 passed, 1.1: 28 passed) with every own
check and the views passing. It renewed `runs/signoff.csv`. The same run
from a clean clone of commit 2c65bc0, after the 1.2 bench change below,
gave the same DEF files for all three releases and the same verdicts and
figures (`runs/excerpts/signoff_2c65bc0.txt`). The run from a clean clone
of commit e1447d9 (101.9 min), after the 1.2 bench and layout changes
below, again gave the 1.0 and 1.1 DEF files byte for byte, **SIGNOFF
PASS** on both with 27 and 28 passed, and every own check and the views
passing (`runs/excerpts/signoff_e1447d9.txt`); of `runs/signoff.csv` it
changed only the 1.2 rows. The run from a clean clone of commit cc7593d
(85.8 min), with the 1.2 release patch, gave the same 1.0 and 1.1 DEF
files, verdicts and rows (`runs/excerpts/signoff_cc7593d.txt`).

| figure | limit | 1.0 | 1.1 |
|---|---|---|---|
| bench runs, RTL and both netlists | all pass | 12 of 12 | 12 of 12 |
| coverage of lines and branches | 90% | 99.5%, 97.8% | 99.5%, 98.4% |
| mutants caught (all, control) | 85%, 70% | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 |
| setup slack, worst (func, SS) | 0 | +33.7 ps | +33.7 ps |
| hold slack, worst (FF) | 0 | +6.6 ps | +7.5 ps |
| core_clk insertion and skew, SS | 350 ps, 80 ps | 196.1 ps, 27.5 ps | 196.1 ps, 27.5 ps |
| lane clock insertion and skew, SS | 200 ps, 80 ps | 62.3 ps, 2.9 ps | 62.3 ps, 2.9 ps |
| Gray bus delay and bit-to-bit skew, SS | 700 ps, 150 ps | 169.2 ps, 32.4 ps | 169.2 ps, 32.4 ps |
| SLVT share of cells | 32% | 3.9% | 3.9% |
| static IR drop, VDD and VSS | 3% | 2.00%, 2.05% | 2.00%, 2.05% |
| placed cells, cell area | none | 66,019, 11,357 um2 | 66,516, 11,398 um2 |
| cells added, removed, moved (frozen 1.0 layout) | listed | none | 589, 92, 11 |

![Patch region of the ECO, patch cells boxed](doc/images/eco1_patch.png)
![Spare groups (yellow) and the patch (cyan)](doc/images/eco1_spares.png)

(Drawn from the ECO's final layout by `make eco-doc-images`.)

### Release 1.2

Release 1.2 clears ERRORS by the read that takes its value into the reply
register, keeps the write clear, and reads ID as 0x46420003, in metal only:
41 spare gates of seven groups rewired to nets that the 1.1 layout already
has, 20 load pins moved, 71 nets routed on M2 to M4 with every other net
held, and no cell added, removed, moved or resized. The clear is taken near
the counters: a carry select at bit 4 of the `dropped_count` adder, the
low sums under a clear from spare XORs, and the clear's critical gates in
the one group beside the adder. The masks that differ from 1.1 are M2 to
M7 and V1 to V6 (the old wiring of the touched nets reached M7); M1 and
every base layer are unchanged. Sign-off proves the patch equal to the 1.2
synthesis and passes `frozen` with the base layers, the clock tree and
every layer from V7 up kept. The run record is [runs/eco2.rst](runs/eco2.rst),
the release note [doc/release-1.2.rst](doc/release-1.2.rst).

`make signoff SIGNOFF_ARGS=--record` from a clean clone of commit cc7593d
with an empty build folder (85.8 min) built 1.0, 1.1 and 1.2 and gave
**SIGNOFF PASS** on all three configurations (27, 28 and 28 passed), with
every own check and the views passing on each. The final DEF files of 1.0
and 1.1 were byte for byte those of the earlier runs, the 1.1 layout
matched its digest before 1.2 began, and the 1.2 DEF was that of the
working build on which the patch was made. The 1.2 figures below come from
that run (`runs/excerpts/signoff_eco2_cc7593d.txt`); later commits change
documents, comments and records only (the release patch came out byte for
byte the same). The release run, `signoff run signoff/foxglove_brp-eco2.toml --release` on
that build after the run had renewed `runs/signoff.csv`, gave **SIGNOFF
PASS** with the release bars and the record compared (29 passed, 14.9 min,
`runs/excerpts/release_eco2_cc7593d.txt`).

Release 1.2 is commit 4d4ac42. From a fresh clone of it with an empty build
folder, `make signoff SIGNOFF_ARGS=--record` (80.6 min) gave **SIGNOFF PASS**
on 1.0, 1.1 and 1.2 (27, 28 and 28 passed) with every own check and the
views passing, the same three final DEF files and an unchanged
`runs/signoff.csv`, and `signoff run signoff/foxglove_brp-eco2.toml
--release` on that build gave **SIGNOFF PASS**, 29 passed with the record
compared (`runs/excerpts/release_4d4ac42.txt`). Later commits change
documents only.

| figure | limit | 1.1 | 1.2 |
|---|---|---|---|
| equivalence with the 1.2 synthesis | proved | | pass |
| frozen: ports, pins, outline, base layers, clock tree, layers V7 up | unchanged | | pass |
| setup slack, worst (func, SS) | 0 | +33.7 ps | +32.4 ps |
| setup slack of `dropped_count[7]` (func, SS) | 0 | +42.1 ps | +32.4 ps |
| hold slack, worst (FF) | 0 | +7.5 ps | +7.5 ps |
| changed end points, worst setup in the project's timing session (func, SS) | 0 | +23.2 ps | +10.5 ps |
| static IR drop | 3% | 2.05% | 2.05% |
| wire length | none | 249,995 um | 251,402 um |
| placed cells, cell area | none | 66,516, 11,398 um2 | 66,516, 11,398 um2 |
| cells added, removed, moved, resized | listed | 589, 92, 11, 0 | 0, 0, 0, 0 |
| spares used | | | 41 in 7 groups |
| nets rerouted (sign-off's count) | none | 576 | 71 |
| masks cut again | metal only | all | M2 to M7, V1 to V6 |
| core_clk insertion and skew, SS | 350 ps, 80 ps | 196.1, 27.5 ps | 196.1, 27.5 ps |

![1.2: used spares (yellow) and the cells whose pins moved (cyan)](doc/images/eco2_patch.png)

(Drawn from the 1.2 final layout by `make eco2-doc-images`.)

### Release 1.3

Release 1.3 recovers power in a new layout of the 1.2 function: the same
ports, outline, pin map, macro places and behaviour at the ports, cycle for
cycle. Its source is the 1.2 source with `lp/power.patch` applied after
both ECO patches, which adds 323 clock gates on idle register groups
(chosen from a gating report of the 1.2 workload, `make power-report`,
`runs/power-gating.txt`) and gates the memory clocks inside their
wrappers. The layout is built anew from synthesis, with LVT clock buffers
at a 70 ps slew target and spare groups by the 1.1 rule plus five beside
the host's counters and parser. Its configuration is
`signoff/foxglove_brp-lp.toml`, with the goal of at most 37.2 mW of
standard-cell power (`power_mw` less `macro_power_mw`). The run record is
[runs/power.rst](runs/power.rst), the release note
[doc/release-1.3.rst](doc/release-1.3.rst).

`signoff run signoff/foxglove_brp-lp.toml --record` on the working build at
commit a746323 gave **SIGNOFF PASS** (28 passed, 19.3 min at -j 8) and wrote the 1.3 rows of
`runs/signoff.csv`; the own checks, the lockstep with 1.2 and the views
passed on the same layout (`runs/excerpts/signoff_lp_a746323.txt`).

Release 1.3 is commit ae9d252. From a fresh clone of it with an empty build
folder, `make signoff SIGNOFF_ARGS=--record` (118.9 min, the 1.3 layout
built beside the 1.0 to 1.2 chain) gave **SIGNOFF PASS** on 1.0, 1.1, 1.2
and 1.3 (27, 28, 28 and 27 passed), with every own check, the probes, the
lockstep with 1.2, the view comparisons and the views passing. The final
DEF files of 1.0, 1.1 and 1.2 came out byte for byte those of the earlier
releases, the 1.3 DEF that of the working build (MD5 1016e87e...), and
`runs/signoff.csv` unchanged. `signoff run signoff/foxglove_brp-lp.toml
--release` on that build gave **SIGNOFF PASS**, 28 passed with the record
compared (18.5 min, `runs/excerpts/release_ae9d252.txt`). In a clone with
no locked limits beside it, sign-off reports `lock` as not applicable; it
passed in the working build's runs. Later commits change documents, the
tools' notes and the proof's fault target only.

| figure | limit | 1.2 | 1.3 |
|---|---|---|---|
| standard-cell power (workload, TT) | 37.2 mW | 43.79 mW | 34.62 mW |
| power, all (memories by model and estimate) | none | 133.92 mW | 100.30 mW |
| clock power (`clock_power_mw`) | none | 10.27 mW | 9.14 mW |
| flops behind a clock gate | none | 8,048 | 16,614 |
| setup slack, worst (func, SS) | 0 | +32.4 ps | +41.7 ps |
| hold slack, worst (FF) | 0 | +7.5 ps | +7.9 ps |
| core_clk insertion and skew, SS (own) | 350 ps, 80 ps | 196.1, 27.5 ps | 224.2, 24.0 ps |
| lane clock insertion and skew, SS (own) | 200 ps, 80 ps | 62.3, 2.9 ps | 77.2, 12.6 ps |
| clock slew at registers, TT | 60 ps | 43.4 ps | 43.1 ps |
| Gray bus delay and skew, SS (own) | 700 ps, 150 ps | 169.2, 32.4 ps | 170.4, 27.0 ps |
| static IR drop | 3% | 2.05% | 1.94% |
| SLVT share of cells | 32% | 3.9% | 5.0% |
| die area | 29,095 um2 | 29,094 um2 | 29,094 um2 |
| abstract pins against 1.2 | equal | | equal |
| bench runs in lockstep with 1.2 | all | | 12 of 12 |
| proof against 1.2 (equivalence tool) | decided | | host unit proved, block undecided |
| placed cells, cell area | none | 66,516, 11,398 um2 | 65,012, 11,314 um2 |
| wire length | none | 251,402 um | 245,617 um |

![1.3 layout, clock gates boxed: cyan the correlators', yellow the new ones](doc/images/lp_gates.png)

(Drawn from the 1.3 final layout by `make lp-doc-images`.)

Open items and known weaknesses:

- The proof of 1.3 against 1.2 with the equivalence tool (`make lp-proof`)
  ended undecided, so it fails, and 1.3's equality with 1.2 rests on
  the lockstep simulation of the 12 bench runs (`make lp-lockstep`). Only
  the host unit, whose gates all follow load conditions, is proved equal
  to 1.2's with the gates read as enables (`make lp-proof-units`, in CI
  since 84b53c9, after the release run; a seeded fault is found unequal by
  `make lp-proof-units-fault`).
- 1.3's memory power is the models' figure (the SRAMs carry no power data),
  so the whole-block figure is an estimate; the standard-cell goal does not
  rest on it.
- 1.3's lane clock skew grew to 12.6 ps at SS (limit 80 ps): each elastic
  buffer's lane-side clock pin arrives about 10 ps after its lane's
  registers. Traced for 1.4 to 1.3's LVT macro clock buffer
  (runs/speed.rst, Lane clock skew at the elastic buffers); 1.3's
  settings stay as they were.

- Two mutants survive that no legal input reaches (tests/README.rst).
- The M8 straps are 0.128 um wide, between the via pads of a row's rails.
  Sign-off's DRC passes; its deck also finds 43,503 markers in 17 rules
  that stock blocks break too and that it does not judge, among them the
  1 um spacing beside long M8 edges, which no M8 strap over 0.27 um rows can
  meet (runs/power_grid.rst). The straps do not lower the drop.
- The Liberty models leave out every path inside the block, clock
  uncertainty and on-chip variation (doc/integration.rst).
- The core scan chains hold 1,633 or 1,634 flops each.
- Release 1.2's setup margin rests on the carry multiplexer of bit 4 and
  the one group of ten spares beside the adder, which it fills: +10.5 ps
  at `dropped_count[7]` in the project's timing session, +32.4 ps in sign-off. A later
  metal change of the counters has no spare near them. There is no spare
  flop.
- Release 1.2 cuts twelve masks (M2 to M7, V1 to V6), not the seven of the
  first 1.2 patch (M1 to M4, V1 to V3): with the old wiring above M4 of
  its 71 touched nets kept, five pins had no access point, so every
  touched net is routed anew (runs/eco2.rst). No patch that keeps that
  wiring and routes was built.
- Several nets of 1.1 that the patch reads gained long routes to far spare
  groups (87 to 98 um for list bit e3's `_050290_` and the inverted list
  valid `net2323`); they
  carry the timing of the low sums, which have 46.9 ps or more in the
  project's timing session.
- The view comparison of the first 1.2 patch read only the single-line
  tables of the Liberty models (376 of 1,340 each); it reads all of them
  now (runs/eco2.rst, What failed on the way).
- The coincidence probes of the 1.2 bench run on RTL only
  (`make eco2-probes`, in CI too), in the four-state simulator.
- Each lane's write side detects the start of its reset with flops that
  have no reset. With `core_rst_n` low from time 0 they stay X in a
  four-state simulation and no lane word is written, so every run of the
  1.0 and 1.1 benches fails in the simulator (Verilator starts flops at 0
  and passes them). The 1.2 bench holds the pin high for its first 4 ns.
  Sign-off's gate-level runs from three random start states and from all
  ones pass, and that silicon comes up from every other power-up state is
  argued in doc/integration.rst, not shown.
- The `readback` run of the 1.2 bench aims its clears with idle counts
  taken for each of the seeds 1 to 7 (`tests/take_aims.py` in the 1.2
  copy, checked by `make eco2-aims`), and fails at any other seed with a
  message that says so. Before, it met its aims only at seeds 1 and 5.
- 11 tie cells of the elastic buffers sit just outside their lane regions
  in the 1.0 layout, which the 1.0 floorplan check does not see because it
  reads the placed layout. The ECO moves them inside, for 1.1 only.
- The 1.1 and 1.2 benches place their aimed clears by idle counts taken
  from a trace, which tie the `readback` run to the pipeline's latency; in
  1.2 the probes catch a moved count, and each bench reads its cases from
  its own copy under `build/`.

### Release 1.4

Release 1.4 is the block's 1.25 GHz grade: the function, ports, outline,
pin map, macro places and abstract pins of 1.3, with `core_clk` at 800 ps
in functional mode (lanes at 880 MHz, scan shift at 100 MHz), laid out
anew from synthesis. Its source is the 1.3 source with `hs/speed.patch`
applied after the power patch: three pipeline stages on each chain's peak
stream (window read register, partial products ahead of the squares, a
sort stage ahead of the peak ring), a matching three-cycle delay of
failures, restructured adders in the ranking and host, the deskew's
alignment window at 25 core cycles (20 ns, as 20 cycles were at 1.0 GHz),
and the `readback` run's aims taken again at 800 ps in the grade's copy of
the case generator. Result packets and replies carry 1.3's content in
1.3's order; the result stream comes three core cycles later. The
grade's aims, taken after the last RTL change by the copy's
`tests/take_aims.py` method with the simulator at 800 ps
(`hs/compare/take_grade_aims.py`), are 8 idle counts for a failure at a
read at every seed, as in 1.3, 7 for a failure at a write (1.3: 6 at seed
2), 33 to 34 for a dropped list at a read (1.3: 29 to 30) and 32 to 33 at
a write (1.3: 28 to 29). They moved because the lane-paced part of each
event's path spans more core cycles at 800 ps and the peak stream is three
cycles longer. `make hs-aims` takes them again against fresh traces, `make
hs-aims-table-check` holds the grade's generator to 1.3's but for the aim
table, and `make hs-probes` sees every aim met at seeds 1 to 7. The grade's
constraints are `constraints/hs/func.sdc` (the 1.0 functional constraints
with an 800 ps period), its layout settings `flow/hs.mk` (the SLVT clock
tree of 1.0, the spare groups of 1.3 and an own buffer on `cmd_ready`), its configuration
`signoff/foxglove_brp-hs.toml` with a goal of `period_ns` at most 0.8.
The run record is [runs/speed.rst](runs/speed.rst), the release note
[doc/release-1.4.rst](doc/release-1.4.rst).

`signoff run signoff/foxglove_brp-hs.toml --record` on the working build at
commit 9c31d81 gave **SIGNOFF PASS** (28 passed, about 20 min at -j 8) and
wrote the 1.4 rows of `runs/signoff.csv` (commit 85462ec); the own checks,
the probes, the aim-table check, the comparison with the reference and the
unit benches with the surviving mutants passed on the same layout. The
layout before it (commit f27c77a) also passed sign-off, but its timing
model of `cmd_valid` read 16.2 ps below the block; `cmd_ready` now leaves
through a buffer of its own (runs/speed.rst, Timing model of cmd_valid).

Release 1.4 is commit 85462ec. From a fresh clone of it with an empty build
folder, `make signoff SIGNOFF_ARGS=--record` (132.9 min, the 1.3 and 1.4
layouts built beside the 1.0 to 1.2 chain) gave **SIGNOFF PASS** on 1.0,
1.1, 1.2, 1.3 and 1.4 (27, 28, 28, 27 and 27 passed), with every own check,
the probes, the 1.3 lockstep, the 1.4 comparison, aim-table check and unit
benches, the view comparisons and the views passing. The final DEF files
of 1.0 to 1.3 came out byte for byte those of the earlier releases, the
1.4 DEF that of the working build (MD5 00765cb9...), and
`runs/signoff.csv` unchanged. `signoff run signoff/foxglove_brp-hs.toml
--release` on that build gave **SIGNOFF PASS**, 28 passed with the record
compared (19.5 min, `runs/excerpts/release_85462ec.txt`). In a clone with
no locked limits beside it, sign-off reports `lock` as not applicable; it
passed in the working build's runs. Later commits change documents and CI
only (CI also runs the 1.4 probes since ad5caff).

| figure | limit | 1.3 (1.0 GHz) | 1.4 (1.25 GHz) |
|---|---|---|---|
| setup slack, worst (func, SS) | 0 | +41.7 ps | +29.9 ps |
| hold slack, worst (FF) | 0 | +7.9 ps | +8.1 ps |
| core_clk insertion and skew, SS (own) | 350 ps, 80 ps | 224.2, 24.0 ps | 199.8, 26.7 ps |
| lane clock insertion and skew, SS (own) | 200 ps, 80 ps | 77.2, 12.6 ps | 65.7, 9.4 ps |
| clock slew at registers, TT | 60 ps | 43.1 ps | 39.6 ps |
| Gray bus delay and skew, SS (own) | 700 ps, 150 ps | 170.4, 27.0 ps | 168.6, 40.2 ps |
| bench latency | 200 cycles | 143 cycles | 138 cycles (110.4 ns) |
| standard-cell power (workload, TT) | none | 34.62 mW | 41.17 mW |
| power, all (memories by model and estimate) | none | 100.30 mW | 106.97 mW |
| static IR drop | 3% | 1.94% | 1.94% |
| SLVT share of cells | 32% | 5.0% | 3.7% |
| hold buffers | none | 4,858 | 4,851 |
| die area | 29,095 um2 | 29,094 um2 | 29,094 um2 |
| bench runs equal to the reference (streams) | all | | 12 of 12 |
| mutants caught (sign-off; all, control) | bars | 96.7%, 95.0% | 86.7%, 90.0% |
| placed cells, cell area | none | 65,012, 11,314 um2 | 74,868, 12,848 um2 |
| wire length | none | 245,617 um | 280,663 um |

![1.4 layout](doc/images/hs_layout.png)

(Drawn from the 1.4 final layout by `make hs-doc-images`.)

Open items and known weaknesses of 1.4:

- The timing models omit paths through a full adder's carry output into
  its own sum, 3.4 ps optimistic against the block where such a path is a
  port's worst (within the 10 ps tolerance of the view check).
- Sign-off's mutant run still counts six survivors, because it reads only
  the locked bench: four in the speed patch's ranking adders and squares,
  three of them unreachable at the built width, one in the chain's peak
  ring with no effect at the ports, and the known log-stage reset of
  earlier releases. The unit benches (`make hs-unit-mutants`) catch the
  five new ones (runs/speed.rst, Mutants).
- Equality with 1.3 rests on the comparison with the reference in
  simulation, with two stated allowances (a list replaced under
  backpressure, command words replayed to the reference up to 6 cycles
  late in `readback`). No proof with the equivalence tool is a make
  target; the host was proved equal once in a scratch folder.
- The locked `deskew` case passes at 800 ps with the 20-cycle window too,
  so the bench does not show that 25 cycles are needed.
- The tree trials and the trial that synthesized the 1.3 RTL for 800 ps
  ran from copies of the scripts in a scratch folder, not from make.
- The elastic buffers' lane-side clock pins arrive 7 to 9 ps after their
  lane's registers (1.3: about 10 ps, traced to 1.3's LVT macro buffer;
  the rest is wire).
- `scripts/speed_paths.tcl` reads about 16 ps worse than sign-off; its
  figures rank paths only.
- Memory power rests on the models and the locked estimates, as in 1.3.
- Everything open in 1.3 and 1.2 below stays open for 1.4, except the
  lane skew's cause, now traced.

### Release 1.5

Release 1.5 is the 1.25 GHz grade of 1.4 with the Golay correlator of
IEEE 802.11ad: each stage now delays its `b` input, which is the
standard's generator run as a filter and the matched filter of Ga128 and
Gb128 sent chip 0 first. Widths, floor shifts, latency, ports, outline,
pin map and macro places are 1.4's. Its source is the 1.4 source with
`golay/repair.patch` applied after the speed patch, which changes the
correlator stage, the reference model's correlator and Golay pair (now
from the standard's generator, checked against the first 16 chips of each
printed table), the model's self-test and the chain unit bench. The
bench's cases are made again from the repaired model in the copy. The
layout is built anew from synthesis with 1.4's constraints and settings;
no ECO was tried. The run record is [runs/golay.rst](runs/golay.rst), the
release note [doc/release-1.5.rst](doc/release-1.5.rst). The ID register
still reads 0x46420003, as in 1.2 to 1.4.

`signoff run signoff/foxglove_brp-golay.toml --record` on the working
build at commit 3c81c1b gave **SIGNOFF PASS** (28 passed, 22 min at -j 8)
and wrote the 1.5 rows of `runs/signoff.csv`; the own checks, the
comparison with the repaired reference, the probes, the aim-table check,
the unit tests of the repair, the views and the view comparison with 1.4
passed on the same layout. The power comparison with 1.4 needs a 1.4
sign-off run in the same build and did not run there.

Release 1.5 is commit b02c9dc. From a fresh clone of it beside the locked
limits, with an empty build folder, `make signoff SIGNOFF_ARGS=--record`
(187.1 min) gave **SIGNOFF PASS** on 1.0, 1.1, 1.2, 1.3, 1.4 and 1.5 (28,
29, 29, 28, 28 and 28 passed, `lock` among them), with every own check,
the probes, the 1.3 lockstep, the 1.4 and 1.5 comparisons, aim-table
checks and unit benches, the 1.5 unit tests and their fault run, the view
comparisons, the power comparisons and the views passing. The final DEF
files of 1.0 to 1.4 came out byte for byte those of the earlier releases,
the 1.5 DEF that of the working build (MD5 6b4a5fc1...), and
`runs/signoff.csv` unchanged (`runs/excerpts/signoff_b02c9dc.txt`).
`signoff run signoff/foxglove_brp-golay.toml --release` on that build
gave **SIGNOFF PASS**, 29 passed with the record compared (21.9 min,
`runs/excerpts/release_b02c9dc.txt`). Later commits change documents
only.

| figure | limit | 1.4 | 1.5 |
|---|---|---|---|
| standard TRN, path at tap 63 (model, W = 8) | tap 63, I = 320 | tap 27, I = 57 | tap 63, I = 320 |
| bench runs (RTL, both netlists) | all | 12 of 12 | 12 of 12 |
| subfield spacing, latency | 291 ns, 200 cycles | 290.9 ns, 138 | 290.9 ns, 138 |
| setup slack, worst (func, SS) | 0 | +29.9 ps | +47.4 ps |
| hold slack, worst (FF) | 0 | +8.1 ps | +7.8 ps |
| core_clk insertion and skew, SS (own) | 350 ps, 80 ps | 199.8, 26.7 ps | 208.3, 26.7 ps |
| lane clock insertion and skew, SS (own) | 200 ps, 80 ps | 65.7, 9.4 ps | 64.6, 8.5 ps |
| clock slew at registers, TT | 60 ps | 39.6 ps | 41.1 ps |
| Gray bus delay and skew, SS (own) | 700 ps, 150 ps | 168.6, 40.2 ps | 166.9, 36.6 ps |
| coverage of lines and branches | 90% | | 99.7%, 98.2% |
| mutants caught (sign-off; all, control) | 85%, 70% | 86.7%, 90.0% | 86.7%, 90.0% |
| standard-cell power (workload, TT) | none | 41.17 mW | 39.94 mW (flops -0.42, clock buffers -0.67) |
| power, all (memories by model and estimate) | none | 106.97 mW | 105.75 mW |
| static IR drop (VDD, VSS) | 3% | 1.94% | 1.89%, 2.29% |
| SLVT share of cells | 32% | 3.7% | 4.3% |
| synthesized cells, flops | none | 65,649, 22,227 | 65,805, 22,291 |
| placed cells, cell area | none | 74,868, 12,848 um2 | 75,471, 12,882 um2 |
| wire length | none | 280,663 um | 283,159 um |
| die area | 29,095 um2 | 29,094 um2 | 29,094 um2 |

The 1.4 column is its record run at commit 9c31d81; the 1.4 layout built
again on this machine gave the same final DEF (MD5 00765cb9...). The
standard TRN row is `model/test_model.py` of each copy (`make golay-unit`,
`make golay-unit-fault`).

![1.5 layout](doc/images/golay_layout.png)

(Drawn from the 1.5 final layout by `make golay-doc-images`.)

Open items and known weaknesses of 1.5:

- Only the first 16 chips of each printed table are typed into the tests;
  the other 112 rest on the standard's generator, which the tests also
  hold.
- Sign-off's mutant run counts the six survivors of 1.4 (four in the
  ranking's adders and squares, one in the chain's peak ring, the
  log-stage reset); `make golay-unit-mutants` catches the five that the
  unit benches reach. No mutant in the correlator survives.
- The ID register does not tell 1.5 from 1.2 to 1.4.
- 1.5's equality with 1.4 outside the correlator rests on the comparison
  with the reference (the 1.3 RTL with the grade's window and the same
  repair) in simulation, as 1.4's did; no proof with the equivalence tool
  is a make target.
- The chain unit bench of 1.0 (`tests/unit/chain_tb.sv`) left the window
  control's scan enable open, so it failed on the 1.3 and 1.4 RTL; the
  1.5 copy connects it.
- Everything open in 1.4, 1.3 and 1.2 above stays open for 1.5.

## Building and testing

The project needs the `signoff` command, OpenROAD and OpenSTA, KLayout and
ImageMagick, and the team's synthesis, layout, simulation and equivalence
tools, which [tools/](tools/README.rst) names with their versions and the
step each one runs. From a clean checkout:

    make ci          # the test command (below)
    make gds         # synthesis and the layout flow to the GDS of 1.0
    make views       # the hand-off views of 1.0, each read back
    make signoff     # 1.0 to 1.5: every stage, the whole sign-off
                     # run, own checks and views of each

For release 1.1 alone (make builds what it needs of 1.0 first):

    make eco-final eco-extract eco-gds   # the ECO on the 1.0 database
    make eco-views                       # its views and spare-cell list
    make eco-own-checks                  # own checks on the ECO's layout
    make eco-signoff                     # its sign-off, own checks and views
    make eco-rerouted                    # nets whose wiring the ECO changed
    make eco-doc-images                  # pictures of the patch and spares

For release 1.2 (make builds what it needs of 1.0 and 1.1 first, and
checks the 1.1 layout against `runs/release-1.1.digest.gz`):

    make eco2-patch eco2-release-patch      # the first patch, and the
                                            # release patch built on it
    make eco2-final eco2-extract eco2-gds   # the metal-only stage
    make eco2-own-checks                    # own checks, end-point slack,
                                            # masks, probes, view comparison
    make eco2-views                         # its views, spare list and
                                            # the record of spares used
    make eco2-signoff                       # its sign-off, own checks, views
    make eco2-doc-images                    # picture of the change
    make eco2-aims                          # the bench's aimed idle counts
                                            # against fresh traces, seeds 1-7
    make eco2-bound                         # how early a read clear from
                                            # the 1.1 nets could arrive
    make eco2-tree-trial                    # routed trial of a clear rebuilt
                                            # from those nets (fails timing)
    make eco2-select-trial                  # the release patch in a folder of
                                            # its own, with ECO2_SELECT_BIT or
                                            # ECO2_SELECT_REUSE_ABOVE changed

For release 1.3 (the source copy needs nothing of the other layouts):

    make lp-layout          # 1.3 source copy, synthesis, layout, GDS
    make lp-own-checks      # own checks, probes and the lockstep with 1.2
    make lp-views           # its views and spare list
    make lp-view-compare    # abstract and model pins against 1.2's
    make lp-signoff         # sign-off, own checks, views, comparisons
    make lp-power-compare   # power by kind, unit and tree cell against 1.2
    make lp-lockstep-fault  # the lockstep seen to fail on a late gate enable
    make lp-proof           # equivalence tool against 1.2 (undecided)
    make lp-proof-units     # the host unit against 1.2's (proved)
    make lp-doc-images      # pictures of the layout and its clock gates
    make power-report       # gating report of the 1.2 workload

For release 1.4 (the source copy needs nothing of the other layouts):

    make hs-measure         # a layout timed at 800 ps, by unit and kind
                            # (1.3's unless HS_MEASURE_DEF names another)
    make hs-layout          # 1.4 source copy, synthesis, layout, GDS
    make hs-own-checks      # own checks, probes, aim table, comparison
    make hs-compare         # every bench run beside the reference
    make hs-compare-fault   # the comparison seen to fail on a dropped valid
    make hs-aims            # the grade's aims against fresh traces
    make hs-views           # its views and spare list
    make hs-view-compare    # abstract and model pins against 1.3's
    make hs-signoff         # sign-off, own checks, views, comparisons
    make hs-power-compare   # power by kind and unit against 1.3
    make hs-port-registers  # east port registers: place, distance, slack
    make hs-doc-images      # picture of the layout

For release 1.5 (the source copy needs nothing of the other layouts;
each `golay-X` target is 1.4's `hs-X` on the 1.5 copy, under
`build/golay`):

    make golay-layout       # 1.5 source copy, synthesis, layout, GDS
    make golay-own-checks   # own checks, probes, aim table, comparison
    make golay-unit         # model self-test, chain bench at W = 8, 10, 12,
                            # and 1.4's unit benches, on the 1.5 copy
    make golay-unit-fault   # the same tests seen to fail on the 1.4 copy
    make golay-views        # its views and spare list
    make golay-view-compare # abstract and model pins against 1.4's
    make golay-signoff      # sign-off, own checks, unit tests, views,
                            # comparisons
    make golay-power-compare  # power by kind and unit against 1.4
    make golay-doc-images   # picture of the layout

`SIGNOFF_ARGS` goes to every sign-off run, `ECO_SIGNOFF_ARGS`,
`ECO2_SIGNOFF_ARGS`, `LP_SIGNOFF_ARGS`, `HS_SIGNOFF_ARGS` and
`GOLAY_SIGNOFF_ARGS` to one configuration's alone.
### Continuous integration

`make ci` is the test command. `.ci/run` installs what CI needs, stops
with a message when `build/` has less than 5 GB free (`CI_MIN_FREE_GB`
overrides it; a run with 100000 was seen to stop), and calls `make ci`,
which runs the following on each configuration. The sign-off checks are
`signoff run CONFIG --only CHECKS -j 4`, at the specification's bars.

| release, configuration | sign-off checks | own steps |
|---|---|---|
| 1.0, `signoff/foxglove_brp.toml` | lock, design, bench | flow through placement, equivalence of the placed netlist with the RTL, early sign-off, floorplan check |
| 1.1, `signoff/foxglove_brp-eco1.toml` | lock, design, bench | |
| 1.2, `signoff/foxglove_brp-eco2.toml` | lock, design, bench | coincidence probes |
| 1.3, `signoff/foxglove_brp-lp.toml` | lock, design, bench | flow through placement, equivalence, early sign-off, floorplan check, lockstep with 1.2, unit proof |
| 1.4, `signoff/foxglove_brp-hs.toml` | lock, design, bench | flow through placement, equivalence, early sign-off, floorplan check, comparison with the reference, aim-table check, coincidence probes, unit benches and their mutants |
| 1.5, `signoff/foxglove_brp-golay.toml` | lock, design, bench, coverage, mutants | as 1.4, and the unit tests of the repair with their run on the 1.4 copy |

Coverage (90% of lines and branches) and mutants (85% of 30, 70% of 20
in control logic) run on 1.5, the release that ships, so a landing that
weakens how well the bench checks the 1.5 RTL fails. The 1.0 RTL and
bench are frozen, so CI does not run their coverage and mutants. From a
fresh clone of commit b02c9dc, with an empty HOME, a bare environment and
an empty build folder, `.ci/run` passed in 859 s (14.3 min), within the
aim of 20 minutes; the mutant run on 1.5 ended 470 s after its sign-off
run began, beside the rest.

The build folder is
`build/`, which may be a link to a cache folder. The flow is repeatable at a
fixed thread count: the clean checkout of 0068dbc rebuilt the netlist and
the final DEF byte for byte as the working build had made them.
