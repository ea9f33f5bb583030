Foxglove-BRP microarchitecture
==============================

The RTL is one module per file under ``rtl/``. Memories, clock gates and
synchronizers sit behind wrappers, and the macro models that simulation
needs are under ``models/``. All names below are the RTL's.

Module tree
-----------

.. table:: Modules

   ======================== =================================================================
   module                   contents
   ======================== =================================================================
   foxglove_brp             top: reset synchronizers, the units below, scan ports
   brp_sync2                two-flop synchronizer (wrapper)
   brp_reset_sync           reset synchronizer into one domain, with an early output
   brp_clock_gate           ICG cell with scan enable (wrapper)
   brp_ebuf_mem             elastic buffer memory, fakeregfile_32x46 (wrapper)
   brp_window_mem           window memory, fakeregfile_128x64 (wrapper)
   brp_bank_mem             channel bank, fakeram_256x64 (wrapper)
   brp_lane_ingress         one lane: write side, Gray pointers, read side and head register
   brp_deskew               marker search, alignment, lockstep pops, sequence control
   brp_correlator           one chain's efficient Golay correlator
   brp_corr_stage           one correlator stage with its gated delay line
   brp_window_ctrl          shared window write, rotation, despread schedule, descriptors
   brp_chain_datapath       one chain: correlator, window memory, despread, peak search
   brp_bank_ctrl            the four banks: pipeline writes, ranking reads, readback
   brp_ranking              pair powers, score, sorted list of eight, list output
   brp_host                 command parser, registers, list registers, result packets
   ======================== =================================================================

Reset signals
-------------

``brp_reset_sync`` gives two outputs in its domain, both active high:
``reset_early`` from the second synchronizer flop and ``reset`` one flop
later. Logic resets on ``reset``. The port flops ``cmd_ready`` and
``res_valid`` clear on ``reset_early``, so they are already low in the first
cycle in which the logic is in reset, and the transfer at the edge where
``reset`` rises is still taken by logic that is running.

.. table:: Reset nets

   ===================== ============ ==============================================================================
   net                   domain       source
   ===================== ============ ==============================================================================
   core_reset            core_clk     core_rst_n
   lane_wr_reset[N]      lane_clkN    lane_rst_nN synchronized, or the core synchronizer's flop resynchronized
   lane_rd_reset[N]      core_clk     core_reset, or the lane N synchronizer's flop resynchronized
   ===================== ============ ==============================================================================

Lane ingress to deskew (per lane, core_clk)
-------------------------------------------

.. table:: brp_lane_ingress read side

   ============== ===== ==== ======================================================
   signal         dir   bits meaning
   ============== ===== ==== ======================================================
   head_valid     out   1    a word is in the head register
   head_word      out   26   {lost, marker, data[23:0]}
   pop            in    1    take the head word (only with head_valid)
   rd_up          out   1    read side out of reset and the write pointer seen zero
   rd_reset       in    1    lane_rd_reset of this lane
   ============== ===== ==== ======================================================

Deskew to the chains (core_clk)
-------------------------------

Every popped word goes to its chain's correlator: ``corr_valid[N]`` and
``corr_word[N][23:0]``. In the same cycle the deskew drives the control
stream, which follows the correlator's fixed latency through
``brp_window_ctrl``.

.. table:: Control stream

   ============ ==== ==================================================================
   signal       bits meaning
   ============ ==== ==================================================================
   ctl_fail     1    the open sequence fails in this cycle
   ctl_cause    5    with ctl_fail: {new sequence, lane reset, lost, mismatch, timeout}
   ctl_open     1    a sequence opens in this cycle (after a ctl_fail of the same cycle)
   ctl_cfg      44   with ctl_open: {thresh[11:0], noise[23:0], cand_m1[5:0], tx_m1[1:0]}
   ctl_pop      1    lockstep pop of a sequence word on all four lanes
   ctl_word     14   with ctl_pop: word index in the sequence, 0 to 256 N - 1
   ctl_last     1    with ctl_pop: the sequence's last word
   ============ ==== ==================================================================

In a cycle with all three, the order is: the old sequence fails, the new one
opens, and its word 0 is popped. Sequence numbers are not carried: every
unit counts ``ctl_open`` from reset, so the n-th opening is sequence n.

Chains to the banks and ranking (core_clk)
------------------------------------------

.. table:: Peak stream

   ============ ======== ==============================================================
   signal       bits     meaning
   ============ ======== ==============================================================
   pk_valid     1        one cycle for each transmit chain t, t = 0 to 3 in order
   pk_t         2        transmit chain
   pk_word      4 x 64   bank word of receive chains 0 to 3 for (candidate, t)
   pk_cand      6        candidate index
   pk_last      1        the candidate is the sequence's last
   pk_fail      1        one cycle: the sequence pk_seq failed (no pk_valid in that cycle)
   pk_cause     5        with pk_fail
   pk_drops     8        with pk_fail: failed sequences merged into this one, see below
   pk_seq       16       sequence number, with pk_valid and pk_fail
   pk_cfg       44       the sequence's captured configuration, with pk_valid and pk_fail
   ============ ======== ==============================================================

Events leave in the order of their sequences. A failure that finds an
earlier failure still queued in ``brp_window_ctrl`` replaces it and adds one
to ``pk_drops``, so the ranking counts it as a dropped list.

Ranking to host
---------------

``list_valid`` is a one-cycle pulse with the whole list: ``list_seq[15:0]``,
``list_status[5:0]`` (bit 0 failed, bits 5:1 the causes as in the control
stream), ``list_ranked[6:0]``, ``list_count[3:0]``, ``list_tx_m1[1:0]``,
``list_drops[7:0]`` and ``list_entry[8][20:0]``, each entry
``{valid, cand[5:0], score[11:0], stream[1:0]}``. The host keeps the waiting
and sending list registers.

Bank readback
-------------

The host holds ``bank_rd_req`` with ``bank_rd_chain[1:0]`` and
``bank_rd_addr[7:0]`` until ``brp_bank_ctrl`` answers with a one-cycle
``bank_rd_ack`` and ``bank_rd_data[63:0]``.

Host to deskew
--------------

The register values ``cfg_tx_m1``, ``cfg_cand_m1``, ``cfg_noise`` and
``cfg_thresh`` go to the deskew, which captures them when a sequence opens.
The deskew reports ``lane_up[3:0]``, ``seq_open``, ``seq_started[15:0]`` and
a ``seq_failed`` pulse for the STATUS and ERRORS registers.
