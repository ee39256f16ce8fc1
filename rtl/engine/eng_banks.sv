// Bank control of one engine. Each of the two phases owns an R and a T bank and goes from empty through
// filling and closed (reduced by the core) to done (drained to the unload link) and back to empty. The
// fill, reduce and drain pointers each move to the other phase when they finish a bank, so banks are
// reduced and drained in the order in which they were closed. A bank closed without a whole tone gets no
// job and no beat, and is freed at its turn.
module eng_banks (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         ld_valid,
  input  logic [63:0]  ld_data,
  input  logic         ld_close,
  input  logic         ld_close_last,
  input  logic [7:0]   cfg_delta,
  input  logic [5:0]   cfg_cap,
  input  logic         stress,
  output logic         ld_bank_free,

  input  logic         ul_credit_ok,
  output logic         ul_send,
  output logic         ul_valid,
  output logic [127:0] ul_data,
  output logic [1:0]   ul_status,
  output logic         ul_slot_last,

  input  logic         bist_en,
  input  logic [1:0]   bist_op,
  input  logic [7:0]   bist_addr,
  input  logic [1:0]   bist_pattern,
  input  logic         bist_clear,
  output logic [3:0]   st_bist_fail,

  output logic         st_busy,
  output logic         st_cap_event,
  output logic         st_format_event,

  output logic         job_valid,
  output logic [6:0]   job_tones,
  output logic [7:0]   job_delta,
  output logic [5:0]   job_cap,
  input  logic         job_done,
  input  logic         r_rd_en,
  input  logic [7:0]   r_rd_addr,
  output logic [63:0]  r_rd_data,
  input  logic         r_wr_en,
  input  logic [7:0]   r_wr_addr,
  input  logic [63:0]  r_wr_data,
  input  logic         t_wr_en,
  input  logic [7:0]   t_wr_addr,
  input  logic [63:0]  t_wr_data,
  input  logic         st_wr_en,
  input  logic [5:0]   st_wr_tone,
  input  logic [1:0]   st_wr_status,
  input  logic         core_busy
);

  typedef enum logic [1:0] {
    BANK_EMPTY,
    BANK_FILL,
    BANK_CLOSED,
    BANK_DONE
  } bank_state_t;

  bank_state_t state [2];
  logic [6:0]  bank_tones [2];
  logic [7:0]  bank_delta [2];
  logic [5:0]  bank_cap [2];
  logic        bank_slot_last [2];

  logic        fill_ptr;
  logic        reduce_ptr;
  logic        drain_ptr;
  logic [8:0]  fill_count;
  logic [7:0]  drain_word;
  logic [7:0]  stress_addr;

  // Fill
  logic       fill_open;
  logic       fill_write;
  logic       fill_first;
  logic       fill_close;
  logic [8:0] fill_words;

  assign fill_open = (state[fill_ptr] == BANK_EMPTY || state[fill_ptr] == BANK_FILL) && !fill_count[8];
  assign fill_write = ld_valid && fill_open;
  assign fill_first = fill_write && state[fill_ptr] == BANK_EMPTY;
  assign fill_close = ld_close && (state[fill_ptr] == BANK_FILL || fill_first);
  assign fill_words = fill_count + {8'd0, fill_write};

  // Reduce
  logic job_skip;
  logic job_finish;

  assign job_skip = state[reduce_ptr] == BANK_CLOSED && bank_tones[reduce_ptr] == 7'd0;
  assign job_finish = job_valid && job_done;

  // Drain
  // With stress set and no finished bank waiting, the drain keeps sending beats read from the bank
  // it drained last, so that the unload link runs at full rate.
  logic       drain_ready;
  logic       drain_skip;
  logic       drain_real;
  logic       drain_end;
  logic       drain_phase;
  logic [7:0] drain_addr;
  logic [7:0] drain_last_word;

  assign drain_ready = state[drain_ptr] == BANK_DONE && bank_tones[drain_ptr] != 7'd0;
  assign drain_skip = state[drain_ptr] == BANK_DONE && bank_tones[drain_ptr] == 7'd0;
  assign drain_real = drain_ready && ul_credit_ok;
  assign ul_send = drain_real || (stress && !drain_ready && ul_credit_ok);
  assign drain_last_word = {bank_tones[drain_ptr][5:0] - 6'd1, 2'b11};
  assign drain_end = drain_real && drain_word == drain_last_word;
  assign drain_phase = drain_ready ? drain_ptr : !drain_ptr;
  assign drain_addr = drain_ready ? drain_word : stress_addr;
  assign ld_bank_free = drain_end || drain_skip;

  // Phase state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < 2; p++) begin
        state[p] <= BANK_EMPTY;
        bank_tones[p] <= 7'd0;
        bank_slot_last[p] <= 1'b0;
      end
      fill_ptr <= 1'b0;
      reduce_ptr <= 1'b0;
      drain_ptr <= 1'b0;
      fill_count <= 9'd0;
      drain_word <= 8'd0;
    end else begin
      if (fill_close) begin
        state[fill_ptr] <= BANK_CLOSED;
        bank_tones[fill_ptr] <= fill_words[8:2];
        bank_slot_last[fill_ptr] <= ld_close_last;
        fill_ptr <= !fill_ptr;
        fill_count <= 9'd0;
      end else if (fill_write) begin
        state[fill_ptr] <= BANK_FILL;
        fill_count <= fill_words;
      end

      if (job_skip || job_finish) begin
        state[reduce_ptr] <= BANK_DONE;
        reduce_ptr <= !reduce_ptr;
      end

      if (drain_end || drain_skip) begin
        state[drain_ptr] <= BANK_EMPTY;
        drain_ptr <= !drain_ptr;
        drain_word <= 8'd0;
      end else if (drain_real) begin
        drain_word <= drain_word + 8'd1;
      end
    end
  end

  // Slot configuration, sampled by the first beat of a bank
  always_ff @(posedge clk) begin
    if (fill_first) begin
      bank_delta[fill_ptr] <= cfg_delta;
      bank_cap[fill_ptr] <= cfg_cap;
    end
  end

  // Job to the core
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_valid <= 1'b0;
    end else begin
      job_valid <= state[reduce_ptr] == BANK_CLOSED && !job_skip && !job_finish;
    end
  end

  always_ff @(posedge clk) begin
    job_tones <= bank_tones[reduce_ptr];
    job_delta <= bank_delta[reduce_ptr];
    job_cap <= bank_cap[reduce_ptr];
  end

  // Stress read address
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stress_addr <= 8'd0;
    end else if (stress) begin
      stress_addr <= stress_addr + 8'd1;
    end
  end

  // Macro requests
  // Each phase has one user at a time (fill, core or drain). A stress re-read may meet the fill or
  // the core in its bank, and then gives way. A macro with no user reads in stress mode.
  logic [63:0] r_rdata [2];
  logic [63:0] t_rdata [2];
  logic [1:0]  r_fail;
  logic [1:0]  t_fail;

  for (genvar p = 0; p < 2; p++) begin : g_phase
    logic        fill_here;
    logic        core_here;
    logic        drain_here;
    logic        r_write;
    logic        r_core_read;
    logic        r_read;
    logic [7:0]  r_addr;
    logic [63:0] r_wdata;
    logic        t_write;
    logic        t_read;
    logic [7:0]  t_addr;

    assign fill_here = fill_write && fill_ptr == p;
    assign core_here = job_valid && reduce_ptr == p;
    assign drain_here = ul_send && drain_phase == p;

    assign r_write = fill_here || (core_here && r_wr_en);
    assign r_core_read = core_here && r_rd_en;
    assign r_read = r_core_read || (!r_write && (drain_here || stress));
    assign r_wdata = fill_here ? ld_data : r_wr_data;

    always_comb begin
      if (fill_here) begin
        r_addr = fill_count[7:0];
      end else if (core_here && r_wr_en) begin
        r_addr = r_wr_addr;
      end else if (r_core_read) begin
        r_addr = r_rd_addr;
      end else if (drain_here) begin
        r_addr = drain_addr;
      end else begin
        r_addr = stress_addr;
      end
    end

    assign t_write = core_here && t_wr_en;
    assign t_read = !t_write && (drain_here || stress);

    always_comb begin
      if (t_write) begin
        t_addr = t_wr_addr;
      end else if (drain_here) begin
        t_addr = drain_addr;
      end else begin
        t_addr = stress_addr;
      end
    end

    sram_256x64 u_r_bank (
      .clk          (clk),
      .rst_n        (rst_n),
      .read         (r_read),
      .write        (r_write),
      .addr         (r_addr),
      .wdata        (r_wdata),
      .rdata        (r_rdata[p]),
      .bist_en      (bist_en),
      .bist_op      (bist_op),
      .bist_addr    (bist_addr),
      .bist_pattern (bist_pattern),
      .bist_clear   (bist_clear),
      .bist_fail    (r_fail[p])
    );

    sram_256x64 u_t_bank (
      .clk          (clk),
      .rst_n        (rst_n),
      .read         (t_read),
      .write        (t_write),
      .addr         (t_addr),
      .wdata        (t_wr_data),
      .rdata        (t_rdata[p]),
      .bist_en      (bist_en),
      .bist_op      (bist_op),
      .bist_addr    (bist_addr),
      .bist_pattern (bist_pattern),
      .bist_clear   (bist_clear),
      .bist_fail    (t_fail[p])
    );
  end

  assign r_rd_data = r_rdata[reduce_ptr];
  assign st_bist_fail = {t_fail, r_fail};

  // Tone status
  logic [1:0] drain_status;

  eng_status_store u_status (
    .clk          (clk),
    .write        (st_wr_en && job_valid),
    .write_phase  (reduce_ptr),
    .write_tone   (st_wr_tone),
    .write_status (st_wr_status),
    .read_phase   (drain_phase),
    .read_tone    (drain_addr[7:2]),
    .read_status  (drain_status)
  );

  // Beat pipeline, matched to the three cycles of a bank read
  logic [2:0] beat_valid;
  logic [2:0] beat_real;
  logic [2:0] beat_first;
  logic [2:0] beat_slot_last;
  logic [2:0] beat_phase;
  logic [1:0] beat_status [3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 3'd0;
      beat_real <= 3'd0;
    end else begin
      beat_valid <= {beat_valid[1:0], ul_send};
      beat_real <= {beat_real[1:0], drain_real};
    end
  end

  always_ff @(posedge clk) begin
    beat_first <= {beat_first[1:0], drain_word[1:0] == 2'd0};
    beat_slot_last <= {beat_slot_last[1:0], bank_slot_last[drain_ptr] && drain_word[7:2] == drain_last_word[7:2]};
    beat_phase <= {beat_phase[1:0], drain_phase};
    beat_status[0] <= drain_status;
    beat_status[1] <= beat_status[0];
    beat_status[2] <= beat_status[1];
  end

  assign ul_valid = beat_valid[2];
  assign ul_data = {t_rdata[beat_phase[2]], r_rdata[beat_phase[2]]};
  assign ul_status = beat_status[2];
  assign ul_slot_last = beat_real[2] && beat_slot_last[2];
  assign st_cap_event = beat_valid[2] && beat_real[2] && beat_first[2] && beat_status[2][0];
  assign st_format_event = beat_valid[2] && beat_real[2] && beat_first[2] && beat_status[2][1];

  assign st_busy = state[0] != BANK_EMPTY || state[1] != BANK_EMPTY || core_busy || beat_valid != 3'd0;

endmodule
