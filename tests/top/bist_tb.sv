// BIST controller: March C- on models of the sixteen macros, fault detection, start and refusal rules.
`timescale 1ns / 1ps

module bist_tb;

  localparam real CLK_HALF = 3.759;

  logic clk = 1'b0;
  logic srst_n = 1'b0;

  initial begin
    forever #(CLK_HALF) clk = ~clk;
  end

  logic            start = 1'b0;
  logic            beat_taken = 1'b0;
  logic            dispatcher_busy = 1'b0;
  logic            collector_busy = 1'b0;
  logic [3:0]      engine_busy = 4'd0;
  logic [3:0][3:0] engine_fail;
  logic            hold;
  logic            bist_en;
  logic [1:0]      bist_op;
  logic [7:0]      bist_addr;
  logic [1:0]      bist_pattern;
  logic            bist_clear;
  logic            status_busy;
  logic            status_done;
  logic            status_fail;
  logic            status_refused;
  logic            status_idle;
  logic [15:0]     fail_map;

  top_bist u_bist (
    .clk             (clk),
    .srst_n          (srst_n),
    .start           (start),
    .beat_taken      (beat_taken),
    .dispatcher_busy (dispatcher_busy),
    .collector_busy  (collector_busy),
    .engine_busy     (engine_busy),
    .engine_fail     (engine_fail),
    .hold            (hold),
    .bist_en         (bist_en),
    .bist_op         (bist_op),
    .bist_addr       (bist_addr),
    .bist_pattern    (bist_pattern),
    .bist_clear      (bist_clear),
    .status_busy     (status_busy),
    .status_done     (status_done),
    .status_fail     (status_fail),
    .status_refused  (status_refused),
    .status_idle     (status_idle),
    .fail_map        (fail_map)
  );

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors < 20) $display("ERROR %0t: %s", $time, message);
  endtask

  // Macro models behind a one-cycle input register, with optional faults
  logic [63:0] memory [16][256];
  logic        en_q;
  logic [1:0]  op_q;
  logic [7:0]  addr_q;
  logic [1:0]  pattern_q;
  logic        clear_q;
  int          stuck_macro = -1;
  int          alias_macro = -1;
  int          operations = 0;

  function automatic logic [63:0] pattern_word(input logic [1:0] pattern, input logic [7:0] address);
    logic [63:0] word;
    for (int i = 0; i < 64; i++) begin
      word[i] = pattern[1] ^ (pattern[0] & 1'((i + int'(address)) % 2));
    end
    return word;
  endfunction

  always @(posedge clk) begin
    en_q      <= bist_en;
    op_q      <= bist_op;
    addr_q    <= bist_addr;
    pattern_q <= bist_pattern;
    clear_q   <= bist_clear;
  end

  always @(posedge clk) begin
    if (!srst_n) begin
      engine_fail <= '0;
    end else begin
      if (clear_q) engine_fail <= '0;
      if (en_q && (op_q != 2'd0)) begin
        operations++;
        for (int m = 0; m < 16; m++) begin
          if (op_q == 2'd1) begin
            memory[m][addr_q] = pattern_word(pattern_q, addr_q);
            if (m == stuck_macro) memory[m][addr_q][37] = 1'b1;
            if ((m == alias_macro) && (addr_q == 8'd17)) memory[m][18] = pattern_word(pattern_q, addr_q);
          end else if (memory[m][addr_q] !== pattern_word(pattern_q, addr_q)) begin
            engine_fail[m / 4][m % 4] <= 1'b1;
          end
        end
      end
      if (!en_q && (op_q != 2'd0)) fail("operation with bist_en low");
    end
  end

  // bist_en changes with at least two idle cycles on each side
  int   since_operation = 100;
  int   since_change = 100;
  logic en_last = 1'b0;

  always @(posedge clk) begin
    if (bist_en != en_last) begin
      if (since_operation < 2) fail("bist_en changed within two cycles of an operation");
      since_change = 0;
    end else begin
      since_change++;
    end
    if (bist_op != 2'd0) begin
      if (since_change < 2) fail("operation within two cycles of a bist_en change");
      since_operation = 0;
    end else begin
      since_operation++;
    end
    en_last = bist_en;
  end

  task automatic pulse_start();
    @(posedge clk);
    #1;
    start = 1'b1;
    @(posedge clk);
    #1;
    start = 1'b0;
  endtask

  task automatic run_bist(input string when, input logic expect_fail, input logic [15:0] expect_map);
    int cycles;
    pulse_start();
    repeat (3) @(posedge clk);
    if (!status_busy || status_done || status_refused) fail($sformatf("%s: BIST did not start", when));
    if (!hold) fail($sformatf("%s: streams not held", when));
    operations = 0;
    cycles = 0;
    while (status_busy && cycles < 20000) begin
      @(posedge clk);
      cycles++;
    end
    if (!status_done || (status_fail !== expect_fail) || (fail_map !== expect_map)) begin
      fail($sformatf("%s: done %0b fail %0b map 0x%04h", when, status_done, status_fail, fail_map));
    end
    if (operations != 2 * 256 * 10) fail($sformatf("%s: %0d operations", when, operations));
    repeat (2) @(posedge clk);
    if (hold) fail($sformatf("%s: hold left high", when));
  endtask

  initial begin
    #50;
    @(posedge clk);
    #1;
    srst_n = 1'b1;
    repeat (4) @(posedge clk);
    if (!status_idle || status_busy || status_done) fail("status after reset");

    // Clean macros
    run_bist("clean", 1'b0, 16'h0000);

    // A stuck bit in engine 2, T bank 1, and an address fault in engine 0, R bank 1
    stuck_macro = 11;
    alias_macro = 1;
    run_bist("faults", 1'b1, 16'h0802);
    stuck_macro = -1;
    alias_macro = -1;
    run_bist("faults cleared", 1'b0, 16'h0000);

    // Refused while a tone is held
    #1;
    engine_busy = 4'b0100;
    pulse_start();
    repeat (3) @(posedge clk);
    if (!status_refused || status_busy) fail("start with a busy engine not refused");
    if (!status_done) fail("refusal changed BIST_DONE");
    #1;
    engine_busy = 4'd0;
    dispatcher_busy = 1'b1;
    pulse_start();
    #1;
    dispatcher_busy = 1'b0;
    repeat (3) @(posedge clk);
    if (status_busy) fail("start with a busy dispatcher not refused");

    // Refused when a beat is accepted in the cycle the start is acted on
    @(posedge clk);
    #1;
    start = 1'b1;
    @(posedge clk);
    #1;
    start = 1'b0;
    beat_taken = 1'b1;
    @(posedge clk);
    #1;
    beat_taken = 1'b0;
    repeat (3) @(posedge clk);
    if (status_busy || !status_refused) fail("start against an accepted beat not refused");

    // Also refused when the beat comes one cycle later, before the registered hold has stopped the stream
    run_bist("after a refusal", 1'b0, 16'h0000);
    @(posedge clk);
    #1;
    start = 1'b1;
    @(posedge clk);
    #1;
    start = 1'b0;
    @(posedge clk);
    #1;
    beat_taken = 1'b1;
    @(posedge clk);
    #1;
    beat_taken = 1'b0;
    repeat (3) @(posedge clk);
    if (status_busy || !status_refused) fail("start against a beat in the second cycle not refused");

    // Refused while running, and a fresh start clears the refusal
    fork
      run_bist("with a second start", 1'b0, 16'h0000);
      begin
        repeat (100) @(posedge clk);
        if (status_refused) fail("BIST_REFUSED not cleared by the start");
        pulse_start();
        repeat (2) @(posedge clk);
        if (!status_refused) fail("start during BIST not refused");
      end
    join

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #2_000_000;
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
