// Host interface: command parser, registers, list registers and result packets
//
// Command words enter a two-entry buffer and the parser takes one word a
// cycle, holding a read until its reply is queued. Results are built one
// beat a cycle into a two-entry skid buffer whose output registers drive
// the res_* ports. At each packet boundary a waiting list goes first, then
// a waiting reply. cmd_ready and res_valid clear on reset_early, so both
// are already low in the first cycle in which the logic is in reset.
module brp_host (
  input  logic             clk,
  input  logic             reset_early,
  input  logic             reset,

  // command stream
  input  logic [31:0]      cmd_data,
  input  logic             cmd_first,
  input  logic             cmd_last,
  input  logic             cmd_valid,
  output logic             cmd_ready,

  // result stream
  output logic [63:0]      res_data,
  output logic             res_first,
  output logic             res_last,
  output logic             res_valid,
  input  logic             res_ready,

  // ranked list
  input  logic             list_valid,
  input  logic [15:0]      list_seq,
  input  logic [5:0]       list_status,
  input  logic [6:0]       list_ranked,
  input  logic [3:0]       list_count,
  input  logic [1:0]       list_tx_m1,
  input  logic [7:0]       list_drops,
  input  logic [7:0][20:0] list_entry,

  // bank readback
  output logic             bank_rd_req,
  output logic [1:0]       bank_rd_chain,
  output logic [7:0]       bank_rd_addr,
  input  logic             bank_rd_ack,
  input  logic [63:0]      bank_rd_data,

  // configuration to the deskew
  output logic [1:0]       cfg_tx_m1,
  output logic [5:0]       cfg_cand_m1,
  output logic [23:0]      cfg_noise,
  output logic [11:0]      cfg_thresh,

  // status from the deskew
  input  logic [3:0]       lane_up,
  input  logic             seq_open,
  input  logic [15:0]      seq_started,
  input  logic             seq_failed
);

  localparam logic [3:0] OP_WRITE = 4'h1;
  localparam logic [3:0] OP_READ = 4'h2;
  localparam logic [3:0] OP_BANK_READ = 4'h3;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CONFIG = 8'h01;
  localparam logic [7:0] ADDR_NOISE = 8'h02;
  localparam logic [7:0] ADDR_THRESHOLD = 8'h03;
  localparam logic [7:0] ADDR_STATUS = 8'h04;
  localparam logic [7:0] ADDR_ERRORS = 8'h05;

  localparam logic [31:0] ID_VALUE = 32'h4642_0001;

  typedef struct packed {
    logic        first;
    logic        last;
    logic [31:0] data;
  } command_t;

  typedef enum logic [1:0] {
    PARSE_SYNC,
    PARSE_HEADER,
    PARSE_PAYLOAD,
    PARSE_DISCARD
  } parse_state_t;

  typedef enum logic [1:0] {
    SEND_IDLE,
    SEND_LIST,
    SEND_REPLY
  } send_state_t;

  // Command buffer
  command_t [1:0] command_buffer;
  logic           command_wr;
  logic           command_rd;
  logic [1:0]     command_count;
  logic [1:0]     command_count_next;
  logic           command_push;
  logic           command_pop;
  command_t       head;
  logic           head_valid;

  assign command_push = cmd_valid & cmd_ready;
  assign head = command_buffer[command_rd];
  assign head_valid = command_count != 2'd0;
  assign command_count_next = command_count + {1'b0, command_push} - {1'b0, command_pop};

  always_ff @(posedge clk) begin
    if (command_push) begin
      command_buffer[command_wr].first <= cmd_first;
      command_buffer[command_wr].last <= cmd_last;
      command_buffer[command_wr].data <= cmd_data;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      command_wr <= 1'b0;
      command_rd <= 1'b0;
      command_count <= '0;
    end else begin
      command_wr <= command_wr ^ command_push;
      command_rd <= command_rd ^ command_pop;
      command_count <= command_count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_early) begin
      cmd_ready <= 1'b0;
    end else begin
      cmd_ready <= reset | (command_count_next != 2'd2);
    end
  end

  // Registers
  logic [1:0]  config_tx_m1;
  logic [5:0]  config_cand_m1;
  logic [23:0] noise;
  logic [11:0] threshold;
  logic [7:0]  failed_count;
  logic [7:0]  dropped_count;
  logic [7:0]  bad_count;
  logic [31:0] read_value;

  assign cfg_tx_m1 = config_tx_m1;
  assign cfg_cand_m1 = config_cand_m1;
  assign cfg_noise = noise;
  assign cfg_thresh = threshold;

  always_comb begin
    case (head.data[7:0])
      ADDR_ID:        read_value = ID_VALUE;
      ADDR_CONFIG:    read_value = {18'b0, config_cand_m1, 6'b0, config_tx_m1};
      ADDR_NOISE:     read_value = {8'b0, noise};
      ADDR_THRESHOLD: read_value = {20'b0, threshold};
      ADDR_STATUS:    read_value = {seq_started, 11'b0, seq_open, lane_up};
      ADDR_ERRORS:    read_value = {8'b0, bad_count, dropped_count, failed_count};
      default:        read_value = '0;
    endcase
  end

  // Parser
  parse_state_t parse_state;
  parse_state_t parse_next;
  logic [7:0]   write_addr;
  logic         write_now;
  logic         bad_packet;
  logic         reply_load;
  logic         bank_start;
  logic [3:0]   opcode;

  logic         reply_valid;
  logic         reply_bank;
  logic [9:0]   reply_field;
  logic [63:0]  reply_data;
  logic         reply_done;

  assign opcode = head.data[31:28];

  always_comb begin
    parse_next = parse_state;
    command_pop = 1'b0;
    write_now = 1'b0;
    bad_packet = 1'b0;
    reply_load = 1'b0;
    bank_start = 1'b0;
    if (head_valid) begin
      if (head.first & (parse_state != PARSE_HEADER)) begin
        // A word with cmd_first starts a new packet and is parsed in the
        // next cycle. Only a write that waits for its value counts here,
        // because a packet being discarded has been counted already.
        parse_next = PARSE_HEADER;
        bad_packet = parse_state == PARSE_PAYLOAD;
      end else begin
        case (parse_state)
          PARSE_SYNC: begin
            command_pop = 1'b1;
          end
          PARSE_HEADER: begin
            if (~head.first) begin
              command_pop = 1'b1;
              bad_packet = 1'b1;
              parse_next = head.last ? PARSE_HEADER : PARSE_DISCARD;
            end else if (opcode == OP_WRITE) begin
              command_pop = 1'b1;
              bad_packet = head.last;
              parse_next = head.last ? PARSE_HEADER : PARSE_PAYLOAD;
            end else if ((opcode == OP_READ) & head.last) begin
              command_pop = ~reply_valid;
              reply_load = ~reply_valid;
            end else if ((opcode == OP_BANK_READ) & head.last) begin
              bank_start = ~reply_valid & ~bank_rd_req;
              command_pop = bank_rd_ack;
              reply_load = bank_rd_ack;
            end else begin
              command_pop = 1'b1;
              bad_packet = 1'b1;
              parse_next = head.last ? PARSE_HEADER : PARSE_DISCARD;
            end
          end
          PARSE_PAYLOAD: begin
            command_pop = 1'b1;
            write_now = head.last;
            bad_packet = ~head.last;
            parse_next = head.last ? PARSE_HEADER : PARSE_DISCARD;
          end
          default: begin
            command_pop = 1'b1;
            parse_next = head.last ? PARSE_HEADER : PARSE_DISCARD;
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      parse_state <= PARSE_SYNC;
    end else begin
      parse_state <= parse_next;
    end
  end

  always_ff @(posedge clk) begin
    if ((parse_state == PARSE_HEADER) & command_pop) begin
      write_addr <= head.data[7:0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      config_tx_m1 <= 2'd3;
      config_cand_m1 <= 6'd63;
      noise <= '0;
      threshold <= 12'h800;
    end else if (write_now) begin
      case (write_addr)
        ADDR_CONFIG: begin
          config_tx_m1 <= head.data[1:0];
          config_cand_m1 <= head.data[13:8];
        end
        ADDR_NOISE: begin
          noise <= head.data[23:0];
        end
        ADDR_THRESHOLD: begin
          threshold <= head.data[11:0];
        end
        default: begin
        end
      endcase
    end
  end

  // Bank readback
  always_ff @(posedge clk) begin
    if (reset) begin
      bank_rd_req <= 1'b0;
    end else if (bank_start) begin
      bank_rd_req <= 1'b1;
    end else if (bank_rd_ack) begin
      bank_rd_req <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (bank_start) begin
      bank_rd_chain <= head.data[9:8];
      bank_rd_addr <= head.data[7:0];
    end
  end

  // Reply register
  always_ff @(posedge clk) begin
    if (reset) begin
      reply_valid <= 1'b0;
    end else if (reply_load) begin
      reply_valid <= 1'b1;
    end else if (reply_done) begin
      reply_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reply_load) begin
      reply_bank <= opcode == OP_BANK_READ;
      if (opcode == OP_BANK_READ) begin
        reply_field <= head.data[9:0];
        reply_data <= bank_rd_data;
      end else begin
        reply_field <= {2'b0, head.data[7:0]};
        reply_data <= {32'b0, read_value};
      end
    end
  end

  // Error counters
  always_ff @(posedge clk) begin
    if (reset) begin
      failed_count <= '0;
      bad_count <= '0;
    end else begin
      if (seq_failed & (failed_count != 8'hFF)) begin
        failed_count <= failed_count + 8'd1;
      end
      if (bad_packet & (bad_count != 8'hFF)) begin
        bad_count <= bad_count + 8'd1;
      end
    end
  end

  // List registers
  // The header beat is built from the waiting list, which moves to the
  // sending register in the same cycle, so a list whose header has left
  // can no longer be replaced.
  send_state_t    send_state;
  logic [3:0]     send_beat;
  logic [7:0][20:0] send_entry;

  logic           wait_valid;
  logic [15:0]    wait_seq;
  logic [5:0]     wait_status;
  logic [6:0]     wait_ranked;
  logic [3:0]     wait_count;
  logic [1:0]     wait_tx_m1;
  logic [7:0]     wait_drops;
  logic [7:0][20:0] wait_entry;

  logic           beat_valid;
  logic [63:0]    beat_data;
  logic           beat_first;
  logic           beat_last;
  logic           beat_ready;
  logic           list_start;
  logic           reply_start;
  logic           replace;
  logic [8:0]     header_drops;
  logic [9:0]     total_drops;
  logic [20:0]    entry;

  assign list_start = (send_state == SEND_IDLE) & beat_ready & wait_valid;
  assign reply_start = (send_state == SEND_IDLE) & beat_ready & ~wait_valid & reply_valid;
  assign reply_done = (send_state == SEND_REPLY) & beat_ready;
  assign replace = list_valid & wait_valid & ~list_start;
  assign header_drops = {1'b0, list_drops} + (replace ? {1'b0, wait_drops} + 9'd1 : 9'd0);
  assign total_drops = {2'b0, dropped_count} + (list_valid ? {2'b0, list_drops} : 10'd0) + {9'b0, replace};

  always_ff @(posedge clk) begin
    if (reset) begin
      wait_valid <= 1'b0;
      dropped_count <= '0;
    end else begin
      if (list_valid) begin
        wait_valid <= 1'b1;
      end else if (list_start) begin
        wait_valid <= 1'b0;
      end
      dropped_count <= (total_drops > 10'd255) ? 8'hFF : total_drops[7:0];
    end
  end

  always_ff @(posedge clk) begin
    if (list_valid) begin
      wait_seq <= list_seq;
      wait_status <= list_status;
      wait_ranked <= list_ranked;
      wait_count <= list_count;
      wait_tx_m1 <= list_tx_m1;
      wait_drops <= header_drops[8] ? 8'hFF : header_drops[7:0];
      wait_entry <= list_entry;
    end
    if (list_start) begin
      send_entry <= wait_entry;
    end
  end

  // Packet sequencer
  always_ff @(posedge clk) begin
    if (reset) begin
      send_state <= SEND_IDLE;
      send_beat <= '0;
    end else if (list_start) begin
      send_state <= SEND_LIST;
      send_beat <= '0;
    end else if (reply_start) begin
      send_state <= SEND_REPLY;
    end else if ((send_state == SEND_LIST) & beat_ready) begin
      send_beat <= send_beat + 4'd1;
      if (send_beat == 4'd7) begin
        send_state <= SEND_IDLE;
      end
    end else if (reply_done) begin
      send_state <= SEND_IDLE;
    end
  end

  assign entry = send_entry[send_beat[2:0]];

  always_comb begin
    beat_valid = 1'b0;
    beat_first = 1'b0;
    beat_last = 1'b0;
    beat_data = '0;
    case (send_state)
      SEND_IDLE: begin
        beat_first = 1'b1;
        if (wait_valid) begin
          beat_valid = 1'b1;
          beat_data = {4'h1, 12'b0, wait_seq, wait_drops, 2'b0, wait_status, 1'b0, wait_ranked, wait_count, 2'b0, wait_tx_m1};
        end else if (reply_valid) begin
          beat_valid = 1'b1;
          beat_data = {reply_bank ? 4'h3 : 4'h2, 50'b0, reply_field};
        end
      end
      SEND_LIST: begin
        beat_valid = 1'b1;
        beat_last = send_beat == 4'd7;
        beat_data = {entry[20], 9'b0, entry[19:14], 4'b0, entry[13:2], 30'b0, entry[1:0]};
      end
      default: begin
        beat_valid = 1'b1;
        beat_last = 1'b1;
        beat_data = reply_data;
      end
    endcase
  end

  // Result skid buffer
  logic        skid_valid;
  logic [63:0] skid_data;
  logic        skid_first;
  logic        skid_last;
  logic        output_free;
  logic        beat_fire;

  assign beat_ready = ~skid_valid;
  assign beat_fire = beat_valid & beat_ready;
  assign output_free = ~res_valid | res_ready;

  always_ff @(posedge clk) begin
    if (reset_early | reset) begin
      res_valid <= 1'b0;
    end else if (output_free) begin
      res_valid <= skid_valid | beat_fire;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      skid_valid <= 1'b0;
    end else if (output_free) begin
      skid_valid <= 1'b0;
    end else if (beat_fire) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (output_free & skid_valid) begin
      res_data <= skid_data;
      res_first <= skid_first;
      res_last <= skid_last;
    end else if (output_free & beat_fire) begin
      res_data <= beat_data;
      res_first <= beat_first;
      res_last <= beat_last;
    end
    if (~output_free & beat_fire) begin
      skid_data <= beat_data;
      skid_first <= beat_first;
      skid_last <= beat_last;
    end
  end

endmodule
