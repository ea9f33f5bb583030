Foxglove-BRP interface specification
====================================

This page gives everything that can be seen at the ports of Foxglove-BRP:
signals and their timing, the lane word, the command and result packets,
the registers, resets, and the outcome wherever two requests meet on one
resource. The arithmetic behind the results is in the specification
(``doc/specification.rst``).

Ports
-----

.. table:: Ports

   ================= ===== ====== ============ ===============================================
   port              dir   width  clock        meaning
   ================= ===== ====== ============ ===============================================
   core_clk          in    1                   core clock, 1.0 to 1.25 GHz
   core_rst_n        in    1      (any)        block reset, active low
   lane_clkN         in    1                   lane N clock, 880 MHz, N = 0 to 3
   lane_rst_nN       in    1      (any)        lane N reset, active low
   laneN_valid       in    1      lane_clkN    word present
   laneN_marker      in    1      lane_clkN    first word of a sequence
   laneN_data        in    24     lane_clkN    two samples, see below
   cmd_data          in    32     core_clk     command word
   cmd_first         in    1      core_clk     first word of a command packet
   cmd_last          in    1      core_clk     last word of a command packet
   cmd_valid         in    1      core_clk     command word present
   cmd_ready         out   1      core_clk     command word taken when valid is high
   res_data          out   64     core_clk     result beat
   res_first         out   1      core_clk     first beat of a result packet
   res_last          out   1      core_clk     last beat of a result packet
   res_valid         out   1      core_clk     result beat present
   res_ready         in    1      core_clk     result beat taken when valid is high
   scan_en           in    1                   scan shift enable
   scan_in           in    16                  scan chain inputs
   scan_out          out   16                  scan chain outputs
   ================= ===== ====== ============ ===============================================

Every input is sampled on the rising edge of its clock and every output is
driven from a flop. A transfer on the command or result stream happens on
a rising edge of ``core_clk`` at which both valid and ready are high. The
block never makes ``res_valid`` depend on ``res_ready`` and never withdraws
a beat once ``res_valid`` is high. The MAC may lower ``cmd_valid`` or change
the command word in any cycle in which the word is not taken.

Timing at the ports: the lane inputs arrive up to 400 ps after ``lane_clkN``
at the pin. The command inputs arrive up to 450 ps after, and the result
outputs are needed 550 ps before, the ``core_clk`` edge as seen at the
block's registers, which the MAC balances to the same root.

Lane word
---------

.. table:: laneN_data

   ======== ====================================
   bits     content
   ======== ====================================
   [5:0]    I of sample 0, signed
   [11:6]   Q of sample 0, signed
   [17:12]  I of sample 1, signed
   [23:18]  Q of sample 1, signed
   ======== ====================================

Sample 0 is the earlier. ``laneN_valid`` may be low in any cycle; a word is
taken only when it is high. ``laneN_marker`` is set on the word whose
sample 0 is the first sample of a training sequence, on the latest path
that the window covers (tap 63). Only a sequence's first subfield carries a
marker; subfield ``s`` starts ``256 s`` words after it. At least 32 words
must precede a marker on each lane after a reset or a lost word (the word
that carries the lost-word flag counts as the first of the 32). Every word
of a sequence, the marker included, reaches the four lanes within 12 lane
clock cycles of each other, counting cycles in which valid is low on some
lanes only. Larger skew is outside this interface: the alignment can time
out, or a lane ahead can drop words, and a loss is seen only when that lane
writes its next word, so the open sequence waits until then. A marker seen on
all four lanes before ``256 N`` words of the open sequence ends it as
failed and starts a new sequence.

Command packets
---------------

A command packet is one or more 32-bit words. ``cmd_first`` is high on its
first word (the header) and ``cmd_last`` on its last; a one-word packet has
both. The header holds the opcode in ``[31:28]``.

.. table:: Commands

   ====== ============ ====== ==============================================================
   opcode name         words  header fields and payload
   ====== ============ ====== ==============================================================
   0x1    write        2      ``[7:0]`` register address; word 1 is the value
   0x2    read         1      ``[7:0]`` register address; reply is a register packet
   0x3    bank read    1      ``[9:8]`` receive chain, ``[7:0]`` word address; reply is a
                              bank packet
   ====== ============ ====== ==============================================================

Header bits outside the named fields are ignored. A packet with another
opcode, with the wrong number of words, or that starts without
``cmd_first``, is discarded up to its ``cmd_last`` and counts in the bad
command counter. A word with ``cmd_first`` always starts a new packet,
and a packet that it cuts short is discarded and counted. A read or a bank
read produces its reply packet exactly once; the next command is not taken
from the input buffer until the reply has been queued, so replies leave in
the order of their commands.

Result packets
--------------

A result packet is one or more 64-bit beats. ``res_first`` is high on the
header beat and ``res_last`` on the last beat. Packets are never
interleaved. The type is in ``[63:60]`` of the header.

.. table:: Ranked list packet (9 beats)

   ======= ========= ================================================================
   beat    bits      content
   ======= ========= ================================================================
   0       [63:60]   type 0x1
   0       [47:32]   sequence number (16 bits, from 0 after core reset, wraps)
   0       [31:24]   lists dropped since the previous list packet, saturating at 255
   0       [23:16]   status, below
   0       [14:8]    candidates ranked (1 to 64; zero in a failed list)
   0       [7:4]     valid entries (0 to 8)
   0       [1:0]     transmit count minus one, as captured
   1 to 8  [63]      entry valid
   1 to 8  [53:48]   candidate index
   1 to 8  [43:32]   score, signed, in units of 1/64 of log2 (specification, Ranking)
   1 to 8  [1:0]     weakest stream
   ======= ========= ================================================================

Entries are sorted from the highest score, ties to the lower candidate
index. Invalid entries and all unnamed bits are zero.

.. table:: Status bits (header [23:16])

   ==== ==================================================================
   bit  meaning
   ==== ==================================================================
   16   failed; the list has no valid entries
   17   alignment timeout
   18   marker mismatch between lanes
   19   lost words in an elastic buffer
   20   lane reset
   21   new sequence marker before the open sequence was complete
   ==== ==================================================================

When causes meet in one cycle, a failure list may carry more than one cause
bit.

.. table:: Register packet (2 beats)

   ==== ========= ==================================
   beat bits      content
   ==== ========= ==================================
   0    [63:60]   type 0x2
   0    [7:0]     register address
   1    [31:0]    register value; other bits zero
   ==== ========= ==================================

.. table:: Bank packet (2 beats)

   ==== ========= ==================================
   beat bits      content
   ==== ========= ==================================
   0    [63:60]   type 0x3
   0    [9:8]     receive chain
   0    [7:0]     word address
   1    [63:0]    bank word (specification, Channel bank)
   ==== ========= ==================================

Registers
---------

.. table:: Registers

   ======= =========== ====== ============ ==============================================
   address name        type   reset        fields
   ======= =========== ====== ============ ==============================================
   0x00    ID          RO     0x46420003   identification (0x46420002 in release 1.1,
                                           0x46420001 in release 1.0)
   0x01    CONFIG      RW     0x00003F03   ``[1:0]`` transmit count minus one,
                                           ``[13:8]`` candidate count minus one
   0x02    NOISE       RW     0x00000000   ``[23:0]`` noise floor N0, in pair-power units
   0x03    THRESHOLD   RW     0x00000800   ``[11:0]`` score threshold, signed
   0x04    STATUS      RO     0x00000000   ``[3:0]`` lane N read side up,
                                           ``[4]`` sequence open,
                                           ``[31:16]`` sequences started
                                           (16 bits, wraps)
   0x05    ERRORS      RC/WC  0x00000000   ``[7:0]`` failed sequences,
                                           ``[15:8]`` lists dropped,
                                           ``[23:16]`` bad command packets,
                                           each saturating at 255
   ======= =========== ====== ============ ==============================================

Unused bits read zero and ignore writes. Other addresses read zero and
ignore writes. The reset threshold (-2048) lists every candidate.

ERRORS (type RC/WC) counts failed sequences, lists dropped (the drops that
a list header reports, as they reach the list registers) and bad command
packets. Each counter stops at 255. From release 1.2 a read of ERRORS
clears all three counters, so each read returns the events since the read
before it and the MAC never has to clear the register itself. The clear
takes effect in the cycle in which the read's value is taken into the reply
register, and the reply carries the counts from before that cycle. An
event in that cycle is counted after the clear, so the value read plus the
value of the next read account for every event, as long as no counter
reaches 255 in between. A read that waits because the reply register still
holds an earlier reply clears nothing until it is taken, and its value
includes the events that happened while it waited. A bank read and a read
of any other address clear nothing.

A write to ERRORS that completes also clears all three counters, whatever
the value written, as it does from release 1.1. A write to ERRORS that a
word with ``cmd_first`` cuts short counts as a bad packet and clears
nothing. In release 1.1 a read of ERRORS clears nothing, and in release 1.0
ERRORS is read-only, ignores writes and is cleared only by ``core_rst_n``.

For example, with three failed sequences counted, the MAC reads 0x00000003
and the failed-sequence counter restarts from zero. If a fourth sequence
fails in the cycle in which that read is taken, the read still returns
0x00000003 and the next read returns 0x00000001.

Meeting on one resource
-----------------------

- Configuration during a sequence. CONFIG, NOISE and THRESHOLD are captured
  when a sequence opens and hold for all of it. A write that completes in
  the cycle in which a sequence opens takes effect at the next sequence.
  A read returns the last value written.
- Bank readback against the pipeline. The pipeline has priority, and a bank
  read waits until the bank is idle. It returns the word as stored at that
  moment, which may already belong to the sequence in progress; which one
  it sees is free.
- A new list while another is held off. There are two list registers, one
  being sent and one waiting. A list that completes while another waits
  replaces the waiting one, and its header counts the drop. A list never
  replaces one whose header has been sent, so a packet never mixes two
  sequences.
- List against reply. At a packet boundary a waiting list goes first, then
  a waiting register or bank reply.
- Clear against counting. ERRORS is cleared in the cycle in which a read
  of it is taken into the reply register or a write to it completes. A
  failed sequence or a dropped list in that cycle is counted after the
  clear, so no event is lost. A bad packet cannot end in that cycle. The
  parser takes one command word a cycle, and in the clearing cycle that
  word is the read header or the write's value, which completes a good
  packet. A packet that the read header cuts short is counted in the cycle
  before, when the header first reaches the parser, and the header is
  parsed in the next cycle. Around a read, the nearest bad packets end one
  cycle before it and one cycle after it. Around a write, they end two
  cycles before it (before the write's header) and one cycle after it.
- Read against a full reply register. A read waits at the head of the input
  buffer while the reply register holds a reply that has not yet left.
  A reply leaves the reply register when its last beat enters the result
  port's two-beat output stage, so while ``res_ready`` is low one more read
  is taken, and an ERRORS read clears then.
  A read of ERRORS that waits clears nothing, and it clears in the cycle in
  which it is finally taken.
- Reset in mid-packet. A command packet cut by ``core_rst_n`` is lost: after
  the reset the block discards words until one with ``cmd_first``, and does
  not count them as bad packets. A result
  packet cut by the reset is lost: the next beat after the reset is a header
  with ``res_first``, so the MAC drops the partial packet.

Resets
------

.. table:: Resets

   ============= =================================================== ===================================
   pin           clears                                              minimum low time
   ============= =================================================== ===================================
   core_rst_n    all core logic and all four lane write sides        14 ns (17.5 core cycles at 800 ps,
                                                                     12.3 cycles of each lane clock)
   lane_rst_nN   lane N write side and lane N read side              14 ns
   ============= =================================================== ===================================

Each reset pin passes a two-flop synchronizer and a reset flop in its own
clock's domain. A domain on another clock takes the reset from the second
flop of that synchronizer through a two-flop synchronizer and a reset flop
of its own, so the reset reaches it later. The table below gives, for each
pin and each domain that it clears, the edge at which the reset acts and
the first edge at which a transfer is taken again. Edges are those of the
domain's clock, and edge 1 is the first rising edge after the pin changes.

.. table:: Reset timing (edges of the domain's clock from the pin's change)

   ============= ================================ ==== ============== ======
   pin           domain                           acts first transfer spread
   ============= ================================ ==== ============== ======
   core_rst_n    core logic (``core_clk``)        4    4              1
   core_rst_n    lane N write side                3    4              3
                 (``lane_clkN``)
   lane_rst_nN   lane N write side                3    4              1
                 (``lane_clkN``)
   lane_rst_nN   lane N read side (``core_clk``)  5    5              3
   ============= ================================ ==== ============== ======

A reset acts at the first edge at which the domain refuses a transfer. In
the core logic that is a command word or result beat, on a write side the
lane word sampled at that edge, and on a read side the pop of its head
word. The first transfer after the release is the first command word taken,
the first lane word written, or the first edge at which the read side can
read its buffer. A written word counts toward the 32 words of history, also
while the read side is still in reset, because it waits in the buffer.
The acting edge and the first transfer can each fall later by up to the
spread. The asynchronous pin adds one edge of spread. A reset that crosses
into another clock adds the phase between the two clocks and a crossing
delay of up to 700 ps, for three edges in all at a core clock of 1.0 to
1.25 GHz. For example, after ``core_rst_n`` rises, a lane writes every word
sampled from its edge 7 on, and may refuse words sampled at its edges 4
to 6.

The minimum length lets both sides of a buffer be in reset together for at
least three cycles of each clock. Each lane clock must run while its lane
is in reset. A lane whose clock starts, stops or restarts after that must be
reset with ``lane_rst_nN``, with its clock running, before its words are
used.

No port accepts a transfer while the logic behind it is in reset:
``cmd_ready`` and ``res_valid`` are low in every cycle in which the core
logic is in reset, and a lane's valid is ignored while its write side is in
reset. Reset does not clear the memories; a bank read of a word not written
since power-up returns an undefined value.

A lane reset alone: the lane's buffer is emptied, an open sequence fails
with the lane-reset cause, and the lane needs 32 words of history before a
marker is accepted again. The other lanes keep running, and are discarded
up to their next marker. The command and result streams are not affected.

A core reset: every lane and all core state is cleared, the sequence
number, counters and registers return to their reset values, and no list is
sent for a sequence that was open.

Latency and throughput
----------------------

The block takes subfields back to back at the lane rate (290.9 ns each) for
up to 64 candidates without stalling. The last beat of the ranked list
leaves within 200 ``core_clk`` cycles after the lane clock edge that
launches the word holding the last TRN sample, one lane cycle before the
edge at which the block samples it, when ``res_ready`` is high and no other
packet is under way.
