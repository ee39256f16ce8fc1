// Real 16x16 signed multiply-accumulate lanes shared by the reduction core.
// A product issued in cycle n is summed into the lane's result register, which shows it in cycle n+3.
// Each product is split at the middle of operand b so that neither stage holds a full 16x16 array.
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

  // Kogge-Stone carries over 32 bits, with the carry into bit 16 cut in split mode
  function automatic logic [31:0] prefix_add(input logic [31:0] left, input logic [31:0] right,
                                             input logic halves);
    logic [31:0] generate_bits;
    logic [31:0] propagate_bits;
    logic [31:0] next_generate;
    logic [31:0] next_propagate;
    generate_bits = left & right;
    propagate_bits = left ^ right;
    generate_bits[15] = generate_bits[15] & !halves;
    propagate_bits[15] = propagate_bits[15] & !halves;
    for (int level = 0; level < 5; level++) begin
      next_generate = generate_bits;
      next_propagate = propagate_bits;
      for (int position = 1 << level; position < 32; position++) begin
        next_generate[position] = generate_bits[position] |
                                  (propagate_bits[position] & generate_bits[position - (1 << level)]);
        next_propagate[position] = propagate_bits[position] & propagate_bits[position - (1 << level)];
      end
      generate_bits = next_generate;
      propagate_bits = next_propagate;
    end
    return (left ^ right) ^ {generate_bits[30:0], 1'b0};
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
    logic               valid_mid;
    logic               split_mid;
    logic               negate_low_mid;
    logic [31:0]        high_term;
    logic [31:0]        low_term;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        valid_mid <= 1'b0;
        split_mid <= 1'b0;
        negate_low_mid <= 1'b0;
      end else begin
        valid_mid <= valid_in;
        split_mid <= split_in;
        negate_low_mid <= negate_low_in;
      end
    end

    // The two partial products are aligned here, and a subtracted low half is complemented, so that
    // the sum stage only adds.
    logic signed [23:0] low_part;
    logic signed [23:0] high_part;

    assign low_part = a_in * $signed({split_in && b_in[7], b_in[7:0]});
    assign high_part = a_in * $signed(b_in[15:8]);

    always_ff @(posedge clk) begin
      high_term <= split_in ? {high_part[15:0], 16'd0} : 32'(high_part) << 8;
      low_term <= split_in ? {16'd0, low_part[15:0] ^ {16{negate_low_in}}} : 32'(low_part);
    end

    // Sum and accumulate. Every sum the core forms (three rotation products at most) stays inside
    // 32 bits, so the adder is 32 bits wide and the result is sign-extended. The three terms are
    // reduced to two and added by a parallel-prefix adder, written out so that the synthesis does not
    // fall back to a ripple carry.
    // The base of the next sum is prepared at the same edge as the sum, from the accumulate flag of the
    // product then in the first stage, so that the flag's fanout stays off the adder path.
    logic [31:0] base;
    logic [31:0] save_sum;
    logic [31:0] save_carry;
    logic [31:0] next_sum;
    logic [31:0] sum;

    logic [30:0] carry_bits;

    // A subtracted low half is added as its complement plus the free carry-in at bit 0.
    assign save_sum = base ^ high_term ^ low_term;
    assign carry_bits = 31'((base & high_term) | (base & low_term) | (high_term & low_term));
    assign save_carry = {carry_bits[30:16], carry_bits[15] && !split_mid, carry_bits[14:0], negate_low_mid};
    assign next_sum = prefix_add(save_sum, save_carry, split_mid);

    always_ff @(posedge clk) begin
      if (valid_mid) begin
        sum <= next_sum;
      end
      base <= (valid_mid ? next_sum : sum) & {32{accumulate_in}};
    end

    assign result[lane] = 34'($signed(sum));

  end

endmodule
