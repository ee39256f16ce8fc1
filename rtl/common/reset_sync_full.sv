// Fully synchronous reset stage for registers that the other clock domain reads.
// Assertion also waits for two clock edges, so those registers never change between edges.
module reset_sync_full (
  input  logic clk,
  input  logic rst_n_in,
  output logic srst_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= rst_n_in;
    stage2 <= stage1;
  end

  assign srst_n = stage2;

endmodule
