// Output collector: the two merge stages in the spine and the output stage at the east end.
// The output stage asks the merge stages for one tone at a time in dispatch order (engine 0, 1, 2, 3, 0, ...,
// back to engine 0 after a tone with ul_slot_last), reserving room for its four beats first. The next
// engine is known once the first beat of the current tone is back, since that beat carries ul_slot_last.
// In stress mode the output sends a beat every cycle and re-sends an old entry when nothing new has arrived.
module top_collector (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              stress,
  input  logic              hold,

  input  logic [3:0]        ul_valid,
  input  logic [3:0][127:0] ul_data,
  input  logic [3:0][1:0]   ul_status,
  input  logic [3:0]        ul_slot_last,
  output logic [3:0]        ul_credit,

  output logic              det_valid,
  input  logic              det_ready,
  output logic [127:0]      det_data,
  output logic [1:0]        det_status,
  output logic              det_last,

  output logic              busy,
  output logic              tone_out_event,
  output logic              cap_tone_event,
  output logic              format_tone_event
);

  // Mode inputs
  // hold comes from the BIST controller in the middle of the spine and is registered here before it reaches
  // the output stage. Functional traffic has left the collector by the time a start is accepted, so the
  // extra cycle only delays the stop of stress beats.
  logic stress_q;
  logic hold_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stress_q <= 1'b0;
      hold_q   <= 1'b0;
    end else begin
      stress_q <= stress;
      hold_q   <= hold;
    end
  end

  // Merge stages: west holds engines 0 and 2, east holds engines 1 and 3
  logic         west_request;
  logic         east_request;
  logic         request_lower;
  logic         west_valid;
  logic [127:0] west_data;
  logic [1:0]   west_status;
  logic         west_slot_last;
  logic         west_busy;
  logic         east_valid;
  logic [127:0] east_data;
  logic [1:0]   east_status;
  logic         east_slot_last;
  logic         east_busy;

  top_merge u_merge_west (
    .clk           (clk),
    .rst_n         (rst_n),
    .stress        (stress_q),
    .ul_valid      ({ul_valid[2], ul_valid[0]}),
    .ul_data       ({ul_data[2], ul_data[0]}),
    .ul_status     ({ul_status[2], ul_status[0]}),
    .ul_slot_last  ({ul_slot_last[2], ul_slot_last[0]}),
    .ul_credit     ({ul_credit[2], ul_credit[0]}),
    .request       (west_request),
    .request_lower (request_lower),
    .out_valid     (west_valid),
    .out_data      (west_data),
    .out_status    (west_status),
    .out_slot_last (west_slot_last),
    .busy          (west_busy)
  );

  top_merge u_merge_east (
    .clk           (clk),
    .rst_n         (rst_n),
    .stress        (stress_q),
    .ul_valid      ({ul_valid[3], ul_valid[1]}),
    .ul_data       ({ul_data[3], ul_data[1]}),
    .ul_status     ({ul_status[3], ul_status[1]}),
    .ul_slot_last  ({ul_slot_last[3], ul_slot_last[1]}),
    .ul_credit     ({ul_credit[3], ul_credit[1]}),
    .request       (east_request),
    .request_lower (request_lower),
    .out_valid     (east_valid),
    .out_data      (east_data),
    .out_status    (east_status),
    .out_slot_last (east_slot_last),
    .busy          (east_busy)
  );

  // Arrival registers at the east end
  logic         west_arrived;
  logic [130:0] west_beat;
  logic         east_arrived;
  logic [130:0] east_beat;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      west_arrived <= 1'b0;
      east_arrived <= 1'b0;
    end else begin
      west_arrived <= west_valid;
      east_arrived <= east_valid;
    end
  end

  // The merge registers only change with a valid beat, so these need no load enable
  always_ff @(posedge clk) begin
    west_beat <= {west_slot_last, west_status, west_data};
    east_beat <= {east_slot_last, east_status, east_data};
  end

  // Tone order
  logic         arrived;
  logic [130:0] arrived_beat;
  logic         arrived_slot_last;
  logic [1:0]   arrival_index;
  logic [1:0]   next_engine;
  logic [2:0]   pending_beats;
  logic [2:0]   fifo_count;
  logic         ask;

  assign arrived           = west_arrived || east_arrived;
  assign arrived_beat      = west_arrived ? west_beat : east_beat;
  assign arrived_slot_last = arrived_beat[130];

  assign ask = !stress_q && !hold_q && (pending_beats == 3'd0) && (fifo_count == 3'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrival_index <= 2'd0;
      next_engine   <= 2'd0;
      pending_beats <= 3'd0;
      west_request  <= 1'b0;
      east_request  <= 1'b0;
      request_lower <= 1'b0;
    end else begin
      west_request  <= ask && !next_engine[0];
      east_request  <= ask && next_engine[0];
      request_lower <= next_engine[1];

      if (ask) begin
        pending_beats <= 3'd4;
      end else if (arrived && (pending_beats != 3'd0)) begin
        pending_beats <= pending_beats - 3'd1;
      end

      if (arrived) begin
        arrival_index <= arrival_index + 2'd1;
        if (arrival_index == 2'd0) begin
          next_engine <= arrived_slot_last ? 2'd0 : next_engine + 2'd1;
        end
      end
    end
  end

  // Output queue
  // Entry layout: tone end, det_last, status, data.
  logic [131:0] fifo [4];
  logic [1:0]   fifo_write;
  logic [1:0]   fifo_read;
  logic         fifo_push;
  logic         fifo_pop;
  logic         skid_push;
  logic         skid_ready;
  logic [131:0] skid_beat;
  logic [131:0] arrived_entry;

  assign arrived_entry = {arrival_index == 2'd3, arrived_slot_last && (arrival_index == 2'd3), arrived_beat[129:0]};
  assign fifo_push     = arrived && (fifo_count != 3'd4);
  assign skid_push     = !hold_q && ((fifo_count != 3'd0) || stress_q);
  assign fifo_pop      = skid_push && skid_ready && (fifo_count != 3'd0);
  assign skid_beat     = fifo[fifo_read];

  always_ff @(posedge clk) begin
    if (fifo_push) begin
      fifo[fifo_write] <= arrived_entry;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_write <= 2'd0;
      fifo_read  <= 2'd0;
      fifo_count <= 3'd0;
    end else begin
      if (fifo_push) begin
        fifo_write <= fifo_write + 2'd1;
      end
      if (fifo_pop) begin
        fifo_read <= fifo_read + 2'd1;
      end
      fifo_count <= fifo_count + {2'd0, fifo_push} - {2'd0, fifo_pop};
    end
  end

  // Detector port
  logic [131:0] det_beat;
  logic         det_tone_end;
  logic         skid_busy;

  top_skid #(
    .WIDTH (132)
  ) u_det_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (skid_push),
    .in_data   (skid_beat),
    .in_ready  (skid_ready),
    .out_valid (det_valid),
    .out_data  (det_beat),
    .out_ready (det_ready),
    .busy      (skid_busy)
  );

  assign {det_tone_end, det_last, det_status, det_data} = det_beat;

  // Tone events, taken one cycle after the handshake
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tone_out_event    <= 1'b0;
      cap_tone_event    <= 1'b0;
      format_tone_event <= 1'b0;
    end else begin
      tone_out_event    <= det_valid && det_ready && det_tone_end;
      cap_tone_event    <= det_valid && det_ready && det_tone_end && det_status[0];
      format_tone_event <= det_valid && det_ready && det_tone_end && det_status[1];
    end
  end

  // The tone behind an outstanding request is still counted where it is held. The flag is registered for
  // its route to the BIST controller. The merge stages report one cycle later than the terms of the output
  // stage, so a tone that moves on from a merge stage is never missed.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= west_busy || east_busy || west_arrived || east_arrived || (fifo_count != 3'd0) || skid_busy;
    end
  end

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

  // Functional beats come from one merge stage at a time and only when room was reserved
  assert property (@(posedge clk)
    !reset_seen || !rst_n || stress_q || stress_seen || !(west_arrived && east_arrived));
  assert property (@(posedge clk)
    !reset_seen || !rst_n || stress_q || stress_seen || !(arrived && (fifo_count == 3'd4)));

endmodule
