Power grid on M8 and M9
=======================

The hand-off sheet puts power on M8 and M9, and the grid of commit f55c899
had M9 straps only. An earlier try with M8 straps across several rows had
stopped in the grid generator, because a horizontal M8 strap lies over the
horizontal rails for their whole length and the rails of the other net
under it lost every via stack to M9. These runs added M8 in two ways on
commit c773394. The second one is the grid that the flow now builds.

Each layout was built with ``make final gds LAYOUT_THREADS=4``. The first
attempt stopped in the grid stage, which was then run alone on the database of
``4_scan`` to read the grid generator's messages and its list of vias that
it could not place (``pdngen -failed_via_report``). The second was checked
with::

   signoff run signoff/foxglove_brp.toml --only grid,power,ir,routing,drc,lvs,macros,placement --out build/signoff_pdn -j 4
   signoff run signoff/foxglove_brp.toml --only slack --out build/signoff_slack -j 4

Attempt 1: M8 straps on rails of their own net
----------------------------------------------

Each M8 strap was 0.36 um wide and centred on a rail of its own net, one
strap of each net every 10 um. A strap of that width stays 0.05 um clear of
the via stacks on the neighbouring rails, which are of the other net, so
those rails should keep their stacks. The grid stage stopped::

   [WARNING PDN-0178] Remaining channel (1.0800, 3.2310) - (121.1760, 4.3290) on M2 for nets: VSS
   [WARNING PDN-0178] Remaining channel (1.0800, 7.8210) - (121.1760, 8.9190) on M2 for nets: VDD
   ...
   [ERROR PDN-0179] Unable to repair all channels.

All 84 channels lay on the rails under the straps, not beside them. The
grid generator does not build an M2 to M9 stack through an M8 shape even
when the shape is of the same net. With a connection from M2 to M8 added,
the stage passed, but the failed-via report listed 607 stacks from M2 to M9
as obstructed (300 on VDD, 307 on VSS), all on the rails under the straps.
These rails were now joined to M8 by vias along their whole length
(``VIA23_1_1071_114_114`` and up, 122 um long, with metal on M3 to M7 over
the whole row), since M2 and M8 run the same way. Such a via would wall
off the vertical routing tracks on M3, M5 and M7 along every strap, so this
layout was not routed.

Diagnosis: any M8 strap over a rail takes away that rail's stacks,
whatever its net. An M8 strap must cover no rail at all.

Attempt 2: narrow M8 straps in the middle of a row
--------------------------------------------------

Each M8 strap now runs along the middle of a row. The rails are 0.27 um
apart, and each via stack puts a 0.04 um high landing pad on M8 over its
rail, which leaves 0.23 um between the pads of the two rails of a row. Less
the 0.04 um spacing on each side, a strap can be at most 0.15 um wide. The
grid uses 0.128 um (``PDN_M8_WIDTH``), which keeps 0.051 um to the pads. The
strap ends (128 nm edges) then fall under the deck's spacing rule for edges
of 120 to 500 nm, which stock blocks break too, and not under the 80 nm rule
for edges of 80 to 120 nm, which sign-off judges. One strap of each net
runs every 10 um (``PDN_M8_PITCH``), VSS and VDD 5 um apart, and joins M9 at
every crossing of its own net through a row of three V8 cuts at the
0.114 um cut pitch.

The grid generator placed every via and left no channel::

   pdn: 27 M8 straps at 3.645S 8.505D 13.635S 18.495D ...
   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.

It cut each strap where it would pass over a macro's stacks and ended each
piece at its last via, so the macros keep all their stacks from M4 to M9.
The final layout holds 71 pieces of M8 strap, 4,193 um in all, with 621 V8
arrays. The router ended with no violation. The sign-off checks all
passed::

   PASS  placement    4 of 4 items passed, 57 s
   PASS  grid         7 of 7 items passed, 103 s
   PASS  lvs          7 of 7 items passed, 216 s
   PASS  routing      6 of 6 items passed, 524 s
   PASS  power        7 of 7 items passed, 558 s
   PASS  macros       15 of 15 items passed, 568 s
   PASS  ir           2 of 2 items passed, 702 s
           pass drop/VDD: 2.0011 % (at most 3), 14 mV at u_lane0.u_mem.u_mem (4.12, 125.76)
           pass drop/VSS: 2.0529 % (at most 3), 14.4 mV at u_lane0.u_mem.u_mem (4.12, 124.992)
   PASS  drc          3 of 3 items passed, 1032 s
   PASS  slack        36 of 36 items passed, 416 s

The drop did not move. The worst point of each net lies at the lane 0
elastic buffer, which the M8 straps do not cross, and elsewhere the drop is
in the M1 and M2 rails between stacks. The M8 straps only add paths between
M9 straps.

Sign-off's drc ran on 62 of the die's 308 windows. The deck's
rules for M7, V7, M8, V8 and M9 were also run alone on the whole GDS with KLayout. They
gave markers only in rules that stock blocks break too: M8.W.2 (28,248),
M8.S.8 (2,217), M8.S.6 (1,091) and V7.M8.AUX.2 (6). M8.S.8 asks for 1 um
between M8 shapes beside an edge of 1 um or more. Every long strap breaks
it against the stack pads 0.05 um away, and no M8 strap over rows 0.27 um
apart can meet it.

.. table:: Before and after (drop, routing and sign-off checks on the layout of each commit)

   ========================= ======================= =========================
   figure                    f55c899, M9 only        c773394 and this change
   ========================= ======================= =========================
   M8 straps                 none                    71 pieces, 4,193 um
   drop VDD                  2.00%                   2.00%
   drop VSS                  2.05%                   2.05%
   router violations         0                       0
   grid, drc, lvs            pass                    pass
   setup slack               +28.3 ps                +28.3 ps
   hold slack                +7.4 ps                 +7.4 ps
   ========================= ======================= =========================

The figures before come from the whole sign-off run on f55c899 (Whole
sign-off runs). The figures after come from the two runs above, on the
layout that ``make final gds LAYOUT_THREADS=4`` built from c773394 with the
change to ``flow/pdn.tcl`` and ``flow/config.mk``.

Stop on left-out vias
---------------------

The grid stage now stops when the grid generator leaves out any via, and
names its report (``build/pnr/5_pdn_failed_vias.txt``). Rails whose stacks
are blocked are reported as channels, but a via left out elsewhere, for
example over a macro, leaves no other trace. The stop was seen to fire once with
``PDN_MACRO_M9_PITCH=0.9`` given on the command line, where 110 stacks from
M4 to M9 on two bank memories could not be built::

   Error: pdn.tcl, 168 pdngen left vias out, listed in /tmp/pdnw/res/5_pdn_failed_vias.txt

Not checked
-----------

These runs did not run the whole sign-off, nor the groups other than those
named above. Attempt 1 was not routed. The count of markers in stock rules
before the change was not recorded, so the number that the M8
straps added in sign-off's windows is not known (43,861 in 16 stock rules after).
