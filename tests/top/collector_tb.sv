// Collector: tone order across the four engines, det_last, status, credits, backpressure and stress.
`timescale 1ns / 1ps

module collector_tb;

  localparam real CLK_HALF = 3.759;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  initial begin
    forever #(CLK_HALF) clk = ~clk;
  end

  logic              stress = 1'b0;
  logic              hold = 1'b0;
  logic [3:0]        ul_valid = 4'd0;
  logic [3:0][127:0] ul_data = '0;
  logic [3:0][1:0]   ul_status = '0;
  logic [3:0]        ul_slot_last = 4'd0;
  logic [3:0]        ul_credit;
  logic              det_valid;
  logic              det_ready = 1'b0;
  logic [127:0]      det_data;
  logic [1:0]        det_status;
  logic              det_last;
  logic              busy;
  logic              tone_out_event;
  logic              cap_tone_event;
  logic              format_tone_event;

  top_collector u_collector (
    .clk               (clk),
    .rst_n             (rst_n),
    .stress            (stress),
    .hold              (hold),
    .ul_valid          (ul_valid),
    .ul_data           (ul_data),
    .ul_status         (ul_status),
    .ul_slot_last      (ul_slot_last),
    .ul_credit         (ul_credit),
    .det_valid         (det_valid),
    .det_ready         (det_ready),
    .det_data          (det_data),
    .det_status        (det_status),
    .det_last          (det_last),
    .busy              (busy),
    .tone_out_event    (tone_out_event),
    .cap_tone_event    (cap_tone_event),
    .format_tone_event (format_tone_event)
  );

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors < 20) $display("ERROR %0t: %s", $time, message);
  endtask

  // Tones: data of beat j is {tone, j} in both halves, status and slot end from the tone number
  typedef struct {
    int       tone;
    logic [1:0] status;
    logic     slot_last;
  } tone_t;

  tone_t engine_queue [4][$];
  tone_t output_queue [$];
  int    engine_release [4];
  int    credits [4];
  int    beat_of [4];
  int    tones_made = 0;
  int    tones_delivered = 0;
  int    cap_expected = 0;
  int    format_expected = 0;
  int    tone_events = 0;
  int    cap_events = 0;
  int    format_events = 0;

  function automatic logic [127:0] beat_data(input int tone, input int beat);
    return {32'(tone), 32'(beat), ~32'(tone), 32'(beat)};
  endfunction

  task automatic make_slot(input int tones);
    for (int i = 0; i < tones; i++) begin
      tone_t tone;
      tone.tone = tones_made;
      tone.status = 2'($urandom);
      tone.slot_last = (i == tones - 1);
      engine_queue[i % 4].push_back(tone);
      output_queue.push_back(tone);
      if (tone.status[0]) cap_expected++;
      if (tone.status[1]) format_expected++;
      tones_made++;
    end
  endtask

  // Engine models: beats only with a credit, released in bursts
  int send_chance = 70;

  always @(posedge clk) begin
    if (!rst_n) begin
      ul_valid <= 4'd0;
      for (int e = 0; e < 4; e++) begin
        credits[e] = 8;
        beat_of[e] = 0;
      end
    end else begin
      for (int e = 0; e < 4; e++) begin
        if (ul_credit[e]) credits[e]++;
        if (credits[e] > 8) fail($sformatf("engine %0d got more than eight credits", e));
        ul_valid[e] <= 1'b0;
        if (stress) begin
          if (credits[e] > 0) begin
            credits[e]--;
            ul_valid[e]     <= 1'b1;
            ul_data[e]      <= {4{32'($urandom)}};
            ul_status[e]    <= 2'($urandom);
            ul_slot_last[e] <= 1'($urandom);
          end
        end else if ((engine_queue[e].size() != 0) && (credits[e] > 0) && ($time > engine_release[e])
                     && ($urandom_range(0, 99) < send_chance)) begin
          credits[e]--;
          ul_valid[e]     <= 1'b1;
          ul_data[e]      <= beat_data(engine_queue[e][0].tone, beat_of[e]);
          ul_status[e]    <= engine_queue[e][0].status;
          ul_slot_last[e] <= engine_queue[e][0].slot_last;
          beat_of[e]++;
          if (beat_of[e] == 4) begin
            beat_of[e] = 0;
            void'(engine_queue[e].pop_front());
          end
        end
      end
    end
  end

  // Output checks
  logic         stalled = 1'b0;
  logic [130:0] stalled_beat;
  int           out_beat = 0;
  int           ready_chance = 70;
  logic         stress_check = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      stalled = 1'b0;
    end else begin
      if (stalled && (!det_valid || ({det_last, det_status, det_data} !== stalled_beat))) begin
        fail("detector beat changed before it was taken");
      end
      if (stress_check && !det_valid) fail("det_valid low in stress mode");
      if (hold && det_valid && !stress) fail("det_valid high during hold");

      if (det_valid && det_ready && !stress && !stress_check) begin
        if (output_queue.size() == 0) begin
          fail("beat without a tone");
        end else begin
          tone_t tone;
          tone = output_queue[0];
          if (det_data !== beat_data(tone.tone, out_beat)) begin
            fail($sformatf("beat %0d: data of tone %0d beat %0d, expected tone %0d", out_beat, det_data[127:96],
                           det_data[95:64], tone.tone));
          end
          if (det_status !== tone.status) fail($sformatf("tone %0d: status %0d", tone.tone, det_status));
          if (det_last !== (tone.slot_last && (out_beat == 3))) fail($sformatf("tone %0d: det_last wrong", tone.tone));
          out_beat++;
          if (out_beat == 4) begin
            out_beat = 0;
            void'(output_queue.pop_front());
            tones_delivered++;
          end
        end
      end

      stalled = det_valid && !det_ready;
      stalled_beat = {det_last, det_status, det_data};
    end
    #1;
    det_ready = ($urandom_range(0, 99) < ready_chance);
  end

  always @(posedge clk) begin
    if (rst_n) begin
      if (tone_out_event) tone_events++;
      if (cap_tone_event) cap_events++;
      if (format_tone_event) format_events++;
    end
  end

  task automatic drain(input string when);
    int cycles;
    cycles = 0;
    while (((output_queue.size() != 0) || busy) && (cycles < 200000)) begin
      @(posedge clk);
      cycles++;
    end
    repeat (4) @(posedge clk);
    if (output_queue.size() != 0) fail($sformatf("%s: %0d tones never left", when, output_queue.size()));
  endtask

  initial begin
    int start_time;

    #50;
    rst_n = 1'b1;
    repeat (5) @(posedge clk);

    // Slots of every length ending on every engine, engines finishing at different times
    for (int s = 0; s < 40; s++) begin
      make_slot((s < 12) ? (s % 4) + 1 : $urandom_range(1, 40));
      for (int e = 0; e < 4; e++) engine_release[e] = $time + $urandom_range(0, 2000);
      if ($urandom_range(0, 3) == 0) drain("slot");
    end
    drain("random slots");

    // Full rate: no backpressure and engines that always send
    ready_chance = 100;
    send_chance = 100;
    start_time = $time;
    make_slot(200);
    drain("full rate");
    $display("full rate: %0d cycles for 200 tones", int'(($time - start_time) / (2.0 * CLK_HALF)));

    // Heavy backpressure
    ready_chance = 15;
    make_slot(60);
    make_slot(3);
    drain("backpressure");

    if (tone_events != tones_delivered) fail($sformatf("%0d tone events, %0d tones", tone_events, tones_delivered));
    if (cap_events != cap_expected) fail($sformatf("%0d cap events, %0d expected", cap_events, cap_expected));
    if (format_events != format_expected) fail($sformatf("%0d format events, %0d expected", format_events,
                                                         format_expected));

    // Hold keeps the output quiet
    ready_chance = 70;
    #1;
    hold = 1'b1;
    make_slot(5);
    repeat (200) @(posedge clk);
    #1;
    hold = 1'b0;
    drain("after hold");

    // Stress: a beat every cycle, credits returned for every beat
    #1;
    stress = 1'b1;
    repeat (5) @(posedge clk);
    stress_check = 1'b1;
    repeat (500) @(posedge clk);
    for (int e = 0; e < 4; e++) begin
      if (credits[e] < 4) fail($sformatf("engine %0d starved of credits in stress mode", e));
    end
    stress_check = 1'b0;

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #5_000_000;
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
