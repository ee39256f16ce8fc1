// Swap sequencer: runs the LLL loop and the final pass on the tone in the register file.
// Each step is a phase that issues a fixed list of products to the lanes, collects the results a fixed
// number of cycles later, checks every result for range and only then commits it to the register file.
// Tones are loaded through a prefetch copy while the previous one is reduced, and written back with status.
module eng_sequencer #(
  parameter int NUM_LANES = 4
) (
  input  logic                       clk,
  input  logic                       rst_n,

  // Bank control
  input  logic                       job_valid,
  input  logic [6:0]                 job_tones,
  input  logic [7:0]                 job_delta,
  input  logic [5:0]                 job_cap,
  output logic                       job_done,
  output logic                       r_rd_en,
  output logic [7:0]                 r_rd_addr,
  input  logic [63:0]                r_rd_data,
  output logic                       r_wr_en,
  output logic [7:0]                 r_wr_addr,
  output logic [63:0]                r_wr_data,
  output logic                       t_wr_en,
  output logic [7:0]                 t_wr_addr,
  output logic [63:0]                t_wr_data,
  output logic                       st_wr_en,
  output logic [5:0]                 st_wr_tone,
  output logic [1:0]                 st_wr_status,
  output logic                       busy,

  // Register file
  output logic                       prefetch_write,
  output logic [1:0]                 prefetch_word,
  output logic [63:0]                prefetch_data,
  output logic                       promote,
  output logic                       r_write,
  output logic [15:0][15:0]          r_next,
  output logic                       t_write,
  output logic [15:0][15:0]          t_next,
  output logic [2:0]                 recip_write,
  output logic [15:0]                recip_y_next,
  output logic [3:0]                 recip_h_next,
  input  logic [63:0]                prefetch_first,
  input  logic [15:0][15:0]          r,
  input  logic [15:0][15:0]          t,
  input  logic [2:0][15:0]           recip_y,
  input  logic [2:0][3:0]            recip_h,

  // Multiplier lanes
  output logic [NUM_LANES-1:0]       lane_issue,
  output logic [NUM_LANES-1:0]       lane_accumulate,
  output logic [NUM_LANES-1:0]       lane_negate,
  output logic [NUM_LANES-1:0][15:0] lane_a,
  output logic [NUM_LANES-1:0][15:0] lane_b,
  input  logic [NUM_LANES-1:0][33:0] lane_result,

  // Reciprocal square root
  output logic                       rsqrt_valid,
  output logic [2:0]                 rsqrt_tag,
  output logic [31:0]                rsqrt_x,
  input  logic                       rsqrt_out_valid,
  input  logic [2:0]                 rsqrt_out_tag,
  input  logic [15:0]                rsqrt_y,
  input  logic [3:0]                 rsqrt_h,
  input  logic                       rsqrt_root_valid,
  input  logic [2:0]                 rsqrt_root_tag,
  input  logic [17:0]                rsqrt_root,

  // Lovasz compare and mu rounding
  output logic                       lovasz_start,
  output logic [7:0]                 lovasz_delta,
  output logic [31:0]                lovasz_d_square,
  output logic [31:0]                lovasz_a_re_square,
  output logic [31:0]                lovasz_a_im_square,
  output logic [31:0]                lovasz_b_square,
  input  logic                       lovasz_norm_valid,
  input  logic [31:0]                lovasz_norm,
  input  logic                       lovasz_decide_valid,
  input  logic                       lovasz_fail,
  output logic [31:0]                mu_re_product,
  output logic [31:0]                mu_im_product,
  output logic [3:0]                 mu_shift,
  input  logic signed [7:0]          mu_re_rounded,
  input  logic signed [7:0]          mu_im_rounded,
  input  logic                       mu_overflow,
  input  logic                       mu_zero
);

  localparam int L = NUM_LANES;

  // Lane results are visible three cycles after issue, and the rounds of a phase use this delay line.
  localparam int LANE_DELAY = 3;

  // The Lovasz squares need four lanes at once. With three lanes d^2 follows a cycle later.
  localparam int SQUARE_STEP = (L >= 4) ? LANE_DELAY : LANE_DELAY + 1;

  // Rounds of the size-reduction update (8 T and 2i R outputs) and of the rotation (3 + 4(4-k) outputs)
  localparam int UPDATE_ROUNDS_1 = (10 + L - 1) / L;
  localparam int UPDATE_ROUNDS_2 = (12 + L - 1) / L;
  localparam int UPDATE_ROUNDS_3 = (14 + L - 1) / L;
  localparam int ROTATE_ROUNDS_2 = (11 + L - 1) / L;
  localparam int ROTATE_ROUNDS_3 = (7 + L - 1) / L;
  localparam int ROTATE_ROUNDS_4 = (3 + L - 1) / L;
  localparam int MAX_OUTPUTS = 16;

  typedef enum logic [3:0] {
    PHASE_IDLE,
    PHASE_FETCH,
    PHASE_MU,
    PHASE_UPDATE,
    PHASE_TEST,
    PHASE_SWAP_WAIT,
    PHASE_COEF,
    PHASE_ROTATE,
    PHASE_PAIR,
    PHASE_WRITE,
    PHASE_DONE
  } phase_t;

  phase_t      phase;
  logic [5:0]  step;

  // Job and tone state
  logic [6:0]  tones;
  logic [7:0]  delta;
  logic [5:0]  cap;
  logic [5:0]  tone;
  logic [2:0]  k;
  logic [5:0]  swaps;
  logic [1:0]  status;
  logic        exit_normal;
  logic        final_pass;
  logic [2:0]  final_pair;
  logic [2:0]  pair_i;
  logic [2:0]  pair_j;
  logic [2:0]  recip_mask;
  logic [2:0]  recip_valid;
  logic        recip_job;
  logic        recip_ahead;
  logic [2:0]  recip_step;
  logic [3:0][1:0] perm;

  // Matrix views
  logic signed [15:0] r_re [4][4];
  logic signed [15:0] r_im [4][4];
  logic signed [7:0]  t_re [4][4];
  logic signed [7:0]  t_im [4][4];

  function automatic int r_index(input int row, input int col);
    int pair;
    pair = (row == 0) ? col - 1 : (row == 1) ? col + 1 : 5;
    return 4 + 2 * pair;
  endfunction

  always_comb begin
    logic [15:0] t_entry;
    for (int row = 0; row < 4; row++) begin
      for (int col = 0; col < 4; col++) begin
        if (row == col) begin
          r_re[row][col] = r[row];
          r_im[row][col] = 16'sd0;
        end else if (row < col) begin
          r_re[row][col] = r[r_index(row, col)];
          r_im[row][col] = r[r_index(row, col) + 1];
        end else begin
          r_re[row][col] = 16'sd0;
          r_im[row][col] = 16'sd0;
        end
        t_entry = t[4 * row + int'(perm[col])];
        t_re[row][col] = t_entry[7:0];
        t_im[row][col] = t_entry[15:8];
      end
    end
  end

  // Pair indices, zero-based
  logic [1:0] col_i;
  logic [1:0] col_j;
  logic [1:0] col_a;
  logic [1:0] col_b;

  assign col_i = 2'(pair_i - 3'd1);
  assign col_j = 2'(pair_j - 3'd1);
  assign col_a = 2'(k - 3'd2);
  assign col_b = 2'(k - 3'd1);

  // Lovasz operands of the pair (k-1, k)
  logic signed [15:0] lovasz_d;
  logic signed [15:0] lovasz_a_re;
  logic signed [15:0] lovasz_a_im;
  logic signed [15:0] lovasz_b;

  assign lovasz_d = r_re[col_a][col_a];
  assign lovasz_a_re = r_re[col_a][col_b];
  assign lovasz_a_im = r_im[col_a][col_b];
  assign lovasz_b = r_re[col_b][col_b];

  // Rounds of the current phase
  logic [2:0] update_rounds;
  logic [2:0] rotate_rounds;
  logic [4:0] update_outputs;
  logic [4:0] rotate_outputs;

  always_comb begin
    case (pair_i)
      3'd1: update_rounds = 3'(UPDATE_ROUNDS_1);
      3'd2: update_rounds = 3'(UPDATE_ROUNDS_2);
      default: update_rounds = 3'(UPDATE_ROUNDS_3);
    endcase
    case (k)
      3'd2: rotate_rounds = 3'(ROTATE_ROUNDS_2);
      3'd3: rotate_rounds = 3'(ROTATE_ROUNDS_3);
      default: rotate_rounds = 3'(ROTATE_ROUNDS_4);
    endcase
    update_outputs = 5'd8 + {1'd0, pair_i, 1'b0};
    rotate_outputs = 5'd3 + {k == 3'd2, k == 3'd3, 2'd0};
  end

  // Round issue counters and the capture delay line
  logic       issuing;
  logic [2:0] issue_round;
  logic [1:0] issue_sub;
  logic [1:0] last_sub;
  logic [2:0] last_round;
  logic       round_done;

  logic [LANE_DELAY-1:0]      capture_line;
  logic [LANE_DELAY-1:0][2:0] capture_round_line;
  logic                       capture;
  logic [2:0]                 capture_round;

  assign last_sub = (phase == PHASE_ROTATE) ? 2'd2 : 2'd1;
  assign last_round = ((phase == PHASE_ROTATE) ? rotate_rounds : update_rounds) - 3'd1;
  assign round_done = issuing && (issue_sub == last_sub);
  assign capture = capture_line[LANE_DELAY-1];
  assign capture_round = capture_round_line[LANE_DELAY-1];

  // Size reduction and rotation values
  logic signed [7:0]  mu_re;
  logic signed [7:0]  mu_im;
  logic               mu_bad;
  logic               mu_none;
  logic signed [15:0] coef_re;
  logic signed [15:0] coef_im;
  logic signed [15:0] coef_g;
  logic [15:0]        swap_y;
  logic [3:0]         swap_h;
  logic               swap_ready;
  logic [17:0]        swap_root;
  logic [15:0]        value      [MAX_OUTPUTS];
  logic               value_overflow;
  logic               norm_parity;
  logic               swap_result;
  logic               swap_root_result;
  logic               reduce_commit;
  logic               rotate_commit;

  // Update sources: outputs 0 to 7 are T rows 1 to 4, then R rows 1 to i, real part first
  logic signed [15:0] update_source_re [MAX_OUTPUTS];
  logic signed [15:0] update_source_im [MAX_OUTPUTS];
  logic signed [15:0] update_old       [MAX_OUTPUTS];

  always_comb begin
    for (int output_index = 0; output_index < MAX_OUTPUTS; output_index++) begin
      int row;
      row = (output_index % 8) / 2;
      if (output_index < 8) begin
        update_source_re[output_index] = 16'(t_re[row][col_i]);
        update_source_im[output_index] = 16'(t_im[row][col_i]);
        update_old[output_index] = (output_index % 2 == 0) ? 16'(t_re[row][col_j]) : 16'(t_im[row][col_j]);
      end else begin
        update_source_re[output_index] = r_re[row][col_i];
        update_source_im[output_index] = r_im[row][col_i];
        update_old[output_index] = (output_index % 2 == 0) ? r_re[row][col_j] : r_im[row][col_j];
      end
    end
  end

  // Rotation sources: u = r(k-1, m) and v = r(k, m) for the columns m after k
  logic signed [15:0] rotate_u_re [2];
  logic signed [15:0] rotate_u_im [2];
  logic signed [15:0] rotate_v_re [2];
  logic signed [15:0] rotate_v_im [2];

  always_comb begin
    for (int offset = 0; offset < 2; offset++) begin
      logic [1:0] col_m;
      col_m = 2'(k) + 2'(offset);
      rotate_u_re[offset] = r_re[col_a][col_m];
      rotate_u_im[offset] = r_im[col_a][col_m];
      rotate_v_re[offset] = r_re[col_b][col_m];
      rotate_v_im[offset] = r_im[col_b][col_m];
    end
  end

  // In the loop the squares of the next test are issued during MU, one cycle after the mu products.
  // If mu turns out to be 0 the test goes on from them, three cycles ahead. They are left out while
  // the reciprocal job holds the last lane.
  logic early_squares;
  logic early_square_d;
  logic early_issued;
  logic early_test;

  assign early_squares = (phase == PHASE_MU) && (step == 6'd1) && !final_pass && !recip_job;
  assign early_square_d = (phase == PHASE_MU) && (step == 6'(SQUARE_STEP - LANE_DELAY + 1)) &&
                          !final_pass && !recip_job;
  assign early_test = (phase == PHASE_UPDATE) && (step == 6'd0) && mu_none && !mu_bad && early_issued;

  // Lane issue
  always_comb begin
    lane_issue = '0;
    lane_accumulate = '0;
    lane_negate = '0;
    lane_a = '0;
    lane_b = '0;

    case (phase)
      PHASE_UPDATE: begin
        for (int lane = 0; lane < L; lane++) begin
          int output_index;
          output_index = int'(issue_round) * L + lane;
          if (issuing && output_index < int'(update_outputs)) begin
            lane_issue[lane] = 1'b1;
            lane_accumulate[lane] = issue_sub[0];
            lane_a[lane] = issue_sub[0] ? 16'(mu_im) : 16'(mu_re);
            if (output_index % 2 == 0) begin
              lane_b[lane] = issue_sub[0] ? update_source_im[output_index] : update_source_re[output_index];
              lane_negate[lane] = issue_sub[0];
            end else begin
              lane_b[lane] = issue_sub[0] ? update_source_re[output_index] : update_source_im[output_index];
            end
          end
        end
      end

      PHASE_MU, PHASE_TEST: begin
        if (phase == PHASE_TEST ? step == 6'd0 : early_squares) begin
          lane_issue[0] = 1'b1;
          lane_a[0] = lovasz_a_re;
          lane_b[0] = lovasz_a_re;
          lane_issue[1] = 1'b1;
          lane_a[1] = lovasz_a_im;
          lane_b[1] = lovasz_a_im;
          lane_issue[2] = 1'b1;
          lane_a[2] = lovasz_b;
          lane_b[2] = lovasz_b;
        end
        if (phase == PHASE_TEST ? step == 6'(SQUARE_STEP - LANE_DELAY) : early_square_d) begin
          lane_issue[L-1] = 1'b1;
          lane_a[L-1] = lovasz_d;
          lane_b[L-1] = lovasz_d;
        end
        if (phase == PHASE_MU && step == 6'd0 && recip_valid[col_i]) begin
          lane_issue[0] = 1'b1;
          lane_a[0] = recip_y[col_i];
          lane_b[0] = r_re[col_i][col_j];
          lane_issue[1] = 1'b1;
          lane_a[1] = recip_y[col_i];
          lane_b[1] = r_im[col_i][col_j];
        end
      end

      // The coefficient products are issued in the cycle in which y arrives, straight from eng_rsqrt.
      PHASE_SWAP_WAIT: begin
        if (swap_ready || swap_result) begin
          for (int lane = 0; lane < 3; lane++) begin
            lane_issue[lane] = 1'b1;
            lane_a[lane] = swap_ready ? swap_y : rsqrt_y;
          end
          lane_b[0] = lovasz_a_re;
          lane_b[1] = lovasz_a_im;
          lane_b[2] = lovasz_b;
        end
      end

      PHASE_ROTATE: begin
        for (int lane = 0; lane < L; lane++) begin
          int output_index;
          int offset;
          output_index = int'(issue_round) * L + lane;
          offset = (output_index - 3) / 4;
          if (issuing && output_index < int'(rotate_outputs)) begin
            lane_issue[lane] = 1'b1;
            lane_accumulate[lane] = issue_sub != 2'd0;
            lane_a[lane] = (issue_sub == 2'd0) ? coef_re : (issue_sub == 2'd1) ? coef_im : coef_g;
            if (output_index < 3) begin
              lane_b[lane] = (int'(issue_sub) == output_index) ? lovasz_d : 16'sd0;
              lane_negate[lane] = output_index == 1;
            end else begin
              case ({2'((output_index - 3) % 4), issue_sub})
                4'b00_00: lane_b[lane] = rotate_u_re[offset];
                4'b00_01: lane_b[lane] = rotate_u_im[offset];
                4'b00_10: lane_b[lane] = rotate_v_re[offset];
                4'b01_00: lane_b[lane] = rotate_u_im[offset];
                4'b01_01: lane_b[lane] = rotate_u_re[offset];
                4'b01_10: lane_b[lane] = rotate_v_im[offset];
                4'b10_00: lane_b[lane] = rotate_v_re[offset];
                4'b10_01: lane_b[lane] = rotate_v_im[offset];
                4'b10_10: lane_b[lane] = rotate_u_re[offset];
                4'b11_00: lane_b[lane] = rotate_v_im[offset];
                4'b11_01: lane_b[lane] = rotate_v_re[offset];
                default:  lane_b[lane] = rotate_u_im[offset];
              endcase
              case ((output_index - 3) % 4)
                0: lane_negate[lane] = 1'b0;
                1: lane_negate[lane] = issue_sub == 2'd1;
                2: lane_negate[lane] = issue_sub == 2'd0;
                default: lane_negate[lane] = issue_sub != 2'd2;
              endcase
            end
          end
        end
      end

      default: begin
      end
    endcase

    // Diagonal squares for the reciprocal job, always on the last lane. The loop leaves that lane free
    // in the first three cycles of the job, which start in a WRITE, a promote or a swap commit.
    if (recip_job && recip_step < 3'd3 && recip_mask[2'(recip_step)]) begin
      lane_issue[L-1] = 1'b1;
      lane_accumulate[L-1] = 1'b0;
      lane_negate[L-1] = 1'b0;
      lane_a[L-1] = recip_ahead ? prefetch_first[16 * recip_step +: 16] : r_re[2'(recip_step)][2'(recip_step)];
      lane_b[L-1] = recip_ahead ? prefetch_first[16 * recip_step +: 16] : r_re[2'(recip_step)][2'(recip_step)];
    end
  end

  // Lovasz inputs
  logic [31:0] held_a_re_square;
  logic [31:0] held_a_im_square;
  logic [31:0] held_b_square;

  always_ff @(posedge clk) begin
    if ((phase == PHASE_TEST && step == 6'(LANE_DELAY)) || early_test) begin
      held_a_re_square <= lane_result[0][31:0];
      held_a_im_square <= lane_result[1][31:0];
      held_b_square <= lane_result[2][31:0];
    end
  end

  assign lovasz_start = ((phase == PHASE_TEST) && (step == 6'(SQUARE_STEP))) || (early_test && L >= 4);
  assign lovasz_delta = delta;
  assign lovasz_d_square = lane_result[L-1][31:0];
  assign lovasz_a_re_square = (L >= 4) ? lane_result[0][31:0] : held_a_re_square;
  assign lovasz_a_im_square = (L >= 4) ? lane_result[1][31:0] : held_a_im_square;
  assign lovasz_b_square = (L >= 4) ? lane_result[2][31:0] : held_b_square;

  // mu rounding inputs
  assign mu_re_product = lane_result[0][31:0];
  assign mu_im_product = lane_result[1][31:0];
  // The shift of the held reciprocal is registered in the first MU cycle, two cycles before the
  // products that it rounds.
  always_ff @(posedge clk) begin
    if (phase == PHASE_MU && step == 6'd0) begin
      mu_shift <= recip_h[col_i];
    end
  end

  // Reciprocal square root requests: the tone's reciprocals, and N of every test, which is started
  // before the decision so that a swap finds its y early.
  always_comb begin
    rsqrt_valid = 1'b0;
    rsqrt_tag = 3'd0;
    rsqrt_x = '0;
    if (recip_job && recip_step >= 3'(LANE_DELAY)) begin
      rsqrt_valid = recip_mask[2'(recip_step - 3'(LANE_DELAY))];
      rsqrt_tag = 3'(recip_step - 3'(LANE_DELAY - 1));
      rsqrt_x = lane_result[L-1][31:0];
    end else if (lovasz_norm_valid) begin
      rsqrt_valid = 1'b1;
      rsqrt_tag = {!norm_parity, 2'd0};
      rsqrt_x = lovasz_norm;
    end
  end

  // A committed swap at k holds its own rsqrt(N) as the reciprocal of the new r(k-1,k-1). The job's
  // results never arrive in a commit cycle, because a job ends long before the next swap is made.
  always_comb begin
    recip_write = '0;
    recip_y_next = rsqrt_y;
    recip_h_next = rsqrt_h;
    if (rotate_commit) begin
      recip_write[col_a] = col_a != 2'd3;
      recip_y_next = swap_y;
      recip_h_next = swap_h;
    end else if (rsqrt_out_valid && rsqrt_out_tag[2] == 1'b0 && rsqrt_out_tag[1:0] != 2'd0) begin
      recip_write[rsqrt_out_tag[1:0] - 2'd1] = 1'b1;
    end
  end

  // Tests can follow each other more closely than the rsqrt latency, so each N carries a parity bit
  // and only the result of the latest one is taken for a swap.
  assign swap_result = rsqrt_out_valid && (rsqrt_out_tag == {norm_parity, 2'd0});
  assign swap_root_result = rsqrt_root_valid && (rsqrt_root_tag == {norm_parity, 2'd0});

  // Result checks of one capture round
  function automatic logic signed [19:0] round14(input logic signed [33:0] sum);
    logic signed [33:0] biased;
    biased = sum + 34'sd8192;
    return 20'(biased >>> 14);
  endfunction

  // Rotation coefficients: the rounding bias is added in one cycle and the shift applied in the next.
  // The bias 2^(15-h) is decoded when y arrives, so that the adder starts from registers.
  logic [31:0] swap_bias;

  always_ff @(posedge clk) begin
    if (swap_result) begin
      swap_bias <= 32'd1 << (4'd15 - rsqrt_h);
    end
  end

  function automatic logic signed [15:0] shift_coef(input logic signed [33:0] biased, input logic [3:0] shift);
    logic [4:0] amount;
    amount = 5'd16 - 5'(shift);
    return 16'(biased >>> amount);
  endfunction

  logic signed [33:0] coef_biased [3];

  always_ff @(posedge clk) begin
    if (phase == PHASE_COEF && step == 6'(LANE_DELAY)) begin
      for (int index = 0; index < 3; index++) begin
        coef_biased[index] <= 34'($signed(lane_result[index][31:0] + swap_bias));
      end
    end
  end

  // Captured results pass one register before the range checks, so that the selection of the old
  // value and the subtraction sit in different cycles.
  logic                             staged;
  logic [2:0]                       staged_round;
  logic [L-1:0][33:0]               staged_result;
  logic [L-1:0][15:0]               staged_old;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      staged <= 1'b0;
      staged_round <= '0;
    end else begin
      staged <= capture;
      staged_round <= capture_round;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < L; lane++) begin
      if (capture) begin
        staged_result[lane] <= lane_result[lane];
        staged_old[lane] <= update_old[(int'(capture_round) * L + lane) % MAX_OUTPUTS];
      end
    end
  end

  logic [MAX_OUTPUTS-1:0]  capture_write;
  logic [MAX_OUTPUTS-1:0]  capture_bad;
  logic [15:0]             capture_value [MAX_OUTPUTS];

  always_comb begin
    capture_write = '0;
    capture_bad = '0;
    for (int output_index = 0; output_index < MAX_OUTPUTS; output_index++) begin
      capture_value[output_index] = '0;
    end
    for (int lane = 0; lane < L; lane++) begin
      int                 output_index;
      logic signed [33:0] difference;
      logic signed [19:0] rounded;
      output_index = int'(staged_round) * L + lane;
      difference = 34'($signed(staged_old[lane])) - $signed(staged_result[lane]);
      rounded = round14($signed(staged_result[lane]));
      if (staged && output_index < MAX_OUTPUTS) begin
        if (phase == PHASE_UPDATE && output_index < int'(update_outputs)) begin
          capture_write[output_index] = 1'b1;
          capture_value[output_index] = 16'(difference);
          if (output_index < 8) begin
            capture_bad[output_index] = (difference < -34'sd128) || (difference > 34'sd127);
          end else begin
            capture_bad[output_index] = (difference < -34'sd32768) || (difference > 34'sd32767);
          end
        end
        if (phase == PHASE_ROTATE && output_index < int'(rotate_outputs)) begin
          capture_write[output_index] = 1'b1;
          capture_value[output_index] = 16'(rounded);
          capture_bad[output_index] = (rounded < -20'sd32768) || (rounded > 20'sd32767);
        end
      end
    end
  end

  // Committed R and T
  logic signed [15:0] new_re [4][4];
  logic signed [15:0] new_im [4][4];

  always_comb begin
    for (int row = 0; row < 4; row++) begin
      for (int col = 0; col < 4; col++) begin
        new_re[row][col] = r_re[row][col];
        new_im[row][col] = r_im[row][col];
      end
    end
    t_next = t;

    if (phase == PHASE_UPDATE) begin
      for (int row = 0; row < 4; row++) begin
        t_next[4 * row + int'(perm[col_j])] = {value[2 * row + 1][7:0], value[2 * row][7:0]};
        if (row < int'(pair_i)) begin
          new_re[row][col_j] = value[8 + 2 * row];
          new_im[row][col_j] = value[9 + 2 * row];
        end
      end
    end else begin
      for (int row = 0; row < 4; row++) begin
        if (row < int'(col_a)) begin
          new_re[row][col_a] = r_re[row][col_b];
          new_im[row][col_a] = r_im[row][col_b];
          new_re[row][col_b] = r_re[row][col_a];
          new_im[row][col_b] = r_im[row][col_a];
        end
      end
      new_re[col_a][col_a] = 16'(swap_root);
      new_re[col_a][col_b] = value[0];
      new_im[col_a][col_b] = value[1];
      new_re[col_b][col_b] = value[2];
      for (int col = 2; col < 4; col++) begin
        if (col >= int'(k)) begin
          new_re[col_a][col] = value[3 + 4 * (col - int'(k))];
          new_im[col_a][col] = value[4 + 4 * (col - int'(k))];
          new_re[col_b][col] = value[5 + 4 * (col - int'(k))];
          new_im[col_b][col] = value[6 + 4 * (col - int'(k))];
        end
      end
    end

    r_next = '0;
    for (int row = 0; row < 4; row++) begin
      r_next[row] = new_re[row][row];
      for (int col = 0; col < 4; col++) begin
        if (col > row) begin
          r_next[r_index(row, col)] = new_re[row][col];
          r_next[r_index(row, col) + 1] = new_im[row][col];
        end
      end
    end
  end

  // Final pass pairs in order (1,2) (2,3) (1,3) (3,4) (2,4) (1,4). After a normal exit the adjacent
  // pairs are left out, so final_next looks up the first pair at or after an index, or 6 for none.
  function automatic logic [2:0] final_i(input logic [2:0] index);
    case (index)
      3'd0: return 3'd1;
      3'd1: return 3'd2;
      3'd2: return 3'd1;
      3'd3: return 3'd3;
      3'd4: return 3'd2;
      default: return 3'd1;
    endcase
  endfunction

  function automatic logic [2:0] final_j(input logic [2:0] index);
    case (index)
      3'd0: return 3'd2;
      3'd1: return 3'd3;
      3'd2: return 3'd3;
      default: return 3'd4;
    endcase
  endfunction

  function automatic logic [2:0] final_next(input logic [2:0] index, input logic normal);
    if (!normal) begin
      return index;
    end
    case (index)
      3'd0, 3'd1, 3'd2: return 3'd2;
      3'd3, 3'd4: return 3'd4;
      3'd5: return 3'd5;
      default: return 3'd6;
    endcase
  endfunction

  logic [2:0] final_candidate;

  assign final_candidate = final_next(final_pair, exit_normal);

  // Prefetch of the next tone
  logic        prefetch_wanted;
  logic [5:0]  prefetch_tone;
  logic [2:0]  prefetch_issued;
  logic [2:0]  prefetch_arrived;
  logic        prefetch_ready;
  logic [LANE_DELAY-1:0]      read_line;
  logic [LANE_DELAY-1:0][1:0] read_word_line;
  logic        read_now;

  assign read_now = prefetch_wanted && (prefetch_issued != 3'd4) && (phase != PHASE_WRITE);
  assign prefetch_write = read_line[LANE_DELAY-1];
  assign prefetch_word = read_word_line[LANE_DELAY-1];
  assign prefetch_data = r_rd_data;
  assign promote = (phase == PHASE_FETCH) && prefetch_ready;

  // Writes to the register file
  assign reduce_commit = (phase == PHASE_UPDATE) && !issuing && (capture_line == '0) && !staged &&
                         !value_overflow;
  assign rotate_commit = (phase == PHASE_ROTATE) && !issuing && (capture_line == '0) && !staged &&
                         !value_overflow && (swap_root <= 18'd32767);
  assign r_write = reduce_commit || rotate_commit;
  assign t_write = reduce_commit;

  // Write-back words
  logic [63:0] write_r_word;
  logic [63:0] write_t_word;

  always_comb begin
    write_r_word = '0;
    write_t_word = '0;
    for (int component = 0; component < 4; component++) begin
      write_r_word[16 * component +: 16] = r[4 * step[1:0] + component];
      write_t_word[16 * component +: 16] = t[4 * step[1:0] + perm[component]];
    end
  end

  // Datapath registers
  always_ff @(posedge clk) begin
    for (int output_index = 0; output_index < MAX_OUTPUTS; output_index++) begin
      if (capture_write[output_index]) begin
        value[output_index] <= capture_value[output_index];
      end
    end
    if (phase == PHASE_WRITE) begin
      r_wr_data <= write_r_word;
      t_wr_data <= write_t_word;
    end
  end

  // Control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
      step <= '0;
      tones <= '0;
      delta <= '0;
      cap <= '0;
      tone <= '0;
      k <= 3'd2;
      swaps <= '0;
      status <= '0;
      exit_normal <= 1'b0;
      final_pass <= 1'b0;
      final_pair <= '0;
      pair_i <= 3'd1;
      pair_j <= 3'd2;
      recip_mask <= '0;
      recip_valid <= '0;
      recip_job <= 1'b0;
      recip_ahead <= 1'b0;
      early_issued <= 1'b0;
      recip_step <= '0;
      perm <= {2'd3, 2'd2, 2'd1, 2'd0};
      issuing <= 1'b0;
      issue_round <= '0;
      issue_sub <= '0;
      capture_line <= '0;
      capture_round_line <= '0;
      mu_re <= '0;
      mu_im <= '0;
      mu_bad <= 1'b0;
      mu_none <= 1'b0;
      coef_re <= '0;
      coef_im <= '0;
      coef_g <= '0;
      swap_y <= '0;
      swap_h <= '0;
      swap_ready <= 1'b0;
      swap_root <= '0;
      norm_parity <= 1'b0;
      value_overflow <= 1'b0;
      prefetch_wanted <= 1'b0;
      prefetch_tone <= '0;
      prefetch_issued <= '0;
      prefetch_arrived <= '0;
      prefetch_ready <= 1'b0;
      read_line <= '0;
      read_word_line <= '0;
      r_rd_en <= 1'b0;
      r_rd_addr <= '0;
      r_wr_en <= 1'b0;
      r_wr_addr <= '0;
      t_wr_en <= 1'b0;
      t_wr_addr <= '0;
      st_wr_en <= 1'b0;
      st_wr_tone <= '0;
      st_wr_status <= '0;
      job_done <= 1'b0;
      busy <= 1'b0;
    end else begin
      step <= step + 6'd1;
      job_done <= 1'b0;
      r_wr_en <= 1'b0;
      t_wr_en <= 1'b0;
      st_wr_en <= 1'b0;

      // Prefetch reads and their data three cycles later
      r_rd_en <= read_now;
      if (read_now) begin
        r_rd_addr <= {prefetch_tone, prefetch_issued[1:0]};
        prefetch_issued <= prefetch_issued + 3'd1;
      end
      read_line <= {read_line[LANE_DELAY-2:0], r_rd_en};
      read_word_line <= {read_word_line[LANE_DELAY-2:0], r_rd_addr[1:0]};
      if (prefetch_write) begin
        prefetch_arrived <= prefetch_arrived + 3'd1;
        if (prefetch_arrived == 3'd3) begin
          prefetch_ready <= 1'b1;
          prefetch_wanted <= 1'b0;
        end
      end

      // Rounds and captures
      capture_line <= {capture_line[LANE_DELAY-2:0], round_done};
      capture_round_line <= {capture_round_line[LANE_DELAY-2:0], issue_round};
      if (issuing) begin
        if (issue_sub == last_sub) begin
          issue_sub <= 2'd0;
          issue_round <= issue_round + 3'd1;
          if (issue_round == last_round) begin
            issuing <= 1'b0;
          end
        end else begin
          issue_sub <= issue_sub + 2'd1;
        end
      end
      if (|(capture_write & capture_bad)) begin
        value_overflow <= 1'b1;
      end

      // Reciprocal job, squares in its first three cycles and reciprocal square roots in the next three
      if (recip_job) begin
        recip_step <= recip_step + 3'd1;
        if (recip_step == 3'(LANE_DELAY + 2)) begin
          recip_job <= 1'b0;
        end
      end
      recip_valid <= recip_valid | recip_write;

      // Swap operands from the reciprocal square root
      if (lovasz_norm_valid) begin
        norm_parity <= !norm_parity;
      end
      if (swap_result) begin
        swap_y <= rsqrt_y;
        swap_h <= rsqrt_h;
        swap_ready <= 1'b1;
      end
      if (swap_root_result) begin
        swap_root <= rsqrt_root;
      end

      case (phase)
        PHASE_IDLE: begin
          if (job_valid && !job_done) begin
            tones <= job_tones;
            delta <= job_delta;
            cap <= job_cap;
            tone <= '0;
            prefetch_tone <= '0;
            prefetch_wanted <= 1'b1;
            prefetch_issued <= '0;
            prefetch_arrived <= '0;
            prefetch_ready <= 1'b0;
            busy <= 1'b1;
            phase <= PHASE_FETCH;
          end
        end

        PHASE_FETCH: begin
          if (prefetch_ready) begin
            prefetch_ready <= 1'b0;
            if (7'(tone) + 7'd1 < tones) begin
              prefetch_tone <= tone + 6'd1;
              prefetch_wanted <= 1'b1;
              prefetch_issued <= '0;
              prefetch_arrived <= '0;
            end
            k <= 3'd2;
            swaps <= '0;
            status <= '0;
            exit_normal <= 1'b1;
            final_pass <= 1'b0;
            pair_i <= 3'd1;
            pair_j <= 3'd2;
            perm <= {2'd3, 2'd2, 2'd1, 2'd0};
            recip_ahead <= 1'b0;
            if (!recip_ahead) begin
              recip_mask <= 3'b111;
              recip_valid <= '0;
              recip_job <= 1'b1;
              recip_step <= '0;
            end
            phase <= PHASE_MU;
            step <= '0;
          end
        end

        // The update starts issuing before the registered mu is checked, and stops in its first cycle
        // if mu is out of range or zero. Deciding on the unregistered mu would put the rounding shift in
        // front of every control register.
        PHASE_MU: begin
          if (step == 6'd0 && !recip_valid[col_i]) begin
            step <= '0;
          end
          if (step == 6'd1) begin
            early_issued <= early_squares && (L >= 4 || !recip_job);
          end
          if (step == 6'(LANE_DELAY)) begin
            mu_re <= mu_re_rounded;
            mu_im <= mu_im_rounded;
            mu_bad <= mu_overflow;
            mu_none <= mu_zero;
            step <= '0;
            phase <= PHASE_UPDATE;
            issuing <= 1'b1;
            issue_round <= '0;
            issue_sub <= '0;
            value_overflow <= 1'b0;
          end
        end

        PHASE_UPDATE: begin
          if (step == 6'd0 && (mu_bad || mu_none)) begin
            step <= '0;
            issuing <= 1'b0;
            issue_sub <= '0;
            if (mu_bad) begin
              status[1] <= 1'b1;
            end
            if (final_pass) begin
              final_pair <= final_pair + 3'd1;
              phase <= PHASE_PAIR;
            end else if (mu_bad) begin
              exit_normal <= 1'b0;
              final_pass <= 1'b1;
              final_pair <= '0;
              phase <= PHASE_PAIR;
            end else begin
              phase <= PHASE_TEST;
              if (early_test) begin
                step <= 6'(LANE_DELAY + 1);
              end
            end
          end else if (!issuing && capture_line == '0 && !staged) begin
            step <= '0;
            if (value_overflow) begin
              status[1] <= 1'b1;
            end
            if (final_pass) begin
              final_pair <= final_pair + 3'd1;
              phase <= PHASE_PAIR;
            end else if (value_overflow) begin
              exit_normal <= 1'b0;
              final_pass <= 1'b1;
              final_pair <= '0;
              phase <= PHASE_PAIR;
            end else begin
              phase <= PHASE_TEST;
            end
          end
        end

        PHASE_TEST: begin
          if (lovasz_norm_valid) begin
            swap_ready <= 1'b0;
          end
          if (lovasz_decide_valid) begin
            step <= '0;
            if (!lovasz_fail) begin
              if (k == 3'd4) begin
                final_pass <= 1'b1;
                final_pair <= '0;
                phase <= PHASE_PAIR;
              end else begin
                k <= k + 3'd1;
                pair_i <= k;
                pair_j <= k + 3'd1;
                phase <= PHASE_MU;
              end
            end else if (swaps == cap) begin
              status[0] <= 1'b1;
              exit_normal <= 1'b0;
              final_pass <= 1'b1;
              final_pair <= '0;
              phase <= PHASE_PAIR;
            end else begin
              phase <= PHASE_SWAP_WAIT;
            end
          end
        end

        PHASE_SWAP_WAIT: begin
          step <= 6'd1;
          if (swap_ready || swap_result) begin
            phase <= PHASE_COEF;
          end
        end

        PHASE_COEF: begin
          if (step == 6'(LANE_DELAY + 1)) begin
            coef_re <= shift_coef(coef_biased[0], swap_h);
            coef_im <= shift_coef(coef_biased[1], swap_h);
            coef_g <= shift_coef(coef_biased[2], swap_h);
            phase <= PHASE_ROTATE;
            step <= '0;
            issuing <= 1'b1;
            issue_round <= '0;
            issue_sub <= '0;
            value_overflow <= 1'b0;
          end
        end

        PHASE_ROTATE: begin
          if (!issuing && capture_line == '0 && !staged) begin
            step <= '0;
            if (value_overflow || swap_root > 18'd32767) begin
              status[1] <= 1'b1;
              exit_normal <= 1'b0;
              final_pass <= 1'b1;
              final_pair <= '0;
              phase <= PHASE_PAIR;
            end else begin
              perm[col_a] <= perm[col_b];
              perm[col_b] <= perm[col_a];
              swaps <= swaps + 6'd1;
              for (int index = 0; index < 3; index++) begin
                recip_mask[index] <= col_b == 2'(index);
                if (col_b == 2'(index)) begin
                  recip_valid[index] <= 1'b0;
                end
              end
              recip_job <= col_b != 2'd3;
              recip_step <= '0;
              if (k != 3'd2) begin
                k <= k - 3'd1;
                pair_i <= k - 3'd2;
                pair_j <= k - 3'd1;
              end
              phase <= PHASE_MU;
            end
          end
        end

        PHASE_PAIR: begin
          step <= '0;
          if (final_candidate == 3'd6) begin
            phase <= PHASE_WRITE;
          end else begin
            final_pair <= final_candidate;
            pair_i <= final_i(final_candidate);
            pair_j <= final_j(final_candidate);
            phase <= PHASE_MU;
          end
        end

        // The next tone's reciprocals are started from the prefetch copy while this tone is written.
        PHASE_WRITE: begin
          if (step == 6'd0 && prefetch_ready && 7'(tone) + 7'd1 < tones) begin
            recip_mask <= 3'b111;
            recip_valid <= '0;
            recip_job <= 1'b1;
            recip_ahead <= 1'b1;
            recip_step <= '0;
          end
          r_wr_en <= 1'b1;
          r_wr_addr <= {tone, step[1:0]};
          t_wr_en <= 1'b1;
          t_wr_addr <= {tone, step[1:0]};
          if (step[1:0] == 2'd3) begin
            st_wr_en <= 1'b1;
            st_wr_tone <= tone;
            st_wr_status <= status;
            step <= '0;
            if (7'(tone) + 7'd1 < tones) begin
              tone <= tone + 6'd1;
              phase <= PHASE_FETCH;
            end else begin
              phase <= PHASE_DONE;
            end
          end
        end

        PHASE_DONE: begin
          job_done <= 1'b1;
          busy <= 1'b0;
          phase <= PHASE_IDLE;
        end

        default: begin
          phase <= PHASE_IDLE;
        end
      endcase
    end
  end

  // Swap-rotate recurrence: cycles from a decision to swap to the next Lovasz decision, which the
  // architecture limits to 30. A loop exit after the swap ends the count.
  logic [6:0] recurrence_cycles;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      recurrence_cycles <= '0;
    end else if (phase == PHASE_TEST && lovasz_decide_valid) begin
      recurrence_cycles <= (lovasz_fail && swaps != cap) ? 7'd1 : 7'd0;
    end else if (final_pass || phase == PHASE_IDLE) begin
      recurrence_cycles <= '0;
    end else if (recurrence_cycles != '0 && recurrence_cycles != '1) begin
      recurrence_cycles <= recurrence_cycles + 7'd1;
    end
  end

  recurrence_budget : assert property (@(posedge clk) disable iff (!rst_n) recurrence_cycles <= 7'd30);

endmodule
