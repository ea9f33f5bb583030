Design review
=============

The plan was reviewed before design work against the hand-off sheet only,
by working concrete cases through it. Rows R1 to R10 come from that review,
R11, R17 and R18 from working out the correlator and window at the start of
the RTL, R12 to R16 from a second review of the plan, and R19 from the
routed layout. Rows E1 to E5 come from a review of the plan for release
1.1, the ECO on the routed 1.0 database, and rows M1 to M5 from a review
of the plan for release 1.2, the metal-only ECO on the routed 1.1
database, and rows S1 to S5 from a review of the plan for release 1.4, the
1.25 GHz grade, each held in the same way before its work began. Each row names the test or run that covers it;
``tests/README.rst`` maps the bench runs to these rows.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - row
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - A path at tap ``k`` starts unit 0 up to ``63 - k`` samples before the
       marker. Words popped ahead of the marker did not enter the delay
       lines, so candidate 0 correlated over stale samples (a path at tap 0
       saw 65 of 128 good chips).
     - high
     - Every popped word enters its chain's correlator, also while the
       deskew waits for the marker. A marker is accepted only after 32 words
       of history since reset or a lost word. Marker convention and latency
       reference written in the interface specification.
     - Bench run ``history``: candidates 0 and 1 with the same channel
       (taps 0 and 20) after unrelated traffic, against the model.
   * - R2
     - One clock gate per delay stage put up to 1,280 flops behind one ICG,
       adding a gate and one or two buffer levels (375 to 420 ps at SS
       against the 350 ps insertion limit), or skew over 80 ps if balanced.
     - high
     - Gates cloned to clusters of at most 32 flops, each enabled by its
       stage's valid, so gated and ungated sinks see the same depth.
     - ``make clock-latency`` on the routed layout with its SPEF (make
       signoff from a clean checkout of 0068dbc). At SS the ungated flops
       sit at 173.8 to 196.1 ps (skew 22.3 ps) and the gated ones at 168.6
       to 193.5 ps (24.9 ps). At FF the ungated flops sit at 108.9 to
       127.8 ps (18.9 ps) and the gated ones at 106.5 to 123.5 ps
       (17.0 ps). The first measurement, on the layout of c773394, is in
       ``runs/own_timing.rst``.
   * - R3
     - A missing, late or misaligned marker, or a lane reset, stopped
       lockstep reads while the other lanes kept filling, then resumed out
       of line with no error.
     - high
     - The other lanes must stop within 20 core cycles of the first. A
       timeout, differing markers, lost words or a lane reset fail the
       sequence with a status cause; every lane is discarded to its next
       marker and the deskew realigns.
     - Bench run ``deskew``: missing marker, markers 13 and 20 words late,
       a slip of one word, lane resets of minimum length and of 40 cycles at
       12 words of skew, each followed by a clean sequence.
   * - R4
     - No orientation of the 2x2 bank block met the plan: the fakeram
       pins lie on one 42 um side, so upright banks face east or west, and
       turned banks need 84 um of a 57 um column.
     - high
     - Banks upright in two columns (MY, R0, R180, MX), pin edges facing a
       vertical channel of about 20 um, read data next to the horizontal
       gap, ranking in the cross.
     - ``make check-targets`` in CI checks each bank's orientation, the
       edge it is flush with, the 20 um channel between the columns and
       the gap between the pairs (all pass on the placed layout of commit
       c773394). The bank read paths are timed by the whole sign-off of the
       routed layout (setup +33.7 ps, make signoff at commit 0068dbc).
   * - R5
     - With the delay lines gated by the core valid and the stage registers
       always advancing, every stage after a bubble held words shifted by
       one, so every tap was wrong at the natural 880/1000 bubble pattern.
     - medium
     - Each stage's delay line shifts on the valid that travels with its own
       input.
     - Chain unit bench with random bubbles, including one inside a unit;
       bench runs ``bubbles`` and ``workload``, tap by tap against the model.
   * - R6
     - With fewer than four transmit chains, the interference sum took in
       unused covers (noise peaks of about 8.5 noise powers each), so scores
       read about 11 dB low at one chain.
     - medium
     - The sum runs over ``t`` below the transmit count captured at the
       sequence start.
     - Bench run ``txcount``: 1, 2 and 3 chains at known SNR, and a
       4-chain sequence followed by a 1-chain one.
   * - R7
     - At ``W = 12`` a full-scale despread sum (4 x 2047) does not fit the
       13-bit bank field and wrapped, dropping the strongest tap.
     - medium
     - The despread sum is saturated to 13 bits for every ``W``.
     - Chain unit bench at ``W`` = 8, 10 and 12 with a full-scale path on all
       four units. The top-level bench runs at the design's ``W`` only,
       because it may not override parameters.
   * - R8
     - One sorted list fed the result packet, so a MAC that held
       ``res_ready`` low past the next sequence received a packet mixing two
       sequences.
     - medium
     - Completed lists go to output registers, a packet never mixes
       sequences, a newer list replaces a waiting one and counts a drop, and
       the header carries the sequence number.
     - Bench run ``backpressure``: ``res_ready`` low from beat 5 until after
       the next sequence.
   * - R9
     - Resets asserted asynchronously into synchronous-reset flops, so
       ``cmd_ready`` stayed high one edge into reset and a word was taken by
       logic in reset; after release the parser read payload as a header.
     - medium
     - Resets pass a synchronizer in every domain. Port flops clear one
       cycle ahead of the logic. Packets are framed (R15), and a packet cut
       by a reset is lost. Each buffer side waits for the other's pointer to
       read zero.
     - Bench run ``resets``: core reset at every beat of a command packet
       and of a list, an access in the first cycle after reset, and an
       assertion that no handshake completes during reset.
   * - R10
     - The outline was sized from the area after clock tree and repair, so
       the core would have started at 47 to 51% and been frozen too large.
     - medium
     - Outline from the synthesized netlist with scan flops and macros at
       54%.
     - ``make check-targets`` in CI: 53.99% at the floorplan, within one
       point of 54% (commit c773394). The outline is frozen at 212.922 x
       133.11 um and the die area is a sign-off goal (at most 29,095 um2).
   * - R11
     - The plan ran the delay stages from 64 samples at input width down to
       1 at full width. No delay order with the 64-sample stage first
       correlates with the Ga128 and Gb128 of the 802.11ad generator: a
       search of all 5,040 orders and 128 weight sets matched only the
       generator's own order 1, 8, 2, 4, 16, 32, 64, which puts the longest
       stage at full width. The search took the generator's sequences in
       index order and was not checked against the standard's printed
       tables. With the delay lines on the ``a`` inputs, the correlator it
       chose matches Ga128 and Gb128 sent backwards, and a standard TRN
       unit on tap 63 peaks at tap 27 (I = 57 at ``W = 8``, 320 expected).
     - high
     - The correlator uses the standard order and the standard's generator
       as a filter, with each stage's delay line on its ``b`` input, so that
       it matches the pair sent chip 0 first (release 1.5; releases 1.0 to
       1.4 carry the backwards match). Delay-line flops rise from 1,756 to
       2,484 per chain at ``W = 10``, which moves the cell estimate, the
       outline and the core clock tree load. ``W`` is chosen from the first
       synthesis: 8, with 2,028 per chain.
     - Model self-test: the pair against the first 16 chips of each printed
       table and against the generator, the correlator's impulse response,
       and the standard TRN case at ``W = 8`` and 12. Chain unit bench at
       ``W = 8``, 10 and 12 against a sample-by-sample reference, with the
       standard's chips and a check that each sent path peaks at its tap
       (``make golay-unit``). All of these fail on the 1.4 model and RTL
       (``make golay-unit-fault``).
   * - R12
     - With a marker on every subfield, a recovery in mid-sequence numbered
       later subfields from the wrong start, and the next frame's subfields
       completed the count with a clean status.
     - high
     - The marker is set only on a sequence's first subfield. A marker on
       all four lanes before the count completes fails the open sequence
       and opens a new one. Latency counts from sample ``512 N - 1``.
     - Bench run ``deskew``: new-sequence marker before the count
       completes, then a clean sequence.
   * - R13
     - A sequence that failed before its last candidate never sent a list,
       so the failure bit was never reported and the MAC waited.
     - high
     - A failure ends the sequence at once and sends its list with the
       failed bit, the cause and no valid entries, in sequence order.
     - Bench runs ``single`` (failed one-candidate sequence) and
       ``deskew``.
   * - R14
     - A buffer overflow was seen only in the lane domain. The core saw a
       pointer two cycles old and could not infer the lost word, so a lane
       ran one word out of step with a clean status.
     - medium
     - Buffer bit 25 marks the first word written after a drop, and the
       deskew fails the sequence when it pops it.
     - Ingress unit bench (overflow); bench run ``recovery``: each lane
       overflows on its own, then markers 31 and 32 words after the flagged
       word.
   * - R15
     - After a core reset, ``cmd_last`` cannot tell a header from payload:
       a cut packet and a fresh one look the same at the port, and a cut
       result packet joined the next list.
     - medium
     - ``cmd_first`` and ``res_first`` mark each header. After reset the
       block discards words until ``cmd_first``, and the MAC drops a partial
       result when ``res_first`` arrives.
     - Bench run ``resets``.
   * - R16
     - A list completing while the only output register was half sent had
       nowhere to go.
     - medium
     - Two list registers, one being sent and one waiting. A newer list
       replaces only the waiting one and counts the drop.
     - Bench run ``backpressure``; host unit bench.
   * - R17
     - Counting the rotation of a partial subfield that a failure discards
       let a subfield starting within about 30 words overwrite window words
       that the previous despread had not read yet.
     - medium
     - A discarded partial subfield gives its rotation to the next one.
     - Chain unit bench (failure in unit 3 with the despread running);
       bench run ``recovery`` (stray marker while the despread waits).
   * - R18
     - Stage 1's ``b`` output, ``-x(n - 1) - x(n)``, reaches +64 for two
       samples of -32 and wrapped in 7 bits.
     - low
     - That output is carried at 8 bits; the delay lines are unchanged.
     - Chain unit bench with full-scale negative samples.
   * - R19
     - The plan gave the lane band 12% of the core width. On the routed
       layout the four lane regions were 10.6 to 10.8% used against the
       core's 51.6%, while the correlator stripes beside them were 58% used.
     - low
     - The band is sized from its cells, its elastic buffer and its pins:
       5% of the core width. The freed width goes to the correlator
       stripes, now 49 to 53% used, with the lane regions at 36 to 40%.
     - ``scripts/region_utilization.py`` on the routed layout, and the
       sign-off subset and own checks of commit 0068dbc (setup +33.7 ps,
       hold +6.6 ps, Gray delay 169 ps); run record Lane band.
   * - E1
     - Built in place, the ECO would overwrite the 1.0 RTL, scripts and
       sign-off configuration. Make could then no longer rebuild the layout
       that was shipped, and CI and the own checks would test only the
       patched design.
     - high
     - The 1.0 sources, flow and ``signoff/foxglove_brp.toml`` stay as they
       are. The RTL, model and bench change is ``eco/eco1.patch``, which
       make applies to a copy under ``build/eco1/src``. The ECO has its own
       configuration, ``signoff/foxglove_brp-eco1.toml``, with the same
       locked limits, its own files and targets, and a ``[frozen]`` table.
       The own checks of the ECO read its files (``make eco-own-checks``).
     - ``make ci`` runs ``lock``, ``design`` and ``bench`` on both
       configurations. ``make signoff`` builds and signs off 1.0 from its
       own sources and then the ECO (``base-signoff``, ``eco-signoff``).
       The ECO's configuration passes ``lock`` in the recording run of the
       ECO at commit fe6e645.
   * - E2
     - The router may move wires of nets that the ECO does not touch, and
       1.0 met hold with only +6.6 ps at FF, so a rerouted neighbour could
       fail hold unseen if the ECO were timed on estimated wires.
     - high
     - The ECO is timed on extracted parasitics at SS and FF, and repaired
       in rounds wherever a miss shows, each round on the parasitics
       extracted after the one before. The nets whose wiring differs from
       the 1.0 database are counted and listed, touched ones and
       neighbours apart.
     - Run record ECO 1: repair stages ``13_eco`` and ``14_eco``, and
       ``make eco-rerouted`` (485 nets differ, 18 of them neighbours). The
       whole sign-off of the recording run of the ECO at commit fe6e645
       times every net, with hold at +7.5 ps at FF.
   * - E3
     - A spare flop on a tied clock cannot be used, and one on a clock
       leaf adds a sink to the tree that the ``[frozen]`` table keeps.
     - medium
     - No spare flop was added. The spare groups hold gates only (inverters,
       NAND2, NOR2, AOI21, OAI21, AO22, a buffer), with their inputs tied,
       outputs open and ``dont_touch`` set. Nothing stands under ``except``
       for them, and the clock tree is kept whole.
     - ``frozen`` in the recording run of the ECO at commit fe6e645
       (``clock_tree`` among the keeps, ``except`` holding only the 92
       swept gates and the 11 lane tie cells); ``build/eco1/pnr/spares.txt``.
   * - E4
     - The 1.0 final database is filled, so new cells have no free sites,
       and a ``[frozen]`` start of that database would count the fill as
       1.0 cells.
     - medium
     - The ECO stage removes the fill first (382,954 cells) and the last
       stage fills again with plain fill. The ``[frozen]`` start is the
       unfilled routed 1.0 database, ``build/pnr/10_route.def``.
     - ``frozen`` in the recording run of the ECO at commit fe6e645; run
       record ECO 1.
   * - E5
     - The plan asked for the outcome, and a bench run, of a bad packet
       ending in the cycle in which a write to ERRORS completes. No input
       can make that happen, because the parser takes one command word a
       cycle and in that cycle the word is the write's last.
     - low
     - The interface specification (Meeting on one resource, Clear against
       counting) says so, gives the nearest cycles in which a bad packet can
       end (two before the write's last word and one after), and says that
       the bad packet counter is simply cleared.
     - Bench run ``readback`` of the ECO: bad packets in the nearest
       cycles before and after a clearing write, and a failed sequence and
       a dropped list each in the cycle of a clearing write.
   * - M1
     - With 1.1 the MAC reads ERRORS and then writes it to clear. Every
       failure, drop or bad packet between the read and the write, tens of
       cycles across the die, is lost, and a clear by write of one counter
       at a time would lose them too.
     - high
     - ERRORS is cleared by the read that takes its value into the reply
       register, and an event in that cycle counts after the clear, so one
       read and the next account for every event. A read that waits for the
       reply register clears nothing until it is taken. The write clear of
       1.1 stays.
     - Bench run ``readback`` of release 1.2 (every counter at 255 read
       and read again, each counter counted and read twice, events in the
       cycle of a clearing read, a read waiting behind a full reply
       register, bank and other reads that clear nothing); host unit bench.
   * - M2
     - The layout netlist has stitched scan chains and live ``scan_out``
       ports that the synthesized netlists lack, so a register comparison
       of the 1.1 layout with the 1.2 synthesis stops on them or copies
       thousands of cones.
     - medium
     - The changed end points come from comparing the 1.1 and 1.2
       syntheses register by register. The patch is then made on the 1.1
       layout netlist, and sign-off's equivalence check compares the
       result with the 1.2 synthesis in functional mode.
     - Run record ECO 2 (25 end points in three comparisons); ``equiv`` in
       the sign-off run of the 1.2 layout.
   * - M3
     - The router moves neighbouring nets and clock trunks and ignores
       FIXED wiring, and lowering the top layer on a routed database stops
       at the old guides, so the masks that a metal-only change leaves
       uncut cannot be chosen by a router setting.
     - high
     - Every untouched net is held as special wiring in a scratch session
       read from the DEF, only the touched nets are routed, on the lowest
       top layer that routes clean, and their wiring is spliced into the
       patched DEF. Old wiring of a touched net above a chosen layer can be
       kept, cut at its first-layer vias only, so that its upper layers
       keep their masks (the first 1.2 patch kept it above M4; the release
       patch did not route around kept wiring and keeps none). Every
       untouched net is compared with 1.1, the ``[frozen]`` table compares
       every layer above the highest one that changed (V7 up for the
       release), and the GDS is compared with 1.1 layer by layer.
     - Run record ECO 2 (0 untouched nets changed, new wiring up to M4,
       removed wiring up to M7, masks M2 to M7 and V1 to V6; the first
       patch: two kept wirings, masks M1 to M4 and V1 to V3); ``make
       eco2-masks``; ``frozen`` in the sign-off run of the 1.2 layout.
   * - M4
     - 1.1 was signed off on a working build, and its ECO stage depends on
       its thread count, so the 1.1 that 1.2 starts from may differ from
       the one signed off without any check noticing.
     - medium
     - A digest of the 1.1 release layout (every cell with master and
       place, fill included, and a hash of each GDS layer) is kept in
       ``runs/``, and the 1.2 stage runs only after its start matches it.
     - Run record Release 1.1 digest, masks and spare cells (a clean
       rebuild matches; the 1.0 layout fails against it); the start check
       of the 1.2 stage.
   * - M5
     - A same-cycle guard that leans on a second clear, or on idle counts
       measured once from a trace, stops guarding when the clear or the
       latency changes, and a read clear cannot be followed by a second
       clear for three cycles.
     - medium
     - Every run that aims an event at the cycle of a clear checks that the
       two met, on the host's own signals in RTL runs, and the netlist runs
       replay the same stimulus cycle for cycle. The idle counts were taken
       again from a trace of 1.2, and each aimed run was seen to fail with
       its count moved by one cycle.
     - ``make eco2-probes`` (seven aims met at each of the seeds 1 to 7);
       ``make eco2-aims``; ``tests/README.rst``, Idle counts moved by one
       cycle.

   * - S1
     - The ``readback`` run's aimed clears sit at idle counts taken at
       1.0 GHz. At 800 ps the lane-paced part of each event's path spans
       more core cycles, so an event lands off its clear and the run fails
       on values (0x103 read where 0x003 was expected).
     - high
     - The aims are taken again at 800 ps after the last RTL change, with
       the method of ``tests/take_aims.py``, into the grade's copy of the
       case generator, which may differ from 1.3's copy in the aim table
       alone. The locked generator and cases stay as they are.
     - ``make hs-aims`` (the table against fresh traces at 800 ps);
       ``make hs-aims-table-check`` (the copy differs in the aim table
       alone); ``make hs-probes`` (every aim met at seeds 1 to 7).
   * - S2
     - The deskew's alignment window of 20 core cycles is 16 ns at 800 ps,
       14.1 lane words, below the specification's 16, and the locked
       ``deskew`` case (lane 1's marker 13 words late) could time out.
     - high
     - Every count of core cycles that stands for a time at the lanes or
       ports keeps its time at 800 ps. The window becomes 25 cycles (20 ns,
       17.6 lane words), and the specification gives each new count.
     - The ``deskew`` bench run at 800 ps; the constants' list in the run
       record Speed grade; the reference of ``make hs-compare`` carries the
       same counts.
   * - S3
     - The ``period_ns`` figure is the constrained period, so a goal on it
       shows nothing about closure, and a missed grade would leave slack
       failures that no pending row names.
     - medium
     - The goal only guards that the grade's constraints say 800 ps.
       Closure is sign-off's slack items at that period. A miss would list
       the failing slack items as pending with their figures, and the best
       closing period would come from a separate timing run.
     - The sign-off runs of ``signoff/foxglove_brp-hs.toml`` (slack items
       at 800 ps, goal on ``period_ns``).
   * - S4
     - The plan let the outline and pin map move on a run's cause, against
       the frozen outline and the chip's pin map.
     - high
     - Outline, die area and pin map are 1.3's. Only macro places may move,
       with the cause in the run record.
     - ``make hs-check-targets`` (frozen outline); ``make hs-view-compare``
       (abstract pins, header and model pins against 1.3's).
   * - S5
     - A new configuration with no rows in ``runs/signoff.csv`` fails
       ``record``, so a clean run before recording cannot pass.
     - medium
     - The grade's first whole sign-off on the working build runs with
       ``--record``, then the clean ``make signoff``, then ``--release``.
     - Run record Speed grade, sign-off runs; ``runs/signoff.csv``.

Checked and found to hold in the first review: the window memory rotation
(each write of subfield ``k + 1`` lands on an address read by subfield ``k``
at least 72 cycles earlier), the latency of about 152 cycles, the macro area
of 4,341 um2, elastic buffer occupancy of about 21 of 32 words at 12 words
of skew, the east port and macro path budgets, pin counts per edge, and the
IR drop with M9 straps at most about 40 um apart. The delay-line count of
that review (1,756 per chain) is superseded by R11.
