Whole sign-off runs
===================

Two whole runs of ``signoff run signoff/foxglove_brp.toml -j 8`` were made
on the routed layout, each taking about 17 minutes. The short report of
each is under ``excerpts/``.

First run, layout of commit dc7ab06
-----------------------------------

All checks passed but two. ``record`` failed because ``runs/signoff.csv``
did not exist yet. ``ir`` failed on both rails::

   FAIL  ir           0 of 2 items passed, 863 s
           fail drop/VDD: 3.4 % (at most 3), 23.8 mV at clkbuf_macro_6_core_clk (92.07, 66.15)
           fail drop/VSS: 3.7039 % (at most 3), 25.9 mV at u_window_ctrl.data_pipe[2][46]$_DFF_P_ (188.649, 110.7)

The grid fed the rails only from M9 straps of each net every 20 um, so a
cell could sit 10 um of thin M1 and M2 rail away from the nearest via
stack, and the workload draws 134 mW over 0.029 mm2. The worst points lay
in the middle of logic, between straps, not near the pins, which put the
drop in the rails rather than in M9.

Fix: straps of each net every 10 um (``PDN_M9_PITCH``), which halves the
rail run. Routing stayed clean (0 violations) and setup moved from +35.1
to +28.3 ps.

Second run, layout of commit f55c899
------------------------------------

With ``--record``, which wrote ``runs/signoff.csv``::

   PASS  ir           2 of 2 items passed, 781 s
   ...
   SIGNOFF PASS foxglove_brp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. table:: Before and after

   ================= ============ ============
   figure            dc7ab06      f55c899
   ================= ============ ============
   drop VDD          3.40%        2.00%
   drop VSS          3.70%        2.05%
   setup slack       +35.1 ps     +28.3 ps
   hold slack        +7.8 ps      +7.4 ps
   cell area         11,389 um2   11,404 um2
   power             134.05 mW    134.11 mW
   ================= ============ ============

Not judged by the command and covered by the project's own scripts on the
same layout (``make own-checks``, all pass): clock insertion and skew per
clock and mode, Gray bus delay and skew, SLVT share, the floorplan and scan
targets, a scan shift through all 16 chains and the four-state reset check.
Macro timing, power and drop rest on typical-only SRAM models and are
estimates. The kit has no antenna rules, so ``antenna`` is not applicable.
