Runs
====

One row per run that decided something. Slacks are at the slow corner (SS,
0.63 V, 100 C) with 5% OCV and the specification's uncertainty; before the
clock tree they are by ideal clocks, and the sign-off rows give the worst
over both modes and all corners. Area is the standard-cell area without
macros. The records beside this file give the paths and the reasoning.
The ECO rows are timed in the layout tool on extracted parasitics, except
the sign-off ones and the first row of ECO 2, which was timed on the 1.1
parasitics with the new nets unannotated. A commit of ``none`` marks a trial in the working tree
on the way to the next commit, and ``n/r`` a figure that was not recorded.

.. table:: Runs

   ============ ======= ==================== ========= ========= ========= ======== ===== ============ =====================
   date         commit  stage reached        WNS (ps)  TNS (ps)  hold (ps) overflow DRC   area (um2)   record
   ============ ======= ==================== ========= ========= ========= ======== ===== ============ =====================
   2026-12-24   d802b3c synthesis, W = 10    -75.2     -4,780    not timed n/a      n/a   10,429       ``synthesis.rst``
   2026-12-24   92a0992 synthesis, W = 8     -122.8    -13,166   not timed n/a      n/a   9,512        ``synthesis.rst``
   2026-12-24   92a0992 placement, W = 8     +8.9      0         -9.2      n/a      n/a   11,031       this file
   2026-12-24   92a0992 route (first)        -113.6    -419      +10.0     0        536   n/a          ``layout.rst``
   2026-12-24   92a0992 routed, sign-off     -1,585    -11,930   +6.8      0        0     11,414       ``layout.rst``
   2026-12-24   dc7ab06 routed, sign-off     +35.1     0         +7.8      0        0     11,389       ``layout.rst``
   2026-12-24   dc7ab06 whole sign-off       +35.1     0         +7.8      0        0     11,389       ``signoff.rst``
   2026-12-24   f55c899 whole sign-off       +28.3     0         +7.4      0        0     11,404       ``signoff.rst``
   2026-12-24   c773394 M8 grid, sign-off    +28.3     0         +7.4      0        0     11,404       ``power_grid.rst``
   2026-12-24   c773394 routed, band 5%      +33.7     0         +6.6      0        0     11,357       ``floorplan.rst``
   2026-12-24   0068dbc routed, band 5% + M8 +33.7     0         +6.6      0        0     11,357       ``floorplan.rst``
   2026-12-24   0068dbc clean make signoff   +33.7     0         +6.6      0        0     11,357       ``signoff.rst``
   2026-12-24   none    ECO, mean placement  -504      n/r       n/r       n/r      n/r   n/r          ``eco1.rst``
   2026-12-24   none    ECO, median place    -36       n/r       n/r       n/r      n/r   n/r          ``eco1.rst``
   2026-12-24   dad4255 ECO, 1 repair round  +10.6     0         n/r       n/r      0     n/r          ``eco1.rst``
   2026-12-24   dad4255 ECO, sign-off subset +2.2      0         +7.5      n/r      0     11,398       ``eco1.rst``
   2026-12-24   none    ECO, margin 30       -22       n/r       n/r       n/r      n/r   n/r          ``eco1.rst``
   2026-12-24   fe6e645 ECO, 12_eco stage    -40.9     n/r       +6.5      n/r      0     n/r          ``eco1.rst``
   2026-12-24   fe6e645 ECO, 2 repair rounds +23.3     0         n/r       n/r      0     n/r          ``eco1.rst``
   2026-12-24   fe6e645 ECO, whole sign-off  +33.7     0         +7.5      n/r      0     11,398       ``eco1.rst``
   2026-12-24   none    ECO 2, first cover   -267.5    n/r       n/r       n/r      n/r   11,398       ``eco2.rst``
   2026-12-24   f09b914 ECO 2, routed M2-M4  -211.1    n/r       +7.3      n/r      0     11,398       ``eco2.rst``
   2026-12-24   none    ECO 2, 20 spares     -407.5    n/r       +7.3      n/r      0     11,398       ``eco2.rst``
   2026-12-24   c0883cb ECO 2, sign-off      -187.8    -2,227    +7.5      n/r      0     11,398       ``eco2.rst``
   2026-12-24   1e0c158 clean, 1.0 and 1.1   +33.7     0         +6.6      0        0     11,357       ``signoff.rst``
   2026-12-24   1e0c158 clean, 1.2           -187.8    -2,227    +7.5      n/r      0     11,398       ``eco2.rst``
   2026-12-24   1f5cb2a ECO 2, tree trial    -353.8    n/r       +7.3      n/r      0     11,398       ``eco2.rst``
   2026-12-24   2c65bc0 clean, 1.0 and 1.1   +33.7     0         +6.6      0        0     11,357       ``signoff.rst``
   2026-12-24   2c65bc0 clean, 1.2           -187.8    -2,227    +7.5      n/r      0     11,398       ``eco2.rst``
   2026-12-25   none    ECO 2, all kept      no route  n/r       n/r       n/r      n/r   11,398       ``eco2.rst``
   2026-12-25   e1447d9 ECO 2, kept above M4 -213.0    n/r       +7.3      n/r      0     11,398       ``eco2.rst``
   2026-12-25   e1447d9 ECO 2, sign-off      -189.0    -2,252    +7.5      n/r      0     11,398       ``eco2.rst``
   2026-12-25   e1447d9 clean, 1.0 and 1.1   +33.7     0         +6.6      0        0     11,357       ``signoff.rst``
   2026-12-25   e1447d9 clean, 1.2           -189.0    -2,252    +7.5      n/r      0     11,398       ``eco2.rst``
   2026-12-25   none    ECO 2, select, 1st   -403.9    n/r       +7.3      n/r      0     11,398       ``eco2.rst``
   2026-12-25   824ded8 ECO 2, select bit 4  -384.5    n/r       +7.3      n/r      0     11,398       ``eco2.rst``
   2026-12-25   824ded8 ECO 2, select bit 5  -654.7    n/r       +7.4       n/r      0     11,398       ``eco2.rst``
   2026-12-25   none    ECO 2, release 1st   -286.4    n/r       +7.3      n/r      0     11,398       ``eco2.rst``
   2026-12-25   none    ECO 2, release 2nd   -32.4     n/r       +7.3      n/r      0     11,398       ``eco2.rst``
   2026-12-25   none    ECO 2, release 3rd   -36.5     n/r       +7.3      n/r      0     11,398       ``eco2.rst``
   2026-12-25   none    ECO 2, release 4th   +10.5     0         +7.3      n/r      0     11,398       ``eco2.rst``
   2026-12-25   none    ECO 2, release, kept no route  n/r       n/r       n/r      n/r   11,398       ``eco2.rst``
   2026-12-25   cc7593d ECO 2, sign-off      +32.4     0         +7.5      n/r      0     11,398       ``eco2.rst``
   2026-12-25   cc7593d clean, 1.0 and 1.1   +33.7     0         +6.6      0        0     11,357       ``signoff.rst``
   2026-12-25   cc7593d clean, 1.2           +32.4     0         +7.5      n/r      0     11,398       ``eco2.rst``
   2026-12-25   cc7593d release run, 1.2     +32.4     0         +7.5      n/r      0     11,398       ``signoff.rst``
   2026-12-25   4d4ac42 clean + release, 1.2 +32.4     0         +7.5      n/r      0     11,398       ``signoff.rst``
   2026-12-25   none    1.3, first layout    +26.5     0         +10.0     0        0     n/r          ``power.rst``
   2026-12-25   8ebca92 1.3, sign-off        +41.7     0         +7.9      0        0     11,314       ``power.rst``
   2026-12-25   a746323 1.3, sign-off record +41.7     0         +7.9      0        0     11,314       ``power.rst``
   2026-12-25   ae9d252 clean + release, 1.3 +41.7     0         +7.9      0        0     11,314       ``power.rst``
   2026-12-26   3c81c1b 1.5, sign-off record +47.4     0         +7.8      0        0     12,882       ``golay.rst``
   2026-12-26   b02c9dc clean + release, 1.5 +47.4     0         +7.8      0        0     12,882       ``golay.rst``
   ============ ======= ==================== ========= ========= ========= ======== ===== ============ =====================

Placement at W = 8
------------------

``make place`` at commit 92a0992 (4 threads) built the outline from the
synthesized netlist with scan flops and macros at 53.99%: a core of
212.92 x 133.11 um. After taps, scan swap, stitching and placement repair
the core stands at 54.8%. The timing-driven placer ended at -8 ps of TNS
and placement repair at +8.9 ps of worst setup slack, within the 5% (50 ps)
that the plan asks for before the clock tree. Hold (-9.2 ps by ideal
clocks) is left to repair after the tree. The floorplan check passed 48 of
48 items, 16 scan chains of 69 (lanes) and 1,633 to 1,634 flops (core); the
placed netlist was proved equal to the RTL with ``scan_en`` held at 0, and
the early sign-off of the constraints passed on the placed DEF.

The synthesis slack of -122.8 ps at W = 8 is before any buffering; the
synthesis estimate of the layout met the clock with 2 ps to spare, and
placement confirmed it.
