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
