// A row update of eng_sequencer goes straight to the update job only while no row update is queued
module sequencer_queued (
  input logic clk,
  input logic rst_n
);

  localparam logic [3:0] OP_ROW = 4'd3;

  logic [3:0] result_tag;
  logic [3:0] abort_count;
  logic       update_valid;
  logic       update_commit;
  logic       update_drop;
  logic       queued_valid;

  eng_sequencer u_sequencer (
    .clk           (clk),
    .rst_n         (rst_n),
    .result_tag    (result_tag),
    .abort_count   (abort_count),
    .update_valid  (update_valid),
    .update_commit (update_commit),
    .update_drop   (update_drop),
    .queued_valid  (queued_valid)
  );

  logic row_taken;
  logic straight;

  assign row_taken = result_tag == OP_ROW && abort_count == 4'd0;
  assign straight = !update_valid || update_commit || update_drop;

  always @(posedge clk) begin
    if (rst_n && row_taken && straight) nothing_queued: assert (!queued_valid);
  end

endmodule
