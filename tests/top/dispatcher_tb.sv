// Dispatcher: framing, bank credits and closes, fill timeout, resynchronization and stress acceptance.
`timescale 1ns / 1ps

module dispatcher_tb;

  localparam real CLK_HALF = 3.759;
  localparam int  TIMEOUT = 40;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  initial begin
    forever #(CLK_HALF) clk = ~clk;
  end

  logic core_rst_n;
  logic core_srst_n;
  logic reg_rst_in_core_n;

  reset_sync u_core_reset (.clk(clk), .arst_n(rst_n), .test_mode(1'b0), .rst_n(core_rst_n));
  reset_sync_full u_core_reset_full (.clk(clk), .rst_n_in(core_rst_n), .srst_n(core_srst_n));
  reset_sync u_reg_reset (.clk(clk), .arst_n(reg_rst_n), .test_mode(1'b0), .rst_n(reg_rst_in_core_n));

  logic        rin_valid = 1'b0;
  logic        rin_ready;
  logic [63:0] rin_data = 64'd0;
  logic        rin_last = 1'b0;
  logic [7:0]  delta = 8'hC0;
  logic [5:0]  swap_cap = 6'h10;
  logic [15:0] fill_timeout = 16'(TIMEOUT);
  logic        fill_timeout_written = 1'b0;
  logic        stress = 1'b0;
  logic        hold = 1'b0;
  logic        beat_taken;
  logic        busy;
  logic        resync;
  logic [3:0]  ld_valid;
  logic [63:0] ld_data;
  logic [3:0]  ld_close;
  logic [3:0]  ld_close_last;
  logic [7:0]  cfg_delta;
  logic [5:0]  cfg_cap;
  logic        cfg_stress;
  logic [3:0]  ld_bank_free;
  logic        tone_in_event;
  logic        dropped_event;

  top_dispatcher u_dispatcher (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .srst_n               (core_srst_n),
    .reg_domain_rst_n     (reg_rst_in_core_n),
    .rin_valid            (rin_valid),
    .rin_ready            (rin_ready),
    .rin_data             (rin_data),
    .rin_last             (rin_last),
    .delta                (delta),
    .swap_cap             (swap_cap),
    .fill_timeout         (fill_timeout),
    .fill_timeout_written (fill_timeout_written),
    .stress               (stress),
    .hold                 (hold),
    .beat_taken           (beat_taken),
    .busy                 (busy),
    .resync               (resync),
    .ld_valid             (ld_valid),
    .ld_data              (ld_data),
    .ld_close             (ld_close),
    .ld_close_last        (ld_close_last),
    .cfg_delta            (cfg_delta),
    .cfg_cap              (cfg_cap),
    .cfg_stress           (cfg_stress),
    .ld_bank_free         (ld_bank_free),
    .tone_in_event        (tone_in_event),
    .dropped_event        (dropped_event)
  );

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors < 20) $display("ERROR %0t: %s", $time, message);
  endtask

  // Reference at the pins
  // Beat data: [63:32] tone number, [31:16] slot number, [1:0] beat.
  typedef struct {
    logic [63:0] data;
    int          slot;
    int          tone;
  } beat_t;

  beat_t expected [4][$];
  int    slot_number = 0;
  int    slot_tone = 0;
  int    beat_index = 0;
  int    idle_run = 0;
  int    slot_last_tone [int];
  int    slot_delta [int];
  int    slots_closed = 0;
  int    last_tone_number = -1;
  int    accepted_tones = 0;
  int    dropped_expected = 0;
  int    dropped_seen = 0;
  int    tones_seen = 0;
  logic  expect_resync = 1'b0;
  logic  reference_on = 1'b1;
  logic  written_seen = 1'b0;
  logic  rewritten;

  task automatic end_slot();
    slot_last_tone[slot_number] = last_tone_number;
    slots_closed++;
    slot_number++;
    slot_tone = 0;
  endtask

  // A FILL_TIMEOUT write seen at this edge reaches the dispatcher one cycle after the pins counted at the
  // previous edge, so that cycle is dropped from the idle run and counting restarts with this one.
  always @(posedge clk) begin
    rewritten = (fill_timeout_written != written_seen);
    written_seen = fill_timeout_written;
    if (!rst_n) begin
      beat_index = 0;
      idle_run = 0;
    end else if (reference_on) begin
      if (rewritten) idle_run = 0;
      if (rin_valid && rin_ready) begin
        idle_run = 0;
        if (expect_resync) begin
          dropped_expected++;
          if (rin_last) expect_resync = 1'b0;
        end else begin
          beat_t beat;
          if ((beat_index == 0) && (slot_tone == 0)) slot_delta[slot_number] = int'(delta);
          beat.data = rin_data;
          beat.slot = slot_number;
          beat.tone = int'(rin_data[63:32]);
          expected[slot_tone % 4].push_back(beat);
          beat_index++;
          if (beat_index == 4) begin
            beat_index = 0;
            last_tone_number = beat.tone;
            accepted_tones++;
            slot_tone++;
            if (rin_last) end_slot();
          end
        end
      end else if (rin_ready && !rin_valid && (beat_index == 0) && (slot_tone != 0) && !stress) begin
        idle_run++;
        if (idle_run == int'(fill_timeout)) begin
          idle_run = 0;
          end_slot();
        end
      end else begin
        idle_run = 0;
      end
    end
  end

  // Partition model: two banks, freed some time after they close
  int   fill_tones [4];
  logic fill_open [4];
  int   fill_slot [4];
  int   fill_last_tone [4];
  int   banks_used [4];
  int   free_delay [4][$];
  int   drain_time = 30;
  logic drain_frozen = 1'b0;
  int   close_last_seen = 0;

  always @(posedge clk) begin
    ld_bank_free <= 4'd0;
    if (!core_rst_n) begin
      for (int e = 0; e < 4; e++) begin
        fill_tones[e] = 0;
        fill_open[e] = 1'b0;
        banks_used[e] = 0;
        free_delay[e].delete();
        expected[e].delete();
      end
    end else begin
      for (int e = 0; e < 4; e++) begin
        if (ld_close_last[e] && !ld_close[e]) fail($sformatf("engine %0d: ld_close_last without ld_close", e));

        if (ld_valid[e]) begin
          if (!fill_open[e]) begin
            if (banks_used[e] == 2) fail($sformatf("engine %0d: beat with both banks in use", e));
            banks_used[e]++;
            fill_open[e] = 1'b1;
          end
          if (stress) begin
            // Data are not checked in stress mode
          end else if (expected[e].size() == 0) begin
            fail($sformatf("engine %0d: unexpected beat 0x%016h", e, ld_data));
          end else begin
            beat_t beat;
            beat = expected[e].pop_front();
            if (ld_data !== beat.data) fail($sformatf("engine %0d: beat 0x%016h, expected 0x%016h", e, ld_data,
                                                      beat.data));
            if (ld_data[1:0] == 2'd0) begin
              if (fill_tones[e] == 0) begin
                fill_slot[e] = beat.slot;
                if (slot_delta.exists(beat.slot) && (cfg_delta !== 8'(slot_delta[beat.slot]))) begin
                  fail($sformatf("engine %0d: bank of slot %0d opened with delta 0x%02h", e, beat.slot, cfg_delta));
                end
              end else if (fill_slot[e] != beat.slot) begin
                fail($sformatf("engine %0d: bank holds tones of slots %0d and %0d", e, fill_slot[e], beat.slot));
              end
              if (fill_tones[e] == 64) fail($sformatf("engine %0d: 65th tone in a bank", e));
            end
            if (ld_data[1:0] == 2'd3) begin
              fill_tones[e]++;
              fill_last_tone[e] = beat.tone;
            end
          end
          if (stress && (ld_data[1:0] == 2'd3)) fill_tones[e]++;
        end

        if (ld_close[e] && fill_open[e]) begin
          if (ld_close_last[e] && !stress) begin
            close_last_seen++;
            if (!slot_last_tone.exists(fill_slot[e]) || (slot_last_tone[fill_slot[e]] != fill_last_tone[e])) begin
              fail($sformatf("engine %0d: ld_close_last on a bank ending with tone %0d", e, fill_last_tone[e]));
            end
          end
          fill_tones[e] = 0;
          fill_open[e] = 1'b0;
          free_delay[e].push_back(drain_time + $urandom_range(0, 20));
        end

        // Banks free in order
        if ((free_delay[e].size() != 0) && !drain_frozen) begin
          free_delay[e][0]--;
          if (free_delay[e][0] <= 0) begin
            void'(free_delay[e].pop_front());
            banks_used[e]--;
            ld_bank_free[e] <= 1'b1;
          end
        end
      end
    end
  end

  always @(posedge clk) begin
    if (core_srst_n && dropped_event) dropped_seen++;
    if (core_srst_n && tone_in_event) tones_seen++;
    if (!core_rst_n && rin_ready) fail("rin_ready high in reset");
  end

  // Stimulus
  int tone_number = 0;

  task automatic send_tone(input logic last, input int gap_chance);
    for (int b = 0; b < 4; b++) begin
      #1;
      rin_valid = 1'b1;
      rin_data  = {32'(tone_number), 16'(slot_number), 14'd0, 2'(b)};
      rin_last  = last && (b == 3);
      do @(posedge clk); while (!rin_ready);
      if ($urandom_range(0, 99) < gap_chance) begin
        #1;
        rin_valid = 1'b0;
        repeat ($urandom_range(1, 3)) @(posedge clk);
      end
    end
    #1;
    rin_valid = 1'b0;
    rin_last  = 1'b0;
    tone_number++;
  endtask

  task automatic idle(input int cycles);
    #1;
    rin_valid = 1'b0;
    repeat (cycles) @(posedge clk);
  endtask

  task automatic send_slot(input int tones, input logic with_last, input int gap_chance);
    for (int t = 0; t < tones; t++) begin
      send_tone(with_last && (t == tones - 1), gap_chance);
    end
  endtask

  task automatic quiet(input string when);
    idle(600);
    for (int e = 0; e < 4; e++) begin
      if (expected[e].size() != 0) fail($sformatf("%s: engine %0d missed %0d beats", when, e, expected[e].size()));
    end
  endtask

  task automatic reset_core(input logic with_register);
    @(posedge clk);
    #1;
    rst_n = 1'b0;
    if (with_register) reg_rst_n = 1'b0;
    expect_resync = !with_register;
    slot_number++;
    slot_tone = 0;
    repeat (16) @(posedge clk);
    #1;
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
  endtask

  task automatic wait_ready();
    while (!rin_ready) @(posedge clk);
  endtask

  initial begin
    int closed_before;

    #50;
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (20) @(posedge clk);
    if (resync) fail("resynchronizing after the power-on reset");

    // Slots closed by rin_last, with gaps in and between tones
    delta = 8'hA0;
    send_slot(5, 1'b1, 10);
    idle(3);
    delta = 8'hC8;
    swap_cap = 6'd7;
    send_slot(1, 1'b1, 0);
    send_slot(2, 1'b1, 30);
    send_slot(3, 1'b1, 0);
    quiet("short slots");

    // Long slots: banks close at 64 tones and the credits hold the stream while banks drain
    drain_time = 400;
    send_slot(300, 1'b1, 5);
    send_slot(257, 1'b1, 0);
    quiet("long slots");
    drain_time = 30;

    // Fill timeout: gaps just below and at the limit
    send_slot(6, 1'b0, 0);
    idle(TIMEOUT - 2);
    send_slot(3, 1'b0, 0);
    idle(TIMEOUT + 5);
    send_slot(9, 1'b0, 0);
    idle(TIMEOUT);
    send_slot(4, 1'b0, 0);
    idle(TIMEOUT - 1);
    send_slot(2, 1'b1, 0);
    quiet("fill timeout");

    // A timeout right after a bank filled at 64 tones still marks the last tone
    send_slot(256, 1'b0, 0);
    idle(TIMEOUT + 10);
    quiet("timeout after full banks");

    // A FILL_TIMEOUT write restarts the count, also when the count has just reached the new value
    send_slot(5, 1'b0, 0);
    idle(TIMEOUT - 10);
    #1;
    fill_timeout = 16'(TIMEOUT - 10);
    fill_timeout_written = !fill_timeout_written;
    idle(TIMEOUT - 11);
    send_slot(2, 1'b0, 0);
    idle(TIMEOUT);
    #1;
    fill_timeout = 16'(TIMEOUT);
    fill_timeout_written = !fill_timeout_written;
    send_slot(3, 1'b1, 0);
    quiet("fill timeout written");

    // Backpressure never splits a slot: banks stay busy through a long pause
    drain_frozen = 1'b1;
    closed_before = slots_closed;
    fork
      send_slot(520, 1'b0, 0);
      begin
        repeat (2400) @(posedge clk);
        if (rin_ready) fail("rin_ready high with every bank in use");
        if (slots_closed != closed_before) fail("fill timeout ran while rin_ready was low");
        drain_frozen = 1'b0;
      end
    join
    send_slot(3, 1'b1, 0);
    quiet("backpressure");

    // Random slots
    for (int s = 0; s < 30; s++) begin
      delta = 8'($urandom);
      send_slot($urandom_range(1, 90), $urandom_range(0, 3) != 0, $urandom_range(0, 20));
      idle($urandom_range(0, TIMEOUT + 5));
    end
    quiet("random slots");
    if (close_last_seen != slots_closed) fail($sformatf("%0d slots ended, %0d ld_close_last", slots_closed,
                                                        close_last_seen));
    if (tones_seen != accepted_tones) fail($sformatf("%0d tones counted, %0d accepted", tones_seen, accepted_tones));

    // Core reset alone in the middle of a tone: drop up to and including the next rin_last
    for (int b = 1; b < 4; b++) begin
      fork
        send_slot(3, 1'b1, 0);
        begin
          repeat (4 + b) @(posedge clk);
          reset_core(1'b0);
          wait_ready();
          repeat (2) @(posedge clk);
          if (!resync) fail("not resynchronizing after a core reset");
        end
      join
      repeat (4) @(posedge clk);
      if (resync || expect_resync) fail("resynchronization did not end at rin_last");
      send_slot(5, 1'b1, 0);
      quiet($sformatf("reset at beat %0d", b));
    end
    if (dropped_seen != dropped_expected) fail($sformatf("%0d beats dropped, %0d expected", dropped_seen,
                                                         dropped_expected));

    // Both resets: no resynchronization, and the register reset may end a cycle later
    reset_core(1'b1);
    send_slot(3, 1'b1, 0);
    quiet("both resets");
    if (resync) fail("resynchronizing after both resets");

    // BIST hold stops the stream in the next cycle
    #1;
    hold = 1'b1;
    @(posedge clk);
    @(posedge clk);
    if (rin_ready) fail("rin_ready high during hold");
    #1;
    hold = 1'b0;

    // Stress: a beat every cycle, dropped where no bank is free
    reference_on = 1'b0;
    stress = 1'b1;
    drain_time = 100;
    repeat (2) @(posedge clk);
    for (int c = 0; c < 2000; c++) begin
      #1;
      rin_valid = 1'b1;
      rin_data  = {32'(c / 4), 16'd0, 14'd0, 2'(c)};
      rin_last  = ((c % 1000) == 999);
      @(posedge clk);
      if (!rin_ready) fail("rin_ready low in stress mode");
    end
    #1;
    rin_valid = 1'b0;
    stress = 1'b0;
    reference_on = 1'b0;

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #3_000_000;
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
