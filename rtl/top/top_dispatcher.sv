// Tone dispatcher at the west end of the spine.
// We count beats into tones and tones into slots, send tone i of a slot to engine i mod 4 and keep two
// bank credits per engine, so rin_ready drops before a beat could find no fill bank. Fill banks close at
// 64 tones, at rin_last and on the fill timeout. After a core reset alone we drop beats up to the next
// rin_last, because the framing only exists as a beat count.
module top_dispatcher (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        srst_n,
  input  logic        reg_domain_rst_n,

  input  logic        rin_valid,
  output logic        rin_ready,
  input  logic [63:0] rin_data,
  input  logic        rin_last,

  input  logic [7:0]  delta,
  input  logic [5:0]  swap_cap,
  input  logic [15:0] fill_timeout,
  input  logic        fill_timeout_written,
  input  logic        stress,

  input  logic        hold,
  output logic        beat_taken,
  output logic        busy,
  output logic        resync,

  output logic [3:0]  ld_valid,
  output logic [63:0] ld_data,
  output logic [3:0]  ld_close,
  output logic [3:0]  ld_close_last,
  output logic [7:0]  cfg_delta,
  output logic [5:0]  cfg_cap,
  output logic        cfg_stress,
  input  logic [3:0]  ld_bank_free,

  output logic        tone_in_event,
  output logic        dropped_event
);

  localparam int TONES_PER_BANK = 64;

  // Pin registers
  logic        valid_q;
  logic [63:0] data_q;
  logic        last_q;
  logic        ready_seen_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q      <= 1'b0;
      ready_seen_q <= 1'b0;
    end else begin
      valid_q      <= rin_valid;
      ready_seen_q <= rin_ready;
    end
  end

  always_ff @(posedge clk) begin
    data_q <= rin_data;
    last_q <= rin_last;
  end

  assign beat_taken = valid_q && ready_seen_q;

  // Start after reset
  // The two reset synchronizers of a power-on reset can release up to two cycles apart (wire skew and
  // metastability), so a register reset seen in any of the last four cycles of the core reset makes it a
  // power-on reset.
  logic [3:0] reg_reset_history;
  logic       started;
  logic [3:0] wake_count;
  logic       awake;

  always_ff @(posedge clk) begin
    reg_reset_history <= {reg_reset_history[2:0], !reg_domain_rst_n};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started    <= 1'b0;
      wake_count <= 4'd0;
    end else begin
      started <= 1'b1;
      if (srst_n && !awake) begin
        wake_count <= wake_count + 4'd1;
      end
    end
  end

  // Give the partitions time to leave their own reset before the first load beat
  assign awake = (wake_count == 4'd8);

  // Framing and bank state
  logic [1:0]  beat_index;
  logic [1:0]  engine;
  logic [1:0]  last_engine;
  logic        slot_start;
  logic        tone_dropped;
  logic        resync_q;
  logic [3:0]  bank_open;
  logic [3:0]  bank_full;
  logic [6:0]  bank_tones [4];
  logic [1:0]  credits [4];
  logic [3:0]  bank_free_q;
  logic        stress_q;
  logic [15:0] idle_count;
  logic        timeout_near;
  logic        timeout_after;
  logic        timeout_written_q;

  logic [1:0]  beat_index_next;
  logic [1:0]  engine_next;
  logic [1:0]  last_engine_next;
  logic        slot_start_next;
  logic        tone_dropped_next;
  logic        resync_next;
  logic [3:0]  bank_open_next;
  logic [3:0]  bank_full_next;
  logic [6:0]  bank_tones_next [4];
  logic [1:0]  credits_next [4];
  logic [15:0] idle_count_next;
  logic        timeout_near_next;
  logic        timeout_after_next;

  logic        beat;
  logic        idle_cycle;
  logic        timeout_rewritten;
  logic        idle_restart;
  logic        timeout_fire;
  logic [3:0]  bank_take;
  logic [3:0]  send_valid;
  logic [3:0]  send_close;
  logic [3:0]  send_close_last;
  logic        sample_config;
  logic        tone_event;
  logic        drop_event;
  logic [3:0]  can_take;
  logic        slot_end_possible;
  logic        room;
  logic        ready_next;

  assign beat = valid_q && ready_seen_q;

  // Fill timeout
  // The compares against FILL_TIMEOUT are made a cycle ahead into timeout_near (idle_count + 1 reaches it)
  // and timeout_after (idle_count + 2 reaches it), because the direct compare in front of rin_ready does
  // not fit the clock. A FILL_TIMEOUT write restarts the count in the cycle in which it is seen, and no
  // timeout fires in that cycle.
  assign idle_cycle        = ready_seen_q && !valid_q && (beat_index == 2'd0) && (bank_open != 4'd0) && !resync_q;
  assign timeout_rewritten = (fill_timeout_written != timeout_written_q);
  assign timeout_fire      = idle_cycle && timeout_near && !timeout_rewritten;
  assign idle_restart      = !idle_cycle || timeout_fire || timeout_rewritten;

  always_comb begin
    beat_index_next   = beat_index;
    engine_next       = engine;
    last_engine_next  = last_engine;
    slot_start_next   = slot_start;
    tone_dropped_next = tone_dropped;
    resync_next       = resync_q;
    bank_open_next    = bank_open;
    bank_full_next    = bank_full;
    bank_take         = 4'd0;
    send_valid        = 4'd0;
    send_close        = 4'd0;
    send_close_last   = 4'd0;
    sample_config     = 1'b0;
    tone_event        = 1'b0;
    drop_event        = 1'b0;

    for (int e = 0; e < 4; e++) begin
      bank_tones_next[e] = bank_tones[e];
    end

    // Resynchronization
    if (!started) begin
      resync_next = (reg_reset_history == 4'd0);
    end else if (resync_q) begin
      if (beat) begin
        drop_event = 1'b1;
        if (last_q) begin
          resync_next     = 1'b0;
          slot_start_next = 1'b1;
        end
      end

    // Beat of a tone
    end else if (beat) begin
      beat_index_next = beat_index + 2'd1;

      if (beat_index == 2'd0) begin
        sample_config   = slot_start;
        slot_start_next = 1'b0;

        // A full bank closes with the next beat, so that a fill timeout can still mark its last tone
        send_close     = bank_full;
        bank_open_next = bank_open & ~bank_full;
        bank_full_next = 4'd0;
        for (int e = 0; e < 4; e++) begin
          if (bank_full[e]) begin
            bank_tones_next[e] = 7'd0;
          end
        end

        if (bank_open[engine] && !bank_full[engine]) begin
          tone_dropped_next = 1'b0;
        end else if (credits[engine] != 2'd0) begin
          tone_dropped_next      = 1'b0;
          bank_take[engine]      = 1'b1;
          bank_open_next[engine] = 1'b1;
        end else begin
          tone_dropped_next = 1'b1;
        end
      end

      if (!tone_dropped_next) begin
        send_valid[engine] = 1'b1;
      end

      if (beat_index == 2'd3) begin
        engine_next = engine + 2'd1;

        if (!tone_dropped) begin
          tone_event              = 1'b1;
          last_engine_next        = engine;
          bank_tones_next[engine] = bank_tones[engine] + 7'd1;
          if (bank_tones[engine] == 7'(TONES_PER_BANK - 1)) begin
            bank_full_next[engine] = 1'b1;
          end
        end

        // Slot end closes every fill bank
        if (last_q) begin
          send_close      = bank_open_next;
          send_close_last = tone_dropped ? 4'd0 : (4'd1 << engine);
          bank_open_next  = 4'd0;
          bank_full_next  = 4'd0;
          slot_start_next = 1'b1;
          engine_next     = 2'd0;
          for (int e = 0; e < 4; e++) begin
            bank_tones_next[e] = 7'd0;
          end
        end
      end

    // A full bank waiting for the next beat is closed at once when we are holding the stream, because its
    // partition may be idle until then. A later fill timeout then finds that tone's bank already closed.
    end else if (!rin_ready && (bank_full != 4'd0)) begin
      send_close     = bank_full;
      bank_open_next = bank_open & ~bank_full;
      bank_full_next = 4'd0;
      for (int e = 0; e < 4; e++) begin
        if (bank_full[e]) begin
          bank_tones_next[e] = 7'd0;
        end
      end

    // Fill timeout
    end else if (timeout_fire) begin
      send_close      = bank_open;
      send_close_last = 4'd1 << last_engine;
      bank_open_next  = 4'd0;
      bank_full_next  = 4'd0;
      slot_start_next = 1'b1;
      engine_next     = 2'd0;
      for (int e = 0; e < 4; e++) begin
        bank_tones_next[e] = 7'd0;
      end
    end

    for (int e = 0; e < 4; e++) begin
      credits_next[e] = credits[e] - {1'b0, bank_take[e]} + {1'b0, bank_free_q[e]};
    end

    // Idle count restarts on any cycle that does not qualify and on a FILL_TIMEOUT write
    if (idle_restart) begin
      idle_count_next    = 16'd0;
      timeout_near_next  = (fill_timeout == 16'd1);
      timeout_after_next = (fill_timeout == 16'd2);
    end else begin
      idle_count_next    = idle_count + 16'd1;
      timeout_near_next  = timeout_after;
      timeout_after_next = (fill_timeout != 16'd0) && ((idle_count + 16'd3) == fill_timeout);
    end

    // Ready for the next cycle
    // Of the two beats not yet seen here (the one at the pins now and the one that this ready admits),
    // only one can start a tone. With two beats of the current tone to come, neither can. A slot can still
    // end before that start (rin_last on a beat 3 not yet seen, or the timeout in the next cycle), and
    // then the tone goes to engine 0, whose open bank has just been closed, so engine 0 needs a credit.
    for (int e = 0; e < 4; e++) begin
      can_take[e] = (bank_open_next[e] && !bank_full_next[e]) || (credits_next[e] != 2'd0);
    end
    slot_end_possible = (beat_index_next == 2'd3) || timeout_near_next;
    case (beat_index_next)
      2'd0:    room = can_take[engine_next];
      2'd3:    room = can_take[engine_next + 2'd1];
      default: room = 1'b1;
    endcase
    if (slot_end_possible && (credits_next[0] == 2'd0)) begin
      room = 1'b0;
    end
    ready_next = awake && srst_n && !hold && (stress_q || resync_next || room);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rin_ready         <= 1'b0;
      beat_index        <= 2'd0;
      engine            <= 2'd0;
      last_engine       <= 2'd0;
      slot_start        <= 1'b1;
      tone_dropped      <= 1'b0;
      resync_q          <= 1'b0;
      bank_open         <= 4'd0;
      bank_full         <= 4'd0;
      bank_free_q       <= 4'd0;
      stress_q          <= 1'b0;
      idle_count        <= 16'd0;
      timeout_near      <= 1'b0;
      timeout_after     <= 1'b0;
      timeout_written_q <= 1'b0;
      for (int e = 0; e < 4; e++) begin
        bank_tones[e] <= 7'd0;
        credits[e]    <= 2'd2;
      end
    end else begin
      rin_ready         <= ready_next;
      beat_index        <= beat_index_next;
      engine            <= engine_next;
      last_engine       <= last_engine_next;
      slot_start        <= slot_start_next;
      tone_dropped      <= tone_dropped_next;
      resync_q          <= resync_next;
      bank_open         <= bank_open_next;
      bank_full         <= bank_full_next;
      bank_free_q       <= ld_bank_free;
      stress_q          <= stress;
      idle_count        <= idle_count_next;
      timeout_near      <= timeout_near_next;
      timeout_after     <= timeout_after_next;
      timeout_written_q <= fill_timeout_written;
      for (int e = 0; e < 4; e++) begin
        bank_tones[e] <= bank_tones_next[e];
        credits[e]    <= credits_next[e];
      end
    end
  end

  assign resync = resync_q;

  // Load link registers
  logic [3:0] holdoff;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ld_valid      <= 4'd0;
      ld_close      <= 4'd0;
      ld_close_last <= 4'd0;
      cfg_delta     <= 8'd0;
      cfg_cap       <= 6'd0;
      cfg_stress    <= 1'b0;
      tone_in_event <= 1'b0;
      dropped_event <= 1'b0;
      holdoff       <= 4'd0;
    end else begin
      ld_valid      <= send_valid;
      ld_close      <= send_close;
      ld_close_last <= send_close_last;
      cfg_stress    <= stress;
      tone_in_event <= tone_event;
      dropped_event <= drop_event;
      if (sample_config) begin
        cfg_delta <= delta;
        cfg_cap   <= swap_cap;
      end

      // A tone stays counted here until the partition has had time to raise st_busy for it
      if ((send_valid != 4'd0) || (send_close != 4'd0)) begin
        holdoff <= 4'd8;
      end else if (holdoff != 4'd0) begin
        holdoff <= holdoff - 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (send_valid != 4'd0) begin
      ld_data <= data_q;
    end
  end

  assign busy = beat || (beat_index != 2'd0) || (bank_open != 4'd0) || (ld_valid != 4'd0) || (ld_close != 4'd0)
                || (holdoff != 4'd0);

  // Stress mode leaves the stream state undefined until the next reset, so the checks below rest from then on
  logic stress_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stress_seen <= 1'b0;
    end else if (stress_q) begin
      stress_seen <= 1'b1;
    end
  end

  // A gate-level run starts from random flop values, so the checks below wait for the first reset.
  // Only the action of reset_watch, which fails silently during reset, sets the flag, so synthesis
  // drops it with the assertions and builds no register for it.
  logic reset_seen = 1'b0;

  reset_watch : assert property (@(posedge clk) rst_n || reset_seen) else reset_seen = 1'b1;

  // A functional tone never finds its engine without a bank
  assert property (@(posedge clk)
    !reset_seen || !rst_n || stress_q || stress_seen
    || !(beat && (beat_index == 2'd0) && tone_dropped_next && !resync_q));

endmodule
