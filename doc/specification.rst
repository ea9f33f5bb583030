Foxglove-BRP specification
==========================

Foxglove-BRP is the beam-refinement training receiver of the station chip.
It takes four receive chains from the converter-link PHY, correlates the TRN
units of every subfield against the Golay pair Ga128 and Gb128, separates up
to four transmit chains with an orthogonal cover, keeps the two strongest
taps of every transmit-receive pair, and ranks up to 64 candidates by the
weakest per-stream SINR of their 4x4 channel. The best eight candidates leave
as one result packet per training sequence. It is one flat block in ASAP7,
clocked by ``core_clk`` at 1.0 GHz and four asynchronous lane clocks at
880 MHz. The ports, packets and registers are in the interface specification
(``doc/interface.rst``); this page describes how the block computes its
results and how it is built.

The block follows the Foxglove-BRP architecture plan and the hand-off sheet.
Where this page departs from the plan, the design review table
(``doc/design_review.rst``) gives the failing case and the reason.

Data flow
---------

A lane word carries two complex samples of 6-bit I and Q, a frame marker and
a valid flag. At 880 MHz each chain delivers 1.76 Gsps. A training sequence
is ``N`` subfields (one per candidate, ``N`` from 1 to 64) of 512 samples,
256 lane words or 290.9 ns each. A subfield holds four TRN units of 128
chips (64 words). The core pops one word from every lane in the same cycle
when all four elastic buffers hold one, so at 1.0 GHz it sees a word on 88%
of its cycles.

.. table:: Units

   ================== ====== ============ ==========================================================
   unit               copies clock        work
   ================== ====== ============ ==========================================================
   lane ingress       4      lane_clkN,   input register, elastic buffer write, Gray pointers,
                             core_clk     lost-word flag, read side with a head register
   deskew             1      core_clk     marker search, alignment, lockstep reads, sequence
                                          control and failures
   Golay correlator   4      core_clk     Ga128 and Gb128 correlation, two samples a cycle
   window, despread,  4      core_clk     window memory with address rotation, cover despread,
   peak search                            two strongest taps per transmit chain
   channel bank       4      core_clk     256x64 memory, word = candidate x 4 + transmit chain
   ranking            1      core_clk     4x4 pair powers, weakest-stream score, best eight
   host interface     1      core_clk     command parser, registers, readback, list output
   ================== ====== ============ ==========================================================

Samples and markers
-------------------

Sample ``n`` of a chain is the n-th sample that its lane has delivered since
the lane's read side came out of reset, counting sample 0 of a word before
sample 1. The PHY sets the marker on the word whose sample 0 is the first
sample of a sequence, measured on the latest path that the window covers.
Only the first subfield of a sequence carries a marker. Later subfields are
counted from it, so subfield ``s`` of the sequence starts at sample
``512 s`` after the marker sample.

The last TRN sample of a sequence is sample ``512 N - 1`` after the marker
sample. Latency is counted from the lane clock edge that launches the word
holding it, one lane cycle before the edge at which the block samples it.

Golay correlator
----------------

Each chain runs an efficient Golay correlator on its sample stream. With
``x(n)`` the complex input, ``a0 = b0 = x`` and stages ``k = 1 .. 7``::

   a_k(n) = w_k * a_{k-1}(n) + b_{k-1}(n - d_k)
   b_k(n) = w_k * a_{k-1}(n) - b_{k-1}(n - d_k)

   d = 1, 8, 2, 4, 16, 32, 64
   w = -1, -1, -1, -1, +1, -1, -1

``ya(n) = a_7(n)`` is the correlation with Ga128 and ``yb(n) = b_7(n)`` the
correlation with Gb128, each over ``x(n - 127) .. x(n)``. This is the
generator that IEEE 802.11ad gives for its Ga128 and Gb128 (Golay
sequences), run as a filter, with the standard's delay and weight vectors.
Its impulse responses are the two sequences read backwards, so with chip 0
the first chip sent ``ya(n) = sum of Ga[m] x(n - 127 + m)``. The model's
pair starts with the first 16 chips of each of the standard's printed
tables (Ga128 ``+1 +1 -1 -1 -1 -1 -1 -1 -1 +1 -1 +1 +1 -1 -1 +1``, Gb128
its negation). The I and Q parts are processed alike, since the chips are
real.

Widths. Samples enter at 6 bits. Each stage adds one bit until the width
reaches the size parameter ``W`` (8 to 12; 8 in this design, chosen at the
first synthesis, see below). A stage whose
sum would exceed ``W`` bits shifts the sum right by one bit, rounding toward
minus infinity, so no stage can overflow. At ``W = 8`` the stage outputs are
7, 8, 8, 8, 8, 8 and 8 bits, and the last five stages shift, so the outputs
are the full correlation divided by 32 (floored after each shift). At
``W = 10`` they are 7, 8, 9, 10, 10, 10 and 10 bits, divided by 8.
One sum needs a bit more: stage 1's ``b`` output is ``-x(n) - x(n - 1)``,
which reaches +64 when two samples of -32 follow each other, so it is
carried at 8 bits. Every other stage fits its width for all inputs, and the
outputs are exact.

Delay lines. Each stage delays its ``b`` input. A delay of ``d`` samples
holds ``d`` complex samples, so stage ``k`` stores ``2 d_k`` values of the
width of ``b_{k-1}``. At ``W = 8`` that is
12 + 128 + 32 + 64 + 256 + 512 + 1,024 = 2,028 flops per chain and 8,112
for the block (2,484 and 9,936 at ``W = 10``). Delays count valid samples. Each stage's delay line shifts on
the valid flag that travels with that stage's own input, and the stage
registers always advance, so a bubble reaches every stage at the same place
in the sample stream. The delay lines have no reset. An output depends only
on the last 128 input samples, and no window uses an output earlier than
sample 127 after reset.

The delay lines are clock-gated by their stage valid, through gates cloned
to clusters of at most 32 flops, each a latch-based clock gate with scan
enable. A gated flop then sees the same number of tree levels as an ungated
one.

History before the marker. Every word that the deskew pops from a lane
enters that chain's correlator, also while the deskew discards words ahead
of a marker. A marker is accepted only when its lane has delivered at least
32 words since its read side came out of reset, or since its last lost-word
flag (the word that carries the lost-word flag counts as the first of the
32), so unit 0 never correlates over samples that did not arrive.

Window
------

Tap ``k`` (0 to 63) of unit ``u`` (0 to 3) in subfield ``s`` is the
correlator output at sample::

   n = 512 s + 128 u + 64 + k

so tap 63 is the path that the marker marks and tap ``k`` a path ``63 - k``
samples earlier. Units 0 and 1 take ``ya``, units 2 and 3 take ``yb``. The
window is written in the second half of each unit, two taps per word:
word ``p`` (0 to 31) holds taps ``2p`` and ``2p + 1``.

Window memory and address rotation. One ``fakeregfile_128x64`` per chain
holds one subfield, 4 units of 32 words. Window word ``j = 32 u + p`` of the
subfield with rotation count ``r`` is written to address ``rotr7(j, 2r mod
7)``, where ``rotr7`` rotates a 7-bit value right. The despread read ``j``
(pair ``p = j / 4``, unit ``u = j mod 4``) uses address ``rotr7(j, (2r + 2)
mod 7)``, which is the same word. ``r`` counts every complete subfield since
core reset, modulo 7, starting at 0, including the complete subfields of
failed sequences. A partial subfield that a failure discards gives its
rotation to the next subfield: counting it would let a subfield that starts
within about 30 words overwrite words that the previous despread has not yet
read. Every write of a subfield then lands on an address that the previous
subfield has already read, at least 72 cycles earlier at line rate.

Word layout: bits ``[W-1:0]`` I of tap ``2p``, ``[2W-1:W]`` Q of tap
``2p``, ``[3W-1:2W]`` I of tap ``2p + 1``, ``[4W-1:3W]`` Q of tap ``2p + 1``.
The other bits are written as zero.

Despread and peak search
------------------------

The despread starts when the first word of unit 3 is written, never
overtakes the unit 3 writer, and reads the four units of each pair in turn,
one read a cycle. For transmit chain ``t`` and tap ``k``::

   d_t(k) = sum over u of H[t][u] * y_u(k),   H[t][u] = (-1)^popcount(t AND u)

(the 4x4 Sylvester Hadamard matrix, row ``t`` being the cover of transmit
chain ``t``). Every I and Q of ``d_t(k)`` is saturated to 13 bits signed
(-4096 to 4095). At ``W`` up to 11 the sum always fits; at ``W = 12`` a
full-scale path on all four units reaches 8,188 and saturates.

Units 0 and 1 carry Ga128 and units 2 and 3 Gb128, so the complementary pair
separates transmit chains 0 and 1 exactly. Chains 2 and 0, and 3 and 1, leak
by the aperiodic sidelobes of the pair; the reference model computes this
leakage bit-exactly, and the ranking treats it as interference.

The tap power is ``P = I^2 + Q^2`` of the saturated values (26 bits). For
each transmit chain, the strongest tap is the one with the largest power,
ties to the lower tap index; the second is the largest of the other 63,
ties to the lower index. All four transmit chains are searched, whatever
the configured transmit count.

Channel bank
------------

Receive chain ``r`` has one ``fakeram_256x64``. Word ``4 c + t`` holds the
two taps of candidate ``c`` (the subfield index) and transmit chain ``t``.
Each tap is 32 bits: delay (tap index) in ``[31:26]``, I in ``[25:13]``,
Q in ``[12:0]``. The strongest tap is in bits ``[31:0]``, the second in
``[63:32]``. The four words of a candidate are written in four cycles, then
read back in four cycles by the ranking, all four banks at the same address
in the same cycle. The pipeline has priority; a readback command waits.

Ranking
-------

For each candidate the pair power ``p[r][t]`` is the sum of the two tap
powers in bank ``r``, word ``4 c + t`` (27 bits). With ``T`` the transmit
count captured at the sequence start and ``N0`` the noise floor register::

   num_s   = p[s][s]
   den_s   = N0 + sum of p[s][t] over t < T, t != s
   score_s = plog2(num_s) - plog2(den_s)          for s < T
   score   = min over s < T of score_s            (12 bits signed)
   stream  = the s that gives the minimum, the lower s on a tie

``plog2`` is a piecewise-linear base-2 logarithm in units of 1/64::

   plog2(0) = 0
   plog2(x) = 64 e + f,  e = floor(log2 x),
              f = the 6 bits that follow the leading one of x
                  (x shifted so that bit e lands on bit 6, then bits [5:0])

A candidate whose score is below the score threshold is not listed. The list
keeps the eight highest scores, sorted from the highest, ties to the lower
candidate index. Candidates are ranked as soon as their bank words are
written, so only the last one is ranked after the last sample.

Sequences
---------

The deskew has three states.

Search. Each lane is popped on its own while its head word is not an
accepted marker, and every popped word enters the correlator. A lane stops
when an accepted marker is at its head. When the first lane stops, a
sequence opens: it takes the next sequence number and captures the
transmit count, candidate count, noise floor and score threshold. The
remaining lanes must stop within 20 core cycles of the first (at least 16
lane words of skew; the PHY's skew is at most 12), else the sequence fails
with an alignment timeout.

Lockstep. Once all four lanes stop, the deskew pops all four in the same
cycle whenever every head is valid, starting with the marker words. After
``256 N`` lockstep words the sequence's data is complete and the deskew
returns to search. Its list follows when the last candidate is ranked.

Failures. The open sequence fails when:

- a lockstep word after the first carries a marker on some lanes but not all
  (marker mismatch);
- a lockstep word carries a marker on all four lanes (new sequence): the
  open sequence fails and a new one opens at that word, already aligned;
- a popped word of a stopped or lockstep lane carries the lost-word flag
  (lost words);
- a lane's read side enters reset (lane reset);
- the alignment times out.

On a failure the sequence ends at once. Its candidates in flight are
discarded (complete subfields already in the despread may still be ranked,
but never listed) and its list is sent with the failed bit, the cause, and no valid
entries. Lists always leave in the order of their sequences, so a failure
list waits behind the list of an earlier sequence that is still being
ranked. After a failure other than a new sequence, every lane's head word
is popped, a marker there included, and every lane is then discarded up to
its next accepted marker (search). No failure outlives its sequence.

Error counters
--------------

The host keeps three 8-bit counters, read together in ERRORS (interface
specification, Registers). The failed-sequence counter takes the deskew's
``seq_failed`` pulse, one per failure. The dropped-list counter adds, in
the cycle in which a list reaches the host's list registers, the drops
that its header reports from the ranking and one more if it replaces a
waiting list. The bad-packet counter takes one count from the parser for
each bad command packet. Each counter stops at 255.

From release 1.1 a write to ERRORS that completes clears all three. It is
decoded from the same write strobe and address as the other registers, and
adds no register. From release 1.2 a read of ERRORS clears them too (read
to clear), in the cycle in which the parser loads the reply register with
the read's value. That clear is decoded from the reply register's load
strobe, the read opcode and the address in the header, so the reply holds
the counts from before the clear. A read that waits for the reply register
is not loaded and clears nothing, and a bank read loads the reply register
with a bank word and clears nothing either.

A failure or a drop in a clearing cycle loads the counter with that
cycle's count in place of zero, so no event is lost. No bad packet can end
in that cycle, since the parser takes one word a cycle and the word that it
takes then is the one that completes the read or the write. ID reads
0x46420003 in release 1.2, 0x46420002 in release 1.1 and 0x46420001 in
release 1.0, where only ``core_rst_n`` clears the counters.

Elastic buffers
---------------

Each lane has one ``fakeregfile_32x46``, written on ``lane_clkN`` and read
on ``core_clk``. A buffer word holds the 24 sample bits in ``[23:0]``, the
marker in bit 24 and the lost-word flag in bit 25; bits ``[45:26]`` are
masked off on write.

Write side. The lane inputs are registered. A registered word with valid
set is written when the buffer is not full; when it is full the word is
dropped and the next word that is written carries the lost-word flag. The
write and read pointers are 6 bits (5 address bits and a wrap bit) and cross
in Gray code through two-flop synchronizers. Full and empty are computed
from the local pointer and the synchronized remote one, so the writer sees
the buffer fuller and the reader emptier than it is, never the reverse.

Read side. The read side keeps the oldest word in a head register, so the
deskew sees the head and pops it in one cycle, and back-to-back pops run at
one word a cycle. Legal traffic never fills a buffer: at 12 words of skew
the deepest buffer holds about 21 words.

Clocks, resets and crossings
----------------------------

.. table:: Clocks

   ============ ========== ========= ===== ===================================
   clock        period     insertion skew  sinks
   ============ ========== ========= ===== ===================================
   core_clk     1.000 ns   350 ps    80 ps about 14,000 flops, 12 macro clocks
   lane_clkN    1.1364 ns  200 ps    80 ps about 90 flops, one macro port
   ============ ========== ========= ===== ===================================

The lane clocks are asynchronous to ``core_clk`` and to each other. The only
crossings are the eight Gray pointer buses and the resets. Both ends of
every buffer sit together at the west edge.

Every flop has a synchronous reset or none; there is no asynchronous-reset
flop. Each reset pin passes a two-flop synchronizer in its own domain, and
that synchronizer's output is synchronized again, by two flops, in every
other domain that the reset clears. Both its assertion and its release
take effect at an edge of each domain, and every reset crossing runs flop
to flop: a pin that arrives late from across the die could not be carried
straight into another domain under the 700 ps crossing bound.

- ``core_rst_n`` resets the whole block: the core logic and the four lane
  write sides.
- ``lane_rst_nN`` resets lane N's write side and, through its own core
  synchronizer, lane N's read side. A sequence open at that moment fails.

After its own release, each side of a buffer treats the other as down until
the other's pointer, seen through its synchronizer, has read zero since its
own reset. Port behaviour in reset, and each reset's minimum length, are in
the interface specification.

Modes and test
--------------

``func`` is the functional mode (``scan_en`` low). ``shift`` is scan shift at
100 MHz with all five clock pins driven by the tester (``scan_en`` high).
The block has full scan in 16 chains: one per lane domain and twelve on
``core_clk`` of about 1,100 flops each. No chain crosses a clock domain and
none ends on a synchronizer's first stage. Clock gates are ICG cells whose
test enable is ``scan_en``. The scan ports stand in the RTL with the outputs
tied low until the flow stitches the chains.

Size parameter
--------------

``W`` is a parameter of the top level (``CORR_WIDTH``), 8 to 12. The
throughput and the latency do not depend on it. The first synthesis gave
65,518 cells at ``W = 10`` and 59,815 at ``W = 8``, both above the plan's
50,000 placed cells, so the design takes ``W = 8``, the width nearest to
that size (synthesis record in ``runs/``). The window word, the
correlator stages and the despread sum follow it; the bank word and the
ranking do not.

RTL freeze
----------

The RTL is frozen at the commit that declares it in the README. From then
on an RTL change needs a reason from a report, a review or a failing test,
and the outline stays as frozen: a core of 212.922 x 133.11 um (3,943
sites by 493 rows) in a die of 215.082 x 135.27 um (29,094 um2), sized at
54% utilization on the synthesized netlist at ``W = 8`` with scan flops and
macros.
