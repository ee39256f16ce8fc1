// Lovasz compare on the test squares, and the rounding and range check of mu.
// The squares and the left side D * d^2 arrive together with start. The squares of the entry are the
// lane results (lane_squares), held ones (held_squares) or those of the entry before, and the norm N
// is formed from each of them and chosen ahead of its register. N is registered one cycle
// later and the decision one cycle after that. The mu rounding is combinational and is registered by
// the sequencer.
module eng_lovasz (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               start,
  input  logic [22:0]        left_low,
  input  logic [22:0]        left_high,
  input  logic               lane_squares,
  input  logic               held_squares,
  input  logic [31:0]        old_re_square,
  input  logic [31:0]        old_im_square,
  input  logic [31:0]        held_re_square,
  input  logic [31:0]        held_im_square,
  input  logic [31:0]        lane_re_square,
  input  logic [31:0]        lane_im_square,
  input  logic [31:0]        b_square,
  output logic               norm_valid,
  output logic [31:0]        norm,
  output logic               decide_valid,
  output logic               fail,

  input  logic signed [31:0] mu_re_product,
  input  logic signed [31:0] mu_im_product,
  input  logic [3:0]         recip_shift,
  output logic signed [7:0]  mu_re,
  output logic signed [7:0]  mu_im,
  output logic               mu_overflow,
  output logic               mu_zero
);

  // Norm and left side. D * d^2 comes in two halves split at bit 15 of d^2.
  // The test left_side > N * 2^8 is taken as the carry out of left_side + ~(N * 2^8), from one
  // carry-save step over the two halves and ~(N * 2^8) and a carry tree whose nodes are kept through
  // logic mapping, so that the test does not wait for the sum of the halves (timing at the slow corner).
  logic [22:0] left_low_held;
  logic [22:0] left_high_held;
  logic [39:0] test_first;
  logic [39:0] test_second;
  logic [39:0] test_third;
  logic [39:0] test_sum;
  logic [40:0] test_carries;
  logic [6:0][63:0] test_generate;
  logic [6:0][63:0] test_propagate;
  logic        test_greater;

  assign test_first = {2'd0, left_high_held, 15'd0};
  assign test_second = 40'(left_low_held);
  assign test_third = ~{norm, 8'd0};
  assign test_sum = test_first ^ test_second ^ test_third;
  assign test_carries = {(test_first & test_second) | (test_first & test_third) |
                         (test_second & test_third), 1'b0};

  // Positions above bit 39 pass every carry on.
  assign test_generate[0] = {24'd0, test_sum & test_carries[39:0]};
  assign test_propagate[0] = {{24{1'b1}}, test_sum ^ test_carries[39:0]};

  for (genvar level = 0; level < 6; level++) begin : g_test_level
    for (genvar block = 0; block < (32 >> level); block++) begin : g_test_block
      (* keep *) logic generate_bit;
      (* keep *) logic propagate_bit;
      assign generate_bit = test_generate[level][2*block+1] |
                            (test_propagate[level][2*block+1] & test_generate[level][2*block]);
      assign propagate_bit = (level < 5) && test_propagate[level][2*block+1] &&
                             test_propagate[level][2*block];
      assign test_generate[level+1][block] = generate_bit;
      assign test_propagate[level+1][block] = propagate_bit;
    end
    assign test_generate[level+1][63:(32 >> level)] = '0;
    assign test_propagate[level+1][63:(32 >> level)] = '0;
  end

  assign test_greater = test_carries[40] || test_generate[6][0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      norm_valid <= 1'b0;
      decide_valid <= 1'b0;
      fail <= 1'b0;
    end else begin
      norm_valid <= start;
      decide_valid <= norm_valid;
      if (norm_valid) begin
        fail <= test_greater && (norm != 32'd0);
      end
    end
  end

  // N stays below 3 * 2^30, so 32 bits hold it. N is formed three times, from the lane squares, the
  // held ones and those of the entry before, and chosen after the adders, because the choice comes
  // too late to go before them. The chosen N is registered, so that the request to eng_rsqrt starts
  // at a register at the slow corner. The register loads in every cycle, since start is also too late
  // for an enable, and it is read only with norm_valid.
  // Each sum is a carry-save step and a Kogge-Stone carry tree of five levels. The signals of every
  // level are kept through logic mapping: mapped as one cone, the sum came out about 30 cells deep
  // and missed the period at placement by 0.9 ns.
  logic [2:0][31:0] sum_first;
  logic [2:0][31:0] sum_second;
  logic [2:0][31:0] sums;

  assign sum_first[0] = lane_re_square;
  assign sum_second[0] = lane_im_square;
  assign sum_first[1] = held_re_square;
  assign sum_second[1] = held_im_square;
  assign sum_first[2] = old_re_square;
  assign sum_second[2] = old_im_square;

  for (genvar sum = 0; sum < 3; sum++) begin : g_sum
    (* keep *) logic [31:0]      partial;
    (* keep *) logic [31:0]      carries;
    (* keep *) logic [5:0][31:0] generate_bits;
    (* keep *) logic [5:0][31:0] propagate_bits;

    assign partial = sum_first[sum] ^ sum_second[sum] ^ b_square;
    assign carries = {(sum_first[sum][30:0] & sum_second[sum][30:0]) |
                      (sum_first[sum][30:0] & b_square[30:0]) |
                      (sum_second[sum][30:0] & b_square[30:0]), 1'b0};
    assign generate_bits[0] = partial & carries;
    assign propagate_bits[0] = partial ^ carries;

    for (genvar level = 0; level < 5; level++) begin : g_level
      for (genvar position = 0; position < 32; position++) begin : g_position
        if (position >= (1 << level)) begin : g_combine
          assign generate_bits[level + 1][position] = generate_bits[level][position] |
              (propagate_bits[level][position] & generate_bits[level][position - (1 << level)]);
          assign propagate_bits[level + 1][position] = propagate_bits[level][position] &
              propagate_bits[level][position - (1 << level)];
        end else begin : g_pass
          assign generate_bits[level + 1][position] = generate_bits[level][position];
          assign propagate_bits[level + 1][position] = propagate_bits[level][position];
        end
      end
    end

    assign sums[sum] = partial ^ carries ^ {generate_bits[5][30:0], 1'b0};
  end

  logic lane_norm_chosen;
  logic held_norm_chosen;
  logic old_norm_chosen;

  assign lane_norm_chosen = lane_squares;
  assign held_norm_chosen = held_squares && !lane_squares;
  assign old_norm_chosen = !held_squares;

  always_ff @(posedge clk) begin
    norm <= ({32{lane_norm_chosen}} & sums[0]) | ({32{held_norm_chosen}} & sums[1]) |
            ({32{old_norm_chosen}} & sums[2]);
    left_low_held <= left_low;
    left_high_held <= left_high;
  end

  // mu = (p + 2^(s-1)) >>> s with s = 30 - h. The range and zero checks look at the bits of the biased
  // product above s and above s+7 through masks, so that they do not wait for the shifter.
  logic [4:0]         amount;
  logic [32:0]        below_mu;
  logic [32:0]        below_limit;
  logic signed [32:0] re_biased;
  logic signed [32:0] im_biased;
  logic signed [32:0] re_shifted;
  logic signed [32:0] im_shifted;

  assign amount = 5'd30 - 5'(recip_shift);
  assign below_mu = (33'd1 << amount) - 33'd1;
  assign below_limit = (33'd1 << (6'(amount) + 6'd7)) - 33'd1;
  assign re_biased = 33'(mu_re_product) + (33'sd1 <<< (amount - 5'd1));
  assign im_biased = 33'(mu_im_product) + (33'sd1 <<< (amount - 5'd1));
  assign re_shifted = re_biased >>> amount;
  assign im_shifted = im_biased >>> amount;
  assign mu_re = 8'(re_shifted);
  assign mu_im = 8'(im_shifted);

  function automatic logic outside(input logic [32:0] biased, input logic [32:0] below);
    return ((biased & ~below) != 33'd0) && ((biased | below) != '1);
  endfunction

  assign mu_overflow = outside(re_biased, below_limit) || outside(im_biased, below_limit);
  assign mu_zero = ((re_biased & ~below_mu) == 33'd0) && ((im_biased & ~below_mu) == 33'd0);

endmodule
