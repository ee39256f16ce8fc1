// Engine partition: port registers, bank control and the reduction core.
module lll_engine #(
  parameter int NUM_LANES = 4
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         north_ld_valid,
  input  logic         south_ld_valid,
  input  logic [63:0]  north_ld_data,
  input  logic [63:0]  south_ld_data,
  input  logic         north_ld_close,
  input  logic         south_ld_close,
  input  logic         north_ld_close_last,
  input  logic         south_ld_close_last,
  output logic         north_ld_bank_free,
  output logic         south_ld_bank_free,

  input  logic [7:0]   north_cfg_delta,
  input  logic [7:0]   south_cfg_delta,
  input  logic [5:0]   north_cfg_cap,
  input  logic [5:0]   south_cfg_cap,
  input  logic         north_cfg_stress,
  input  logic         south_cfg_stress,

  output logic         north_ul_valid,
  output logic         south_ul_valid,
  output logic [127:0] north_ul_data,
  output logic [127:0] south_ul_data,
  output logic [1:0]   north_ul_status,
  output logic [1:0]   south_ul_status,
  output logic         north_ul_slot_last,
  output logic         south_ul_slot_last,
  input  logic         north_ul_credit,
  input  logic         south_ul_credit,

  input  logic         north_bist_en,
  input  logic         south_bist_en,
  input  logic [1:0]   north_bist_op,
  input  logic [1:0]   south_bist_op,
  input  logic [7:0]   north_bist_addr,
  input  logic [7:0]   south_bist_addr,
  input  logic [1:0]   north_bist_pattern,
  input  logic [1:0]   south_bist_pattern,
  input  logic         north_bist_clear,
  input  logic         south_bist_clear,

  output logic         north_st_busy,
  output logic         south_st_busy,
  output logic [3:0]   north_st_bist_fail,
  output logic [3:0]   south_st_bist_fail,
  output logic         north_st_cap_event,
  output logic         south_st_cap_event,
  output logic         north_st_format_event,
  output logic         south_st_format_event,

  input  logic         north_test_mode,
  input  logic         south_test_mode,
  input  logic         north_scan_en,
  input  logic         south_scan_en,
  input  logic [3:0]   north_scan_in,
  input  logic [3:0]   south_scan_in,
  output logic [3:0]   north_scan_out,
  output logic [3:0]   south_scan_out
);

  logic         rst_sync_n;
  logic         test_mode;

  logic         ld_valid;
  logic [63:0]  ld_data;
  logic         ld_close;
  logic         ld_close_last;
  logic         ld_bank_free;
  logic [7:0]   cfg_delta;
  logic [5:0]   cfg_cap;
  logic         cfg_stress;

  logic         ul_credit_ok;
  logic         ul_send;
  logic         ul_valid;
  logic [127:0] ul_data;
  logic [1:0]   ul_status;
  logic         ul_slot_last;

  logic         bist_en;
  logic [1:0]   bist_op;
  logic [7:0]   bist_addr;
  logic [1:0]   bist_pattern;
  logic         bist_clear;

  logic         st_busy;
  logic [3:0]   st_bist_fail;
  logic         st_cap_event;
  logic         st_format_event;

  logic         job_valid;
  logic [6:0]   job_tones;
  logic [7:0]   job_delta;
  logic [5:0]   job_cap;
  logic         job_done;
  logic         r_rd_en;
  logic [7:0]   r_rd_addr;
  logic [63:0]  r_rd_data;
  logic         r_wr_en;
  logic [7:0]   r_wr_addr;
  logic [63:0]  r_wr_data;
  logic         t_wr_en;
  logic [7:0]   t_wr_addr;
  logic [63:0]  t_wr_data;
  logic         st_wr_en;
  logic [5:0]   st_wr_tone;
  logic [1:0]   st_wr_status;
  logic         core_busy;

  reset_sync u_reset_sync (
    .clk       (clk),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .rst_n     (rst_sync_n)
  );

  eng_boundary u_boundary (
    .clk                   (clk),
    .rst_n                 (rst_sync_n),
    .north_ld_valid        (north_ld_valid),
    .south_ld_valid        (south_ld_valid),
    .north_ld_data         (north_ld_data),
    .south_ld_data         (south_ld_data),
    .north_ld_close        (north_ld_close),
    .south_ld_close        (south_ld_close),
    .north_ld_close_last   (north_ld_close_last),
    .south_ld_close_last   (south_ld_close_last),
    .north_ld_bank_free    (north_ld_bank_free),
    .south_ld_bank_free    (south_ld_bank_free),
    .north_cfg_delta       (north_cfg_delta),
    .south_cfg_delta       (south_cfg_delta),
    .north_cfg_cap         (north_cfg_cap),
    .south_cfg_cap         (south_cfg_cap),
    .north_cfg_stress      (north_cfg_stress),
    .south_cfg_stress      (south_cfg_stress),
    .north_ul_valid        (north_ul_valid),
    .south_ul_valid        (south_ul_valid),
    .north_ul_data         (north_ul_data),
    .south_ul_data         (south_ul_data),
    .north_ul_status       (north_ul_status),
    .south_ul_status       (south_ul_status),
    .north_ul_slot_last    (north_ul_slot_last),
    .south_ul_slot_last    (south_ul_slot_last),
    .north_ul_credit       (north_ul_credit),
    .south_ul_credit       (south_ul_credit),
    .north_bist_en         (north_bist_en),
    .south_bist_en         (south_bist_en),
    .north_bist_op         (north_bist_op),
    .south_bist_op         (south_bist_op),
    .north_bist_addr       (north_bist_addr),
    .south_bist_addr       (south_bist_addr),
    .north_bist_pattern    (north_bist_pattern),
    .south_bist_pattern    (south_bist_pattern),
    .north_bist_clear      (north_bist_clear),
    .south_bist_clear      (south_bist_clear),
    .north_st_busy         (north_st_busy),
    .south_st_busy         (south_st_busy),
    .north_st_bist_fail    (north_st_bist_fail),
    .south_st_bist_fail    (south_st_bist_fail),
    .north_st_cap_event    (north_st_cap_event),
    .south_st_cap_event    (south_st_cap_event),
    .north_st_format_event (north_st_format_event),
    .south_st_format_event (south_st_format_event),
    .north_test_mode       (north_test_mode),
    .south_test_mode       (south_test_mode),
    .north_scan_en         (north_scan_en),
    .south_scan_en         (south_scan_en),
    .north_scan_in         (north_scan_in),
    .south_scan_in         (south_scan_in),
    .north_scan_out        (north_scan_out),
    .south_scan_out        (south_scan_out),
    .ld_valid              (ld_valid),
    .ld_data               (ld_data),
    .ld_close              (ld_close),
    .ld_close_last         (ld_close_last),
    .cfg_delta             (cfg_delta),
    .cfg_cap               (cfg_cap),
    .cfg_stress            (cfg_stress),
    .bist_en               (bist_en),
    .bist_op               (bist_op),
    .bist_addr             (bist_addr),
    .bist_pattern          (bist_pattern),
    .bist_clear            (bist_clear),
    .test_mode             (test_mode),
    .ul_credit_ok          (ul_credit_ok),
    .ld_bank_free          (ld_bank_free),
    .ul_send               (ul_send),
    .ul_valid              (ul_valid),
    .ul_data               (ul_data),
    .ul_status             (ul_status),
    .ul_slot_last          (ul_slot_last),
    .st_busy               (st_busy),
    .st_bist_fail          (st_bist_fail),
    .st_cap_event          (st_cap_event),
    .st_format_event       (st_format_event)
  );

  eng_banks u_banks (
    .clk             (clk),
    .rst_n           (rst_sync_n),
    .ld_valid        (ld_valid),
    .ld_data         (ld_data),
    .ld_close        (ld_close),
    .ld_close_last   (ld_close_last),
    .cfg_delta       (cfg_delta),
    .cfg_cap         (cfg_cap),
    .stress          (cfg_stress),
    .ld_bank_free    (ld_bank_free),
    .ul_credit_ok    (ul_credit_ok),
    .ul_send         (ul_send),
    .ul_valid        (ul_valid),
    .ul_data         (ul_data),
    .ul_status       (ul_status),
    .ul_slot_last    (ul_slot_last),
    .bist_en         (bist_en),
    .bist_op         (bist_op),
    .bist_addr       (bist_addr),
    .bist_pattern    (bist_pattern),
    .bist_clear      (bist_clear),
    .st_bist_fail    (st_bist_fail),
    .st_busy         (st_busy),
    .st_cap_event    (st_cap_event),
    .st_format_event (st_format_event),
    .job_valid       (job_valid),
    .job_tones       (job_tones),
    .job_delta       (job_delta),
    .job_cap         (job_cap),
    .job_done        (job_done),
    .r_rd_en         (r_rd_en),
    .r_rd_addr       (r_rd_addr),
    .r_rd_data       (r_rd_data),
    .r_wr_en         (r_wr_en),
    .r_wr_addr       (r_wr_addr),
    .r_wr_data       (r_wr_data),
    .t_wr_en         (t_wr_en),
    .t_wr_addr       (t_wr_addr),
    .t_wr_data       (t_wr_data),
    .st_wr_en        (st_wr_en),
    .st_wr_tone      (st_wr_tone),
    .st_wr_status    (st_wr_status),
    .core_busy       (core_busy)
  );

  eng_core #(
    .NUM_LANES (NUM_LANES)
  ) u_core (
    .clk          (clk),
    .rst_n        (rst_sync_n),
    .job_valid    (job_valid),
    .job_tones    (job_tones),
    .job_delta    (job_delta),
    .job_cap      (job_cap),
    .job_done     (job_done),
    .r_rd_en      (r_rd_en),
    .r_rd_addr    (r_rd_addr),
    .r_rd_data    (r_rd_data),
    .r_wr_en      (r_wr_en),
    .r_wr_addr    (r_wr_addr),
    .r_wr_data    (r_wr_data),
    .t_wr_en      (t_wr_en),
    .t_wr_addr    (t_wr_addr),
    .t_wr_data    (t_wr_data),
    .st_wr_en     (st_wr_en),
    .st_wr_tone   (st_wr_tone),
    .st_wr_status (st_wr_status),
    .stress       (cfg_stress),
    .busy         (core_busy)
  );

endmodule
