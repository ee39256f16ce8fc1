// Swap sequencer: runs the LLL loop and the final pass on the tone in the register file.
// Lanes 0 and 1 carry the products on the path from one Lovasz decision to the next (mu, the update of
// row i, the test squares, the Givens coefficients and the first rotated entries), and every other
// product of an update or a rotation is a background job that fills the free lane slots. Jobs commit in
// the order in which they were made, each only after all of its results are range-checked, so work that
// follows an uncommitted swap or update is simply dropped when that swap or update overflows.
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
  output logic [NUM_LANES-1:0]       lane_split,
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
  output logic [22:0]                lovasz_left_low,
  output logic [22:0]                lovasz_left_high,
  output logic                       lovasz_lane_squares,
  output logic                       lovasz_held_squares,
  output logic [31:0]                lovasz_old_re_square,
  output logic [31:0]                lovasz_old_im_square,
  output logic [31:0]                lovasz_held_re_square,
  output logic [31:0]                lovasz_held_im_square,
  output logic [31:0]                lovasz_lane_re_square,
  output logic [31:0]                lovasz_lane_im_square,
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
  localparam int LANE_DELAY = 3;
  localparam int HORIZON = 24;
  localparam int DRAIN_CYCLES = 14;

  // Operations on lanes 0 and 1
  typedef enum logic [3:0] {
    OP_NONE,
    OP_MU,
    OP_OLD_SQUARE,
    OP_ROW,
    OP_SQUARE,
    OP_COEF,
    OP_COEF_G,
    OP_CORNER,
    OP_CORNER_B,
    OP_DIAGONAL
  } operation_t;

  typedef enum logic [3:0] {
    S_IDLE,
    S_MU,
    S_ROW_WAIT,
    S_SQUARE,
    S_SQUARE_WAIT,
    S_ZERO,
    S_DECIDE,
    S_SWAP,
    S_LOOP_END,
    S_MU_BAD,
    S_ABORT,
    S_FINAL_END
  } step_t;

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_FETCH,
    PHASE_RUN,
    PHASE_WRITE,
    PHASE_DONE
  } phase_t;

  phase_t     phase;
  step_t      state;
  logic [5:0] step;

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
  logic        loop_end_cap;
  logic [2:0]  pair_i;
  logic [2:0]  pair_j;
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

  function automatic logic signed [19:0] round14(input logic signed [33:0] sum);
    logic signed [20:0] scaled;
    scaled = 21'(sum >>> 13) + 21'sd1;
    return 20'(scaled >>> 1);
  endfunction

  // Range checks without the full-width arithmetic, because the checks of lane results have little
  // time at the slow corner. old - sum fits 16 bits exactly when the high half of the sum matches the
  // bits from 15 up of old minus the low half. round14(sum) fits exactly when sum >>> 13 lies in
  // [-65537, 65534], which is a sign check with its two end values corrected.
  function automatic logic difference_outside16(input logic signed [15:0] old, input logic signed [33:0] sum);
    logic signed [17:0] low_difference;
    logic signed [17:0] high_expected;
    low_difference = 18'(old) - 18'({1'b0, sum[15:0]});
    high_expected = 18'($signed(low_difference[17:16])) + 18'({1'b0, low_difference[15]});
    return sum[33:16] != high_expected;
  endfunction

  function automatic logic rounded_outside16(input logic signed [33:0] sum);
    logic [20:0] scaled;
    logic        fits;
    scaled = sum[33:13];
    fits = scaled[20:16] == 5'b00000 || scaled[20:16] == 5'b11111;
    return !((fits && scaled != 21'h00FFFF) || scaled == 21'h1EFFFF);
  endfunction

  // ---------------------------------------------------------------------------------------------------
  // Job bookkeeping. Every update and rotation gets a sequence number when it is made, and commits
  // only when all older jobs have committed.
  // ---------------------------------------------------------------------------------------------------
  logic [1:0]  sequence_next;
  logic [1:0]  commit_next;

  // Rotation job
  logic               rot_valid;
  logic [1:0]         rot_sequence;
  logic [2:0]         rot_k;
  logic signed [15:0] rot_a_re;
  logic signed [15:0] rot_a_im;
  logic [1:0]         rot_count;
  logic               exchange_pending;
  logic [15:0]        rot_y;
  logic [3:0]         rot_h;
  logic               rot_y_valid;
  logic [17:0]        rot_root;
  logic               rot_root_valid;
  logic signed [15:0] coef_re;
  logic signed [15:0] coef_im;
  logic signed [15:0] coef_g;
  logic               coef_valid;
  logic               coef_g_valid;
  logic [1:0]         coef_state;
  logic [1:0]         corner_state;
  logic [15:0]        rot_value [11];
  logic [10:0]        rot_written;
  logic               rot_bad;
  logic [3:0]         rot_assigned;
  logic [3:0]         rot_remaining;
  logic [10:0]        rot_full;

  assign rot_full = (rot_k == 3'd2) ? 11'h7FF : (rot_k == 3'd3) ? 11'h07F : 11'h007;

  // Update jobs: the active one and one waiting behind it
  logic               update_valid;
  logic [1:0]         update_sequence;
  logic [2:0]         update_i;
  logic [2:0]         update_j;
  logic signed [7:0]  update_mu_re;
  logic signed [7:0]  update_mu_im;
  logic               update_wait;
  logic               update_bad;
  logic               update_loop;
  logic [15:0]        update_value [14];
  logic [13:0]        update_written;
  logic [3:0]         update_assigned;
  logic [3:0]         update_remaining;
  logic [13:0]        update_full;

  assign update_full = (update_i == 3'd1) ? 14'h03FF : (update_i == 3'd2) ? 14'h0FFF : 14'h3FFF;

  logic               queued_valid;
  logic [1:0]         queued_sequence;
  logic [2:0]         queued_i;
  logic [2:0]         queued_j;
  logic signed [7:0]  queued_mu_re;
  logic signed [7:0]  queued_mu_im;
  logic               queued_wait;
  logic               queued_bad;
  logic               queued_loop;
  logic [15:0]        queued_row_re;
  logic [15:0]        queued_row_im;

  // Background output q of an update: the R rows above i from row i-1 upwards, because the next mu
  // reads row i-1, then the four T rows, each of which gives its real and imaginary part from one lane
  // in split mode
  function automatic logic [3:0] update_output(input logic [3:0] bulk, input logic [2:0] i);
    logic [3:0] rows;
    rows = {i - 3'd1, 1'b0};
    return (bulk < rows) ? rows + 4'd6 - {bulk[3:1], 1'b0} + {3'd0, bulk[0]} : {bulk[2:0] - rows[2:0], 1'b0};
  endfunction

  // ---------------------------------------------------------------------------------------------------
  // Values on the critical path
  // ---------------------------------------------------------------------------------------------------
  // Latest test N: its y and root, before a rotation takes them
  logic [1:0]         norm_count;
  logic               swap_result;
  logic               swap_root_result;
  logic [15:0]        latest_y;
  logic [3:0]         latest_h;
  logic               latest_y_valid;
  logic [17:0]        latest_root;
  logic               latest_root_valid;

  assign swap_result = rsqrt_out_valid && (rsqrt_out_tag == {1'b1, norm_count});
  assign swap_root_result = rsqrt_root_valid && (rsqrt_root_tag == {1'b1, norm_count});

  // mu in flight and its result
  logic               mu_pending;
  logic               mu_drop;
  logic [2:0]         mu_issue_i;
  logic [2:0]         mu_issue_j;
  logic signed [15:0] mu_issue_a_re;
  logic signed [15:0] mu_issue_a_im;
  logic signed [15:0] mu_issue_diagonal;
  logic               mu_valid;
  logic [2:0]         mu_i;
  logic [2:0]         mu_j;
  logic signed [7:0]  mu_re;
  logic signed [7:0]  mu_im;
  logic               mu_is_zero;
  logic               mu_is_bad;
  logic signed [15:0] mu_a_re;
  logic signed [15:0] mu_a_im;
  logic signed [15:0] mu_diagonal;

  // Squares of the pair's entry before the update, used when mu is 0
  logic               old_square_want;
  logic               old_square_pending;
  logic               old_square_drop;
  logic               old_square_valid;
  logic [2:0]         old_square_j;
  logic [31:0]        old_square_re;
  logic [31:0]        old_square_im;

  logic               lookahead_done;
  logic               recip_ahead;
  logic               ahead_start;
  logic               mu_here;
  logic               pass_row;

  // Update of row i
  logic               row_pending;
  logic [2:0]         row_i;
  logic [2:0]         row_j;
  logic               row_loop;
  logic signed [7:0]  row_mu_re;
  logic signed [7:0]  row_mu_im;
  logic signed [15:0] row_old_re;
  logic signed [15:0] row_old_im;
  logic signed [15:0] test_a_re;
  logic signed [15:0] test_a_im;

  // Test squares
  logic               square_held;
  logic [31:0]        held_re_square;
  logic [31:0]        held_im_square;

  // Diagonal squares and reciprocals
  logic [3:0][31:0]   diagonal_square;
  logic [2:0][22:0]   diagonal_left_low;
  logic [2:0][22:0]   diagonal_left_high;
  logic [3:0]         square_valid;
  logic [3:0]         square_request;
  logic [2:0]         recip_need;
  logic [2:0]         recip_request;
  logic [2:0]         recip_valid;
  logic [2:0]         recip_flight;
  logic [2:0]         recip_ignore;
  logic [2:0]         recip_from_norm;
  logic [15:0]        recip_saved_y;
  logic [3:0]         recip_saved_h;
  logic               recip_saved_norm;
  logic               recip_restore;

  // Reservations of lanes 0 and 1, bit n for n cycles ahead
  logic [HORIZON-1:0] reserved;
  logic [HORIZON-1:0] reserve_set;

  logic [3:0]  abort_count;
  logic        abort_start;

  // ---------------------------------------------------------------------------------------------------
  // Readiness of a mu
  // ---------------------------------------------------------------------------------------------------
  // The pair (k-1, k) right after a swap at k reads the rotated r(k-1,k), the swap's rsqrt(N) and root
  // before they are committed. The pair (k-2, k-1) reads its entry from column k, where it stays until
  // the rows above k-1 are exchanged, and from the update job of column k if that is still open.
  logic               source_forward;
  logic               source_exchange;
  logic signed [15:0] source_a_re;
  logic signed [15:0] source_a_im;
  logic signed [15:0] source_diagonal;
  logic [15:0]        source_y;
  logic [3:0]         source_h;
  logic [2:0]         source_i;
  logic [2:0]         source_j;
  logic               source_loop;
  logic               mu_ahead;
  logic               pair_source_ready;
  logic               ahead_source_ready;

  function automatic logic column_open(input logic [2:0] column);
    return (update_valid && update_j == column) || (queued_valid && queued_j == column) ||
           (row_pending && row_j == column);
  endfunction

  function automatic logic source_ready_for(input logic [2:0] i, input logic [2:0] j);
    logic [1:0] col_i;
    logic       ready;
    col_i = 2'(i - 3'd1);
    ready = recip_valid[col_i] && !column_open(j) &&
            !(rot_valid && (final_pass || i == rot_k - 3'd1 || i == rot_k));
    if (rot_valid && !final_pass && i == rot_k - 3'd1 && j == rot_k) begin
      ready = rot_written[1:0] == 2'b11 && rot_y_valid && rot_root_valid;
    end else if (rot_valid && !final_pass && exchange_pending && j == rot_k - 3'd1) begin
      ready = recip_valid[col_i] && !(queued_valid && queued_j == rot_k) && !(row_pending && row_j == rot_k);
      if (update_valid && update_j == rot_k) begin
        ready = ready && update_written[8 + 2 * int'(col_i)] && update_written[9 + 2 * int'(col_i)];
      end
    end
    return ready;
  endfunction

  // mu of the step's own pair has arrived. After a pass the row update of the next pair can go out in
  // the decision cycle, because its mu was started during the test.
  assign mu_here = mu_valid && mu_i == pair_i && mu_j == pair_j;
  assign pass_row = state == S_DECIDE && lovasz_decide_valid && !lovasz_fail && k != 3'd4 && mu_valid &&
                    mu_i == k && mu_j == k + 3'd1 && !mu_is_zero && !mu_is_bad;

  // The next mu: the step's own, or in the loop the pair after a pass
  assign mu_ahead = !final_pass && !lookahead_done && k != 3'd4 &&
                    (state == S_ROW_WAIT || state == S_SQUARE || state == S_SQUARE_WAIT || state == S_ZERO ||
                     state == S_DECIDE);

  always_comb begin
    source_i = pair_i;
    source_j = pair_j;
    source_loop = !final_pass;
    if (mu_ahead) begin
      source_i = k;
      source_j = k + 3'd1;
    end
  end

  // The readiness of both candidate pairs is formed in parallel and chosen afterwards, to keep the
  // choice of pair off the issue path of lanes 0 and 1.
  always_comb begin
    pair_source_ready = source_ready_for(pair_i, pair_j);
    ahead_source_ready = source_ready_for(k, k + 3'd1);
  end

  always_comb begin
    logic [1:0] col_i;
    logic [1:0] col_j;
    logic [1:0] col_k;
    col_i = 2'(source_i - 3'd1);
    col_j = 2'(source_j - 3'd1);
    col_k = 2'(rot_k - 3'd1);
    source_forward = rot_valid && !final_pass && source_i == rot_k - 3'd1 && source_j == rot_k;
    source_exchange = rot_valid && !final_pass && exchange_pending && source_j == rot_k - 3'd1;
    source_a_re = r_re[col_i][col_j];
    source_a_im = r_im[col_i][col_j];
    source_diagonal = r_re[col_i][col_i];
    source_y = recip_y[col_i];
    source_h = recip_h[col_i];
    if (source_forward) begin
      source_a_re = rot_value[0];
      source_a_im = rot_value[1];
      source_diagonal = 16'(rot_root);
      source_y = rot_y;
      source_h = rot_h;
    end else if (source_exchange) begin
      source_a_re = r_re[col_i][col_k];
      source_a_im = r_im[col_i][col_k];
      if (update_valid && update_j == rot_k) begin
        source_a_re = update_value[8 + 2 * int'(col_i)];
        source_a_im = update_value[9 + 2 * int'(col_i)];
      end
    end
  end

  // ---------------------------------------------------------------------------------------------------
  // Lanes 0 and 1
  // ---------------------------------------------------------------------------------------------------
  logic [L-1:0]       bulk_active;
  logic [L-1:0]       bulk_rotation;
  logic [L-1:0][3:0]  bulk_output;
  logic [L-1:0][1:0]  bulk_sub;

  logic               lanes_free;
  logic               lane1_free;
  operation_t         operation;
  logic               lanes_open;
  logic               mu_slot;
  logic               select_coef;
  logic               select_coef_g;
  logic               select_corner;
  logic               select_corner_b;
  logic               select_square;
  logic               select_row;
  logic               select_mu;
  logic               select_old_square;
  logic               diagonal_wanted;
  logic               diagonal_open;
  logic [1:0]         diagonal_choice;
  logic               diagonal_issue;
  logic [1:0]         diagonal_index;
  logic signed [15:0] diagonal_source;
  logic               critical_waiting;

  logic               coef_ready;
  logic               coef_g_ready;
  logic               corner_ready;
  logic               corner_b_ready;
  logic               square_ready;
  logic               row_ready;
  logic               mu_ready;
  logic               old_square_ready;
  logic               critical_waiting_held;
  logic [L-1:0]       bulk_last;
  logic               rotation_open;
  logic               update_open;
  logic               rotation_first;

  // Tags of lanes 0 and 1, shown with the results three cycles later
  operation_t [LANE_DELAY-1:0] tag_line;
  logic [LANE_DELAY-1:0]       diagonal_line;
  logic [LANE_DELAY-1:0][1:0]  diagonal_index_line;
  operation_t                  result_tag;
  logic                        diagonal_result;
  logic [1:0]                  diagonal_result_index;

  assign result_tag = tag_line[LANE_DELAY-1];
  assign diagonal_result = diagonal_line[LANE_DELAY-1];
  assign diagonal_result_index = diagonal_index_line[LANE_DELAY-1];

  // New entry of row i and its range
  logic signed [15:0] row_new_re;
  logic signed [15:0] row_new_im;
  logic               row_new_bad;

  assign row_new_re = row_old_re - 16'(lane_result[0]);
  assign row_new_im = row_old_im - 16'(lane_result[1]);
  assign row_new_bad = difference_outside16(row_old_re, lane_result[0]) ||
                       difference_outside16(row_old_im, lane_result[1]);

  assign lanes_free = !bulk_active[0] && !bulk_active[1];
  assign lane1_free = !bulk_active[1];

  assign coef_ready = rot_valid && coef_state == 2'd0 && (rot_y_valid || (swap_result && rot_count == norm_count));
  assign coef_g_ready = rot_valid && coef_state == 2'd1;
  assign corner_ready = rot_valid && coef_valid && corner_state == 2'd0;
  assign corner_b_ready = rot_valid && coef_g_valid && corner_state == 2'd1;
  // The test squares go out in the cycle in which the updated entry leaves the lanes, or later from
  // its register.
  assign square_ready = state == S_SQUARE || (state == S_ROW_WAIT && result_tag == OP_ROW);
  assign row_ready = ((state == S_MU && mu_here && !mu_is_zero && !mu_is_bad) || pass_row) &&
                     !queued_valid && !row_pending;
  assign mu_ready = (state == S_MU && !mu_pending && !mu_here && pair_source_ready) ||
                    (mu_ahead && !mu_valid && !mu_pending && ahead_source_ready);
  // The squares for a mu started ahead wait while the step's own squares of the old entry are unused.
  assign old_square_ready = old_square_want && state != S_ZERO;

  // One select per operation, in priority order. mu_ready settles last, so it only decides between mu
  // and the old squares once every other operation has been ruled out.
  always_comb begin
    lanes_open = lanes_free && abort_count == '0;
    select_coef = lanes_open && coef_ready;
    select_coef_g = lanes_open && !coef_ready && coef_g_ready;
    select_corner = lanes_open && !coef_ready && !coef_g_ready && corner_ready;
    select_corner_b = lanes_open && !coef_ready && !coef_g_ready && !corner_ready && corner_b_ready;
    select_square = lanes_open && !coef_ready && !coef_g_ready && !corner_ready && !corner_b_ready &&
                    square_ready;
    select_row = lanes_open && !coef_ready && !coef_g_ready && !corner_ready && !corner_b_ready &&
                 !square_ready && row_ready;
    mu_slot = lanes_open && !coef_ready && !coef_g_ready && !corner_ready && !corner_b_ready &&
              !square_ready && !row_ready;
    select_mu = mu_slot && mu_ready;
    select_old_square = mu_slot && !mu_ready && old_square_ready;

    operation = OP_NONE;
    if (select_coef) begin
      operation = OP_COEF;
    end
    if (select_coef_g) begin
      operation = OP_COEF_G;
    end
    if (select_corner) begin
      operation = OP_CORNER;
    end
    if (select_corner_b) begin
      operation = OP_CORNER_B;
    end
    if (select_square) begin
      operation = OP_SQUARE;
    end
    if (select_row) begin
      operation = OP_ROW;
    end
    if (select_mu) begin
      operation = OP_MU;
    end
    if (select_old_square) begin
      operation = OP_OLD_SQUARE;
    end
    // A mu started ahead of its step and its squares give way to an open rotation.
    critical_waiting = coef_ready || coef_g_ready || corner_ready || corner_b_ready || square_ready ||
                       row_ready || (mu_ready && state == S_MU) ||
                       ((mu_ready || old_square_ready) && !rotation_open);
  end

  // Diagonal squares go on lane 1 when it is left free
  always_comb begin
    diagonal_wanted = 1'b0;
    diagonal_index = '0;
    diagonal_source = '0;
    for (int index = 3; index >= 0; index--) begin
      logic               ready;
      logic signed [15:0] value;
      ready = 1'b1;
      value = r_re[index][index];
      if (recip_ahead) begin
        value = prefetch_first[16 * index +: 16];
      end else if (rot_valid && index == int'(rot_k) - 2) begin
        ready = rot_root_valid;
        value = 16'(rot_root);
      end else if (rot_valid && index == int'(rot_k) - 1) begin
        ready = rot_written[2];
        value = rot_value[2];
      end
      if (square_request[index] && ready) begin
        diagonal_wanted = 1'b1;
        diagonal_index = 2'(index);
        diagonal_source = value;
      end
    end
  end

  // Lane 1 is left to a diagonal square by every operation but coefficient g and r(k,k), each of which
  // needs lane 0 only. diagonal_choice holds the outcome for mu_ready low and high.
  assign diagonal_open = diagonal_wanted && lane1_free && abort_count == '0 && !select_coef && !select_corner &&
                         !select_square && !select_row;
  assign diagonal_choice[0] = diagonal_open && !(mu_slot && old_square_ready);
  assign diagonal_choice[1] = diagonal_open && !mu_slot;
  assign diagonal_issue = mu_ready ? diagonal_choice[1] : diagonal_choice[0];

  // ---------------------------------------------------------------------------------------------------
  // Background lanes
  // ---------------------------------------------------------------------------------------------------
  logic [L-1:0]       bulk_start;
  logic [L-1:0]       bulk_start_rotation;
  logic [L-1:0][3:0]  bulk_start_output;
  logic [3:0]         rot_assigned_next;
  logic [3:0]         update_assigned_next;
  logic [3:0]         rot_remaining_next;
  logic [3:0]         update_remaining_next;

  // The outputs left to each job are kept in registers of their own (rot_remaining and
  // update_remaining) beside the outputs assigned, so that the lane assignment does not wait for the
  // job's output count and a subtraction (timing at the slow corner).
  // g is used in the third issue only, so a rotation output can start one cycle before g is known.
  assign rotation_open = rot_valid && coef_valid && rot_remaining != 4'd0 && abort_count == '0;
  assign update_open = update_valid && !update_wait && update_remaining != 4'd0 && abort_count == '0;
  assign rotation_first = !update_valid || (rot_valid && update_sequence != commit_next);

  // Each free lane takes the next output of the older job, or of the other one when the older job has
  // none left. A lane's place among the free lanes gives its output, so the lanes are assigned in
  // parallel. Lanes 0 and 1 decide from registered conditions, to keep the issue logic of the
  // decision path out of this one. They are free together or not at all, and that decision waits for
  // y from eng_rsqrt, so the assignment is formed for both cases and chosen last (timing at the slow
  // corner).
  always_comb begin
    logic                  pair_free;
    logic [3:0]            rot_left;
    logic [3:0]            update_left;
    logic [3:0]            first_left;
    logic [1:0][L-1:0]     start_choice;
    logic [1:0][L-1:0]     rotation_choice;
    logic [1:0][L-1:0][3:0] output_choice;
    logic [1:0][3:0]       rot_started;
    logic [1:0][3:0]       update_started;
    // The abort drain is applied to the result below, so the slot logic works from the job registers.
    rot_left = (rot_valid && coef_valid) ? rot_remaining : 4'd0;
    update_left = (update_valid && !update_wait) ? update_remaining : 4'd0;
    first_left = rotation_first ? rot_left : update_left;
    // After a swap at k > 2 the rotation goes ahead of the next step on lanes 0 and 1, because a
    // swap at k - 1 would have to wait for it and the next step has time to spare.
    pair_free = lanes_free &&
                ((reserved[3:1] == 3'b000 && !critical_waiting_held) ||
                 (rotation_open && rot_k != 3'd2 && !coef_ready && !coef_g_ready && !corner_ready &&
                  !corner_b_ready));
    for (int pair = 0; pair < 2; pair++) begin
      logic [3:0] slot;
      start_choice[pair] = '0;
      rotation_choice[pair] = '0;
      output_choice[pair] = '0;
      rot_started[pair] = '0;
      update_started[pair] = '0;
      slot = '0;
      for (int lane = 0; lane < L; lane++) begin
        logic free;
        free = !bulk_active[lane] || bulk_last[lane];
        if (lane < 2) begin
          free = free && pair == 1;
        end
        if (free) begin
          logic       take_first;
          logic       take_second;
          logic [3:0] second_slot;
          second_slot = slot - first_left;
          take_first = slot < first_left;
          take_second = !take_first && second_slot < (rotation_first ? update_left : rot_left);
          if ((take_first && rotation_first) || (take_second && !rotation_first)) begin
            start_choice[pair][lane] = 1'b1;
            rotation_choice[pair][lane] = 1'b1;
            output_choice[pair][lane] = 4'd3 + rot_assigned + (take_first ? slot : second_slot);
            rot_started[pair] = rot_started[pair] + 4'd1;
          end else if (take_first || take_second) begin
            start_choice[pair][lane] = 1'b1;
            output_choice[pair][lane] = update_output(update_assigned + (take_first ? slot : second_slot),
                                                      update_i);
            update_started[pair] = update_started[pair] + 4'd1;
          end
          slot = slot + 4'd1;
        end
      end
    end
    if (abort_count != '0) begin
      start_choice = '0;
      rotation_choice = '0;
      output_choice = '0;
      rot_started = '0;
      update_started = '0;
    end
    bulk_start = pair_free ? start_choice[1] : start_choice[0];
    bulk_start_rotation = pair_free ? rotation_choice[1] : rotation_choice[0];
    bulk_start_output = pair_free ? output_choice[1] : output_choice[0];
    rot_assigned_next = rot_assigned + (pair_free ? rot_started[1] : rot_started[0]);
    update_assigned_next = update_assigned + (pair_free ? update_started[1] : update_started[0]);
    rot_remaining_next = rot_remaining - (pair_free ? rot_started[1] : rot_started[0]);
    update_remaining_next = update_remaining - (pair_free ? update_started[1] : update_started[0]);
  end

  // Update sources: outputs 0 to 7 are T rows 1 to 4, then R rows 1 to i, real part first
  logic signed [15:0] update_source_re [14];
  logic signed [15:0] update_source_im [14];
  logic signed [15:0] update_old       [14];

  always_comb begin
    logic [1:0] col_i;
    logic [1:0] col_j;
    col_i = 2'(update_i - 3'd1);
    col_j = 2'(update_j - 3'd1);
    for (int output_index = 0; output_index < 14; output_index++) begin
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
  logic signed [15:0] rot_d;
  logic signed [15:0] rot_b;

  always_comb begin
    logic [1:0] col_a;
    logic [1:0] col_b;
    col_a = 2'(rot_k - 3'd2);
    col_b = 2'(rot_k - 3'd1);
    rot_d = r_re[col_a][col_a];
    rot_b = r_re[col_b][col_b];
    for (int offset = 0; offset < 2; offset++) begin
      logic [1:0] col_m;
      col_m = 2'(rot_k) + 2'(offset);
      rotate_u_re[offset] = r_re[col_a][col_m];
      rotate_u_im[offset] = r_im[col_a][col_m];
      rotate_v_re[offset] = r_re[col_b][col_m];
      rotate_v_im[offset] = r_im[col_b][col_m];
    end
  end

  // ---------------------------------------------------------------------------------------------------
  // Lane issue
  // ---------------------------------------------------------------------------------------------------
  // Subtracted products carry a negated operand a. The negation is taken from the registers here,
  // ahead of the operand choice, because an adder behind the choice does not fit the cycle.
  logic signed [15:0] coef_re_negated;
  logic signed [15:0] coef_im_negated;
  logic signed [15:0] update_mu_im_negated;

  assign coef_re_negated = -coef_re;
  assign coef_im_negated = -coef_im;
  assign update_mu_im_negated = -16'(update_mu_im);

  logic                   early_issue;
  logic                   early_pair;
  logic signed [15:0]     square_re;
  logic signed [15:0]     square_im;
  logic [15:0]            coef_y;
  logic [1:0][15:0]       early_a;
  logic [1:0][15:0]       early_b;
  logic [1:0][1:0]        issue_choice;
  logic [1:0][1:0][15:0]  a_choice;
  logic [1:0][1:0][15:0]  b_choice;

  always_comb begin
    lane_issue = '0;
    lane_accumulate = '0;
    lane_negate = '0;
    lane_split = '0;
    lane_a = '0;
    lane_b = '0;

    // Background products
    for (int lane = 0; lane < L; lane++) begin
      if (bulk_active[lane]) begin
        int output_index;
        int offset;
        logic [1:0] sub;
        output_index = int'(bulk_output[lane]);
        sub = bulk_sub[lane];
        lane_issue[lane] = 1'b1;
        lane_accumulate[lane] = sub != 2'd0;
        if (bulk_rotation[lane]) begin
          offset = (output_index - 3) / 4;
          case ((output_index - 3) % 4)
            0: lane_a[lane] = (sub == 2'd0) ? coef_re : (sub == 2'd1) ? coef_im : coef_g;
            1: lane_a[lane] = (sub == 2'd0) ? coef_re : (sub == 2'd1) ? coef_im_negated : coef_g;
            2: lane_a[lane] = (sub == 2'd0) ? coef_re_negated : (sub == 2'd1) ? coef_im : coef_g;
            default: lane_a[lane] = (sub == 2'd0) ? coef_re_negated :
                                    (sub == 2'd1) ? coef_im_negated : coef_g;
          endcase
          case ({2'((output_index - 3) % 4), sub})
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
        end else if (output_index < 8) begin
          // T row: mu_re * (Re x, Im x) into the low and high halves, then mu_im * (Im x, Re x) with
          // the low half subtracted
          lane_split[lane] = 1'b1;
          lane_a[lane] = sub[0] ? 16'(update_mu_im) : 16'(update_mu_re);
          lane_b[lane] = sub[0] ? {update_source_re[output_index][7:0], update_source_im[output_index][7:0]}
                                : {update_source_im[output_index][7:0], update_source_re[output_index][7:0]};
          lane_negate[lane] = sub[0];
        end else begin
          if (output_index % 2 == 0) begin
            lane_a[lane] = sub[0] ? update_mu_im_negated : 16'(update_mu_re);
            lane_b[lane] = sub[0] ? update_source_im[output_index] : update_source_re[output_index];
          end else begin
            lane_a[lane] = sub[0] ? 16'(update_mu_im) : 16'(update_mu_re);
            lane_b[lane] = sub[0] ? update_source_re[output_index] : update_source_im[output_index];
          end
        end
      end
    end

    // Products on the decision path. Every select is one-hot and lanes 0 and 1 carry no background
    // work when one is set, so the operands are ORed together. Both outcomes of mu_ready are formed and
    // chosen last, because mu_ready settles late and the issue bit fans out to every operand register of
    // its lane (timing at the slow corner).
    early_issue = select_coef || select_coef_g || select_corner || select_corner_b || select_square ||
                  select_row;
    early_pair = select_coef || select_corner || select_square || select_row;
    square_re = (state == S_SQUARE) ? test_a_re : row_new_re;
    square_im = (state == S_SQUARE) ? test_a_im : row_new_im;
    coef_y = rot_y_valid ? rot_y : rsqrt_y;
    early_a[0] = ({16{select_coef}} & coef_y) | ({16{select_coef_g}} & rot_y) |
                 ({16{select_corner}} & coef_re) | ({16{select_corner_b}} & coef_g) |
                 ({16{select_square}} & square_re) | ({16{select_row}} & 16'(mu_re));
    early_b[0] = ({16{select_coef}} & rot_a_re) | ({16{select_coef_g}} & rot_b) |
                 ({16{select_corner || select_corner_b}} & rot_d) | ({16{select_square}} & square_re) |
                 ({16{select_row}} & mu_diagonal);
    early_a[1] = ({16{select_coef}} & coef_y) | ({16{select_corner}} & coef_im_negated) |
                 ({16{select_square}} & square_im) | ({16{select_row}} & 16'(mu_im));
    early_b[1] = ({16{select_coef}} & rot_a_im) | ({16{select_corner}} & rot_d) |
                 ({16{select_square}} & square_im) | ({16{select_row}} & mu_diagonal);

    for (int assumed = 0; assumed < 2; assumed++) begin
      logic mu_now;
      logic old_now;
      mu_now = assumed == 1 && mu_slot;
      old_now = assumed == 0 && mu_slot && old_square_ready;
      issue_choice[assumed][0] = lane_issue[0] || early_issue || mu_now || old_now;
      issue_choice[assumed][1] = lane_issue[1] || early_pair || mu_now || old_now || diagonal_choice[assumed];
      a_choice[assumed][0] = lane_a[0] | early_a[0] | ({16{mu_now}} & source_y) | ({16{old_now}} & mu_issue_a_re);
      b_choice[assumed][0] = lane_b[0] | early_b[0] | ({16{mu_now}} & source_a_re) |
                             ({16{old_now}} & mu_issue_a_re);
      a_choice[assumed][1] = lane_a[1] | early_a[1] | ({16{mu_now}} & source_y) | ({16{old_now}} & mu_issue_a_im) |
                             ({16{diagonal_choice[assumed]}} & diagonal_source);
      b_choice[assumed][1] = lane_b[1] | early_b[1] | ({16{mu_now}} & source_a_im) |
                             ({16{old_now}} & mu_issue_a_im) | ({16{diagonal_choice[assumed]}} & diagonal_source);
    end

    lane_issue[1:0] = mu_ready ? issue_choice[1] : issue_choice[0];
    lane_a[1:0] = mu_ready ? a_choice[1] : a_choice[0];
    lane_b[1:0] = mu_ready ? b_choice[1] : b_choice[0];
  end

  // Background captures
  logic [L-1:0][LANE_DELAY-1:0] capture_line;
  logic [L-1:0][LANE_DELAY-1:0] capture_rotation_line;
  logic [L-1:0][LANE_DELAY-1:0][3:0] capture_output_line;

  logic [L-1:0]        staged;
  logic [L-1:0]        staged_rotation;
  logic [L-1:0][3:0]   staged_output;
  logic [L-1:0][33:0]  staged_result;
  logic [L-1:0][15:0]  staged_old;
  logic [L-1:0][15:0]  checked_first;
  logic [L-1:0][15:0]  checked_second;
  logic [L-1:0]        checked_bad;

  // Range checks: a rotation output is rounded, an update output is the old entry minus the lane sum,
  // and a T row gives both parts from the two halves of the lane. A T part fits its byte exactly when
  // the 16-bit difference does, because the full difference stays far inside 17 bits.
  // The subtractions are split into bytes with the high byte formed for both borrows, and the rounding
  // increment takes its carries from a tree of ANDs. Their parts are kept through logic mapping,
  // because ABC maps each of them as a 16-bit ripple that leaves too little margin at the slow corner.
  logic [L-1:0][15:0] first_difference;
  logic [L-1:0][15:0] second_difference;
  logic [L-1:0][15:0] rounded_value;

  for (genvar lane = 0; lane < L; lane++) begin : g_check
    logic [15:0]                 minuend;
    logic [15:0]                 second_minuend;
    logic [20:0]                 scaled;
    (* keep *) logic [8:0]       first_low;
    (* keep *) logic [7:0]       first_high;
    (* keep *) logic [7:0]       first_high_borrow;
    (* keep *) logic [8:0]       second_low;
    (* keep *) logic [7:0]       second_high;
    (* keep *) logic [7:0]       second_high_borrow;
    (* keep *) logic [4:0][15:0] ones_below;

    assign minuend = (staged_output[lane] < 4'd8) ? 16'($signed(staged_old[lane][7:0])) : staged_old[lane];
    assign second_minuend = 16'($signed(staged_old[lane][15:8]));

    assign first_low = {1'b0, minuend[7:0]} - {1'b0, staged_result[lane][7:0]};
    assign first_high = minuend[15:8] - staged_result[lane][15:8];
    assign first_high_borrow = minuend[15:8] - staged_result[lane][15:8] - 8'd1;
    assign first_difference[lane] = {first_low[8] ? first_high_borrow : first_high, first_low[7:0]};

    assign second_low = {1'b0, second_minuend[7:0]} - {1'b0, staged_result[lane][23:16]};
    assign second_high = second_minuend[15:8] - staged_result[lane][31:24];
    assign second_high_borrow = second_minuend[15:8] - staged_result[lane][31:24] - 8'd1;
    assign second_difference[lane] = {second_low[8] ? second_high_borrow : second_high, second_low[7:0]};

    // round14 is bits 16 to 1 of (sum >>> 13) + 1
    assign scaled = staged_result[lane][33:13];
    assign ones_below[0] = scaled[15:0];

    for (genvar level = 0; level < 4; level++) begin : g_level
      for (genvar position = 0; position < 16; position++) begin : g_position
        if (position >= (1 << level)) begin : g_combine
          assign ones_below[level + 1][position] = ones_below[level][position] &
                                                   ones_below[level][position - (1 << level)];
        end else begin : g_pass
          assign ones_below[level + 1][position] = ones_below[level][position];
        end
      end
    end

    assign rounded_value[lane] = scaled[16:1] ^ ones_below[4];
  end

  always_comb begin
    for (int lane = 0; lane < L; lane++) begin
      bulk_last[lane] = bulk_sub[lane] == (bulk_rotation[lane] ? 2'd2 : 2'd1);
      checked_second[lane] = second_difference[lane];
      if (staged_rotation[lane]) begin
        checked_first[lane] = rounded_value[lane];
        checked_bad[lane] = rounded_outside16(staged_result[lane]);
      end else if (staged_output[lane] < 4'd8) begin
        checked_first[lane] = first_difference[lane];
        checked_bad[lane] = !(first_difference[lane][15:7] == 9'h000 || first_difference[lane][15:7] == 9'h1FF) ||
                            !(second_difference[lane][15:7] == 9'h000 || second_difference[lane][15:7] == 9'h1FF);
      end else begin
        checked_first[lane] = first_difference[lane];
        checked_bad[lane] = difference_outside16(staged_old[lane], staged_result[lane]);
      end
    end
  end

  // ---------------------------------------------------------------------------------------------------
  // Results on the decision path
  // ---------------------------------------------------------------------------------------------------
  assign mu_re_product = lane_result[0][31:0];
  assign mu_im_product = lane_result[1][31:0];

  // Coefficients: (P + 2^(s-1)) >>> s with s = 16 - h, as ((P >>> (s-1)) + 1) >>> 1. The increment
  // takes its carries from a tree of ANDs whose levels are kept through logic mapping, because ABC maps
  // it as a ripple behind the shifter, which leaves too little margin at the slow corner.
  logic signed [1:0][15:0] coefficient;

  for (genvar lane = 0; lane < 2; lane++) begin : g_coefficient
    logic [17:0]                 scaled;
    (* keep *) logic [4:0][15:0] ones_below;

    assign scaled = 18'($signed(lane_result[lane]) >>> (4'd15 - rot_h));
    assign ones_below[0] = scaled[15:0];

    for (genvar level = 0; level < 4; level++) begin : g_level
      for (genvar position = 0; position < 16; position++) begin : g_position
        if (position >= (1 << level)) begin : g_combine
          assign ones_below[level + 1][position] = ones_below[level][position] &
                                                   ones_below[level][position - (1 << level)];
        end else begin : g_pass
          assign ones_below[level + 1][position] = ones_below[level][position];
        end
      end
    end

    assign coefficient[lane] = scaled[16:1] ^ ones_below[4];
  end

  // D * d^2 in two halves, each reduced to two rows by carry-save steps and summed by a Kogge-Stone tree.
  // The tree levels are kept through logic mapping, because ABC maps a plain sum behind the lane result
  // as a ripple that misses the period at the slow corner.
  logic [1:0][22:0] left_product;

  for (genvar half = 0; half < 2; half++) begin : g_left
    logic [7:0][22:0]            rows;
    logic [3:0][22:0]            sums;
    logic [3:0][22:0]            carries;
    (* keep *) logic [22:0]      first;
    (* keep *) logic [22:0]      second;
    (* keep *) logic [5:0][22:0] generate_bits;
    (* keep *) logic [5:0][22:0] propagate_bits;

    for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_row
      assign rows[bit_index] = delta[bit_index] ? 23'(lane_result[1][15 * half +: 15]) << bit_index : 23'd0;
    end

    // Eight rows to two in four carry-save steps
    assign sums[0] = rows[0] ^ rows[1] ^ rows[2];
    assign carries[0] = 23'((rows[0] & rows[1]) | (rows[0] & rows[2]) | (rows[1] & rows[2])) << 1;
    assign sums[1] = rows[3] ^ rows[4] ^ rows[5];
    assign carries[1] = 23'((rows[3] & rows[4]) | (rows[3] & rows[5]) | (rows[4] & rows[5])) << 1;
    assign sums[2] = sums[0] ^ carries[0] ^ sums[1];
    assign carries[2] = 23'((sums[0] & carries[0]) | (sums[0] & sums[1]) | (carries[0] & sums[1])) << 1;
    assign sums[3] = carries[1] ^ rows[6] ^ rows[7];
    assign carries[3] = 23'((carries[1] & rows[6]) | (carries[1] & rows[7]) | (rows[6] & rows[7])) << 1;

    logic [22:0] third_sum;
    logic [22:0] third_carry;

    assign third_sum = sums[2] ^ carries[2] ^ sums[3];
    assign third_carry = 23'((sums[2] & carries[2]) | (sums[2] & sums[3]) | (carries[2] & sums[3])) << 1;
    assign first = third_sum ^ third_carry ^ carries[3];
    assign second = 23'((third_sum & third_carry) | (third_sum & carries[3]) | (third_carry & carries[3])) << 1;

    assign generate_bits[0] = first & second;
    assign propagate_bits[0] = first ^ second;

    for (genvar level = 0; level < 5; level++) begin : g_level
      for (genvar position = 0; position < 23; position++) begin : g_position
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

    assign left_product[half] = first ^ second ^ {generate_bits[5][21:0], 1'b0};
  end

  // Rounded rotated corner entries
  logic signed [19:0] corner_re;
  logic signed [19:0] corner_im;

  assign corner_re = round14($signed(lane_result[0]));
  assign corner_im = round14($signed(lane_result[1]));

  // Lovasz start: squares of the updated entry or, with mu 0, of the entry before. The squares
  // come from the lanes, from the held entry or from the entry before, and eng_lovasz chooses
  // among them after its adders.
  logic        test_squares_now;
  logic        test_squares_ready;
  logic [1:0]  col_d;
  logic [1:0]  col_bk;

  assign col_d = 2'(k - 3'd2);
  assign col_bk = 2'(k - 3'd1);
  assign test_squares_now = result_tag == OP_SQUARE;

  always_comb begin
    test_squares_ready = 1'b0;
    if (state == S_SQUARE_WAIT) begin
      test_squares_ready = test_squares_now || square_held;
    end else if (state == S_ZERO || (state == S_MU && !final_pass && mu_here && mu_is_zero && !mu_is_bad)) begin
      test_squares_ready = old_square_valid && old_square_j == k;
    end
  end

  assign lovasz_start = test_squares_ready && square_valid[col_d] && square_valid[col_bk] && abort_count == '0;
  assign lovasz_left_low = diagonal_left_low[col_d];
  assign lovasz_left_high = diagonal_left_high[col_d];
  assign lovasz_b_square = diagonal_square[col_bk];
  assign lovasz_lane_squares = state == S_SQUARE_WAIT && test_squares_now;
  assign lovasz_held_squares = state == S_SQUARE_WAIT;
  assign lovasz_old_re_square = old_square_re;
  assign lovasz_old_im_square = old_square_im;
  assign lovasz_held_re_square = held_re_square;
  assign lovasz_held_im_square = held_im_square;
  assign lovasz_lane_re_square = lane_result[0][31:0];
  assign lovasz_lane_im_square = lane_result[1][31:0];

  // ---------------------------------------------------------------------------------------------------
  // Reciprocal square root requests: N of every test first, then reciprocals of diagonal squares
  // ---------------------------------------------------------------------------------------------------
  logic       recip_send;
  logic [1:0] recip_send_index;
  logic [2:0] recip_request_next;
  logic [2:0] recip_first;
  logic [2:0] recip_first_next;

  always_comb begin
    recip_send = 1'b0;
    recip_send_index = '0;
    for (int index = 2; index >= 0; index--) begin
      if (recip_request[index]) begin
        recip_send = 1'b1;
        recip_send_index = 2'(index);
      end
    end
    if (lovasz_norm_valid) begin
      recip_send = 1'b0;
    end
    rsqrt_valid = lovasz_norm_valid || recip_send;
    rsqrt_tag = lovasz_norm_valid ? {1'b1, norm_count + 2'd1} : {1'b0, recip_send_index + 2'd1};
    rsqrt_x = lovasz_norm_valid ? lovasz_norm :
              ({32{recip_first[0]}} & diagonal_square[0]) | ({32{recip_first[1]}} & diagonal_square[1]) |
              ({32{recip_first[2]}} & diagonal_square[2]);
  end

  // The requests for the next cycle, and the first of them as a one-hot register (index 0 when there
  // is none), so that the operand choice of eng_rsqrt needs no priority logic (timing at the slow
  // corner).
  always_comb begin
    recip_request_next = recip_request;
    if (diagonal_result && abort_count == '0 && diagonal_result_index != 2'd3 &&
        recip_need[diagonal_result_index]) begin
      recip_request_next[diagonal_result_index] = 1'b1;
    end
    if (recip_send) begin
      recip_request_next[recip_send_index] = 1'b0;
    end
    if (ahead_start || (promote && !recip_ahead)) begin
      recip_request_next = '0;
    end
    if (state == S_SWAP && !rot_valid && k != 3'd4) begin
      recip_request_next[2'(k - 3'd1)] = 1'b0;
    end
    if (state == S_ABORT && abort_count == 4'd1 && rot_valid && rot_k != 3'd4) begin
      recip_request_next[2'(rot_k - 3'd1)] = 1'b0;
    end
    recip_first_next = 3'b001;
    for (int index = 2; index >= 0; index--) begin
      if (recip_request_next[index]) begin
        recip_first_next = 3'b001 << index;
      end
    end
  end

  logic       recip_arrival;
  logic [1:0] recip_arrival_index;

  // A reciprocal of a diagonal entry that a later swap has replaced is dropped when it arrives.
  logic [2:0] recip_flight_next;

  assign recip_arrival_index = rsqrt_out_tag[1:0] - 2'd1;

  always_comb begin
    recip_flight_next = recip_flight;
    if (rsqrt_out_valid && rsqrt_out_tag[2] == 1'b0 && rsqrt_out_tag[1:0] != 2'd0) begin
      recip_flight_next[recip_arrival_index] = 1'b0;
    end
    if (recip_send) begin
      recip_flight_next[recip_send_index] = 1'b1;
    end
  end
  assign recip_arrival = rsqrt_out_valid && rsqrt_out_tag[2] == 1'b0 && rsqrt_out_tag[1:0] != 2'd0 &&
                         !recip_ignore[recip_arrival_index];

  // ---------------------------------------------------------------------------------------------------
  // Commits
  // ---------------------------------------------------------------------------------------------------
  logic update_complete;
  logic rotation_complete;
  logic update_commit;
  logic rotation_commit;
  logic exchange_now;
  logic undo_now;
  logic update_drop;

  assign update_complete = update_valid && update_sequence == commit_next && !update_wait &&
                           (update_written & update_full) == update_full;
  assign rotation_complete = rot_valid && rot_sequence == commit_next && !exchange_pending &&
                             (rot_written & rot_full) == rot_full && rot_root_valid;
  assign update_commit = update_complete && !update_bad && abort_count == '0;
  assign update_drop = update_complete && update_bad && !update_loop && abort_count == '0;
  assign rotation_commit = rotation_complete && !rot_bad && rot_root <= 18'd32767 && !recip_arrival &&
                           abort_count == '0;
  assign exchange_now = rot_valid && exchange_pending && rot_sequence == commit_next && abort_count == '0;
  assign undo_now = abort_count == 4'd2 && rot_valid && !exchange_pending;

  assign abort_start = abort_count == '0 && phase == PHASE_RUN &&
                       ((update_complete && update_bad && update_loop) ||
                        (rotation_complete && (rot_bad || rot_root > 18'd32767)) ||
                        (state == S_MU_BAD && !update_valid && !queued_valid && !rot_valid && !row_pending));

  // Register file writes
  logic signed [15:0] new_re [4][4];
  logic signed [15:0] new_im [4][4];

  always_comb begin
    logic [1:0] col_j;
    logic [1:0] col_a;
    logic [1:0] col_b;
    col_j = 2'(update_j - 3'd1);
    col_a = 2'(rot_k - 3'd2);
    col_b = 2'(rot_k - 3'd1);
    for (int row = 0; row < 4; row++) begin
      for (int col = 0; col < 4; col++) begin
        new_re[row][col] = r_re[row][col];
        new_im[row][col] = r_im[row][col];
      end
    end
    t_next = t;

    if (update_commit) begin
      for (int row = 0; row < 4; row++) begin
        t_next[4 * row + int'(perm[col_j])] = {update_value[2 * row + 1][7:0], update_value[2 * row][7:0]};
        if (row < int'(update_i)) begin
          new_re[row][col_j] = update_value[8 + 2 * row];
          new_im[row][col_j] = update_value[9 + 2 * row];
        end
      end
    end else if (exchange_now || undo_now) begin
      for (int row = 0; row < 4; row++) begin
        if (row < int'(col_a)) begin
          new_re[row][col_a] = r_re[row][col_b];
          new_im[row][col_a] = r_im[row][col_b];
          new_re[row][col_b] = r_re[row][col_a];
          new_im[row][col_b] = r_im[row][col_a];
        end
      end
    end else begin
      new_re[col_a][col_a] = 16'(rot_root);
      new_re[col_a][col_b] = rot_value[0];
      new_im[col_a][col_b] = rot_value[1];
      new_re[col_b][col_b] = rot_value[2];
      for (int col = 2; col < 4; col++) begin
        if (col >= int'(rot_k)) begin
          new_re[col_a][col] = rot_value[3 + 4 * (col - int'(rot_k))];
          new_im[col_a][col] = rot_value[4 + 4 * (col - int'(rot_k))];
          new_re[col_b][col] = rot_value[5 + 4 * (col - int'(rot_k))];
          new_im[col_b][col] = rot_value[6 + 4 * (col - int'(rot_k))];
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

  assign r_write = update_commit || exchange_now || undo_now || rotation_commit;
  assign t_write = update_commit;

  // The swap's rsqrt(N) becomes the reciprocal of the new r(k-1,k-1) when the rotation commits.
  // A swap at k = 2 or 3 that an abort drops gives back the rsqrt(N) that the reciprocal of r(k,k) held
  // before it, because the final pass must use that one and not the reciprocal of the rounded root.
  assign recip_restore = state == S_ABORT && abort_count == 4'd1 && rot_valid && rot_k != 3'd4 &&
                         recip_saved_norm;

  always_comb begin
    recip_write = '0;
    recip_y_next = rsqrt_y;
    recip_h_next = rsqrt_h;
    if (rotation_commit) begin
      recip_write[2'(rot_k - 3'd2)] = 1'b1;
      recip_y_next = rot_y;
      recip_h_next = rot_h;
    end else if (recip_restore) begin
      recip_write[2'(rot_k - 3'd1)] = 1'b1;
      recip_y_next = recip_saved_y;
      recip_h_next = recip_saved_h;
    end else if (recip_arrival) begin
      recip_write[rsqrt_out_tag[1:0] - 2'd1] = 1'b1;
    end
  end

  // ---------------------------------------------------------------------------------------------------
  // Final pass pairs in order (1,2) (2,3) (1,3) (3,4) (2,4) (1,4). After a normal exit the adjacent
  // pairs are left out, so final_next looks up the first pair at or after an index, or 6 for none.
  // ---------------------------------------------------------------------------------------------------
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

  logic [2:0] final_after;

  assign final_after = final_next(final_pair + 3'd1, exit_normal);

  logic jobs_idle;

  assign jobs_idle = !update_valid && !queued_valid && !rot_valid && !row_pending;

  // ---------------------------------------------------------------------------------------------------
  // Prefetch of the next tone
  // ---------------------------------------------------------------------------------------------------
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
  logic [5:0] promote_tone;

  assign promote = prefetch_ready && ((phase == PHASE_FETCH) ||
                                      (phase == PHASE_WRITE && step[1:0] == 2'd3 && 7'(tone) + 7'd1 < tones));
  assign promote_tone = (phase == PHASE_WRITE) ? tone + 6'd1 : tone;

  // The next tone's reciprocals are computed from the prefetch copy once the final pass has taken
  // every reciprocal that it needs.
  assign ahead_start = !recip_ahead && prefetch_ready && 7'(tone) + 7'd1 < tones &&
                       (state == S_FINAL_END || phase == PHASE_WRITE) && !rot_valid &&
                       !(update_valid && update_loop) && !(queued_valid && queued_loop);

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

  // Reservations made by the operations issued now
  always_comb begin
    reserve_set = '0;
    if (select_mu) begin
      reserve_set[1] = 1'b1;
      reserve_set[4] = 1'b1;
      reserve_set[7] = 1'b1;
    end
    if (select_row) begin
      reserve_set[3] = 1'b1;
    end
    if (select_square) begin
      reserve_set[5] = 1'b1;
    end
    if (select_coef) begin
      reserve_set[1] = 1'b1;
      reserve_set[3] = 1'b1;
      reserve_set[4] = 1'b1;
      reserve_set[5] = 1'b1;
    end
    if (lovasz_start) begin
      reserve_set[2] = 1'b1;
    end
    // After a failed test: the coefficients, the corner entries and, at k = 2, the next pair
    if (state == S_DECIDE && lovasz_decide_valid && lovasz_fail) begin
      reserve_set[7] = 1'b1;
      reserve_set[8] = 1'b1;
      reserve_set[10] = 1'b1;
      reserve_set[11] = 1'b1;
      reserve_set[12] = 1'b1;
      if (k == 3'd2) begin
        reserve_set[15] = 1'b1;
        reserve_set[16] = 1'b1;
        reserve_set[17] = 1'b1;
        reserve_set[19] = 1'b1;
        reserve_set[22] = 1'b1;
      end else begin
        reserve_set[1] = 1'b1;
        reserve_set[2] = 1'b1;
        reserve_set[5] = 1'b1;
        reserve_set[9] = 1'b1;
      end
    end
  end

  // A critical product that was ready in the last cycle keeps lanes 0 and 1 from taking background work.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      critical_waiting_held <= 1'b0;
    end else begin
      critical_waiting_held <= critical_waiting;
    end
  end

  // ---------------------------------------------------------------------------------------------------
  // Datapath registers
  // ---------------------------------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (phase == PHASE_WRITE) begin
      r_wr_data <= write_r_word;
      t_wr_data <= write_t_word;
    end

    // Background captures pass one register before the checks
    for (int lane = 0; lane < L; lane++) begin
      if (capture_line[lane][LANE_DELAY-1]) begin
        staged_result[lane] <= lane_result[lane];
        staged_old[lane] <= (capture_output_line[lane][LANE_DELAY-1] < 4'd8)
                            ? {update_old[capture_output_line[lane][LANE_DELAY-1] + 4'd1][7:0],
                               update_old[capture_output_line[lane][LANE_DELAY-1]][7:0]}
                            : update_old[capture_output_line[lane][LANE_DELAY-1]];
      end
    end

    if (select_mu) begin
      mu_issue_a_re <= source_a_re;
      mu_issue_a_im <= source_a_im;
      mu_issue_diagonal <= source_diagonal;
      mu_issue_i <= source_i;
      mu_issue_j <= source_j;
      mu_shift <= source_h;
    end

    if (result_tag == OP_MU) begin
      mu_i <= mu_issue_i;
      mu_j <= mu_issue_j;
      mu_re <= mu_re_rounded;
      mu_im <= mu_im_rounded;
      mu_is_zero <= mu_zero;
      mu_is_bad <= mu_overflow;
      mu_a_re <= mu_issue_a_re;
      mu_a_im <= mu_issue_a_im;
      mu_diagonal <= mu_issue_diagonal;
    end

    if (result_tag == OP_OLD_SQUARE) begin
      old_square_re <= lane_result[0][31:0];
      old_square_im <= lane_result[1][31:0];
    end

    if (select_row) begin
      row_i <= mu_i;
      row_j <= mu_j;
      row_loop <= !final_pass;
      row_mu_re <= mu_re;
      row_mu_im <= mu_im;
      row_old_re <= mu_a_re;
      row_old_im <= mu_a_im;
    end

    // The entry that the coefficients of a swap will use: the updated one, or with mu 0 the old one
    if (state == S_MU && mu_here && mu_is_zero) begin
      test_a_re <= mu_a_re;
      test_a_im <= mu_a_im;
    end
    if (result_tag == OP_ROW) begin
      test_a_re <= 16'(row_new_re);
      test_a_im <= 16'(row_new_im);
    end

    if (test_squares_now) begin
      held_re_square <= lane_result[0][31:0];
      held_im_square <= lane_result[1][31:0];
    end

    if (result_tag == OP_COEF) begin
      coef_re <= coefficient[0];
      coef_im <= coefficient[1];
    end
    if (result_tag == OP_COEF_G) begin
      coef_g <= coefficient[0];
    end

    // D * d^2 of the Lovasz test is formed in two halves when the square arrives, because the test
    // itself has no time for it. The delta changes only between jobs, when no square is in flight.
    if (diagonal_result) begin
      diagonal_square[diagonal_result_index] <= lane_result[1][31:0];
    end
    if (diagonal_result && diagonal_result_index != 2'd3) begin
      diagonal_left_low[diagonal_result_index] <= left_product[0];
      diagonal_left_high[diagonal_result_index] <= left_product[1];
    end

    if (state == S_SWAP) begin
      rot_a_re <= test_a_re;
      rot_a_im <= test_a_im;
    end

    if (swap_result) begin
      latest_y <= rsqrt_y;
      latest_h <= rsqrt_h;
    end
    if (swap_root_result) begin
      latest_root <= rsqrt_root;
    end
  end

  // ---------------------------------------------------------------------------------------------------
  // Control
  // ---------------------------------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
      state <= S_IDLE;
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
      loop_end_cap <= 1'b0;
      pair_i <= 3'd1;
      pair_j <= 3'd2;
      perm <= {2'd3, 2'd2, 2'd1, 2'd0};
      sequence_next <= '0;
      commit_next <= '0;
      rot_valid <= 1'b0;
      rot_sequence <= '0;
      rot_k <= 3'd2;
      rot_count <= '0;
      exchange_pending <= 1'b0;
      rot_y <= '0;
      rot_h <= '0;
      rot_y_valid <= 1'b0;
      rot_root <= '0;
      rot_root_valid <= 1'b0;
      coef_valid <= 1'b0;
      coef_g_valid <= 1'b0;
      coef_state <= '0;
      corner_state <= '0;
      rot_written <= '0;
      rot_bad <= 1'b0;
      rot_assigned <= '0;
      rot_remaining <= 4'd8;
      for (int index = 0; index < 11; index++) begin
        rot_value[index] <= '0;
      end
      update_valid <= 1'b0;
      update_sequence <= '0;
      update_i <= 3'd1;
      update_j <= 3'd2;
      update_mu_re <= '0;
      update_mu_im <= '0;
      update_wait <= 1'b0;
      update_bad <= 1'b0;
      update_loop <= 1'b0;
      update_written <= '0;
      update_assigned <= '0;
      update_remaining <= 4'd4;
      for (int index = 0; index < 14; index++) begin
        update_value[index] <= '0;
      end
      queued_valid <= 1'b0;
      queued_sequence <= '0;
      queued_i <= 3'd1;
      queued_j <= 3'd2;
      queued_mu_re <= '0;
      queued_mu_im <= '0;
      queued_wait <= 1'b0;
      queued_bad <= 1'b0;
      queued_loop <= 1'b0;
      queued_row_re <= '0;
      queued_row_im <= '0;
      norm_count <= '0;
      latest_y_valid <= 1'b0;
      latest_root_valid <= 1'b0;
      mu_pending <= 1'b0;
      mu_drop <= 1'b0;
      mu_valid <= 1'b0;
      old_square_want <= 1'b0;
      old_square_pending <= 1'b0;
      old_square_drop <= 1'b0;
      old_square_valid <= 1'b0;
      old_square_j <= '0;
      lookahead_done <= 1'b0;
      recip_ahead <= 1'b0;
      row_pending <= 1'b0;
      square_held <= 1'b0;
      square_valid <= '0;
      square_request <= '0;
      recip_need <= '0;
      recip_request <= '0;
      recip_first <= 3'b001;
      recip_valid <= '0;
      recip_flight <= '0;
      recip_ignore <= '0;
      recip_from_norm <= '0;
      recip_saved_y <= '0;
      recip_saved_h <= '0;
      recip_saved_norm <= 1'b0;
      reserved <= '0;
      abort_count <= '0;
      tag_line <= '{default: OP_NONE};
      diagonal_line <= '0;
      diagonal_index_line <= '0;
      bulk_active <= '0;
      bulk_rotation <= '0;
      bulk_output <= '0;
      bulk_sub <= '0;
      capture_line <= '0;
      capture_rotation_line <= '0;
      capture_output_line <= '0;
      staged <= '0;
      staged_rotation <= '0;
      staged_output <= '0;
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

      // Lane reservations and tags
      reserved <= (reserved >> 1) | (reserve_set >> 1);
      // With mu 0 the slots kept for the row update and the squares are given back.
      if (state == S_MU && mu_here && mu_is_zero && !final_pass && (!rot_valid || corner_state == 2'd2)) begin
        reserved[3:0] <= '0;
      end
      tag_line <= {tag_line[LANE_DELAY-2:0], operation};
      diagonal_line <= {diagonal_line[LANE_DELAY-2:0], diagonal_issue};
      diagonal_index_line <= {diagonal_index_line[LANE_DELAY-2:0], diagonal_index};

      // Background lanes
      for (int lane = 0; lane < L; lane++) begin
        capture_line[lane] <= {capture_line[lane][LANE_DELAY-2:0], bulk_active[lane] && bulk_last[lane]};
        capture_rotation_line[lane] <= {capture_rotation_line[lane][LANE_DELAY-2:0], bulk_rotation[lane]};
        capture_output_line[lane] <= {capture_output_line[lane][LANE_DELAY-2:0], bulk_output[lane]};
        if (bulk_start[lane]) begin
          bulk_active[lane] <= 1'b1;
          bulk_rotation[lane] <= bulk_start_rotation[lane];
          bulk_output[lane] <= bulk_start_output[lane];
          bulk_sub[lane] <= '0;
        end else if (bulk_active[lane]) begin
          bulk_sub[lane] <= bulk_sub[lane] + 2'd1;
          if (bulk_last[lane]) begin
            bulk_active[lane] <= 1'b0;
          end
        end
        staged[lane] <= capture_line[lane][LANE_DELAY-1];
        staged_rotation[lane] <= capture_rotation_line[lane][LANE_DELAY-1];
        staged_output[lane] <= capture_output_line[lane][LANE_DELAY-1];
      end
      rot_assigned <= rot_assigned_next;
      update_assigned <= update_assigned_next;
      rot_remaining <= rot_remaining_next;
      update_remaining <= update_remaining_next;

      // Checks of staged background results
      for (int lane = 0; lane < L; lane++) begin
        if (staged[lane]) begin
          if (staged_rotation[lane]) begin
            rot_value[staged_output[lane]] <= checked_first[lane];
            rot_written[staged_output[lane]] <= 1'b1;
            if (checked_bad[lane]) begin
              rot_bad <= 1'b1;
            end
          end else begin
            update_value[staged_output[lane]] <= checked_first[lane];
            update_written[staged_output[lane]] <= 1'b1;
            if (staged_output[lane] < 4'd8) begin
              update_value[staged_output[lane] + 4'd1] <= checked_second[lane];
              update_written[staged_output[lane] + 4'd1] <= 1'b1;
            end
            if (checked_bad[lane]) begin
              update_bad <= 1'b1;
            end
          end
        end
      end

      // Test N and the swap operands of the latest test
      // A result that arrives with a new N belongs to the test before it.
      if (swap_result) begin
        latest_y_valid <= 1'b1;
      end
      if (swap_root_result) begin
        latest_root_valid <= 1'b1;
      end
      if (lovasz_norm_valid) begin
        norm_count <= norm_count + 2'd1;
        latest_y_valid <= 1'b0;
        latest_root_valid <= 1'b0;
      end
      if (rot_valid && rsqrt_out_valid && rsqrt_out_tag == {1'b1, rot_count} && !rot_y_valid) begin
        rot_y <= rsqrt_y;
        rot_h <= rsqrt_h;
        rot_y_valid <= 1'b1;
      end
      if (rot_valid && rsqrt_root_valid && rsqrt_root_tag == {1'b1, rot_count} && !rot_root_valid) begin
        rot_root <= rsqrt_root;
        rot_root_valid <= 1'b1;
      end

      // Coefficients and corner entries of the rotation
      if (select_coef) begin
        coef_state <= 2'd1;
      end
      if (select_coef_g) begin
        coef_state <= 2'd2;
      end
      if (select_corner) begin
        corner_state <= 2'd1;
      end
      if (select_corner_b) begin
        corner_state <= 2'd2;
      end
      if (result_tag == OP_COEF) begin
        coef_valid <= 1'b1;
      end
      if (result_tag == OP_COEF_G) begin
        coef_g_valid <= 1'b1;
      end
      if (result_tag == OP_CORNER) begin
        rot_value[0] <= 16'(corner_re);
        rot_value[1] <= 16'(corner_im);
        rot_written[1:0] <= 2'b11;
        if (rounded_outside16(lane_result[0]) || rounded_outside16(lane_result[1])) begin
          rot_bad <= 1'b1;
        end
      end
      if (result_tag == OP_CORNER_B) begin
        rot_value[2] <= 16'(corner_re);
        rot_written[2] <= 1'b1;
        if (rounded_outside16(lane_result[0])) begin
          rot_bad <= 1'b1;
        end
      end

      // mu in flight
      if (select_mu) begin
        mu_pending <= 1'b1;
        mu_drop <= 1'b0;
        old_square_want <= source_loop;
        if (state != S_MU) begin
          lookahead_done <= 1'b1;
        end
      end
      if (result_tag == OP_MU) begin
        mu_pending <= 1'b0;
        mu_valid <= !mu_drop;
      end
      if (select_old_square) begin
        old_square_want <= 1'b0;
        old_square_pending <= 1'b1;
        old_square_drop <= 1'b0;
        old_square_j <= mu_issue_j;
        old_square_valid <= 1'b0;
      end
      if (result_tag == OP_OLD_SQUARE) begin
        old_square_pending <= 1'b0;
        old_square_valid <= !old_square_drop;
      end

      // Diagonal squares and their reciprocals
      if (diagonal_issue) begin
        square_request[diagonal_index] <= 1'b0;
      end
      if (diagonal_result && abort_count == '0) begin
        square_valid[diagonal_result_index] <= 1'b1;
        if (diagonal_result_index != 2'd3 && recip_need[diagonal_result_index]) begin
          recip_need[diagonal_result_index] <= 1'b0;
        end
      end
      recip_request <= recip_request_next;
      recip_first <= recip_first_next;
      if (recip_send) begin
        recip_flight[recip_send_index] <= 1'b1;
      end
      if (rsqrt_out_valid && rsqrt_out_tag[2] == 1'b0 && rsqrt_out_tag[1:0] != 2'd0) begin
        recip_flight[recip_arrival_index] <= 1'b0;
        recip_ignore[recip_arrival_index] <= 1'b0;
      end
      if (recip_arrival) begin
        recip_valid[recip_arrival_index] <= 1'b1;
        recip_from_norm[recip_arrival_index] <= 1'b0;
      end

      // Update of row i makes the update job, or waits behind the active one
      if (select_row) begin
        row_pending <= 1'b1;
      end
      if (result_tag == OP_ROW && abort_count == '0) begin
        row_pending <= 1'b0;
        if (!update_valid || update_commit || update_drop) begin
          update_valid <= 1'b1;
          update_sequence <= sequence_next;
          update_i <= row_i;
          update_j <= row_j;
          update_mu_re <= row_mu_re;
          update_mu_im <= row_mu_im;
          update_wait <= exchange_pending;
          update_bad <= row_new_bad;
          update_loop <= row_loop;
          update_assigned <= '0;
          update_remaining <= 4'd4 + {row_i - 3'd1, 1'b0};
          update_written <= '0;
          update_written[8 + 2 * (int'(row_i) - 1)] <= 1'b1;
          update_written[9 + 2 * (int'(row_i) - 1)] <= 1'b1;
          update_value[8 + 2 * (int'(row_i) - 1)] <= 16'(row_new_re);
          update_value[9 + 2 * (int'(row_i) - 1)] <= 16'(row_new_im);
        end else begin
          queued_valid <= 1'b1;
          queued_sequence <= sequence_next;
          queued_i <= row_i;
          queued_j <= row_j;
          queued_mu_re <= row_mu_re;
          queued_mu_im <= row_mu_im;
          queued_wait <= exchange_pending;
          queued_bad <= row_new_bad;
          queued_loop <= row_loop;
          queued_row_re <= 16'(row_new_re);
          queued_row_im <= 16'(row_new_im);
        end
        sequence_next <= sequence_next + 2'd1;
      end

      // Commits in order
      if (update_commit || update_drop) begin
        commit_next <= commit_next + 2'd1;
        if (update_drop) begin
          status[1] <= 1'b1;
        end
        if (!(result_tag == OP_ROW && abort_count == '0)) begin
          update_valid <= queued_valid;
          update_sequence <= queued_sequence;
          update_i <= queued_i;
          update_j <= queued_j;
          update_mu_re <= queued_mu_re;
          update_mu_im <= queued_mu_im;
          update_wait <= queued_wait && exchange_pending;
          update_bad <= queued_bad;
          update_loop <= queued_loop;
          update_assigned <= '0;
          update_remaining <= 4'd4 + {queued_i - 3'd1, 1'b0};
          update_written <= '0;
          update_written[8 + 2 * (int'(queued_i) - 1)] <= 1'b1;
          update_written[9 + 2 * (int'(queued_i) - 1)] <= 1'b1;
          update_value[8 + 2 * (int'(queued_i) - 1)] <= queued_row_re;
          update_value[9 + 2 * (int'(queued_i) - 1)] <= queued_row_im;
          queued_valid <= 1'b0;
        end
      end
      if (exchange_now) begin
        exchange_pending <= 1'b0;
        perm[2'(rot_k - 3'd2)] <= perm[2'(rot_k - 3'd1)];
        perm[2'(rot_k - 3'd1)] <= perm[2'(rot_k - 3'd2)];
        update_wait <= 1'b0;
        queued_wait <= 1'b0;
      end
      if (rotation_commit) begin
        rot_valid <= 1'b0;
        commit_next <= commit_next + 2'd1;
        recip_valid[2'(rot_k - 3'd2)] <= 1'b1;
        recip_from_norm[2'(rot_k - 3'd2)] <= 1'b1;
      end

      if (ahead_start) begin
        recip_ahead <= 1'b1;
        square_valid <= '0;
        square_request <= 4'b1111;
        recip_need <= 3'b111;
        recip_valid <= '0;
        recip_ignore <= recip_flight_next;
        recip_from_norm <= '0;
      end

      // A tone is promoted from the prefetch copy in the last write-back cycle of the tone before it,
      // or as soon as the copy is complete.
      if (promote) begin
        prefetch_ready <= 1'b0;
        if (7'(promote_tone) + 7'd1 < tones) begin
          prefetch_tone <= promote_tone + 6'd1;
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
        if (!recip_ahead) begin
          square_valid <= '0;
          square_request <= 4'b1111;
          recip_need <= 3'b111;
          recip_valid <= '0;
          recip_ignore <= recip_flight_next;
          recip_from_norm <= '0;
        end
        recip_ahead <= 1'b0;
        lookahead_done <= 1'b0;
        mu_valid <= 1'b0;
        old_square_want <= 1'b0;
        old_square_valid <= 1'b0;
        state <= S_MU;
      end

      // Tone phases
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
          if (promote) begin
            phase <= PHASE_RUN;
          end
        end

        PHASE_RUN: begin
        end

        // R and T words 0 to 3 together, status with word 3
        PHASE_WRITE: begin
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
              phase <= promote ? PHASE_RUN : PHASE_FETCH;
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

      // Steps of the loop and the final pass
      case (state)
        S_MU: begin
          if (select_row) begin
            mu_valid <= 1'b0;
            lookahead_done <= 1'b0;
            if (final_pass) begin
              final_pair <= final_after;
              pair_i <= final_i(final_after);
              pair_j <= final_j(final_after);
              state <= (final_after == 3'd6) ? S_FINAL_END : S_MU;
            end else begin
              state <= S_ROW_WAIT;
            end
          end else if (mu_here && (mu_is_bad || mu_is_zero)) begin
            mu_valid <= 1'b0;
            lookahead_done <= 1'b0;
            if (mu_is_bad) begin
              if (final_pass) begin
                status[1] <= 1'b1;
                final_pair <= final_after;
                pair_i <= final_i(final_after);
                pair_j <= final_j(final_after);
                state <= (final_after == 3'd6) ? S_FINAL_END : S_MU;
              end else begin
                state <= S_MU_BAD;
              end
            end else if (mu_is_zero) begin
              if (final_pass) begin
                final_pair <= final_after;
                pair_i <= final_i(final_after);
                pair_j <= final_j(final_after);
                state <= (final_after == 3'd6) ? S_FINAL_END : S_MU;
              end else begin
                state <= lovasz_start ? S_DECIDE : S_ZERO;
              end
            end
          end
        end

        S_ROW_WAIT: begin
          if (result_tag == OP_ROW) begin
            square_held <= 1'b0;
            state <= (select_square) ? S_SQUARE_WAIT : S_SQUARE;
          end
        end

        S_SQUARE: begin
          if (select_square) begin
            square_held <= 1'b0;
            state <= S_SQUARE_WAIT;
          end
        end

        S_SQUARE_WAIT: begin
          if (test_squares_now) begin
            square_held <= 1'b1;
          end
          if (lovasz_start) begin
            state <= S_DECIDE;
          end
        end

        S_ZERO: begin
          if (lovasz_start) begin
            state <= S_DECIDE;
          end
        end

        S_DECIDE: begin
          if (lovasz_decide_valid) begin
            if (!lovasz_fail) begin
              if (k == 3'd4) begin
                loop_end_cap <= 1'b0;
                state <= S_LOOP_END;
              end else begin
                k <= k + 3'd1;
                pair_i <= k;
                pair_j <= k + 3'd1;
                state <= S_MU;
                if (select_row) begin
                  mu_valid <= 1'b0;
                  lookahead_done <= 1'b0;
                  state <= S_ROW_WAIT;
                end
              end
            end else begin
              // The mu started for the pair after a pass is of no use now.
              mu_valid <= 1'b0;
              mu_drop <= mu_pending || select_mu;
              old_square_want <= 1'b0;
              old_square_valid <= 1'b0;
              old_square_drop <= old_square_pending || select_old_square;
              lookahead_done <= 1'b0;
              if (swaps == cap) begin
                loop_end_cap <= 1'b1;
                state <= S_LOOP_END;
              end else begin
                state <= S_SWAP;
              end
            end
          end
        end

        // A second rotation waits for the first, because it reads rows that the first one writes.
        S_SWAP: begin
          if (!rot_valid) begin
            rot_valid <= 1'b1;
            rot_sequence <= sequence_next;
            sequence_next <= sequence_next + 2'd1;
            rot_k <= k;
            rot_count <= norm_count;
            exchange_pending <= 1'b1;
            rot_y <= swap_result ? rsqrt_y : latest_y;
            rot_h <= swap_result ? rsqrt_h : latest_h;
            rot_y_valid <= latest_y_valid || swap_result;
            rot_root <= swap_root_result ? rsqrt_root : latest_root;
            rot_root_valid <= latest_root_valid || swap_root_result;
            coef_valid <= 1'b0;
            coef_g_valid <= 1'b0;
            coef_state <= '0;
            corner_state <= '0;
            rot_written <= '0;
            rot_bad <= 1'b0;
            rot_assigned <= '0;
            rot_remaining <= (k == 3'd2) ? 4'd8 : (k == 3'd3) ? 4'd4 : 4'd0;
            swaps <= swaps + 6'd1;
            square_valid[2'(k - 3'd2)] <= 1'b0;
            square_valid[2'(k - 3'd1)] <= 1'b0;
            square_request[2'(k - 3'd2)] <= 1'b1;
            square_request[2'(k - 3'd1)] <= 1'b1;
            if (k != 3'd4) begin
              recip_valid[2'(k - 3'd1)] <= 1'b0;
              recip_need[2'(k - 3'd1)] <= 1'b1;
              recip_ignore[2'(k - 3'd1)] <= recip_flight_next[2'(k - 3'd1)];
              recip_from_norm[2'(k - 3'd1)] <= 1'b0;
              recip_saved_y <= recip_y[2'(k - 3'd1)];
              recip_saved_h <= recip_h[2'(k - 3'd1)];
              recip_saved_norm <= recip_from_norm[2'(k - 3'd1)];
            end
            if (k != 3'd2) begin
              k <= k - 3'd1;
              pair_i <= k - 3'd2;
              pair_j <= k - 3'd1;
            end else begin
              pair_i <= 3'd1;
              pair_j <= 3'd2;
            end
            state <= S_MU;
          end
        end

        // The final pass starts while the last jobs of the loop are open. If one of them overflows,
        // the abort starts the final pass again from its first pair.
        S_LOOP_END: begin
          if (loop_end_cap) begin
            status[0] <= 1'b1;
          end
          exit_normal <= !loop_end_cap;
          final_pass <= 1'b1;
          final_pair <= loop_end_cap ? 3'd0 : 3'd2;
          pair_i <= 3'd1;
          pair_j <= 3'd3 - {2'd0, loop_end_cap};
          state <= S_MU;
        end

        S_MU_BAD: begin
        end

        // Wait until the lanes and eng_rsqrt are empty, take back an exchange whose rotation failed,
        // and restore the reciprocal that a dropped swap replaced.
        S_ABORT: begin
          if (abort_count == 4'd1) begin
            rot_valid <= 1'b0;
            update_valid <= 1'b0;
            queued_valid <= 1'b0;
            row_pending <= 1'b0;
            exchange_pending <= 1'b0;
            mu_valid <= 1'b0;
            mu_pending <= 1'b0;
            old_square_want <= 1'b0;
            old_square_valid <= 1'b0;
            old_square_pending <= 1'b0;
            bulk_active <= '0;
            commit_next <= sequence_next;
            // A reciprocal taken from a rotated diagonal that was not committed is computed again, or
            // given back if it was the rsqrt(N) of the swap before.
            if (rot_valid && rot_k != 3'd4) begin
              recip_valid[2'(rot_k - 3'd1)] <= recip_saved_norm;
              recip_need[2'(rot_k - 3'd1)] <= !recip_saved_norm;
              recip_from_norm[2'(rot_k - 3'd1)] <= recip_saved_norm;
              square_request[2'(rot_k - 3'd1)] <= 1'b1;
            end
            if (rot_valid && !exchange_pending) begin
              perm[2'(rot_k - 3'd2)] <= perm[2'(rot_k - 3'd1)];
              perm[2'(rot_k - 3'd1)] <= perm[2'(rot_k - 3'd2)];
            end
            exit_normal <= 1'b0;
            final_pass <= 1'b1;
            final_pair <= '0;
            pair_i <= 3'd1;
            pair_j <= 3'd2;
            state <= S_MU;
          end
        end

        S_FINAL_END: begin
          if (jobs_idle) begin
            state <= S_IDLE;
            step <= '0;
            phase <= PHASE_WRITE;
          end
        end

        default: begin
        end
      endcase

      // An overflow in the loop ends it with the format status once every older job has committed.
      if (abort_start) begin
        status <= 2'b10;
        abort_count <= 4'(DRAIN_CYCLES);
        state <= S_ABORT;
        bulk_active <= '0;
      end else if (abort_count != '0) begin
        abort_count <= abort_count - 4'd1;
        bulk_active <= '0;
      end
    end
  end

  // Swap-rotate recurrence: cycles from a decision to swap to the next Lovasz decision, which the
  // architecture limits to 30. A loop exit after the swap ends the count.
  logic [6:0] recurrence_cycles;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      recurrence_cycles <= '0;
    end else if (state == S_DECIDE && lovasz_decide_valid) begin
      recurrence_cycles <= (lovasz_fail && swaps != cap) ? 7'd1 : 7'd0;
    end else if (final_pass || phase == PHASE_IDLE || abort_count != '0 || state == S_MU_BAD) begin
      recurrence_cycles <= '0;
    end else if (recurrence_cycles != '0 && recurrence_cycles != '1) begin
      recurrence_cycles <= recurrence_cycles + 7'd1;
    end
  end

  // A gate-level run starts from random flop values, so the check below waits for the first reset.
  // Only the action of reset_watch, which fails silently during reset, sets the flag, so synthesis
  // drops it with the assertions and builds no register for it.
  logic reset_seen = 1'b0;

  reset_watch : assert property (@(posedge clk) rst_n || reset_seen) else reset_seen = 1'b1;

  recurrence_budget : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    recurrence_cycles <= 7'd30);

endmodule
