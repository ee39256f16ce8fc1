// Unit testbench of eng_core: plays the bank side from a vector file and checks every written word.
module eng_core_tb #(
  parameter int NUM_LANES = 4
);

  localparam int MAX_TONES = 4096;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        job_valid = 1'b0;
  logic [6:0]  job_tones = '0;
  logic [7:0]  job_delta = '0;
  logic [5:0]  job_cap = '0;
  logic        job_done;
  logic        r_rd_en;
  logic [7:0]  r_rd_addr;
  logic [63:0] r_rd_data;
  logic        r_wr_en;
  logic [7:0]  r_wr_addr;
  logic [63:0] r_wr_data;
  logic        t_wr_en;
  logic [7:0]  t_wr_addr;
  logic [63:0] t_wr_data;
  logic        st_wr_en;
  logic [5:0]  st_wr_tone;
  logic [1:0]  st_wr_status;
  logic        stress = 1'b0;
  logic        busy;

  eng_core #(
    .NUM_LANES(NUM_LANES)
  ) dut (.*);

  always #1 clk = ~clk;

  // Vectors
  logic [63:0] vectors [MAX_TONES * 16];
  int          tone_count;

  // Bank model: read data is held in the third cycle after r_rd_en, and filler data otherwise
  logic [63:0] r_bank [256];
  logic [63:0] t_bank [256];
  logic [1:0]  status_store [64];
  logic        status_seen [64];
  logic [63:0] read_stage1;
  logic [63:0] read_stage2;
  logic        read_valid1;
  logic        read_valid2;
  int          collisions = 0;

  always_ff @(posedge clk) begin
    read_valid1 <= r_rd_en;
    read_stage1 <= r_bank[r_rd_addr];
    read_valid2 <= read_valid1;
    read_stage2 <= read_stage1;
    r_rd_data <= read_valid2 ? read_stage2 : 64'hBAD0_BAD0_BAD0_BAD0;
    if (r_wr_en) begin
      r_bank[r_wr_addr] <= r_wr_data;
    end
    if (t_wr_en) begin
      t_bank[t_wr_addr] <= t_wr_data;
    end
    if (st_wr_en) begin
      status_store[st_wr_tone] <= st_wr_status;
      status_seen[st_wr_tone] <= 1'b1;
    end
    if (r_wr_en && r_rd_en) begin
      collisions <= collisions + 1;
    end
  end

  // Cycle counter
  longint cycle = 0;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Longest swap-rotate recurrence seen, from the sequencer's own count
  int recurrence_worst = 0;

  always @(posedge clk) begin
    if (int'(dut.u_sequencer.recurrence_cycles) > recurrence_worst) begin
      recurrence_worst = int'(dut.u_sequencer.recurrence_cycles);
    end
  end

  int     errors = 0;
  int     matched = 0;
  int     checked = 0;
  int     status_errors = 0;
  int     stress_mode = 0;
  longint first_cycle;
  longint last_cycle;
  string  case_file;

  task automatic run_job(input int first, input int count);
    for (int tone = 0; tone < count; tone++) begin
      for (int word = 0; word < 4; word++) begin
        r_bank[4 * tone + word] = vectors[16 * (first + tone) + 1 + word];
        t_bank[4 * tone + word] = 64'hDEAD_BEEF_DEAD_BEEF;
      end
      status_seen[tone] = 1'b0;
    end
    job_tones <= 7'(count);
    job_delta <= vectors[16 * first][15:8];
    job_cap <= vectors[16 * first][5:0];
    job_valid <= 1'b1;
    @(posedge clk);
    while (!job_done) begin
      @(posedge clk);
    end
    job_valid <= 1'b0;
    last_cycle = cycle;

    for (int tone = 0; tone < count; tone++) begin
      logic good;
      good = status_seen[tone] && (status_store[tone] == vectors[16 * (first + tone)][17:16]);
      if (!good) begin
        status_errors++;
      end
      for (int word = 0; word < 4; word++) begin
        if (r_bank[4 * tone + word] !== vectors[16 * (first + tone) + 5 + word]) begin
          good = 1'b0;
        end
        if (t_bank[4 * tone + word] !== vectors[16 * (first + tone) + 9 + word]) begin
          good = 1'b0;
        end
      end
      checked++;
      if (good) begin
        matched++;
      end else begin
        errors++;
        if (errors <= 5) begin
          $display("MISMATCH tone %0d status %0d expected %0d", first + tone, status_store[tone],
                   vectors[16 * (first + tone)][17:16]);
          for (int word = 0; word < 4; word++) begin
            $display("  R%0d %016h expected %016h  T%0d %016h expected %016h", word,
                     r_bank[4 * tone + word], vectors[16 * (first + tone) + 5 + word], word,
                     t_bank[4 * tone + word], vectors[16 * (first + tone) + 9 + word]);
          end
        end
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("cases=%s", case_file)) begin
      $fatal(1, "no +cases=FILE given");
    end
    if (!$value$plusargs("tones=%d", tone_count)) begin
      $fatal(1, "no +tones=N given");
    end
    void'($value$plusargs("stress=%d", stress_mode));
    for (int index = 0; index < MAX_TONES * 16; index++) begin
      vectors[index] = '0;
    end
    $readmemh(case_file, vectors);
    stress = stress_mode != 0;

    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);
    first_cycle = cycle;

    for (int first = 0; first < tone_count; first += 64) begin
      run_job(first, (tone_count - first < 64) ? tone_count - first : 64);
    end

    $display("RESULT file %s tones %0d matched %0d status_errors %0d collisions %0d", case_file, checked,
             matched, status_errors, collisions);
    $display("FIGURE cycles_per_tone %0.2f", real'(last_cycle - first_cycle) / real'(checked));
    $display("FIGURE recurrence_worst %0d", recurrence_worst);
    if (errors != 0 || status_errors != 0 || collisions != 0 || checked != tone_count) begin
      $display("FAIL");
    end else begin
      $display("PASS");
    end
    $finish;
  end

  // Time-out
  initial begin
    #(64'd2_000_000_000);
    $fatal(1, "time-out");
  end

endmodule
