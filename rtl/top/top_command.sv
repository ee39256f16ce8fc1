// Turns the register bank's command toggles into one-cycle core pulses, once per change.
// The remembered copy follows the toggles every cycle. We only act when both domains have been out of
// reset for a full core cycle, so a reset of either domain, or of both, never issues a command.
module top_command (
  input  logic       clk,
  input  logic       srst_n,
  input  logic       reg_srst_n,
  input  logic [1:0] toggle,
  output logic       bist_start,
  output logic       clear_counts
);

  logic [1:0] remembered;
  logic       armed;
  logic [1:0] act;

  always_ff @(posedge clk) begin
    remembered <= toggle;
  end

  assign act = armed ? (toggle ^ remembered) : 2'd0;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      armed        <= 1'b0;
      bist_start   <= 1'b0;
      clear_counts <= 1'b0;
    end else begin
      armed        <= reg_srst_n;
      bist_start   <= act[0];
      clear_counts <= act[1];
    end
  end

endmodule
