// eng_sequencer never has a mu or old squares ready when corner b is the first operation ready for open lanes
module sequencer_corner_b (
  input logic clk,
  input logic rst_n
);

  logic       rsqrt_valid;
  logic [2:0] rsqrt_tag;
  logic       lovasz_start;
  logic       lanes_open;
  logic       coef_ready;
  logic       coef_g_ready;
  logic       corner_ready;
  logic       corner_b_ready;
  logic       square_ready;
  logic       row_ready;
  logic       mu_ready;
  logic       old_square_ready;

  // Valid and tag stages of eng_rsqrt (y in cycle n+8, root in n+10) and eng_lovasz (N in n+1,
  // decision in n+2). Their data stay free.
  logic [9:0]      rsqrt_stage_valid;
  logic [9:0][2:0] rsqrt_stage_tag;
  logic [1:0]      lovasz_stage_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rsqrt_stage_valid <= '0;
      rsqrt_stage_tag <= '0;
      lovasz_stage_valid <= '0;
    end else begin
      rsqrt_stage_valid <= {rsqrt_stage_valid[8:0], rsqrt_valid};
      rsqrt_stage_tag <= {rsqrt_stage_tag[8:0], rsqrt_tag};
      lovasz_stage_valid <= {lovasz_stage_valid[0], lovasz_start};
    end
  end

  eng_sequencer u_sequencer (
    .clk                 (clk),
    .rst_n               (rst_n),
    .rsqrt_valid         (rsqrt_valid),
    .rsqrt_tag           (rsqrt_tag),
    .rsqrt_out_valid     (rsqrt_stage_valid[7]),
    .rsqrt_out_tag       (rsqrt_stage_tag[7]),
    .rsqrt_root_valid    (rsqrt_stage_valid[9]),
    .rsqrt_root_tag      (rsqrt_stage_tag[9]),
    .lovasz_start        (lovasz_start),
    .lovasz_norm_valid   (lovasz_stage_valid[0]),
    .lovasz_decide_valid (lovasz_stage_valid[1]),
    .lanes_open          (lanes_open),
    .coef_ready          (coef_ready),
    .coef_g_ready        (coef_g_ready),
    .corner_ready        (corner_ready),
    .corner_b_ready      (corner_b_ready),
    .square_ready        (square_ready),
    .row_ready           (row_ready),
    .mu_ready            (mu_ready),
    .old_square_ready    (old_square_ready)
  );

  // The mutant drops !corner_b_ready from the mu slot, which matters only in this cycle
  logic corner_b_slot;

  assign corner_b_slot = lanes_open && !coef_ready && !coef_g_ready && !corner_ready && corner_b_ready &&
                         !square_ready && !row_ready;

  always @(posedge clk) begin
    if (rst_n) corner_b_alone: assert (!(corner_b_slot && (mu_ready || old_square_ready)));
  end

endmodule
