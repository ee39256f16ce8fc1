// flagtail: complex-LLL lattice reduction for a 4x4 LTE receiver, four lll_engine partitions around the spine.
module flagtail (
  input  logic         clk,
  input  logic         reg_clk,
  input  logic         rst_n,
  input  logic         reg_rst_n,

  input  logic         rin_valid,
  output logic         rin_ready,
  input  logic [63:0]  rin_data,
  input  logic         rin_last,

  output logic         det_valid,
  input  logic         det_ready,
  output logic [127:0] det_data,
  output logic [1:0]   det_status,
  output logic         det_last,

  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [7:0]   s_axil_awaddr,
  input  logic [2:0]   s_axil_awprot,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  output logic [1:0]   s_axil_bresp,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  input  logic [7:0]   s_axil_araddr,
  input  logic [2:0]   s_axil_arprot,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // Test access
  logic            block_test_mode;
  logic            block_scan_en;
  logic [3:0][3:0] engine_scan_in;
  logic [3:0][3:0] engine_scan_out;

  top_tap u_tap (
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .block_test_mode (block_test_mode),
    .block_scan_en   (block_scan_en),
    .engine_scan_in  (engine_scan_in),
    .engine_scan_out (engine_scan_out)
  );

  // Reset synchronizers
  // reg_rst_n is also synchronized to clk, with the same two stages as rst_n, so that the dispatcher can
  // tell a core reset alone from a power-on reset.
  logic core_rst_n;
  logic core_srst_n;
  logic reg_rst_sync_n;
  logic reg_srst_n;
  logic reg_rst_in_core_n;

  reset_sync u_core_reset (
    .clk       (clk),
    .arst_n    (rst_n),
    .test_mode (block_test_mode),
    .rst_n     (core_rst_n)
  );

  reset_sync_full u_core_reset_full (
    .clk      (clk),
    .rst_n_in (core_rst_n),
    .srst_n   (core_srst_n)
  );

  reset_sync u_reg_reset (
    .clk       (reg_clk),
    .arst_n    (reg_rst_n),
    .test_mode (block_test_mode),
    .rst_n     (reg_rst_sync_n)
  );

  reset_sync_full u_reg_reset_full (
    .clk      (reg_clk),
    .rst_n_in (reg_rst_sync_n),
    .srst_n   (reg_srst_n)
  );

  reset_sync u_reg_reset_in_core (
    .clk       (clk),
    .arst_n    (reg_rst_n),
    .test_mode (block_test_mode),
    .rst_n     (reg_rst_in_core_n)
  );

  // Register bank
  logic        stress;
  logic [7:0]  delta;
  logic [5:0]  swap_cap;
  logic [15:0] fill_timeout;
  logic        fill_timeout_written;
  logic [1:0]  command_toggle;
  logic [5:0]  status;
  logic [15:0] fail_map;
  logic [31:0] tones_in;
  logic [31:0] tones_out;
  logic [31:0] cap_tones;
  logic [31:0] format_tones;
  logic [31:0] dropped_beats;

  top_regbank u_regbank (
    .clk                  (reg_clk),
    .rst_n                (reg_rst_sync_n),
    .srst_n               (reg_srst_n),
    .s_axil_awvalid       (s_axil_awvalid),
    .s_axil_awready       (s_axil_awready),
    .s_axil_awaddr        (s_axil_awaddr),
    .s_axil_wvalid        (s_axil_wvalid),
    .s_axil_wready        (s_axil_wready),
    .s_axil_wdata         (s_axil_wdata),
    .s_axil_wstrb         (s_axil_wstrb),
    .s_axil_bvalid        (s_axil_bvalid),
    .s_axil_bready        (s_axil_bready),
    .s_axil_bresp         (s_axil_bresp),
    .s_axil_arvalid       (s_axil_arvalid),
    .s_axil_arready       (s_axil_arready),
    .s_axil_araddr        (s_axil_araddr),
    .s_axil_rvalid        (s_axil_rvalid),
    .s_axil_rready        (s_axil_rready),
    .s_axil_rdata         (s_axil_rdata),
    .s_axil_rresp         (s_axil_rresp),
    .stress               (stress),
    .delta                (delta),
    .swap_cap             (swap_cap),
    .fill_timeout         (fill_timeout),
    .fill_timeout_written (fill_timeout_written),
    .command_toggle       (command_toggle),
    .status               (status),
    .bist_fail_map        (fail_map),
    .tones_in             (tones_in),
    .tones_out            (tones_out),
    .cap_tones            (cap_tones),
    .format_tones         (format_tones),
    .dropped_beats        (dropped_beats)
  );

  // Commands and counters
  logic bist_start;
  logic clear_counts;

  top_command u_command (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .srst_n       (core_srst_n),
    .reg_srst_n   (reg_srst_n),
    .toggle       (command_toggle),
    .bist_start   (bist_start),
    .clear_counts (clear_counts)
  );

  logic        tone_in_event;
  logic        dropped_event;
  logic        tone_out_event;
  logic        cap_tone_event;
  logic        format_tone_event;
  logic        bist_busy;
  logic        bist_done;
  logic        bist_fail;
  logic        bist_refused;
  logic        idle;
  logic        resync;
  logic [15:0] bist_fail_map;

  top_counters u_counters (
    .clk               (clk),
    .srst_n            (core_srst_n),
    .clear             (clear_counts),
    .tone_in_event     (tone_in_event),
    .tone_out_event    (tone_out_event),
    .cap_tone_event    (cap_tone_event),
    .format_tone_event (format_tone_event),
    .dropped_event     (dropped_event),
    .bist_busy         (bist_busy),
    .bist_done         (bist_done),
    .bist_fail         (bist_fail),
    .bist_refused      (bist_refused),
    .idle              (idle),
    .resync            (resync),
    .bist_fail_map     (bist_fail_map),
    .tones_in          (tones_in),
    .tones_out         (tones_out),
    .cap_tones         (cap_tones),
    .format_tones      (format_tones),
    .dropped_beats     (dropped_beats),
    .status            (status),
    .fail_map          (fail_map)
  );

  // Dispatcher
  logic        hold;
  logic        beat_taken;
  logic        dispatcher_busy;
  logic [3:0]  ld_valid;
  logic [63:0] ld_data;
  logic [3:0]  ld_close;
  logic [3:0]  ld_close_last;
  logic [3:0]  ld_bank_free;
  logic [7:0]  cfg_delta;
  logic [5:0]  cfg_cap;
  logic        cfg_stress;

  top_dispatcher u_dispatcher (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .srst_n               (core_srst_n),
    .reg_domain_rst_n     (reg_rst_in_core_n),
    .rin_valid            (rin_valid),
    .rin_ready            (rin_ready),
    .rin_data             (rin_data),
    .rin_last             (rin_last),
    .delta                (delta),
    .swap_cap             (swap_cap),
    .fill_timeout         (fill_timeout),
    .fill_timeout_written (fill_timeout_written),
    .stress               (stress),
    .hold                 (hold),
    .beat_taken           (beat_taken),
    .busy                 (dispatcher_busy),
    .resync               (resync),
    .ld_valid             (ld_valid),
    .ld_data              (ld_data),
    .ld_close             (ld_close),
    .ld_close_last        (ld_close_last),
    .cfg_delta            (cfg_delta),
    .cfg_cap              (cfg_cap),
    .cfg_stress           (cfg_stress),
    .ld_bank_free         (ld_bank_free),
    .tone_in_event        (tone_in_event),
    .dropped_event        (dropped_event)
  );

  // BIST controller
  logic            collector_busy;
  logic [3:0]      st_busy;
  logic [3:0][3:0] st_bist_fail;
  logic            bist_en;
  logic [1:0]      bist_op;
  logic [7:0]      bist_addr;
  logic [1:0]      bist_pattern;
  logic            bist_clear;

  top_bist u_bist (
    .clk             (clk),
    .srst_n          (core_srst_n),
    .start           (bist_start),
    .beat_taken      (beat_taken),
    .dispatcher_busy (dispatcher_busy),
    .collector_busy  (collector_busy),
    .engine_busy     (st_busy),
    .engine_fail     (st_bist_fail),
    .hold            (hold),
    .bist_en         (bist_en),
    .bist_op         (bist_op),
    .bist_addr       (bist_addr),
    .bist_pattern    (bist_pattern),
    .bist_clear      (bist_clear),
    .status_busy     (bist_busy),
    .status_done     (bist_done),
    .status_fail     (bist_fail),
    .status_refused  (bist_refused),
    .status_idle     (idle),
    .fail_map        (bist_fail_map)
  );

  // Collector
  logic [3:0]        ul_valid;
  logic [3:0][127:0] ul_data;
  logic [3:0][1:0]   ul_status;
  logic [3:0]        ul_slot_last;
  logic [3:0]        ul_credit;

  top_collector u_collector (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .stress            (stress),
    .hold              (hold),
    .ul_valid          (ul_valid),
    .ul_data           (ul_data),
    .ul_status         (ul_status),
    .ul_slot_last      (ul_slot_last),
    .ul_credit         (ul_credit),
    .det_valid         (det_valid),
    .det_ready         (det_ready),
    .det_data          (det_data),
    .det_status        (det_status),
    .det_last          (det_last),
    .busy              (collector_busy),
    .tone_out_event    (tone_out_event),
    .cap_tone_event    (cap_tone_event),
    .format_tone_event (format_tone_event)
  );

  // Engine partitions
  // The upper row meets the spine with its south edge and the lower row with its north edge. The copies
  // facing away are tied to 0 and their outputs left open.
  // Engine 0, north-west
  lll_engine u_eng0 (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .south_ld_valid        (ld_valid[0]),
    .south_ld_data         (ld_data),
    .south_ld_close        (ld_close[0]),
    .south_ld_close_last   (ld_close_last[0]),
    .south_ld_bank_free    (ld_bank_free[0]),
    .south_cfg_delta       (cfg_delta),
    .south_cfg_cap         (cfg_cap),
    .south_cfg_stress      (cfg_stress),
    .south_ul_valid        (ul_valid[0]),
    .south_ul_data         (ul_data[0]),
    .south_ul_status       (ul_status[0]),
    .south_ul_slot_last    (ul_slot_last[0]),
    .south_ul_credit       (ul_credit[0]),
    .south_bist_en         (bist_en),
    .south_bist_op         (bist_op),
    .south_bist_addr       (bist_addr),
    .south_bist_pattern    (bist_pattern),
    .south_bist_clear      (bist_clear),
    .south_st_busy         (st_busy[0]),
    .south_st_bist_fail    (st_bist_fail[0]),
    .south_st_cap_event    (),
    .south_st_format_event (),
    .south_test_mode       (block_test_mode),
    .south_scan_en         (block_scan_en),
    .south_scan_in         (engine_scan_in[0]),
    .south_scan_out        (engine_scan_out[0]),
    .north_ld_valid        (1'b0),
    .north_ld_data         ('0),
    .north_ld_close        (1'b0),
    .north_ld_close_last   (1'b0),
    .north_ld_bank_free    (),
    .north_cfg_delta       ('0),
    .north_cfg_cap         ('0),
    .north_cfg_stress      (1'b0),
    .north_ul_valid        (),
    .north_ul_data         (),
    .north_ul_status       (),
    .north_ul_slot_last    (),
    .north_ul_credit       (1'b0),
    .north_bist_en         (1'b0),
    .north_bist_op         ('0),
    .north_bist_addr       ('0),
    .north_bist_pattern    ('0),
    .north_bist_clear      (1'b0),
    .north_st_busy         (),
    .north_st_bist_fail    (),
    .north_st_cap_event    (),
    .north_st_format_event (),
    .north_test_mode       (1'b0),
    .north_scan_en         (1'b0),
    .north_scan_in         ('0),
    .north_scan_out        ()
  );

  // Engine 1, north-east
  lll_engine u_eng1 (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .south_ld_valid        (ld_valid[1]),
    .south_ld_data         (ld_data),
    .south_ld_close        (ld_close[1]),
    .south_ld_close_last   (ld_close_last[1]),
    .south_ld_bank_free    (ld_bank_free[1]),
    .south_cfg_delta       (cfg_delta),
    .south_cfg_cap         (cfg_cap),
    .south_cfg_stress      (cfg_stress),
    .south_ul_valid        (ul_valid[1]),
    .south_ul_data         (ul_data[1]),
    .south_ul_status       (ul_status[1]),
    .south_ul_slot_last    (ul_slot_last[1]),
    .south_ul_credit       (ul_credit[1]),
    .south_bist_en         (bist_en),
    .south_bist_op         (bist_op),
    .south_bist_addr       (bist_addr),
    .south_bist_pattern    (bist_pattern),
    .south_bist_clear      (bist_clear),
    .south_st_busy         (st_busy[1]),
    .south_st_bist_fail    (st_bist_fail[1]),
    .south_st_cap_event    (),
    .south_st_format_event (),
    .south_test_mode       (block_test_mode),
    .south_scan_en         (block_scan_en),
    .south_scan_in         (engine_scan_in[1]),
    .south_scan_out        (engine_scan_out[1]),
    .north_ld_valid        (1'b0),
    .north_ld_data         ('0),
    .north_ld_close        (1'b0),
    .north_ld_close_last   (1'b0),
    .north_ld_bank_free    (),
    .north_cfg_delta       ('0),
    .north_cfg_cap         ('0),
    .north_cfg_stress      (1'b0),
    .north_ul_valid        (),
    .north_ul_data         (),
    .north_ul_status       (),
    .north_ul_slot_last    (),
    .north_ul_credit       (1'b0),
    .north_bist_en         (1'b0),
    .north_bist_op         ('0),
    .north_bist_addr       ('0),
    .north_bist_pattern    ('0),
    .north_bist_clear      (1'b0),
    .north_st_busy         (),
    .north_st_bist_fail    (),
    .north_st_cap_event    (),
    .north_st_format_event (),
    .north_test_mode       (1'b0),
    .north_scan_en         (1'b0),
    .north_scan_in         ('0),
    .north_scan_out        ()
  );

  // Engine 2, south-west
  lll_engine u_eng2 (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .north_ld_valid        (ld_valid[2]),
    .north_ld_data         (ld_data),
    .north_ld_close        (ld_close[2]),
    .north_ld_close_last   (ld_close_last[2]),
    .north_ld_bank_free    (ld_bank_free[2]),
    .north_cfg_delta       (cfg_delta),
    .north_cfg_cap         (cfg_cap),
    .north_cfg_stress      (cfg_stress),
    .north_ul_valid        (ul_valid[2]),
    .north_ul_data         (ul_data[2]),
    .north_ul_status       (ul_status[2]),
    .north_ul_slot_last    (ul_slot_last[2]),
    .north_ul_credit       (ul_credit[2]),
    .north_bist_en         (bist_en),
    .north_bist_op         (bist_op),
    .north_bist_addr       (bist_addr),
    .north_bist_pattern    (bist_pattern),
    .north_bist_clear      (bist_clear),
    .north_st_busy         (st_busy[2]),
    .north_st_bist_fail    (st_bist_fail[2]),
    .north_st_cap_event    (),
    .north_st_format_event (),
    .north_test_mode       (block_test_mode),
    .north_scan_en         (block_scan_en),
    .north_scan_in         (engine_scan_in[2]),
    .north_scan_out        (engine_scan_out[2]),
    .south_ld_valid        (1'b0),
    .south_ld_data         ('0),
    .south_ld_close        (1'b0),
    .south_ld_close_last   (1'b0),
    .south_ld_bank_free    (),
    .south_cfg_delta       ('0),
    .south_cfg_cap         ('0),
    .south_cfg_stress      (1'b0),
    .south_ul_valid        (),
    .south_ul_data         (),
    .south_ul_status       (),
    .south_ul_slot_last    (),
    .south_ul_credit       (1'b0),
    .south_bist_en         (1'b0),
    .south_bist_op         ('0),
    .south_bist_addr       ('0),
    .south_bist_pattern    ('0),
    .south_bist_clear      (1'b0),
    .south_st_busy         (),
    .south_st_bist_fail    (),
    .south_st_cap_event    (),
    .south_st_format_event (),
    .south_test_mode       (1'b0),
    .south_scan_en         (1'b0),
    .south_scan_in         ('0),
    .south_scan_out        ()
  );

  // Engine 3, south-east
  lll_engine u_eng3 (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .north_ld_valid        (ld_valid[3]),
    .north_ld_data         (ld_data),
    .north_ld_close        (ld_close[3]),
    .north_ld_close_last   (ld_close_last[3]),
    .north_ld_bank_free    (ld_bank_free[3]),
    .north_cfg_delta       (cfg_delta),
    .north_cfg_cap         (cfg_cap),
    .north_cfg_stress      (cfg_stress),
    .north_ul_valid        (ul_valid[3]),
    .north_ul_data         (ul_data[3]),
    .north_ul_status       (ul_status[3]),
    .north_ul_slot_last    (ul_slot_last[3]),
    .north_ul_credit       (ul_credit[3]),
    .north_bist_en         (bist_en),
    .north_bist_op         (bist_op),
    .north_bist_addr       (bist_addr),
    .north_bist_pattern    (bist_pattern),
    .north_bist_clear      (bist_clear),
    .north_st_busy         (st_busy[3]),
    .north_st_bist_fail    (st_bist_fail[3]),
    .north_st_cap_event    (),
    .north_st_format_event (),
    .north_test_mode       (block_test_mode),
    .north_scan_en         (block_scan_en),
    .north_scan_in         (engine_scan_in[3]),
    .north_scan_out        (engine_scan_out[3]),
    .south_ld_valid        (1'b0),
    .south_ld_data         ('0),
    .south_ld_close        (1'b0),
    .south_ld_close_last   (1'b0),
    .south_ld_bank_free    (),
    .south_cfg_delta       ('0),
    .south_cfg_cap         ('0),
    .south_cfg_stress      (1'b0),
    .south_ul_valid        (),
    .south_ul_data         (),
    .south_ul_status       (),
    .south_ul_slot_last    (),
    .south_ul_credit       (1'b0),
    .south_bist_en         (1'b0),
    .south_bist_op         ('0),
    .south_bist_addr       ('0),
    .south_bist_pattern    ('0),
    .south_bist_clear      (1'b0),
    .south_st_busy         (),
    .south_st_bist_fail    (),
    .south_st_cap_event    (),
    .south_st_format_event (),
    .south_test_mode       (1'b0),
    .south_scan_en         (1'b0),
    .south_scan_in         ('0),
    .south_scan_out        ()
  );
endmodule
