// Four-state reset check of flagtail for Icarus: no control output unknown after either reset
`timescale 1ns/1ps

module reset_x_tb;

  localparam real PERIOD_NS = 7.518;
  localparam real SKEW_NS   = 0.2;

  // Minimum reset lengths of the interface
  localparam integer CORE_RESET_CYCLES = 16;
  localparam integer REG_RESET_CYCLES  = 8;

  localparam integer IDLE_CYCLES = 64;
  localparam integer TONE_LIMIT  = 3000;

  reg clk = 1'b0;
  reg reg_clk = 1'b0;
  reg rst_n = 1'b1;
  reg reg_rst_n = 1'b1;
  integer cycle = 0;

  reg          rin_valid = 1'b0;
  wire         rin_ready;
  reg  [63:0]  rin_data = 64'd0;
  reg          rin_last = 1'b0;
  wire         det_valid;
  reg          det_ready = 1'b1;
  wire [127:0] det_data;
  wire [1:0]   det_status;
  wire         det_last;
  reg          s_axil_awvalid = 1'b0;
  wire         s_axil_awready;
  reg  [7:0]   s_axil_awaddr = 8'd0;
  reg          s_axil_wvalid = 1'b0;
  wire         s_axil_wready;
  reg  [31:0]  s_axil_wdata = 32'd0;
  reg  [3:0]   s_axil_wstrb = 4'd0;
  wire         s_axil_bvalid;
  reg          s_axil_bready = 1'b1;
  wire [1:0]   s_axil_bresp;
  reg          s_axil_arvalid = 1'b0;
  wire         s_axil_arready;
  reg  [7:0]   s_axil_araddr = 8'd0;
  wire         s_axil_rvalid;
  reg          s_axil_rready = 1'b1;
  wire [31:0]  s_axil_rdata;
  wire [1:0]   s_axil_rresp;
  wire [7:0]   scan_out;

  flagtail dut (
    .clk            (clk),
    .reg_clk        (reg_clk),
    .rst_n          (rst_n),
    .reg_rst_n      (reg_rst_n),
    .rin_valid      (rin_valid),
    .rin_ready      (rin_ready),
    .rin_data       (rin_data),
    .rin_last       (rin_last),
    .det_valid      (det_valid),
    .det_ready      (det_ready),
    .det_data       (det_data),
    .det_status     (det_status),
    .det_last       (det_last),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awprot  (3'd0),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arprot  (3'd0),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  // Clocks
  // reg_clk toggles at every rising clk edge, so the two are edge-aligned.
  always begin
    #(PERIOD_NS / 2.0);
    clk = ~clk;
    if (clk) begin
      reg_clk = ~reg_clk;
      cycle = cycle + 1;
    end
  end

  // Output judgement
  // Handshake, framing, response, status and test outputs must be known in every cycle once the resets
  // are released. Detector and read data are judged while their valid is high.
  reg     judging = 1'b0;
  integer errors = 0;

  task report_unknown(input [8*16-1:0] name);
    begin
      errors = errors + 1;
      if (errors <= 20)
        $display("XCHECK FAIL cycle %0d %0s unknown after reset", cycle, name);
    end
  endtask

  always @(negedge clk) begin
    if (judging) begin
      if (^rin_ready === 1'bx) report_unknown("rin_ready");
      if (^det_valid === 1'bx) report_unknown("det_valid");
      if (^det_last === 1'bx) report_unknown("det_last");
      if (^det_status === 1'bx) report_unknown("det_status");
      if (^s_axil_awready === 1'bx) report_unknown("s_axil_awready");
      if (^s_axil_wready === 1'bx) report_unknown("s_axil_wready");
      if (^s_axil_arready === 1'bx) report_unknown("s_axil_arready");
      if (^s_axil_bvalid === 1'bx) report_unknown("s_axil_bvalid");
      if (^s_axil_bresp === 1'bx) report_unknown("s_axil_bresp");
      if (^s_axil_rvalid === 1'bx) report_unknown("s_axil_rvalid");
      if (^s_axil_rresp === 1'bx) report_unknown("s_axil_rresp");
      if (^scan_out === 1'bx) report_unknown("scan_out");
      if (det_valid === 1'b1 && ^det_data === 1'bx) report_unknown("det_data");
      if (s_axil_rvalid === 1'b1 && ^s_axil_rdata === 1'bx) report_unknown("s_axil_rdata");
    end
  end

  // Stimulus helpers
  task wait_cycles(input integer count);
    integer index;
    begin
      for (index = 0; index < count; index = index + 1) begin
        @(posedge clk);
      end
      #(SKEW_NS);
    end
  endtask

  task wait_reg_edge;
    begin
      @(posedge reg_clk);
      #(SKEW_NS);
    end
  endtask

  task axi_write(input [7:0] address, input [31:0] value);
    integer waited;
    begin
      wait_reg_edge();
      s_axil_awvalid = 1'b1;
      s_axil_awaddr = address;
      s_axil_wvalid = 1'b1;
      s_axil_wdata = value;
      s_axil_wstrb = 4'hF;
      waited = 0;
      @(posedge reg_clk);
      while (s_axil_awready !== 1'b1 && waited < 64) begin
        waited = waited + 1;
        @(posedge reg_clk);
      end
      #(SKEW_NS);
      s_axil_awvalid = 1'b0;
      s_axil_wvalid = 1'b0;
      waited = 0;
      while (s_axil_bvalid !== 1'b1 && waited < 64) begin
        waited = waited + 1;
        wait_reg_edge();
      end
      if (s_axil_bvalid !== 1'b1 || s_axil_bresp !== 2'd0) begin
        errors = errors + 1;
        $display("XCHECK FAIL write of %h got no OKAY response", address);
      end
      wait_reg_edge();
    end
  endtask

  task axi_read(input [7:0] address, input [31:0] expected);
    integer waited;
    begin
      wait_reg_edge();
      s_axil_arvalid = 1'b1;
      s_axil_araddr = address;
      waited = 0;
      @(posedge reg_clk);
      while (s_axil_arready !== 1'b1 && waited < 64) begin
        waited = waited + 1;
        @(posedge reg_clk);
      end
      #(SKEW_NS);
      s_axil_arvalid = 1'b0;
      waited = 0;
      while (s_axil_rvalid !== 1'b1 && waited < 64) begin
        waited = waited + 1;
        wait_reg_edge();
      end
      if (s_axil_rvalid !== 1'b1 || s_axil_rresp !== 2'd0 || s_axil_rdata !== expected) begin
        errors = errors + 1;
        $display("XCHECK FAIL read of %h gave %h, expected %h", address, s_axil_rdata, expected);
      end
      wait_reg_edge();
    end
  endtask

  // One tone of the Rayleigh vectors
  reg [63:0] tone [0:15];
  integer    beat;
  integer    beats_out = 0;
  integer    waited_in;
  integer    waited_out;

  always @(posedge clk) begin
    if (judging && det_valid === 1'b1 && det_ready === 1'b1) begin
      if (beats_out < 4 && (det_data !== {tone[9 + beats_out], tone[5 + beats_out]} ||
                            det_last !== (beats_out == 3))) begin
        errors = errors + 1;
        $display("XCHECK FAIL detector beat %0d is %h last %b", beats_out, det_data, det_last);
      end
      beats_out = beats_out + 1;
    end
  end

  // Sequence
  initial begin
    $readmemh("tests/cases/rayleigh.hex", tone, 0, 15);

    // Clocks run with every flop unknown before either reset is asserted
    wait_cycles(4);

    // Both resets at their minimum lengths (8 register cycles are 16 core cycles), released together
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    wait_cycles(CORE_RESET_CYCLES);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    judging = 1'b1;
    $display("XCHECK resets released at cycle %0d", cycle);

    wait_cycles(IDLE_CYCLES);

    // Short transaction on each port
    axi_write(8'h10, 32'h200);
    axi_read(8'h10, 32'h200);
    axi_read(8'h18, 32'h10);
    for (beat = 0; beat < 4; beat = beat + 1) begin
      rin_valid = 1'b1;
      rin_data = tone[1 + beat];
      rin_last = (beat == 3);
      waited_in = 0;
      @(posedge clk);
      while (rin_ready !== 1'b1 && waited_in < 64) begin
        waited_in = waited_in + 1;
        @(posedge clk);
      end
      #(SKEW_NS);
    end
    rin_valid = 1'b0;
    rin_last = 1'b0;
    rin_data = 64'd0;
    waited_out = 0;
    while (beats_out < 4 && waited_out < TONE_LIMIT) begin
      waited_out = waited_out + 1;
      wait_cycles(1);
    end
    if (beats_out != 4) begin
      errors = errors + 1;
      $display("XCHECK FAIL %0d of 4 detector beats within %0d cycles", beats_out, TONE_LIMIT);
    end
    wait_cycles(IDLE_CYCLES);

    // Each reset alone at its minimum length
    rst_n = 1'b0;
    wait_cycles(CORE_RESET_CYCLES);
    rst_n = 1'b1;
    wait_cycles(IDLE_CYCLES);
    wait_reg_edge();
    reg_rst_n = 1'b0;
    wait_cycles(2 * REG_RESET_CYCLES);
    reg_rst_n = 1'b1;
    wait_cycles(IDLE_CYCLES);
    axi_read(8'h10, 32'h3E8);

    $display("XCHECK cycles %0d, detector beats %0d", cycle, beats_out);
    if (errors == 0) $display("XCHECK PASS");
    else $display("XCHECK FAIL %0d errors", errors);
    $finish;
  end

endmodule
