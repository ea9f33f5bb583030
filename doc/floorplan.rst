Foxglove-BRP floorplan and clocking plan
========================================

Foxglove-BRP is one flat block whose data flows west to east. The lanes
enter at the west edge, each receive chain keeps a horizontal stripe of its
own with lane 0 in the north, and the command and result streams leave at
the east edge. The core is a 1.6:1 rectangle sized for 54% utilization.
From west to east it holds the lane band with the four elastic buffers, the
four correlator stripes, two columns of window memories, two columns of
channel banks around a cross of free channels, and the host interface.

The figures below come from the current synthesized netlist. The scripts
derive every position from the netlist and the settings in
``flow/config.mk``, so the layout follows the netlist until the outline is
fixed at RTL freeze.

Outline
-------

The utilization counts the synthesized cells, with every register counted
as the scan flop that replaces it, and the macros. Taps, the clock tree and
repair buffers come on top.

.. table:: Outline

   ============================ ================= =============================================
   item                         value             derivation
   ============================ ================= =============================================
   cells, registers as scan     12,048 um2        22,122 registers as SDFH, the rest as built
   macros                       4,341 um2         4 x 102.1 + 4 x 280.9 + 4 x 702.2
   core area                    30,346 um2        (12,048 + 4,341) / 0.54
   core                         220.37 x 137.70   width = sqrt(1.6 x area) on the 0.054 um site,
                                                  height on the 0.27 um row (510 rows)
   die                          222.53 x 139.86   1.08 um margin on every side for the pins
   utilization at floorplan     54.01%            held to 54 +/- 1 by the floorplan check
   utilization after placement  54.8%             with taps and repair buffers
   ============================ ================= =============================================

Regions
-------

Each chain's stripe is a quarter of the core height, 128 rows or 34.56 um
(the southern stripe takes the 34.02 um that remain). The bands across the
width follow the data flow:

.. table:: Bands (shares of the core width)

   ============ ================ ===========================================================
   share        x (um)           contents
   ============ ================ ===========================================================
   0 to 12%     0 to 26.4        elastic buffers and the lane regions
   12 to 45%    26.4 to 99.2     correlator stripes
   45 to 60%    99.2 to 132.2    window memories, despread and peak search
   60 to 88%    132.2 to 193.9   channel banks, bank read registers and ranking
   88 to 100%   193.9 to 220.4   host interface, registers at the east pins
   ============ ================ ===========================================================

Lane regions. Each lane has an exclusive region of the lane band, as tall
as its stripe. It holds every cell of ``u_laneN``, that is the write side,
both Gray pointers with their synchronizers and the read side with its head
register, and also the lane-clock registers that sit in the top level (the
write-side reset synchronizers). Cells that repair adds for the lane, such
as the tie cells of the buffer's unused inputs, are named after it and join
the region. Both ends of every Gray pointer bus therefore lie within one
26 x 35 um region, which keeps the buses short against the 700 ps and
150 ps limits of the hand-off targets.

Macros
------

.. table:: Macro placement

   =================== ========= =========== ============================== ===========================
   macro               chain     orientation place (lower left, um)         pins face
   =================== ========= =========== ============================== ===========================
   fakeregfile_32x46   0 to 3    MY          x = 1.08, top of the stripe    east, into the lane region
   fakeregfile_128x64  0, 2      R0          x = 100.66, stripe centre      west, to the correlator
   fakeregfile_128x64  1, 3      R0          x = 129.06, stripe centre      west, into the window channel
   fakeram_256x64      0         MY          137.43, 96.67 (north edge)     east, into the bank channel
   fakeram_256x64      1         R0          174.15, 96.67 (north edge)     west, into the bank channel
   fakeram_256x64      2         R180        137.43, 1.08 (south edge)      east, into the bank channel
   fakeram_256x64      3         MX          174.15, 1.08 (south edge)      west, into the bank channel
   =================== ========= =========== ============================== ===========================

The elastic buffers sit flush with the west edge at the top of their stripe,
so the lane pins use the 15.8 um of edge below each buffer.

The channel banks stand upright in two columns centred in their band. The
pair takes 2 x 16.72 + 20 = 53.44 um of the band's 61.7 um, and the 20 um
between the columns is the vertical channel that all bank pins face. The
north pair is flush with the north edge and the south pair with the south
edge. Every bank pin edge starts with its read data (``rd_out``), so the
orientations put all four read-data groups at the inner ends, next to the
horizontal gap of 137.70 - 2 x 42 = 53.7 um. The cross of the channel and
the gap is kept free of macros for the ranking unit and the bank read
registers, which read all four banks in one cycle.

The window memories stand in two staggered columns. A memory is 33.6 um
tall, just under a stripe, so chains 0 and 2 take the west column and
chains 1 and 3 the east one, each centred on its stripe. The east column
abuts the west bank column, whose edge has no pins, and the west column
stands 20 um further west. That 20 um window channel faces the pins of the
east memories and is where the despread of chains 1 and 3 can sit.

Each column then moves west by whole sites, at most 0.378 um, until its pin
edge lies on an M5 track. The router reaches a window pin with a via from
M5, and where the pin edge is off the tracks that via lands on the pin's
centre, so its M4 patch touches the memory's own supply stripe 24 nm away.
The east column therefore stands 0.334 um clear of the bank column.

Every macro sits flush with a core edge or with another macro, or leaves at
least 16 um of row beside it. Rows keep 2 um from every macro (the halo),
so the shortest row piece beside a macro is 16 um and gets its own taps.

Pins
----

.. table:: Pin placement

   ====== ===================================== ========= =======================================
   edge   pins, in order                        layer     spacing
   ====== ===================================== ========= =======================================
   west   per lane, north to south: lane_clkN,  M4        0.384 um, starting just below the
          laneN_valid, laneN_marker,                      lane's buffer, lane 0 northmost
          laneN_data[0] to [23], lane_rst_nN,
          scan_in[N], scan_out[N]
   east   north half: cmd_data[0] to [31],      M4        1.87 um over the north half
          cmd_first, cmd_last, cmd_valid,
          cmd_ready
   east   south half: res_valid, res_first,     M4        0.96 um over the south half
          res_last, res_data[0] to [63],
          res_ready
   south  scan_en, core_clk, core_rst_n at      M5        0.96 um, core_clk on the centre
          the centre
   south  scan_in[k], scan_out[k] for k = 4     M5        spread evenly over 12% to 88% of the
          to 15, west to east                             width, clear of the macros on the edge
   ====== ===================================== ========= =======================================

Each lane needs 30 pins, 11.5 um of edge at 0.384 um, and has 15.8 um below
its buffer. The supply pins are the M9 straps.

Power grid
----------

The cells take their supply from M1 and M2 rails along every row. Above the
rails the only power metal is M9, whose straps are the block's supply pins.
Each strap joins every rail it crosses by a via stack from M2 to M9, and
every macro pin stripe it crosses by a stack from M4 to M9, so M3 to M8
carry nothing but the stacks.

.. table:: Grid

   ==================== ============================================================================
   item                 value
   ==================== ============================================================================
   rails                M1 and M2, 0.018 um, on every row boundary
   M9 straps over logic 0.36 um wide, one of each net every 10 um, VDD and VSS 5 um apart
   M9 straps over       0.36 um wide, VDD and VSS alternating every 1.5 um across the whole
   macro columns        column, for as long as the core is tall
   extra straps         one of each net in every row piece between macros that the above miss
   via stacks           M2 to M9 and M4 to M9, cuts on a 0.114 um pitch
   ==================== ============================================================================

The strap width is set by the stacks. A stack under a strap is as wide as
the strap, and the kit's rules allow at most 0.48 um of M5 and 0.64 um of
M7 across their direction, so wider straps would break rules that a stock
block does not. At 0.36 um the M8 landing pads also stay under 0.4 um, where
the narrow-pad rule is one that stock blocks break too. The cut pitch keeps
the V6 and V8 arrays as far apart as the rule deck wants.

The macros' supply pins are M4 stripes across their whole width, which only
an M9 strap crossing them can reach while M3 to M7 stay free of power. The
1.5 um pattern puts at least two straps over even the 6.08 um elastic
buffer. We first used a 3 um pattern, and the drop estimate at the buffers
then reached 4.5%. Over logic, straps of each net every 20 um gave 3.4% and
3.7% of static drop at sign-off, most of it along the M1 and M2 rails
between stacks; at 10 um the drop is 2.0% per rail (run record, Whole
sign-off runs).

M8 stays free of power. An M8 strap blocks the M2 to M9 stacks of every rail
beneath it, so those rails must join the strap instead, and at the ends of
rows cut by a macro halo the grid generator then left rails with no
connection (it stopped with an unrepairable channel for every offset of the
M8 straps that we tried). With M9 straps on a 10 um rhythm over the logic,
the horizontal spread that M8 would add is not needed.

.. table:: Static drop estimate (slow corner, 0.63 V, activity 0.2, macros at their typical Liberty power)

   ========== ================ ========================================
   net        worst drop       where
   ========== ================ ========================================
   VDD        1.91%            elastic buffer supply pins
   VSS        1.90%            a delay-line clock gate in stripe 0
   ========== ================ ========================================

These figures are estimates. They rest on typical-only macro models, on a
uniform activity and on the grid feeding over every M9 strap. The limit is
3% per rail. Sign-off computes the drop again with the macro powers of the
hand-off sheet and the workload's activity.

Routing layers
--------------

Signals route on M2 to M7, with M1 for pin access, and no signal goes above
M7. Supply wires lie on M1, M2 and M9 only.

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

.. table:: Scan chains

   ========== ============ ================================= =================================
   chains     clock        flops                             order
   ========== ============ ================================= =================================
   0 to 3     lane_clkN    every lane_clkN register, 69 each nearest neighbour from scan_in[N]
   4 to 15    core_clk     1,820 or 1,821 each                core registers cut into 12 equal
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

The core chains are longer than the plan's 1,100 flops, since the netlist
has 21,846 core registers, not about 13,000. The count of twelve core chains
is the specification's and stays.

Clocking plan
-------------

Every clock enters next to its loads. ``core_clk`` enters at the centre of
the south edge, between the correlators and the banks, so its tree reaches
the west and east ends of the core in about equal distance. Each
``lane_clkN`` enters at the top of its lane's pins, beside the lane region
that holds all of its registers and the write clock of its buffer, so each
lane tree stays within one 26 x 35 um region.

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

The placement stage itself fails on an unconstrained endpoint (other than
the scan enable pins, which the shift constraints time), a macro outside
the core, loose or overlapping, and a supply pin left open.

.. table:: Current run

   ================================= ==========================================
   item                              result
   ================================= ==========================================
   floorplan check                   48 passed, 0 failed
   bad settings case                 43 passed, 5 failed (exit 1)
   setup slack after placement       +15.9 ps (ideal clocks, slow corner)
   hold slack after placement        -9.6 ps (before the tree and hold repair)
   taps                              1,447 taps and 2,790 end caps
   supply connectivity               every shape of VDD and VSS connected
   ================================= ==========================================

Not checked here: routing, congestion, the clock tree and the drop at
sign-off. The rule deck was run on one 50 x 50 um window of the grid over
the window and bank columns only. Inside the window it found markers only
in rules that stock blocks break too. The V1 and M8 area markers that it
also gave lie on the window's edge, where the cut splits a via stack.
