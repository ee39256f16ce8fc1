// Stand-in for eng_core in the shell testbench. It serves each job tone by tone: reads the four R
// words, writes back the words of shell_bench_pkg, re-reads one word to check the write, and writes
// the status. Gaps between accesses are random. Read data is taken in the third cycle after r_rd_en.
module eng_core #(
  parameter int NUM_LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        job_valid,
  input  logic [6:0]  job_tones,
  input  logic [7:0]  job_delta,
  input  logic [5:0]  job_cap,
  output logic        job_done,
  output logic        r_rd_en,
  output logic [7:0]  r_rd_addr,
  input  logic [63:0] r_rd_data,
  output logic        r_wr_en,
  output logic [7:0]  r_wr_addr,
  output logic [63:0] r_wr_data,
  output logic        t_wr_en,
  output logic [7:0]  t_wr_addr,
  output logic [63:0] t_wr_data,
  output logic        st_wr_en,
  output logic [5:0]  st_wr_tone,
  output logic [1:0]  st_wr_status,
  input  logic        stress,
  output logic        busy
);

  import shell_bench_pkg::*;

  int errors = 0;
  int jobs = 0;
  int tones_served = 0;
  int gap_limit = 2;

  // Read data capture, three cycles after the request
  logic [63:0] read_word [256];
  logic [2:0]  read_stage;
  logic [7:0]  read_stage_addr [3];
  int          reads_pending = 0;

  always @(posedge clk) begin
    if (read_stage[2]) begin
      read_word[read_stage_addr[2]] = r_rd_data;
      reads_pending--;
    end
    read_stage = {read_stage[1:0], r_rd_en && rst_n};
    read_stage_addr[2] = read_stage_addr[1];
    read_stage_addr[1] = read_stage_addr[0];
    read_stage_addr[0] = r_rd_addr;
    if (!rst_n) begin
      read_stage = 3'd0;
      reads_pending = 0;
    end
  end

  // Job parameters must stay constant while job_valid is high
  logic [6:0] held_tones;
  logic [7:0] held_delta;
  logic [5:0] held_cap;
  logic       held;

  always @(posedge clk) begin
    if (!rst_n || !job_valid) begin
      held = 1'b0;
    end else if (!held) begin
      held = 1'b1;
      held_tones = job_tones;
      held_delta = job_delta;
      held_cap = job_cap;
    end else if (job_tones != held_tones || job_delta != held_delta || job_cap != held_cap) begin
      $display("HARNESS: job parameters changed while job_valid at %0t", $time);
      errors++;
    end
  end

  task automatic idle_outputs();
    job_done <= 1'b0;
    r_rd_en <= 1'b0;
    r_wr_en <= 1'b0;
    t_wr_en <= 1'b0;
    st_wr_en <= 1'b0;
  endtask

  task automatic step();
    @(posedge clk);
    idle_outputs();
  endtask

  task automatic random_gap();
    int gap;
    gap = $urandom_range(gap_limit, 0);
    repeat (gap) step();
  endtask

  task automatic read(input logic [7:0] addr);
    r_rd_en <= 1'b1;
    r_rd_addr <= addr;
    reads_pending++;
    step();
  endtask

  task automatic serve_tone(input int tone, input logic [7:0] delta, input logic [5:0] cap);
    logic [63:0] r [4];
    int j;
    int check;

    for (j = 0; j < 4; j++) begin
      read(8'(4 * tone + j));
      if ($urandom_range(1, 0) == 1) begin
        random_gap();
      end
    end
    while (reads_pending != 0) begin
      step();
    end
    for (j = 0; j < 4; j++) begin
      r[j] = read_word[4 * tone + j];
    end

    for (j = 0; j < 4; j++) begin
      r_wr_en <= 1'b1;
      r_wr_addr <= 8'(4 * tone + j);
      r_wr_data <= reduced_word(r[j], delta, cap);
      if ($urandom_range(1, 0) == 1) begin
        t_wr_en <= 1'b1;
        t_wr_addr <= 8'(4 * tone + j);
        t_wr_data <= transform_word(r[j], j);
        step();
      end else begin
        step();
        random_gap();
        t_wr_en <= 1'b1;
        t_wr_addr <= 8'(4 * tone + j);
        t_wr_data <= transform_word(r[j], j);
        step();
      end
    end

    // Read straight after the write
    check = $urandom_range(3, 0);
    read(8'(4 * tone + check));
    while (reads_pending != 0) begin
      step();
    end
    if (read_word[4 * tone + check] !== reduced_word(r[check], delta, cap)) begin
      $display("HARNESS: read after write of word %0d returned %h at %0t", 4 * tone + check,
               read_word[4 * tone + check], $time);
      errors++;
    end

    st_wr_en <= 1'b1;
    st_wr_tone <= 6'(tone);
    st_wr_status <= tone_status(r[0]);
    step();
    tones_served++;
  endtask

  initial begin
    idle_outputs();
    busy <= 1'b0;
    forever begin
      @(posedge clk);
      if (rst_n && job_valid) begin
        busy <= 1'b1;
        fork
          begin : serve
            int tones;
            logic [7:0] delta;
            logic [5:0] cap;
            tones = int'(job_tones);
            delta = job_delta;
            cap = job_cap;
            for (int tone = 0; tone < tones; tone++) begin
              serve_tone(tone, delta, cap);
              random_gap();
            end
            job_done <= 1'b1;
            step();
            jobs++;
          end
          begin : watch_reset
            @(negedge rst_n);
          end
        join_any
        disable fork;
        idle_outputs();
        busy <= 1'b0;
        @(posedge clk);
      end
    end
  end

endmodule
