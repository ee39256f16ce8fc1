// Register bank, AXI4-Lite rules and command toggles across resets.
`timescale 1ns / 1ps

module regs_tb;

  localparam real CLK_HALF = 3.759;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  initial begin
    forever #(CLK_HALF) clk = ~clk;
  end

  initial begin
    #(CLK_HALF);
    forever begin
      reg_clk = ~reg_clk;
      #(2.0 * CLK_HALF);
    end
  end

  // Reset synchronizers as in the top
  logic core_rst_n;
  logic core_srst_n;
  logic reg_rst_sync_n;
  logic reg_srst_n;

  reset_sync u_core_reset (.clk(clk), .arst_n(rst_n), .test_mode(1'b0), .rst_n(core_rst_n));
  reset_sync_full u_core_reset_full (.clk(clk), .rst_n_in(core_rst_n), .srst_n(core_srst_n));
  reset_sync u_reg_reset (.clk(reg_clk), .arst_n(reg_rst_n), .test_mode(1'b0), .rst_n(reg_rst_sync_n));
  reset_sync_full u_reg_reset_full (.clk(reg_clk), .rst_n_in(reg_rst_sync_n), .srst_n(reg_srst_n));

  // Device under test
  logic        awvalid = 1'b0;
  logic        awready;
  logic [7:0]  awaddr = 8'd0;
  logic        wvalid = 1'b0;
  logic        wready;
  logic [31:0] wdata = 32'd0;
  logic [3:0]  wstrb = 4'd0;
  logic        bvalid;
  logic        bready = 1'b0;
  logic [1:0]  bresp;
  logic        arvalid = 1'b0;
  logic        arready;
  logic [7:0]  araddr = 8'd0;
  logic        rvalid;
  logic        rready = 1'b0;
  logic [31:0] rdata;
  logic [1:0]  rresp;

  logic        stress;
  logic [7:0]  delta;
  logic [5:0]  swap_cap;
  logic [15:0] fill_timeout;
  logic        fill_timeout_written;
  logic [1:0]  command_toggle;
  logic        bist_start;
  logic        clear_counts;

  top_regbank u_regbank (
    .clk                  (reg_clk),
    .rst_n                (reg_rst_sync_n),
    .srst_n               (reg_srst_n),
    .s_axil_awvalid       (awvalid),
    .s_axil_awready       (awready),
    .s_axil_awaddr        (awaddr),
    .s_axil_wvalid        (wvalid),
    .s_axil_wready        (wready),
    .s_axil_wdata         (wdata),
    .s_axil_wstrb         (wstrb),
    .s_axil_bvalid        (bvalid),
    .s_axil_bready        (bready),
    .s_axil_bresp         (bresp),
    .s_axil_arvalid       (arvalid),
    .s_axil_arready       (arready),
    .s_axil_araddr        (araddr),
    .s_axil_rvalid        (rvalid),
    .s_axil_rready        (rready),
    .s_axil_rdata         (rdata),
    .s_axil_rresp         (rresp),
    .stress               (stress),
    .delta                (delta),
    .swap_cap             (swap_cap),
    .fill_timeout         (fill_timeout),
    .fill_timeout_written (fill_timeout_written),
    .command_toggle       (command_toggle),
    .status               (6'h2A),
    .bist_fail_map        (16'hBEEF),
    .tones_in             (32'h1111_0001),
    .tones_out            (32'h2222_0002),
    .cap_tones            (32'h3333_0003),
    .format_tones         (32'h4444_0004),
    .dropped_beats        (32'h5555_0005)
  );

  top_command u_command (
    .clk          (clk),
    .srst_n       (core_srst_n),
    .reg_srst_n   (reg_srst_n),
    .toggle       (command_toggle),
    .bist_start   (bist_start),
    .clear_counts (clear_counts)
  );

  // Checks
  int errors = 0;
  int bist_pulses = 0;
  int clear_pulses = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t: %s", $time, message);
  endtask

  always @(posedge clk) begin
    if (bist_start) bist_pulses++;
    if (clear_counts) clear_pulses++;
  end

  // AXI outputs while the register domain is in reset, and the joint write ready
  always @(posedge reg_clk) begin
    if (awready !== wready) fail("awready and wready differ");
    if (!reg_rst_n && (awready || wready || arready || bvalid || rvalid)) fail("AXI output high during reset");
  end

  // At most two responses of each kind wait
  int writes_taken = 0;
  int responses_b = 0;
  int reads_taken = 0;
  int responses_r = 0;

  always @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      writes_taken = 0;
      responses_b = 0;
      reads_taken = 0;
      responses_r = 0;
    end else begin
      if (awvalid && awready) writes_taken++;
      if (bvalid && bready) responses_b++;
      if (arvalid && arready) reads_taken++;
      if (rvalid && rready) responses_r++;
      if (writes_taken - responses_b > 2) fail("more than two write responses waiting");
      if (reads_taken - responses_r > 2) fail("more than two read responses waiting");
    end
  end

  // Response channels stay unchanged until taken
  logic        b_stall = 1'b0;
  logic [1:0]  b_last;
  logic        r_stall = 1'b0;
  logic [33:0] r_last;

  always @(posedge reg_clk) begin
    if (reg_rst_n) begin
      if (b_stall && (!bvalid || (bresp !== b_last))) fail("B channel changed before it was taken");
      if (r_stall && (!rvalid || ({rresp, rdata} !== r_last))) fail("R channel changed before it was taken");
    end
    b_stall = bvalid && !bready && reg_rst_n;
    b_last  = bresp;
    r_stall = rvalid && !rready && reg_rst_n;
    r_last  = {rresp, rdata};
  end

  // Master tasks
  task automatic write_register(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                output logic [1:0] response);
    @(posedge reg_clk);
    #1;
    awvalid = 1'b1;
    awaddr  = address;
    wvalid  = 1'b1;
    wdata   = data;
    wstrb   = strobe;
    do @(posedge reg_clk); while (!(awready && wready));
    #1;
    awvalid = 1'b0;
    wvalid  = 1'b0;
    bready  = 1'b1;
    while (!bvalid) @(posedge reg_clk);
    response = bresp;
    @(posedge reg_clk);
    #1;
    bready = 1'b0;
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] data, output logic [1:0] response);
    @(posedge reg_clk);
    #1;
    arvalid = 1'b1;
    araddr  = address;
    do @(posedge reg_clk); while (!arready);
    #1;
    arvalid = 1'b0;
    rready  = 1'b1;
    while (!rvalid) @(posedge reg_clk);
    data     = rdata;
    response = rresp;
    @(posedge reg_clk);
    #1;
    rready = 1'b0;
  endtask

  task automatic expect_read(input logic [7:0] address, input logic [31:0] value, input logic [1:0] expected);
    logic [31:0] data;
    logic [1:0]  response;
    read_register(address, data, response);
    if ((data !== value) || (response !== expected)) begin
      fail($sformatf("read 0x%02h gave 0x%08h/%0d, expected 0x%08h/%0d", address, data, response, value, expected));
    end
  endtask

  task automatic expect_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                              input logic [1:0] expected);
    logic [1:0] response;
    write_register(address, data, strobe, response);
    if (response !== expected) fail($sformatf("write 0x%02h gave %0d, expected %0d", address, response, expected));
  endtask

  // Resets
  task automatic core_reset(input int cycles);
    @(posedge clk);
    #1;
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #1;
    rst_n = 1'b1;
  endtask

  task automatic register_reset(input int cycles, input int phase);
    repeat (phase) @(posedge clk);
    #1;
    reg_rst_n = 1'b0;
    repeat (cycles) @(posedge reg_clk);
    #1;
    reg_rst_n = 1'b1;
  endtask

  task automatic settle();
    repeat (12) @(posedge reg_clk);
  endtask

  task automatic expect_pulses(input int bist, input int clear, input string when);
    repeat (6) @(posedge clk);
    if ((bist_pulses != bist) || (clear_pulses != clear)) begin
      fail($sformatf("%s: %0d BIST_START and %0d CLEAR_COUNTS pulses, expected %0d and %0d", when, bist_pulses,
                     clear_pulses, bist, clear));
    end
  endtask

  // Traffic with random backpressure against a model of the register map
  logic [31:0] model [16];
  logic [33:0] expected_reads [$];
  logic [1:0]  expected_writes [$];
  int          traffic_count = 0;
  logic        traffic_on = 1'b0;

  function automatic logic writable(input logic [5:0] index);
    return (index >= 6'd1) && (index <= 6'd4);
  endfunction

  function automatic logic [31:0] field_mask(input logic [5:0] index);
    case (index)
      6'd1:    return 32'h0000_0001;
      6'd2:    return 32'h0000_00FF;
      6'd3:    return 32'h0000_003F;
      6'd4:    return 32'h0000_FFFF;
      default: return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] strobe_mask(input logic [3:0] strobe);
    return {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
  endfunction

  always @(posedge reg_clk) begin
    if (traffic_on) begin
      // The read is answered from the map as it was before a write in the same cycle
      if (arvalid && arready) begin
        if (araddr[7:2] <= 6'd4) begin
          expected_reads.push_back({2'd0, model[araddr[7:2]]});
        end else begin
          expected_reads.push_back({2'd2, 32'd0});
        end
      end
      if (awvalid && awready) begin
        if (writable(awaddr[7:2])) begin
          model[awaddr[7:2]] = (model[awaddr[7:2]] & ~(field_mask(awaddr[7:2]) & strobe_mask(wstrb)))
                               | (wdata & field_mask(awaddr[7:2]) & strobe_mask(wstrb));
          expected_writes.push_back(2'd0);
        end else begin
          expected_writes.push_back(2'd2);
        end
      end
      if (bvalid && bready) begin
        if (expected_writes.size() == 0) fail("write response without a write");
        else if (bresp !== expected_writes.pop_front()) fail("wrong write response");
      end
      if (rvalid && rready) begin
        if (expected_reads.size() == 0) begin
          fail("read response without a read");
        end else begin
          logic [33:0] expected;
          expected = expected_reads.pop_front();
          if ({rresp, rdata} !== expected) begin
            fail($sformatf("read data 0x%09h, expected 0x%09h", {rresp, rdata}, expected));
          end
        end
        traffic_count++;
      end
    end
  end

  task automatic random_traffic(input int transfers);
    traffic_on = 1'b1;
    fork
      begin
        for (int i = 0; i < transfers; i++) begin
          logic [7:0] address;
          address = {$urandom_range(0, 6), 2'($urandom)};
          if (address[7:2] == 6'd1) address[7:2] = 6'd2;
          if (address[7:2] == 6'd5) address[7:2] = 6'd6;
          #1;
          awvalid = 1'b1;
          wvalid  = 1'b1;
          awaddr  = address;
          wdata   = $urandom;
          wstrb   = 4'($urandom);
          do @(posedge reg_clk); while (!(awready && wready));
          #1;
          awvalid = 1'b0;
          wvalid  = 1'b0;
          repeat ($urandom_range(0, 2)) @(posedge reg_clk);
        end
      end
      begin
        for (int i = 0; i < transfers; i++) begin
          #1;
          arvalid = 1'b1;
          araddr  = {$urandom_range(0, 4) == 0 ? 6'd50 : 6'($urandom_range(0, 4)), 2'($urandom)};
          do @(posedge reg_clk); while (!arready);
          #1;
          arvalid = 1'b0;
          repeat ($urandom_range(0, 1)) @(posedge reg_clk);
        end
      end
      begin
        repeat (transfers * 8) begin
          @(posedge reg_clk);
          #1;
          bready = ($urandom_range(0, 2) != 0);
          rready = ($urandom_range(0, 2) != 0);
        end
      end
    join
    #1;
    bready = 1'b1;
    rready = 1'b1;
    repeat (10) @(posedge reg_clk);
    #1;
    bready = 1'b0;
    rready = 1'b0;
    traffic_on = 1'b0;
    if ((expected_reads.size() != 0) || (expected_writes.size() != 0)) fail("responses missing after traffic");
  endtask

  // Same-cycle read and write of one register
  task automatic read_during_write();
    logic [31:0] data;
    @(posedge reg_clk);
    #1;
    awvalid = 1'b1;
    wvalid  = 1'b1;
    awaddr  = 8'h08;
    wdata   = 32'h0000_0033;
    wstrb   = 4'hF;
    arvalid = 1'b1;
    araddr  = 8'h08;
    do @(posedge reg_clk); while (!(awready && arready));
    #1;
    awvalid = 1'b0;
    wvalid  = 1'b0;
    arvalid = 1'b0;
    rready  = 1'b1;
    bready  = 1'b1;
    while (!rvalid) @(posedge reg_clk);
    data = rdata;
    @(posedge reg_clk);
    #1;
    rready = 1'b0;
    bready = 1'b0;
    if (data !== 32'h0000_0011) fail($sformatf("same-cycle read gave 0x%08h, expected the old 0x11", data));
    expect_read(8'h08, 32'h0000_0033, 2'd0);
  endtask

  // The third read and write wait until a response is taken
  task automatic limit_waiting();
    int reads_before;
    int writes_before;
    reads_before = reads_taken;
    writes_before = writes_taken;
    fork
      begin
        for (int i = 0; i < 3; i++) begin
          #1;
          arvalid = 1'b1;
          araddr  = 8'h00;
          do @(posedge reg_clk); while (!arready);
        end
        #1;
        arvalid = 1'b0;
      end
      begin
        for (int i = 0; i < 3; i++) begin
          #1;
          awvalid = 1'b1;
          wvalid  = 1'b1;
          awaddr  = 8'h0C;
          wdata   = 32'h10;
          wstrb   = 4'hF;
          do @(posedge reg_clk); while (!awready);
        end
        #1;
        awvalid = 1'b0;
        wvalid  = 1'b0;
      end
      begin
        repeat (30) @(posedge reg_clk);
        if ((reads_taken - reads_before != 2) || (writes_taken - writes_before != 2)) begin
          fail($sformatf("%0d reads and %0d writes taken with responses stalled", reads_taken - reads_before,
                         writes_taken - writes_before));
        end
        #1;
        rready = 1'b1;
        bready = 1'b1;
      end
    join
    repeat (10) @(posedge reg_clk);
    #1;
    rready = 1'b0;
    bready = 1'b0;
    if ((reads_taken != responses_r) || (writes_taken != responses_b)) fail("responses missing after the limit test");
  endtask

  // Test sequence
  initial begin
    logic [31:0] data;
    logic [1:0]  response;
    int          bist_expected;
    int          clear_expected;

    #100;
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    settle();

    // Reset values and read-only registers
    expect_read(8'h00, 32'h4C4C_4C01, 2'd0);
    expect_read(8'h04, 32'h0, 2'd0);
    expect_read(8'h08, 32'hC0, 2'd0);
    expect_read(8'h0C, 32'h10, 2'd0);
    expect_read(8'h10, 32'h3E8, 2'd0);
    expect_read(8'h14, 32'h0, 2'd0);
    expect_read(8'h18, 32'h2A, 2'd0);
    expect_read(8'h1C, 32'hBEEF, 2'd0);
    expect_read(8'h20, 32'h1111_0001, 2'd0);
    expect_read(8'h24, 32'h2222_0002, 2'd0);
    expect_read(8'h28, 32'h3333_0003, 2'd0);
    expect_read(8'h2C, 32'h4444_0004, 2'd0);
    expect_read(8'h33, 32'h5555_0005, 2'd0);
    expect_read(8'h34, 32'h0, 2'd2);
    expect_read(8'hFC, 32'h0, 2'd2);
    if ((bist_pulses != 0) || (clear_pulses != 0)) fail("command issued by the power-on reset");

    // Writes, strobes and refused writes
    expect_write(8'h08, 32'hFFFF_FF11, 4'hF, 2'd0);
    expect_read(8'h08, 32'h11, 2'd0);
    expect_write(8'h0C, 32'hFFFF_FFFF, 4'hF, 2'd0);
    expect_read(8'h0C, 32'h3F, 2'd0);
    expect_write(8'h10, 32'h0000_ABCD, 4'b0010, 2'd0);
    expect_read(8'h10, 32'hABE8, 2'd0);
    expect_write(8'h04, 32'h1, 4'h0, 2'd0);
    expect_read(8'h04, 32'h0, 2'd0);
    expect_write(8'h04, 32'h1, 4'h1, 2'd0);
    expect_read(8'h04, 32'h1, 2'd0);
    if (!stress || (delta != 8'h11) || (swap_cap != 6'h3F) || (fill_timeout != 16'hABE8)) fail("configuration outputs");
    expect_write(8'h00, 32'h0, 4'hF, 2'd2);
    expect_write(8'h18, 32'hFF, 4'hF, 2'd2);
    expect_write(8'h20, 32'h0, 4'hF, 2'd2);
    expect_write(8'h40, 32'h0, 4'hF, 2'd2);
    expect_read(8'h00, 32'h4C4C_4C01, 2'd0);
    expect_write(8'h04, 32'h0, 4'h1, 2'd0);
    read_during_write();

    // Commands: once per written 1, twice for two writes in a row
    expect_write(8'h14, 32'h1, 4'hF, 2'd0);
    expect_pulses(1, 0, "BIST_START");
    expect_write(8'h14, 32'h2, 4'hF, 2'd0);
    expect_pulses(1, 1, "CLEAR_COUNTS");
    expect_write(8'h14, 32'h3, 4'hF, 2'd0);
    expect_write(8'h14, 32'h1, 4'hF, 2'd0);
    expect_pulses(3, 2, "two writes");
    expect_write(8'h14, 32'h3, 4'h0, 2'd0);
    expect_pulses(3, 2, "command without strobe");
    expect_read(8'h14, 32'h0, 2'd0);
    bist_expected = 3;
    clear_expected = 2;

    // No reset issues a command, whatever the toggles hold
    for (int round = 0; round < 8; round++) begin
      if (command_toggle == 2'd0) begin
        expect_write(8'h14, 32'h3, 4'hF, 2'd0);
        bist_expected++;
        clear_expected++;
      end

      case (round % 4)
        0: register_reset(8, round);
        1: core_reset(16);
        2: fork
             register_reset(8, 0);
             core_reset(16);
           join
        default: fork
             register_reset(8, 3);
             core_reset(20);
           join
      endcase
      expect_pulses(bist_expected, clear_expected, $sformatf("reset round %0d", round));

      // First access after the reset ends still works
      expect_write(8'h14, 32'h1, 4'hF, 2'd0);
      bist_expected++;
      expect_pulses(bist_expected, clear_expected, $sformatf("command after reset round %0d", round));
    end

    // Register reset returns the reset values
    expect_write(8'h08, 32'h55, 4'hF, 2'd0);
    register_reset(8, 1);
    settle();
    expect_read(8'h08, 32'hC0, 2'd0);
    expect_read(8'h04, 32'h0, 2'd0);
    expect_read(8'h10, 32'h3E8, 2'd0);

    // Two responses of each kind wait, and the third transfer is held off
    limit_waiting();

    // Random traffic with backpressure
    for (int i = 0; i < 16; i++) model[i] = 32'h0;
    model[0] = 32'h4C4C_4C01;
    model[1] = {31'd0, stress};
    model[2] = {24'd0, delta};
    model[3] = {26'd0, swap_cap};
    model[4] = {16'd0, fill_timeout};
    random_traffic(300);
    if (traffic_count < 300) fail($sformatf("only %0d reads completed", traffic_count));

    // Register reset in the middle of traffic drops the transfers without a response
    fork
      begin
        #1;
        awvalid = 1'b1;
        wvalid  = 1'b1;
        awaddr  = 8'h08;
        wdata   = 32'h77;
        wstrb   = 4'hF;
        arvalid = 1'b1;
        araddr  = 8'h08;
        repeat (3) @(posedge reg_clk);
        #1;
        awvalid = 1'b0;
        wvalid  = 1'b0;
        arvalid = 1'b0;
      end
      register_reset(8, 2);
    join
    settle();
    if (bvalid || rvalid) fail("response left over after register reset");
    expect_read(8'h08, 32'hC0, 2'd0);
    expect_pulses(bist_expected, clear_expected, "final");

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #2_000_000;
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
