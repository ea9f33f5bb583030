Foxglove-BRP integration notes
==============================

Foxglove-BRP is the beam-refinement training receiver of the station chip,
and the chip carries one instance of it. It is one flat ASAP7 block with 12
SRAM macros. The four receive lanes of the converter-link PHY enter at its
west edge, each on its own 880 MHz lane clock, and the MAC sends commands
and takes ranked lists at its east edge on ``core_clk`` at 1.0 GHz. The
outline was frozen with the RTL, so the figures on this page that come from
the outline and the constraints do not move with later layouts. Figures
measured on a layout name their run. What each port carries and does is
in the interface specification, and is not repeated here.

Outline and pins
----------------

.. table:: Outline

   ============== =====================================================
   item           value
   ============== =====================================================
   die            215.082 x 135.27 um (29,094 um2)
   core           212.922 x 133.11 um, 1.08 um inside every die edge
   signal layers  M1 to M7, nothing above M7
   supply layers  M1 and M2 rails, M8 and M9 straps, pins on M9
   ============== =====================================================

Every signal pin sits on the die edge. The west and east pins are M4
shapes of 0.084 x 0.024 um, and the south pins M5 shapes of
0.024 x 0.084 um. Positions below are pin centres from the lower left
corner of the die, taken from the routed layout of commit 0068dbc
(``make final``).

.. table:: Pin map (routed layout of 0068dbc)

   ====== ===== ========================================== ==============================
   edge   layer pins                                       position (um)
   ====== ===== ========================================== ==============================
   west   M4    ``lane_clk0``, ``lane0_valid``,            y = 115.020 down to 103.884
                ``lane0_marker``, ``lane0_data[0]`` to
                ``[23]``, ``lane_rst_n0``, ``scan_in[0]``,
                ``scan_out[0]``, north to south
   west   M4    the same for lane 1                        y = 81.804 down to 70.668
   west   M4    the same for lane 2                        y = 48.588 down to 37.452
   west   M4    the same for lane 3                        y = 15.372 down to 4.236
   east   M4    ``cmd_data[0]`` to ``[31]``                y = 133.308 down to 78.252
   east   M4    ``cmd_first``, ``cmd_last``,               y = 76.476, 74.700, 72.924,
                ``cmd_valid``, ``cmd_ready``               71.148
   east   M4    ``res_valid``, ``res_first``, ``res_last`` y = 66.156, 65.196, 64.236
   east   M4    ``res_data[0]`` to ``[63]``                y = 63.276 down to 2.796
   east   M4    ``res_ready``                              y = 1.836
   south  M5    ``scan_en``, ``core_clk``, ``core_rst_n``  x = 106.572, 107.532, 108.492
   south  M5    ``scan_in[4]`` to ``[15]`` and             x = 14.364 to 167.100,
                ``scan_out[4]`` to ``[15]``                see Scan chains
   ====== ===== ========================================== ==============================

The lane pins are 0.384 um apart. Each lane's group starts at the top of
its receive chain's stripe, below that lane's elastic buffer, with lane 0
in the north. ``core_clk`` enters at the centre of the south edge, so its
tree reaches both ends of the core in about the same distance. Commands
enter in the north half of the east edge and results leave in the south
half.

Supply
------

The block has one supply net and one ground net, ``VDD`` and ``VSS``, with
no power domains and no switches. The supply pins are the block's top
straps, and the chip's grid must connect to every one of them, because the
drop figures of the block assume that every strap is fed.

.. table:: Supply straps (routed layout of 0068dbc)

   ====== ========== =============================================== =========== ============================
   layer  direction  pattern                                         width (um)  role
   ====== ========== =============================================== =========== ============================
   M9     vertical   one of each net every 10 um over the logic,     0.36        block pins (VDD 35, VSS 33)
                     alternating every 1.5 um over the macro columns
   M8     horizontal one of each net every 10 um, VSS and VDD 5 um   0.128       joins M9 at every crossing
                     apart, along the middle of a row, cut short of              of its own net
                     the macros' via stacks
   M1, M2 horizontal rails on every row                              0.018       cell supply
   ====== ========== =============================================== =========== ============================

Each M9 strap joins every rail that it crosses by a via stack from M2 to
M9, and reaches the macros' M4 supply pins by stacks from M4 to M9. M3 to
M7 carry no supply wires, only these stacks. The block's abstract covers
M1 to M9 over its whole outline, so the chip routes no signal over the
block.

Clocks
------

.. table:: Clocks

   ============= ============================== ========== ========== ========= ======
   clock pin     source                         period     period     insertion skew
                                                (func)     (shift)    limit     limit
   ============= ============================== ========== ========== ========= ======
   ``core_clk``  chip PLL                       1.000 ns   10 ns      350 ps    80 ps
   ``lane_clkN`` recovered by the PHY, lane N   1.1364 ns  10 ns      200 ps    80 ps
   ============= ============================== ========== ========== ========= ======

The four lane clocks are asynchronous to ``core_clk`` and to each other.
The block crosses between them only through its Gray pointer buses and its
reset synchronizers, so the chip need not relate their phases. In scan
shift the tester drives all five clock pins at 100 MHz.

``core_clk`` reaches the 19,606 flops of chains 4 to 15 (Scan chains,
below) and the clock pins of all 12 macros, which are the read ports of
the elastic buffers, the window memories and the channel banks. Each lane
clock reaches the 69 flops of its lane and the
write port of its elastic buffer. The delay lines of the correlators are
gated in clusters of at most 32 flops, and each cluster's gate stands in
place of a leaf buffer, so gated and ungated flops see the same depth of
tree.

Balancing. The MAC balances its own registers to the same ``core_clk``
root as the block's. The block's east port budgets count from the mean arrival of
``core_clk`` at its registers, at each corner, so the chip should deliver
``core_clk`` to the block's pin earlier than to the MAC's registers by the block's mean
latency in the table below. Then both ends switch together and neither
borrows skew from the other. The lane ports work the other way. The PHY
launches from its own copy of ``lane_clkN`` and never sees the block's tree, so
the lane budgets count from the clock at the block's pin and its lane tree is
spent inside them. The chip's wires from the PHY must bring each lane's
data to the block's pins between 0 and 400 ps after the edge of ``lane_clkN`` at
the block's pin.

.. table:: Clock latency from the pin, func mode (make signoff from a clean checkout of 0068dbc)

   =================== ============== ============ =============== ===============
   sinks               clock          sinks        SS (ps)         FF (ps)
                                                   least/mean/most least/mean/most
   =================== ============== ============ =============== ===============
   all flops           ``core_clk``   19,606       169/182/196     107/115/128
   command captures    ``core_clk``   64           176/177/180     112/113/116
   ``cmd_ready``       ``core_clk``   1            176             112
   ``res_ready``       ``core_clk``   134          176/178/179     112/114/116
   captures
   result launches     ``core_clk``   67           176/178/179     112/114/116
   macro clock pins    ``core_clk``   16           171/184/192     108/117/125
   all flops           ``lane_clkN``  69 each      58/60/62        36/37/39
   lane input captures ``lane_clkN``  26 each      58/60/61        37/37/38
   elastic buffer      ``lane_clkN``  1 each       61 to 62        38 to 39
   write port
   =================== ============== ============ =============== ===============

The lane rows give the range over the four lanes. Each lane's figures and
the skew of every group are in the clock-latency report of the hand-off
(``make clock-latency``, ``build/checks/timing/clock_latency.txt``).
The shift-mode latencies equal these, since the same tree and wires
carry both modes.

Latency is the late arrival of the rising edge, with the constraints' 5%
derate, on the SPEF that ``make extract`` writes from the final database. The
clock-latency report of the hand-off lists every sink, as the sign-off
page describes (Foxglove-BRP sign-off, Clock latency and Gray buses).

Resets
------

Every reset pin is active low and asynchronous to every clock, so the chip
may assert and release it at any time. Inside, each pin passes a two-flop
synchronizer in its own clock's domain, and from there a second one in
every other domain that it clears. The edge at which each reset acts in
each domain, and the first edge at which a transfer is taken again, are
given in the interface specification (Resets). The port budget of a reset
pin (Port budgets, below) covers only the path to the first flop of its own
synchronizer.

.. table:: Resets

   ================ ================================================ ==============================
   pin              clears                                           minimum low time
   ================ ================================================ ==============================
   ``core_rst_n``   all core logic and the write sides of all four   14 ns
                    lanes
   ``lane_rst_nN``  the write and read sides of lane N               14 ns
   ================ ================================================ ==============================

The minimum keeps both sides of an elastic buffer in reset together for at
least three cycles of each clock. While the core logic is in reset,
``cmd_ready`` and ``res_valid`` are low, and a lane ignores its valid while
its write side is in reset. A lane reset alone fails an open sequence and
leaves the command and result streams running. Reset does not clear the
memories. A packet cut by ``core_rst_n`` is lost, and the MAC must drop a
partial result packet when the next ``res_first`` arrives.

A lane's write side comes up only after it has seen its reset begin, and
the flops that see that edge, and the settle count behind them, have no
reset of their own. In a four-state simulation that holds ``core_rst_n``
low from time 0 they stay X, and no lane word is ever written. Hold the
pin high for the first 4 ns, with the lane clocks running, or start the
simulation's flops at zero. The 1.2 bench does the former. In silicon
these flops power up at 0 or 1. The write side comes up either way, because
the settle count runs from any value and both sides of the buffer hold zero
pointers until the pin rises. Sign-off's gate-level runs start every flop
from three random states and from all ones, and every run passes on both
netlists of each release (the 1.0 and 1.1 benches with the pin low from
time 0), so those power-up states were shown. Every other state is covered by the argument only.

Modes and scan chains
---------------------

The block is timed in two modes. In the functional mode ``scan_en`` is
low. In scan shift ``scan_en`` is high, the tester drives all five clock
pins at 100 MHz, and every flop shifts from ``scan_in`` to
``scan_out`` in 16 chains. Each chain holds the registers of one clock
only. Every clock gate takes ``scan_en`` as its test enable, so the gated
flops shift too. Every scan flop is an SDFH with an inverting output and
every link runs from QN to the next SI, so a chain of odd length delivers
its bits inverted. Hold the reset pins high during shift, as the scan
shift check does.

.. table:: Scan chains (stitch report of the layout of 0068dbc, ``make final``)

   ========= ============= ======= ============================= ============================= ===========
   chain     clock         flops   ``scan_in`` pin               ``scan_out`` pin              out
                                                                                               inverted
   ========= ============= ======= ============================= ============================= ===========
   0         ``lane_clk0`` 69      west, y = 104.268             west, y = 103.884             yes
   1         ``lane_clk1`` 69      west, y = 71.052              west, y = 70.668              yes
   2         ``lane_clk2`` 69      west, y = 37.836              west, y = 37.452              yes
   3         ``lane_clk3`` 69      west, y = 4.620               west, y = 4.236               yes
   4         ``core_clk``  1,633   south, x = 14.364             south, x = 19.644             yes
   5         ``core_clk``  1,634   south, x = 24.924             south, x = 30.204             no
   6         ``core_clk``  1,634   south, x = 35.484             south, x = 40.764             no
   7         ``core_clk``  1,634   south, x = 46.044             south, x = 51.276             no
   8         ``core_clk``  1,634   south, x = 56.556             south, x = 61.836             no
   9         ``core_clk``  1,634   south, x = 67.116             south, x = 72.396             no
   10        ``core_clk``  1,633   south, x = 77.676             south, x = 82.956             yes
   11        ``core_clk``  1,634   south, x = 88.236             south, x = 93.516             no
   12        ``core_clk``  1,634   south, x = 98.748             south, x = 104.028            no
   13        ``core_clk``  1,634   south, x = 113.340            south, x = 118.572            no
   14        ``core_clk``  1,634   south, x = 151.260            south, x = 156.540            no
   15        ``core_clk``  1,634   south, x = 161.820            south, x = 167.100            no
   ========= ============= ======= ============================= ============================= ===========

Chain ``k`` uses ``scan_in[k]`` and ``scan_out[k]``. The lengths change
with each layout, since the chains are stitched by location after
placement, so a test program must take them from the stitch report of the
layout that is taped out.

Port budgets
------------

Input budgets give the latest (max) and earliest (min) arrival at the block's pin
after the clock edge, and output budgets the time that the receiver needs
before the next edge (max) and after it (min). A budget counted from the
mean arrival refers to the ``core_clk`` edge as the block's registers see it on
average, and one counted from the pin refers to the edge at the block's clock pin.
Every input is driven by a ``BUFx4_ASAP7_75t_R`` in the constraints.

.. table:: Port budgets, functional mode

   ============== ======================================== ============= ======== ========== ========== =====
   group          ports                                    clock         counted  input      output     load
                                                                         from     max / min  max / min
   ============== ======================================== ============= ======== ========== ========== =====
   lane inputs    ``laneN_valid``, ``laneN_marker``,       ``lane_clkN`` pin      400 / 0 ps
                  ``laneN_data``, ``lane_rst_nN``
   commands       ``cmd_data``, ``cmd_first``,             ``core_clk``  mean     450 / 0 ps
                  ``cmd_last``, ``cmd_valid``,
                  ``res_ready``
   results        ``cmd_ready``, ``res_data``,             ``core_clk``  mean                550 / 0 ps 10 fF
                  ``res_first``, ``res_last``,
                  ``res_valid``
   core controls  ``core_rst_n``, ``scan_en``              ``core_clk``  mean     500 / 0 ps
   lane scan      ``scan_in[N]``, ``scan_out[N]``,         ``lane_clkN`` mean     500 / 0 ps 500 / 0 ps 4 fF
                  N = 0 to 3
   core scan      ``scan_in[k]``, ``scan_out[k]``,         ``core_clk``  mean     500 / 0 ps 500 / 0 ps 4 fF
                  k = 4 to 15
   ============== ======================================== ============= ======== ========== ========== =====

So the MAC has 450 ps from its clock edge to the block's command pins, and its
result outputs are at the pins 450 ps after the edge, leaving the MAC
550 ps to take them across the die. ``scan_en`` is held constant in each
mode by case analysis, low here and high in shift. In scan shift
every port has 2 ns each way against the mean arrival of the clock of its
logic, with the same drivers and loads.

Static IR drop
--------------

The block's limit is 3% of the supply per rail. The drops of the levels add, so
the block's share of the chip's limit is its own measured drop, taken with
every supply pin held at the supply. The chip's grid may then drop the
rest of the chip's limit between its supply and the block's pins.

.. table:: Static drop of the block (make signoff from a clean checkout of 0068dbc)

   ====== ====== ===========
   rail   limit  own drop
   ====== ====== ===========
   VDD    3%     2.00%
   VSS    3%     2.05%
   ====== ====== ===========

The run was ``make signoff SIGNOFF_ARGS=--record``, whose sign-off step is
``signoff run signoff/foxglove_brp.toml -j 8 --record``. It takes the
workload's activity on the routed netlist, 133.9 mW in all,
with each macro at the full-load power of the hand-off sheet (4 mW per
256x64, 3 mW per 128x64 and 2 mW per 32x46).

Views
-----

``make views`` writes every view into ``build/views`` from the final
routed database and reads each one back in the tool that consumes it.

.. table:: Views

   ============================ ====================================================
   file                         contents
   ============================ ====================================================
   ``foxglove_brp.odb``, .def   routed database, in the layout tool's format, and
                                the same layout as DEF
   ``foxglove_brp.gds``         GDS, the one that sign-off checks
   ``foxglove_brp.lef``         abstract: 215.082 x 135.270 um, signal pins on M4
                                (west 120, east 104) and M5 (south 27), VDD and VSS
                                on their M9 straps, obstructions over the outline
                                on M1 to M9
   ``foxglove_brp.v``           gate netlist, without fill and tap cells
   ``foxglove_brp.pg.v``        gate netlist with VDD and VSS connections
   ``foxglove_brp.spef``        parasitics of the routed layout
   ``foxglove_brp_ss.lib``      timing model of func mode at SS (0.63 V, 100 C)
   ``foxglove_brp_tt.lib``      the same at TT
   ``foxglove_brp_ff.lib``      the same at FF
   ``foxglove_brp.func.sdc``    standalone constraints of func mode
   ``foxglove_brp.shift.sdc``   standalone constraints of shift mode
   ============================ ====================================================

The kit has one set of extraction rules, and sign-off uses it at every
corner, so one SPEF serves SS, TT and FF. Each Liberty model is written in a
session with its corner alone, from the standalone func constraints
without their driving cells, so no input arc counts a driver and the fast
model carries fast clock-to-output delays. The standalone constraints need
nothing from outside the delivery. The port budgets that the project's
constraints count from the mean clock arrival are written against a named
register near that arrival, and the header line names the generator and
the commit.

The models leave out every path inside the block, the Gray pointer and
reset crossings among them, clock uncertainty and the 5% on-chip
variation, which the top applies as for any other cell. They hold no
power data. Inside the block, hold at FF is signed off with +6.6 ps (1.0)
and +7.5 ps (1.1); a top that times the block flat, with its own clock
arrival and the neighbours' coupling, may read those paths a few ps
worse than the block alone does. The block has not been timed flat in a
top. Shift mode has no model, and ``scan_en`` and the unread
``cmd_data[27:24]`` have no arcs.

Building the views
~~~~~~~~~~~~~~~~~~

From a clean checkout, ``make views`` runs synthesis, the layout, the
extraction and the GDS merge as needed and then writes and checks the
views; ``make signoff`` runs it after sign-off and the own checks. The
layout tool reads back the abstract under a wrapper with one port per pin
and links both netlists against the kit's and the macros' LEFs. The timer
reads the plain netlist with the SPEF and each standalone SDC alone, at
SS and FF, and its worst slacks must lie within 3 ps of a session of the
project's own constraints. Any error in these sessions fails the target.

Liberty against the layout
~~~~~~~~~~~~~~~~~~~~~~~~~~

For each corner the timer times a few ports of every interface twice:
through the Liberty model under a wrapper, and on the routed netlist with
the SPEF, both with the standalone func budgets counted from the clock at
the pin and with the constraints' derates. The target fails on a
difference over 10 ps.

.. table:: Model minus block, slack in ps (make signoff from a clean checkout of 0068dbc)

   ================================== ============== ============== ==============
   interface and check                SS             TT             FF
   ================================== ============== ============== ==============
   lane input setup (12 ports)        -0.3 to 0.0    -0.2 to 0.0    -0.1 to 0.0
   lane input hold (12 ports)         -0.1 to +0.1   -0.1 to +0.1   -0.1 to 0.0
   command input setup (3 ports)      -3.7 to +1.1   -1.2 to +1.3   -0.3 to +1.4
   command input hold (3 ports)       -2.0 to -1.4   -2.3 to -1.5   -2.2 to -1.8
   result clock-to-output, max (3)    -1.7           -1.8 to -1.7   -2.0
   result clock-to-output, min (3)    +0.9 to +1.1   +1.1 to +1.3   +1.4 to +1.5
   ================================== ============== ============== ==============

A negative difference means that the model is the more pessimistic. The
hold slack of a ``core_clk`` input reads lower here than at the top by about
the block's mean clock arrival (182 ps at SS), because these budgets count
from the clock at the pin. The top times the block against its own
balanced ``core_clk``, as the Clocks section describes.

In shift mode OpenSTA leaves the registers behind the clock gates
unclocked, because the gate's model passes no edge while its test enable
is held at 1 (15,297 ``check_setup`` items in both the project's and the
standalone constraints). Sign-off times those registers itself.

Release 1.1
-----------

Release 1.1 is an ECO on the routed database of 1.0. A write to ERRORS
clears its three counters, and ID reads 0x46420002 (interface
specification, Registers). The outline, the pins, their order and places,
the clock tree and the placement of every 1.0 cell are kept, apart from
the 92 gates that the change left driving nothing and 11 tie cells of the
elastic buffers that moved into their lane regions. The pin map above and
the pins of the abstract are those of 1.0, and so are the supply straps,
the clocks, the resets, the modes and the scan chains.

The chip must still take every view again, because the cells and wires
inside the block changed. ``make eco-views`` writes them into
``build/eco1/views`` from the ECO's final database, with the same names and
read-back checks as the 1.0 views in the Views table, and adds one file:

.. table:: Views of release 1.1

   ============================ ====================================================
   file                         contents
   ============================ ====================================================
   ``foxglove_brp.odb``, .def   routed database of the ECO, and the same as DEF
   ``foxglove_brp.gds``         GDS of the ECO, the one that its sign-off checks
   ``foxglove_brp.lef``         abstract, pins and obstructions as in 1.0
   ``foxglove_brp.v``,          gate netlists without and with supplies
   ``foxglove_brp.pg.v``
   ``foxglove_brp.spef``        parasitics of the ECO's layout
   ``foxglove_brp_ss.lib``,     timing models of func mode at SS, TT and FF
   _tt.lib, _ff.lib
   ``foxglove_brp.func.sdc``,   standalone constraints of func and shift mode
   .shift.sdc
   ``foxglove_brp.spares.txt``  the spare cells, below
   ============================ ====================================================

The figures measured on the 1.0 layout in the tables above were measured
again on the ECO in the recording run of the ECO at commit fe6e645. The
clock latencies moved by 0.1 ps at most, the static drop stayed at 2.00%
(VDD) and 2.05% (VSS), and the Liberty models matched the routed block
within 3.6 ps. The run record ECO 1 sets the figures side by side.

Spare cells
~~~~~~~~~~~

The ECO placed 35 spare groups for later metal-only changes, on a grid of
7 columns by 5 rows over the core, so that every point of the core outside
the macros lies within 25 um of a group's centre (20.5 um as placed).
Each group has 10 gates and its own tie-low cell:

.. table:: One spare group

   ======================== ======================= =====
   instance                 cell                    count
   ======================== ======================= =====
   ``spare_gRC_inv0``, 1    ``INVx2_ASAP7_75t_R``   2
   ``spare_gRC_nand0``, 1   ``NAND2x1_ASAP7_75t_R`` 2
   ``spare_gRC_nor0``, 1    ``NOR2x1_ASAP7_75t_R``  2
   ``spare_gRC_aoi``        ``AOI21x1_ASAP7_75t_R`` 1
   ``spare_gRC_oai``        ``OAI21x1_ASAP7_75t_R`` 1
   ``spare_gRC_mux``        ``AO22x1_ASAP7_75t_R``  1
   ``spare_gRC_buf``        ``BUFx2_ASAP7_75t_R``   1
   ``spare_gRC_tie``        ``TIELOx1_ASAP7_75t_R`` 1
   ======================== ======================= =====

``R`` and ``C`` are the row (0 to 4, south to north) and column (0 to 6,
west to east) of the group. The AO22 serves as a 2:1 mux with one of the
group's inverters on the select. Every input of the group is tied to the
tie cell's net ``spare_gRC_lo``, every output is open, and the gates are
under ``dont_touch`` and in no scan chain. There is no spare flop, so a
change that needs a new register cannot be made in metal.

``foxglove_brp.spares.txt`` has one line for each cell: the group, the
instance, the cell and the lower left corner of the cell in um from the
lower left corner of the die, for example::

   # group instance cell x_um y_um (lower left), inputs tied low, outputs open
   spare_g00 spare_g00_tie TIELOx1_ASAP7_75t_R 16.092 14.310
   spare_g00 spare_g00_inv0 INVx2_ASAP7_75t_R 15.714 14.310

A metal-only change
~~~~~~~~~~~~~~~~~~~

A fix in metal keeps every base layer, so it can only rewire cells that
are already placed. Release 1.2 made one on these spares, all by make on
the routed 1.1 database:

1. The 1.1 layout is checked against the digest of the 1.1 release in
   ``runs/``, so that the change starts from the layout that shipped.
2. The changed register inputs come from comparing the old and new
   syntheses register by register, not the layout netlist, whose scan
   chains get in the way.
3. ``scripts/eco2_patch.py`` mends each group of changed points at one net
   of the layout netlist, with gates of the spare functions and nets that
   the layout already has. That first patch put the read clear where 1.1's
   clear entered the counters and missed setup, so
   ``scripts/eco2_select.py`` builds the release patch on it: the clear
   enters near the end points (a carry select in the ``dropped_count``
   adder), the gates on the clear's critical paths take the group beside
   the adder, the carry chain the group nearest its inputs, and the low
   sums' multiplexers the nearest free groups, by the rule given in the run
   record. Both check the patched netlist against the new synthesis by
   simulation; sign-off's equivalence check is the proof.
4. The spares' inputs are taken off the tie net and connected, and the
   moved load pins are reconnected. No cell is added, removed, moved or
   resized, and the stage fails if one is.
5. The touched nets lose their wiring and are routed in a scratch session
   read from the DEF, with every other net held as special wiring, on the
   lowest top layer that routes clean, and the routed wiring is spliced
   back into the patched DEF; every untouched net is compared with the
   start. The stage can instead keep a touched net's old wiring above a
   chosen layer (``ECO2_REUSE_ABOVE``), cut only at its first-layer vias,
   so that those masks stay; the first 1.2 patch kept its wiring above M4
   so, but the release patch's nets did not route around kept wiring, and
   1.2 keeps none.
6. The result is extracted and timed at SS and FF in both modes, the GDS
   is compared with the start layer by layer (the masks to cut), and the
   change is signed off with its own configuration, whose ``[frozen]``
   table keeps the base layers and the layers above the highest one that
   changed.

For 1.2 this took 41 spares of seven groups, 71 nets and the masks M2 to
M7 and V1 to V6, and passed every check (run record ECO 2). The change sits
on the block's tightest path, the clear of the error counters, and it
closed only with its critical gates in the one group beside the adder,
which it fills.

Release 1.2
-----------

Release 1.2 keeps the pin map, the abstract's pins and obstructions and
every port arc of the Liberty models (within 1 ps, all 1,340 tables of
each corner compared). Its SS model differs from 1.1's only in the minimum
period of ``core_clk``, 989.5 ps against 976.8 ps, within the 1,000 ps
clock; the TT and FF models equal 1.1's. ``make eco2-views`` writes its
views into ``build/eco2/views``, among them ``foxglove_brp.masks.txt``, the
layers that differ from 1.1 with the shapes of each.
``foxglove_brp.spares.txt`` there has a sixth column, ``used``, which marks
the 41 gates that 1.2 took and the tie cell of ``spare_g26``, whose net now
holds the adder's low masks; ``runs/eco2-spares-used.txt`` gives each used
gate with its longest new net. The groups ``spare_g16`` and ``spare_g26``,
beside the host's counters, have no free gate left. After 1.2 these groups
with free gates are nearest the host unit's centroid at (204.5, 44.0) um:

.. table:: Spare groups nearest the host unit after 1.2

   ============= ========== ===============
   group         free gates distance (um)
   ============= ========== ===============
   ``spare_g06`` 10         29.9
   ``spare_g15`` 7          38.5
   ``spare_g25`` 4          43.2
   ``spare_g05`` 10         48.8
   ``spare_g36`` 2          51.0
   ============= ========== ===============

Release 1.3
-----------

Release 1.3 is a new layout of the 1.2 function in the same outline, with
the same pin map, macro places and abstract pins (``make lp-view-compare``
compares them with 1.2's, shape for shape), so the block drops into the
chip where 1.2 stood. Every mask, the Liberty models, the netlists and the
SPEF are new and are taken again. ``make lp-views`` writes them into
``build/lp/views``, with a new spare list whose five groups ``spare_h0`` to
``spare_h4`` stand beside the host's counters and parser.

Its clock tree is new, so the balancing above changes. The chip should
deliver ``core_clk`` to the block's pin earlier than to the MAC's
registers by 1.3's mean latency:

.. table:: Clock latency from the pin in release 1.3, func mode (working build at commit a746323; the clean release run of ae9d252 gave the same)

   =================== ============== ============ =============== ===============
   sinks               clock          sinks        SS (ps)         FF (ps)
                                                   least/mean/most least/mean/most
   =================== ============== ============ =============== ===============
   all flops           ``core_clk``   19,606       200/214/224     117/125/132
   command captures    ``core_clk``   64           214/216/216     126/127/128
   ``cmd_ready``       ``core_clk``   1            215             128
   ``res_ready``       ``core_clk``   2            216             127
   captures
   result launches     ``core_clk``   67           211/214/219     124/126/127
   macro clock pins    ``core_clk``   16           207/213/218     122/125/131
   =================== ============== ============ =============== ===============

The lane trees stay inside the lane budgets as before; their figures are in
``build/lp/checks/timing/clock_latency.txt``. ``res_ready`` now reaches two
flops and the enables of the result registers' clock gates, which the
functional constraints time as before. The power figure for the chip's
budget is 100.30 mW on the workload at the typical corner, of which
65.68 mW are the memories by model and by the locked estimates.

Release 1.4
-----------

Release 1.4 is the 1.25 GHz grade of the 1.3 function, in the same outline,
with the same pin map, macro places and abstract pins (``make
hs-view-compare`` compares them with 1.3's). ``core_clk`` runs at 800 ps;
the port budgets keep their values in ps (``cmd_*`` inputs 450 ps,
``res_*`` outputs 550 ps from the mean clock arrival at the registers,
lanes 400 ps after ``lane_clkN`` at the pin, other ports 500 ps), so the
block keeps 350 ps for a command input and 250 ps for a result output. The
minimum low time of ``core_rst_n`` stays 14 ns (interface specification,
Resets). Every mask, the Liberty models, the netlists and the SPEF are
new and are taken again from ``build/hs/views`` (``make hs-views``).

Its clock tree is new. The chip should deliver ``core_clk`` to the block's
pin earlier than to the MAC's registers by 1.4's mean latency:

.. table:: Clock latency from the pin in release 1.4, func mode (working build at commit 9c31d81)

   =================== ============== ============ =============== ===============
   sinks               clock          sinks        SS (ps)         FF (ps)
                                                   least/mean/most least/mean/most
   =================== ============== ============ =============== ===============
   all flops           ``core_clk``   21,951       173/188/200     110/118/127
   command captures    ``core_clk``   64           185/190/196     116/117/124
   ``cmd_ready``       ``core_clk``   1            196             124
   ``res_ready``       ``core_clk``   2            195/195/195     123/123/123
   captures
   result launches     ``core_clk``   67           187/189/195     118/120/123
   macro clock pins    ``core_clk``   16           183/190/197     113/120/123
   =================== ============== ============ =============== ===============

The lane trees stay inside the lane budgets (65.7 ps at most at SS, skew
9.4 ps); their figures are in ``build/hs/checks/timing/clock_latency.txt``.
The power figure for the chip's budget is 106.97 mW on the workload at the
typical corner, of which 65.81 mW are the memories by model and by the
locked estimates.

Release 1.5
-----------

Release 1.5 is the 1.4 grade with a correlator that matches the standard's
Ga128 and Gb128, in the same outline, with the same pin map, macro places
and abstract pins (``make golay-view-compare`` compares them with 1.4's).
It replaces every earlier release, whose correlator matches the pair sent
backwards. Ports, registers, packets, port budgets and latency are 1.4's,
and ID still reads 0x46420003. Every mask, the Liberty models (minimum
period of ``core_clk`` at SS 739.8 ps), the netlists and the SPEF are new
and are taken again from ``build/golay/views`` (``make golay-views``).

Its clock tree is new. The chip should deliver ``core_clk`` to the block's
pin earlier than to the MAC's registers by 1.5's mean latency:

.. table:: Clock latency from the pin in release 1.5, func mode (working build at commit 3c81c1b)

   =================== ============== ============ =============== ===============
   sinks               clock          sinks        SS (ps)         FF (ps)
                                                   least/mean/most least/mean/most
   =================== ============== ============ =============== ===============
   all flops           ``core_clk``   22,015       182/196/208     114/123/133
   command captures    ``core_clk``   64           183/193/204     115/120/129
   ``cmd_ready``       ``core_clk``   1            204             129
   ``res_ready``       ``core_clk``   2            202/203/204     126/128/129
   captures
   result launches     ``core_clk``   67           196/200/204     124/127/131
   macro clock pins    ``core_clk``   16           187/195/202     117/124/130
   =================== ============== ============ =============== ===============

The lane trees stay inside the lane budgets (64.6 ps at most at SS, skew
8.5 ps); their figures are in ``build/golay/checks/timing/clock_latency.txt``.
The power figure for the chip's budget is 105.75 mW on the workload at the
typical corner, of which 65.81 mW are the memories by model and by the
locked estimates.

Estimates
---------

The SRAM macros come with typical-only Liberty and no power data, so every
figure that rests on them is an estimate. That covers the timing of paths
into and out of the macros, which sign-off derates by 10% both ways, and
the block's power and static drop, since the macro powers are the hand-off
sheet's full-load estimates. The block's Liberty views carry the same
caveat on every arc that passes a macro.
