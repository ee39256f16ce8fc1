// Unit testbench of the engine partition shell, with core_harness in place of eng_core.
`timescale 1ns / 1ps

module tb_engine_shell;

  import shell_bench_pkg::*;

  localparam real CLK_PERIOD = 7.518;
  localparam int  BANK_TONES = 64;
  localparam int  UNLOAD_CREDITS = 8;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #(CLK_PERIOD / 2.0) clk = !clk;

  int cycle = 0;
  int errors = 0;

  always @(posedge clk) begin
    cycle++;
  end

  task automatic fail(input string message);
    $display("ERROR at cycle %0d: %s", cycle, message);
    errors++;
  endtask

  // Logical inputs, sent on a random copy each cycle
  logic         ld_valid = 1'b0;
  logic [63:0]  ld_data = '0;
  logic         ld_close = 1'b0;
  logic         ld_close_last = 1'b0;
  logic [7:0]   cfg_delta = '0;
  logic [5:0]   cfg_cap = '0;
  logic         cfg_stress = 1'b0;
  logic         ul_credit = 1'b0;
  logic         bist_en = 1'b0;
  logic [1:0]   bist_op = '0;
  logic [7:0]   bist_addr = '0;
  logic [1:0]   bist_pattern = '0;
  logic         bist_clear = 1'b0;
  logic         test_mode = 1'b0;
  logic         use_south = 1'b0;

  always @(posedge clk) begin
    use_south <= 1'($urandom_range(1, 0));
  end

  logic         north_ld_bank_free;
  logic         south_ld_bank_free;
  logic         north_ul_valid;
  logic         south_ul_valid;
  logic [127:0] north_ul_data;
  logic [127:0] south_ul_data;
  logic [1:0]   north_ul_status;
  logic [1:0]   south_ul_status;
  logic         north_ul_slot_last;
  logic         south_ul_slot_last;
  logic         north_st_busy;
  logic         south_st_busy;
  logic [3:0]   north_st_bist_fail;
  logic [3:0]   south_st_bist_fail;
  logic         north_st_cap_event;
  logic         south_st_cap_event;
  logic         north_st_format_event;
  logic         south_st_format_event;
  logic [3:0]   north_scan_out;
  logic [3:0]   south_scan_out;

  lll_engine dut (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .north_ld_valid        (ld_valid && !use_south),
    .south_ld_valid        (ld_valid && use_south),
    .north_ld_data         (use_south ? 64'd0 : ld_data),
    .south_ld_data         (use_south ? ld_data : 64'd0),
    .north_ld_close        (ld_close && !use_south),
    .south_ld_close        (ld_close && use_south),
    .north_ld_close_last   (ld_close_last && !use_south),
    .south_ld_close_last   (ld_close_last && use_south),
    .north_ld_bank_free    (north_ld_bank_free),
    .south_ld_bank_free    (south_ld_bank_free),
    .north_cfg_delta       (use_south ? 8'd0 : cfg_delta),
    .south_cfg_delta       (use_south ? cfg_delta : 8'd0),
    .north_cfg_cap         (use_south ? 6'd0 : cfg_cap),
    .south_cfg_cap         (use_south ? cfg_cap : 6'd0),
    .north_cfg_stress      (cfg_stress && !use_south),
    .south_cfg_stress      (cfg_stress && use_south),
    .north_ul_valid        (north_ul_valid),
    .south_ul_valid        (south_ul_valid),
    .north_ul_data         (north_ul_data),
    .south_ul_data         (south_ul_data),
    .north_ul_status       (north_ul_status),
    .south_ul_status       (south_ul_status),
    .north_ul_slot_last    (north_ul_slot_last),
    .south_ul_slot_last    (south_ul_slot_last),
    .north_ul_credit       (ul_credit && !use_south),
    .south_ul_credit       (ul_credit && use_south),
    .north_bist_en         (bist_en && !use_south),
    .south_bist_en         (bist_en && use_south),
    .north_bist_op         (use_south ? 2'd0 : bist_op),
    .south_bist_op         (use_south ? bist_op : 2'd0),
    .north_bist_addr       (use_south ? 8'd0 : bist_addr),
    .south_bist_addr       (use_south ? bist_addr : 8'd0),
    .north_bist_pattern    (use_south ? 2'd0 : bist_pattern),
    .south_bist_pattern    (use_south ? bist_pattern : 2'd0),
    .north_bist_clear      (bist_clear && !use_south),
    .south_bist_clear      (bist_clear && use_south),
    .north_st_busy         (north_st_busy),
    .south_st_busy         (south_st_busy),
    .north_st_bist_fail    (north_st_bist_fail),
    .south_st_bist_fail    (south_st_bist_fail),
    .north_st_cap_event    (north_st_cap_event),
    .south_st_cap_event    (south_st_cap_event),
    .north_st_format_event (north_st_format_event),
    .south_st_format_event (south_st_format_event),
    .north_test_mode       (test_mode),
    .south_test_mode       (1'b0),
    .north_scan_en         (1'b0),
    .south_scan_en         (1'b0),
    .north_scan_in         (4'd0),
    .south_scan_in         (4'd0),
    .north_scan_out        (north_scan_out),
    .south_scan_out        (south_scan_out)
  );

  // Both copies of every output carry the same value
  always @(posedge clk) begin
    if (north_ld_bank_free !== south_ld_bank_free || north_ul_valid !== south_ul_valid
        || north_ul_data !== south_ul_data || north_ul_status !== south_ul_status
        || north_ul_slot_last !== south_ul_slot_last || north_st_busy !== south_st_busy
        || north_st_bist_fail !== south_st_bist_fail || north_st_cap_event !== south_st_cap_event
        || north_st_format_event !== south_st_format_event) begin
      fail("north and south output copies differ");
    end
    if (rst_n && (north_scan_out !== 4'd0 || south_scan_out !== 4'd0)) begin
      fail("scan_out is not 0");
    end
  end

  // Scoreboard of tones expected on the unload link
  typedef struct {
    logic [63:0] r [4];
    logic [7:0]  delta;
    logic [5:0]  cap;
    logic        slot_last;
  } tone_t;

  tone_t expected [$];
  int    tones_sent = 0;
  int    tones_received = 0;
  int    cap_events = 0;
  int    format_events = 0;
  int    beat_index = 0;
  bit    checking = 1'b1;

  // Load side: bank credits returned by ld_bank_free
  int bank_credits = 2;
  int banks_freed = 0;

  always @(posedge clk) begin
    if (rst_n && north_ld_bank_free === 1'b1) begin
      bank_credits++;
      banks_freed++;
      if (bank_credits > 2) begin
        fail("ld_bank_free beyond the two banks");
      end
    end
  end

  // Unload side: collector buffer of eight beats, credits returned after a random delay
  int credit_due [$];
  int beats_held = 0;
  int credit_delay_limit = 6;
  int ul_valid_cycles = 0;

  int collector_cycle = 0;

  always @(posedge clk) begin
    collector_cycle++;
    ul_credit <= 1'b0;
    if (rst_n) begin
      if (credit_due.size() != 0 && credit_due[0] <= collector_cycle) begin
        void'(credit_due.pop_front());
        ul_credit <= 1'b1;
        beats_held--;
      end
      if (north_ul_valid === 1'b1) begin
        ul_valid_cycles++;
        beats_held++;
        if (beats_held > UNLOAD_CREDITS) begin
          fail("more than eight beats sent without credit");
        end
        credit_due.push_back(collector_cycle + 1 + $urandom_range(credit_delay_limit, 0));
        if (checking) begin
          check_beat();
        end
      end else if (checking && (north_st_cap_event !== 1'b0 || north_st_format_event !== 1'b0)) begin
        fail("status event without a beat");
      end
      if (checking && (expected.size() != 0 || bank_tones_sent.size() != 0) && north_st_busy !== 1'b1) begin
        fail("st_busy low while the engine holds a tone");
      end
      cap_events += int'(north_st_cap_event === 1'b1);
      format_events += int'(north_st_format_event === 1'b1);
    end
  end

  task automatic check_beat();
    tone_t tone;
    logic [127:0] want;
    if (expected.size() == 0) begin
      fail("beat without an expected tone");
      return;
    end
    tone = expected[0];
    want = {transform_word(tone.r[beat_index], beat_index),
            reduced_word(tone.r[beat_index], tone.delta, tone.cap)};
    if (north_ul_data !== want) begin
      fail($sformatf("tone %0d beat %0d data %h, expected %h", tones_received, beat_index,
                     north_ul_data, want));
    end
    if (north_ul_status !== tone_status(tone.r[0])) begin
      fail($sformatf("tone %0d status %b, expected %b", tones_received, north_ul_status,
                     tone_status(tone.r[0])));
    end
    if (north_st_cap_event !== (beat_index == 0 && tone_status(tone.r[0])[0] == 1'b1)
        || north_st_format_event !== (beat_index == 0 && tone_status(tone.r[0])[1] == 1'b1)) begin
      fail($sformatf("tone %0d beat %0d events %b%b, status %b", tones_received, beat_index,
                     north_st_format_event, north_st_cap_event, tone_status(tone.r[0])));
    end
    if (north_ul_slot_last !== tone.slot_last) begin
      fail($sformatf("tone %0d slot_last %b, expected %b", tones_received, north_ul_slot_last,
                     tone.slot_last));
    end
    if (beat_index == 3) begin
      beat_index = 0;
      void'(expected.pop_front());
      tones_received++;
    end else begin
      beat_index++;
    end
  endtask

  // Dispatcher for one engine
  int  bank_fill = 0;
  bit  bank_open = 1'b0;
  int  beat_gap_limit = 1;
  tone_t bank_tones_sent [$];

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic close_bank(input bit slot_last, input bit with_beat);
    if (!with_beat) begin
      ld_close <= 1'b1;
      ld_close_last <= slot_last;
      @(posedge clk);
      ld_close <= 1'b0;
      ld_close_last <= 1'b0;
    end
    if (bank_tones_sent.size() != 0) begin
      bank_tones_sent[bank_tones_sent.size() - 1].slot_last = slot_last;
    end
    foreach (bank_tones_sent[i]) begin
      expected.push_back(bank_tones_sent[i]);
    end
    bank_tones_sent.delete();
    bank_open = 1'b0;
    bank_fill = 0;
  endtask

  task automatic send_tone(output tone_t tone, input logic [7:0] delta, input logic [5:0] cap,
                           input bit close, input bit slot_last);
    for (int j = 0; j < 4; j++) begin
      tone.r[j] = {$urandom, $urandom};
    end
    tone.slot_last = 1'b0;
    if (!bank_open) begin
      while (bank_credits == 0) begin
        @(posedge clk);
      end
      bank_credits--;
      bank_open = 1'b1;
    end
    for (int j = 0; j < 4; j++) begin
      ld_valid <= 1'b1;
      ld_data <= tone.r[j];
      // The slot values are on cfg only with the first beat of a bank, to show when they are sampled.
      if (j == 0 && bank_fill == 0) begin
        cfg_delta <= delta;
        cfg_cap <= cap;
      end else begin
        cfg_delta <= 8'($urandom);
        cfg_cap <= 6'($urandom);
      end
      if (j == 3 && close) begin
        ld_close <= 1'b1;
        ld_close_last <= slot_last;
      end
      @(posedge clk);
      ld_valid <= 1'b0;
      ld_close <= 1'b0;
      ld_close_last <= 1'b0;
      repeat ($urandom_range(beat_gap_limit, 0)) @(posedge clk);
    end
    tone.delta = delta;
    tone.cap = cap;
    bank_fill++;
    tones_sent++;
  endtask

  task automatic send_slot(input int count);
    logic [7:0] delta;
    logic [5:0] cap;
    tone_t tone;
    delta = 8'($urandom);
    cap = 6'($urandom);
    for (int i = 0; i < count; i++) begin
      bit last;
      bit full;
      bit with_beat;
      last = i == count - 1;
      full = bank_fill == BANK_TONES - 1;
      with_beat = 1'($urandom_range(1, 0));
      send_tone(tone, delta, cap, (last || full) && with_beat, last);
      bank_tones_sent.push_back(tone);
      if (last || full) begin
        close_bank(last, with_beat);
      end
    end
  endtask

  task automatic wait_drained(input int limit);
    int waited = 0;
    while ((expected.size() != 0 || north_st_busy !== 1'b0) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (expected.size() != 0) begin
      fail($sformatf("%0d tones not delivered", expected.size()));
    end
    if (north_st_busy !== 1'b0) begin
      fail("st_busy still high with nothing held");
    end
  endtask

  task automatic reset_engine(input int length);
    rst_n <= 1'b0;
    wait_cycles(length);
    ld_valid <= 1'b0;
    ld_close <= 1'b0;
    expected.delete();
    bank_tones_sent.delete();
    credit_due.delete();
    beats_held = 0;
    beat_index = 0;
    bank_credits = 2;
    bank_open = 1'b0;
    bank_fill = 0;
    rst_n <= 1'b1;
    wait_cycles(4);
  endtask

  // Probes of the macro enables, for the stress and BIST checks
  logic [3:0] macro_access;
  logic [3:0] macro_bist_en;

  assign macro_access[0] = dut.u_banks.g_phase[0].u_r_bank.macro_men || dut.u_banks.g_phase[0].u_r_bank.macro_bist_men;
  assign macro_access[1] = dut.u_banks.g_phase[1].u_r_bank.macro_men || dut.u_banks.g_phase[1].u_r_bank.macro_bist_men;
  assign macro_access[2] = dut.u_banks.g_phase[0].u_t_bank.macro_men || dut.u_banks.g_phase[0].u_t_bank.macro_bist_men;
  assign macro_access[3] = dut.u_banks.g_phase[1].u_t_bank.macro_men || dut.u_banks.g_phase[1].u_t_bank.macro_bist_men;
  assign macro_bist_en[0] = dut.u_banks.g_phase[0].u_r_bank.macro_bist_en;
  assign macro_bist_en[1] = dut.u_banks.g_phase[1].u_r_bank.macro_bist_en;
  assign macro_bist_en[2] = dut.u_banks.g_phase[0].u_t_bank.macro_bist_en;
  assign macro_bist_en[3] = dut.u_banks.g_phase[1].u_t_bank.macro_bist_en;

  // Tests

  task automatic test_slots();
    $display("test slots: 1, 5, 64, 130 and 3 tones");
    send_slot(1);
    send_slot(5);
    send_slot(64);
    send_slot(130);
    send_slot(3);
    wait_drained(200000);
  endtask

  task automatic test_empty_close();
    int freed;
    $display("test empty close");
    freed = banks_freed;
    ld_close <= 1'b1;
    ld_close_last <= 1'b1;
    @(posedge clk);
    ld_close <= 1'b0;
    ld_close_last <= 1'b0;
    wait_cycles(40);
    if (banks_freed != freed || north_st_busy !== 1'b0 || north_ul_valid !== 1'b0) begin
      fail("a close of an empty bank was not ignored");
    end
    send_slot(2);
    wait_drained(20000);
  endtask

  task automatic test_partial_close();
    int freed;
    $display("test close of a bank without a whole tone");
    freed = banks_freed;
    while (bank_credits == 0) begin
      @(posedge clk);
    end
    bank_credits--;
    for (int j = 0; j < 2; j++) begin
      ld_valid <= 1'b1;
      ld_data <= {$urandom, $urandom};
      @(posedge clk);
    end
    ld_valid <= 1'b0;
    ld_close <= 1'b1;
    ld_close_last <= 1'b1;
    @(posedge clk);
    ld_close <= 1'b0;
    ld_close_last <= 1'b0;
    wait_cycles(40);
    if (banks_freed != freed + 1) begin
      fail("a bank closed without a whole tone was not freed");
    end
    send_slot(4);
    wait_drained(20000);
  endtask

  task automatic test_backpressure();
    $display("test slow collector and slow core");
    credit_delay_limit = 40;
    dut.u_core.gap_limit = 8;
    beat_gap_limit = 3;
    send_slot(70);
    send_slot(9);
    wait_drained(400000);
    credit_delay_limit = 6;
    dut.u_core.gap_limit = 2;
    beat_gap_limit = 1;
  endtask

  task automatic test_stress();
    int window;
    int full_rate;
    int all_access;
    tone_t tone;
    $display("test stress");
    checking = 1'b0;
    // Credits may come back one cycle late, which is the margin left in the eight-cycle round trip.
    credit_delay_limit = 1;
    cfg_stress <= 1'b1;
    fork
      begin : load
        forever begin
          send_tone(tone, 8'hC0, 6'd63, 1'b0, 1'b0);
          if (bank_fill == BANK_TONES) begin
            close_bank(1'b0, 1'b0);
          end
        end
      end
      begin : measure
        wait_cycles(3000);
        window = 0;
        full_rate = 0;
        all_access = 0;
        repeat (2000) begin
          @(posedge clk);
          window++;
          full_rate += int'(north_ul_valid === 1'b1);
          all_access += int'(macro_access === 4'hF);
        end
      end
    join_any
    disable fork;
    $display("stress: ul_valid in %0d of %0d cycles, all four macros accessed in %0d", full_rate,
             window, all_access);
    if (full_rate != window) begin
      fail("ul_valid not high in every cycle of stress mode");
    end
    if (all_access != window) begin
      fail("a macro was idle in stress mode");
    end
    cfg_stress <= 1'b0;
    ld_valid <= 1'b0;
    wait_cycles(2);
    reset_engine(16);
    checking = 1'b1;
    credit_delay_limit = 6;
  endtask

  // BIST

  task automatic bist_step(input logic [1:0] op, input logic [7:0] addr, input logic [1:0] pattern);
    bist_op <= op;
    bist_addr <= addr;
    bist_pattern <= pattern;
    @(posedge clk);
    bist_op <= 2'd0;
  endtask

  task automatic bist_pass(input logic [1:0] op, input logic [1:0] pattern);
    for (int a = 0; a < 256; a++) begin
      bist_step(op, 8'(a), pattern);
    end
  endtask

  task automatic bist_set_enable(input bit value);
    bist_en <= value;
    @(posedge clk);
    wait_cycles(4);
  endtask

  task automatic expect_fail(input logic [3:0] want, input string what);
    wait_cycles(8);
    if (north_st_bist_fail !== want) begin
      fail($sformatf("%s: st_bist_fail %b, expected %b", what, north_st_bist_fail, want));
    end
  endtask

  task automatic test_bist();
    logic [63:0] word;
    $display("test bist");

    // Stress reads run up to the change of A_BIST_EN, which the collar must keep clear.
    cfg_stress <= 1'b1;
    checking = 1'b0;
    credit_delay_limit = 0;
    wait_cycles(20);
    word = dut.u_banks.g_phase[0].u_r_bank.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[7];
    bist_en <= 1'b1;
    bist_op <= 2'd1;
    bist_addr <= 8'd7;
    bist_pattern <= 2'd3;
    @(posedge clk);
    bist_op <= 2'd0;
    wait_cycles(6);
    if (macro_bist_en !== 4'hF) begin
      fail("A_BIST_EN not set on every macro");
    end

    // An operation that comes with the rise of bist_en is dropped by the collar
    if (dut.u_banks.g_phase[0].u_r_bank.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[7] !== word) begin
      fail("a BIST write next to the change of bist_en reached the macro");
    end

    for (int pattern = 0; pattern < 4; pattern++) begin
      bist_pass(2'd1, 2'(pattern));
      bist_pass(2'd2, 2'(pattern));
      bist_pass(2'd3, 2'(pattern));
    end
    expect_fail(4'h0, "march on good macros");

    // Write check: the checkerboard word of an even address
    word = dut.u_banks.g_phase[1].u_t_bank.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[4];
    if (word !== 64'h5555_5555_5555_5555) begin
      fail($sformatf("pattern 3 at address 4 is %h", word));
    end

    // One bit flipped in R bank 1
    dut.u_banks.g_phase[1].u_r_bank.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[200][17] =
      !dut.u_banks.g_phase[1].u_r_bank.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[200][17];
    bist_pass(2'd2, 2'd3);
    expect_fail(4'b0010, "flipped bit in R bank 1");

    // A plain read does not compare
    bist_pass(2'd3, 2'd0);
    expect_fail(4'b0010, "read without compare");

    bist_clear <= 1'b1;
    @(posedge clk);
    bist_clear <= 1'b0;
    expect_fail(4'h0, "after bist_clear");
    bist_pass(2'd1, 2'd3);

    // One bit flipped in T bank 0
    dut.u_banks.g_phase[0].u_t_bank.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[3][63] =
      !dut.u_banks.g_phase[0].u_t_bank.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[3][63];
    bist_pass(2'd2, 2'd3);
    expect_fail(4'b0100, "flipped bit in T bank 0");

    // Wrong background on every macro
    bist_pass(2'd2, 2'd1);
    expect_fail(4'hF, "compare against the wrong background");

    bist_clear <= 1'b1;
    @(posedge clk);
    bist_clear <= 1'b0;
    bist_en <= 1'b0;
    @(posedge clk);
    wait_cycles(20);
    if (macro_bist_en !== 4'h0) begin
      fail("A_BIST_EN not cleared");
    end
    expect_fail(4'h0, "after the second bist_clear");
    cfg_stress <= 1'b0;
    reset_engine(16);
    checking = 1'b1;
    credit_delay_limit = 6;

    // Functional traffic after BIST
    send_slot(6);
    wait_drained(40000);
  endtask

  task automatic test_reset_mid_traffic();
    int stop;
    tone_t tone;
    $display("test reset in mid-traffic");
    stop = 40 + $urandom_range(100, 0);
    fork
      begin : load
        send_slot(100);
      end
      begin : reset_point
        wait_cycles(stop);
      end
    join_any
    disable fork;
    checking = 1'b0;
    rst_n <= 1'b0;
    wait_cycles(3);
    if (north_ul_valid !== 1'b0 || north_ld_bank_free !== 1'b0 || north_st_busy !== 1'b0) begin
      fail("outputs active during reset");
    end
    reset_engine(16);
    if (north_st_busy !== 1'b0 || north_ul_valid !== 1'b0) begin
      fail("engine not idle after reset");
    end
    checking = 1'b1;
    send_slot(20);
    wait_drained(40000);
  endtask

  // Watchdog
  initial begin
    #(CLK_PERIOD * 2000000);
    $display("ERROR: watchdog");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    reset_engine(16);
    test_slots();
    test_empty_close();
    test_partial_close();
    test_backpressure();
    test_stress();
    test_bist();
    test_reset_mid_traffic();

    errors += dut.u_core.errors;
    $display("tones sent %0d, received and checked %0d, core jobs %0d, harness errors %0d",
             tones_sent, tones_received, dut.u_core.jobs, dut.u_core.errors);
    $display("cap events %0d, format events %0d", cap_events, format_events);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
