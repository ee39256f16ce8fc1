// Wrapper of one RM_IHPSG13_1P_256x64_c2_bm_bist macro with its memory BIST collar.
// Requests pass a register beside the macro and read data is captured in a second one, so a read
// asked for in cycle n is on rdata in cycle n+3. The collar registers the broadcast BIST operation,
// drives the macro's own BIST port with it and compares the words it reads back.
module sram_256x64 (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        read,
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata,

  input  logic        bist_en,
  input  logic [1:0]  bist_op,
  input  logic [7:0]  bist_addr,
  input  logic [1:0]  bist_pattern,
  input  logic        bist_clear,
  output logic        bist_fail
);

  localparam logic [1:0] BIST_NONE    = 2'd0;
  localparam logic [1:0] BIST_WRITE   = 2'd1;
  localparam logic [1:0] BIST_COMPARE = 2'd2;

  // Bit i of a BIST word is pattern[1] XOR (pattern[0] AND (i + address) odd).
  function automatic logic [63:0] pattern_word(input logic [1:0] pattern, input logic address_odd);
    logic [63:0] alternate;
    alternate = address_odd ? 64'h5555_5555_5555_5555 : 64'hAAAA_AAAA_AAAA_AAAA;
    return {64{pattern[1]}} ^ ({64{pattern[0]}} & alternate);
  endfunction

  // Broadcast operation
  logic       bist_en_q;
  logic [1:0] bist_op_q;
  logic [7:0] bist_addr_q;
  logic [1:0] bist_pattern_q;
  logic       bist_clear_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en_q <= 1'b0;
      bist_op_q <= BIST_NONE;
      bist_clear_q <= 1'b0;
    end else begin
      bist_en_q <= bist_en;
      bist_op_q <= bist_op;
      bist_clear_q <= bist_clear;
    end
  end

  always_ff @(posedge clk) begin
    bist_addr_q <= bist_addr;
    bist_pattern_q <= bist_pattern;
  end

  // Macro input registers
  logic        macro_bist_en;
  logic        macro_men;
  logic        macro_wen;
  logic        macro_ren;
  logic [7:0]  macro_addr;
  logic [63:0] macro_din;
  logic        macro_bist_men;
  logic        macro_bist_wen;
  logic        macro_bist_ren;
  logic        macro_bist_compare;
  logic [7:0]  macro_bist_addr;
  logic [1:0]  macro_bist_pattern;
  logic [63:0] macro_bist_din;
  logic [63:0] macro_dout;

  // The datasheet allows no access in the cycle before or after A_BIST_EN changes. The enables
  // loaded at the coming edge stay low if A_BIST_EN changes at that edge or at the one after.
  logic mode_change;

  assign mode_change = (bist_en_q != macro_bist_en) || (bist_en != bist_en_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      macro_bist_en <= 1'b0;
      macro_men <= 1'b0;
      macro_wen <= 1'b0;
      macro_ren <= 1'b0;
      macro_bist_men <= 1'b0;
      macro_bist_wen <= 1'b0;
      macro_bist_ren <= 1'b0;
      macro_bist_compare <= 1'b0;
    end else begin
      macro_bist_en <= bist_en_q;
      macro_men <= (read || write) && !bist_en_q && !mode_change;
      macro_wen <= write;
      macro_ren <= read;
      macro_bist_men <= (bist_op_q != BIST_NONE) && bist_en_q && !mode_change;
      macro_bist_wen <= bist_op_q == BIST_WRITE;
      macro_bist_ren <= bist_op_q[1];
      macro_bist_compare <= bist_op_q == BIST_COMPARE;
    end
  end

  always_ff @(posedge clk) begin
    if (read || write) begin
      macro_addr <= addr;
    end
    if (write) begin
      macro_din <= wdata;
    end
    if (bist_en_q) begin
      macro_bist_addr <= bist_addr_q;
      macro_bist_pattern <= bist_pattern_q;
    end
  end

  assign macro_bist_din = pattern_word(macro_bist_pattern, macro_bist_addr[0]);

  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (macro_men),
    .A_WEN       (macro_wen),
    .A_REN       (macro_ren),
    .A_ADDR      (macro_addr),
    .A_DIN       (macro_din),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (macro_bist_en),
    .A_BIST_MEN  (macro_bist_men),
    .A_BIST_WEN  (macro_bist_wen),
    .A_BIST_REN  (macro_bist_ren),
    .A_BIST_ADDR (macro_bist_addr),
    .A_BIST_DIN  (macro_bist_din),
    .A_BIST_BM   ({64{1'b1}})
  );

  // Read capture
  // The macro's clock-to-output takes most of the cycle, so A_DOUT goes to this register only.
  logic       read_done;
  logic       compare_read;
  logic       compare_check;
  logic [1:0] read_pattern;
  logic       read_odd;
  logic [1:0] check_pattern;
  logic       check_odd;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_done <= 1'b0;
      compare_read <= 1'b0;
      compare_check <= 1'b0;
    end else begin
      read_done <= (macro_men && macro_ren) || (macro_bist_men && macro_bist_ren);
      compare_read <= macro_bist_men && macro_bist_compare;
      compare_check <= compare_read;
    end
  end

  always_ff @(posedge clk) begin
    if (read_done) begin
      rdata <= macro_dout;
    end
    if (macro_bist_men) begin
      read_pattern <= macro_bist_pattern;
      read_odd <= macro_bist_addr[0];
    end
    if (compare_read) begin
      check_pattern <= read_pattern;
      check_odd <= read_odd;
    end
  end

  // Sticky compare result
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail <= 1'b0;
    end else if (bist_clear_q) begin
      bist_fail <= 1'b0;
    end else if (compare_check && rdata != pattern_word(check_pattern, check_odd)) begin
      bist_fail <= 1'b1;
    end
  end

  // Datasheet rule around A_BIST_EN
  logic macro_bist_en_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      macro_bist_en_last <= 1'b0;
    end else begin
      macro_bist_en_last <= macro_bist_en;
    end
  end

  // A gate-level run starts from random flop values, so the check below waits for the first reset.
  // Only the action of reset_watch, which fails silently during reset, sets the flag, so synthesis
  // drops it with the assertions and builds no register for it.
  logic reset_seen = 1'b0;

  reset_watch : assert property (@(posedge clk) rst_n || reset_seen) else reset_seen = 1'b1;

  bist_mode_quiet: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !((bist_en_q != macro_bist_en || macro_bist_en != macro_bist_en_last) && (macro_men || macro_bist_men)));

endmodule
