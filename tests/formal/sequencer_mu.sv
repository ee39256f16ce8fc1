// mu_a_im of eng_sequencer against a copy loaded in every cycle without a mu result, wherever it is read
module sequencer_mu (
  input logic clk,
  input logic rst_n
);

  localparam logic [3:0] OP_MU  = 4'd1;
  localparam logic [3:0] OP_ROW = 4'd3;
  localparam logic [3:0] S_MU   = 4'd1;

  logic [3:0]  result_tag;
  logic [3:0]  operation;
  logic [3:0]  state;
  logic        mu_here;
  logic        mu_is_zero;
  logic [15:0] mu_issue_a_im;
  logic [15:0] mu_a_im;
  logic [15:0] other_a_im;

  eng_sequencer u_sequencer (
    .clk           (clk),
    .rst_n         (rst_n),
    .result_tag    (result_tag),
    .operation     (operation),
    .state         (state),
    .mu_here       (mu_here),
    .mu_is_zero    (mu_is_zero),
    .mu_issue_a_im (mu_issue_a_im),
    .mu_a_im       (mu_a_im)
  );

  always @(posedge clk) begin
    if (result_tag != OP_MU) other_a_im <= mu_issue_a_im;
  end

  always @(posedge clk) begin
    if (rst_n && (operation == OP_ROW || (state == S_MU && mu_here && mu_is_zero)))
      mu_read: assert (other_a_im == mu_a_im);
  end

endmodule
