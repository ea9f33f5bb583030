--- a/rtl/brp_host.sv
+++ b/rtl/brp_host.sv
@@ -66,7 +66,7 @@
   localparam logic [7:0] ADDR_STATUS = 8'h04;
   localparam logic [7:0] ADDR_ERRORS = 8'h05;
 
-  localparam logic [31:0] ID_VALUE = 32'h4642_0002;
+  localparam logic [31:0] ID_VALUE = 32'h4642_0003;
 
   typedef struct packed {
     logic        first;
@@ -313,13 +313,17 @@
   end
 
   // Error counters
-  // A write to ERRORS clears all three counters. A failed sequence or a
-  // dropped list in the cycle of the clearing write counts after the clear.
+  // A write to ERRORS clears all three counters, and so does a read of
+  // ERRORS in the cycle in which the reply register takes its value
+  // (read-to-clear). A read that waits for the reply register clears
+  // nothing until it is taken, and a bank read clears nothing. A failed
+  // sequence or a dropped list in the cycle of a clear counts after it.
   // No bad packet ends in that cycle, since the parser takes one command
-  // word a cycle and the write's last word is the one completing it.
+  // word a cycle and the clearing word is the one completing its packet.
   logic           errors_clear;
 
-  assign errors_clear = write_now & (write_addr == ADDR_ERRORS);
+  assign errors_clear = (write_now & (write_addr == ADDR_ERRORS))
+                      | (reply_load & (opcode == OP_READ) & (head.data[7:0] == ADDR_ERRORS));
 
   always_ff @(posedge clk) begin
     if (reset) begin
--- a/model/brp_model.py
+++ b/model/brp_model.py
@@ -30,7 +30,7 @@
 LIST_TYPE = 0x1
 
 # Registers
-ID_VALUE = 0x46420002
+ID_VALUE = 0x46420003
 COUNT_MAX = 255
 
 
@@ -398,11 +398,13 @@
 
     A step takes the events of one cycle: failed sequences, dropped lists
     (the drops that a list brings with it, plus one if it replaces a
-    waiting list), bad command packets, and whether a write to ERRORS
-    completes in that cycle. The write clears all three counters, and the
-    failures and drops of the same cycle count after the clear. No bad
-    packet can end in the cycle in which a write completes, because the
-    parser takes one command word a cycle.
+    waiting list), bad command packets, and whether the counters are
+    cleared in that cycle. A write to ERRORS clears them in the cycle in
+    which it completes, and a read of ERRORS in the cycle in which the
+    reply register takes its value (read()). The failures and drops of the
+    clearing cycle count after the clear. No bad packet can end in that
+    cycle, because the parser takes one command word a cycle and the
+    clearing word is the one that completes its own packet.
     """
 
     def __init__(self):
@@ -412,13 +414,20 @@
 
     def step(self, failed=0, dropped=0, bad=0, clear=False):
         if clear and bad:
-            raise ValueError("a bad packet cannot end in the cycle of a write")
+            raise ValueError("a bad packet cannot end in the cycle of a clear")
         if clear:
             self.failed = self.dropped = self.bad = 0
         self.failed = min(self.failed + failed, COUNT_MAX)
         self.dropped = min(self.dropped + dropped, COUNT_MAX)
         self.bad = min(self.bad + bad, COUNT_MAX)
 
+    def read(self, failed=0, dropped=0):
+        """A read of ERRORS taken into the reply register, with the events
+        of that cycle. Returns the value that the reply carries."""
+        value = self.value()
+        self.step(failed=failed, dropped=dropped, clear=True)
+        return value
+
     def value(self):
         return self.bad << 16 | self.dropped << 8 | self.failed
 
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -204,14 +204,31 @@
     counters.step(dropped=256, clear=True)
     assert counters.value() == 0x00FF00
 
-    # no bad packet ends with a write
+    # a read returns the counts before its own cycle and clears them
+    counters.step(failed=1, bad=2)
+    assert counters.read() == 0x02FF01
+    assert counters.value() == 0
+
+    # events in the cycle of the clearing read count after it
+    counters.step(dropped=1)
+    assert counters.read(failed=1, dropped=2) == 0x000100
+    assert counters.read() == 0x000201
+    assert counters.read() == 0
+
+    # saturated counters, read and read again
+    for _ in range(300):
+        counters.step(failed=1, dropped=1, bad=1)
+    assert counters.read() == 0xFFFFFF
+    assert counters.read() == 0
+
+    # no bad packet ends with a clear
     try:
         counters.step(bad=1, clear=True)
     except ValueError:
         pass
     else:
-        assert False, "bad packet accepted in the cycle of a write"
-    assert model.ID_VALUE == 0x46420002
+        assert False, "bad packet accepted in the cycle of a clear"
+    assert model.ID_VALUE == 0x46420003
 
 
 def test_full_size():
--- a/tb/foxglove_brp_tb.sv
+++ b/tb/foxglove_brp_tb.sv
@@ -38,6 +38,7 @@
   localparam logic [7:0] OP_CORE_RESET = 8'h08;
   localparam logic [7:0] OP_LANE_RESET = 8'h09;
   localparam logic [7:0] OP_WAIT_VALID = 8'h0A;
+  localparam logic [7:0] OP_COINCIDE = 8'h0B;
   localparam logic [7:0] OP_DONE = 8'h0F;
 
   // Clocks and run options
@@ -54,7 +55,7 @@
 
   // Design ports
 
-  logic core_rst_n = 1'b0;
+  logic core_rst_n = 1'b1;
   wire [3:0] lane_rst_n;
   logic lane_rst_core_n [4] = '{1'b1, 1'b1, 1'b1, 1'b1};
   wire [3:0] lane_valid;
@@ -123,6 +124,7 @@
   bit verbose = 1'b0;
   bit ready_random = 1'b0;
   int unsigned ready_chance = 0;
+  logic [7:0] coincide_event = '0;
 
   logic [63:0] script_mem [SCRIPT_DEPTH];
   logic [255:0] expect_mem [EXPECT_DEPTH];
@@ -169,7 +171,7 @@
     if ($value$plusargs("seed=%d", value)) begin
       seed = value;
     end
-    case_dir = {"build/eco1/src/tests/cases/", test_name};
+    case_dir = {"build/eco2/src/tests/cases/", test_name};
     verbose = $test$plusargs("verbose");
 
     // Each lane gets its own phase, so no two lane clocks share an edge. The
@@ -630,6 +632,93 @@
     end
   end
 
+`ifdef FOXGLOVE_BRP_PROBES
+  // Clear probes
+  // A run that aims an event at the cycle of a clear of ERRORS names the
+  // event first, and the next clear is checked here against the host's own
+  // signals, so that a change of latency fails the run instead of moving
+  // the event to another cycle. The netlist has no such names, so only RTL
+  // runs define FOXGLOVE_BRP_PROBES; the stimulus is the same without it.
+  localparam logic [3:0] HOST_OP_READ = 4'h2;
+  localparam logic [7:0] HOST_ADDR_ERRORS = 8'h05;
+
+  logic probe_clear;
+  logic probe_read_clear;
+  logic probe_write_clear;
+  logic probe_failed;
+  logic probe_dropped;
+  logic probe_bad;
+  logic probe_waiting;
+  longint probe_cycle = 0;
+  longint probe_failed_cycle = -1;
+  longint probe_dropped_cycle = -1;
+  bit probe_bad_before = 1'b0;
+  bit probe_bad_after_due = 1'b0;
+  bit probe_waited_event = 1'b0;
+
+  assign probe_clear = dut.u_host.errors_clear;
+  assign probe_read_clear = dut.u_host.reply_load & (dut.u_host.opcode == HOST_OP_READ);
+  assign probe_write_clear = dut.u_host.write_now;
+  assign probe_failed = dut.u_host.seq_failed;
+  assign probe_dropped = dut.u_host.replace;
+  assign probe_bad = dut.u_host.bad_packet;
+  assign probe_waiting = dut.u_host.head_valid & dut.u_host.head.first & dut.u_host.head.last &
+                         (dut.u_host.parse_state == 2'd1) & (dut.u_host.opcode == HOST_OP_READ) &
+                         (dut.u_host.head.data[7:0] == HOST_ADDR_ERRORS) & ~dut.u_host.reply_load;
+
+  task automatic coincide_check(input bit met, input string what);
+    if (met) begin
+      $display("BENCH coincide: %s in cycle %0d", what, probe_cycle);
+    end else begin
+      bench_fail($sformatf("clear of ERRORS in cycle %0d without %s (last seq_failed in cycle %0d, last dropped list in cycle %0d)",
+                           probe_cycle, what, probe_failed_cycle, probe_dropped_cycle));
+    end
+  endtask
+
+  // The probes count cycles themselves, because the order of two blocks on
+  // one edge is not defined and the bench's own count may or may not have
+  // moved on. A probe names the edges before the one it samples at.
+  always @(posedge core_clk) begin
+    if (probe_failed === 1'b1) begin
+      probe_failed_cycle = probe_cycle;
+    end
+    if (probe_dropped === 1'b1) begin
+      probe_dropped_cycle = probe_cycle;
+    end
+    if (verbose && (probe_failed === 1'b1 || probe_dropped === 1'b1 || probe_clear === 1'b1)) begin
+      $display("BENCH probe cycle %0d: seq_failed %b dropped list %b clear %b (read %b write %b)", probe_cycle,
+               probe_failed, probe_dropped, probe_clear, probe_read_clear, probe_write_clear);
+    end
+    if (coincide_event == 8'd6 && probe_waiting === 1'b1 && probe_failed === 1'b1) begin
+      probe_waited_event = 1'b1;
+    end
+
+    if (probe_bad_after_due) begin
+      probe_bad_after_due = 1'b0;
+      coincide_check(probe_bad === 1'b1, "a bad packet in the cycle after a clearing read");
+    end
+    if (coincide_event != 8'd0 && probe_clear === 1'b1) begin
+      case (coincide_event)
+        8'd1: coincide_check(probe_read_clear && probe_failed === 1'b1, "a failed sequence in the cycle of a clearing read");
+        8'd2: coincide_check(probe_read_clear && probe_dropped === 1'b1, "a dropped list in the cycle of a clearing read");
+        8'd3: coincide_check(probe_write_clear && probe_failed === 1'b1, "a failed sequence in the cycle of a clearing write");
+        8'd4: coincide_check(probe_write_clear && probe_dropped === 1'b1, "a dropped list in the cycle of a clearing write");
+        8'd5: begin
+          coincide_check(probe_read_clear && probe_bad_before, "a bad packet in the cycle before a clearing read");
+          probe_bad_after_due = 1'b1;
+        end
+        8'd6: coincide_check(probe_read_clear && probe_waited_event,
+                             "a failed sequence while the clearing read waited for the reply register");
+        default: bench_fail($sformatf("unknown coincidence entry %0d", coincide_event));
+      endcase
+      coincide_event = '0;
+      probe_waited_event = 1'b0;
+    end
+    probe_bad_before = probe_bad === 1'b1;
+    probe_cycle = probe_cycle + 1;
+  end
+`endif
+
   // Core-side script
 
   task automatic core_tick();
@@ -644,8 +733,13 @@
     wait (setup_done);
 
     // power-on reset
+    // The pin is high for the first 4 ns, so that each lane's write side sees
+    // its reset begin. The flops that detect that edge have no reset, and in
+    // a four-state simulator they would stay X through a reset held from
+    // time 0. The reset still ends at 20 ns plus the seed's share.
+    #4.0;
     core_rst_n = 1'b0;
-    #(20.0 + (seed % 7));
+    #(16.0 + (seed % 7));
     core_tick();
     core_rst_n = 1'b1;
     res_ready = 1'b1;
@@ -713,6 +807,9 @@
         OP_WAIT_VALID: begin
           while (!(res_valid === 1'b1)) core_tick();
         end
+        OP_COINCIDE: begin
+          coincide_event = entry[7:0];
+        end
         OP_DONE: begin
           while (!lanes_done() || in_packet || expect_mem[expect_index][255:248] != 8'hFF) begin
             core_tick();
--- a/tests/README.rst
+++ b/tests/README.rst
@@ -7,10 +7,10 @@
 specification and the specification, and it does not look inside the design.
 Each run replays one case from ``tests/cases/NAME/``, which
 ``tests/gen_cases.py`` generates from the reference model in ``model/``.
-Release 1.1 is built from a patched copy of these sources under
-``build/eco1/src``, and its bench reads the copy's cases from
-``build/eco1/src/tests/cases/NAME/``, because every run starts in the
-project root.
+Releases 1.1 and 1.2 are built from patched copies of these sources under
+``build/eco1/src`` and ``build/eco2/src``. The bench of release 1.2 reads
+the copy's cases from ``build/eco2/src/tests/cases/NAME/``, because every
+run starts in the project root.
 A passing run ends with the line ``BENCH PASS``. Any mismatch prints a line
 that starts with ``BENCH FAIL``, with the time, the packet, the beat, the
 expected value and what was received, and then stops the run through
@@ -41,6 +41,37 @@
                    around each core reset
    =============== ==================================================================
 
+Built with ``-DFOXGLOVE_BRP_PROBES``, the bench also checks that each event
+aimed at the cycle of a clear of ERRORS met that clear, on the host's own
+signals (see Clears in the cycle of an event). Only RTL runs can take the
+define, because the names do not exist in a netlist, and sign-off builds
+the bench without it, since its bench must not reach inside the design.
+``make eco2-probes`` repeats ``readback`` with the probes on the 1.2 copy
+in the four-state simulator (tools/README.rst), from the project root, and
+fails unless all seven aims are met. The same build runs in Verilator, as
+sign-off's bench does::
+
+   verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
+     -DFOXGLOVE_BRP_PROBES --top-module foxglove_brp_tb --Mdir build/probes \
+     -o bench RTL_FILES models/*.v ICG_MODEL \
+     build/eco2/src/tb/foxglove_brp_tb.sv
+   build/probes/bench +test=readback +verbose
+
+``RTL_FILES`` are the files of ``build/eco2/src/design.json`` and
+``ICG_MODEL`` is the kit's model of its sequential cells
+(``asap7sc7p5t_SEQ_RVT_TT_220101.v`` in the platform's ``verilog/stdcell``),
+which holds the clock gate. ``+verbose`` then also prints every cycle with
+a failed sequence, a dropped list or a clear. Both simulators print the same
+cycles, because the probes keep a count of their own.
+
+The 1.2 bench holds ``core_rst_n`` high for the first 4 ns and then low
+until 20 ns plus the seed's share, as before. The lane write sides detect
+the start of their reset with flops that have no reset of their own, and
+with the pin low from time 0 those flops stay X in a four-state simulator,
+so no lane word was ever written and every run failed there. Verilator
+starts every flop at 0 and passed. The 1.0 and 1.1 benches keep the reset
+from time 0.
+
 How the bench works
 -------------------
 
@@ -151,6 +182,13 @@
    08     core reset   [31:0] low time in ps, [35:32] lane resets pulsed with it
    09     lane reset   [31:0] low time in ps, [35:32] lanes
    0A     wait valid   until ``res_valid`` is high
+   0B     coincide     [7:0] event that must meet the next clear of ERRORS:
+                       1 failed sequence and clearing read, 2 dropped list and
+                       clearing read, 3 failed sequence and clearing write,
+                       4 dropped list and clearing write, 5 bad packets in
+                       the cycles before and after a clearing read, 6 failed
+                       sequence while the clearing read waits; checked only
+                       with the probes
    0F     done         waits for the lanes and every expected packet, then
                        600 quiet cycles
    ====== ============ ======================================================
@@ -170,7 +208,7 @@
 Runs
 ----
 
-Rows R1 to R16 and E5 are those of the design review table.
+Rows R1 to R16, E5, M1 and M5 are those of the design review table.
 
 .. table:: Runs
 
@@ -210,18 +248,24 @@
                                 the header and the value of a write to ERRORS, with the
                                 value sent after a failed sequence (discarded, the
                                 failure stays counted)
-   readback         E5          every register after reset, write masks, read-only and
+   readback         E5, M1, M5  every register after reset, write masks, read-only and
                                 unused addresses, eight kinds of malformed packet, the bad
                                 command counter saturating, bank reads while the pipeline
                                 writes the same words, configuration written during a
                                 sequence; then ERRORS: all three counters saturated by
                                 260 failed sequences with ``res_ready`` low and bad
-                                packets, a write to ERRORS cut short by ``cmd_first``
-                                (counted, clears nothing), a clear with every counter
-                                saturated, bad packets in the nearest cycles before and
-                                after a clear, a failed sequence and a dropped list each
-                                in the cycle of a clearing write, saturation again after
-                                a clear, and ID
+                                packets, read (every counter at 255) and read again
+                                (zero); a write to ERRORS cut short by ``cmd_first``
+                                (counted, clears nothing); reads of ID, STATUS and an
+                                unused address and a bank read between two reads of
+                                ERRORS (no clear); bad packets in the nearest cycles
+                                before and after a clearing read and a clearing write;
+                                a failed sequence and a dropped list each in the cycle
+                                of a clearing read and of a clearing write, each read
+                                again until it returns zero; a read of ERRORS that
+                                waits behind a full reply register while a sequence
+                                fails; saturation again, a clearing write with every
+                                counter at 255, and ID
    single           R13         one-candidate sequences back to back, a failed one right
                                 behind a clean one whose list is still being ranked, one
                                 candidate with one transmit chain
@@ -279,20 +323,96 @@
 A failure or a list reaches the host a fixed number of core cycles after
 the lane words that cause it, but that number depends on the phase of the
 lane clocks against ``core_clk``, which the ports do not show. The bench is
-deterministic, so the generator places each of the two clearing writes
-with a lane mark and an idle count (``FAILED_MARK``, ``FAILED_IDLE``,
-``DROPPED_MARK`` and ``DROPPED_IDLE``) taken from a trace of the
-``readback`` run: the failure's ``seq_failed`` pulse and the clearing
-write fall in cycle 10964, and the dropped list's ``list_valid`` (which
-replaces a waiting list) and the write in cycle 11280.
-
-Each such write is followed by a read of ERRORS, a second write three
-cycles later and a second read. The event shows in the first read only if
-it falls in the cycle of the first write. One cycle earlier it is cleared
-by that write, and a cycle or two later it misses the first read and is
-cleared by the second write. A change that moves the event by any number
-of cycles therefore fails the run, and the placement must then be taken
-again from a trace.
+deterministic, so the generator places each aimed clear with a lane mark
+and an idle count (``FAILED_MARK``, ``DROPPED_MARK`` and the four
+``*_IDLE`` counts of ``tests/gen_cases.py``). We took the idle counts from
+a trace of the ``readback`` run of release 1.2 with the coincidence entries
+left out, and moved each until the event and the clear fell in one cycle.
+A change anywhere earlier in the run can move these cycles, so the counts
+must then be taken again.
+
+.. table:: Aimed clears in the readback run (release 1.2, seed 1)
+
+   ========================================= ====== ==========
+   event and clear                           idle   cycle
+   ========================================= ====== ==========
+   failed sequence, clearing read            8      10992
+   failed sequence, clearing write           7      11161
+   dropped list, clearing read               30     11475
+   dropped list, clearing write              29     11815
+   ========================================= ====== ==========
+
+The values read back check one side only where the clear is a read. A
+clearing write is followed in the next cycle by a read of ERRORS, which
+clears again, so the failure or drop shows in that read only if it fell in
+the cycle of the write. One cycle earlier the write clears it, and one
+cycle later it misses that read and shows in the one after. A clearing read
+cannot be followed by another clear in the next cycle, because its reply
+holds the reply register for three cycles. An event one cycle earlier shows
+in the read itself and fails the run, but an event one or two cycles later
+shows in the next read just as an event in the clearing cycle does, and the
+run would pass without the two ever meeting. Each aimed run therefore
+begins with a coincidence entry, and with the probes the bench checks the
+next clear of ERRORS against the host's ``errors_clear``, ``reply_load``,
+``write_now``, ``seq_failed`` and ``replace`` in the same cycle. The
+netlist runs of sign-off replay the same stimulus and check the values
+only, which gives the same cycles, because the netlist matches the RTL
+cycle for cycle.
+
+What was run. Each idle count was moved by one cycle in both directions
+and the ``readback`` run was repeated, with the probes and without them
+(Verilator, the sign-off build with and without the define). With the
+probes every change failed at the aimed clear. Once the probes had moved to
+the four-state simulator, ``FAILED_READ_IDLE`` 9 was run there again and
+failed with the first message below:
+
+.. table:: Idle counts moved by one cycle
+
+   =================== ===== ===================================================================
+   count               value first failure with the probes
+   =================== ===== ===================================================================
+   FAILED_READ_IDLE    9     clear of ERRORS in cycle 10993 without a failed sequence in the
+                             cycle of a clearing read (last seq_failed in cycle 10992)
+   FAILED_READ_IDLE    7     clear of ERRORS in cycle 10991 without a failed sequence in the
+                             cycle of a clearing read (last seq_failed in cycle 10745)
+   FAILED_WRITE_IDLE   8     clear of ERRORS in cycle 11162 without a failed sequence in the
+                             cycle of a clearing write (last seq_failed in cycle 11161)
+   FAILED_WRITE_IDLE   6     clear of ERRORS in cycle 11160 without a failed sequence in the
+                             cycle of a clearing write (last seq_failed in cycle 10992)
+   DROPPED_READ_IDLE   31    clear of ERRORS in cycle 11476 without a dropped list in the
+                             cycle of a clearing read (last dropped list in cycle 11475)
+   DROPPED_READ_IDLE   29    clear of ERRORS in cycle 11474 without a dropped list in the
+                             cycle of a clearing read (last dropped list in cycle 10767)
+   DROPPED_WRITE_IDLE  30    clear of ERRORS in cycle 11816 without a dropped list in the
+                             cycle of a clearing write (last dropped list in cycle 11815)
+   DROPPED_WRITE_IDLE  28    clear of ERRORS in cycle 11814 without a dropped list in the
+                             cycle of a clearing write (last dropped list in cycle 11475)
+   =================== ===== ===================================================================
+
+Without the probes, the values alone failed at the aimed clear where the
+event came before a clearing read (``FAILED_READ_IDLE`` 9, packet 221
+returned 1 where 0 was expected; ``DROPPED_READ_IDLE`` 31, packet 230
+returned 0x103 where 0x003 was expected) and on both sides of a clearing
+write (packet 225 or 235 returned 0 where the event was expected). Where
+the event came one cycle after a clearing read (``FAILED_READ_IDLE`` 7 and
+``DROPPED_READ_IDLE`` 29), the aimed part passed on values, and those runs
+failed only later, in the write part, whose cycles the change had also
+moved. While the counts were taken, the first trace put the failed
+sequence one cycle after the clearing read (cycles 10991 and 10992), and
+the aimed part of that run passed on values as well, which is the case that
+the probes are for.
+
+Against the host of release 1.1 (only the first patch's RTL, with this
+bench and these cases), ``readback`` and ``resets`` fail at their first read
+of ID (0x46420002 where 0x46420003 was expected) and ``backpressure`` at a
+read of ERRORS after a clearing read, which still shows the drop (0x100
+where 0 was expected). With the 1.2 host and only the read clear taken out,
+``readback`` fails at packet 20 (bad packets 0xFF where 0xFA was expected,
+since the read before did not clear) and ``backpressure`` as above. A host
+that loads zero into the failed-sequence counter at a clear, losing an
+event of that cycle, fails at packet 222 (0 where 1 was expected), and one
+that clears as soon as a read of ERRORS reaches the parser, waiting or not,
+fails at packet 18.
 
 Outcomes that the bench accepts
 -------------------------------
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -47,6 +47,7 @@
 OP_CORE_RESET = 0x08
 OP_LANE_RESET = 0x09
 OP_WAIT_VALID = 0x0A
+OP_COINCIDE = 0x0B
 OP_DONE = 0x0F
 
 # Expected beat control bits
@@ -80,12 +81,22 @@
 # Cycles that cover a list's latency and its nine beats with margin
 SETTLE_CYCLES = 600
 
-# Lane mark and idle cycles that put a clearing write in the cycle of a
-# failure or of a dropped list, taken from a trace of the readback run
+# Events that a coincidence entry names for the next clear of ERRORS
+FAILED_AT_READ = 1
+DROPPED_AT_READ = 2
+FAILED_AT_WRITE = 3
+DROPPED_AT_WRITE = 4
+BAD_AROUND_READ = 5
+FAILED_WHILE_WAITING = 6
+
+# Lane mark and idle cycles that put a clear in the cycle of a failure or of
+# a dropped list, taken from a trace of the readback run
 FAILED_MARK = 10
-FAILED_IDLE = 7
+FAILED_READ_IDLE = 8
+FAILED_WRITE_IDLE = 7
 DROPPED_MARK = 10
-DROPPED_IDLE = 29
+DROPPED_READ_IDLE = 30
+DROPPED_WRITE_IDLE = 29
 
 # Lane words from one failed sequence of a train to the next
 TRAIN_WORDS = 16
@@ -182,10 +193,14 @@
         elif address == REG_ERRORS:
             self.errors.step(failed=failed, dropped=dropped, clear=True)
 
-    def read(self, address, value=None, mask=ALL_ONES):
+    def read(self, address, value=None, mask=ALL_ONES, failed=0, dropped=0):
+        """failed and dropped: events of the cycle in which a read of ERRORS
+        is taken into the reply register, which count after its clear."""
         self.command([CMD_READ << 28 | address])
         if value is None:
             value = self.register_value(address)
+        if address == REG_ERRORS:
+            self.errors.read(failed=failed, dropped=dropped)
         self.expect_packet([(CMD_READ << 60) | address, value], masks=[ALL_ONES, mask],
                            comment="register 0x%02x" % address)
 
@@ -223,6 +238,9 @@
     def wait_beats(self, count):
         self.op(OP_WAIT_BEATS, count)
 
+    def coincide(self, event):
+        self.op(OP_COINCIDE, event)
+
     def core_reset(self, length_ps=MIN_RESET_PS, lanes=0):
         self.op(OP_CORE_RESET, lanes << 32 | length_ps, "core reset %d ps" % length_ps)
         self.power_on()
@@ -1056,75 +1074,130 @@
     case.queue(chunk, mark_at=mark_at)
 
 
-def clear_and_check(case, failed=0, dropped=0):
-    """A clearing write, a read of ERRORS, and the same again. The parser
-    takes one word a cycle, so the writes complete three cycles apart with
-    a read between them. An event shows in the first read only if it falls
-    in the cycle of the first write. In any other cycle it is cleared by one
-    of the writes or comes too late for that read."""
-    case.write(REG_ERRORS, 0x5A5A5A5A, failed=failed, dropped=dropped)
-    case.read(REG_ERRORS)
-    case.write(REG_ERRORS, 0)
-    case.read(REG_ERRORS)
-
-
 def error_counters(case):
-    # every counter saturated, then a write cut short, then a clear
+    # every counter saturated, read, then read again
     failure_train(case, 260)
     for _ in range(5):
         case.raw_command(0x7 << 28, 1, 1)
         case.errors.step(bad=1)
     case.read(REG_ERRORS)
+    case.read(REG_ERRORS)
+    case.read(REG_ID)
+
+    # A write cut short by cmd_first counts as bad and clears nothing, and
+    # neither does a read of another address or a bank read.
     case.raw_command(CMD_WRITE << 28 | REG_ERRORS, 1, 0)
     case.errors.step(bad=1)
+    for address in (REG_ID, REG_STATUS, 0x06):
+        case.read(address)
+    case.command([CMD_BANK_READ << 28 | 2 << 8 | 0x05])
+    case.expect_packet([(CMD_BANK_READ << 60) | 2 << 8 | 0x05, 0], masks=[ALL_ONES, 0],
+                       comment="bank read between two reads of ERRORS")
     case.read(REG_ERRORS)
-    case.write(REG_ERRORS, 0xFFFFFFFF)
     case.read(REG_ERRORS)
-    case.read(REG_ID)
 
-    # bad packets in the cycles just before and just after a clear
+    # bad packets in the cycles just before and just after a clearing read,
+    # and then a clearing write
+    case.idle(10)
+    case.coincide(BAD_AROUND_READ)
     case.raw_command(0x7 << 28, 1, 1)
     case.errors.step(bad=1)
-    case.write(REG_ERRORS, 0)
+    case.read(REG_ERRORS)
     case.raw_command(0x0 << 28, 1, 1)
     case.errors.step(bad=1)
     case.read(REG_ERRORS)
-    case.raw_command(CMD_WRITE << 28 | REG_ERRORS, 1, 0)
+    case.raw_command(0x7 << 28, 1, 1)
     case.errors.step(bad=1)
+    case.write(REG_ERRORS, 0)
+    case.raw_command(0x0 << 28, 1, 1)
+    case.errors.step(bad=1)
+    case.read(REG_ERRORS)
     case.read(REG_ERRORS)
 
-    # a failed sequence in the cycle of the clearing write
+    # A failed sequence in the cycle of a clearing read. It shows in the
+    # second read only.
     case.go()
     stray_failure(case, FAILED_MARK)
-    case.idle(FAILED_IDLE)
-    clear_and_check(case, failed=1)
+    case.idle(FAILED_READ_IDLE)
+    case.coincide(FAILED_AT_READ)
+    case.read(REG_ERRORS, failed=1)
+    case.read(REG_ERRORS)
+    case.read(REG_ERRORS)
+    case.expect_failure(model.STATUS_MARKER_MISMATCH, counted=False,
+                        comment="failure in the cycle of a clearing read")
+    case.settle(100)
+
+    # A failed sequence in the cycle of a clearing write. The read right
+    # behind the write clears in the next cycle, so it shows the failure
+    # only if the two met.
+    case.go()
+    stray_failure(case, FAILED_MARK)
+    case.idle(FAILED_WRITE_IDLE)
+    case.coincide(FAILED_AT_WRITE)
+    case.write(REG_ERRORS, 0x5A5A5A5A, failed=1)
+    case.read(REG_ERRORS)
+    case.read(REG_ERRORS)
     case.expect_failure(model.STATUS_MARKER_MISMATCH, counted=False,
                         comment="failure in the cycle of a clearing write")
     case.settle(100)
 
-    # a dropped list in the cycle of the clearing write
+    # a dropped list in the cycle of a clearing read, then of a clearing write
+    for at_read in (True, False):
+        case.ready(0)
+        case.go()
+        for _ in range(2):
+            stray_failure(case, None)
+        case.expect_failure(model.STATUS_MARKER_MISMATCH, comment="list held in the output")
+        case.open_sequence()
+        case.errors.step(failed=1)
+        stray_failure(case, DROPPED_MARK)
+        case.expect_failure(model.STATUS_MARKER_MISMATCH, drops=1,
+                            comment="list that replaced a waiting one in the cycle of a clear")
+        if at_read:
+            case.idle(DROPPED_READ_IDLE)
+            case.coincide(DROPPED_AT_READ)
+            case.read(REG_ERRORS, dropped=1)
+        else:
+            case.idle(DROPPED_WRITE_IDLE)
+            case.coincide(DROPPED_AT_WRITE)
+            case.write(REG_ERRORS, 0, dropped=1)
+        case.read(REG_ERRORS)
+        case.read(REG_ERRORS)
+        case.settle(100)
+        case.ready(1)
+        case.wait_packets()
+
+    # A read of ERRORS that waits behind a full reply register, with a
+    # failure while it waits. The first reply fills the output and the skid
+    # buffer, the second stays in the reply register, and the failed list
+    # goes out ahead of it.
+    case.raw_command(0x7 << 28, 1, 1)
+    case.errors.step(bad=1)
+    case.idle(10)
+    case.coincide(FAILED_WHILE_WAITING)
     case.ready(0)
+    case.read(REG_ID)
+    case.command([CMD_READ << 28 | REG_ID])
+    case.command([CMD_READ << 28 | REG_ERRORS])
     case.go()
-    for _ in range(2):
-        stray_failure(case, None)
-    case.expect_failure(model.STATUS_MARKER_MISMATCH, comment="list held in the output")
-    case.open_sequence()
-    case.errors.step(failed=1)
-    stray_failure(case, DROPPED_MARK)
-    case.expect_failure(model.STATUS_MARKER_MISMATCH, drops=1,
-                        comment="list that replaced a waiting one in the cycle of a clearing write")
-    case.idle(DROPPED_IDLE)
-    clear_and_check(case, dropped=1)
+    stray_failure(case, None)
     case.settle(100)
+    case.expect_failure(model.STATUS_MARKER_MISMATCH, comment="failure while a read waits")
+    case.expect_packet([(CMD_READ << 60) | REG_ID, model.ID_VALUE], comment="register 0x00")
+    case.expect_packet([(CMD_READ << 60) | REG_ERRORS, case.errors.read()],
+                       comment="read of ERRORS that waited")
     case.ready(1)
+    case.read(REG_ERRORS)
     case.wait_packets()
 
-    # saturation again after the clear
+    # saturation again, and a clearing write with every counter saturated
     failure_train(case, 258)
     for _ in range(256):
         case.raw_command(0xF << 28, 1, 1)
         case.errors.step(bad=1)
+    case.write(REG_ERRORS, 0xFFFFFFFF)
     case.read(REG_ERRORS)
+    case.read(REG_ID)
 
 
 def single(case):
--- a/tests/unit/host_tb.sv
+++ b/tests/unit/host_tb.sv
@@ -125,7 +125,7 @@
 
   function automatic logic [31:0] model_read(logic [7:0] addr);
     case (addr)
-      8'h00: return 32'h4642_0002;
+      8'h00: return 32'h4642_0003;
       8'h01: return {18'b0, model_cand_m1, 6'b0, model_tx_m1};
       8'h02: return {8'b0, model_noise};
       8'h03: return {20'b0, model_thresh};
@@ -232,11 +232,7 @@
         end
         8'h02: model_noise = value[23:0];
         8'h03: model_thresh = value[11:0];
-        8'h05: begin
-          model_bad = 0;
-          model_failed = 0;
-          model_dropped = 0;
-        end
+        8'h05: model_clear();
         default: begin
         end
       endcase
@@ -244,7 +240,14 @@
   endtask
 
   // ERRORS reads compare the dropped-list field only when asked, since it
-  // depends on result backpressure.
+  // depends on result backpressure. A read of ERRORS clears the model's
+  // counters once its packet is in, which is before the parser takes it.
+  task automatic model_clear();
+    model_bad = 0;
+    model_failed = 0;
+    model_dropped = 0;
+  endtask
+
   task automatic cmd_read(logic [7:0] addr, bit check_drops);
     logic [31:0] words[$];
     bit          whole;
@@ -261,6 +264,9 @@
         reply.mask[15:8] = 8'h00;
       end
       replies.push_back(reply);
+      if (addr == 8'h05) begin
+        model_clear();
+      end
     end
   endtask
 
@@ -564,6 +570,21 @@
     end
   endtask
 
+  // An event aimed at the cycle of a clearing read must meet it.
+  int coincide_check = 0;
+
+  always @(posedge clk) begin
+    if (coincide_check == 1 && !(u_host.errors_clear && u_host.reply_load && seq_failed)) begin
+      $display("FAIL: failed sequence and clearing read not in one cycle");
+      errors++;
+    end
+    if (coincide_check == 2 && !(u_host.errors_clear && u_host.reply_load && u_host.replace)) begin
+      $display("FAIL: dropped list and clearing read not in one cycle");
+      errors++;
+    end
+    coincide_check <= 0;
+  end
+
   initial begin
     repeat (WATCHDOG_CYCLES) @(posedge clk);
     $display("FAIL: watchdog after %0d cycles", WATCHDOG_CYCLES);
@@ -619,7 +640,7 @@
     int          first_seq;
     int          order[$];
     int          bad_kind;
-    logic [7:0]  address;
+    reply_t      reply;
     bit          open_packet;
     longint      list_cycle;
     int          list_latency;
@@ -697,6 +718,86 @@
     cmd_read(8'h05, 1'b1);
     drain();
 
+    // A read of ERRORS clears all three counters, and a read of another
+    // address or a bank read clears nothing.
+    cmd_bad(1);
+    seq_failed = 1'b1;
+    @(negedge clk);
+    seq_failed = 1'b0;
+    model_failed++;
+    cmd_read(8'h04, 1'b1);
+    cmd_bank_read(2'd1, 8'h05);
+    cmd_read(8'h05, 1'b1);
+    cmd_read(8'h05, 1'b1);
+    drain();
+
+    // bad packets just before and just after a clearing read
+    cmd_bad(0);
+    cmd_read(8'h05, 1'b1);
+    cmd_bad(3);
+    cmd_read(8'h05, 1'b1);
+    cmd_read(8'h05, 1'b1);
+    drain();
+
+    // A failed sequence, then a dropped list, in the cycle in which a read
+    // of ERRORS is taken. Both count after the clear. The parser takes the
+    // read in the cycle after the word is accepted, which is the cycle in
+    // which cmd_read returns.
+    cmd_read(8'h05, 1'b1);
+    seq_failed = 1'b1;
+    coincide_check = 1;
+    @(negedge clk);
+    seq_failed = 1'b0;
+    model_failed++;
+    cmd_read(8'h05, 1'b1);
+    drain();
+    ready_percent = 0;
+    send_list(1);
+    idle(4);
+    send_list(1);
+    cmd_read(8'h05, 1'b1);
+    coincide_check = 2;
+    send_list(1);
+    idle(4);
+    ready_percent = 100;
+    drain();
+    cmd_read(8'h05, 1'b1);
+    cmd_read(8'h05, 1'b1);
+    drain();
+
+    // A read of ERRORS that waits behind a full reply register clears
+    // nothing until it is taken, so a failure while it waits is in its value.
+    cmd_bad(0);
+    ready_percent = 0;
+    idle(2);
+    cmd_read(8'h00, 1'b1);
+    cmd_read(8'h00, 1'b1);
+    send_word({4'h2, 20'h0, 8'h05}, 1'b1, 1'b1, word_epoch);
+    idle(6);
+    if (!u_host.reply_valid || u_host.reply_load || !u_host.head_valid) begin
+      $display("FAIL: read of ERRORS not waiting for the reply register");
+      errors++;
+    end
+    seq_failed = 1'b1;
+    @(posedge clk);
+    if (u_host.errors_clear) begin
+      $display("FAIL: a waiting read of ERRORS cleared the counters");
+      errors++;
+    end
+    @(negedge clk);
+    seq_failed = 1'b0;
+    model_failed++;
+    reply.header = {4'h2, 52'b0, 8'h05};
+    reply.data = {32'b0, model_read(8'h05)};
+    reply.mask = '1;
+    replies.push_back(reply);
+    model_clear();
+    idle(4);
+    ready_percent = 100;
+    drain();
+    cmd_read(8'h05, 1'b1);
+    drain();
+
     // a list with res_ready high, and its latency to the last beat
     list_cycle = cycle;
     send_list(0);
@@ -771,10 +872,7 @@
           for (int n = 0; n < 150; n++) begin
             case ($urandom_range(0, 9))
               0, 1: begin
-                // The model counts a dropped list when it arrives, so a
-                // clear here could race one still on its way.
-                address = 8'($urandom_range(0, 5));
-                cmd_write((address == 8'h05) ? 8'h06 : address, $urandom);
+                cmd_write(8'($urandom_range(0, 6)), $urandom);
                 open_packet = 1'b0;
               end
               2, 3, 4: begin
@@ -805,8 +903,11 @@
           end
         end
       join
+      // The model counts a dropped list when the list arrives, so the
+      // field is compared only after a read has cleared both.
       ready_percent = 100;
       drain();
+      cmd_read(8'h05, 1'b0);
       cmd_read(8'h05, 1'b1);
       drain();
     end
