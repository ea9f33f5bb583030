Speed grade (release 1.4)
=========================

Release 1.4 is the 1.3 function with core_clk at 800 ps (1.25 GHz) in the
same outline and pin map. This record starts with where the time goes at
800 ps, before any change to the RTL.

Where the time goes at 800 ps
-----------------------------

``make hs-measure`` times the routed 1.3 layout with its own parasitics at
the slow corner under the grade's functional constraints
(``constraints/hs/func.sdc``, which differ from the 1.0 ones in the period
alone), with ``scripts/speed_paths.tcl``, and sorts the failing setup end
points with ``scripts/speed_table.py``, which also writes the tables below.
The scan enable is left free there, as in the flow. The worst setup slack is
-174.7 ps and the total -82.2 ns, over 1,342 end points. Sign-off's own
slack check on the same layout and constraints
(``signoff run --only slack`` on a configuration naming them) read
-158.3 ps, on a window memory path into ``u_chain0.u_shift``, so the
script reads about 16 ps worse than sign-off here.

.. table:: Failing end points of the 1.3 layout at 800 ps, by kind (SS)

   ================== ==== ======== =========== ========== ======= ======
   kind               ends worst ps cells worst cells most data ps wire %
   ================== ==== ======== =========== ========== ======= ======
   arithmetic depth   1009   -174.7          21         33   795.2    0.5
   memory output       323   -164.2          14         16   642.8    0.8
   clock-gate enable     0    +13.3
   port                  1    -30.4           2          2   106.5    0.8
   crossing              0   +467.6
   synchronized reset    9    -19.3          11         12   601.0    1.0
   scan                  0   +467.6
   ================== ==== ======== =========== ========== ======= ======

The cells of a path count the launching register. Wire is the share of the
worst path's data delay spent in interconnect. It stays under 1.5% because
a wire's load shows up in its driver's delay, so the long paths are long in
logic, not in distance. A kind without failing end points shows its worst
path's slack.

.. table:: Failing end points by unit of the end point (SS)

   ============= ================== ==== ======== =========== ========== =======
   unit          kind               ends worst ps cells worst cells most data ps
   ============= ================== ==== ======== =========== ========== =======
   u_ranking     arithmetic depth    298   -174.7          21         33   795.2
   u_chain3      arithmetic depth    129   -167.2          19         30   829.9
   u_chain0      memory output       105   -164.2          14         14   642.8
   u_chain1      memory output        85   -163.3          12         14   650.7
   u_chain3      memory output        57   -160.9          15         15   643.4
   u_chain1      arithmetic depth    180   -153.6          26         30   784.7
   u_chain2      memory output        76   -148.6          16         16   633.0
   u_chain2      arithmetic depth    188   -141.6          29         30   793.9
   u_chain0      arithmetic depth    180   -140.1          22         29   783.2
   u_host        arithmetic depth     26   -119.5          18         18   736.0
   u_window_ctrl arithmetic depth      8    -39.5          12         14   663.0
   ports         port                  1    -30.4           2          2   106.5
   u_lane2       synchronized reset    2    -19.3          11         11   601.0
   u_lane0       synchronized reset    5    -18.9          12         12   601.1
   u_deskew      synchronized reset    2    -12.6          12         12   604.2
   ============= ================== ==== ======== =========== ========== =======

The worst paths of each kind:

- Arithmetic depth: the chains' despread squares (``u_shift`` into
  ``u_square``, a full-adder ripple through 19 cells), the ranking's
  pair-power sum (``u_bank_ctrl.u_read`` into ``u_ranking.u_part_data``, 21
  cells, and 33 inside the ranking), the chains' power update
  (``u_power`` into ``u_ring``, an 18-cell path ending on a select with a
  fanout of 54), the window controller's despread unit into all four chains'
  ``u_shift``, and the host's output stage (18 cells).
- Memory output: each chain's window memory (``u_window.u_mem``) into the
  correlator accumulators and ``u_shift``. The memory's read data leaves
  218 ps after the clock at the typical corner, 240 ps with the 10% derate of
  its typical-only view, and the adder behind it takes the rest.
- Port: ``res_valid`` misses its 250 ps (550 ps of output delay) by 30 ps
  from its register in the host.
- Synchronized reset: the lane resets' core-side synchronizers fan out into
  the lane read sides and the deskew, 11 to 12 cells.
- Clock-gate enables keep 13.3 ps (``res_ready`` into the host's skid
  buffer gates), the Gray and reset crossings keep 468 ps against their
  700 ps bound, and shift mode at 100 MHz has 7.4 ns or more on every
  register path.

The 1.3 RTL synthesized for 800 ps
----------------------------------

Most of that miss is the 1.3 netlist, whose cells were chosen for 1 GHz. A
trial synthesized the unchanged 1.3 RTL against the grade's constraints
(the synthesis script with ``SYNTH_SDC=constraints/hs/func.sdc``) and laid
it out with the 1.3 stages and settings, outside make, in a scratch folder.
Synthesis gave 57,581 cells (1.3: 56,338) with 7.4% SLVT, and estimated the
clock missed by 44 ps. Placement read -44.3 ps before the tree stage's
repair, and the routed layout passed sign-off's slack check at 800 ps with
+26.9 ps setup and +5.5 ps hold. The RTL changes below therefore buy margin
on the deepest paths rather than the grade itself.

The same trial, timed by ``scripts/speed_paths.tcl`` with the scan enable
held at 0 by case analysis, read -37 ps on ``u_chain2.u_square`` into
``u_power``: the full adders' majority cells took 37.6 ps each instead of
28.1. With the enable free, as the flow and sign-off have it, the same
path read +29.2 ps. The script has left the enable free since.

Clock tree
----------

The tree's budgets at 800 ps are the same as at 1 GHz in ps: insertion at
most 350 ps on core_clk and 200 ps on each lane clock, skew at most 80 ps
per domain, 60 ps of slew at the register clock pins at TT, and the port
registers within 40 ps of the mean clock arrival (5% of the period). At a
5% derate, each 20 ps of clock path that launch and capture do not share
costs about 1 ps, so insertion matters less here than skew and the
registers' spread around the mean.

Two trees were built on the same placement (the trial netlist above, 1.3
settings otherwise), each routed and timed by sign-off's slack check at
800 ps:

.. table:: Clock tree trials at 800 ps (tree builder's report at SS)

   ========================== ============ ====== ============ ============ ===============
   tree                       core_clk     skew   slew at a    hold buffers sign-off setup,
                              insertion           register     (tree stage) hold
   ========================== ============ ====== ============ ============ ===============
   LVT, 70 ps (1.3)           210-242 ps   31 ps  68.1 ps      3,563        +26.9, +5.5 ps
   SLVT, 60 ps (1.0)          189-214 ps   25 ps  67.5 ps      2,927        +26.5, +6.5 ps
   ========================== ============ ====== ============ ============ ===============

Setup came out the same, within 0.4 ps. The grade takes the SLVT tree of
1.0 (``flow/config.mk``; ``flow/hs.mk`` does not override it): 22 ps less
insertion, 6 ps less skew against the 40 ps that the port registers are
held to, 640 fewer hold buffers at the tree stage, and SLVT macro clock
buffers, which also mend the lane skew (below). It costs clock power, about
0.6 mW at 1 GHz by the tree trials of release 1.3. Gates stay beside their
flops, and gated and ungated flops take the same levels, as in 1.3, since
the tree stage is 1.3's.

Lane clock skew at the elastic buffers
--------------------------------------

In 1.3 each elastic buffer's lane-side clock pin arrives about 10 ps after
its lane's registers (lane skew 11.3 to 12.6 ps at SS, against 2.9 ps in
1.2). The tree builder builds only the register trees. The tree stage then
hangs each memory clock pin on a single ``CTS_MACRO_BUFFER`` cell driven
from the lane's root net, at the level of the leaf buffers, with nothing
that balances it against them. In 1.0 and 1.2 that cell (``BUFx12f``,
SLVT) landed within 1 ps of the leaves. ``flow/lp.mk`` made it LVT, which is
about 7 ps slower into the 25 fF of the memory's clock pin, while 1.3's
larger LVT leaves came out 2 ps faster than 1.0's. The traced lane 0 at SS:

.. table:: Lane 0 clock at SS, routed (ps)

   ================================== ====== ====== ==========================
   stage                              1.2    1.3    1.3, SLVT macro buffer
   ================================== ====== ====== ==========================
   root buffer output                 31.3   38.9   38.9
   root to latest register (leaves)   30.1   28.0   28.0
   root to macro buffer input (wire)  2.0    3.4    3.5
   macro buffer                       24.1   31.0   25.5
   macro buffer to the memory pin     3.9    3.9    3.9
   memory pin less latest register    -0.1   +10.3  +4.9
   ================================== ====== ====== ==========================

It is the tree's doing. With the macro buffer SLVT again, a rebuilt 1.3
tree (scratch copy of the 1.3 stages, nothing else changed) read 6.1 to
7.1 ps of lane skew at SS and 4.9 to 5.6 ps at FF, with every own clock
check passing and core_clk moved by 0.6 ps at most. Larger or smaller cells
were worse, since their input load sits on the 22 um wire from the root.
The remaining 5 ps is wire. The grade's SLVT tree carries this fix; 1.3's
settings stay as they were.

The speed patch
---------------

``hs/speed.patch`` is applied after both ECO patches and the power patch,
to the copy in ``build/hs/src``. It changes the RTL, ``design.json``, the
specification and the microarchitecture notes, and the aim table of the
copy's case generator (below). Its stages, each for the paths named in the
first table:

- Window memory reads (memory output, each chain's ``u_window.u_mem`` into
  the accumulators and ``u_shift``): a register ``u_read`` on each window
  read, 32 flops a chain, so the memory's 240 ps of access time no longer
  shares a cycle with the adders. The despread step decodes are
  registered in each chain, so ``u_window_ctrl.desp_unit_q`` no longer
  fans out to four chains. One cycle on the peak stream.
- Despread squares (``u_shift`` into ``u_square``, then ``u_square`` into
  ``u_power``): a stage of partial products ``u_part`` (256 flops a chain)
  from 4-bit digits, then a carry-save level and a prefix adder
  (``brp_square_parts``, ``brp_square_sum``, ``brp_prefix_adder``). One
  cycle.
- Power update into the peak ring (``u_power`` into ``u_ring``, an
  18-cell path ending on a select with a fanout of 54): a sort stage
  ``u_sort`` and a head look-ahead ``u_lookahead``, so the merge only
  selects. One cycle.
- Ranking (``u_bank_ctrl.u_read`` into ``u_part_data``, and the squares,
  taps and denominators inside): smaller square parts, prefix adders
  and the denominator selects decoded a stage early, with no added stage.
- Host: the two drop counts are summed first and selected last, with no
  added stage. The accumulators take one adder with carry-in in place of
  negate, add and select.
- Window controller: a matching step stage, and failures delayed by three
  cycles (198 flops), so that every word and every failure reaches the
  banks exactly three cycles later than in 1.3, with the same spacing.

The result stream is three core cycles (2.4 ns) later than in 1.3, and
command and bank-read replies are not delayed. The bench's latency figure
rose from 135 to 138 cycles (110.4 ns) at 800 ps, against 200 cycles. The
patch adds 2,345 flops (22,227) and synthesis gives 65,661 cells (+14%
on the 1.3 RTL synthesized for 800 ps) and 9% more cell area. The new
adders, comparator and square were checked against ``+``, ``>=`` and
``x*x`` at the widths used, and the host proved equal to 1.3's with the
equivalence tool; the ranking's proof did not finish in 14 minutes, and
rests on the comparison with the reference.

The gain is measured at placement, where the clocks are still ideal, on
the 1.3 layout's placement, on the trial above and on the speed patch, each
timed at 800 ps by ``make hs-measure`` with ``HS_MEASURE_SPEF=placement``
and ``HS_MEASURE_BELOW=150``, and compared by
``scripts/speed_table.py --groups``. The patch's fixes are measured
together, not one by one:

.. table:: Worst setup slack at placement, 800 ps, ideal clocks (ps)

   ======================= =========== ================= ===========
   group                   1.3 netlist 1.3 RTL at 800 ps speed patch
   ======================= =========== ================= ===========
   u_chain3.u_square            -201.0             -44.4       117.9
   u_chain2.u_square            -181.6              10.4       116.2
   u_chain1.u_square            -176.0              17.5       111.3
   u_chain0.u_square            -173.7              13.2        98.1
   u_ranking.u_pair_data        -171.6              25.9       118.7
   u_ranking.u_tap_data         -168.6              21.9       116.2
   u_chain3.u_power             -166.8              21.6       106.3
   u_chain2.u_power             -166.2              38.9       135.9
   u_chain1.u_power             -162.7              26.4       118.7
   u_chain0.u_power             -150.5              55.6        83.3
   u_ranking.u_square_data      -142.8              38.0        90.7
   u_chain1.u_shift             -118.1              62.7       100.6
   u_chain3.u_ring              -116.3              48.0        90.1
   u_ranking.u_part_data        -115.8              29.1        92.1
   ======================= =========== ================= ===========

On the speed patch the worst groups at placement are the ranking's
denominator accumulator (+56.6 ps), the partial products (+57.2 ps) and
the ports (+75.0 ps). After the tree the flow's repair ends at +17.9 ps by
its own estimate, and the worst paths are the ``res_*`` outputs, each a
register, an inverter and a hold buffer before the pin (below).

Only one constant in core cycles stands for a time at the lanes or ports,
the deskew's alignment window, which becomes 25 cycles (20 ns, 17.6 lane
words). The elastic buffers' settle of 8 lane cycles, the 32 words of
history and the buffer's full mark, the despread start at word 224 of the
256-word subfield, the bank job queue of four and the correlator latency of
8 cycles count words, events or lane cycles and stay. The minimum low time
of ``core_rst_n`` is stated in ns (14 ns, 17.5 cycles at 800 ps). The 1.3
RTL also passes the ``deskew`` run at 800 ps with the old window, so that
case alone does not show that 25 cycles are needed.

East edge registers
-------------------

Each ``res_*`` output leaves its register through an inverter (the scan
flops give QN only) and a hold buffer, and each ``cmd_*`` input reaches
its first register through the port buffer. ``make hs-port-registers``
lists the register at the other end of each port's worst path, its place,
its distance from the pin and the slack at SS (800 ps). The worst input is
``res_ready``, into the enables of the skid buffer's clock gates:

.. table:: East port registers of the 1.4 layout (SS)

   ======= ===== ========================== ============ ===========
   ports   count register from the pin      worst port   worst slack
   ======= ===== ========================== ============ ===========
   outputs 68    5.2 um mean, 21.9 um most  res_data[22] +57.5 ps
   inputs  32    53.0 um mean, 84.9 um most res_ready    +27.5 ps
   ======= ===== ========================== ============ ===========

The result registers (``u_host.u_output``) sit in the east column beside
their pins, 3.9 um away for the worst one, and the output path is the
register, the inverter, a hold buffer and the pin. The hold buffers are
there because the outputs' minimum delay counts from the mean clock
arrival, and at FF the registers' clock comes a few ps before that mean.
The command inputs have 350 ps and reach registers up to 85 um in, in the
host's command queue, with +27 ps or more. ``cmd_ready`` and ``res_valid``
are single registers, 21.9 um and 13.9 um from their pins (+70.6 and
+78.4 ps), and ``cmd_ready`` leaves through a buffer of its own at the pin
(below). In 1.3 at 800 ps ``res_valid`` missed by 30.4 ps from a register
28.3 um from its pin.

Threshold voltage and hold
--------------------------

Synthesis picks each cell's flavour against the grade's constraints from
all three libraries (RVT first, so flops and the tree's own choice come
first), and the flow's repair sizes and swaps flavours after the tree and
after global routing. No SLVT was forced: the own check reads 3.7% SLVT
of 74,868 cells (1.3: 5.0% of 65,012; limit 32%), and standard-cell
leakage at TT is 0.063 mW on the workload run (1.3: 0.055 mW), by
sign-off's power table. Hold buffers (``hold*`` cells of the final
layout, all RVT) number 4,851 against 4,858 in 1.3, so faster cells did
not raise them; hold at FF is +8.1 ps (1.3: +7.9 ps).

Runs
----

Each layout ran in about 2.5 minutes at 8 threads. Figures are sign-off's
slack check at 800 ps unless named otherwise.

.. table:: Runs that decided something

   ===================================== ========== ========= ====================================
   run                                   setup (SS) hold (FF) outcome
   ===================================== ========== ========= ====================================
   1.3 layout timed at 800 ps            -158.3 ps  +7.9 ps   table of where the time goes
   1.3 RTL for 800 ps, LVT tree (trial)  +26.9 ps   +5.5 ps   synthesis alone closes the grade
   1.3 RTL for 800 ps, SLVT tree (trial) +26.5 ps   +6.5 ps   SLVT tree taken
   1.3 RTL, 25-cycle window, grade flow  +23.2 ps   +7.5 ps   28 passed, record failed (no rows)
   speed patch, first version            +47.5 ps   +6.8 ps   slack, clocks, electrical pass
   speed patch, final                    +30.7 ps   +7.1 ps   SIGNOFF PASS (f27c77a), views failed
   same, cmd_ready's own output buffer   +29.9 ps   +8.1 ps   SIGNOFF PASS with --record (9c31d81)
   ===================================== ========== ========= ====================================

The final patch restructured the host's drop counts and a few chain
details after the first. Its first layout came out with 17 ps less setup
margin than the first version's, all of it on the ``res_*`` output paths
(+20.5 ps by the project's timing script, the inside paths +42 ps and
more), which shows how much the port paths move with the placement of the
east column. The release layout, with the output buffer of ``cmd_ready``,
has the outputs at +57.5 ps and the inside paths limiting: the squares of
chain 3 at +24.2 ps and the power update of chain 1 at +25.9 ps by the
script, +29.9 ps by sign-off.

Timing model of cmd_valid
-------------------------

The views of the final patch's first layout failed their own check at SS:
the Liberty model gave ``cmd_valid`` a setup slack of 235.7 ps against
251.9 ps for the block (-16.2 ps, tolerance 10 ps; every other port within
3 ps). The path runs from ``cmd_valid`` through a NAND2 whose other input is
the ``cmd_ready`` output net, read inside the block, into
``u_host.command_count``. When the layout tool writes the model it times
the inside paths with that output loaded to its driver's largest
capacitance (92.16 fF for the BUFx3 that drove it), while the block is
timed at the 10 fF of the constraints. Disabling arcs one by one and
rewriting the model showed it: with the NAND's side input off, model and
block agreed to 0.0 ps, and with ``cmd_ready`` loaded to 92.16 fF in the
block session they agreed again. The derates, reconvergence credit and the
hold buffer on the path were ruled out the same way. 1.3's -3.0 ps on the
same port is this effect with a weaker driver (46.08 fF).

The fix is in the layout: a stage after the spare cells
(``flow/output_buffers.tcl``, 1.4 only) gives every output that is also
read inside a buffer of its own at the pin (``OUTPUT_PORT_BUFFER``, a
BUFx4), so the top's load no longer sits on the inside net. Only
``cmd_ready`` qualifies. A post-route trial of the same buffer on a copy of
the views took the difference to +0.8 ps (SS), +0.8 (TT) and +1.0 ps (FF).
The model still leaves out paths through a full adder's carry output into
its own sum (CON to SN), where it reads 3.4 ps optimistic against the
block, within the tolerance but on the unsafe side; the view scripts cannot
mend that.

Mutants
-------

Sign-off's mutant run on the 1.4 RTL (the locked bench at 800 ps) caught
26 of 30 drawn mutants and 18 of 20 in control logic, above its bars
(1.3: 29 of 30 and 19 of 20). Six survive. Four sit in the speed patch's
ranking adders and squares, one in the chain's peak ring, and one is the
known survivor of earlier releases (the reset of the ranking's log-stage
failure register, reloaded one cycle after reset from a stage that
clears; ``tests/README.rst``, Surviving mutants). The bench cannot change,
so the better tests are unit benches of the grade (``make hs-unit``): the
prefix adders at every width instantiated, the comparator and the squares
against plain operators (366,000 vectors, every 13-bit square), and the
chain's peak ring under reset. ``make hs-unit-mutants`` applies each of the
five new survivors to a copy of the RTL, and each is caught:

.. table:: Surviving mutants of the 1.4 sign-off run

   ====== ================================================ ============================ ================
   mutant change                                           reachable from legal inputs  caught by
   ====== ================================================ ============================ ================
   2      tap adder, generate stuck at 1 (false carry)     no: needs a tap square       arith_tb
                                                           near 2^20, at most 2^18
   9      square sum, partial product bit stuck at 1       no: needs abs(x) >= 3072,    arith_tb
                                                           at most 512 at W = 8
   24     square adder, group propagate stuck at 1         yes: chain 1's second tap    arith_tb
                                                           at 182 and above; the
                                                           bench's reach 69
   28     tap adder, generate stuck at 0 (lost carry)      no: needs a square of 2^19   arith_tb
   94     chain peak step ignores its reset                no effect at the ports: the  peak_reset_tb
                                                           first pair after reset
                                                           rewrites the ring
   ====== ================================================ ============================ ================

Sign-off's figure still counts them as survivors, since its mutant run
reads only the locked bench.

Before and after
----------------

1.3 figures are from its sign-off at 1.0 GHz in the working build (the
release run of ae9d252 gave the same), 1.4 figures from
``signoff run signoff/foxglove_brp-hs.toml --record`` on the working
build at commit 9c31d81 and the own checks on the same layout. The ten
worst groups of end points come from ``scripts/speed_paths.tcl`` on each
extracted layout at its own period, which reads about 16 ps worse than
sign-off.

.. table:: Release 1.3 and release 1.4

   ====================================== ======================= ========================
   figure                                 1.3 (1.0 GHz)           1.4 (1.25 GHz)
   ====================================== ======================= ========================
   setup, func SS / TT / FF               +41.7 / +265.7 / +318.5 +29.9 / +120.6 / +147.6
   hold, func SS / TT / FF                +22.3 / +14.1 / +7.9    +17.5 / +13.7 / +8.1
   setup, shift SS / FF                   +469.3 / +583.6         +469.5 / +588.6
   hold, shift SS / FF                    +22.3 / +7.9            +17.5 / +8.1
   worst groups (script)                  u_ranking.u_part_data,  u_chain3.u_square,
                                          u_chain3.u_square,      u_chain1.u_power,
                                          u_chain0.u_shift,       u_host.u_skid,
                                          u_chain1.g_cover        u_chain0.u_shift, u_part
   synthesized cells, flops               56,326, 19,882          65,649, 22,227
   placed cells, cell area                65,012, 11,314 um2      74,868, 12,848 um2
   utilization (sign-off)                 55.7%                   61.1%
   SLVT share (own)                       5.0%                    3.7%
   hold buffers                           4,858                   4,851
   core_clk insertion, skew, SS (own)     224.2, 24.0 ps          199.8, 26.7 ps
   lane clock insertion, skew, SS (own)   77.2, 12.6 ps           65.7, 9.4 ps
   clock slew at registers, TT (sign-off) 43.1 ps                 39.6 ps
   port register skew (sign-off)          10.0 ps                 10.9 ps
   Gray bus delay and skew, SS (own)      170.4, 27.0 ps          168.6, 40.2 ps
   bench latency                          143 cycles (143 ns)     138 cycles (110.4 ns)
   standard-cell power (workload, TT)     34.62 mW                41.17 mW
   flops, clock buffers, gates, logic     21.68, 4.89, 4.24, 3.80 24.50, 7.28, 4.92, 4.46
   power, all (memories by model)         100.30 mW               106.97 mW
   standard-cell leakage, TT              0.055 mW                0.063 mW
   static IR drop                         1.94%                   1.94%
   wire length, vias                      245,617 um, 503,594     280,663 um, 576,539
   mutants caught, all / control          96.7% / 95.0%            86.7% / 90.0%
   ====================================== ======================= ========================

Standard-cell power rose 19%, less than the 25% by which the clock rate
rose, since the workload run is paced by the lanes and lasts about as
long (38.3 us against 38.6 us): flops +2.82 mW (2,345 more flops, most
behind gates), clock buffers +2.39 mW (the SLVT tree of 447 cells at
1.25 GHz), gates +0.68 mW and logic +0.66 mW. By unit, each chain drew
0.75 to 0.81 mW more, and the cells that synthesis and layout add 3.05 mW
more (``make hs-power-compare``). The figure stays under 1.25 times 1.3's (43.3 mW), so no cause
beyond the clock rate and the added stages is named. The bench's latency
counts core cycles from a sequence's last lane word to its list; the
added three cycles sit in 138 against the 135 of the 1.3 RTL at 800 ps,
and the core cycles of the lane-paced part fall at the faster clock.

The layout:

.. image:: ../doc/images/hs_layout.png

(``make hs-doc-images``, from the final layout of commit 9c31d81.)

What failed or went unchecked
-----------------------------

- The first release layout's views failed their own model check on
  ``cmd_valid`` (above); the output buffer of ``cmd_ready`` mended it.
  The model still omits paths through a full adder's carry output into
  its own sum, 3.4 ps optimistic against the block where that path is the
  worst, within the 10 ps tolerance.
- The trials that chose the tree and showed that synthesis for 800 ps
  closes the unchanged function ran with copies of the scripts in a
  scratch folder, not from a make target.
- ``scripts/speed_paths.tcl`` reads about 16 ps worse than sign-off on the
  same layout, and reads 66 ps worse with the scan enable held at 0. Its
  figures rank paths; closure is sign-off's.
- The ranking's restructured units and the chains are shown equal to 1.3
  only by the comparison with the reference. The host was proved equal
  to 1.3's once in a scratch folder; no proof is a make target.
- The comparison allows a list that the backpressure run's reference
  sends and the grade replaces (the bench paces ``res_ready`` on the
  grade's beats), and replays command words to the reference when it is
  ready, up to 6 cycles late in ``readback``. Both rules are stated in
  ``hs_check.mk``.
- The locked ``deskew`` case also passes at 800 ps with the 20-cycle
  window (its marker is 14.8 ns late, under 16 ns), so the bench does not
  show that 25 cycles are needed; the specification's 16 lane words do.
- The elastic buffers' lane-side clock pins still arrive 7 to 9 ps after
  their lane's registers, from the wire to the memory pin.

Release run
-----------

From a fresh clone of commit 85462ec with an empty build folder,
``make signoff SIGNOFF_ARGS=--record`` took 132.9 min and gave SIGNOFF PASS
on all five configurations, with every own check and view passing; the
1.4 DEF matched the working build's and ``runs/signoff.csv`` stayed
unchanged. ``signoff run signoff/foxglove_brp-hs.toml --release`` on that
build gave SIGNOFF PASS, 28 passed with the record compared, in 19.5 min
(``runs/excerpts/release_85462ec.txt``).
