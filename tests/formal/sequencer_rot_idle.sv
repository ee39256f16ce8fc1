// rot_count of eng_sequencer against a copy loaded in every cycle without a rotation, wherever it is read
module sequencer_rot_idle (
  input logic clk,
  input logic rst_n
);

  logic       rot_valid;
  logic [1:0] rot_count;
  logic [1:0] norm_count;
  logic [1:0] idle_count;

  eng_sequencer u_sequencer (
    .clk        (clk),
    .rst_n      (rst_n),
    .rot_valid  (rot_valid),
    .rot_count  (rot_count),
    .norm_count (norm_count)
  );

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle_count <= 2'd0;
    end else begin
      if (!rot_valid) idle_count <= norm_count;
    end
  end

  always @(posedge clk) begin
    if (rst_n && rot_valid) idle_load: assert (idle_count == rot_count);
  end

endmodule
