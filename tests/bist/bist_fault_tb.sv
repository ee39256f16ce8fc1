// Memory BIST of flagtail against faults planted in the storage arrays of the SRAM models
`timescale 1ns/1ps

module bist_fault_tb;

  localparam logic [7:0] ADDR_COMMAND       = 8'h14;
  localparam logic [7:0] ADDR_STATUS        = 8'h18;
  localparam logic [7:0] ADDR_BIST_FAIL_MAP = 8'h1C;

  localparam int STATUS_BIST_BUSY    = 0;
  localparam int STATUS_BIST_DONE    = 1;
  localparam int STATUS_BIST_FAIL    = 2;
  localparam int STATUS_BIST_REFUSED = 3;

  localparam real PERIOD_NS      = 7.518;
  localparam real SKEW_NS        = 0.2;
  localparam int  AXI_WAIT_LIMIT = 64;
  localparam int  BIST_LIMIT     = 20000;

  // Never read back by March C-, so a word that keeps it always fails its first compare
  localparam logic [63:0] STALE_WORD = 64'h0123_4567_89AB_CDEF;

  // Clocks and resets
  longint cycle = 0;
  logic   clk = 1'b0;
  logic   reg_clk = 1'b0;
  logic   rst_n = 1'b0;
  logic   reg_rst_n = 1'b0;

  initial begin
    forever begin
      #(PERIOD_NS / 2.0);
      clk = ~clk;
      if (clk) begin
        reg_clk = ~reg_clk;
        cycle++;
      end
    end
  end

  // Design ports
  logic         rin_ready;
  logic         det_valid;
  logic [127:0] det_data;
  logic [1:0]   det_status;
  logic         det_last;
  logic         s_axil_awvalid = 1'b0;
  logic         s_axil_awready;
  logic [7:0]   s_axil_awaddr = '0;
  logic         s_axil_wvalid = 1'b0;
  logic         s_axil_wready;
  logic [31:0]  s_axil_wdata = '0;
  logic         s_axil_bvalid;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_arvalid = 1'b0;
  logic         s_axil_arready;
  logic [7:0]   s_axil_araddr = '0;
  logic         s_axil_rvalid;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic [7:0]   scan_out;

  flagtail dut (
    .clk            (clk),
    .reg_clk        (reg_clk),
    .rst_n          (rst_n),
    .reg_rst_n      (reg_rst_n),
    .rin_valid      (1'b0),
    .rin_ready      (rin_ready),
    .rin_data       (64'h0),
    .rin_last       (1'b0),
    .det_valid      (det_valid),
    .det_ready      (1'b1),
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
    .s_axil_wstrb   (4'hF),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (1'b1),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arprot  (3'd0),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (1'b1),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (8'h0),
    .scan_out       (scan_out)
  );

  // Errors
  string step = "power-on reset";
  int    errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) $display("BENCH FAIL cycle %0d [%s] %s", cycle, step, message);
  endfunction

  // Storage arrays and fail outputs of the partitions
  // The run script writes read_word and write_word for the netlist or RTL being simulated, because the
  // instance names of the macros differ between them.
  `include "macro_access.svh"

  function automatic logic [7:0] engine_fail_ports(input int engine);
    case (engine)
      0:       return {dut.u_eng0.north_st_bist_fail, dut.u_eng0.south_st_bist_fail};
      1:       return {dut.u_eng1.north_st_bist_fail, dut.u_eng1.south_st_bist_fail};
      2:       return {dut.u_eng2.north_st_bist_fail, dut.u_eng2.south_st_bist_fail};
      default: return {dut.u_eng3.north_st_bist_fail, dut.u_eng3.south_st_bist_fail};
    endcase
  endfunction

  // Fault models
  // Macro m is engine m / 4, bank m % 4 (R bank 0, R bank 1, T bank 0, T bank 1), as in BIST_FAIL_MAP.
  // Two couplings onto one victim make a linked fault.
  typedef enum int {
    STUCK_AT_0,
    STUCK_AT_1,
    COUPLING_INVERT,
    COUPLING_FORCE_0,
    ADDRESS_ALIAS,
    NEVER_WRITTEN
  } kind_t;

  localparam int MAX_FAULTS = 4;

  kind_t       fault_kind [MAX_FAULTS];
  int          fault_macro [MAX_FAULTS];
  int          fault_word [MAX_FAULTS];
  int          fault_bit [MAX_FAULTS];
  int          aggressor_word [MAX_FAULTS];
  int          aggressor_bit [MAX_FAULTS];
  logic [63:0] aggressor_last [MAX_FAULTS];
  int          fault_hits [MAX_FAULTS];
  int          fault_count = 0;
  bit          armed = 0;

  function automatic void add_fault(input kind_t kind, input int macro_index, input int word, input int bit_index,
                                    input int from_word = 0, input int from_bit = 0);
    fault_kind[fault_count] = kind;
    fault_macro[fault_count] = macro_index;
    fault_word[fault_count] = word;
    fault_bit[fault_count] = bit_index;
    aggressor_word[fault_count] = from_word;
    aggressor_bit[fault_count] = from_bit;
    fault_count++;
  endfunction

  // The macro model writes at the rising edge, so the falling edge sees every write and comes before
  // every read.
  always @(negedge clk) begin
    logic [63:0] word;
    logic [63:0] aggressor;
    if (armed) begin
      for (int f = 0; f < fault_count; f++) begin
        word = read_word(fault_macro[f], fault_word[f]);
        aggressor = read_word(fault_macro[f], aggressor_word[f]);
        case (fault_kind[f])
          STUCK_AT_0, STUCK_AT_1: begin
            if (word[fault_bit[f]] !== (fault_kind[f] == STUCK_AT_1)) begin
              word[fault_bit[f]] = fault_kind[f] == STUCK_AT_1;
              write_word(fault_macro[f], fault_word[f], word);
              fault_hits[f]++;
            end
          end

          COUPLING_INVERT, COUPLING_FORCE_0: begin
            if (aggressor[aggressor_bit[f]] === 1'b1 && aggressor_last[f][aggressor_bit[f]] === 1'b0) begin
              word[fault_bit[f]] = fault_kind[f] == COUPLING_INVERT ? !word[fault_bit[f]] : 1'b0;
              write_word(fault_macro[f], fault_word[f], word);
              fault_hits[f]++;
            end
          end

          // A write that changes the aggressor word also lands in the victim word
          ADDRESS_ALIAS: begin
            if (aggressor !== aggressor_last[f]) begin
              write_word(fault_macro[f], fault_word[f], aggressor);
              fault_hits[f]++;
            end
          end

          default: begin
            if (word !== STALE_WORD) begin
              write_word(fault_macro[f], fault_word[f], STALE_WORD);
              fault_hits[f]++;
            end
          end
        endcase
        aggressor_last[f] = aggressor;
      end
    end
  end

  task automatic arm_faults();
    @(negedge clk);
    for (int f = 0; f < fault_count; f++) begin
      aggressor_last[f] = read_word(fault_macro[f], aggressor_word[f]);
      fault_hits[f] = 0;
    end
    armed = 1;
  endtask

  // AXI4-Lite master
  // Inputs change SKEW_NS after a reg_clk edge, and handshakes are sampled at the edge.
  task automatic axi_write(input logic [7:0] address, input logic [31:0] data);
    int waited;
    @(posedge reg_clk);
    #(SKEW_NS);
    s_axil_awvalid = 1'b1;
    s_axil_awaddr = address;
    s_axil_wvalid = 1'b1;
    s_axil_wdata = data;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (!(s_axil_awready && s_axil_wready) && waited < AXI_WAIT_LIMIT);
    #(SKEW_NS);
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    if (waited >= AXI_WAIT_LIMIT) fail($sformatf("write to %h not taken", address));

    waited = 0;
    while (!s_axil_bvalid && waited < AXI_WAIT_LIMIT) begin
      @(posedge reg_clk);
      waited++;
    end
    if (!s_axil_bvalid || s_axil_bresp !== 2'd0) fail($sformatf("write to %h answered %b", address, s_axil_bresp));
    @(posedge reg_clk);
    #(SKEW_NS);
  endtask

  task automatic axi_read(input logic [7:0] address, output logic [31:0] data);
    int waited;
    @(posedge reg_clk);
    #(SKEW_NS);
    s_axil_arvalid = 1'b1;
    s_axil_araddr = address;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (!s_axil_arready && waited < AXI_WAIT_LIMIT);
    #(SKEW_NS);
    s_axil_arvalid = 1'b0;
    if (waited >= AXI_WAIT_LIMIT) fail($sformatf("read of %h not taken", address));

    waited = 0;
    while (!s_axil_rvalid && waited < AXI_WAIT_LIMIT) begin
      @(posedge reg_clk);
      waited++;
    end
    data = s_axil_rdata;
    if (!s_axil_rvalid || s_axil_rresp !== 2'd0) fail($sformatf("read of %h answered %b", address, s_axil_rresp));
    @(posedge reg_clk);
    #(SKEW_NS);
  endtask

  // One BIST run with the faults in the queue
  task automatic run_bist(input string name, input logic [15:0] expected_map);
    logic [31:0] status;
    logic [31:0] map;
    logic [7:0]  ports;
    longint      start;
    int          polls;

    step = name;
    arm_faults();
    start = cycle;
    axi_write(ADDR_COMMAND, 32'h1);

    polls = 0;
    do begin
      axi_read(ADDR_STATUS, status);
      polls++;
    end while (status[STATUS_BIST_BUSY] !== 1'b0 && cycle - start < BIST_LIMIT);
    if (polls < 2) fail($sformatf("BIST_BUSY never seen (STATUS %h)", status));
    if (status[STATUS_BIST_BUSY] !== 1'b0) fail($sformatf("BIST still busy after %0d cycles", BIST_LIMIT));
    armed = 0;
    $display("NOTE %s: BIST ended %0d cycles after the start", name, cycle - start);

    if (status[STATUS_BIST_DONE] !== 1'b1 || status[STATUS_BIST_REFUSED] !== 1'b0
        || status[STATUS_BIST_FAIL] !== (expected_map != 16'h0))
      fail($sformatf("STATUS %h, expected BIST_DONE%s", status, expected_map != 16'h0 ? " and BIST_FAIL" : ""));
    axi_read(ADDR_BIST_FAIL_MAP, map);
    if (map !== {16'h0, expected_map}) fail($sformatf("BIST_FAIL_MAP %h, expected %h", map, expected_map));

    // Both copies of each partition's fail output
    for (int engine = 0; engine < 4; engine++) begin
      ports = engine_fail_ports(engine);
      if (ports !== {2{expected_map[4 * engine +: 4]}})
        fail($sformatf("engine %0d st_bist_fail north %b south %b, expected %b", engine, ports[7:4], ports[3:0],
                       expected_map[4 * engine +: 4]));
    end

    // A fault that never acted proves nothing
    for (int f = 0; f < fault_count; f++) begin
      if (fault_hits[f] == 0)
        fail($sformatf("fault %0d (kind %0d in macro %0d, word %0d) never acted", f, fault_kind[f], fault_macro[f],
                       fault_word[f]));
    end
    fault_count = 0;
  endtask

  // The fail registers of the partitions clear when rst_n is asserted, before the next clock edge
  task automatic reset_with_fails(input logic [15:0] expected_map);
    logic [31:0] value;
    real         cleared_ns;
    step = "rst_n after a failing BIST";
    for (int engine = 0; engine < 4; engine++) begin
      if (engine_fail_ports(engine) !== {2{expected_map[4 * engine +: 4]}})
        fail($sformatf("engine %0d fail outputs %b before rst_n", engine, engine_fail_ports(engine)));
    end

    // On the timed final netlists the reset takes a few ns through both synchronizers to the ports, so
    // the outputs are watched until 0.5 ns before the next edge instead of being sampled once.
    @(posedge clk);
    #(SKEW_NS);
    rst_n = 1'b0;
    cleared_ns = -1.0;
    for (int tenth = 1; tenth <= int'((PERIOD_NS - SKEW_NS - 0.5) * 10.0); tenth++) begin
      #0.1;
      if (cleared_ns < 0.0 && engine_fail_ports(0) === 8'h0 && engine_fail_ports(1) === 8'h0
          && engine_fail_ports(2) === 8'h0 && engine_fail_ports(3) === 8'h0)
        cleared_ns = tenth / 10.0;
    end
    if (cleared_ns >= 0.0) $display("NOTE fail outputs at 0 %0.1f ns after rst_n", cleared_ns);
    for (int engine = 0; engine < 4; engine++) begin
      if (engine_fail_ports(engine) !== 8'h0)
        fail($sformatf("engine %0d fail outputs %b while rst_n is low", engine, engine_fail_ports(engine)));
    end

    repeat (16) @(posedge clk);
    #(SKEW_NS);
    rst_n = 1'b1;
    repeat (20) @(posedge clk);
    axi_read(ADDR_STATUS, value);
    if (value[3:0] !== 4'h0) fail($sformatf("STATUS %h after rst_n, expected bits 0 to 3 clear", value));
    axi_read(ADDR_BIST_FAIL_MAP, value);
    if (value !== 32'h0) fail($sformatf("BIST_FAIL_MAP %h after rst_n", value));
  endtask

  // One fault at a time
  task automatic single_faults();
    // Stuck-at faults
    add_fault(STUCK_AT_0, 0, 8'h11, 5);
    run_bist("stuck-at 0, engine 0 R bank 0", 16'h0001);
    add_fault(STUCK_AT_1, 7, 8'hC8, 63);
    run_bist("stuck-at 1, engine 1 T bank 1", 16'h0080);
    add_fault(STUCK_AT_1, 9, 8'hFF, 0);
    run_bist("stuck-at 1, engine 2 R bank 1", 16'h0200);
    add_fault(STUCK_AT_0, 14, 8'h00, 31);
    run_bist("stuck-at 0, engine 3 T bank 0", 16'h4000);

    // Coupling faults: a rising aggressor bit inverts the victim or forces it to 0
    add_fault(COUPLING_INVERT, 4, 8'h41, 7, 8'h40, 7);
    run_bist("coupling, engine 1 R bank 0", 16'h0010);
    add_fault(COUPLING_FORCE_0, 15, 8'h31, 20, 8'hA0, 20);
    run_bist("coupling, engine 3 T bank 1", 16'h8000);

    // Address faults
    add_fault(ADDRESS_ALIAS, 10, 8'h93, 0, 8'h12);
    run_bist("two addresses on one word, engine 2 T bank 0", 16'h0400);
    add_fault(NEVER_WRITTEN, 1, 8'h7E, 0);
    run_bist("word never written, engine 0 R bank 1", 16'h0002);

    // Victim word 2 lies between its aggressors (words 1 and 5) in the address order, so each up or down
    // element flips it once before reading it. A visit order in which both aggressors come before or both
    // after the victim flips it twice and hides the fault.
    add_fault(COUPLING_INVERT, 3, 8'h02, 5, 8'h01, 5);
    add_fault(COUPLING_INVERT, 3, 8'h02, 5, 8'h05, 5);
    run_bist("linked coupling, engine 0 T bank 1", 16'h0008);
    add_fault(COUPLING_INVERT, 13, 8'h02, 5, 8'h01, 5);
    add_fault(COUPLING_INVERT, 13, 8'h02, 5, 8'h05, 5);
    run_bist("linked coupling, engine 3 R bank 1", 16'h2000);
  endtask

  // Runs
  // +short keeps the first, the four-engine and the last BIST run, for the gate-level simulator.
  bit short_run = 0;

  initial begin
    short_run = $test$plusargs("short");
    repeat (20) @(posedge clk);
    #(SKEW_NS);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (20) @(posedge clk);

    run_bist("fault-free", 16'h0000);
    if (!short_run) single_faults();

    // One fault in every engine, then rst_n
    add_fault(STUCK_AT_1, 2, 8'h80, 17);
    add_fault(NEVER_WRITTEN, 5, 8'h03, 0);
    add_fault(COUPLING_INVERT, 11, 8'hF0, 40, 8'hEF, 40);
    add_fault(STUCK_AT_0, 12, 8'h55, 62);
    run_bist("four engines", 16'h1824);
    reset_with_fails(16'h1824);

    run_bist("fault-free after faults", 16'h0000);

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #(2_000_000);
    fail("watchdog");
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
