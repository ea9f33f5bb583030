ECO 2 (release 1.2, stopped at timing)
======================================

Release 1.2 was to change the host unit in metal only. A read of ERRORS
(0x05) clears its three counters in the cycle in which the reply register
takes their value, a write still clears them, and ID reads 0x46420003. The
change had to be built from the 35 spare groups that 1.1 placed, on the
routed and filled 1.1 database, with no cell added, removed, moved or
resized. The logic, the layout and every check but one came out as planned.
Setup timing did not: the read clear reaches the ripple adder of
``dropped_count`` too late, and no patch from the spares meets it. As the
plan asks, we stopped there and did not fall back to new cells, so 1.2 is
not released. The figures below come from the layout built at commit
e1447d9, with the old wiring above M4 kept, and from the clean sign-off
run of that commit; where a figure comes from an earlier layout, the text
says so.

Start
-----

The stage must start from the 1.1 that shipped. We rebuilt 1.0 and 1.1
from a clean clone of b557207 with an empty build folder. Both final DEF
files were byte for byte those of the working build on which 1.1 was signed
off (MD5 0f9e347d... for 1.0, 83d473ed... for 1.1); the 1.1 GDS files differ
only in their timestamps. ``runs/release-1.1.digest.gz`` holds the digest
of the release build (every cell with master, place and orientation, fill
included, and a hash of each GDS layer, see Release 1.1 digest, masks and
spare cells), and the 1.2 stage runs only after the start matches it::

   digest: PASS, 452415 cells and 43 layers equal to runs/release-1.1.digest.gz (186 s)

The change and its end points
-----------------------------

The RTL, model and bench change is ``eco/eco2.patch``, applied after
``eco/eco1.patch`` to a copy under ``build/eco2/src``. The RTL part is two
lines: the clear of the counters also takes a read of ERRORS that the
reply register loads, and ID gains bit 0. The 1.1 loop compared the 1.1
and 1.2 syntheses register by register in three rounds (16 points, 9, then
equal), and 25 register inputs of ``u_host`` changed:

.. table:: Changed end points

   ==================== ====== ============================================
   register             bits   why it changed
   ==================== ====== ============================================
   ``failed_count``     8      cleared by a read of ERRORS
   ``dropped_count``    8      cleared by a read of ERRORS
   ``bad_count``        8      cleared by a read of ERRORS
   ``reply_data[0]``    1      ID reply, 0x46420002 becomes 0x46420003
   ==================== ====== ============================================

We compared the syntheses, not the layout netlist, because the layout
netlist has stitched scan chains and live ``scan_out`` ports that the
synthesized netlists lack (review row M2).

Patch from the spares
---------------------

``scripts/eco2_patch.py`` works on the 1.1 layout netlist. It simulates
that netlist and the 1.2 synthesis bit-parallel on 32,768 register states,
half of them random and half near the witnesses of the comparison, and
finds the same 25 registers differing. For each group of changed points it
looks for one net whose loads, moved to a new signal, mend every point of
the group, and builds that signal from nets that the layout already has
and from the spare functions only. Where several nets would serve, it takes
the one whose latest input arrives first in the 1.1 timing. Two fixes
came out:

.. table:: Fixes

   ======================= ================================================ ====== ======
   net (1.1)               becomes                                          points spares
   ======================= ================================================ ====== ======
   ``eco1_n052259``, the   itself or (``!eco1_n040140`` and                 24     2
   write clear, 9 loads    ``eco1_n052344``), the read clear
   ``eco1_n052372``,       itself and not (``eco1_n040144`` and             1      2
   read value bit 0        ``eco1_n052344``), ID bit 0
   ======================= ================================================ ====== ======

Each gate takes the free spare of its function nearest the centre of its
connections. All four came from group ``spare_g26``, 24.5 um from the
host's centroid, and no spare moved. The longest new net of each spare is
the longest of the nets on its pins after routing
(``build/eco2/pnr/final_wiring.txt``):

.. table:: Spares used

   =================== ============ ================ ============== ==================
   spare               cell         place (um)       output         longest net (um)
   =================== ============ ================ ============== ==================
   ``spare_g26_mux``   AO22x1       197.910 67.770   ``eco2_n2``    13.73 (``eco2_n2``)
   ``spare_g26_inv1``  INVx2        198.396 67.770   ``eco2_n1``    12.04 (``eco1_n040140``)
   ``spare_g26_aoi``   AOI21x1      199.044 67.230   ``eco2_n4``    10.56 (``eco1_n040144``)
   ``spare_g26_inv0``  INVx2        198.774 68.040   ``eco2_n3``    4.11 (``eco1_n052372``)
   =================== ============ ================ ============== ==================

Ten load pins moved (the nine loads of the write clear and one input of
the read value's bit 0). The script's own check simulates the patched
netlist against the 1.2 synthesis on two further sets of 32,768 states and
finds every one of the 19,882 registers equal. Sign-off's equivalence check
proved it: ``PASS equiv 6 of 6`` (scan_en held at 0, the 16 ``scan_out``
ports not compared).

.. image:: ../doc/images/eco2_patch.png

The used spares are boxed in yellow, the cells whose pins moved onto their
outputs in cyan (``make eco2-doc-images``).

Routing
-------

The router moves neighbouring nets and clock trunks and ignores FIXED
wiring, so the stage holds every untouched net as special wiring in a
scratch session read from the DEF, routes only the touched nets, and
splices their wiring back into the patched DEF (review row M3).

Two of the touched nets had old wiring above M4, the highest layer that the
new wiring needs: ``eco1_n052259``, the write clear, and ``eco1_n052372``,
the read value's bit 0, each with a short hop over M5 and M6. Rerouting
them would cut the M5, M6, V4 and V5 masks as well, so the stage keeps
every touched net's old wiring that reaches above M4 (``ECO2_REUSE_ABOVE``)
and cuts it only at its first-layer vias (``scripts/eco2_wiring.py
reuse``). The wiring goes to the net that now holds most of its old pins,
and the V1 vias on the pins that went to another net are removed:

.. table:: Old wiring kept

   ================= ============= =================== ===================== ==================
   old net           kept for      via cut on          new pin joined        anchor
   ================= ============= =================== ===================== ==================
   ``eco1_n052259``  ``eco2_n2``   ``eco1_093026/Y``   ``spare_g26_mux/Y``   ``eco1_099313/B``
                                   (its driver)
   ``eco1_n052372``  itself        ``eco1_093136/B``   ``spare_g26_inv0/A``  ``eco1_093135/Y``
                                   (its old load)
   ================= ============= =================== ===================== ==================

``eco2_n2`` thus drives the nine loads of the old write clear over the old
tree, and only its join to the AO22 spare is new. ``eco1_n052372`` keeps
its old route towards ``eco1_093136/B`` (4.42 um, the M6 hop included) as
a branch that now ends without a pin, and gains a route to the inverter
spare. In the scratch session each kept wiring is held as a special net of
its own, and its net keeps only its new pins and one anchor, the covered
pin nearest to the new pins, so that the router joins the new pins to the
kept wiring at the anchor and draws nothing twice. The kept via on the
anchor is left out of that session, since it would shut the pin to the
router, and the splice puts it back. The kept vias on the pins set aside
then touch pins of other nets in that session, and the router reports a
short and a minimum-area fault on M1 at each; the stage counts those
apart and routes on only when no other violation remains. The other eight
touched nets, whose old wiring stayed at or below M4, were rerouted as
before. From the records::

   cells: 452415, unchanged
   touched nets: 10, of them new: 4
   eco1_n052259: wiring kept for eco2_n2, 52 elements kept, 1 vias cut (eco1_093026/Y),
     anchor eco1_099313/B, pins covered 9, new pins 1
   eco1_n052372: wiring kept for eco1_n052372, 23 elements kept, 1 vias cut (eco1_093136/B),
     anchor eco1_093135/Y, pins covered 1, new pins 1
   held nets: 70737 with 1054502 shapes, touched nets: 10
   top layer M3: 1 router violations, 0 antenna violations, 0 nets without wires
     (16 more at the kept wiring's vias on set-aside pins)
   top layer M4: 0 router violations, 0 antenna violations, 0 nets without wires
     (16 more at the kept wiring's vias on set-aside pins)
   highest changed layer: M4 (new wiring up to M4, removed wiring up to M4)
   untouched nets whose wiring changed: 0
   wire length of the touched nets: 75.70 um

The ten touched nets are the four new ones, the five existing nets that
gained or lost pins, and the tie net of ``spare_g26``. The new wiring
stays on M2 to M4, and so does every shape removed. The ``[frozen]``
table therefore compares every layer from V4 up, and sign-off counted
``nets_rerouted`` 10, our count of touched nets.

Masks
-----

``make eco2-masks`` compares the 1.2 GDS with the 1.1 GDS layer by layer
(XOR in KLayout) and fails on any layer below M1::

   metal and via layers that differ: 7: 19/0 M1 (1), 20/0 M2 (121), 21/0 V1 (30),
     25/0 V2 (49), 30/0 M3 (159), 35/0 V3 (54), 40/0 M4 (82)
   base layers (below M1, outlines, regions) that differ: 0: none
   mask_diff: PASS, 7 metal and via layers differ, none below M1 (221 s)

The numbers in brackets are the shapes of each XOR. Everything from V4 up
is unchanged. M1 differs in one shape, at 199.908 to 199.926 by 71.224 to
71.246 um: the M1 enclosure of the new V1 via of ``eco1_n052372`` on the
output pin of ``eco1_093135`` reaches beyond that pin. Before the old wiring was
kept, the same patch cut ten masks, M2 to M6 and V1 to V5 (148, 32, 60,
188, 63, 105, 4, 18, 4 and 6 shapes), with M1 unchanged. The same script
fails on the 1.0 and 1.1 pair, where 1.1 added cells (``mask_diff: FAIL, 9
base layers differ``, see Release 1.1 digest, masks and spare cells).

Timing
------

The write clear of 1.1 sits on the block's tightest path: ``command_rd``
selects the command buffer's head, the parser decodes a completing write
to ERRORS (the clear arrives at 568 ps at SS), and the clear zeroes the
input of the 8-bit ripple adder of ``dropped_count``. In 1.1 that path had
+23.2 ps in our session and +42.1 ps in sign-off. A read of ERRORS is
decoded from 14 bits of the same head (first, last, opcode and address),
so every net of the layout that carries it, or a product of it, arrives
later than the write clear: at best 597 and 669 ps for the two literals of
the derived fix, 615 ps for a cover of four. Any spare gate on the clear
then adds its own delay on top. The end points' slack in our own timing
sessions on the extracted 1.2 layout (``make eco2-slack``), against 1.1:

.. table:: Changed end points, worst setup and hold (ps)

   ===================== ============== ============== ============== ==============
   registers             1.1 setup SS   1.2 setup SS   1.1 hold FF    1.2 hold FF
   ===================== ============== ============== ============== ==============
   ``dropped_count``     +23.2          -213.0         +68.7          +68.6
   ``bad_count``         +94.8          -156.5         +54.2          +54.2
   ``failed_count``      +155.8         -95.7          +50.2          +50.3
   ``reply_data[0]``     +212.9         +162.0         +45.0          +45.1
   ===================== ============== ============== ============== ==============

Shift mode has more than 8.5 ns of setup slack on every point, and hold in
both modes is unchanged within 0.3 ps. The session's worst path of the
design is the same ``command_rd`` to ``dropped_count[7]`` path at -213.0
ps; sign-off reads it at -189.0 ps (``slack``, setup, func, SS, 24 of
40,610 end points missing by 2.252 ns in all). Hold, every other mode and
corner, and the rest of sign-off pass. With every touched net rerouted
instead of keeping the old wiring above M4, the same patch gave -211.1 ps
in our session (-187.8 ps in sign-off): ``eco2_n2`` now reaches the nine
loads over the old tree, which was drawn from the AND3 driver and not from
the AO22 spare, and ``eco1_n052372`` carries its old route as a branch
without a pin, which costs the ID bit 9.0 ps of its 171.0.

Three patches were made by ``scripts/eco2_patch.py``, the default one
routed in two ways; the last row is the carry-select trial of
``scripts/eco2_select.py`` (see A clear taken near the end points):

.. table:: Attempts

   ============================================== ====== ================= ============
   patch                                          spares worst setup, SS   timed on
   ============================================== ====== ================= ============
   two literals by the cover alone, no timing     4      -267.5 ps         1.1 wires
   two literals chosen by arrival (the default),  4      -211.1 ps         extracted
   every touched net rerouted
   the default, old wiring above M4 kept          4      -213.0 ps         extracted
   four literals chosen by arrival, the signal    20     -407.5 ps         extracted
   moved onto the side inputs of the two slowest
   adder bits
   the clear near the end points, carry select    34     -384.5 ps         extracted
   at bit 4 (below, every touched net rerouted)
   ============================================== ====== ================= ============

The patch with 20 spares is made with ``--literals 4 --earliest --push
critical``.

The first row came from an earlier version of the script, which chose
literals without timing (``_030889_``, at 753 ps, and ``_050323_``), and was
timed in a scratch session on the 1.1 parasitics with the new nets
unannotated, so its figure is optimistic. The patch with 20 spares
needs them from five groups up to 53 um apart, and its long nets cost
more than the earlier literals gain.

How early the read clear can arrive
-----------------------------------

A fourth patch would build the read clear afresh from the earliest nets of
the layout. ``make eco2-bound`` measures how much room that leaves. It
times the input pins of the ten cells whose inputs the patch moved
(``scripts/pin_timing.tcl``, 1.1 layout, func mode, SS) and simulates the
1.1 netlist to find every net near the command buffer that carries one of
the clear's 18 literals, or a product of several, with its arrival from
the net timing of the patch stage. Run at commit 1f5cb2a on the 1.1 layout
that matches the release digest::

   eco1_099307/A _000977_ 289.6 309.7 599.3      (bit 0 of dropped_count, count side)
   eco1_099307/B eco1_n052259 568.6 23.2 591.8   (bit 0, write clear)
   eco1_099314/B _000978_ 286.1 352.4 638.5      (bit 1, count side)
   eco1_093027/A eco1_n052259 568.3 94.8 663.1   (bad_count and failed_count)
   ...
   fastest cover: 16 nets, the latest at 442.2 ps
   a tree of 15 two-input spare gates and a tap gate, 30 ps each and no wire,
   brings the clear to the counters at 586.7 ps at the earliest
   earliest required time where the clear can enter: 599.3 ps
   with polarities, NAND2 and NOR2 at 30 ps, inverters at 20 ps and an OAI21
   tap that makes the last AND: 17 gates and the tap, the clear at the
   counters at 573.6 ps, no wire
   eco2_bound: the fastest spare tree leaves +25.7 ps at the earliest required
   time, before wire and load

The clear must enter bit 0 of the ``dropped_count`` adder by 599.3 ps, on
the count side of its mask gate, since the write clear on the other input
has only 23.2 ps left. The read clear has 18 literals (first, last, the
four opcode bits and the eight address bits of the head, head valid, the
two parse state bits and the reply register's valid). No net within 40 um
of the command buffer carries more than eight of them, and the one with
eight (the address decode) arrives at 624.8 ps, so the clear has to be
rebuilt from the head multiplexer's outputs, which arrive at 400 to
442 ps.

The tap for bit 0 has to form, in one gate, the OR of the count bit's
inverted output and the clear. No net near the mask carries the count bit
in true polarity, so the tap is an OAI21 behind a spare inverter on the
count bit, which also makes the clear's last AND. Eight of the 16 nets
enter inverted, so the tree alternates NAND2 and NOR2 and needs a few
inverters. At 30 ps a gate it then takes 17 gates and brings the clear to
the tap at 573.6 ps, 25.7 ps inside the limit before any wire. The other
adder bits and the other two counters need taps of their own.

That margin does not survive the wire. The 1.2 layout puts 2.79 fF on the
13.73 um of ``eco2_n2``, about 0.2 fF a micron, so a 25 um net adds 5 fF,
which takes a NAND2x1 (RVT, SS, 40 ps input slew) from 30 ps to 51 to 60 ps
in the kit's Liberty tables. Two spare groups lie within 25 um of the
command buffer (``spare_g36`` at 13.8 um and ``spare_g26`` at 22.0 um), 27
um apart, with nine usable gates each. The tree, its tap and the count
bit's inverter already need 19, so the patch spans at least three groups,
the third 26 um or more away, and its critical path crosses at least one
such net between groups as well as the 14 to 22 um from the multiplexer
to the first group. By this count the clear arrives at or past the limit,
and the routed trial below misses by far more. A decode ahead of the head
multiplexer, from the two entries' registers at 268 to 277 ps, would need
twice the gates in at least five groups, the nearest after those two at
35.6 to 47.2 um. 1.2 therefore stops here, and its slack stands in
``signoff/pending``.

The figures are estimates. They take 30 ps for every two-input gate, the
figure that the patch script uses, where the Liberty tables give 25 to
36 ps at 2 fF and 18 to 25 ps at 1.5 fF with 20 ps of input slew.

A routed trial
--------------

To put a measured figure beside the estimate, ``make eco2-tree-trial``
builds that patch and takes it through the same metal-only stages in
``build/eco2_tree``. ``scripts/eco2_tree.py`` joins the 16 nets of the
fastest cover in the tree above, gives the two most pressed adder bits an
OAI21 tap with an inverter on the count bit, gives the other seven clear
loads the write clear ORed with the read clear by an AO22, and keeps the
ID fix of the default patch. Every gate takes the free spare that can make
its function (a NAND2 also from an AOI21 or OAI21 with one input left on
the tie, a NOR2 also from an AOI21) nearest the centre of the cells that
it joins, the gates with the least estimated slack first. The script's
simulation finds the patched netlist equal to the 1.2 synthesis at every
register, and it failed once when the tap's inputs were swapped by hand in
a copy of the script (seven ``dropped_count`` registers differ). From the
trial::

   eco2_tree: 25 spares in 4 groups (spare_g16 spare_g25 spare_g26 spare_g36), 10 load pins moved
   touched nets: 51, of them new: 25
   highest changed layer: M7 (new wiring up to M4, removed wiring up to M7)
   wire length of the touched nets: 1521.11 um
   worst setup of the design, func slow: -353.8 ps, u_host.command_rd$_DFF_P_/QN
     to u_host.bad_count[7]$_DFFE_PP_/D

That is 142.7 ps worse than the default patch, as routed then with every
touched net rerouted, in the same timing session (-211.1 ps). On the path to ``dropped_count[7]`` the clear crosses between
``spare_g36`` and ``spare_g26`` five times, the last from the tap in
``spare_g36`` to the adder, and each spare on it drives 5 to 14 fF of wire
and pins, which takes it 75 to 135 ps where the estimate allows 30. The
trial also shows a second obstacle. The 16 nets that the tree reads gain a
load, so the stage reroutes them as touched nets, and the wiring that they
lose reaches M7, which the frozen layers of 1.2 keep. An earlier order of
the spare choice, with the gates nearest the loads first, gave -394.2 ps
and 1,287 um. We stopped there. A patch that closes would need the
critical gates of the tree in one group beside the adder, which no group
near the host has room for, and a cut of the existing nets' wiring that
keeps their upper layers. The trial routes every touched net anew, as the
stage did before it kept old wiring above M4; run again after that change
(commit e1447d9), it gave the same -353.8 ps and
1,521.11 um.

A clear taken near the end points
---------------------------------

The plan asks for the new gate to tap the late signal as close to its end
point as the logic allows. In the patches above the clear enters where
1.1's write clear did: at the count inputs of the ``dropped_count`` adder,
so that it crosses the whole carry chain, and at the hold logic of the
other two counters. ``make eco2-select-trial`` builds a patch that takes
the clear, of either kind, near the registers instead
(``scripts/eco2_select.py``):

* ``bad_count`` and ``failed_count``: the inputs of the gate before each
  register that the write clear already forces take the read clear as well
  (the counter's keep term and its hold term, each through a NOR2, or a
  NAND2 and an inverter, and for ``failed_count[0]`` one gate further
  down). There the clear has about 400 ps to spare.
* ``dropped_count``: under a clear the next value is the saturated sum of
  the dropped list and the replace bit, and no net carries it, since the
  adder adds the count in the same carry chain. So the patch selects the
  carry. The count inputs of bits 0 to 3 no longer take any clear (their
  mask gates go to a tie net); a multiplexer on the clear gives bit 4
  either the adder's carry or that of the list and the replace bit alone
  (r & e0 & e1 & e2 & e3, from a chain of spare gates); and the masks of
  bits 4 to 7 take the clear, which they need only by 771 to 921 ps. The
  low sums under a clear (e(j) xor r & e0 .. e(j-1)) come from spare XOR
  gates on a second chain of the same products, and a multiplexer per bit
  puts them on the sum input of the bit's last gate.
* The read clear is made from the four nets of 1.1 that carry all 18
  literals (``eco1_n040132``, the eight address bits, at 624.8 ps;
  ``eco1_n040109``; ``_030858_``; ``_019708_``) and joined with the
  inverted write clear by one OAI21, so that the clear of either kind
  leaves ``spare_g26`` at 716 ps. The multiplexer of bit 4 needs it by
  about 790 ps.

The script's simulation finds the patched netlist equal to the 1.2
synthesis at all 19,882 registers on four sets of states (two biased to the
read clear, one near the comparison's witnesses, one uniform), and the
patch goes through the metal-only stages in ``build/eco2_select``. On paper
the structure has room: the carry into bit 4 is required at 805.5 ps in the
1.1 timing, after the clear. The routed trials, run at commit 824ded8 on
the working build, whose 1.1 layout matches the release digest (the
earlier version in the working tree before it), show what the spares
cost:

.. table:: Carry-select trials (func, SS, our session, every touched net routed anew)

   ============================================ ====== ====== ======= ========== ===========
   trial                                        spares groups touched wire (um)  worst setup
   ============================================ ====== ====== ======= ========== ===========
   select at bit 4 (``make eco2-select-trial``) 34     7      65      2,226.07   -384.5 ps
   select at bit 5 (``ECO2_SELECT_BIT=5``)      39     8      73      2,840.33   -654.7 ps
   select at bit 4, an earlier version of the   31     5      60      2,402.16   -403.9 ps
   script: one product chain, and spares
   chosen by the centres of the cones alone
   ============================================ ====== ====== ======= ========== ===========

From the first row's run::

   eco2_select: 34 spares in 7 groups (spare_g06 spare_g16 spare_g25 spare_g26 spare_g35
     spare_g36 spare_g46), 46 load pins moved
   top routing layer: M4
   highest changed layer: M7 (new wiring up to M4, removed wiring up to M7)
   wire length of the touched nets: 2226.07 um
   worst setup of the design, func slow: -384.5 ps, u_ranking.list_valid$_DFF_P_/QN
     to u_host.dropped_count[7]$_DFF_P_/D
   bad_count -126.3 to -142.9 ps, failed_count -122.4 to -193.6 ps,
   reply_data[0] -52.1 ps, hold unchanged

Every changed end point misses, and by more than with the default patch.
The worst path is no longer the clear's. The list bit ``e2`` is driven by
a NOR2xp33 in 1.1, and its new loads, gates of the product chain and the
low sums in ``spare_g36``, ``spare_g16`` and ``spare_g06``, take its wire
from 6.0 to 96.6 um and its load to 21.3 fF, which takes that gate 463 ps
(``build/eco2_select/pnr/final_wiring.txt`` and a path report of the
trial's layout). The other two
counters miss through the copies of the clear that run to ``spare_g36``:
the inverter in ``spare_g26`` that drives them sees 25.5 fF (94 ps), and a
NAND2 in ``spare_g36`` with 25.7 fF takes 227 ps. The ID bit misses by
52.1 ps because its two spares, which sat in ``spare_g26`` in the default
patch, now lie in ``spare_g36`` and ``spare_g06``. Only ``spare_g26`` lies
beside the adder, and its ten gates take the clear, the multiplexer of bit
4 and part of the chain; the rest go to groups 25 to 60 um away, where a
spare drives 8 to 26 fF of wire, and the nets of 1.1 that the patch reads
carry that wire too. In the earlier version the chain crossed
``spare_g36``, ``spare_g16`` and ``spare_g26``, each of its gates driving
8 to 18 fF at 151 to 220 ps. Like the tree trial, these trials reroute
wiring up to M7. With the old wiring above M4 kept, as in the release flow,
the scratch session found no access point for seven pins: the kept
wiring's second-layer shapes lie over the sum pins of the two full adders
that anchor it and over pins that left it. So the trials route every
touched net anew (``ECO2_SELECT_REUSE_ABOVE``).

A carry select would need its dozen critical gates beside the adder and
its taps on the nets of 1.1 buffered there; 1.1 placed one group of ten.

Sign-off of the 1.2 layout
--------------------------

``make signoff SIGNOFF_ARGS=--record`` from a clean clone of commit e1447d9
(empty build folder, 101.9 min) built 1.0, 1.1 and 1.2 and signed off all
three. 1.0 and 1.1 gave SIGNOFF PASS (27 and 28 passed) with every own
check and the views passing, their final DEF files byte for byte those of
the earlier runs, and the 1.1 layout matched its digest before 1.2 began.
The 1.2 final DEF was byte for byte that of the working build. On the 1.2
configuration every check passed but ``slack`` (excerpt in
``runs/excerpts/signoff_eco2_e1447d9.txt``)::

   PASS  equiv        6 of 6 items passed
   PASS  bench        19 of 19 items passed
   PASS  frozen       18 of 18 items passed
   OPEN  slack        35 of 36 items passed
         fail setup/func/SS: -0.18897 ns (at least 0), u_host.command_rd$_DFF_P_/QN
         to u_host.dropped_count[7]$_DFF_P_/D; 24 of 40610 endpoints miss, by 2.252 ns in all
   PASS  lvs          7 of 7 items passed
   PASS  drc, routing, ir, gatesim, mutants, coverage, crossings, power, rtl

The clean runs at 1e0c158 and 2c65bc0, on the layout with every touched
net rerouted, gave the same verdicts with -187.8 ps, 2.227 ns in all, and
``frozen`` 14 of 14 on the layers from V6 up
(``runs/excerpts/signoff_eco2_2c65bc0.txt``).

With the row in ``signoff/pending`` the verdict is SIGNOFF OPEN. Of the own
checks, the clock, Gray, SLVT, floorplan, scan shift, reset, mask and probe
checks pass on the 1.2 layout; the end-point slack (``make eco2-slack``)
and the comparison of the views with 1.1's (``make eco2-view-compare``,
the minimum period of ``core_clk`` at SS rises from 976.8 to 1,213.0 ps)
fail on the same path and stand in ``signoff/pending`` too.

Before and after
----------------

Sign-off figures of the two configurations, and our own clock and Gray
checks on each final layout:

.. table:: 1.1 and 1.2

   ====================================== ================ ================
   figure                                 1.1              1.2
   ====================================== ================ ================
   setup slack, worst (func, SS)          +33.7 ps         -189.0 ps
   setup slack, ``dropped_count[7]``      +42.1 ps         -189.0 ps
   hold slack, worst (FF)                 +7.5 ps          +7.5 ps
   static IR drop                         2.05%            2.05%
   wire length                            249,995 um       250,043 um
   placed cells, cell area                66,516, 11,398   66,516, 11,398
   power (sign-off workload)              133.92 mW        133.92 mW
   core_clk insertion and skew, SS        196.1, 27.5 ps   196.1, 27.5 ps
   lane clock insertion and skew, SS      61.4, 1.8 ps     61.4, 1.8 ps
   Gray bus delay and skew, SS            169.2, 32.0 ps   169.2, 32.0 ps
   cells added, removed, moved, resized   589, 92, 11, 0   0, 0, 0, 0
   nets rerouted (sign-off)               576              10
   ====================================== ================ ================

The only figure that moves beyond rounding is setup.

Nets rerouted, own count against sign-off's
-------------------------------------------

Sign-off's ``nets_rerouted`` counts signal nets only, and counts a net
that the ECO removed. Our counts left out the removed nets and counted
clock nets. ``make eco-rerouted`` now prints both, and they match:

* 1.1: 485 nets differ or are new (467 touched, 18 neighbours), one of them
  the clock leaf ``clknet_leaf_188_core_clk``, and 92 nets were removed
  with the swept gates. 485 - 1 + 92 = 576, sign-off's figure.
* 1.2: 10 touched nets (4 new, 5 that gained or lost pins, 1 tie net), no
  untouched net changed and none removed, and no clock net among them.
  Sign-off counts 10.

What failed on the way
----------------------

* The spares of 1.1 and their tie nets are under ``dont_touch``, which the
  database's connect call refuses. The stage lifts the flag around each
  connection and sets it again.
* At top layer M3 the scratch route left one violation; M4 routed clean.
* The comparison's witness gives each register's output pin, QN for every
  flop of the kit. Read as the state, no simulated vector showed a
  difference, and the script stopped with the simulation and the comparison
  disagreeing. The witness is now read as the complement.
* A first clean run of ``make signoff`` at commit 5b7e2a2 wrote the nine
  moved load pins of the patch in another order than the working build,
  because the script listed them from a Python set, whose order follows
  the string hashing of the run. The function was the same, but the DEF
  was not. The run was stopped, the loads are now listed in a fixed order
  (two runs with different hash seeds wrote the same patch), and the
  clean run was made again at 1e0c158.
* Two runs of make in parallel raced on the same content stamps and one
  deleted a stamp. The stamps were rewritten with their old content; the
  build was not affected, but make must not run twice at once in a build.
* The carry-select trial first stopped in the scratch routing (``the kept
  wiring of _050292_ has no via on its anchor eco1_100140/B``): the B pin
  of a full adder lies on M2, and the kept wiring reaches it from above
  without a first-layer via, so no via could be left out for the router.
  The kept wiring is now anchored only at a pin that it reaches by a
  first-layer via (the release build's files did not change); with the
  shapes of ``_091871_/Y`` left out of the input, the step stops with ``no
  covered pin is reached by a first-layer via``. The trial then found no
  access point for seven pins under the kept wiring and routes every
  touched net anew.
* The coincidence probes ran in Verilator at first, because the four-state
  simulator failed the ``readback`` run at packet 21. The bench held
  ``core_rst_n`` low from time 0, and the flops with which each lane's
  write side detects the start of its reset have no reset, so they stayed
  X there and no lane word was written (every run of the 1.0, 1.1 and 1.2
  benches failed the same way). Verilator starts flops at 0. The 1.2 bench
  now holds the pin high for its first 4 ns with the reset ending as
  before, all 12 runs pass in both simulators with the same packet counts,
  and ``make eco2-probes`` runs in the four-state simulator. The probes
  also read the bench's cycle count on the edge that advances it, so the
  two simulators printed cycles one apart. They keep their own count now.
* The ``readback`` run met its aims only at seeds 1 and 5, of which sign-off
  runs 1. At seeds 2, 3, 4, 6 and 7 it failed in Verilator (seed 2: packet
  225 read 0 where 1 was expected), because the seed moves the lane
  clocks' phases and the reset's length against the aimed clears. The
  aims now hold one idle count for each of the seeds 1 to 7, taken from
  probe traces by ``tests/take_aims.py`` of the 1.2 copy (three rounds,
  each miss one cycle), and the run fails at any other seed with a message
  that says so. ``make eco2-probes`` runs all seven seeds in the four-state
  simulator and printed the same cycles as Verilator. In that simulator,
  with ``DROPPED_READ_IDLE`` moved from 29 to 30 at seed 4, the probes
  failed at cycle 11478 (last dropped list in 11477), and at seed 8 the
  run failed at the first aim. ``make eco2-aims`` repeats the traces and
  fails when the table differs. All 12 sign-off runs of the 1.2 bench and
  ``readback`` at seeds 2 to 7 pass in Verilator without the probes, and
  the 1.1 host still fails ``readback``, ``resets`` and ``backpressure``.

* Keeping the old wiring above M4 took three tries. Handed to the router as
  the nets' own wiring, it was torn up and drawn anew: of the 52 kept
  elements of ``eco2_n2`` 43 were replaced, and every one of the 22 of
  ``eco1_n052372``, the M6 hops included. Held as special nets, with each
  net's covered pins set aside and one anchor left, the kept via on the
  anchor shut the pin to the router, and where every touched net's wiring
  was kept, one anchor (``eco1_093138/B1``, an OA331 input) had no access
  point left at all and no top layer routed. The stage now leaves the
  anchor's via out of the scratch session and keeps only wiring that
  reaches above M4. The cut first tested the vias against each pin's
  bounding box, which put the tie net's vias on the overlapping inputs of
  the AOI21 spare on the wrong pins, and the step stopped (``no first-layer
  via to cut on spare_g26_aoi/A1 spare_g26_aoi/A2``); it now tests against
  the pin's placed shapes. With one pin's shapes left out of its input, the
  step fails as it should (``no first-layer via to cut on
  eco1_093026/Y``).

What was not run
----------------

* ``signoff run --release`` on 1.2, because the slack fails.
* A patch built from a new decode of the read went only as far as a routed
  trial (-353.8 ps, above). A decode ahead of the head multiplexer was not
  built.
* The carry-select patch went only as far as routed trials (-384.5 ps at
  best, above), with every touched net routed anew; one that keeps the old
  wiring above M4 did not route, and none with buffered taps on the nets of
  1.1 was built, for want of spares beside the adder.
* A patch that keeps the old wiring of every touched net, also where it
  stays at or below M4 (see What failed on the way): those layers are cut
  again for the new wiring in any case.
