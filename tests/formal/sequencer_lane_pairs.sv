// Lane 0 of eng_sequencer never carries the first product of the fourth rotation output of a column
module sequencer_lane_pairs (
  input logic clk,
  input logic rst_n
);

  logic [3:0]      bulk_active;
  logic [3:0]      bulk_rotation;
  logic [3:0][3:0] bulk_output;
  logic [3:0][1:0] bulk_sub;

  eng_sequencer u_sequencer (
    .clk           (clk),
    .rst_n         (rst_n),
    .bulk_active   (bulk_active),
    .bulk_rotation (bulk_rotation),
    .bulk_output   (bulk_output),
    .bulk_sub      (bulk_sub)
  );

  // Outputs 6 and 10 are Im v' of columns k+1 and k+2, whose first product takes -Re c
  logic fourth_output;

  assign fourth_output = bulk_output[0] == 4'd6 || bulk_output[0] == 4'd10 || bulk_output[0] == 4'd14;

  always @(posedge clk) begin
    if (rst_n) lane0_negated_re: assert (!(bulk_active[0] && bulk_rotation[0] && bulk_sub[0] == 2'd0 && fourth_output));
  end

endmodule
