// Partition port registers on the north and south edges, and the unload credit counter.
module eng_boundary (
  input  logic         clk,
  input  logic         rst_n,

  // Load link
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

  // Configuration
  input  logic [7:0]   north_cfg_delta,
  input  logic [7:0]   south_cfg_delta,
  input  logic [5:0]   north_cfg_cap,
  input  logic [5:0]   south_cfg_cap,
  input  logic         north_cfg_stress,
  input  logic         south_cfg_stress,

  // Unload link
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

  // BIST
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

  // Status
  output logic         north_st_busy,
  output logic         south_st_busy,
  output logic [3:0]   north_st_bist_fail,
  output logic [3:0]   south_st_bist_fail,
  output logic         north_st_cap_event,
  output logic         south_st_cap_event,
  output logic         north_st_format_event,
  output logic         south_st_format_event,

  // Test
  input  logic         north_test_mode,
  input  logic         south_test_mode,
  input  logic         north_scan_en,
  input  logic         south_scan_en,
  input  logic [3:0]   north_scan_in,
  input  logic [3:0]   south_scan_in,
  output logic [3:0]   north_scan_out,
  output logic [3:0]   south_scan_out,

  // Partition side
  output logic         ld_valid,
  output logic [63:0]  ld_data,
  output logic         ld_close,
  output logic         ld_close_last,
  output logic [7:0]   cfg_delta,
  output logic [5:0]   cfg_cap,
  output logic         cfg_stress,
  output logic         bist_en,
  output logic [1:0]   bist_op,
  output logic [7:0]   bist_addr,
  output logic [1:0]   bist_pattern,
  output logic         bist_clear,
  output logic         test_mode,
  output logic         ul_credit_ok,

  input  logic         ld_bank_free,
  input  logic         ul_send,
  input  logic         ul_valid,
  input  logic [127:0] ul_data,
  input  logic [1:0]   ul_status,
  input  logic         ul_slot_last,
  input  logic         st_busy,
  input  logic [3:0]   st_bist_fail,
  input  logic         st_cap_event,
  input  logic         st_format_event
);

  // Input registers
  // The copy that faces away from the spine is tied to 0 at the top, so the OR passes the other.
  logic ul_credit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ld_valid <= 1'b0;
      ld_close <= 1'b0;
      ld_close_last <= 1'b0;
      cfg_stress <= 1'b0;
      ul_credit <= 1'b0;
      bist_en <= 1'b0;
      bist_op <= 2'd0;
      bist_clear <= 1'b0;
    end else begin
      ld_valid <= north_ld_valid || south_ld_valid;
      ld_close <= north_ld_close || south_ld_close;
      ld_close_last <= north_ld_close_last || south_ld_close_last;
      cfg_stress <= north_cfg_stress || south_cfg_stress;
      ul_credit <= north_ul_credit || south_ul_credit;
      bist_en <= north_bist_en || south_bist_en;
      bist_op <= north_bist_op | south_bist_op;
      bist_clear <= north_bist_clear || south_bist_clear;
    end
  end

  always_ff @(posedge clk) begin
    ld_data <= north_ld_data | south_ld_data;
    cfg_delta <= north_cfg_delta | south_cfg_delta;
    cfg_cap <= north_cfg_cap | south_cfg_cap;
    bist_addr <= north_bist_addr | south_bist_addr;
    bist_pattern <= north_bist_pattern | south_bist_pattern;
  end

  // Test mode stays unregistered
  assign test_mode = north_test_mode || south_test_mode;

  // Unload credits
  // A credit is spent when the drain starts a bank read, four cycles ahead of its ul_valid. A returning
  // credit can be spent in the cycle in which it arrives, which keeps the round trip within eight cycles.
  logic [3:0] ul_credits;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ul_credits <= 4'd8;
    end else if (ul_send && !ul_credit) begin
      ul_credits <= ul_credits - 4'd1;
    end else if (ul_credit && !ul_send) begin
      ul_credits <= ul_credits + 4'd1;
    end
  end

  assign ul_credit_ok = ul_credits != 4'd0 || ul_credit;

  // Output registers
  logic         ld_bank_free_q;
  logic         ul_valid_q;
  logic [127:0] ul_data_q;
  logic [1:0]   ul_status_q;
  logic         ul_slot_last_q;
  logic         st_busy_q;
  logic [3:0]   st_bist_fail_q;
  logic         st_cap_event_q;
  logic         st_format_event_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ld_bank_free_q <= 1'b0;
      ul_valid_q <= 1'b0;
      ul_status_q <= 2'd0;
      ul_slot_last_q <= 1'b0;
      st_busy_q <= 1'b0;
      st_bist_fail_q <= 4'd0;
      st_cap_event_q <= 1'b0;
      st_format_event_q <= 1'b0;
    end else begin
      ld_bank_free_q <= ld_bank_free;
      ul_valid_q <= ul_valid;
      if (ul_valid) begin
        ul_status_q <= ul_status;
        ul_slot_last_q <= ul_slot_last;
      end
      st_busy_q <= st_busy || ld_valid || ul_valid_q;
      st_bist_fail_q <= st_bist_fail;
      st_cap_event_q <= st_cap_event;
      st_format_event_q <= st_format_event;
    end
  end

  always_ff @(posedge clk) begin
    if (ul_valid) begin
      ul_data_q <= ul_data;
    end
  end

  // Both copies of every output
  assign north_ld_bank_free = ld_bank_free_q;
  assign south_ld_bank_free = ld_bank_free_q;
  assign north_ul_valid = ul_valid_q;
  assign south_ul_valid = ul_valid_q;
  assign north_ul_data = ul_data_q;
  assign south_ul_data = ul_data_q;
  assign north_ul_status = ul_status_q;
  assign south_ul_status = ul_status_q;
  assign north_ul_slot_last = ul_slot_last_q;
  assign south_ul_slot_last = ul_slot_last_q;
  assign north_st_busy = st_busy_q;
  assign south_st_busy = st_busy_q;
  assign north_st_bist_fail = st_bist_fail_q;
  assign south_st_bist_fail = st_bist_fail_q;
  assign north_st_cap_event = st_cap_event_q;
  assign south_st_cap_event = st_cap_event_q;
  assign north_st_format_event = st_format_event_q;
  assign south_st_format_event = st_format_event_q;

  // Scan chains are stitched by the implementation flow, which also connects scan_en and scan_in
  assign north_scan_out = 4'd0;
  assign south_scan_out = 4'd0;

endmodule
