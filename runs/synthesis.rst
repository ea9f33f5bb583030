First synthesis at CORR_WIDTH = 10
==================================

This is the first synthesis of the complete RTL, at the design's width of
10 bits. It ran with ``make synth`` at the slow corner (SS, 0.63 V, 100 C),
with the LVT, RVT and SLVT libraries, the functional constraints and 8
threads, in about 12 s of CPU. Clocks are ideal and wires are estimated from
fan-out and a rough placement, so the slack figures below are a first look,
not a sign-off number. Hold is not timed at this step.

Result
------

.. table:: Netlist

   ============================ =========== ======================================
   figure                       value       note
   ============================ =========== ======================================
   cells                        65,518      macros included
   flip-flops                   22,106      all DFFHQNx1/x2, each with an SDFH twin
   clock gates                  316         ICGx4, 79 in each correlator
   macros                       12          4 of each kind
   other logic                  43,084      21,769 inverters, 78 buffers
   cell area                    14,611 um2  Liberty area, macros included
   macro area                   4,182 um2
   standard-cell area           10,429 um2  flip-flops 6,446 um2
   SLVT cells                   3.3%        limit 32%
   LVT cells                    5.3%
   ============================ =========== ======================================

Almost every flip-flop carries an inverter. The flops that have a scan twin
(DFFHQN) give only QN, and the netlist keeps each register at the polarity of
the RTL, so that it pairs register by register with the RTL in the
equivalence and sign-off checks. That costs 954 um2, about 9% of the
standard-cell area.

By unit
-------

The split comes from a second build with the unit modules kept apart, which
cannot optimise across their ports and so lands 2.5% higher (67,156 cells).
The plan's figures are those of the architecture plan, section Size estimate.

.. table:: Cells by unit

   ================================ ====== ========== ========== ======== ========
   unit                             copies cells each flops each total    plan
   ================================ ====== ========== ========== ======== ========
   lane ingress                     4      337        114        1,348    1,600
   deskew                           1      805        239        805      1,500
   window control                   1      1,887      780        1,887
   Golay correlator                 4      7,020      3,015      28,080   18,000
   window, despread, peak search    4      4,882      1,120      19,528   12,000
   channel bank control             1      2,134      724        2,134
   ranking                          1      10,632     2,578      10,632   8,000
   host interface                   1      2,658      750        2,658    3,000
   top (reset synchronizers)        1      81         39         81       500
   total                                                         67,156   44,600
   ================================ ====== ========== ========== ======== ========

The block is 47% over the planned cell count and the flip-flops are 58% over
the planned 14,000. The correlators hold 3,015 flops each against the 2,468
delay-line flops of the specification (section Golay correlator), the rest
being stage registers and valids. The datapaths behind them (despread, tap
powers and the two-tap search) and the ranking are the other large parts.
All of it stays under the locked ceiling of 100,000 cells, but the outline,
which is sized from this netlist at 54% utilization, grows with it.

Timing
------

.. table:: Worst setup slack by clock (ideal clocks, SS, 5% derate, uncertainty)

   ============ ================== ==================================================
   clock        slack              path
   ============ ================== ==================================================
   core_clk     -75.2 ps           ``u_chain2.emit_q[37]`` to ``u_chain2.square_q[2][23]``
   core_clk     -47.4 ps           ``res_ready`` to ``u_host.skid_data[15]`` (port)
   lane_clk0    +263.1 ps          ``u_lane0.wr_bin_q[0]`` to itself (pointer increment)
   lane_clk1    +260.7 ps          ``u_lane1.wr_bin_q[0]`` to itself
   lane_clk2    +260.8 ps          ``u_lane2.wr_bin_q[0]`` to itself
   lane_clk3    +230.6 ps          ``u_lane3.wr_bin_q[0]`` to ``u_lane3.wr_gray_q[1]``
   crossings    +161.2 ps          ``core_rst_n`` to the lane write-side synchronizers,
                                   against the 700 ps bound
   outputs      +301.6 ps          ``u_host.res_valid`` to ``res_valid``
   ============ ================== ==================================================

WNS is -75.2 ps and TNS -4,780 ps by ideal clocks. By the layout estimate,
which counts the buffering that placement will add, the clock is met with
6 ps to spare. The latest estimated path is the tap-power squarer of chain 0
(``square_q[1][0]`` to ``power_q[0][24]``), a chain of about 25 adder cells.

The worst core path starts at a despread output register with a fan-out of
13 (165 ps of slew) and an inverter with a fan-out of 12, then runs through
the squarer. Buffering in placement should recover most of it.

The ``res_ready`` path is a real hazard. The port arrives 450 ps after the
mean core clock, and it enables the two skid-buffer registers of 68 bits
each, so 136 flip-flops hang on it behind two gates (slews of 400 ps before
repair). If placement cannot buffer it inside the remaining 500 ps, the
skid buffer needs a registered enable.

Checks on this netlist
----------------------

.. table:: Checks

   ======================================= ===========================================
   check                                   result
   ======================================= ===========================================
   early sign-off, functional and shift    pass: lock, sdc (26 items), constrained
                                           (19), exceptions (3); 46,224 endpoints
                                           timed, 10 exceptions on 224 endpoints
   equivalence with the RTL                proved, with scan_en held at 0
   crossings, on an unplaced copy          pass in both modes (8 Gray buses, 5 reset
                                           pins)
   ======================================= ===========================================

The same constraints then passed early sign-off on the first placed design
(scan stitched, 90,372 endpoints in the two modes), and that placed netlist
was also proved equal to the RTL.

Not checked here: hold, clock trees, wire parasitics and the 150 ps
bit-to-bit skew of the Gray buses, which only a layout shows. 49 nets are
over Liberty's slew limit before buffering, which placement repairs. The RTL
was still changing during these runs, so later builds differ from these
figures by a few percent.

Choice of the correlator width
------------------------------

The same script with ``CORR_WIDTH = 8`` gave 59,815 cells (19,882 registers,
13,694 um2), against 65,518 at 10; the estimate of the layout met the clock
with 2 ps to spare. Both are well above the plan's 50,000 placed cells, and
placement adds taps and repair buffers on top, so the design takes
``W = 8``, the width nearest to the planned size. The testbench cases were
regenerated at that width and all twelve runs pass.
