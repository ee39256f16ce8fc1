// Turns the register bank's command toggles into one-cycle core pulses, once per change.
// The remembered copy follows the toggles every cycle. A change made while the core is in reset is kept
// as pending and acted on once, when the core is out of reset for a full cycle. A register reset clears
// what is pending and issues nothing, since it only returns the toggles to 0.
module top_command (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       srst_n,
  input  logic       reg_srst_n,
  input  logic [1:0] toggle,
  output logic       bist_start,
  output logic       clear_counts
);

  logic [1:0] remembered;
  logic [1:0] change;
  logic [1:0] pending;
  logic       armed;
  logic [1:0] act;

  always_ff @(posedge clk) begin
    remembered <= toggle;
  end

  assign change = toggle ^ remembered;
  assign act    = armed ? (change | pending) : 2'd0;

  always_ff @(posedge clk) begin
    if (!reg_srst_n || armed) begin
      pending <= 2'd0;
    end else begin
      pending <= pending | change;
    end
  end

  // armed drops with the raw core reset, so a command written in the cycles before srst_n falls waits too
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else if (!srst_n) begin
      armed <= 1'b0;
    end else begin
      armed <= reg_srst_n;
    end
  end

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      bist_start   <= 1'b0;
      clear_counts <= 1'b0;
    end else begin
      bist_start   <= act[0];
      clear_counts <= act[1];
    end
  end

endmodule
