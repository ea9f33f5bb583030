// Channel banks: peak-stream writes, ranking reads and host readback
//
// Each peak word is written to all four banks at 4 c + t. When the fourth
// word of a candidate is written, a read job is queued, and the job reads
// the four words back at one address a cycle and hands them to the ranking
// with the candidate's control. Failure events go through the same queue so
// that the ranking sees events in peak-stream order. Writes have priority,
// then queued jobs, and a host read takes only a cycle that both leave idle.
module brp_bank_ctrl (
  input  logic             clk,
  input  logic             reset,

  // peak stream
  input  logic             pk_valid,
  input  logic [1:0]       pk_t,
  input  logic [3:0][63:0] pk_word,
  input  logic [5:0]       pk_cand,
  input  logic             pk_last,
  input  logic             pk_fail,
  input  logic [4:0]       pk_cause,
  input  logic [7:0]       pk_drops,
  input  logic [15:0]      pk_seq,
  input  logic [43:0]      pk_cfg,

  // bank stream to the ranking
  output logic             bk_valid,
  output logic [1:0]       bk_t,
  output logic [3:0][63:0] bk_word,
  output logic [5:0]       bk_cand,
  output logic             bk_last,
  output logic             bk_fail,
  output logic [4:0]       bk_cause,
  output logic [7:0]       bk_drops,
  output logic [15:0]      bk_seq,
  output logic [43:0]      bk_cfg,

  // host readback
  input  logic             bank_rd_req,
  input  logic [1:0]       bank_rd_chain,
  input  logic [7:0]       bank_rd_addr,
  output logic             bank_rd_ack,
  output logic [63:0]      bank_rd_data
);

  // Candidates are a subfield apart, so a read job waits behind writes only
  // in a stream that the chains cannot produce. Its four reads then leave
  // room for at most four failures, one a cycle, which is the worst case that
  // four entries hold.
  localparam int QUEUE_DEPTH = 4;
  localparam int POINTER_BITS = $clog2(QUEUE_DEPTH);

  typedef struct packed {
    logic [5:0]  cand;
    logic        last;
    logic [4:0]  cause;
    logic [7:0]  drops;
    logic [15:0] seq;
    logic [43:0] cfg;
  } job_t;

  job_t       queue [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] queue_fail;
  logic [POINTER_BITS-1:0] queue_wr;
  logic [POINTER_BITS-1:0] queue_rd;
  logic [POINTER_BITS:0]   queue_count;
  job_t       job_in;
  job_t       head;
  logic       head_fail;
  logic       push;
  logic       pop;

  logic [1:0] word_index;
  logic       write_now;
  logic       read_now;
  logic       fail_now;
  logic       host_now;
  logic       host_busy;

  logic [7:0] mem_addr;
  logic [3:0] mem_enable;
  logic [3:0][63:0] mem_rdata;

  logic       s1_word;
  logic       s1_fail;
  logic       s1_host;
  logic [1:0] s1_t;
  job_t       s1_job;
  logic       s2_word;
  logic       s2_fail;
  logic       s2_host;
  logic [1:0] s2_t;
  job_t       s2_job;
  logic [3:0][63:0] read_q;

  // job queue
  assign job_in.cand = pk_cand;
  assign job_in.last = pk_last;
  assign job_in.cause = pk_cause;
  assign job_in.drops = pk_drops;
  assign job_in.seq = pk_seq;
  assign job_in.cfg = pk_cfg;

  assign push = pk_fail | (pk_valid & (pk_t == 2'd3));
  assign head = queue[queue_rd];
  assign head_fail = queue_fail[queue_rd];

  always_ff @(posedge clk) begin
    if (push) begin
      queue[queue_wr] <= job_in;
      queue_fail[queue_wr] <= pk_fail;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_wr <= '0;
      queue_rd <= '0;
      queue_count <= '0;
    end else begin
      if (push) begin
        queue_wr <= queue_wr + 1'b1;
      end
      if (pop) begin
        queue_rd <= queue_rd + 1'b1;
      end
      queue_count <= queue_count + (POINTER_BITS + 1)'(push) - (POINTER_BITS + 1)'(pop);
    end
  end

  // port schedule
  assign write_now = pk_valid;
  assign fail_now = (queue_count != '0) & head_fail;
  assign read_now = ~write_now & (queue_count != '0) & ~head_fail;
  assign host_now = ~write_now & ~read_now & bank_rd_req & ~host_busy;
  assign pop = fail_now | (read_now & (word_index == 2'd3));

  always_ff @(posedge clk) begin
    if (reset) begin
      word_index <= '0;
    end else if (read_now) begin
      word_index <= word_index + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      host_busy <= 1'b0;
    end else if (host_now) begin
      host_busy <= 1'b1;
    end else if (s2_host) begin
      host_busy <= 1'b0;
    end
  end

  always_comb begin
    if (write_now) begin
      mem_addr = {pk_cand, pk_t};
    end else if (read_now) begin
      mem_addr = {head.cand, word_index};
    end else begin
      mem_addr = bank_rd_addr;
    end
  end

  for (genvar r = 0; r < 4; r++) begin : g_bank
    assign mem_enable[r] = write_now | read_now | (host_now & (bank_rd_chain == r));

    brp_bank_mem u_bank (
      .clk    (clk),
      .enable (mem_enable[r]),
      .write  (write_now),
      .addr   (mem_addr),
      .wdata  (pk_word[r]),
      .rdata  (mem_rdata[r])
    );
  end

  // read pipeline: issue, memory output, read register
  always_ff @(posedge clk) begin
    if (reset) begin
      s1_word <= 1'b0;
      s1_fail <= 1'b0;
      s1_host <= 1'b0;
      s2_word <= 1'b0;
      s2_fail <= 1'b0;
      s2_host <= 1'b0;
    end else begin
      s1_word <= read_now;
      s1_fail <= fail_now;
      s1_host <= host_now;
      s2_word <= s1_word;
      s2_fail <= s1_fail;
      s2_host <= s1_host;
    end
  end

  // The data stages load in every cycle and are read only behind their
  // valid bits.
  always_ff @(posedge clk) begin
    s1_t <= word_index;
    s1_job <= head;
    s2_t <= s1_t;
    s2_job <= s1_job;
    read_q <= mem_rdata;
  end

  assign bk_valid = s2_word;
  assign bk_fail = s2_fail;
  assign bk_t = s2_t;
  assign bk_word = read_q;
  assign bk_cand = s2_job.cand;
  assign bk_last = s2_job.last;
  assign bk_cause = s2_job.cause;
  assign bk_drops = s2_job.drops;
  assign bk_seq = s2_job.seq;
  assign bk_cfg = s2_job.cfg;

  assign bank_rd_ack = s2_host;
  assign bank_rd_data = read_q[bank_rd_chain];

endmodule
