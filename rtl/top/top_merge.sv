// Collector merge stage in the spine between one upper and one lower engine.
// Each engine has an eight-beat buffer here and gets a ul_credit pulse for every beat that leaves it.
// The output stage asks for one whole tone at a time, naming the engine, and we send its four beats
// back to back once all four are buffered. In stress mode both buffers drain every cycle.
// The read select is copied for each group of output bits, because the buffers and the output register
// spread along the spine by bit.
module top_merge (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             stress,

  input  logic [1:0]       ul_valid,
  input  logic [1:0][127:0] ul_data,
  input  logic [1:0][1:0]  ul_status,
  input  logic [1:0]       ul_slot_last,
  output logic [1:0]       ul_credit,

  input  logic             request,
  input  logic             request_lower,

  output logic             out_valid,
  output logic [127:0]     out_data,
  output logic [1:0]       out_status,
  output logic             out_slot_last,

  output logic             busy
);

  localparam int DEPTH      = 8;
  localparam int GROUPS     = 4;
  localparam int GROUP_BITS = 33;

  // Beat buffers
  logic [130:0] buffer [2][DEPTH];
  logic [2:0]   write_pointer [2];
  logic [2:0]   read_pointer [2];
  logic [3:0]   count [2];
  logic [3:0]   count_next [2];
  logic [1:0]   pop;

  assign count_next[0] = count[0] + {3'd0, ul_valid[0]} - {3'd0, pop[0]};
  assign count_next[1] = count[1] + {3'd0, ul_valid[1]} - {3'd0, pop[1]};

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      if (ul_valid[k]) begin
        buffer[k][write_pointer[k]] <= {ul_slot_last[k], ul_status[k], ul_data[k]};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 2; k++) begin
        write_pointer[k] <= 3'd0;
        read_pointer[k]  <= 3'd0;
        count[k]         <= 4'd0;
      end
    end else begin
      for (int k = 0; k < 2; k++) begin
        if (ul_valid[k]) begin
          write_pointer[k] <= write_pointer[k] + 3'd1;
        end
        if (pop[k]) begin
          read_pointer[k] <= read_pointer[k] + 3'd1;
        end
        count[k] <= count_next[k];
      end
    end
  end

  // Tone requests
  // A start only loads the sending state, and the four beats leave in the next four cycles. The read
  // select then comes straight from flops, because the read mux spans both buffers along the spine.
  logic request_q;
  logic request_lower_q;
  logic stress_q;
  logic pending;
  logic pending_lower;
  logic sending;
  logic send_lower;
  logic [1:0] sent_beats;
  logic stress_pick;

  logic active;
  logic active_lower;
  logic start;
  logic select;

  assign active       = pending || request_q;
  assign active_lower = request_q ? request_lower_q : pending_lower;
  assign start        = !stress_q && active && !sending && (count[active_lower] >= 4'd4);

  always_comb begin
    pop    = 2'd0;
    select = 1'b0;
    if (stress_q) begin
      pop[0] = (count[0] != 4'd0);
      pop[1] = (count[1] != 4'd0);
      select = pop[1] && (stress_pick || !pop[0]);
    end else if (sending) begin
      pop[send_lower] = 1'b1;
      select          = send_lower;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_q       <= 1'b0;
      request_lower_q <= 1'b0;
      stress_q        <= 1'b0;
      pending         <= 1'b0;
      pending_lower   <= 1'b0;
      sending         <= 1'b0;
      send_lower      <= 1'b0;
      sent_beats      <= 2'd0;
      stress_pick     <= 1'b0;
    end else begin
      request_q       <= request;
      request_lower_q <= request_lower;
      stress_q        <= stress;
      pending         <= active && !start && !stress_q;
      pending_lower   <= active_lower;
      stress_pick     <= !stress_pick;

      if (start) begin
        sending    <= 1'b1;
        send_lower <= active_lower;
        sent_beats <= 2'd0;
      end else if (sending) begin
        sent_beats <= sent_beats + 2'd1;
        if (sent_beats == 2'd3) begin
          sending <= 1'b0;
        end
      end
    end
  end

  // Read select copies
  // Each group of output bits has its own copy of both read pointers and of the buffer select. With one
  // set of flops for all 131 bits, placement repair strung up to fifteen buffers in series on the select.
  // The keep attribute stops synthesis from merging the copies. The buffer select copies are loaded
  // with the value that select takes in the next cycle, so they equal it in every cycle.
  logic [2:0] read_pointer_copy [GROUPS][2];
  logic       select_copy [GROUPS];
  logic       select_next;

  always_comb begin
    if (stress) begin
      select_next = (count_next[1] != 4'd0) && (!stress_pick || (count_next[0] == 4'd0));
    end else if (start) begin
      select_next = active_lower;
    end else begin
      select_next = sending && (sent_beats != 2'd3) && send_lower;
    end
  end

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int g = 0; g < GROUPS; g++) begin
        read_pointer_copy[g][0] <= 3'd0;
        read_pointer_copy[g][1] <= 3'd0;
        select_copy[g]          <= 1'b0;
      end
    end else begin
      for (int g = 0; g < GROUPS; g++) begin
        for (int k = 0; k < 2; k++) begin
          if (pop[k]) begin
            read_pointer_copy[g][k] <= read_pointer[k] + 3'd1;
          end
        end
        select_copy[g] <= select_next;
      end
    end
  end

  // Output and credit registers
  logic [130:0] selected_beat;

  for (genvar b = 0; b < 131; b++) begin : read_mux
    localparam int GROUP = b / GROUP_BITS;

    assign selected_beat[b] = select_copy[GROUP] ? buffer[1][read_pointer_copy[GROUP][1]][b]
                                                 : buffer[0][read_pointer_copy[GROUP][0]][b];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      ul_credit <= 2'd0;
    end else begin
      out_valid <= (pop != 2'd0);
      ul_credit <= pop;
    end
  end

  always_ff @(posedge clk) begin
    if (pop != 2'd0) begin
      {out_slot_last, out_status, out_data} <= selected_beat;
    end
  end

  // A waiting request holds no tone, so it does not count as busy. The flag is registered here because it
  // crosses the spine to the output stage. The beats of a tone stay buffered until all four are in, and
  // the partition reports itself busy until its last beat has left, so the late flag never hides a tone.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= (count[0] != 4'd0) || (count[1] != 4'd0) || (ul_valid != 2'd0) || sending || out_valid;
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

  // Engines never send without a credit, and a new request waits for the previous tone
  assert property (@(posedge clk) !reset_seen || !rst_n || !(ul_valid[0] && (count[0] == 4'd8)));
  assert property (@(posedge clk) !reset_seen || !rst_n || !(ul_valid[1] && (count[1] == 4'd8)));
  assert property (@(posedge clk)
    !reset_seen || !rst_n || stress_q || stress_seen || !(request_q && (pending || sending)));

  // Every select copy follows its original
  for (genvar g = 0; g < GROUPS; g++) begin : copy_checks
    assert property (@(posedge clk) !reset_seen || !rst_n || (read_pointer_copy[g][0] == read_pointer[0]));
    assert property (@(posedge clk) !reset_seen || !rst_n || (read_pointer_copy[g][1] == read_pointer[1]));
    assert property (@(posedge clk) !reset_seen || !rst_n || (select_copy[g] == select));
  end

endmodule
