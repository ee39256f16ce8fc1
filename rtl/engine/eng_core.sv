// Reduction core of one engine partition: register file, multiplier lanes, reciprocal square root,
// Lovasz compare and the sequencer that drives them through the LLL loop of each tone.
module eng_core #(
  parameter int NUM_LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        job_valid,
  input  logic [6:0]  job_tones,
  input  logic [7:0]  job_delta,
  input  logic [5:0]  job_cap,
  output logic        job_done,

  output logic        r_rd_en,
  output logic [7:0]  r_rd_addr,
  input  logic [63:0] r_rd_data,
  output logic        r_wr_en,
  output logic [7:0]  r_wr_addr,
  output logic [63:0] r_wr_data,
  output logic        t_wr_en,
  output logic [7:0]  t_wr_addr,
  output logic [63:0] t_wr_data,
  output logic        st_wr_en,
  output logic [5:0]  st_wr_tone,
  output logic [1:0]  st_wr_status,

  input  logic        stress,
  output logic        busy
);

  // Register file
  logic             prefetch_write;
  logic [1:0]       prefetch_word;
  logic [63:0]      prefetch_data;
  logic             promote;
  logic             r_write;
  logic [15:0][15:0] r_next;
  logic             t_write;
  logic [15:0][15:0] t_next;
  logic [2:0]       recip_write;
  logic [15:0]      recip_y_next;
  logic [3:0]       recip_h_next;
  logic [63:0]      prefetch_first;
  logic [15:0][15:0] r;
  logic [15:0][15:0] t;
  logic [2:0][15:0]  recip_y;
  logic [2:0][3:0]   recip_h;

  eng_regfile u_regfile (
    .clk,
    .prefetch_write,
    .prefetch_word,
    .prefetch_data,
    .promote,
    .r_write,
    .r_next,
    .t_write,
    .t_next,
    .recip_write,
    .recip_y_next,
    .recip_h_next,
    .prefetch_first,
    .r,
    .t,
    .recip_y,
    .recip_h
  );

  // Multiplier lanes
  logic [NUM_LANES-1:0]       lane_issue;
  logic [NUM_LANES-1:0]       lane_accumulate;
  logic [NUM_LANES-1:0]       lane_negate;
  logic [NUM_LANES-1:0]       lane_split;
  logic [NUM_LANES-1:0][15:0] lane_a;
  logic [NUM_LANES-1:0][15:0] lane_b;
  logic [NUM_LANES-1:0][33:0] lane_result;

  eng_mularray #(
    .NUM_LANES(NUM_LANES)
  ) u_mularray (
    .clk,
    .rst_n,
    .stress,
    .issue(lane_issue),
    .accumulate(lane_accumulate),
    .negate(lane_negate),
    .split(lane_split),
    .operand_a(lane_a),
    .operand_b(lane_b),
    .result(lane_result)
  );

  // Reciprocal square root
  logic        rsqrt_valid;
  logic [2:0]  rsqrt_tag;
  logic [31:0] rsqrt_x;
  logic        rsqrt_out_valid;
  logic [2:0]  rsqrt_out_tag;
  logic [15:0] rsqrt_y;
  logic [3:0]  rsqrt_h;
  logic        rsqrt_root_valid;
  logic [2:0]  rsqrt_root_tag;
  logic [15:0] rsqrt_f;
  logic [17:0] rsqrt_root;

  eng_rsqrt u_rsqrt (
    .clk,
    .rst_n,
    .stress,
    .in_valid(rsqrt_valid),
    .in_tag(rsqrt_tag),
    .x(rsqrt_x),
    .out_valid(rsqrt_out_valid),
    .out_tag(rsqrt_out_tag),
    .y(rsqrt_y),
    .h(rsqrt_h),
    .f(rsqrt_f),
    .root_valid(rsqrt_root_valid),
    .root_tag(rsqrt_root_tag),
    .root(rsqrt_root)
  );

  // Lovasz compare and mu rounding
  logic               lovasz_start;
  logic [22:0]        lovasz_left_low;
  logic [22:0]        lovasz_left_high;
  logic               lovasz_lane_squares;
  logic               lovasz_held_squares;
  logic [31:0]        lovasz_old_re_square;
  logic [31:0]        lovasz_old_im_square;
  logic [31:0]        lovasz_held_re_square;
  logic [31:0]        lovasz_held_im_square;
  logic [31:0]        lovasz_lane_re_square;
  logic [31:0]        lovasz_lane_im_square;
  logic [31:0]        lovasz_b_square;
  logic               lovasz_norm_valid;
  logic [31:0]        lovasz_norm;
  logic               lovasz_decide_valid;
  logic               lovasz_fail;
  logic [31:0]        mu_re_product;
  logic [31:0]        mu_im_product;
  logic [3:0]         mu_shift;
  logic signed [7:0]  mu_re_rounded;
  logic signed [7:0]  mu_im_rounded;
  logic               mu_overflow;
  logic               mu_zero;

  eng_lovasz u_lovasz (
    .clk,
    .rst_n,
    .start(lovasz_start),
    .left_low(lovasz_left_low),
    .left_high(lovasz_left_high),
    .lane_squares(lovasz_lane_squares),
    .held_squares(lovasz_held_squares),
    .old_re_square(lovasz_old_re_square),
    .old_im_square(lovasz_old_im_square),
    .held_re_square(lovasz_held_re_square),
    .held_im_square(lovasz_held_im_square),
    .lane_re_square(lovasz_lane_re_square),
    .lane_im_square(lovasz_lane_im_square),
    .b_square(lovasz_b_square),
    .norm_valid(lovasz_norm_valid),
    .norm(lovasz_norm),
    .decide_valid(lovasz_decide_valid),
    .fail(lovasz_fail),
    .mu_re_product(mu_re_product),
    .mu_im_product(mu_im_product),
    .recip_shift(mu_shift),
    .mu_re(mu_re_rounded),
    .mu_im(mu_im_rounded),
    .mu_overflow,
    .mu_zero
  );

  // Sequencer
  eng_sequencer #(
    .NUM_LANES(NUM_LANES)
  ) u_sequencer (
    .clk,
    .rst_n,
    .job_valid,
    .job_tones,
    .job_delta,
    .job_cap,
    .job_done,
    .r_rd_en,
    .r_rd_addr,
    .r_rd_data,
    .r_wr_en,
    .r_wr_addr,
    .r_wr_data,
    .t_wr_en,
    .t_wr_addr,
    .t_wr_data,
    .st_wr_en,
    .st_wr_tone,
    .st_wr_status,
    .busy,
    .prefetch_write,
    .prefetch_word,
    .prefetch_data,
    .promote,
    .r_write,
    .r_next,
    .t_write,
    .t_next,
    .recip_write,
    .recip_y_next,
    .recip_h_next,
    .prefetch_first,
    .r,
    .t,
    .recip_y,
    .recip_h,
    .lane_issue,
    .lane_accumulate,
    .lane_negate,
    .lane_split,
    .lane_a,
    .lane_b,
    .lane_result,
    .rsqrt_valid,
    .rsqrt_tag,
    .rsqrt_x,
    .rsqrt_out_valid,
    .rsqrt_out_tag,
    .rsqrt_y,
    .rsqrt_h,
    .rsqrt_root_valid,
    .rsqrt_root_tag,
    .rsqrt_root,
    .lovasz_start,
    .lovasz_left_low,
    .lovasz_left_high,
    .lovasz_lane_squares,
    .lovasz_held_squares,
    .lovasz_old_re_square,
    .lovasz_old_im_square,
    .lovasz_held_re_square,
    .lovasz_held_im_square,
    .lovasz_lane_re_square,
    .lovasz_lane_im_square,
    .lovasz_b_square,
    .lovasz_norm_valid,
    .lovasz_norm,
    .lovasz_decide_valid,
    .lovasz_fail,
    .mu_re_product,
    .mu_im_product,
    .mu_shift,
    .mu_re_rounded,
    .mu_im_rounded,
    .mu_overflow,
    .mu_zero
  );

endmodule
