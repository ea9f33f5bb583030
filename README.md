# Foxglove-BRP

Foxglove-BRP is the beam-refinement training receiver of the 802.11ay station
chip. It takes four receive chains from the converter-link PHY on their own
880 MHz lane clocks, correlates every TRN unit against the Golay pair Ga128
and Gb128, separates up to four transmit chains with an orthogonal cover,
keeps the two strongest taps of each transmit-receive pair, and ranks up to
64 candidates by the weakest per-stream SINR of their 4x4 channel. The best
eight leave as one result packet per training sequence. It is one flat block
in ASAP7 at 1.0 GHz, with 12 SRAM macros and about 63,000 placed cells.

![Routed layout, cells and macros](doc/images/layout.png)

(Drawn from the routed layout by `make doc-image`.)

The specification is in [doc/specification.rst](doc/specification.rst), what
the ports and registers do in [doc/interface.rst](doc/interface.rst), the
floorplan in [doc/floorplan.rst](doc/floorplan.rst) and the design review in
[doc/design_review.rst](doc/design_review.rst). The run records are in
[runs/](runs/).

## Status

The block is **not signed off**. The RTL, the testbench and the flow through
placement are complete, and the placed design meets timing at the slow corner
with ideal clocks. Clock trees, routing, the GDS and a full sign-off run are
still open; `signoff/pending` lists every open item with its figure.

| target | limit | measured | source |
|---|---|---|---|
| subfield spacing at line rate | 291 ns | 290.9 ns | bench run `workload`, commit 92a0992 |
| latency, last TRN sample to last list beat | 200 cycles | 143 cycles | bench run `workload`, commit 92a0992 |
| bench runs | all pass | 12 of 12 | `signoff --only bench`, commit 92a0992 |
| coverage (lines, branches) | 90% | pass | `signoff --only coverage`, commit 92a0992 |
| mutants caught (all, control) | 85%, 70% | 29 of 30, 19 of 20 | `signoff --only mutants`, commit 92a0992 |
| utilization at the floorplan | 54% | 53.99% | `make place`, commit 92a0992 |
| setup slack after placement, SS, ideal clocks | within 5% of the period | +8.9 ps | `make place`, commit 92a0992 |
| equivalence of the placed netlist with the RTL | proved | proved | `make equivalence`, commit 92a0992 |
| setup and hold, both modes, SS and FF | met | not run | needs the routed layout |
| clock insertion (core, lanes) | 350 ps, 200 ps | not run | needs the clock trees |
| clock skew | 80 ps | not run | needs the clock trees |
| Gray bus delay and bit-to-bit skew | 700 ps, 150 ps | not run | needs the routed layout |
| SLVT share of cells | 32% | not run | |
| static IR drop per rail | 3% | not run | |

## Building and testing

The project needs the `signoff` command, Verilator, OpenROAD and KLayout,
and the team's synthesis, layout, simulation and equivalence tools, which
[tools/](tools/README.rst) names with their versions and the step each one
runs. From a clean checkout:

    make ci          # the test command: sign-off's function checks, the flow
                     # through placement, equivalence and the floorplan check
    make place       # synthesis and the layout flow through placement
    make signoff     # every stage to GDS and the whole sign-off run

`.ci/run` installs what CI needs and calls `make ci`. The build folder is
`build/`, which may be a link to a cache folder.
