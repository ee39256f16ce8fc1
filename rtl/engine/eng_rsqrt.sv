// Reciprocal square root: normalization, seed table and two Newton steps in an eight-stage pipeline.
// An operand presented in cycle n gives y, h and f in cycle n+8, and the root (f*y rounded by 14+h)
// in cycle n+10. Each Newton step is computed from its small deviation from the fixed point, which
// keeps every multiplier narrow. The deviations were checked over every mantissa f from 2^14 to 2^16
// (first step -497 to 495, second step -12 to 1), and the bench repeats that check on this module.
module eng_rsqrt (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        stress,

  input  logic        in_valid,
  input  logic [2:0]  in_tag,
  input  logic [31:0] x,

  output logic        out_valid,
  output logic [2:0]  out_tag,
  output logic [15:0] y,
  output logic [3:0]  h,
  output logic [15:0] f,

  output logic        root_valid,
  output logic [2:0]  root_tag,
  output logic [17:0] root
);

  // SEED[i] = floor(2^14 / sqrt((i + 0.5) / 64) + 0.5) for i from 16 to 63, held at i - 16
  function automatic logic [15:0] seed_value(input int index);
    case (index)
      0: return 16'd32268;
      1: return 16'd31332;
      2: return 16'd30474;
      3: return 16'd29682;
      4: return 16'd28949;
      5: return 16'd28268;
      6: return 16'd27632;
      7: return 16'd27038;
      8: return 16'd26481;
      9: return 16'd25956;
      10: return 16'd25462;
      11: return 16'd24994;
      12: return 16'd24552;
      13: return 16'd24132;
      14: return 16'd23733;
      15: return 16'd23354;
      16: return 16'd22992;
      17: return 16'd22646;
      18: return 16'd22315;
      19: return 16'd21999;
      20: return 16'd21695;
      21: return 16'd21404;
      22: return 16'd21124;
      23: return 16'd20855;
      24: return 16'd20596;
      25: return 16'd20346;
      26: return 16'd20106;
      27: return 16'd19873;
      28: return 16'd19649;
      29: return 16'd19431;
      30: return 16'd19221;
      31: return 16'd19018;
      32: return 16'd18821;
      33: return 16'd18630;
      34: return 16'd18444;
      35: return 16'd18264;
      36: return 16'd18090;
      37: return 16'd17920;
      38: return 16'd17755;
      39: return 16'd17594;
      40: return 16'd17438;
      41: return 16'd17285;
      42: return 16'd17137;
      43: return 16'd16992;
      44: return 16'd16851;
      45: return 16'd16714;
      46: return 16'd16579;
      47: return 16'd16448;
      default: return 16'd0;
    endcase
  endfunction

  // The first step's p = SEED^2 >> 14 depends on the seed alone, and so does the part of f * p that
  // comes from the index bits of f. Both are tabled, and only f[9:0] * p is multiplied.
  function automatic logic [15:0] seed_square(input int index);
    logic [31:0] square;
    square = 32'(seed_value(index)) * 32'(seed_value(index));
    return 16'(square >> 14);
  endfunction

  function automatic logic [26:0] index_product(input int index);
    logic [47:0] product;
    product = 48'(index + 16) * 48'd1024 * 48'(seed_square(index));
    return product[26:0];
  endfunction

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

  // Valid and tag pipeline
  localparam int STAGES = 10;

  logic       valid [STAGES];
  logic [2:0] tag   [STAGES];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage < STAGES; stage++) begin
        valid[stage] <= 1'b0;
        tag[stage] <= 3'd0;
      end
    end else begin
      valid[0] <= in_valid;
      tag[0] <= in_tag;
      for (int stage = 1; stage < STAGES; stage++) begin
        valid[stage] <= valid[stage-1];
        tag[stage] <= tag[stage-1];
      end
    end
  end

  // Zero flag and shift travel beside the data
  logic       zero  [STAGES];
  logic [3:0] shift [STAGES];

  // Sums
  // The products and the root's sum are written as carry-save trees of their rows, each followed by
  // a two-input adder with a parallel-prefix carry tree. Every node of the carry trees is kept through
  // logic mapping, because ABC otherwise folds the adders back into ripple carries, which missed the
  // period at the slow corner in stages 2 and 7. The Newton steps and the first deviation take
  // Kogge-Stone trees, and the sums with time to spare take the smaller Sklansky trees.
  localparam int SUMS = 10;
  localparam int MAX_ROWS = 13;
  localparam int WIDTH = 33;

  localparam int FIRST_SUM = 0;
  localparam int FIRST_STEP = 1;
  localparam int SQUARE_LOW = 2;
  localparam int SQUARE_HIGH = 3;
  localparam int PRODUCT_LOW = 4;
  localparam int PRODUCT_HIGH = 5;
  localparam int SECOND_STEP = 6;
  localparam int ROOT_LOW = 7;
  localparam int ROOT_HIGH = 8;
  localparam int ROOT_SUM = 9;

  // Rows, width and carry tree of each sum
  function automatic int row_count(input int sum);
    case (sum)
      0: return 11;
      1: return 13;
      6: return 7;
      9: return 3;
      default: return 8;
    endcase
  endfunction

  function automatic int sum_width(input int sum);
    case (sum)
      0: return 27;
      1: return 31;
      5: return 13;
      6: return 32;
      9: return 33;
      default: return 24;
    endcase
  endfunction

  function automatic bit sklansky(input int sum);
    return !(sum == 0 || sum == 1 || sum == 6);
  endfunction

  function automatic int rows_after(input int count, input int levels);
    int rows;
    rows = count;
    for (int level = 0; level < levels; level++) begin
      rows = rows / 3 * 2 + rows % 3;
    end
    return rows;
  endfunction

  function automatic int level_count(input int count);
    int levels;
    levels = 0;
    while (rows_after(count, levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  logic [WIDTH-1:0] sum_rows  [SUMS][MAX_ROWS];
  logic [WIDTH-1:0] sum_value [SUMS];

  for (genvar sum = 0; sum < SUMS; sum++) begin : g_sum
    localparam int COUNT = row_count(sum);
    localparam int LEVELS = level_count(COUNT);
    localparam logic [WIDTH-1:0] MASK = {WIDTH{1'b1}} >> (WIDTH - sum_width(sum));

    logic [WIDTH-1:0]      rows [LEVELS+1][MAX_ROWS];
    logic [5:0][WIDTH-1:0] generate_bits;
    logic [5:0][WIDTH-1:0] propagate_bits;

    for (genvar row = 0; row < COUNT; row++) begin : g_input
      assign rows[0][row] = sum_rows[sum][row] & MASK;
    end

    for (genvar level = 0; level < LEVELS; level++) begin : g_level
      localparam int ROWS = rows_after(COUNT, level);
      for (genvar group = 0; group < ROWS / 3; group++) begin : g_group
        logic [WIDTH-1:0] majority;
        assign rows[level+1][2*group] = rows[level][3*group] ^ rows[level][3*group+1] ^
                                        rows[level][3*group+2];
        assign majority = (rows[level][3*group] & rows[level][3*group+1]) |
                          (rows[level][3*group] & rows[level][3*group+2]) |
                          (rows[level][3*group+1] & rows[level][3*group+2]);
        assign rows[level+1][2*group+1] = {majority[WIDTH-2:0], 1'b0} & MASK;
      end
      for (genvar rest = 0; rest < ROWS % 3; rest++) begin : g_rest
        assign rows[level+1][ROWS/3*2+rest] = rows[level][ROWS/3*3+rest];
      end
    end

    assign generate_bits[0] = rows[LEVELS][0] & rows[LEVELS][1];
    assign propagate_bits[0] = rows[LEVELS][0] ^ rows[LEVELS][1];

    // Only combining nodes are kept, so that no kept signal is a copy of a register.
    for (genvar level = 0; level < 5; level++) begin : g_carry
      for (genvar position = 0; position < WIDTH; position++) begin : g_position
        localparam int SPAN = 1 << level;
        localparam int SOURCE = sklansky(sum) ? (position >> level << level) - 1 : position - SPAN;
        localparam bit COMBINE = sklansky(sum) ? (position >> level) % 2 == 1 : position >= SPAN;
        localparam bit PROPAGATE = sklansky(sum) ? (position >> (level + 1)) != 0 : level < 4;
        if (COMBINE) begin : g_combine
          (* keep *) logic generate_bit;
          assign generate_bit = generate_bits[level][position] |
              (propagate_bits[level][position] & generate_bits[level][SOURCE]);
          assign generate_bits[level+1][position] = generate_bit;
          if (PROPAGATE) begin : g_propagate
            (* keep *) logic propagate_bit;
            assign propagate_bit = propagate_bits[level][position] & propagate_bits[level][SOURCE];
            assign propagate_bits[level+1][position] = propagate_bit;
          end else begin : g_unused
            assign propagate_bits[level+1][position] = 1'b0;
          end
        end else begin : g_pass
          assign generate_bits[level+1][position] = generate_bits[level][position];
          assign propagate_bits[level+1][position] = propagate_bits[level][position];
        end
      end
    end

    assign sum_value[sum] = propagate_bits[0] ^ {generate_bits[5][WIDTH-2:0], 1'b0};
  end

  // Stage 0: normalization and table
  // The operand comes from the sequencer's request select, so this stage has the least time of all.
  // Leading zeros are counted in pairs, so that the shift never exceeds 30. The leading pair is found
  // as a one-hot vector, and the mantissa, the shift and the square are chosen from the 16 places by
  // and-or trees. The square is looked up at every place beside the search, so the table does not wait
  // for it. The groups of four pairs, the one-hot vector and each group's part of the choice are kept
  // through logic mapping, because ABC chained them pair by pair and missed the period. The stress
  // pattern joins the choice as one more term, in place of a multiplexer behind it.
  logic [15:0]                 pair_set;
  (* keep *) logic [3:0]       group_set;
  (* keep *) logic [15:0]      lead;
  (* keep *) logic [3:0][15:0] mantissa_part;
  (* keep *) logic [3:0][15:0] square_part;
  logic [3:0]                  norm_shift;
  logic [15:0]                 mantissa_now;
  logic [15:0]                 square_now;

  always_comb begin
    for (int pair = 0; pair < 16; pair++) begin
      pair_set[pair] = x[2*pair+1] || x[2*pair];
    end
    for (int group = 0; group < 4; group++) begin
      group_set[group] = pair_set[4*group +: 4] != '0;
    end
  end

  always_comb begin
    for (int pair = 0; pair < 16; pair++) begin
      lead[pair] = pair_set[pair] && (pair_set[4*(pair/4) +: 4] >> (pair % 4 + 1)) == '0 &&
                   (group_set >> (pair / 4 + 1)) == '0;
    end
  end

  // Place p's mantissa is x[2p+1:2p-14] and its table window x[2p+1:2p-4], with zeros below bit 0.
  always_comb begin
    logic [45:0] low_padded;
    logic [35:0] padded;
    low_padded = {x, 14'd0};
    padded = {x, 4'd0};
    for (int group = 0; group < 4; group++) begin
      mantissa_part[group] = '0;
      square_part[group] = '0;
      for (int pair = 4 * group; pair < 4 * group + 4; pair++) begin
        logic [15:0] square_here;
        square_here = '0;
        for (int index = 0; index < 48; index++) begin
          if (padded[2*pair+5 -: 6] == 6'(index + 16)) begin
            square_here = seed_square(index);
          end
        end
        mantissa_part[group] = mantissa_part[group] |
                               ({16{lead[pair] && in_valid}} & low_padded[2*pair+15 -: 16]);
        square_part[group] = square_part[group] | ({16{lead[pair] && in_valid}} & square_here);
      end
    end
  end

  // A zero operand takes the shift of 15, as a leading pair below bit 0 would.
  always_comb begin
    norm_shift = {4{group_set == '0}};
    for (int pair = 0; pair < 16; pair++) begin
      norm_shift = norm_shift | ({4{lead[pair]}} & 4'(15 - pair));
    end
    mantissa_now = mantissa_part[0] | mantissa_part[1] | mantissa_part[2] | mantissa_part[3] |
                   ({16{!in_valid}} & pattern);
    square_now = square_part[0] | square_part[1] | square_part[2] | square_part[3] |
                 ({16{!in_valid}} & ~pattern);
  end

  logic [15:0] f0;
  logic [15:0] square0;

  always_ff @(posedge clk) begin
    zero[0] <= x == '0;
    shift[0] <= norm_shift;
    if (in_valid || stress) begin
      f0 <= mantissa_now;
      square0 <= square_now;
    end
  end

  // Stage 1: first deviation q0 - 2^14 from bits 26:16 of f * p. The seed and the index part of f * p
  // are looked up here, beside the multiplier, to keep stage 0 short. The table row joins the tree one
  // level late.
  logic [5:0]         index1;
  logic [15:0]        seed_now;
  logic [26:0]        product_now;
  logic [26:0]        first_sum;
  logic [15:0]        f1;
  // The registers seed1, y2, y6 and the root halves carry keep, because each of them passes some
  // bits unchanged into a carry-save row, and mapping would otherwise give the register that row's
  // name in the netlist.
  (* keep *) logic [15:0] seed1;
  logic signed [10:0] deviation1;

  assign index1 = f0[15:10];

  always_comb begin
    seed_now = '0;
    product_now = '0;
    for (int index = 0; index < 48; index++) begin
      if (index1 == 6'(index + 16)) begin
        seed_now = seed_value(index);
        product_now = index_product(index);
      end
    end
  end

  always_comb begin
    for (int row = 0; row < 10; row++) begin
      sum_rows[FIRST_SUM][row] = f0[row] ? WIDTH'(square0) << row : '0;
    end
    sum_rows[FIRST_SUM][10] = WIDTH'(product_now);
    for (int row = 11; row < MAX_ROWS; row++) begin
      sum_rows[FIRST_SUM][row] = '0;
    end
  end

  assign first_sum = sum_value[FIRST_SUM][26:0];

  always_ff @(posedge clk) begin
    zero[1] <= zero[0];
    shift[1] <= shift[0];
    f1 <= f0;
    if (valid[0]) begin
      seed1 <= seed_now;
      deviation1 <= first_sum[26:16];
    end else if (stress) begin
      seed1 <= pattern;
      deviation1 <= pattern[10:0];
    end
  end

  // Stage 2: y1 = SEED * (2^15 - deviation) >> 15, which stays below 32767 for every f
  // With v = ~deviation, 2^15 - deviation = 2^15 + 1 + v. The sign bit of v adds -SEED * 2^10, as
  // the inverted row and the 2^10 placed in the free low bits of the first row.
  logic [10:0] inverse1;
  logic [15:0] f2;
  (* keep *) logic [15:0] y2;

  assign inverse1 = ~deviation1;

  always_comb begin
    sum_rows[FIRST_STEP][0] = (WIDTH'(seed1) << 15) | (WIDTH'(inverse1[10]) << 10);
    sum_rows[FIRST_STEP][1] = WIDTH'(seed1);
    for (int row = 0; row < 10; row++) begin
      sum_rows[FIRST_STEP][row+2] = inverse1[row] ? WIDTH'(seed1) << row : '0;
    end
    sum_rows[FIRST_STEP][12] = inverse1[10] ? ~WIDTH'(seed1) << 10 : '0;
  end

  always_ff @(posedge clk) begin
    zero[2] <= zero[1];
    shift[2] <= shift[1];
    f2 <= f1;
    if (valid[1]) begin
      y2 <= sum_value[FIRST_STEP][30:15];
    end else if (stress) begin
      y2 <= pattern;
    end
  end

  // Stage 3: y1 squared in two halves
  logic [23:0] square_low3;
  logic [23:0] square_high3;
  logic [15:0] f3;
  logic [15:0] y3;

  always_comb begin
    for (int row = 0; row < MAX_ROWS; row++) begin
      sum_rows[SQUARE_LOW][row] = '0;
      sum_rows[SQUARE_HIGH][row] = '0;
    end
    for (int row = 0; row < 8; row++) begin
      sum_rows[SQUARE_LOW][row] = y2[row] ? WIDTH'(y2) << row : '0;
      sum_rows[SQUARE_HIGH][row] = y2[row+8] ? WIDTH'(y2) << row : '0;
    end
  end

  always_ff @(posedge clk) begin
    zero[3] <= zero[2];
    shift[3] <= shift[2];
    f3 <= f2;
    y3 <= y2;
    square_low3 <= sum_value[SQUARE_LOW][23:0];
    square_high3 <= sum_value[SQUARE_HIGH][23:0];
  end

  // Stage 4: p1 = y1^2 >> 14
  logic [29:0] square4;
  logic [15:0] f4;
  logic [15:0] y4;
  logic [15:0] p4;

  assign square4 = (30'(square_high3) << 8) + 30'(square_low3);

  always_ff @(posedge clk) begin
    zero[4] <= zero[3];
    shift[4] <= shift[3];
    y4 <= y3;
    if (valid[3]) begin
      f4 <= f3;
      p4 <= square4[29:14];
    end else if (stress) begin
      f4 <= pattern;
      p4 <= ~pattern;
    end
  end

  // Stage 5: f * p1 in two halves, low 21 bits only
  logic [23:0] fp_low5;
  logic [12:0] fp_high5;
  logic [15:0] f5;
  logic [15:0] y5;

  always_comb begin
    for (int row = 0; row < MAX_ROWS; row++) begin
      sum_rows[PRODUCT_LOW][row] = '0;
      sum_rows[PRODUCT_HIGH][row] = '0;
    end
    for (int row = 0; row < 8; row++) begin
      sum_rows[PRODUCT_LOW][row] = p4[row] ? WIDTH'(f4) << row : '0;
      sum_rows[PRODUCT_HIGH][row] = p4[row+8] ? WIDTH'(f4) << row : '0;
    end
  end

  always_ff @(posedge clk) begin
    zero[5] <= zero[4];
    shift[5] <= shift[4];
    f5 <= f4;
    y5 <= y4;
    fp_low5 <= sum_value[PRODUCT_LOW][23:0];
    fp_high5 <= sum_value[PRODUCT_HIGH][12:0];
  end

  // Stage 6: second deviation q1 - 2^14 from bits 20:16 of f * p1
  logic [20:0]       second_sum;
  logic [15:0]       f6;
  (* keep *) logic [15:0] y6;
  logic signed [4:0] deviation6;

  assign second_sum = {fp_high5, 8'd0} + 21'(fp_low5);

  always_ff @(posedge clk) begin
    zero[6] <= zero[5];
    shift[6] <= shift[5];
    f6 <= f5;
    if (valid[5]) begin
      y6 <= y5;
      deviation6 <= second_sum[20:16];
    end else if (stress) begin
      y6 <= pattern;
      deviation6 <= pattern[4:0];
    end
  end

  // Stage 7: y2 = y1 * (2^15 - deviation) >> 15, limited to 32767
  // The rows follow stage 2, with v = ~deviation of five bits.
  logic [4:0]         inverse6;
  logic [31:0]        second_step;
  logic signed [16:0] second_y;
  logic [15:0]        f7;
  logic [15:0]        y7;

  assign inverse6 = ~deviation6;

  always_comb begin
    for (int row = 0; row < MAX_ROWS; row++) begin
      sum_rows[SECOND_STEP][row] = '0;
    end
    sum_rows[SECOND_STEP][0] = (WIDTH'(y6) << 15) | (WIDTH'(inverse6[4]) << 4);
    sum_rows[SECOND_STEP][1] = WIDTH'(y6);
    for (int row = 0; row < 4; row++) begin
      sum_rows[SECOND_STEP][row+2] = inverse6[row] ? WIDTH'(y6) << row : '0;
    end
    sum_rows[SECOND_STEP][6] = inverse6[4] ? ~WIDTH'(y6) << 4 : '0;
  end

  assign second_step = sum_value[SECOND_STEP][31:0];
  assign second_y = second_step[31:15];

  always_ff @(posedge clk) begin
    zero[7] <= zero[6];
    shift[7] <= shift[6];
    if (valid[6]) begin
      f7 <= f6;
      y7 <= (second_y > 17'sd32767) ? 16'd32767 : 16'(second_y);
    end else if (stress) begin
      f7 <= pattern;
      y7 <= ~pattern;
    end
  end

  assign out_valid = valid[7];
  assign out_tag = tag[7];
  assign y = zero[7] ? 16'd0 : y7;
  assign h = zero[7] ? 4'd0 : shift[7];
  assign f = zero[7] ? 16'd0 : f7;

  // Stage 8: f * y in two halves for the root
  // The low byte of f * y[7:0] never reaches the root, so it is not registered.
  (* keep *) logic [23:8] root_low8;
  (* keep *) logic [23:0] root_high8;

  always_comb begin
    for (int row = 0; row < MAX_ROWS; row++) begin
      sum_rows[ROOT_LOW][row] = '0;
      sum_rows[ROOT_HIGH][row] = '0;
    end
    for (int row = 0; row < 8; row++) begin
      sum_rows[ROOT_LOW][row] = y7[row] ? WIDTH'(f7) << row : '0;
      sum_rows[ROOT_HIGH][row] = y7[row+8] ? WIDTH'(f7) << row : '0;
    end
  end

  always_ff @(posedge clk) begin
    zero[8] <= zero[7];
    shift[8] <= shift[7];
    root_low8 <= sum_value[ROOT_LOW][23:8];
    root_high8 <= sum_value[ROOT_HIGH][23:0];
  end

  // Stage 9: root = (f * y + 2^(13+h)) >> (14+h)
  logic [32:0] root_sum;

  always_comb begin
    for (int row = 0; row < MAX_ROWS; row++) begin
      sum_rows[ROOT_SUM][row] = '0;
    end
    sum_rows[ROOT_SUM][0] = WIDTH'(root_high8) << 8;
    sum_rows[ROOT_SUM][1] = WIDTH'(root_low8) << 8;
    sum_rows[ROOT_SUM][2] = WIDTH'(1) << (13 + shift[8]);
  end

  assign root_sum = sum_value[ROOT_SUM];

  always_ff @(posedge clk) begin
    zero[9] <= zero[8];
    shift[9] <= shift[8];
    root <= zero[8] ? 18'd0 : 18'(root_sum >> (14 + shift[8]));
  end

  assign root_valid = valid[9];
  assign root_tag = tag[9];

endmodule
