// AXI4-Lite register bank in the register clock domain.
// Inputs are registered at the pins, so a transfer is seen one cycle after it is offered. We then raise
// ready for exactly one cycle, and the transfer is carried out one cycle after that handshake from the
// pin registers. A read and a write taken in the same cycle are carried out together, so the read returns
// the old value. At most two responses of each kind wait in the slave.
module top_regbank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        srst_n,

  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [7:0]  s_axil_awaddr,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  output logic [1:0]  s_axil_bresp,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  input  logic [7:0]  s_axil_araddr,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,

  output logic        stress,
  output logic [7:0]  delta,
  output logic [5:0]  swap_cap,
  output logic [15:0] fill_timeout,
  output logic        fill_timeout_written,
  output logic [1:0]  command_toggle,

  input  logic [5:0]  status,
  input  logic [15:0] bist_fail_map,
  input  logic [31:0] tones_in,
  input  logic [31:0] tones_out,
  input  logic [31:0] cap_tones,
  input  logic [31:0] format_tones,
  input  logic [31:0] dropped_beats
);

  localparam logic [31:0] BLOCK_ID = 32'h4C4C_4C01;
  localparam logic [1:0]  OKAY     = 2'd0;
  localparam logic [1:0]  SLVERR   = 2'd2;

  localparam logic [5:0] ADDR_ID            = 6'h00;
  localparam logic [5:0] ADDR_CTRL          = 6'h01;
  localparam logic [5:0] ADDR_DELTA         = 6'h02;
  localparam logic [5:0] ADDR_SWAP_CAP      = 6'h03;
  localparam logic [5:0] ADDR_FILL_TIMEOUT  = 6'h04;
  localparam logic [5:0] ADDR_COMMAND       = 6'h05;
  localparam logic [5:0] ADDR_STATUS        = 6'h06;
  localparam logic [5:0] ADDR_BIST_FAIL_MAP = 6'h07;
  localparam logic [5:0] ADDR_TONES_IN      = 6'h08;
  localparam logic [5:0] ADDR_TONES_OUT     = 6'h09;
  localparam logic [5:0] ADDR_CAP_TONES     = 6'h0A;
  localparam logic [5:0] ADDR_FORMAT_TONES  = 6'h0B;
  localparam logic [5:0] ADDR_DROPPED_BEATS = 6'h0C;

  // Pin registers
  logic        awvalid_q;
  logic        wvalid_q;
  logic        arvalid_q;
  logic [5:0]  awaddr_q;
  logic [15:0] wdata_q;
  logic [1:0]  wstrb_q;
  logic [5:0]  araddr_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      awvalid_q <= 1'b0;
      wvalid_q  <= 1'b0;
      arvalid_q <= 1'b0;
    end else begin
      awvalid_q <= s_axil_awvalid;
      wvalid_q  <= s_axil_wvalid;
      arvalid_q <= s_axil_arvalid;
    end
  end

  always_ff @(posedge clk) begin
    awaddr_q <= s_axil_awaddr[7:2];
    wdata_q  <= s_axil_wdata[15:0];
    wstrb_q  <= s_axil_wstrb[1:0];
    araddr_q <= s_axil_araddr[7:2];
  end

  // Handshakes
  logic       write_ready;
  logic       write_taken;
  logic       read_ready;
  logic       read_taken;
  logic [1:0] write_waiting;
  logic [1:0] read_waiting;
  logic       b_handshake_q;
  logic       r_handshake_q;
  logic       write_grant;
  logic       read_grant;

  assign s_axil_awready = write_ready;
  assign s_axil_wready  = write_ready;
  assign s_axil_arready = read_ready;

  // Pin registers that hold the handshake cycle itself must not start a second transfer
  assign write_grant = srst_n && awvalid_q && wvalid_q && !write_ready && !write_taken && (write_waiting != 2'd2);
  assign read_grant  = srst_n && arvalid_q && !read_ready && !read_taken && (read_waiting != 2'd2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ready   <= 1'b0;
      write_taken   <= 1'b0;
      read_ready    <= 1'b0;
      read_taken    <= 1'b0;
      write_waiting <= 2'd0;
      read_waiting  <= 2'd0;
      b_handshake_q <= 1'b0;
      r_handshake_q <= 1'b0;
    end else begin
      write_ready   <= write_grant;
      write_taken   <= write_ready;
      read_ready    <= read_grant;
      read_taken    <= read_ready;
      b_handshake_q <= s_axil_bvalid && s_axil_bready;
      r_handshake_q <= s_axil_rvalid && s_axil_rready;
      write_waiting <= write_waiting + {1'b0, write_grant} - {1'b0, b_handshake_q};
      read_waiting  <= read_waiting + {1'b0, read_grant} - {1'b0, r_handshake_q};
    end
  end

  // Register writes
  logic       write_mapped;
  logic [1:0] write_response;

  always_comb begin
    case (awaddr_q)
      ADDR_CTRL, ADDR_DELTA, ADDR_SWAP_CAP, ADDR_FILL_TIMEOUT, ADDR_COMMAND: write_mapped = 1'b1;
      default:                                                            write_mapped = 1'b0;
    endcase
    write_response = write_mapped ? OKAY : SLVERR;
  end

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      stress               <= 1'b0;
      delta                <= 8'hC0;
      swap_cap             <= 6'h10;
      fill_timeout         <= 16'h03E8;
      fill_timeout_written <= 1'b0;
      command_toggle       <= 2'd0;
    end else if (write_taken) begin
      if ((awaddr_q == ADDR_CTRL) && wstrb_q[0]) begin
        stress <= wdata_q[0];
      end
      if ((awaddr_q == ADDR_DELTA) && wstrb_q[0]) begin
        delta <= wdata_q[7:0];
      end
      if ((awaddr_q == ADDR_SWAP_CAP) && wstrb_q[0]) begin
        swap_cap <= wdata_q[5:0];
      end
      if (awaddr_q == ADDR_FILL_TIMEOUT) begin
        if (wstrb_q[0]) begin
          fill_timeout[7:0] <= wdata_q[7:0];
        end
        if (wstrb_q[1]) begin
          fill_timeout[15:8] <= wdata_q[15:8];
        end
        if (wstrb_q[1:0] != 2'd0) begin
          fill_timeout_written <= !fill_timeout_written;
        end
      end
      if ((awaddr_q == ADDR_COMMAND) && wstrb_q[0]) begin
        command_toggle <= command_toggle ^ wdata_q[1:0];
      end
    end
  end

  // Register reads
  logic [31:0] read_data;
  logic [1:0]  read_response;

  always_comb begin
    read_response = OKAY;
    case (araddr_q)
      ADDR_ID:            read_data = BLOCK_ID;
      ADDR_CTRL:          read_data = {31'd0, stress};
      ADDR_DELTA:         read_data = {24'd0, delta};
      ADDR_SWAP_CAP:      read_data = {26'd0, swap_cap};
      ADDR_FILL_TIMEOUT:  read_data = {16'd0, fill_timeout};
      ADDR_COMMAND:       read_data = 32'd0;
      ADDR_STATUS:        read_data = {26'd0, status};
      ADDR_BIST_FAIL_MAP: read_data = {16'd0, bist_fail_map};
      ADDR_TONES_IN:      read_data = tones_in;
      ADDR_TONES_OUT:     read_data = tones_out;
      ADDR_CAP_TONES:     read_data = cap_tones;
      ADDR_FORMAT_TONES:  read_data = format_tones;
      ADDR_DROPPED_BEATS: read_data = dropped_beats;
      default: begin
        read_data     = 32'd0;
        read_response = SLVERR;
      end
    endcase
  end

  // Response ports
  logic b_room;
  logic r_room;

  top_skid #(
    .WIDTH (2)
  ) u_b_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (write_taken),
    .in_data   (write_response),
    .in_ready  (b_room),
    .out_valid (s_axil_bvalid),
    .out_data  (s_axil_bresp),
    .out_ready (s_axil_bready),
    .busy      ()
  );

  top_skid #(
    .WIDTH (34)
  ) u_r_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (read_taken),
    .in_data   ({read_response, read_data}),
    .in_ready  (r_room),
    .out_valid (s_axil_rvalid),
    .out_data  ({s_axil_rresp, s_axil_rdata}),
    .out_ready (s_axil_rready),
    .busy      ()
  );

  // A gate-level run starts from random flop values, so the checks below wait for the first reset.
  // Only the action of reset_watch, which fails silently during reset, sets the flag, so synthesis
  // drops it with the assertions and builds no register for it.
  logic reset_seen = 1'b0;

  reset_watch : assert property (@(posedge clk) rst_n || reset_seen) else reset_seen = 1'b1;

  // The waiting counts keep both response buffers from filling
  assert property (@(posedge clk) !reset_seen || !rst_n || !write_taken || b_room);
  assert property (@(posedge clk) !reset_seen || !rst_n || !read_taken || r_room);

endmodule
