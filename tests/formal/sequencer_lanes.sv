// Lanes 0 and 1 of eng_sequencer take background work together, so bulk_active[0] never stands alone
module sequencer_lanes (
  input logic clk,
  input logic rst_n
);

  logic [3:0] bulk_active;

  eng_sequencer u_sequencer (
    .clk         (clk),
    .rst_n       (rst_n),
    .bulk_active (bulk_active)
  );

  always @(posedge clk) begin
    if (rst_n) lane_pair: assert (!(bulk_active[0] && !bulk_active[1]));
  end

endmodule
