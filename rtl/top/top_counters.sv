// Core-domain event counters and status copies in the north strip, read by the register bank as levels.
module top_counters (
  input  logic        clk,
  input  logic        srst_n,

  input  logic        clear,
  input  logic        tone_in_event,
  input  logic        tone_out_event,
  input  logic        cap_tone_event,
  input  logic        format_tone_event,
  input  logic        dropped_event,

  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic        bist_fail,
  input  logic        bist_refused,
  input  logic        idle,
  input  logic        resync,
  input  logic [15:0] bist_fail_map,

  output logic [31:0] tones_in,
  output logic [31:0] tones_out,
  output logic [31:0] cap_tones,
  output logic [31:0] format_tones,
  output logic [31:0] dropped_beats,
  output logic [5:0]  status,
  output logic [15:0] fail_map
);

  // Events arrive from the ends of the spine and are registered again here
  logic [4:0] event_q;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      event_q <= 5'd0;
    end else begin
      event_q <= {dropped_event, format_tone_event, cap_tone_event, tone_out_event, tone_in_event};
    end
  end

  // Counters
  // A clear wins over an event in the same cycle.
  always_ff @(posedge clk) begin
    if (!srst_n || clear) begin
      tones_in      <= 32'd0;
      tones_out     <= 32'd0;
      cap_tones     <= 32'd0;
      format_tones  <= 32'd0;
      dropped_beats <= 32'd0;
    end else begin
      tones_in      <= tones_in + {31'd0, event_q[0]};
      tones_out     <= tones_out + {31'd0, event_q[1]};
      cap_tones     <= cap_tones + {31'd0, event_q[2]};
      format_tones  <= format_tones + {31'd0, event_q[3]};
      dropped_beats <= dropped_beats + {31'd0, event_q[4]};
    end
  end

  // Status copies
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      status   <= 6'h10;
      fail_map <= 16'd0;
    end else begin
      status   <= {resync, idle, bist_refused, bist_fail, bist_done, bist_busy};
      fail_map <= bist_fail_map;
    end
  end

endmodule
