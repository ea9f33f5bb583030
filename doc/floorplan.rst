Foxglove-BRP floorplan and clocking plan
========================================

Foxglove-BRP is one flat block whose data flows west to east. The lanes
enter at the west edge, each receive chain keeps a horizontal stripe of its
own with lane 0 in the north, and the command and result streams leave at
the east edge. The core is a 1.6:1 rectangle sized for 54% utilization.
From west to east it holds the lane band with the four elastic buffers, the
four correlator stripes, two columns of window memories, two columns of
channel banks around a cross of free channels, and the host interface.

The outline was fixed with the RTL and is given in ``flow/config.mk``
(``CORE_WIDTH`` and ``CORE_HEIGHT``). The scripts derive every other
position from the netlist, the outline and the settings. The figures on
this page come from the frozen netlist and from the layout of commit
0068dbc, built with ``make final gds LAYOUT_THREADS=4``. That
layout is called the current run below. Coordinates are those of the DEF, in which
the core starts at 1.08 um.

Outline
-------

The utilization counts the synthesized cells, with every register counted
as the scan flop that replaces it, and the macros. Taps, the clock tree and
repair buffers come on top. The floorplan stage still computes the outline
from the netlist and prints a note when it lands more than 2 um from the
frozen one, so a netlist that drifts from the frozen area shows there.

.. table:: Outline (current run, floorplan and placement logs)

   ============================ ================= =============================================
   item                         value             derivation
   ============================ ================= =============================================
   cells, registers as scan     10,960.6 um2      19,882 registers as SDFH, the rest as
                                                  synthesized
   macros                       4,341.1 um2       4 x 102.1 + 4 x 280.9 + 4 x 702.2
   core area asked for          28,336.5 um2      (10,960.6 + 4,341.1) / 0.54
   core                         212.922 x 133.110 3,943 sites of 0.054 um and 493 rows of
                                                  0.27 um, frozen with the RTL
   die                          215.082 x 135.270 1.08 um margin on every side for the pins
   utilization at floorplan     53.99%            held to 54 +/- 1 by the floorplan check
   utilization after placement  54.7%             with taps and repair buffers
   utilization after routing    55.9%             with the clock tree and hold buffers
   ============================ ================= =============================================

Regions
-------

Each chain's stripe is a quarter of the core height, 123 rows or 33.21 um
(the southern stripe takes the 124 rows or 33.48 um that remain). The bands
across the width follow the data flow:

.. table:: Bands (current run)

   ================== ================== ================= ==========================================
   band               setting            x (um)            contents
   ================== ================== ================= ==========================================
   lane band          0 to 5%            1.08 to 11.72     elastic buffers and the lane regions
   correlator stripes lane band to the   11.72 to 94.72    correlators, placed freely
                      window column
   window band        west of the bank   94.72 to 131.92   window memories, despread and peak
                      columns                              search
   bank band          60 to 88%          128.83 to 188.45  channel banks (131.92 to 185.36), bank
                                                           read registers and ranking
   host band          88 to 100%         188.45 to 214.00  host interface, registers at the east pins
   ================== ================== ================= ==========================================

Only the lane regions are fences. The other bands are where the macros
stand and where the placer puts the logic that talks to them, and the
correlator of each chain takes the rows of its stripe between the lane band
and the window column.

Lane regions. Each lane has an exclusive region of the lane band, as tall
as its stripe. It holds every cell of ``u_laneN``, that is the write side,
both Gray pointers with their synchronizers and the read side with its head
register, and also the lane-clock registers that sit in the top level (the
write-side reset synchronizers). Cells that repair adds for the lane, such
as the tie cells of the buffer's unused inputs, are named after it and join
the region. Both ends of every Gray pointer bus therefore lie within one
10.6 x 33.2 um region, which keeps the buses short against the 700 ps and
150 ps limits of the hand-off targets.

The band is sized from what a lane region holds. A lane ends the flow with
about 420 cells of 68 to 69 um2 (127 flops, about 63 tie cells for the
buffer's unused inputs, and the hold and clock tree buffers), plus about
3.6 um2 of taps. The elastic buffer is 6.08 x 16.8 um, and with its 2 um
halo and the halo of the next lane's buffer it takes about 170 um2 of rows
out of a region. At the core's utilization of 51.4% the cells need about
141 um2, so a region needs about 312 um2, or 9.4 um of its 33.21 um stripe.
The 30 pins of a lane need 11.5 um of edge, and the edge below each
buffer's halo is 14.2 um long whatever the width, so the pins do not set
it. The band is rounded up to 5% of the core width (``LANE_REGION_END = 0.05``,
197 sites or 10.64 um). That leaves 2.56 um of rows between the buffer's
halo and the east edge of the region for the write-port registers and tie
cells. The lane regions are then filled to 36 to 40%, still below the
core, and the correlator stripes get the 83.0 um up to the window column.

The band was first 12% of the width, the plan's share, which was never
sized from the lane logic. At 12% the lane regions were filled to 10.6 to
10.8% against 51.6% for the core, and the correlator stripes, 68.1 um wide,
to about 58%. A trial at 5% raised setup at sign-off from +28.3 to
+33.7 ps and cut the lane clock insertion, and the router again finished
with no violation. Hold at the fast corner fell from +7.4 to +6.6 ps, on a
scan link between two correlator flops 20 um east of the lane band
(``u_chain1.u_correlator.u_stage3`` to ``u_chain0.u_correlator.u_stage6``).
The worst hold path of the 12% layout was the same kind of link, so the
0.8 ps is taken as a change of placement and scan order, not an effect of
the band. The run record (Lane band) gives both layouts.

.. table:: Region utilization (current run, ``scripts/region_utilization.py build/pnr/final.def``)

   ============= ================= ============ ========== ============= ===========
   region        x (um)            free (um2)   cells      cell area     utilization
                                                           (um2)
   ============= ================= ============ ========== ============= ===========
   lane0         1.08 to 11.72     182.7        556        72.7          39.8%
   lane1         1.08 to 11.72     182.7        543        72.1          39.4%
   lane2         1.08 to 11.72     182.7        541        71.9          39.4%
   lane3         1.08 to 11.72     200.9        549        72.4          36.1%
   correlator0   11.72 to 94.72    2,688.2      7,523      1,326.4       49.3%
   correlator1   11.72 to 94.72    2,746.4      8,087      1,438.4       52.4%
   correlator2   11.72 to 94.72    2,688.2      7,465      1,310.0       48.7%
   correlator3   11.72 to 94.72    2,773.8      8,290      1,477.4       53.3%
   window band   94.72 to 131.92   3,318.2      12,175     1,802.0       54.3%
   bank band     131.92 to 185.36  3,760.5      13,352     2,022.3       53.8%
   host band     185.36 to 214.00  3,634.1      11,288     1,818.1       50.0%
   core          1.08 to 214.00    22,358.4     70,369     11,483.8      51.4%
   ============= ================= ============ ========== ============= ===========

The free area is the area of the rows, so macros and their halos are left
out. Cells include taps and the clock tree but no fill. A cell is counted
in the region that holds its centre, and the area of a cell that crosses a
border is split between the regions. The correlator stripes and the lane
regions share the rows of their chain's stripe. The bank and host bands
of the script run from the bank macros' edges, not from the settings.

Macros
------

.. table:: Macro placement (current run, macro stage log)

   =================== ========= =========== ============================== ===========================
   macro               chain     orientation place (lower left, um)         pins face
   =================== ========= =========== ============================== ===========================
   fakeregfile_32x46   0 to 3    MY          x = 1.08, y = 117.216, 84.000, east, into the lane region
                                             50.784, 17.568
   fakeregfile_128x64  0, 2      R0          94.716, 100.464 and 34.320     west, to the correlator
   fakeregfile_128x64  1, 3      R0          123.228, 67.536 and 1.104      west, into the window channel
   fakeram_256x64      0         MY          131.922, 92.112 (north edge)   east, into the bank channel
   fakeram_256x64      1         R0          168.642, 92.112 (north edge)   west, into the bank channel
   fakeram_256x64      2         R180        131.922, 1.080 (south edge)    east, into the bank channel
   fakeram_256x64      3         MX          168.642, 1.080 (south edge)    west, into the bank channel
   =================== ========= =========== ============================== ===========================

The elastic buffers sit flush with the west edge at the top of their stripe,
so the lane pins use the 14.2 um of edge below each buffer's halo.

The channel banks stand upright in two columns centred in their band. The
pair takes 2 x 16.72 + 20 = 53.44 um of the band's 59.62 um, and the 20 um
between the columns is the vertical channel that all bank pins face. The
north pair is flush with the north edge (it stands on a row boundary, which
leaves 0.08 um above it) and the south pair with the south edge. Every bank
pin edge starts with its read data (``rd_out``), so the orientations put
all four read-data groups at the inner ends, next to the horizontal gap of
92.112 - 43.080 = 49.03 um. The cross of the channel and
the gap is kept free of macros for the ranking unit and the bank read
registers, which read all four banks in one cycle.

The window memories stand in two staggered columns. A memory is 33.6 um
tall, a little more than a stripe, so two of them can't stand one above
the other in one column. Chains 0 and 2 take the west column and chains 1
and 3 the east one, each centred on its stripe where the core allows
(chain 3 stops at the south edge). The east column abuts the west bank
column, whose edge has no pins, and the west column stands 20 um further
west. That window channel faces the pins of the east memories and is where
the despread of chains 1 and 3 can sit.

Each column then moves west by whole sites, at most 0.378 um, until its pin
edge lies on an M5 track. The router reaches a window pin with a via from
M5, and where the pin edge is off the tracks that via lands on the pin's
centre, so its M4 patch touches the memory's own supply stripe 24 nm away.
The east column therefore stands 0.334 um clear of the bank column, and
the window channel is 20.15 um wide.

Every macro sits flush with a core edge or with another macro, or leaves at
least 16 um of row beside it. Rows keep 2 um from every macro (the halo),
so the shortest row piece beside a macro is 16 um and gets its own taps.

Pins
----

.. table:: Pin placement (current run, final DEF)

   ====== ===================================== ========= =======================================
   edge   pins, in order                        layer     spacing
   ====== ===================================== ========= =======================================
   west   per lane, north to south: lane_clkN,  M4        0.384 um, starting just below the
          laneN_valid, laneN_marker,                      halo of the lane's buffer (lane 0 from
          laneN_data[0] to [23], lane_rst_nN,             y = 115.02 down to 103.88)
          scan_in[N], scan_out[N]
   east   north half: cmd_data[0] to [31],      M4        1.776 um over the north half
          cmd_first, cmd_last, cmd_valid,
          cmd_ready
   east   south half: res_valid, res_first,     M4        0.96 um over the south half
          res_last, res_data[0] to [63],
          res_ready
   south  scan_en, core_clk, core_rst_n at      M5        0.96 um, core_clk on the centre
          the centre                                      (x = 107.53)
   south  scan_in[k], scan_out[k] for k = 4     M5        spread evenly over 5% to 88% of the
          to 15, west to east                             width (x = 14.36 to 167.10), clear of
                                                          the macros on the edge
   ====== ===================================== ========= =======================================

Each lane needs 30 pins, 11.5 um of edge at 0.384 um, and has 14.2 um below
its buffer's halo. The supply pins are the M9 straps.

Power grid
----------

The cells take their supply from M1 and M2 rails along every row, and the
power runs above them on M8 and M9. The M9 straps are the block's supply
pins. They are 0.36 um wide, one of each net every 10 um over the logic
and alternating every 1.5 um over the macro columns. Each M9 strap joins
every rail it crosses by a via stack from M2 to M9, and every macro pin
stripe it crosses by a stack from M4 to M9. The M8 straps run
horizontally, one of each net every 10 um with VSS and VDD 5 um apart, and
join M9 at every crossing of their own net. M3 to M7 carry nothing but the
stacks.

.. table:: Grid (``flow/config.mk``, M8 pieces from the current run)

   ==================== ============================================================================
   item                 value
   ==================== ============================================================================
   rails                M1 and M2, 0.018 um, on every row boundary
   M9 straps over logic 0.36 um wide, one of each net every 10 um, VDD and VSS 5 um apart
   M9 straps over       0.36 um wide, VDD and VSS alternating every 1.5 um across the whole
   macro columns        column, for as long as the core is tall
   extra M9 straps      one of each net in every row piece between macros that the above miss
   M8 straps            0.128 um wide along the middle of a row, one of each net every 10 um,
                        VSS and VDD 5 um apart (71 pieces, 4,193 um in all)
   via stacks           M2 to M9 and M4 to M9, and M8 to M9 with three cuts, all on a 0.114 um
                        cut pitch
   ==================== ============================================================================

The M9 strap width is set by the stacks. A stack under a strap is as wide
as the strap, and the kit's rules allow at most 0.48 um of M5 and 0.64 um
of M7 across their direction, so wider straps would break rules that a
stock block does not. At 0.36 um the M8 landing pads of the stacks also
stay under 0.4 um, where the narrow-pad rule is one that stock blocks break
too. The cut pitch keeps the V6 and V8 arrays as far apart as the rule deck
wants.

M8 runs the same way as the rails, so a strap over a rail would take away
that rail's stacks, even where the rail is of the same net. Each M8 strap
therefore runs along the middle of a row. It is 0.128 um wide, which keeps
it clear of the 0.04 um stack pads on both rails of the row (0.23 um
apart). The grid generator cuts the M8 straps short of the macros' stacks,
so the macros keep all of theirs. The first M8 straps were 0.36 um wide and
centred on rails of their own net, and the grid generator could not build
the stacks of the rails under them (run record, Power grid on M8 and M9).

The macros' supply pins are M4 stripes across their whole width, which only
an M9 strap crossing them can reach while M3 to M7 stay free of power. The
1.5 um pattern puts at least two straps over even the 6.08 um elastic
buffer. A 3 um pattern came first, and the drop estimate at the buffers
then reached 4.5%. Over logic, M9 straps of each net every 20 um gave 3.4%
and 3.7% of static drop at sign-off, most of it along the M1 and M2 rails
between stacks. At 10 um the drop is 2.0% per rail (run record, Whole
sign-off runs). With M8 the static drop is unchanged at 2.00% (VDD) and
2.05% (VSS), since it lies in the M1 and M2 rails and at an elastic buffer,
which no M8 strap crosses.

.. table:: Static drop (make signoff from a clean checkout of 0068dbc, sign-off ``ir``)

   ========== ================ ========================================
   net        worst drop       where
   ========== ================ ========================================
   VDD        2.00% (14.0 mV)  ``u_lane2.u_mem.u_mem`` at (4.12, 59.33)
   VSS        2.05% (14.4 mV)  ``u_lane2.u_mem.u_mem`` at (4.12, 58.56)
   ========== ================ ========================================

The limit is 3% per rail. These figures are estimates, because the macro
powers of the specification are estimates and the macro models are
typical only. On the layout with the 12% band the worst point was the
lane 0 buffer, with the same figures.

Routing layers
--------------

Signals route on M2 to M7, with M1 for pin access, and no signal goes above
M7. Supply wires lie on M1, M2, M8 and M9 only.

Scan
----

After the floorplan every register becomes the SDFH scan flop of the same
drive and threshold flavour. SDFH has the QN output and the inverted data
path of DFFHQN, so the function is unchanged. A DFFHQx4, which has Q, would
take an inverter on D, but synthesis does not use it. The SE pin of every
scan flop joins ``scan_en``, which also drives the test enable of every
clock gate.

The chains are stitched after a first global placement, by location.
Every link runs from a QN to the next SI, so each link inverts.

.. table:: Scan chains (current run, ``make check-targets``)

   ========== ============ ================================= =================================
   chains     clock        flops                             order
   ========== ============ ================================= =================================
   0 to 3     lane_clkN    every lane_clkN register, 69 each nearest neighbour from scan_in[N]
   4 to 15    core_clk     1,633 or 1,634 each               core registers cut into 12 equal
                                                             columns from west to east; each
                                                             chain runs north through the west
                                                             half of its column and back south
                                                             through the east half
   ========== ============ ================================= =================================

No chain crosses a clock domain, because each chain takes the registers of
one clock only, and the clock of each register is traced through buffers
and clock gates back to its port. No chain ends on the first stage of a
synchronizer: if the last flop of a chain would be one, the last flop that
is not takes its place. Each ``scan_out`` port is driven by a new buffer,
and the tie cell that the RTL left on it is removed. ``scan_en`` gets its
buffer tree in the repair after stitching (its largest net has 33 loads).

The core chains are longer than the plan's 1,100 flops, since the frozen
netlist has 19,606 core registers, not about 13,000. The count of twelve
core chains is the specification's and stays.

Clocking plan
-------------

Every clock enters next to its loads. ``core_clk`` enters at the centre of
the south edge, between the correlators and the banks, so its tree reaches
the west and east ends of the core in about equal distance. Each
``lane_clkN`` enters at the top of its lane's pins, beside the lane region
that holds all of its registers and the write clock of its buffer, so each
lane tree stays within one 10.6 x 33.2 um region.

The tree itself is built in the clock tree stage. It aims at the insertion
and skew limits of the specification (Clocks, resets and crossings): at
most 350 ps for ``core_clk`` and 200 ps for each lane clock from its pin,
and at most 80 ps of skew in every domain. The delay lines are gated in
clusters of at most 32 flops, and each cluster's clock gate takes the place
of a leaf buffer, so gated and free flops see the same number of tree
levels.

Checks and results
------------------

``scripts/check_floorplan.py`` holds the floorplan and the placed design to
this page. It reads ``build/pnr/4_scan.def`` for the utilization at the
floorplan, ``build/pnr/8_place.def`` for the rest and ``flow/config.mk``
for the settings, and prints one line for each rule, then ``N passed, N
failed``. It fails on a missing input. The settings in
``tests/cases/floorplan_bad/config.mk`` break the outline, layer and chain
rules, and the check must fail on them::

   python3 scripts/check_floorplan.py
   python3 scripts/check_floorplan.py --config tests/cases/floorplan_bad/config.mk   # exits 1

``scripts/region_utilization.py`` gives the region table under Regions
from a placed or routed DEF and the kit's LEFs. It prints ``FAIL`` and exits
1 on a missing file, a DEF line that it can't read, an unplaced cell, a
master that no LEF has, or a missing lane region::

   python3 scripts/region_utilization.py build/pnr/final.def

The placement stage itself fails on an unconstrained endpoint (other than
the scan enable pins, which the shift constraints time), a macro outside
the core, loose or overlapping, and a supply pin left open.

.. table:: Current run (``make final gds`` and ``make check-targets``)

   ================================= ==========================================
   item                              result
   ================================= ==========================================
   floorplan check                   48 passed, 0 failed
   bad settings case                 43 passed, 5 failed (exit 1)
   setup slack after placement       +23.0 ps (ideal clocks, slow corner)
   hold slack after placement        -9.4 ps (before the tree and hold repair)
   taps                              1,328 taps and 2,742 end caps
   supply connectivity               every shape of VDD and VSS connected
   ================================= ==========================================

Not checked here: routing, congestion, the clock tree and the drop at
sign-off. The grid's rules were checked on the layout of c773394 with the
M8 grid, by sign-off's drc on 62 of the die's 308 windows and by the deck's
rules for M7 to M9 on the whole GDS. Both gave markers only in rules that
stock blocks break too (run record, Power grid on M8 and M9). On the
current layout, the whole sign-off of the clean make signoff at 0068dbc
passed drc and lvs, again with markers only in those rules.
