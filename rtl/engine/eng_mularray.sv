// Real 16x16 signed multiply-accumulate lanes shared by the reduction core.
// A product issued in cycle n is summed into the lane's result register, which shows it in cycle n+3.
// The first stage reduces the partial products to a carry-save pair, and the second adds it to the sum.
// In split mode the two bytes of b are separate signed factors whose products are summed into the two
// 16-bit halves of the result without a carry between them, which gives two T products per issue.
module eng_mularray #(
  parameter int NUM_LANES = 4
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               stress,

  input  logic [NUM_LANES-1:0]       issue,
  input  logic [NUM_LANES-1:0]       accumulate,
  input  logic [NUM_LANES-1:0]       negate,
  input  logic [NUM_LANES-1:0]       split,
  input  logic [NUM_LANES-1:0][15:0] operand_a,
  input  logic [NUM_LANES-1:0][15:0] operand_b,
  output logic [NUM_LANES-1:0][33:0] result
);

  // Stress pattern
  logic pattern_phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pattern_phase <= 1'b0;
    end else begin
      pattern_phase <= stress && !pattern_phase;
    end
  end

  logic [15:0] pattern;

  assign pattern = pattern_phase ? 16'h5555 : 16'hAAAA;

  // Rows left of the 17 partial products after a number of 3:2 levels
  function automatic int rows_after(input int levels);
    int rows;
    rows = 17;
    for (int level = 0; level < levels; level++) begin
      rows = rows / 3 * 2 + rows % 3;
    end
    return rows;
  endfunction

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_lane

    // Operand registers
    logic               valid_in;
    logic               accumulate_in;
    logic               split_in;
    logic               negate_low_in;
    logic signed [15:0] a_in;
    logic signed [15:0] b_in;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        valid_in <= 1'b0;
        accumulate_in <= 1'b0;
        split_in <= 1'b0;
        negate_low_in <= 1'b0;
      end else begin
        valid_in <= issue[lane];
        accumulate_in <= accumulate[lane];
        split_in <= issue[lane] && split[lane];
        negate_low_in <= issue[lane] && split[lane] && negate[lane];
      end
    end

    // A subtracted full product arrives with operand a already negated, and negate only marks the
    // subtracted low half in split mode.
    // An idle lane in stress mode takes the toggling pattern, and its product is never summed.
    always_ff @(posedge clk) begin
      if (issue[lane]) begin
        a_in <= operand_a[lane];
        b_in <= operand_b[lane];
      end else if (stress) begin
        a_in <= pattern;
        b_in <= ~pattern;
      end
    end

    // Partial products
    logic valid_mid;
    logic split_mid;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        valid_mid <= 1'b0;
        split_mid <= 1'b0;
      end else begin
        valid_mid <= valid_in;
        split_mid <= split_in;
      end
    end

    // Rows 0 to 7 take the low byte of b and rows 8 to 15 the high byte. Signs are handled by
    // inverting some bits of each row and adding a constant row. In split mode the high rows move up
    // by 8 bits and the low rows are cut at bit 15. A subtracted low half is formed as (~a)*b + b, with
    // b added in the constant row, so that it needs no carry-in at the sum stage.
    logic [15:0]       low_factor;
    logic [23:0]       high_factor;
    logic [16:0][31:0] rows;

    assign low_factor = a_in ^ {16{negate_low_in}};
    assign high_factor = split_in ? {a_in, 8'd0} : {8'd0, a_in};

    for (genvar row = 0; row < 8; row++) begin : g_low_row
      logic [15:0] inverted;
      logic [15:0] row_bits;

      if (row == 7) begin : g_sign
        assign inverted = split_in ? 16'h01FF : 16'h8000;
      end else begin : g_positive
        assign inverted = 16'h8000;
      end

      assign row_bits = (low_factor & {16{b_in[row]}}) ^ inverted;
      assign rows[row] = (32'(row_bits) << row) & {{16{!split_in}}, 16'hFFFF};
    end

    for (genvar row = 8; row < 16; row++) begin : g_high_row
      logic [23:0] inverted;
      logic [23:0] row_bits;

      if (row == 15) begin : g_sign
        assign inverted = split_in ? 24'h7FFF00 : 24'h007FFF;
      end else begin : g_positive
        assign inverted = split_in ? 24'h800000 : 24'h008000;
      end

      assign row_bits = (high_factor & {24{b_in[row]}}) ^ inverted;
      assign rows[row] = 32'(row_bits) << row;
    end

    assign rows[16] = split_in ? {16'h8080, 8'h80, negate_low_in ? {~b_in[7], b_in[6:0]} : 8'h80}
                               : 32'h8001_0000;

    // Carry-save tree
    // The product is registered as a carry-save pair and added at the sum stage, because the carry
    // chain after the rows did not fit the period at the slow corner. In split mode a carry out of
    // bit 15 is dropped at every level.
    localparam int Levels = 6;

    for (genvar level = 0; level < Levels; level++) begin : g_tree
      localparam int Inputs = rows_after(level);
      localparam int Adders = Inputs / 3;

      logic [Inputs-1:0][31:0]              sources;
      logic [rows_after(level + 1)-1:0][31:0] reduced;

      if (level == 0) begin : g_first
        assign sources = rows;
      end else begin : g_next
        assign sources = g_tree[level - 1].reduced;
      end

      for (genvar adder = 0; adder < Adders; adder++) begin : g_adder
        logic [31:0] first;
        logic [31:0] second;
        logic [31:0] third;
        logic [30:0] majority;

        assign first = sources[3 * adder];
        assign second = sources[3 * adder + 1];
        assign third = sources[3 * adder + 2];
        assign majority = 31'((first & second) | (first & third) | (second & third));
        assign reduced[2 * adder] = first ^ second ^ third;
        assign reduced[2 * adder + 1] = {majority[30:16], majority[15] && !split_in, majority[14:0], 1'b0};
      end

      for (genvar rest = 3 * Adders; rest < Inputs; rest++) begin : g_pass
        assign reduced[rest - Adders] = sources[rest];
      end
    end

    logic [31:0] product_sum;
    logic [31:0] product_carry;

    always_ff @(posedge clk) begin
      product_sum <= g_tree[Levels - 1].reduced[0];
      product_carry <= g_tree[Levels - 1].reduced[1];
    end

    // Sum and accumulate. Every sum the core forms (three rotation products at most) stays inside
    // 32 bits, so the adder is 32 bits wide and the result is sign-extended. The base and the product
    // pair are reduced to two terms and added with 4-bit groups and a Kogge-Stone tree over the groups.
    // The group signals are kept through logic mapping, because mapped as one cone the adder came out
    // as a ripple about 20 cells deep. In split mode the carry into bit 16 is cut.
    // The base of the next sum is prepared at the same edge as the sum, from the accumulate flag of the
    // product then in the first stage, so that the flag's fanout stays off the adder path.
    logic [31:0] base;
    logic [31:0] next_sum;
    logic [31:0] sum;

    logic [30:0] majority;
    logic [31:0] partial;
    logic [31:0] carries;
    logic [31:0] generate_bits;
    logic [31:0] propagate_bits;
    logic [31:0] carry_in;

    assign majority = 31'((base & product_sum) | (base & product_carry) | (product_sum & product_carry));
    assign partial = base ^ product_sum ^ product_carry;
    assign carries = {majority[30:16], majority[15] && !split_mid, majority[14:0], 1'b0};
    assign generate_bits = {partial[31:16] & carries[31:16], partial[15] && carries[15] && !split_mid,
                            partial[14:0] & carries[14:0]};
    assign propagate_bits = {partial[31:16] ^ carries[31:16], (partial[15] ^ carries[15]) && !split_mid,
                             partial[14:0] ^ carries[14:0]};

    // Group carries
    (* keep *) logic [3:0][7:0] group_generate;
    (* keep *) logic [7:0]      group_propagate;
    logic [2:0][7:0]            prefix_propagate;

    for (genvar group = 0; group < 8; group++) begin : g_group
      logic [3:0] local_generate;
      logic [3:0] local_propagate;

      assign local_generate = generate_bits[4 * group +: 4];
      assign local_propagate = propagate_bits[4 * group +: 4];
      assign group_generate[0][group] = local_generate[3] | (local_propagate[3] & local_generate[2]) |
                                        (&local_propagate[3:2] & local_generate[1]) |
                                        (&local_propagate[3:1] & local_generate[0]);
      assign group_propagate[group] = &local_propagate;
    end

    assign prefix_propagate[0] = group_propagate;

    for (genvar level = 0; level < 3; level++) begin : g_level
      for (genvar group = 0; group < 8; group++) begin : g_group
        if (group >= (1 << level)) begin : g_combine
          assign group_generate[level + 1][group] = group_generate[level][group] |
              (prefix_propagate[level][group] & group_generate[level][group - (1 << level)]);
        end else begin : g_pass
          assign group_generate[level + 1][group] = group_generate[level][group];
        end

        if (level < 2 && group >= (1 << level)) begin : g_combine_propagate
          assign prefix_propagate[level + 1][group] = prefix_propagate[level][group] &
              prefix_propagate[level][group - (1 << level)];
        end else if (level < 2) begin : g_pass_propagate
          assign prefix_propagate[level + 1][group] = prefix_propagate[level][group];
        end
      end
    end

    // Carries inside the groups
    for (genvar position = 0; position < 32; position++) begin : g_carry
      if (position == 0) begin : g_first
        assign carry_in[position] = 1'b0;
      end else if (position % 4 == 0) begin : g_group_start
        assign carry_in[position] = group_generate[3][position / 4 - 1];
      end else begin : g_ripple
        assign carry_in[position] = generate_bits[position - 1] |
                                    (propagate_bits[position - 1] & carry_in[position - 1]);
      end
    end

    assign next_sum = partial ^ carries ^ carry_in;

    always_ff @(posedge clk) begin
      if (valid_mid) begin
        sum <= next_sum;
      end
      base <= (valid_mid ? next_sum : sum) & {32{accumulate_in}};
    end

    assign result[lane] = 34'($signed(sum));

  end

endmodule
