// queued_j of eng_sequencer against a copy loaded whenever an update job is busy, wherever it is read
module sequencer_queued_j (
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
  logic [2:0] row_j;
  logic [2:0] queued_j;
  logic [2:0] update_j;

  eng_sequencer u_sequencer (
    .clk           (clk),
    .rst_n         (rst_n),
    .result_tag    (result_tag),
    .abort_count   (abort_count),
    .update_valid  (update_valid),
    .update_commit (update_commit),
    .update_drop   (update_drop),
    .queued_valid  (queued_valid),
    .row_j         (row_j),
    .queued_j      (queued_j),
    .update_j      (update_j)
  );

  logic       row_taken;
  logic       straight;
  logic [2:0] busy_j;
  logic [2:0] update_busy_j;

  assign row_taken = result_tag == OP_ROW && abort_count == 4'd0;
  assign straight = !update_valid || update_commit || update_drop;

  // update_busy_j follows update_j, but takes the copy where update_j takes queued_j
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_j <= 3'd2;
      update_busy_j <= 3'd2;
    end else begin
      if (!straight) busy_j <= row_j;
      if (row_taken && straight) update_busy_j <= row_j;
      if ((update_commit || update_drop) && !row_taken) update_busy_j <= busy_j;
    end
  end

  always @(posedge clk) begin
    if (rst_n && queued_valid) queued_read: assert (busy_j == queued_j);
    if (rst_n && update_valid) update_read: assert (update_busy_j == update_j);
  end

endmodule
