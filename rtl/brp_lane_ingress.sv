// One lane of elastic buffer. The write side registers the lane inputs on
// lane_clk, writes every valid word into the buffer and flags the first word
// written after a drop. The read side on core_clk prefetches through the
// registered memory read into a head register, so the deskew sees the oldest
// word and can pop one every cycle.
module brp_lane_ingress (
  input  logic        lane_clk,
  input  logic        wr_reset,
  input  logic        lane_valid,
  input  logic        lane_marker,
  input  logic [23:0] lane_data,

  input  logic        core_clk,
  input  logic        rd_reset,
  output logic        head_valid,
  output logic [25:0] head_word,
  input  logic        pop,
  output logic        rd_up
);

  logic [5:0]  rd_gray_q;
  logic [5:0]  wr_gray_q;
  logic        mem_wen;
  logic [4:0]  mem_waddr;
  logic [25:0] mem_wdata;
  logic        mem_ren;
  logic [4:0]  mem_raddr;
  logic [25:0] mem_rdata;

  // Write side, lane_clk

  // input register
  logic        wr_valid_q;
  logic        wr_marker_q;
  logic [23:0] wr_data_q;

  always_ff @(posedge lane_clk) begin
    if (wr_reset) begin
      wr_valid_q <= 1'b0;
    end else begin
      wr_valid_q <= lane_valid;
    end
    wr_marker_q <= lane_marker;
    wr_data_q   <= lane_data;
  end

  // read pointer into the lane domain
  logic [5:0] wr_rd_gray;

  brp_sync2 #(.WIDTH(6)) u_wr_sync (
    .clk (lane_clk),
    .d   (rd_gray_q),
    .q   (wr_rd_gray)
  );

  // The write side comes up once both pointers have read zero together, at
  // least eight cycles after its reset began, so a zero seen while both sides
  // are in reset counts. An earlier zero can be the read pointer passing
  // through zero before the write side's reset value has reached the read
  // side, and the wait covers that round trip. A reset of minimum length
  // lasts longer than the wait.
  logic       wr_reset_q;
  logic [3:0] wr_settle_q;
  logic       wr_settled;
  logic       wr_rd_zero;
  logic       wr_ready_q;
  logic       wr_up;

  assign wr_settled = wr_settle_q[3];
  assign wr_rd_zero = (wr_rd_gray == 6'd0);

  always_ff @(posedge lane_clk) begin
    wr_reset_q <= wr_reset;
    if (wr_reset && !wr_reset_q) begin
      wr_settle_q <= 4'd0;
      wr_ready_q <= 1'b0;
    end else begin
      if (!wr_settled) begin
        wr_settle_q <= wr_settle_q + 4'd1;
      end
      if (wr_settled && wr_rd_zero && (wr_gray_q == 6'd0)) begin
        wr_ready_q <= 1'b1;
      end
    end
  end

  assign wr_up = ~wr_reset & wr_ready_q;

  // write pointer and full

  // Full covers any distance of 32 words or more, not just 32. A read side
  // reset alone leaves the pointers further apart than the buffer holds, and
  // the writer must then wait until the read side has discarded its way back.
  // The read pointer is turned to binary in a register of its own, which
  // only makes the writer see the buffer one cycle fuller.
  logic [5:0] wr_bin_q;
  logic [5:0] wr_bin_next;
  logic [5:0] wr_rd_bin_q;
  logic       wr_full;
  logic       wr_write;
  logic       wr_drop;

  always_ff @(posedge lane_clk) begin
    for (int bit_index = 0; bit_index < 6; bit_index++) begin
      wr_rd_bin_q[bit_index] <= ^(wr_rd_gray >> bit_index);
    end
  end

  assign wr_full = (6'(wr_bin_q - wr_rd_bin_q) >= 6'd32);
  assign wr_write = wr_valid_q & wr_up & ~wr_full;
  assign wr_drop = wr_valid_q & ~wr_reset & ~wr_write;
  assign wr_bin_next = wr_bin_q + 6'd1;

  always_ff @(posedge lane_clk) begin
    if (wr_reset) begin
      wr_bin_q  <= 6'd0;
      wr_gray_q <= 6'd0;
    end else if (wr_write) begin
      wr_bin_q  <= wr_bin_next;
      wr_gray_q <= wr_bin_next ^ (wr_bin_next >> 1);
    end
  end

  // lost-word flag for the next written word
  logic wr_lost_q;

  always_ff @(posedge lane_clk) begin
    if (wr_reset) begin
      wr_lost_q <= 1'b0;
    end else if (wr_drop) begin
      wr_lost_q <= 1'b1;
    end else if (wr_write) begin
      wr_lost_q <= 1'b0;
    end
  end

  assign mem_wen = wr_write;
  assign mem_waddr = wr_bin_q[4:0];
  assign mem_wdata = {wr_lost_q, wr_marker_q, wr_data_q};

  // Buffer

  brp_ebuf_mem u_mem (
    .wclk  (lane_clk),
    .wen   (mem_wen),
    .waddr (mem_waddr),
    .wdata (mem_wdata),
    .rclk  (core_clk),
    .ren   (mem_ren),
    .raddr (mem_raddr),
    .rdata (mem_rdata)
  );

  // Read side, core_clk

  // write pointer into the core domain
  logic [5:0] rd_wr_gray;

  brp_sync2 #(.WIDTH(6)) u_rd_sync (
    .clk (core_clk),
    .d   (wr_gray_q),
    .q   (rd_wr_gray)
  );

  // The read side comes up once the buffer is empty and the write pointer
  // has read zero, counted from the first cycle of its reset. Until then it
  // discards every word, because after a read-side reset alone the buffer
  // still holds words from before that reset.
  logic rd_reset_q;
  logic rd_wr_zero;
  logic rd_wr_seen_q;
  logic rd_ready_q;
  logic rd_empty;
  logic rd_live;

  assign rd_wr_zero = (rd_wr_gray == 6'd0);
  assign rd_empty = (rd_gray_q == rd_wr_gray);

  always_ff @(posedge core_clk) begin
    rd_reset_q <= rd_reset;
    if (rd_reset && !rd_reset_q) begin
      rd_wr_seen_q <= 1'b0;
      rd_ready_q <= 1'b0;
    end else begin
      if (rd_wr_zero) begin
        rd_wr_seen_q <= 1'b1;
      end
      if (rd_empty && (rd_wr_zero || rd_wr_seen_q)) begin
        rd_ready_q <= 1'b1;
      end
    end
  end

  assign rd_live = ~rd_reset & rd_ready_q;

  // read pointer, memory stage and head register
  logic [5:0]  rd_bin_q;
  logic [5:0]  rd_bin_next;
  logic        mem_valid_q;
  logic        head_valid_q;
  logic [25:0] head_word_q;
  logic        head_load;
  logic        rd_read;
  logic        rd_discard;

  assign head_load = mem_valid_q & (~head_valid_q | pop);
  assign rd_read = rd_live & ~rd_empty & (~mem_valid_q | head_load);
  assign rd_discard = ~rd_reset & ~rd_ready_q & ~rd_empty;
  assign rd_bin_next = rd_bin_q + 6'd1;

  always_ff @(posedge core_clk) begin
    if (rd_reset) begin
      rd_bin_q  <= 6'd0;
      rd_gray_q <= 6'd0;
    end else if (rd_read || rd_discard) begin
      rd_bin_q  <= rd_bin_next;
      rd_gray_q <= rd_bin_next ^ (rd_bin_next >> 1);
    end
  end

  always_ff @(posedge core_clk) begin
    if (rd_reset) begin
      mem_valid_q <= 1'b0;
    end else if (rd_read) begin
      mem_valid_q <= 1'b1;
    end else if (head_load) begin
      mem_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (rd_reset) begin
      head_valid_q <= 1'b0;
    end else if (head_load) begin
      head_valid_q <= 1'b1;
    end else if (pop) begin
      head_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (head_load) begin
      head_word_q <= mem_rdata;
    end
  end

  assign mem_ren = rd_read;
  assign mem_raddr = rd_bin_q[4:0];

  assign head_valid = head_valid_q & ~rd_reset;
  assign head_word = head_word_q;
  assign rd_up = rd_live;

endmodule
