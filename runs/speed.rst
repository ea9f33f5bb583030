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
