// Unit testbench for brp_host
`timescale 1ns / 1ps

module host_tb;

  localparam int WATCHDOG_CYCLES = 200000;
  localparam int RESET_CYCLES = 14;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic reset_early;
  logic reset;

  always #0.5 clk = ~clk;

  logic [31:0]      cmd_data = '0;
  logic             cmd_first = 1'b0;
  logic             cmd_last = 1'b0;
  logic             cmd_valid = 1'b0;
  logic             cmd_ready;
  logic [63:0]      res_data;
  logic             res_first;
  logic             res_last;
  logic             res_valid;
  logic             res_ready = 1'b1;

  logic             list_valid = 1'b0;
  logic [15:0]      list_seq = '0;
  logic [5:0]       list_status = '0;
  logic [6:0]       list_ranked = '0;
  logic [3:0]       list_count = '0;
  logic [1:0]       list_tx_m1 = '0;
  logic [7:0]       list_drops = '0;
  logic [7:0][20:0] list_entry = '0;

  logic             bank_rd_req;
  logic [1:0]       bank_rd_chain;
  logic [7:0]       bank_rd_addr;
  logic             bank_rd_ack = 1'b0;
  logic [63:0]      bank_rd_data = '0;

  logic [1:0]       cfg_tx_m1;
  logic [5:0]       cfg_cand_m1;
  logic [23:0]      cfg_noise;
  logic [11:0]      cfg_thresh;

  logic [3:0]       lane_up = 4'b1010;
  logic             seq_open = 1'b1;
  logic [15:0]      seq_started = 16'h1234;
  logic             seq_failed = 1'b0;

  brp_reset_sync u_reset (
    .clk         (clk),
    .rst_n       (rst_n),
    .reset_early (reset_early),
    .reset       (reset)
  );

  brp_host u_host (
    .clk           (clk),
    .reset_early   (reset_early),
    .reset         (reset),
    .cmd_data      (cmd_data),
    .cmd_first     (cmd_first),
    .cmd_last      (cmd_last),
    .cmd_valid     (cmd_valid),
    .cmd_ready     (cmd_ready),
    .res_data      (res_data),
    .res_first     (res_first),
    .res_last      (res_last),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .list_valid    (list_valid),
    .list_seq      (list_seq),
    .list_status   (list_status),
    .list_ranked   (list_ranked),
    .list_count    (list_count),
    .list_tx_m1    (list_tx_m1),
    .list_drops    (list_drops),
    .list_entry    (list_entry),
    .bank_rd_req   (bank_rd_req),
    .bank_rd_chain (bank_rd_chain),
    .bank_rd_addr  (bank_rd_addr),
    .bank_rd_ack   (bank_rd_ack),
    .bank_rd_data  (bank_rd_data),
    .cfg_tx_m1     (cfg_tx_m1),
    .cfg_cand_m1   (cfg_cand_m1),
    .cfg_noise     (cfg_noise),
    .cfg_thresh    (cfg_thresh),
    .lane_up       (lane_up),
    .seq_open      (seq_open),
    .seq_started   (seq_started),
    .seq_failed    (seq_failed)
  );

  int     errors = 0;
  longint cycle = 0;
  longint reset_cycle = 0;
  longint accept_cycle = 0;

  // A reset starts a new epoch. Packets, replies and lists of an older
  // epoch are lost.
  int epoch = 0;

  // Register model, updated when a command's last word is accepted
  logic [1:0]  model_tx_m1;
  logic [5:0]  model_cand_m1;
  logic [23:0] model_noise;
  logic [11:0] model_thresh;
  int          model_bad;
  int          model_failed;
  int          model_dropped;
  bit          model_synced;

  task automatic model_reset();
    model_tx_m1 = 2'd3;
    model_cand_m1 = 6'd63;
    model_noise = '0;
    model_thresh = 12'h800;
    model_bad = 0;
    model_failed = 0;
    model_dropped = 0;
    model_synced = 1'b0;
  endtask

  function automatic logic [31:0] model_read(logic [7:0] addr);
    case (addr)
      8'h00: return 32'h4642_0001;
      8'h01: return {18'b0, model_cand_m1, 6'b0, model_tx_m1};
      8'h02: return {8'b0, model_noise};
      8'h03: return {20'b0, model_thresh};
      8'h04: return {seq_started, 11'b0, seq_open, lane_up};
      8'h05: return {8'b0, 8'(model_bad > 255 ? 255 : model_bad), 8'(model_dropped > 255 ? 255 : model_dropped), 8'(model_failed > 255 ? 255 : model_failed)};
      default: return '0;
    endcase
  endfunction

  function automatic logic [63:0] bank_word(logic [1:0] chain, logic [7:0] addr);
    return {chain, addr, 22'h2A5C3, ~addr, ~chain, addr, 14'h1F0F};
  endfunction

  // Expected replies, in command order
  typedef struct {
    logic [63:0] header;
    logic [63:0] data;
    logic [63:0] mask;
  } reply_t;

  reply_t replies[$];

  // Lists handed to the host, oldest first
  typedef struct {
    logic [15:0]      seq;
    logic [5:0]       status;
    logic [6:0]       ranked;
    logic [3:0]       count;
    logic [1:0]       tx_m1;
    logic [7:0]       drops;
    logic [7:0][20:0] entry;
  } list_t;

  list_t lists[$];
  int    next_seq = 0;
  int    drops_max = 2;

  // Received packets, for the order checks: type and sequence or address
  int received_log[$];
  int lists_received = 0;
  int replies_received = 0;
  int lists_dropped_seen = 0;

  // Command driver
  int bubble_max = 0;

  task automatic idle(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // Returns the epoch in which the word was accepted, or -1 when a reset
  // took it.
  task automatic send_word(logic [31:0] data, bit first, bit last, output int accepted_epoch);
    int prior_epoch;
    if (bubble_max > 0) begin
      idle($urandom_range(0, bubble_max));
    end
    cmd_valid = 1'b1;
    cmd_data = data;
    cmd_first = first;
    cmd_last = last;
    while (!cmd_ready) begin
      @(negedge clk);
    end
    prior_epoch = epoch;
    @(negedge clk);
    accepted_epoch = (prior_epoch == epoch) ? epoch : -1;
    cmd_valid = 1'b0;
    cmd_data = 'x;
    cmd_first = 1'bx;
    cmd_last = 1'bx;
  endtask

  // Sends a packet and reports whether all of it was accepted in one epoch.
  task automatic send_packet(logic [31:0] words[$], bit with_first, bit with_last, output bit whole);
    int first_epoch;
    int word_epoch;
    whole = 1'b1;
    first_epoch = epoch;
    for (int i = 0; i < words.size(); i++) begin
      send_word(words[i], with_first && (i == 0), with_last && (i == words.size() - 1), word_epoch);
      if (i == 0) begin
        first_epoch = word_epoch;
      end
      if ((word_epoch != first_epoch) || (word_epoch < 0)) begin
        whole = 1'b0;
      end
    end
    if (whole && with_first) begin
      model_synced = 1'b1;
    end
  endtask

  task automatic cmd_write(logic [7:0] addr, logic [31:0] value);
    logic [31:0] words[$];
    bit          whole;
    words = '{{4'h1, 20'($urandom), addr}, value};
    send_packet(words, 1'b1, 1'b1, whole);
    if (whole) begin
      case (addr)
        8'h01: begin
          model_tx_m1 = value[1:0];
          model_cand_m1 = value[13:8];
        end
        8'h02: model_noise = value[23:0];
        8'h03: model_thresh = value[11:0];
        default: begin
        end
      endcase
    end
  endtask

  // ERRORS reads compare the dropped-list field only when asked, since it
  // depends on result backpressure.
  task automatic cmd_read(logic [7:0] addr, bit check_drops);
    logic [31:0] words[$];
    bit          whole;
    reply_t      reply;
    logic [31:0] value;
    words = '{{4'h2, 20'($urandom), addr}};
    value = model_read(addr);
    send_packet(words, 1'b1, 1'b1, whole);
    if (whole) begin
      reply.header = {4'h2, 52'b0, addr};
      reply.data = {32'b0, value};
      reply.mask = '1;
      if ((addr == 8'h05) && !check_drops) begin
        reply.mask[15:8] = 8'h00;
      end
      replies.push_back(reply);
    end
  endtask

  task automatic cmd_bank_read(logic [1:0] chain, logic [7:0] addr);
    logic [31:0] words[$];
    bit          whole;
    reply_t      reply;
    words = '{{4'h3, 18'($urandom), chain, addr}};
    send_packet(words, 1'b1, 1'b1, whole);
    if (whole) begin
      reply.header = {4'h3, 50'b0, chain, addr};
      reply.data = bank_word(chain, addr);
      reply.mask = '1;
      replies.push_back(reply);
    end
  endtask

  // Bad packets, one count each: 0 unknown opcode, 1 one-word write,
  // 2 three-word write, 3 two-word read, 4 two-word bank read, 5 no
  // cmd_first, 6 write cut by the next header, 7 unknown opcode of three
  // words cut by the next header
  task automatic cmd_bad(int kind);
    logic [31:0] words[$];
    bit          whole;
    bit          counted;
    logic [3:0]  opcode;
    opcode = 4'($urandom_range(4, 15));
    if ($urandom_range(0, 1) != 0) begin
      opcode = 4'h0;
    end
    counted = 1'b1;
    case (kind)
      0: begin
        words = '{{opcode, 28'($urandom)}};
        repeat ($urandom_range(0, 3)) words.push_back($urandom);
        send_packet(words, 1'b1, 1'b1, whole);
      end
      1: begin
        words = '{{4'h1, 20'($urandom), 8'h02}};
        send_packet(words, 1'b1, 1'b1, whole);
      end
      2: begin
        words = '{{4'h1, 20'($urandom), 8'h02}, $urandom, $urandom};
        send_packet(words, 1'b1, 1'b1, whole);
      end
      3: begin
        words = '{{4'h2, 20'($urandom), 8'h00}, $urandom};
        send_packet(words, 1'b1, 1'b1, whole);
      end
      4: begin
        words = '{{4'h3, 20'($urandom), 8'h00}, $urandom};
        send_packet(words, 1'b1, 1'b1, whole);
      end
      5: begin
        words = '{{4'h2, 20'($urandom), 8'h00}};
        repeat ($urandom_range(0, 2)) words.push_back($urandom);
        send_packet(words, 1'b0, 1'b1, whole);
        counted = model_synced;
      end
      6: begin
        words = '{{4'h1, 20'($urandom), 8'h02}};
        send_packet(words, 1'b1, 1'b0, whole);
      end
      default: begin
        words = '{{opcode, 28'($urandom)}, $urandom, $urandom};
        send_packet(words, 1'b1, 1'b0, whole);
      end
    endcase
    if (whole && counted) begin
      model_bad++;
    end
  endtask

  // List source
  task automatic send_list(int failed);
    list_t list;
    list.seq = 16'(next_seq);
    next_seq++;
    list.tx_m1 = 2'($urandom);
    list.drops = ($urandom_range(0, 3) == 0) ? 8'($urandom_range(0, drops_max)) : 8'd0;
    list.entry = '0;
    if (failed != 0) begin
      list.status = {5'($urandom_range(1, 31)), 1'b1};
      list.ranked = '0;
      list.count = '0;
    end else begin
      list.status = '0;
      list.ranked = 7'($urandom_range(1, 64));
      list.count = 4'($urandom_range(0, 8));
      for (int i = 0; i < 8; i++) begin
        if (i < int'(list.count)) begin
          list.entry[i] = {1'b1, 20'($urandom)};
        end
      end
    end
    list_valid = 1'b1;
    list_seq = list.seq;
    list_status = list.status;
    list_ranked = list.ranked;
    list_count = list.count;
    list_tx_m1 = list.tx_m1;
    list_drops = list.drops;
    list_entry = list.entry;
    if (epoch >= 0) begin
      lists.push_back(list);
    end
    @(negedge clk);
    list_valid = 1'b0;
    list_seq = 'x;
    list_drops = 'x;
    list_entry = 'x;
  endtask

  // Bank responder: acknowledges after a random delay, then waits a cycle
  // for the request to drop.
  int          bank_state = 0;
  int          bank_delay = 0;
  logic [1:0]  bank_chain;
  logic [7:0]  bank_addr;
  int          bank_max_delay = 8;

  always @(posedge clk) begin
    bank_rd_ack <= 1'b0;
    if (reset) begin
      bank_state <= 0;
    end else begin
      case (bank_state)
        0: begin
          if (bank_rd_req) begin
            bank_state <= 1;
            bank_delay <= $urandom_range(0, bank_max_delay);
            bank_chain <= bank_rd_chain;
            bank_addr <= bank_rd_addr;
          end
        end
        1: begin
          if (!bank_rd_req || (bank_rd_chain != bank_chain) || (bank_rd_addr != bank_addr)) begin
            $display("FAIL: bank request changed prior_epoch its acknowledge");
            errors++;
          end
          if (bank_delay == 0) begin
            bank_rd_ack <= 1'b1;
            bank_rd_data <= bank_word(bank_chain, bank_addr);
            bank_state <= 2;
          end else begin
            bank_delay <= bank_delay - 1;
          end
        end
        default: begin
          bank_state <= 0;
        end
      endcase
    end
  end

  // Result monitor
  logic [63:0] packet[$];
  bit          hold_check = 1'b0;
  logic [65:0] hold_beat;

  task automatic check_packet();
    logic [3:0] packet_type;
    reply_t     reply;
    list_t      list;
    int         dropped;
    bit         found;
    bit         bad;
    logic [63:0] beat;
    packet_type = packet[0][63:60];
    if ((packet_type == 4'h2) || (packet_type == 4'h3)) begin
      replies_received++;
      received_log.push_back(int'(packet_type) * 65536 + int'(packet[0][9:0]));
      if (packet.size() != 2) begin
        $display("FAIL: reply of %0d beats", packet.size());
        errors++;
      end else if (replies.size() == 0) begin
        $display("FAIL: unexpected reply %h", packet[0]);
        errors++;
      end else begin
        reply = replies.pop_front();
        if ((packet[0] != reply.header) || ((packet[1] & reply.mask) != (reply.data & reply.mask))) begin
          $display("FAIL: reply %h %h, expected %h %h", packet[0], packet[1], reply.header, reply.data);
          errors++;
        end
      end
    end else if (packet_type == 4'h1) begin
      lists_received++;
      received_log.push_back(65536 + int'(packet[0][47:32]));
      if (packet.size() != 9) begin
        $display("FAIL: list of %0d beats", packet.size());
        errors++;
        return;
      end
      dropped = 0;
      found = 1'b0;
      while (lists.size() != 0) begin
        list = lists.pop_front();
        if (list.seq == packet[0][47:32]) begin
          found = 1'b1;
          break;
        end
        dropped += 1 + int'(list.drops);
        lists_dropped_seen++;
      end
      if (!found) begin
        $display("FAIL: list %0d was never handed over", packet[0][47:32]);
        errors++;
        return;
      end
      dropped += int'(list.drops);
      model_dropped += dropped;
      if (dropped > 255) begin
        dropped = 255;
      end
      bad = packet[0] != {4'h1, 12'b0, list.seq, 8'(dropped), 2'b0, list.status, 1'b0, list.ranked, list.count, 2'b0, list.tx_m1};
      for (int i = 0; i < 8; i++) begin
        beat = {list.entry[i][20], 9'b0, list.entry[i][19:14], 4'b0, list.entry[i][13:2], 30'b0, list.entry[i][1:0]};
        bad |= packet[i + 1] != beat;
      end
      if (bad) begin
        $display("FAIL: list %0d with %0d drops differs", list.seq, dropped);
        for (int i = 0; i < 9; i++) begin
          $display("  beat %0d %h", i, packet[i]);
        end
        errors++;
      end
    end else begin
      $display("FAIL: packet of type %0d", packet_type);
      errors++;
    end
  endtask

  // The ports are undefined at power-up until the first reset has passed
  // its synchronizer.
  bit started = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (reset === 1'b1) begin
      started <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (started) begin
      monitor_ports();
    end
  end

  task automatic monitor_ports();
    // no control output is unknown after the first reset, nor a beat
    if ($isunknown({cmd_ready, res_valid, bank_rd_req})) begin
      $display("FAIL: unknown control output");
      errors++;
    end
    if (res_valid && $isunknown({res_first, res_last, res_data})) begin
      $display("FAIL: unknown result beat");
      errors++;
    end

    // no port accepts a transfer while the logic is in reset
    if (reset && (cmd_ready || res_valid)) begin
      $display("FAIL: cmd_ready %0d res_valid %0d in reset", cmd_ready, res_valid);
      errors++;
    end

    // a beat is never withdrawn or changed while it waits
    if (hold_check && (!res_valid || ({res_first, res_last, res_data} != hold_beat))) begin
      $display("FAIL: result beat withdrawn or changed prior_epoch res_ready");
      errors++;
    end
    hold_check <= res_valid && !res_ready && !reset_early;
    hold_beat <= {res_first, res_last, res_data};

    if (reset) begin
      reset_cycle <= cycle;
    end
    if (cmd_valid && cmd_ready) begin
      accept_cycle <= cycle;
    end

    if (res_valid && res_ready) begin
      if (res_first != (packet.size() == 0)) begin
        $display("FAIL: res_first %0d at beat %0d", res_first, packet.size());
        errors++;
        packet.delete();
      end
      packet.push_back(res_data);
      if (res_last) begin
        check_packet();
        packet.delete();
      end
    end

    if (reset_early && !reset) begin
      epoch <= epoch + 1;
      packet.delete();
      replies.delete();
      lists.delete();
      model_reset();
    end
  endtask

  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    $display("FAIL: watchdog after %0d cycles", WATCHDOG_CYCLES);
    $finish;
  end

  // Waits until every expected reply and the newest list have left.
  task automatic drain();
    int cycles;
    cycles = 0;
    while (((replies.size() != 0) || (lists.size() != 0) || res_valid || (packet.size() != 0)) && (cycles < 5000)) begin
      @(negedge clk);
      cycles++;
    end
    idle(20);
    if ((replies.size() != 0) || (lists.size() != 0)) begin
      $display("FAIL: %0d replies and %0d lists missing", replies.size(), lists.size());
      errors++;
      replies.delete();
      lists.delete();
    end
  endtask

  task automatic pin_reset(int cycles);
    rst_n = 1'b0;
    idle(cycles);
    rst_n = 1'b1;
  endtask

  task automatic expect_log(int expected[$], string name);
    if (received_log != expected) begin
      $display("FAIL: %s: packet order differs", name);
      foreach (received_log[i]) begin
        $display("  got %h", received_log[i]);
      end
      foreach (expected[i]) begin
        $display("  expected %h", expected[i]);
      end
      errors++;
    end
  endtask

  // Random res_ready
  int ready_percent = 100;

  always @(negedge clk) begin
    res_ready <= ($urandom_range(1, 100) <= ready_percent);
  end

  // Tests
  initial begin
    int          word_epoch;
    int          first_seq;
    int          order[$];
    int          bad_kind;
    bit          open_packet;
    longint      list_cycle;
    int          list_latency;

    model_reset();
    idle(RESET_CYCLES);
    rst_n = 1'b1;
    @(negedge reset);
    @(negedge clk);

    // register reset values, unused and unknown addresses
    for (int addr = 0; addr < 8; addr++) begin
      cmd_read(8'(addr), 1'b1);
    end
    cmd_read(8'hFF, 1'b1);
    drain();

    // writes, masked fields and ignored addresses
    cmd_write(8'h01, 32'hFFFF_FFFF);
    cmd_write(8'h02, 32'hFFFF_FFFF);
    cmd_write(8'h03, 32'hFFFF_FFFF);
    cmd_write(8'h00, 32'h0);
    cmd_write(8'h04, 32'hFFFF_FFFF);
    cmd_write(8'h05, 32'hFFFF_FFFF);
    cmd_write(8'h77, 32'hFFFF_FFFF);
    for (int addr = 0; addr < 6; addr++) begin
      cmd_read(8'(addr), 1'b1);
    end
    cmd_write(8'h01, 32'h0000_2A01);
    cmd_write(8'h02, 32'h0012_3456);
    cmd_write(8'h03, 32'h0000_0F9C);
    cmd_read(8'h01, 1'b1);
    cmd_read(8'h02, 1'b1);
    cmd_read(8'h03, 1'b1);
    drain();
    if ((cfg_tx_m1 != 2'd1) || (cfg_cand_m1 != 6'h2A) || (cfg_noise != 24'h123456) || (cfg_thresh != 12'hF9C)) begin
      $display("FAIL: configuration outputs %0d %0d %h %h", cfg_tx_m1, cfg_cand_m1, cfg_noise, cfg_thresh);
      errors++;
    end

    // status inputs and failed-sequence counter
    lane_up = 4'b0101;
    seq_open = 1'b0;
    seq_started = 16'hBEEF;
    for (int i = 0; i < 3; i++) begin
      seq_failed = 1'b1;
      @(negedge clk);
      seq_failed = 1'b0;
      idle(2);
    end
    model_failed = 3;
    cmd_read(8'h04, 1'b1);
    cmd_read(8'h05, 1'b1);
    drain();

    // bank reads, with slow and immediate acknowledges
    for (int i = 0; i < 8; i++) begin
      bank_max_delay = (i < 4) ? 0 : 30;
      cmd_bank_read(2'($urandom), 8'($urandom));
    end
    drain();
    bank_max_delay = 8;

    // every bad packet kind, each followed by a good read
    for (int kind = 0; kind < 8; kind++) begin
      cmd_bad(kind);
      cmd_read(8'h05, 1'b1);
    end
    drain();

    // a list with res_ready high, and its latency to the last beat
    list_cycle = cycle;
    send_list(0);
    while (!(res_valid && res_ready && res_last)) begin
      @(negedge clk);
    end
    list_latency = int'(cycle - list_cycle);
    if (list_latency > 10) begin
      $display("FAIL: last beat %0d cycles after list_valid", list_latency);
      errors++;
    end
    send_list(1);
    drain();

    // a list arriving while another is half sent, and a newer one
    // replacing the waiting list
    received_log.delete();
    ready_percent = 0;
    idle(2);
    first_seq = next_seq;
    send_list(0);
    idle(4);
    send_list(0);
    idle(3);
    send_list(1);
    idle(3);
    ready_percent = 100;
    drain();
    order = '{65536 + first_seq, 65536 + first_seq + 2};
    expect_log(order, "replaced list");
    cmd_read(8'h05, 1'b1);
    drain();

    // a waiting list goes ahead of a waiting reply
    received_log.delete();
    ready_percent = 0;
    idle(2);
    first_seq = next_seq;
    send_list(0);
    idle(2);
    cmd_read(8'h00, 1'b1);
    idle(2);
    send_list(0);
    idle(4);
    ready_percent = 100;
    drain();
    order = '{65536 + first_seq, 65536 + first_seq + 1, 2 * 65536};
    expect_log(order, "list prior_epoch reply");

    // a reply whose header has left finishes prior_epoch a new list
    received_log.delete();
    ready_percent = 0;
    idle(2);
    cmd_read(8'h01, 1'b1);
    idle(4);
    first_seq = next_seq;
    send_list(0);
    idle(4);
    ready_percent = 100;
    drain();
    order = '{2 * 65536 + 1, 65536 + first_seq};
    expect_log(order, "reply prior_epoch list");

    // random traffic with backpressure and bubbles
    for (int round = 0; round < 3; round++) begin
      ready_percent = (round == 0) ? 70 : ((round == 1) ? 30 : 5);
      bubble_max = round;
      drops_max = (round == 2) ? 255 : 2;
      open_packet = 1'b0;
      fork
        begin
          for (int n = 0; n < 150; n++) begin
            case ($urandom_range(0, 9))
              0, 1: begin
                cmd_write(8'($urandom_range(0, 6)), $urandom);
                open_packet = 1'b0;
              end
              2, 3, 4: begin
                cmd_read(8'($urandom_range(0, 6)), 1'b0);
                open_packet = 1'b0;
              end
              5, 6: begin
                cmd_bank_read(2'($urandom), 8'($urandom));
                open_packet = 1'b0;
              end
              default: begin
                // Words without cmd_first after an open packet belong to it,
                // so kind 5 only follows a closed packet.
                bad_kind = $urandom_range(0, 7);
                if (open_packet && (bad_kind == 5)) begin
                  bad_kind = 0;
                end
                cmd_bad(bad_kind);
                open_packet = (bad_kind == 6) || (bad_kind == 7);
              end
            endcase
          end
        end
        begin
          for (int n = 0; n < 40; n++) begin
            idle($urandom_range(0, 60));
            send_list(int'($urandom_range(0, 3) == 0));
          end
        end
      join
      ready_percent = 100;
      drain();
      cmd_read(8'h05, 1'b1);
      drain();
    end

    // reset in the middle of a write: the payload comes in the first cycle
    // after the reset and is discarded, and a read follows
    cmd_write(8'h02, 32'h0000_0055);
    drain();
    send_word({4'h1, 20'h0, 8'h02}, 1'b1, 1'b0, word_epoch);
    fork
      pin_reset(RESET_CYCLES);
    join_none
    @(posedge reset);
    @(negedge clk);
    send_word(32'h0000_0099, 1'b0, 1'b1, word_epoch);
    if ((word_epoch != epoch) || (accept_cycle != reset_cycle + 1)) begin
      $display("FAIL: payload after the reset not taken in the first cycle");
      errors++;
    end
    cmd_read(8'h02, 1'b1);
    cmd_read(8'h05, 1'b1);
    drain();

    // reset with a list half sent; a read header and a list in the first
    // cycle after the reset
    ready_percent = 50;
    send_list(0);
    send_list(0);
    idle(5);
    fork
      pin_reset(RESET_CYCLES);
      begin
        @(posedge reset);
        @(negedge reset);
        @(negedge clk);
        if (!cmd_ready) begin
          $display("FAIL: cmd_ready low in the first cycle after reset");
          errors++;
        end
        fork
          cmd_read(8'h01, 1'b1);
          send_list(1);
        join
      end
    join
    drain();
    ready_percent = 100;

    // reset during every beat of a list and of a reply
    for (int beat = 0; beat < 9; beat++) begin
      ready_percent = 100;
      send_list(0);
      idle(beat);
      pin_reset(RESET_CYCLES);
      @(negedge reset);
      @(negedge clk);
      cmd_read(8'h03, 1'b1);
      drain();
    end

    // reset inside the command buffer with res_ready low
    ready_percent = 0;
    fork
      begin
        for (int i = 0; i < 6; i++) begin
          cmd_read(8'h00, 1'b1);
        end
      end
      begin
        idle(6);
        pin_reset(RESET_CYCLES);
      end
    join
    ready_percent = 100;
    drain();
    cmd_read(8'h05, 1'b1);
    drain();

    $display("host_tb: %0d replies, %0d lists, %0d lists replaced, %0d resets", replies_received, lists_received, lists_dropped_seen, epoch);
    $display("host_tb: last list beat %0d cycles after list_valid", list_latency);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
