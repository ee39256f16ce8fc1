// Self-checking top-level testbench for flagtail, one run per +test=NAME
`timescale 1ns/1ps

module flagtail_tb;

  // Register map
  localparam logic [7:0] ADDR_ID            = 8'h00;
  localparam logic [7:0] ADDR_CTRL          = 8'h04;
  localparam logic [7:0] ADDR_DELTA         = 8'h08;
  localparam logic [7:0] ADDR_SWAP_CAP      = 8'h0C;
  localparam logic [7:0] ADDR_FILL_TIMEOUT  = 8'h10;
  localparam logic [7:0] ADDR_COMMAND       = 8'h14;
  localparam logic [7:0] ADDR_STATUS        = 8'h18;
  localparam logic [7:0] ADDR_BIST_FAIL_MAP = 8'h1C;
  localparam logic [7:0] ADDR_TONES_IN      = 8'h20;
  localparam logic [7:0] ADDR_TONES_OUT     = 8'h24;
  localparam logic [7:0] ADDR_CAP_TONES     = 8'h28;
  localparam logic [7:0] ADDR_FORMAT_TONES  = 8'h2C;
  localparam logic [7:0] ADDR_DROPPED_BEATS = 8'h30;

  localparam logic [31:0] ID_VALUE       = 32'h4C4C_4C01;
  localparam logic [31:0] DELTA_RESET    = 32'hC0;
  localparam logic [31:0] CAP_RESET      = 32'h10;
  localparam logic [31:0] TIMEOUT_RESET  = 32'h3E8;
  localparam logic [31:0] STATUS_RESET   = 32'h10;

  localparam int STATUS_BIST_BUSY    = 0;
  localparam int STATUS_BIST_DONE    = 1;
  localparam int STATUS_BIST_FAIL    = 2;
  localparam int STATUS_BIST_REFUSED = 3;
  localparam int STATUS_IDLE         = 4;
  localparam int STATUS_RESYNC       = 5;

  localparam logic [31:0] COMMAND_BIST_START   = 32'h1;
  localparam logic [31:0] COMMAND_CLEAR_COUNTS = 32'h2;

  localparam logic [1:0] RESP_OKAY   = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;

  // Reset lengths from the interface: 16 core cycles, 8 register cycles
  localparam int CORE_RESET_CYCLES = 16;
  localparam int REG_RESET_CYCLES  = 8;

  // Core reset for the COMMAND cases, long enough for a write 16 cycles before its release
  localparam int COMMAND_RESET_CYCLES = 24;

  // Longest time from a BIST_START handshake to BIST_DONE, or from the release of rst_n for a start that waited
  localparam int BIST_CYCLES = 5200;

  localparam int  MAX_TONES      = 8192;
  localparam int  SLOT_TONES     = 1200;
  localparam int  SLOT_LIMIT     = 66500;
  localparam real TONE_LIMIT     = 168.0 / 4.0;
  localparam int  RAYLEIGH_TONES = 2400;
  localparam int  VIRUS_SLICE    = 8;
  localparam int  AXI_WAIT_LIMIT = 64;
  localparam real SKEW_NS        = 0.2;

  // Clocks and resets
  real     period_ns = 7.518;
  longint  cycle = 0;
  logic    clk = 1'b0;
  logic    reg_clk = 1'b0;
  logic    rst_n = 1'b0;
  logic    reg_rst_n = 1'b0;

  // Design ports
  logic         rin_valid;
  logic         rin_ready;
  logic [63:0]  rin_data;
  logic         rin_last;
  logic         det_valid;
  logic         det_ready;
  logic [127:0] det_data;
  logic [1:0]   det_status;
  logic         det_last;
  logic         s_axil_awvalid;
  logic         s_axil_awready;
  logic [7:0]   s_axil_awaddr;
  logic [2:0]   s_axil_awprot;
  logic         s_axil_wvalid;
  logic         s_axil_wready;
  logic [31:0]  s_axil_wdata;
  logic [3:0]   s_axil_wstrb;
  logic         s_axil_bvalid;
  logic         s_axil_bready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_arvalid;
  logic         s_axil_arready;
  logic [7:0]   s_axil_araddr;
  logic [2:0]   s_axil_arprot;
  logic         s_axil_rvalid;
  logic         s_axil_rready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         test_mode;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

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
    .s_axil_awprot  (s_axil_awprot),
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
    .s_axil_arprot  (s_axil_arprot),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Clock generation
  // reg_clk toggles on every rising clk edge, so its rising edges coincide with every second clk edge.
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      $display("NOTE no +period_ns given, clk runs at %0.3f ns", period_ns);
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
      if (clk) begin
        reg_clk = ~reg_clk;
        cycle++;
      end
    end
  end

  // Errors and run bookkeeping
  string  test_name = "";
  string  step = "power-on reset";
  int     errors = 0;
  longint watchdog_cycles = 20000;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("BENCH FAIL cycle %0d [%s] %s", cycle, step, message);
    else if (errors == 41)
      $display("BENCH FAIL further errors not printed");
  endfunction

  // Vector store
  typedef struct packed {
    logic [3:0][63:0] r_in;
    logic [3:0][63:0] r_out;
    logic [3:0][63:0] t_out;
    logic [1:0]       status;
    logic [7:0]       delta;
    logic [5:0]       cap;
  } tone_t;

  typedef struct {
    int         first;
    int         count;
    logic [7:0] delta;
    logic [5:0] cap;
  } vectors_t;

  tone_t       tones[$];
  vectors_t    vectors[string];
  logic [63:0] image [0:16*MAX_TONES-1];

  task automatic load_vectors(input string name, output vectors_t result);
    string path;
    int    handle;
    int    count;
    logic [63:0] header;
    path = {"tests/cases/", name};
    result.first = tones.size();
    result.count = 0;
    result.delta = '0;
    result.cap = '0;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    $fclose(handle);

    // Word 0 of a tone never has all bits set, so it marks the end of the file, and a short line
    // leaves all-ones words where words 13 to 15 must be 0
    for (int w = 0; w < 16 * MAX_TONES; w++)
      image[w] = '1;
    $readmemh(path, image);
    count = 0;
    while (count < MAX_TONES && image[16*count] != '1)
      count++;
    if (count == 0) fail($sformatf("%s holds no tones", path));
    if (count == MAX_TONES) fail($sformatf("%s holds more than %0d tones", path, MAX_TONES - 1));

    for (int t = 0; t < count; t++) begin
      tone_t tone;
      header = image[16*t];
      if (header[63:26] != 0 || header[19:18] != 0 || header[7:6] != 0
          || image[16*t+13] != 0 || image[16*t+14] != 0 || image[16*t+15] != 0) begin
        fail($sformatf("%s line %0d does not follow the vector format", path, t + 1));
        return;
      end
      for (int j = 0; j < 4; j++) begin
        tone.r_in[j]  = image[16*t+1+j];
        tone.r_out[j] = image[16*t+5+j];
        tone.t_out[j] = image[16*t+9+j];
      end
      tone.status = header[17:16];
      tone.delta = header[15:8];
      tone.cap = header[5:0];
      if (t > 0 && (tone.delta != result.delta || tone.cap != result.cap)) begin
        fail($sformatf("%s line %0d changes D or cap within the file", path, t + 1));
        return;
      end
      result.delta = tone.delta;
      result.cap = tone.cap;
      tones.push_back(tone);
    end
    result.count = count;
    $display("NOTE %s: %0d tones, D %0d, cap %0d", name, count, result.delta, result.cap);
  endtask

  // R stream driver
  typedef struct packed {
    logic [63:0] data;
    logic        last;
    logic [1:0]  beat;
    logic        closes;
    logic        check;
    logic [31:0] tone;
    logic [31:0] gap;
  } beat_t;

  beat_t send_queue[$];
  bit    driver_busy = 0;
  bit    flush_request = 0;
  int    rin_gap_percent = 0;
  bit    rin_last_noise = 0;

  initial begin : r_driver
    beat_t current;
    bit    presenting;
    int    hold;
    presenting = 0;
    hold = 0;
    rin_valid = 1'b0;
    rin_data = '0;
    rin_last = 1'b0;
    forever begin
      @(posedge clk);
      if (rin_valid && rin_ready && rst_n) begin
        r_beat_taken(current, rin_last);
        presenting = 0;
      end

      #(SKEW_NS);
      if (flush_request) begin
        send_queue.delete();
        presenting = 0;
        flush_request = 0;
      end
      if (!presenting && send_queue.size() > 0) begin
        current = send_queue.pop_front();
        presenting = 1;
        hold = current.gap;
        if (rin_gap_percent > 0 && $urandom_range(99) < rin_gap_percent)
          hold += $urandom_range(3, 1);
        if (rin_last_noise && current.beat != 2'd3 && $urandom_range(3) == 0)
          current.last = 1'b1;
      end

      // Idle cycles carry random data so that nothing may depend on it
      if (presenting && hold == 0) begin
        rin_valid = 1'b1;
        rin_data = current.data;
        rin_last = current.last;
      end else begin
        if (presenting) hold--;
        rin_valid = 1'b0;
        rin_data = {$urandom, $urandom};
        rin_last = 1'(rin_last_noise ? $urandom_range(1) : 0);
      end
      driver_busy = presenting;
    end
  end

  // Reference view of the core
  typedef struct packed {
    logic [31:0] tone;
    logic        last;
    logic        check;
  } expect_t;

  expect_t expect_queue[$];
  longint  tone_end_cycles[$];
  longint  slot_start_cycles[$];
  longint  slot_end_cycles[$];
  bit      stress_mode = 0;
  bit      stress_register = 0;
  bit      resync = 0;
  bit      slot_open = 0;
  int      out_beat = 0;
  longint  beats_in = 0;
  longint  det_beats = 0;
  longint  stress_beats_in = 0;
  longint  last_beat_cycle = 0;
  longint  resync_end_cycle = 0;
  int      tones_in_model = 0;
  int      tones_out_model = 0;
  int      cap_tones_model = 0;
  int      format_tones_model = 0;
  int      dropped_model = 0;
  int      tones_in_total = 0;
  int      tones_out_total = 0;
  int      mismatches = 0;
  int      status_sent[4] = '{0, 0, 0, 0};

  function automatic void r_beat_taken(beat_t beat, logic last_pin);
    last_beat_cycle = cycle;
    if (stress_mode) begin
      stress_beats_in++;
      return;
    end
    if (resync) begin
      dropped_model++;
      if (last_pin) begin
        resync = 0;
        resync_end_cycle = cycle;
      end
      return;
    end
    beats_in++;
    if (beat.beat == 2'd0 && !slot_open) begin
      slot_open = 1;
      slot_start_cycles.push_back(cycle);
    end
    if (beat.beat == 2'd3) begin
      expect_t entry;
      entry.tone = beat.tone;
      entry.last = beat.closes;
      entry.check = beat.check;
      expect_queue.push_back(entry);
      tones_in_model++;
      tones_in_total++;
      if (beat.closes) slot_open = 0;
    end
  endfunction

  function automatic void clear_counts_model();
    tones_in_model = 0;
    tones_out_model = 0;
    cap_tones_model = 0;
    format_tones_model = 0;
    dropped_model = 0;
  endfunction

  // Detector stream checks
  typedef enum int { READY_HIGH, READY_RANDOM, READY_LOW } ready_mode_t;
  ready_mode_t det_mode = READY_HIGH;

  initial begin : det_driver
    int burst;
    burst = 0;
    det_ready = 1'b0;
    forever begin
      @(posedge clk);
      #(SKEW_NS);
      case (det_mode)
        READY_HIGH: det_ready = 1'b1;
        READY_LOW:  det_ready = 1'b0;
        default: begin
          if (burst > 0) begin
            burst--;
            det_ready = 1'b0;
          end else if ($urandom_range(299) == 0) begin
            burst = $urandom_range(24, 2);
            det_ready = 1'b0;
          end else begin
            det_ready = 1'($urandom_range(99) >= 30);
          end
        end
      endcase
    end
  end

  function automatic void det_beat_taken();
    expect_t     entry;
    tone_t       tone;
    logic [127:0] expected;
    det_beats++;
    if (stress_mode) return;
    if (expect_queue.size() == 0) begin
      fail($sformatf("det beat with no tone outstanding (beat lost, repeated or invented): det_data %h det_status %b det_last %b",
                     det_data, det_status, det_last));
      return;
    end
    entry = expect_queue[0];
    tone = tones[entry.tone];
    expected = {tone.t_out[out_beat], tone.r_out[out_beat]};
    if (entry.check && (det_data !== expected || det_status !== tone.status)) begin
      mismatches++;
      fail($sformatf("vector %0d beat %0d: det_data %h det_status %b, expected %h status %b",
                     entry.tone, out_beat, det_data, det_status, expected, tone.status));
    end
    if (det_last !== (out_beat == 3 && entry.last))
      fail($sformatf("vector %0d beat %0d: det_last %b, expected %b", entry.tone, out_beat, det_last,
                     out_beat == 3 && entry.last));
    out_beat++;
    if (out_beat == 4) begin
      out_beat = 0;
      void'(expect_queue.pop_front());
      tones_out_model++;
      tones_out_total++;
      cap_tones_model += tone.status[0];
      format_tones_model += tone.status[1];
      tone_end_cycles.push_back(cycle);
      if (entry.last) slot_end_cycles.push_back(cycle);
    end
  endfunction

  bit           det_stalled = 0;
  logic [130:0] det_held;
  logic         rst_n_before = 1'b0;
  longint       rin_ready_low_run = 0;
  longint       rin_ready_cycles = 0;
  longint       det_valid_cycles = 0;

  always @(posedge clk) begin
    if (cycle > 8) begin
      if (!rst_n && rin_ready)
        fail("rin_ready high while rst_n is low: no port may accept a transfer while its logic is in reset");
      if (!rst_n && det_valid)
        fail("det_valid high while rst_n is low: the interface keeps it low while the core is in reset");
      if (rst_n && det_valid && det_ready)
        det_beat_taken();

      // Once det_valid is high, it and the beat stay unchanged until taken
      if (det_stalled && rst_n && rst_n_before) begin
        if (!det_valid)
          fail("det_valid fell before its beat was taken");
        else if ({det_data, det_status, det_last} !== det_held)
          fail($sformatf("det beat changed while det_ready was low: %h became %h", det_held,
                         {det_data, det_status, det_last}));
      end
      det_stalled = rst_n && det_valid && !det_ready;
      det_held = {det_data, det_status, det_last};
    end
    rst_n_before = rst_n;
    rin_ready_low_run = (rst_n && !rin_ready) ? rin_ready_low_run + 1 : 0;
    if (rst_n && rin_ready) rin_ready_cycles++;
    if (rst_n && det_valid) det_valid_cycles++;
  end

  // AXI4-Lite master
  typedef struct packed {
    logic [31:0] data;
    logic [1:0]  resp;
    logic [63:0] take_cycle;
  } response_t;

  response_t   write_responses[$];
  response_t   read_responses[$];
  longint      write_take_cycle = -1;
  longint      read_take_cycle = -1;
  int          writes_waiting = 0;
  int          reads_waiting = 0;
  int          axi_epoch = 0;
  int          axi_writes = 0;
  int          axi_reads = 0;
  bit          axi_phase = 0;
  ready_mode_t response_mode = READY_HIGH;
  bit          b_stalled = 0;
  bit          r_stalled = 0;
  logic [1:0]  b_held;
  logic [33:0] r_held;

  initial begin : axi_ready_driver
    s_axil_bready = 1'b0;
    s_axil_rready = 1'b0;
    forever begin
      @(posedge reg_clk);
      #(SKEW_NS);
      case (response_mode)
        READY_HIGH: begin
          s_axil_bready = 1'b1;
          s_axil_rready = 1'b1;
        end
        READY_LOW: begin
          s_axil_bready = 1'b0;
          s_axil_rready = 1'b0;
        end
        default: begin
          s_axil_bready = 1'($urandom_range(99) >= 30);
          s_axil_rready = 1'($urandom_range(99) >= 30);
        end
      endcase
    end
  end

  always @(posedge reg_clk) begin
    response_t response;
    if (cycle > 8 && !reg_rst_n) begin
      if (s_axil_awready || s_axil_wready || s_axil_arready || s_axil_bvalid || s_axil_rvalid)
        fail($sformatf("AXI handshake output high while reg_rst_n is low (awready %b wready %b arready %b bvalid %b rvalid %b)",
                       s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid));
      write_responses.delete();
      read_responses.delete();
      writes_waiting = 0;
      reads_waiting = 0;
      b_stalled = 0;
      r_stalled = 0;
    end else if (cycle > 8) begin
      if ((s_axil_awvalid && s_axil_awready) != (s_axil_wvalid && s_axil_wready))
        fail($sformatf("write address and data taken apart (awvalid %b awready %b wvalid %b wready %b)",
                       s_axil_awvalid, s_axil_awready, s_axil_wvalid, s_axil_wready));
      if (s_axil_awvalid && s_axil_awready) begin
        writes_waiting++;
        write_take_cycle = cycle;
      end
      if (s_axil_arvalid && s_axil_arready) begin
        reads_waiting++;
        read_take_cycle = cycle;
      end

      if (b_stalled && (!s_axil_bvalid || s_axil_bresp !== b_held))
        fail("write response changed or vanished before bready took it");
      if (r_stalled && (!s_axil_rvalid || {s_axil_rdata, s_axil_rresp} !== r_held))
        fail("read response changed or vanished before rready took it");

      if (s_axil_bvalid && s_axil_bready) begin
        if (writes_waiting == 0) fail("write response without a write");
        writes_waiting--;
        response.data = '0;
        response.resp = s_axil_bresp;
        response.take_cycle = cycle;
        write_responses.push_back(response);
      end
      if (s_axil_rvalid && s_axil_rready) begin
        if (reads_waiting == 0) fail("read response without a read");
        reads_waiting--;
        response.data = s_axil_rdata;
        response.resp = s_axil_rresp;
        response.take_cycle = cycle;
        read_responses.push_back(response);
      end
      if (writes_waiting > 2) fail("more than two write responses waiting in the slave");
      if (reads_waiting > 2) fail("more than two read responses waiting in the slave");

      b_stalled = s_axil_bvalid && !s_axil_bready;
      r_stalled = s_axil_rvalid && !s_axil_rready;
      b_held = s_axil_bresp;
      r_held = {s_axil_rdata, s_axil_rresp};
    end
  end

  // Pins requested by the class code
  typedef struct packed {
    logic        rst_n;
    logic        reg_rst_n;
    logic        awvalid;
    logic [7:0]  awaddr;
    logic [2:0]  awprot;
    logic        wvalid;
    logic [31:0] wdata;
    logic [3:0]  wstrb;
    logic        arvalid;
    logic [7:0]  araddr;
    logic [2:0]  arprot;
  } requested_pins_t;

  requested_pins_t requested = '0;

  // The class code only requests pin values, and this process copies them just after every clk edge.
  // A pin written from a class method directly does not wake the design's combinational logic in Verilator.
  initial begin : pin_driver
    forever begin
      @(clk);
      #(2 * SKEW_NS);
      rst_n = requested.rst_n;
      reg_rst_n = requested.reg_rst_n;
      s_axil_awvalid = requested.awvalid;
      s_axil_awaddr = requested.awaddr;
      s_axil_awprot = requested.awprot;
      s_axil_wvalid = requested.wvalid;
      s_axil_wdata = requested.wdata;
      s_axil_wstrb = requested.wstrb;
      s_axil_arvalid = requested.arvalid;
      s_axil_araddr = requested.araddr;
      s_axil_arprot = requested.arprot;
    end
  end

  // Register accesses go through one server process, which keeps every call site small
  typedef struct {
    bit          write;
    logic [7:0]  address;
    logic [31:0] data;
    logic [3:0]  strobe;
    bit          phase;
    bit          check_resp;
    bit          check_data;
    logic [1:0]  expected_resp;
    logic [31:0] expected;
    string       name;
  } axi_request_t;

  axi_request_t axi_requests[$];
  int           axi_done = 0;
  logic [31:0]  axi_data;
  logic [1:0]   axi_resp;

  // Procedures shared by the runs sit in a class, so that Verilator keeps one copy of each
  class Sequences;

    static task axi_drive_point(input bit phase);
      if (phase) @(negedge reg_clk);
      else @(posedge reg_clk);
      #(SKEW_NS);
    endtask

    static task axi_idle_write();
      requested.awvalid = 1'b0;
      requested.wvalid = 1'b0;
      requested.awaddr = 8'($urandom);
      requested.wdata = $urandom;
      requested.wstrb = 4'($urandom);
      requested.awprot = 3'($urandom);
    endtask

    static task axi_idle_read();
      requested.arvalid = 1'b0;
      requested.araddr = 8'($urandom);
      requested.arprot = 3'($urandom);
    endtask

    // Waits for the edge that takes the presented write, then drops the valids after the edge
    static task axi_take_write(input bit phase);
      int waited;
      waited = 0;
      forever begin
        @(posedge reg_clk);
        if (s_axil_awready && s_axil_wready && s_axil_awvalid && s_axil_wvalid) break;
        if (++waited > AXI_WAIT_LIMIT) begin
          fail($sformatf("write to %h not taken in %0d register cycles", s_axil_awaddr, AXI_WAIT_LIMIT));
          break;
        end
      end
      axi_writes++;
      if (phase) @(negedge reg_clk);
      #(SKEW_NS);
      axi_idle_write();
    endtask

    static task axi_issue_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                   input bit phase);
      axi_drive_point(phase);
      requested.awvalid = 1'b1;
      requested.awaddr = address;
      requested.awprot = 3'($urandom);
      requested.wvalid = 1'b1;
      requested.wdata = data;
      requested.wstrb = strobe;
      axi_take_write(phase);
    endtask

    static task axi_take_read(input bit phase);
      int waited;
      waited = 0;
      forever begin
        @(posedge reg_clk);
        if (s_axil_arready && s_axil_arvalid) break;
        if (++waited > AXI_WAIT_LIMIT) begin
          fail($sformatf("read of %h not taken in %0d register cycles", s_axil_araddr, AXI_WAIT_LIMIT));
          break;
        end
      end
      axi_reads++;
      if (phase) @(negedge reg_clk);
      #(SKEW_NS);
      axi_idle_read();
    endtask

    static task axi_issue_read(input logic [7:0] address, input bit phase);
      axi_drive_point(phase);
      requested.arvalid = 1'b1;
      requested.araddr = address;
      requested.arprot = 3'($urandom);
      axi_take_read(phase);
    endtask

    // A register reset between the take and the response drops the response, which the epoch shows
    static task axi_write_response(input int epoch, output response_t response, output bit ok);
      int waited;
      waited = 0;
      ok = 0;
      forever begin
        if (write_responses.size() > 0) begin
          response = write_responses.pop_front();
          ok = 1;
          return;
        end
        if (axi_epoch != epoch) return;
        @(posedge reg_clk);
        #(SKEW_NS);
        if (++waited > 4 * AXI_WAIT_LIMIT) begin
          fail("write response missing");
          return;
        end
      end
    endtask

    static task axi_read_response(input int epoch, output response_t response, output bit ok);
      int waited;
      waited = 0;
      ok = 0;
      forever begin
        if (read_responses.size() > 0) begin
          response = read_responses.pop_front();
          ok = 1;
          return;
        end
        if (axi_epoch != epoch) return;
        @(posedge reg_clk);
        #(SKEW_NS);
        if (++waited > 4 * AXI_WAIT_LIMIT) begin
          fail("read response missing");
          return;
        end
      end
    endtask

    static task axi_transfer(input axi_request_t request);
      int ticket;
      ticket = axi_done + axi_requests.size();
      axi_requests.push_back(request);
      while (axi_done <= ticket) begin
        @(posedge clk);
        #(SKEW_NS);
      end
    endtask

    static task axi_write(input logic [7:0] address, input logic [31:0] data,
                             input logic [1:0] expected_resp = RESP_OKAY, input logic [3:0] strobe = 4'hF);
      axi_request_t request;
      request.write = 1;
      request.address = address;
      request.data = data;
      request.strobe = strobe;
      request.phase = axi_phase;
      request.check_resp = 1;
      request.check_data = 0;
      request.expected_resp = expected_resp;
      request.expected = 0;
      request.name = $sformatf("%h", address);
      axi_transfer(request);
    endtask

    static task axi_read(input logic [7:0] address, output logic [31:0] data, output logic [1:0] resp);
      axi_request_t request;
      request.write = 0;
      request.address = address;
      request.data = 0;
      request.strobe = 0;
      request.phase = axi_phase;
      request.check_resp = 0;
      request.check_data = 0;
      request.expected_resp = RESP_OKAY;
      request.expected = 0;
      request.name = "";
      axi_transfer(request);
      data = axi_data;
      resp = axi_resp;
    endtask

    static task check_register(input logic [7:0] address, input logic [31:0] expected, input string name,
                                  input logic [1:0] expected_resp = RESP_OKAY);
      axi_request_t request;
      request.write = 0;
      request.address = address;
      request.data = 0;
      request.strobe = 0;
      request.phase = axi_phase;
      request.check_resp = 1;
      request.check_data = 1;
      request.expected_resp = expected_resp;
      request.expected = expected;
      request.name = name;
      axi_transfer(request);
    endtask

    static task read_status(output logic [31:0] value);
      logic [1:0] resp;
      axi_read(ADDR_STATUS, value, resp);
      if (resp !== RESP_OKAY) fail($sformatf("STATUS read answered %0d", resp));
    endtask

    static task configure(input logic [7:0] delta, input logic [5:0] cap);
      axi_write(ADDR_DELTA, {24'h0, delta});
      axi_write(ADDR_SWAP_CAP, {26'h0, cap});
    endtask

    static task command(input logic [31:0] bits);
      axi_write(ADDR_COMMAND, bits);
      if (bits[1]) begin
        clear_counts_model();
        wait_cycles(8);
      end
    endtask

    // Resets
    static task core_reset_event(input bit alone);
      expect_queue.delete();
      out_beat = 0;
      slot_open = 0;
      clear_counts_model();
      resync = alone;
      if (!stress_register) stress_mode = 0;
    endtask

    static task reg_reset_event();
      axi_epoch++;
      stress_register = 0;
    endtask

    static task reset_core_alone(input bit phase = 0);
      if (phase) @(negedge reg_clk);
      else @(posedge reg_clk);
      #(SKEW_NS);
      requested.rst_n = 1'b0;
      core_reset_event(1);
      repeat (CORE_RESET_CYCLES) @(posedge clk);
      #(SKEW_NS);
      requested.rst_n = 1'b1;
    endtask

    static task reset_registers_alone(input bit phase = 0);
      if (phase) @(negedge reg_clk);
      else @(posedge reg_clk);
      #(SKEW_NS);
      requested.reg_rst_n = 1'b0;
      reg_reset_event();
      repeat (2 * REG_RESET_CYCLES) @(posedge clk);
      #(SKEW_NS);
      requested.reg_rst_n = 1'b1;
    endtask

    // Both together: the upstream unit restarts, and reg_rst_n is released reg_delay clk cycles after rst_n.
    // A negative delay releases reg_rst_n first. Six or more cycles early it no longer counts as a power-on
    // reset, and two to five cycles early may go either way, so no run uses that band.
    static task reset_both(input int reg_delay = 0, input bit phase = 0);
      if (phase) @(negedge reg_clk);
      else @(posedge reg_clk);
      #(SKEW_NS);
      requested.rst_n = 1'b0;
      requested.reg_rst_n = 1'b0;
      flush_request = 1;
      core_reset_event(reg_delay <= -6);
      reg_reset_event();
      repeat (CORE_RESET_CYCLES) @(posedge clk);
      #(SKEW_NS);
      if (reg_delay < 0) begin
        requested.reg_rst_n = 1'b1;
        repeat (-reg_delay) @(posedge clk);
        #(SKEW_NS);
        requested.rst_n = 1'b1;
      end else begin
        requested.rst_n = 1'b1;
        repeat (reg_delay) @(posedge clk);
        if (reg_delay > 0) #(SKEW_NS);
        requested.reg_rst_n = 1'b1;
      end
    endtask

    // Power-on reset holds both resets for exactly the minimum length from time 0
    static task power_on();
      repeat (CORE_RESET_CYCLES) @(posedge clk);
      #(period_ns / 2.0);
      requested.rst_n = 1'b1;
      requested.reg_rst_n = 1'b1;
    endtask

    // Traffic helpers
    static task queue_slot(input vectors_t vectors, input int start, input int count, input bit with_last = 1,
                              input bit timeout_close = 0, input int gap_before = 0,
                              input int gap_tone = -1, input int gap_beat = 0, input int gap_cycles = 0);
      beat_t beat;
      if (vectors.count == 0) begin
        fail("no vectors to send");
        return;
      end
      for (int k = 0; k < count; k++) begin
        int index;
        index = vectors.first + (start + k) % vectors.count;
        for (int j = 0; j < 4; j++) begin
          beat.data = tones[index].r_in[j];
          beat.beat = 2'(j);
          beat.tone = index;
          beat.check = 1'b1;
          beat.last = with_last && k == count - 1 && j == 3;
          beat.closes = (with_last || timeout_close) && k == count - 1;
          beat.gap = 0;
          if (k == 0 && j == 0) beat.gap = gap_before;
          if (k == gap_tone && j == gap_beat) beat.gap = gap_cycles;
          send_queue.push_back(beat);
        end
      end
    endtask

    static task queue_tones(input int indices[$]);
      beat_t beat;
      foreach (indices[k])
        for (int j = 0; j < 4; j++) begin
          beat.data = tones[indices[k]].r_in[j];
          beat.beat = 2'(j);
          beat.tone = indices[k];
          beat.check = 1'b1;
          beat.last = k == indices.size() - 1 && j == 3;
          beat.closes = k == indices.size() - 1;
          beat.gap = 0;
          send_queue.push_back(beat);
        end
    endtask

    // Main-thread waits end just after an edge, once the driver and monitors have handled it
    static task next_cycle();
      @(posedge clk);
      #(SKEW_NS);
    endtask

    static task wait_cycles(input int count);
      repeat (count) next_cycle();
    endtask

    static task wait_sent(input int limit);
      int waited;
      waited = 0;
      while (send_queue.size() > 0 || driver_busy) begin
        next_cycle();
        if (++waited > limit) begin
          fail($sformatf("%0d beats still unsent after %0d cycles", send_queue.size(), limit));
          return;
        end
      end
    endtask

    static task wait_drained(input int limit);
      int waited;
      waited = 0;
      while (send_queue.size() > 0 || driver_busy || expect_queue.size() > 0) begin
        next_cycle();
        if (++waited > limit) begin
          fail($sformatf("%0d tones still expected after %0d cycles", expect_queue.size(), limit));
          return;
        end
      end
    endtask

    static task wait_beats(input longint target, input int limit);
      int waited;
      waited = 0;
      while (beats_in < target) begin
        next_cycle();
        if (++waited > limit) begin
          fail($sformatf("beat %0d not accepted after %0d cycles", target, limit));
          return;
        end
      end
    endtask

    static task wait_status(input int bit_index, input bit value, input int limit, output logic [31:0] status);
      longint start;
      start = cycle;
      forever begin
        read_status(status);
        if (status[bit_index] === value) return;
        if (cycle - start > limit) begin
          fail($sformatf("STATUS bit %0d not %0d after %0d cycles (STATUS %h)", bit_index, value, limit, status));
          return;
        end
        wait_cycles(8);
      end
    endtask

    static task check_counters();
      check_register(ADDR_TONES_IN, tones_in_model, "TONES_IN");
      check_register(ADDR_TONES_OUT, tones_out_model, "TONES_OUT");
      check_register(ADDR_CAP_TONES, cap_tones_model, "CAP_TONES");
      check_register(ADDR_FORMAT_TONES, format_tones_model, "FORMAT_TONES");
      check_register(ADDR_DROPPED_BEATS, dropped_model, "DROPPED_BEATS");
    endtask

    static task check_idle();
      logic [31:0] status;
      wait_cycles(16);
      read_status(status);
      if (status[STATUS_IDLE] !== 1'b1 || status[STATUS_RESYNC] !== 1'b0 || status[STATUS_BIST_BUSY] !== 1'b0)
        fail($sformatf("STATUS %h after the block drained, expected IDLE set, RESYNC and BIST_BUSY clear", status));
    endtask

    // Run: rayleigh
    static task run_rayleigh();
      vectors_t rayleigh;
      int       count;
      int       sent;
      real      rate;
      longint   slot_cycles;
      rayleigh = vectors["rayleigh.hex"];
      count = rayleigh.count < RAYLEIGH_TONES ? rayleigh.count : RAYLEIGH_TONES;
      if (count < SLOT_TONES) begin
        fail($sformatf("rayleigh.hex holds %0d tones, %0d are needed for the slot check", rayleigh.count, SLOT_TONES));
        return;
      end
      if (errors > 0) return;
      watchdog_cycles = 128 * count + 20000;

      // Stream offered from the first cycle after reset when the vectors use the reset values
      step = "stream";
      if (rayleigh.delta != DELTA_RESET[7:0] || rayleigh.cap != CAP_RESET[5:0]) begin
        power_on();
        configure(rayleigh.delta, rayleigh.cap);
      end
      sent = 0;
      while (sent < count) begin
        int length;
        length = (count - sent) < SLOT_TONES ? count - sent : SLOT_TONES;
        queue_slot(rayleigh, sent, length);
        sent += length;
      end
      if (rst_n === 1'b0) power_on();
      wait_drained(128 * count + 10000);

      step = "figures";
      if (tone_end_cycles.size() != count || slot_start_cycles.size() == 0 || slot_end_cycles.size() == 0) begin
        fail("stream incomplete, no figures");
        return;
      end
      rate = real'(tone_end_cycles[count - 1] - tone_end_cycles[255]) / real'(count - 256);
      slot_cycles = slot_end_cycles[0] - slot_start_cycles[0] + 1;
      $display("FIGURE cycles_per_tone %0.2f", rate);
      $display("FIGURE slot_cycles %0d", slot_cycles);
      // Each engine may take 168 cycles a tone on average, so four of them deliver one every 42
      if (rate > TONE_LIMIT)
        fail($sformatf("%0.2f cycles a tone after tone 256, limit %0.2f", rate, TONE_LIMIT));
      if (slot_cycles > SLOT_LIMIT)
        fail($sformatf("the first 1,200-tone slot took %0d cycles from first beat in to det_last, limit %0d",
                       slot_cycles, SLOT_LIMIT));
      check_counters();
      check_idle();
    endtask

    // Run: virus
    static task run_virus();
      vectors_t virus;
      int       window;
      int       warmup;
      longint   rin_beats;
      longint   det_window_beats;
      real      from_ns;
      real      to_ns;
      bit       ready_dropped;
      bit       valid_dropped;
      virus = vectors["virus.hex"];
      if (virus.count > 0 && (virus.delta != 8'd255 || virus.cap != 6'd63))
        fail($sformatf("virus.hex is written for D %0d and cap %0d, the power workload runs at 255 and 63",
                       virus.delta, virus.cap));
      warmup = 2048;
      window = 8192;
      if (errors > 0) return;
      watchdog_cycles = warmup + window + 4000;
      power_on();

      step = "stress on";
      configure(8'd255, 6'd63);
      stress_register = 1;
      stress_mode = 1;
      axi_write(ADDR_CTRL, 32'h1);
      det_mode = READY_HIGH;
      queue_slot(virus, 0, (warmup + window + 1024) / 4, 0);
      wait_cycles(warmup);

      // Power window
      step = "power window";
      rin_beats = 0;
      det_window_beats = 0;
      ready_dropped = 0;
      valid_dropped = 0;
      @(posedge clk);
      from_ns = $realtime;
      for (int c = 0; c < window; c++) begin
        if (c > 0) @(posedge clk);
        if (rin_valid && rin_ready) rin_beats++;
        if (det_valid && det_ready) det_window_beats++;
        if (!rin_ready && !ready_dropped) begin
          ready_dropped = 1;
          fail("rin_ready low in stress mode, where it stays high");
        end
        if (!det_valid && !valid_dropped) begin
          valid_dropped = 1;
          fail("det_valid low in stress mode, where it stays high");
        end
      end
      to_ns = $realtime;
      $display("FIGURE virus_from_ns %0.3f", from_ns);
      $display("FIGURE virus_to_ns %0.3f", to_ns);
      $display("FIGURE virus_rin_fraction %0.4f", real'(rin_beats) / real'(window));
      $display("FIGURE virus_det_fraction %0.4f", real'(det_window_beats) / real'(window));
      $display("NOTE bank access fractions are inside the design and are not measured here");
      flush_request = 1;
      wait_cycles(4);
    endtask

    // Run: backpressure
    static task run_backpressure();
      vectors_t    rayleigh;
      logic [31:0] value;
      logic [31:0] previous_tones;
      logic [1:0]  resp;
      int          sizes[4];
      int          start;
      rayleigh = vectors["rayleigh.hex"];
      if (errors > 0) return;
      watchdog_cycles = 40000;
      sizes = '{70, 1, 129, 40};
      start = 0;
      foreach (sizes[s]) begin
        queue_slot(rayleigh, start, sizes[s]);
        start += sizes[s];
      end
      det_mode = READY_RANDOM;
      response_mode = READY_RANDOM;
      rin_gap_percent = 20;
      power_on();

      // Register traffic alongside the streams
      step = "traffic with backpressure";
      previous_tones = 0;
      while (send_queue.size() > 0 || driver_busy || expect_queue.size() > 0) begin
        axi_phase = 1'($urandom_range(1));
        axi_read(ADDR_TONES_IN, value, resp);
        if (resp !== RESP_OKAY) fail("TONES_IN read failed under backpressure");
        else if (value < previous_tones) fail($sformatf("TONES_IN went back from %0d to %0d", previous_tones, value));
        else previous_tones = value;
        check_register(ADDR_DELTA, DELTA_RESET, "DELTA");
        axi_write(ADDR_FILL_TIMEOUT, TIMEOUT_RESET);
        if (cycle > watchdog_cycles - 2000) break;
      end
      wait_drained(20000);
      rin_gap_percent = 0;
      det_mode = READY_HIGH;
      step = "counters";
      check_counters();
      check_idle();
    endtask

    // Run: config
    static task run_config();
      vectors_t cap0;
      vectors_t cap1;
      vectors_t high;
      vectors_t low;
      vectors_t rayleigh;
      int       count;
      cap0 = vectors["cap0.hex"];
      cap1 = vectors["cap1.hex"];
      rayleigh = vectors["rayleigh.hex"];
      high = vectors["corner_delta255.hex"];
      low = vectors["corner_delta0.hex"];
      if (errors > 0) return;
      watchdog_cycles = 30000;
      power_on();

      // Slot A takes the values written just before its first beat
      step = "slot A";
      det_mode = READY_RANDOM;
      configure(cap0.delta, cap0.cap);
      count = cap0.count < 48 ? cap0.count : 48;
      queue_slot(cap0, 0, count);
      queue_slot(cap1, 0, cap1.count < 48 ? cap1.count : 48);
      queue_slot(rayleigh, 0, 48);

      // Slot B values are written just after the first beat of slot A
      while (slot_start_cycles.size() < 1) next_cycle();
      axi_phase = 1;
      configure(cap1.delta, cap1.cap);
      axi_phase = 0;

      // Slot C values are written just after the first beat of slot B
      step = "slot B";
      while (slot_start_cycles.size() < 2) next_cycle();
      configure(DELTA_RESET[7:0], CAP_RESET[5:0]);
      step = "slot C";
      wait_drained(25000);

      // D changes too: slot D at 255 written in a gap, slot E at 0 written during slot D
      step = "slot D";
      configure(high.delta, high.cap);
      queue_slot(high, 0, high.count);
      queue_slot(low, 0, low.count);
      while (slot_start_cycles.size() < 4) next_cycle();
      configure(low.delta, low.cap);
      step = "slot E";
      while (slot_start_cycles.size() < 5) next_cycle();
      axi_write(ADDR_DELTA, 32'hFF);
      axi_write(ADDR_SWAP_CAP, 32'h3F);
      wait_drained(20000);
      check_register(ADDR_DELTA, 32'hFF, "DELTA");
      check_register(ADDR_SWAP_CAP, 32'h3F, "SWAP_CAP");
      check_counters();
      check_idle();
    endtask

    // Run: axi
    typedef struct {
      logic [31:0] ctrl;
      logic [31:0] delta;
      logic [31:0] cap;
      logic [31:0] timeout;
    } register_model_t;

    static function logic [31:0] apply_strobe(logic [31:0] old, logic [31:0] data, logic [3:0] strobe);
      logic [31:0] result;
      result = old;
      for (int b = 0; b < 4; b++)
        if (strobe[b]) result[8*b +: 8] = data[8*b +: 8];
      return result;
    endfunction

    static task check_same_cycle(input logic [7:0] address, input logic [31:0] old_value,
                                    input logic [31:0] new_value, input bit phase, inout int met);
      response_t read_response;
      response_t write_response;
      bit        read_ok;
      bit        write_ok;
      int        epoch;
      epoch = axi_epoch;
      axi_drive_point(phase);
      requested.awvalid = 1'b1;
      requested.awaddr = address;
      requested.wvalid = 1'b1;
      requested.wdata = new_value;
      requested.wstrb = 4'hF;
      requested.arvalid = 1'b1;
      requested.araddr = address;
      fork
        axi_take_write(phase);
        axi_take_read(phase);
      join
      axi_write_response(epoch, write_response, write_ok);
      axi_read_response(epoch, read_response, read_ok);
      if (!write_ok || !read_ok) return;
      if (write_take_cycle == read_take_cycle) begin
        met++;
        if (read_response.data !== old_value)
          fail($sformatf("read and write of %h taken in one cycle: read %h, expected the old value %h",
                         address, read_response.data, old_value));
      end else if (read_take_cycle < write_take_cycle && read_response.data !== old_value) begin
        fail($sformatf("read of %h taken before the write returned %h, expected %h", address, read_response.data,
                       old_value));
      end else if (read_take_cycle > write_take_cycle && read_response.data !== new_value) begin
        fail($sformatf("read of %h taken after the write returned %h, expected %h", address, read_response.data,
                       new_value));
      end
    endtask

    static task bist_acts_once(input bit phase);
      logic [31:0] status;
      axi_phase = phase;
      command(COMMAND_BIST_START);
      axi_phase = 0;
      wait_status(STATUS_BIST_BUSY, 1, 200, status);
      wait_cycles(40);
      read_status(status);
      if (status[STATUS_BIST_REFUSED] !== 1'b0)
        fail($sformatf("one BIST_START at phase %0d acted twice (STATUS %h, BIST_REFUSED set)", phase, status));
      reset_both();
    endtask

    static task run_axi();
      vectors_t        rayleigh;
      register_model_t model;
      logic [31:0]     value;
      logic [31:0]     data;
      logic [31:0]     status;
      logic [1:0]      resp;
      logic [3:0]      strobe;
      logic [7:0]      address;
      logic [7:0]      read_only[8];
      int              met;
      int              epoch;
      response_t       response;
      bit              ok;
      rayleigh = vectors["rayleigh.hex"];
      if (errors > 0) return;
      watchdog_cycles = 30000;

      // First access in the first register cycle after reset
      fork
        power_on();
        begin
          @(posedge reg_clk);
          #(SKEW_NS);
          requested.arvalid = 1'b1;
          requested.araddr = ADDR_ID;
        end
      join
      epoch = axi_epoch;
      step = "first read after reset";
      axi_take_read(0);
      axi_read_response(epoch, response, ok);
      if (!ok || response.resp !== RESP_OKAY || response.data !== ID_VALUE)
        fail($sformatf("first read after reset returned %h resp %0d, expected ID %h", response.data, response.resp,
                       ID_VALUE));

      // Reset values
      step = "reset values";
      wait_cycles(20);
      check_register(ADDR_ID, ID_VALUE, "ID");
      check_register(ADDR_CTRL, 32'h0, "CTRL");
      check_register(ADDR_DELTA, DELTA_RESET, "DELTA");
      check_register(ADDR_SWAP_CAP, CAP_RESET, "SWAP_CAP");
      check_register(ADDR_FILL_TIMEOUT, TIMEOUT_RESET, "FILL_TIMEOUT");
      check_register(ADDR_COMMAND, 32'h0, "COMMAND");
      check_register(ADDR_STATUS, STATUS_RESET, "STATUS");
      check_register(ADDR_BIST_FAIL_MAP, 32'h0, "BIST_FAIL_MAP");
      check_counters();

      // Read-write registers and unused bits
      step = "read-write registers";
      axi_write(ADDR_DELTA, 32'hFFFF_FFA5);
      check_register(ADDR_DELTA, 32'hA5, "DELTA");
      axi_write(ADDR_SWAP_CAP, 32'hFFFF_FFFF);
      check_register(ADDR_SWAP_CAP, 32'h3F, "SWAP_CAP");
      axi_write(ADDR_FILL_TIMEOUT, 32'hFFFF_FFFF);
      check_register(ADDR_FILL_TIMEOUT, 32'hFFFF, "FILL_TIMEOUT");
      axi_write(ADDR_CTRL, 32'hFFFF_FFFE);
      check_register(ADDR_CTRL, 32'h0, "CTRL");

      // Byte strobes
      step = "write strobes";
      axi_write(ADDR_DELTA, 32'h11);
      axi_write(ADDR_DELTA, 32'h22, RESP_OKAY, 4'b0000);
      check_register(ADDR_DELTA, 32'h11, "DELTA after a write without strobes");
      axi_write(ADDR_FILL_TIMEOUT, 32'h1234);
      axi_write(ADDR_FILL_TIMEOUT, 32'hABCD, RESP_OKAY, 4'b0010);
      check_register(ADDR_FILL_TIMEOUT, 32'hAB34, "FILL_TIMEOUT after an upper-byte write");
      axi_write(ADDR_FILL_TIMEOUT, 32'h5678, RESP_OKAY, 4'b1101);
      check_register(ADDR_FILL_TIMEOUT, 32'hAB78, "FILL_TIMEOUT after a lower-byte write");

      // Read-only and write-only registers, unmapped addresses, ignored address bits
      step = "read-only and unmapped";
      read_only = '{ADDR_ID, ADDR_STATUS, ADDR_BIST_FAIL_MAP, ADDR_TONES_IN, ADDR_TONES_OUT, ADDR_CAP_TONES,
                    ADDR_FORMAT_TONES, ADDR_DROPPED_BEATS};
      foreach (read_only[r]) axi_write(read_only[r], 32'hFFFF_FFFF, RESP_SLVERR);
      check_register(ADDR_ID, ID_VALUE, "ID after a write");
      check_register(ADDR_STATUS, STATUS_RESET, "STATUS after a write");
      check_register(ADDR_BIST_FAIL_MAP, 32'h0, "BIST_FAIL_MAP after a write");
      check_counters();
      check_register(ADDR_COMMAND, 32'h0, "COMMAND");
      foreach (read_only[r]) begin
        address = 8'h34 + 8'(r * 28);
        check_register(address, 32'h0, $sformatf("unmapped %h", address), RESP_SLVERR);
        axi_write(address, 32'hFFFF_FFFF, RESP_SLVERR);
      end
      check_register(8'hFC, 32'h0, "unmapped FC", RESP_SLVERR);
      check_register(ADDR_DELTA | 8'h3, 32'h11, "DELTA at offset 0x0B");
      axi_write(ADDR_SWAP_CAP | 8'h2, 32'h05);
      check_register(ADDR_SWAP_CAP, 32'h05, "SWAP_CAP written at offset 0x0E");
      check_register(ADDR_DELTA, 32'h11, "DELTA after unmapped writes");
      check_register(ADDR_FILL_TIMEOUT, 32'hAB78, "FILL_TIMEOUT after unmapped writes");

      // A read and a write of one register meeting in one cycle, at both phases
      step = "read and write in one cycle";
      met = 0;
      check_same_cycle(ADDR_DELTA, 32'h11, 32'h5A, 0, met);
      check_same_cycle(ADDR_DELTA, 32'h5A, 32'h3C, 1, met);
      check_same_cycle(ADDR_FILL_TIMEOUT, 32'hAB78, 32'h0777, 0, met);
      check_same_cycle(ADDR_SWAP_CAP, 32'h05, 32'h2A, 1, met);
      if (met == 0) fail("no read and write of one register could be made to meet in one cycle");

      // Address without data and data without address
      step = "split write";
      axi_drive_point(0);
      requested.awvalid = 1'b1;
      requested.awaddr = ADDR_DELTA;
      wait_cycles(12);
      axi_drive_point(1);
      requested.wvalid = 1'b1;
      requested.wdata = 32'h44;
      requested.wstrb = 4'hF;
      epoch = axi_epoch;
      axi_take_write(1);
      axi_write_response(epoch, response, ok);
      axi_drive_point(1);
      requested.wvalid = 1'b1;
      requested.wdata = 32'h66;
      requested.wstrb = 4'hF;
      wait_cycles(12);
      axi_drive_point(0);
      requested.awvalid = 1'b1;
      requested.awaddr = ADDR_DELTA;
      axi_take_write(0);
      axi_write_response(epoch, response, ok);
      check_register(ADDR_DELTA, 32'h66, "DELTA after split writes");

      // Responses held back: at most two wait in the slave
      step = "held responses";
      response_mode = READY_LOW;
      wait_cycles(4);
      fork
        begin
          axi_issue_write(ADDR_DELTA, 32'h01, 4'hF, 0);
          axi_issue_write(ADDR_DELTA, 32'h02, 4'hF, 0);
          axi_issue_write(ADDR_DELTA, 32'h03, 4'hF, 0);
        end
        begin
          axi_issue_read(ADDR_ID, 1);
          axi_issue_read(ADDR_DELTA, 1);
          axi_issue_read(ADDR_ID, 1);
        end
        begin
          wait_cycles(60);
          response_mode = READY_RANDOM;
        end
      join
      for (int k = 0; k < 3; k++) begin
        axi_write_response(epoch, response, ok);
        if (ok && response.resp !== RESP_OKAY) fail("held write answered with an error");
        axi_read_response(epoch, response, ok);
        if (ok && response.resp !== RESP_OKAY) fail("held read answered with an error");
      end
      response_mode = READY_HIGH;
      check_register(ADDR_DELTA, 32'h03, "DELTA after held writes");

      // Back-to-back writes and reads in consecutive register cycles
      step = "consecutive transfers";
      axi_drive_point(0);
      requested.awvalid = 1'b1;
      requested.wvalid = 1'b1;
      requested.awaddr = ADDR_DELTA;
      requested.wdata = 32'h77;
      requested.wstrb = 4'hF;
      @(posedge reg_clk);
      while (!(s_axil_awready && s_axil_wready)) @(posedge reg_clk);
      axi_writes++;
      #(SKEW_NS);
      requested.awaddr = ADDR_SWAP_CAP;
      requested.wdata = 32'h09;
      axi_take_write(0);
      for (int k = 0; k < 2; k++) begin
        axi_write_response(epoch, response, ok);
        if (ok && response.resp !== RESP_OKAY) fail("back-to-back write answered with an error");
      end
      check_register(ADDR_DELTA, 32'h77, "DELTA after back-to-back writes");
      check_register(ADDR_SWAP_CAP, 32'h09, "SWAP_CAP after back-to-back writes");

      // Random register traffic against a model, both phases, random response backpressure
      step = "random register traffic";
      response_mode = READY_RANDOM;
      model.ctrl = 0;
      model.delta = 32'h77;
      model.cap = 32'h09;
      axi_read(ADDR_FILL_TIMEOUT, model.timeout, resp);
      for (int k = 0; k < 60; k++) begin
        logic [31:0] expected;
        logic [1:0]  expected_resp;
        int          pick;
        axi_phase = 1'($urandom_range(1));
        pick = $urandom_range(15);
        address = pick < 13 ? 8'(4 * pick) : 8'(8'h34 + 4 * $urandom_range(50));
        data = $urandom;
        strobe = 4'($urandom);
        if ($urandom_range(1) == 0) begin
          expected_resp = RESP_OKAY;
          case (address)
            ADDR_CTRL:         begin data[0] = 1'b0; model.ctrl = apply_strobe(model.ctrl, data, strobe) & 32'h1; end
            ADDR_DELTA:        model.delta = apply_strobe(model.delta, data, strobe) & 32'hFF;
            ADDR_SWAP_CAP:     model.cap = apply_strobe(model.cap, data, strobe) & 32'h3F;
            ADDR_FILL_TIMEOUT: model.timeout = apply_strobe(model.timeout, data, strobe) & 32'hFFFF;
            ADDR_COMMAND:      data = 0;
            default:           expected_resp = RESP_SLVERR;
          endcase
          axi_write(address, data, expected_resp, strobe);
        end else begin
          expected_resp = RESP_OKAY;
          case (address)
            ADDR_ID:            expected = ID_VALUE;
            ADDR_CTRL:          expected = model.ctrl;
            ADDR_DELTA:         expected = model.delta;
            ADDR_SWAP_CAP:      expected = model.cap;
            ADDR_FILL_TIMEOUT:  expected = model.timeout;
            ADDR_STATUS:        expected = STATUS_RESET;
            ADDR_COMMAND, ADDR_BIST_FAIL_MAP, ADDR_TONES_IN, ADDR_TONES_OUT, ADDR_CAP_TONES, ADDR_FORMAT_TONES,
            ADDR_DROPPED_BEATS: expected = 0;
            default: begin
              expected = 0;
              expected_resp = RESP_SLVERR;
            end
          endcase
          check_register(address, expected, $sformatf("register %h", address), expected_resp);
        end
      end
      axi_phase = 0;
      response_mode = READY_HIGH;

      // Counters and CLEAR_COUNTS at both phases
      step = "clear counts";
      configure(DELTA_RESET[7:0], CAP_RESET[5:0]);
      axi_write(ADDR_FILL_TIMEOUT, TIMEOUT_RESET);
      queue_slot(rayleigh, 0, 8);
      wait_drained(5000);
      check_counters();
      axi_phase = 1;
      command(COMMAND_CLEAR_COUNTS);
      axi_phase = 0;
      check_counters();
      queue_slot(rayleigh, 8, 8);
      wait_drained(5000);
      check_counters();
      command(COMMAND_CLEAR_COUNTS);
      check_counters();

      // BIST_START acts once at either phase, twice for two consecutive writes
      step = "commands at both phases";
      bist_acts_once(0);
      bist_acts_once(1);
      step = "two consecutive BIST_START writes";
      axi_drive_point(1);
      requested.awvalid = 1'b1;
      requested.wvalid = 1'b1;
      requested.awaddr = ADDR_COMMAND;
      requested.wdata = COMMAND_BIST_START;
      requested.wstrb = 4'hF;
      @(posedge reg_clk);
      while (!(s_axil_awready && s_axil_wready)) @(posedge reg_clk);
      axi_writes++;
      axi_take_write(1);
      epoch = axi_epoch;
      wait_cycles(40);
      read_status(status);
      if (status[STATUS_BIST_BUSY] !== 1'b1 || status[STATUS_BIST_REFUSED] !== 1'b1)
        fail($sformatf("two BIST_START writes gave STATUS %h, expected BIST_BUSY and BIST_REFUSED", status));
      write_responses.delete();

      // CTRL.STRESS reads back, then the block needs rst_n
      step = "stress bit";
      reset_both();
      stress_register = 1;
      stress_mode = 1;
      axi_write(ADDR_CTRL, 32'h1);
      check_register(ADDR_CTRL, 32'h1, "CTRL");
      axi_write(ADDR_CTRL, 32'h0);
      stress_register = 0;
      check_register(ADDR_CTRL, 32'h0, "CTRL");
      reset_both();
      wait_cycles(20);
      check_register(ADDR_STATUS, STATUS_RESET, "STATUS");
    endtask

    // Commands during a core reset
    static task bist_runs_once(input longint origin);
      logic [31:0] status;
      wait_status(STATUS_BIST_BUSY, 1, 400, status);
      if (status[STATUS_BIST_BUSY] !== 1'b1) return;
      if (status[STATUS_BIST_DONE] !== 1'b0 || status[STATUS_BIST_REFUSED] !== 1'b0) begin
        fail($sformatf("STATUS %h while BIST runs, expected BIST_DONE and BIST_REFUSED clear", status));
        return;
      end
      while (cycle < origin + BIST_CYCLES) next_cycle();
      read_status(status);
      if (status[3:0] !== 4'b0010) begin
        fail($sformatf("STATUS %h %0d cycles after the handshake or the release of rst_n, expected BIST_DONE alone",
                       status, BIST_CYCLES));
        return;
      end
      wait_cycles(64);
      read_status(status);
      if (status[3:0] !== 4'b0010)
        fail($sformatf("STATUS %h 64 cycles after BIST_DONE, expected BIST_DONE alone (a second start)", status));
    endtask

    // rst_n alone, with COMMAND writes taken at the given clk offsets from its release. Each write is placed
    // from the latency that an idle slave showed and its handshake is checked against the plan, because a
    // change in the slave would otherwise move a case without notice. origin returns the release, or the
    // last handshake if that is later.
    static task command_in_reset(input logic [31:0] bits, input int offsets[$], input int latency,
                                 output longint origin);
      longint    asserted;
      longint    planned;
      int        epoch;
      bit        ok;
      response_t response;
      if (offsets[0] % 2 != 0) @(negedge reg_clk);
      else @(posedge reg_clk);
      #(SKEW_NS);
      requested.rst_n = 1'b0;
      core_reset_event(1);
      asserted = cycle;
      epoch = axi_epoch;
      fork
        begin
          repeat (COMMAND_RESET_CYCLES) @(posedge clk);
          #(SKEW_NS);
          requested.rst_n = 1'b1;
        end
        begin
          foreach (offsets[k]) begin
            planned = asserted + COMMAND_RESET_CYCLES + offsets[k];
            while (cycle < planned - latency) next_cycle();
            axi_issue_write(ADDR_COMMAND, bits, 4'hF, 0);
            if (write_take_cycle != planned)
              fail($sformatf("COMMAND write taken %0d cycles from the release of rst_n, planned %0d",
                             write_take_cycle - asserted - COMMAND_RESET_CYCLES, offsets[k]));
          end
        end
      join
      origin = asserted + COMMAND_RESET_CYCLES;
      if (write_take_cycle > origin) origin = write_take_cycle;

      foreach (offsets[k]) begin
        axi_write_response(epoch, response, ok);
        if (!ok || response.resp !== RESP_OKAY)
          fail($sformatf("COMMAND write during rst_n answered %0d, expected OKAY", response.resp));
      end
    endtask

    // Run: resets
    static task run_resets();
      vectors_t    rayleigh;
      vectors_t    cap1;
      logic [31:0] status;
      int          target;
      int          offset;
      int          expected_drop;
      int          epoch;
      bit          seen;
      longint      start;
      longint      taken;
      longint      asserted;
      int          latency;
      int          offsets[$];
      response_t   response;
      bit          ok;
      rayleigh = vectors["rayleigh.hex"];
      cap1 = vectors["cap1.hex"];
      if (errors > 0) return;
      watchdog_cycles = 200000;

      // Power-on reset with an access on both ports in the first cycle after it
      step = "power-on";
      queue_slot(rayleigh, 0, 6);
      fork
        power_on();
        begin
          @(posedge reg_clk);
          #(SKEW_NS);
          requested.arvalid = 1'b1;
          requested.araddr = ADDR_DELTA;
        end
      join
      epoch = axi_epoch;
      axi_take_read(0);
      axi_read_response(epoch, response, ok);
      if (!ok || response.data !== DELTA_RESET)
        fail($sformatf("first read after power-on returned %h", response.data));
      wait_drained(5000);
      check_counters();
      axi_write(ADDR_FILL_TIMEOUT, 32'h3E9);

      // rst_n alone just after beat 0, 1, 2 and 3 of a tone in mid-traffic
      offset = 6;
      for (int b = 0; b < 4; b++) begin
        step = $sformatf("rst_n alone after beat %0d", b);
        det_mode = READY_RANDOM;
        target = $urandom_range(12, 4);
        queue_slot(rayleigh, offset, 24);
        queue_slot(rayleigh, offset + 24, 8);
        offset += 32;
        wait_beats(beats_in + 4 * target + b + 1, 2000);
        requested.rst_n = 1'b0;
        core_reset_event(1);
        expected_drop = 4 * (24 - target - 1) + (3 - b);
        fork
          begin
            repeat (CORE_RESET_CYCLES) @(posedge clk);
            #(SKEW_NS);
            requested.rst_n = 1'b1;
          end
          check_register(ADDR_FILL_TIMEOUT, 32'h3E9, "FILL_TIMEOUT while rst_n is low");
        join
        start = cycle;
        seen = 0;
        while (resync && cycle - start < 400) begin
          read_status(status);
          seen |= status[STATUS_RESYNC];
        end
        if (!seen) fail("STATUS.RESYNC never seen while beats were being dropped");
        if (resync) fail("resynchronization did not end at rin_last");
        else if (resync_end_cycle - start > expected_drop + 16)
          fail($sformatf("dropping %0d beats took %0d cycles with rin_valid high", expected_drop,
                         resync_end_cycle - start));
        if (dropped_model != expected_drop)
          fail($sformatf("bench dropped %0d beats, expected %0d", dropped_model, expected_drop));
        wait_drained(8000);
        det_mode = READY_HIGH;
        check_counters();
        check_idle();
      end

      // One BIST_START, then rst_n alone: the core must not act on the toggle again
      step = "rst_n alone after one BIST_START";
      command(COMMAND_BIST_START);
      wait_status(STATUS_BIST_BUSY, 1, 200, status);
      reset_core_alone(1);
      for (int k = 0; k < 6; k++) begin
        read_status(status);
        if (status[3:0] !== 4'b0)
          fail($sformatf("STATUS %h after rst_n alone, a command was issued by the reset", status));
        wait_cycles(8);
      end

      // reg_rst_n alone in mid-slot, after one BIST_START and one CLEAR_COUNTS
      step = "reg_rst_n alone in mid-slot";
      command(COMMAND_CLEAR_COUNTS);
      check_counters();
      configure(cap1.delta, cap1.cap);
      queue_slot(rayleigh, 200, 2);
      queue_slot(cap1, 0, 40);
      queue_slot(rayleigh, 300, 16);
      det_mode = READY_RANDOM;
      wait_beats(beats_in + 4 * 8, 2000);
      response_mode = READY_LOW;
      axi_issue_read(ADDR_STATUS, 0);
      fork
        reset_registers_alone(1'($urandom_range(1)));
        begin
          @(posedge reg_clk);
          #(SKEW_NS);
          requested.arvalid = 1'b1;
          requested.araddr = ADDR_DELTA;
          response_mode = READY_HIGH;
        end
      join
      epoch = axi_epoch;
      axi_take_read(0);
      axi_read_response(epoch, response, ok);
      if (!ok || response.data !== DELTA_RESET)
        fail($sformatf("first read after reg_rst_n returned DELTA %h, expected the reset value", response.data));
      check_register(ADDR_SWAP_CAP, CAP_RESET, "SWAP_CAP after reg_rst_n");
      check_register(ADDR_FILL_TIMEOUT, TIMEOUT_RESET, "FILL_TIMEOUT after reg_rst_n");
      check_register(ADDR_CTRL, 32'h0, "CTRL after reg_rst_n");
      wait_drained(10000);
      det_mode = READY_HIGH;
      read_status(status);
      if (status[STATUS_BIST_REFUSED] !== 1'b0 || status[STATUS_BIST_BUSY] !== 1'b0)
        fail($sformatf("STATUS %h after reg_rst_n alone: a BIST_START was issued by the reset", status));
      check_counters();

      // Both together in mid-traffic, reg_rst_n released with rst_n or up to two cycles later
      for (int variant = 0; variant < 3; variant++) begin
        step = $sformatf("both resets, reg_rst_n %0d cycles later", variant);
        queue_slot(rayleigh, 400 + 40 * variant, 30);
        det_mode = READY_RANDOM;
        wait_beats(beats_in + 4, 2000);
        axi_write(ADDR_DELTA, 32'h80);
        axi_write(ADDR_SWAP_CAP, 32'h3);
        wait_beats(beats_in + 4 * $urandom_range(8, 2) + $urandom_range(3), 2000);
        response_mode = READY_LOW;
        axi_issue_read(ADDR_ID, 0);
        fork
          reset_both(variant, 1'(variant == 1));
          begin
            wait_cycles(4);
            while (flush_request) next_cycle();
            queue_slot(rayleigh, 500 + 10 * variant, 10);
            @(posedge reg_clk);
            #(SKEW_NS);
            requested.arvalid = 1'b1;
            requested.araddr = ADDR_SWAP_CAP;
            response_mode = READY_HIGH;
          end
        join
        epoch = axi_epoch;
        axi_take_read(0);
        axi_read_response(epoch, response, ok);
        if (!ok || response.data !== CAP_RESET)
          fail($sformatf("first read after both resets returned SWAP_CAP %h", response.data));
        wait_drained(8000);
        det_mode = READY_HIGH;
        check_counters();
        check_idle();
      end

      // reg_rst_n released one cycle before rst_n is still a power-on reset, and six cycles before is rst_n alone
      for (int variant = 0; variant < 4; variant++) begin
        int lead;
        lead = (variant < 2) ? 1 : 6;
        step = $sformatf("both resets, reg_rst_n %0d cycles earlier", lead);
        queue_slot(rayleigh, 640 + 40 * variant, 30);
        det_mode = READY_RANDOM;
        wait_beats(beats_in + 4 * $urandom_range(8, 2) + $urandom_range(3), 2000);
        fork
          reset_both(-lead, 1'(variant % 2));
          begin
            // Let the reset raise its flush first, or the flush would also take this slot
            wait_cycles(4);
            while (flush_request) next_cycle();
            queue_slot(rayleigh, 800 + 10 * variant, 10);
          end
        join
        seen = 0;
        for (int k = 0; k < 4; k++) begin
          read_status(status);
          seen |= status[STATUS_RESYNC];
        end
        if (lead == 1 && seen)
          fail("STATUS.RESYNC set after a power-on reset");
        if (lead == 6 && !seen)
          fail("STATUS.RESYNC never seen after a reset that counts as rst_n alone");
        queue_slot(rayleigh, 850 + 10 * variant, 6);
        wait_drained(8000);
        det_mode = READY_HIGH;
        check_counters();
        check_idle();
      end

      // Slave latency for the COMMAND writes below
      step = "COMMAND write on an idle slave";
      @(posedge reg_clk);
      #(SKEW_NS);
      start = cycle;
      epoch = axi_epoch;
      axi_issue_write(ADDR_COMMAND, 32'h0, 4'hF, 0);
      latency = int'(write_take_cycle - start);
      axi_write_response(epoch, response, ok);
      if (!ok || response.resp !== RESP_OKAY)
        fail("COMMAND write of 0 not answered OKAY");

      // BIST_START taken at every offset from 16 clk cycles before to 2 after the release of rst_n alone
      for (int offset = -16; offset <= 2; offset++) begin
        step = $sformatf("BIST_START taken %0d cycles from the release of rst_n alone", offset);
        offsets = '{offset};
        command_in_reset(COMMAND_BIST_START, offsets, latency, start);
        bist_runs_once(start);
      end

      // Two BIST_STARTs in one reset still give one run
      for (int variant = 0; variant < 2; variant++) begin
        if (variant == 0) offsets = '{-16, -8};
        else offsets = '{-9, -1};
        step = $sformatf("BIST_START taken %0d and %0d cycles from the release of rst_n alone", offsets[0],
                         offsets[1]);
        command_in_reset(COMMAND_BIST_START, offsets, latency, start);
        bist_runs_once(start);
      end

      // A register reset drops a BIST_START that waits in rst_n alone
      step = "reg_rst_n while a BIST_START waits in rst_n alone";
      @(posedge reg_clk);
      #(SKEW_NS);
      requested.rst_n = 1'b0;
      core_reset_event(1);
      epoch = axi_epoch;
      axi_issue_write(ADDR_COMMAND, COMMAND_BIST_START, 4'hF, 0);
      axi_write_response(epoch, response, ok);
      if (!ok || response.resp !== RESP_OKAY)
        fail("BIST_START write during rst_n not answered OKAY");
      reset_registers_alone();

      // reg_rst_n ends eight cycles ahead of rst_n, which the dispatcher takes as rst_n alone
      wait_cycles(8);
      requested.rst_n = 1'b1;
      for (int k = 0; k < 4; k++) begin
        read_status(status);
        if (status[3:0] !== 4'b0)
          fail($sformatf("STATUS %h after rst_n: a BIST_START discarded by reg_rst_n was carried out", status));
        wait_cycles(6);
      end

      // CLEAR_COUNTS during the reset acts on counters that are already 0, so only its answer and the traffic
      // after it are checked
      step = "CLEAR_COUNTS during rst_n alone";
      offsets = '{-8};
      command_in_reset(COMMAND_CLEAR_COUNTS, offsets, latency, start);

      // Traffic is held back until the waiting clear has surely been carried out, because an event in the
      // cycle of a clear is lost
      wait_cycles(40);
      read_status(status);
      if (status[3:0] !== 4'b0)
        fail($sformatf("STATUS %h after CLEAR_COUNTS during rst_n, expected the BIST flags clear", status));
      queue_slot(rayleigh, 900, 4);
      queue_slot(rayleigh, 910, 12);
      wait_drained(5000);
      check_counters();
      check_idle();

      // Each cycle of a command crossing from the register clock to the core clock
      for (int late = 0; late < 4; late++) begin
        step = $sformatf("reg_rst_n %0d cycles after BIST_START is taken", late);
        axi_issue_write(ADDR_COMMAND, COMMAND_BIST_START, 4'hF, 0);
        repeat (late) next_cycle();
        requested.reg_rst_n = 1'b0;
        reg_reset_event();
        repeat (2 * REG_RESET_CYCLES) @(posedge clk);
        #(SKEW_NS);
        requested.reg_rst_n = 1'b1;
        wait_cycles(40);
        read_status(status);
        if (status[STATUS_BIST_REFUSED] !== 1'b0)
          fail($sformatf("STATUS %h: BIST_START acted twice around reg_rst_n", status));
        reset_both();

        step = $sformatf("rst_n %0d cycles after BIST_START is taken", late);
        epoch = axi_epoch;
        axi_issue_write(ADDR_COMMAND, COMMAND_BIST_START, 4'hF, 0);
        taken = write_take_cycle;
        repeat (late) next_cycle();
        requested.rst_n = 1'b0;
        asserted = cycle;
        core_reset_event(1);
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        #(SKEW_NS);
        requested.rst_n = 1'b1;
        axi_write_response(epoch, response, ok);
        if (!ok || response.resp !== RESP_OKAY) fail("BIST_START write lost its response across rst_n alone");

        // The core acts on the command at the clk edge that ends the core cycle after the next register edge,
        // three clk cycles after the handshake. A reset asserted before that edge finds it waiting.
        if (asserted < taken + 3) begin
          bist_runs_once(asserted + CORE_RESET_CYCLES);
        end else begin
          for (int k = 0; k < 4; k++) begin
            read_status(status);
            if (status[3:0] !== 4'b0)
              fail($sformatf("STATUS %h after rst_n alone: a BIST_START acted on before the reset ran again",
                             status));
            wait_cycles(6);
          end
        end
        reset_both();
      end

      // Traffic still works
      step = "traffic after the resets";
      queue_slot(rayleigh, 600, 12);
      wait_drained(5000);
      check_counters();
      check_idle();
    endtask

    // Run: bist
    static task run_bist();
      vectors_t    rayleigh;
      logic [31:0] status;
      longint      beats_before;
      longint      ready_before;
      longint      valid_before;
      longint      start;
      rayleigh = vectors["rayleigh.hex"];
      if (errors > 0) return;
      watchdog_cycles = 30000;
      power_on();

      // A start at the end of a slot, engines still holding tones
      step = "BIST_START at the end of a slot";
      queue_slot(rayleigh, 0, 40);
      wait_beats(160, 2000);
      command(COMMAND_BIST_START);
      read_status(status);
      if (status[STATUS_BIST_REFUSED] !== 1'b1 || status[STATUS_BIST_BUSY] !== 1'b0 || status[STATUS_BIST_DONE] !== 1'b0)
        fail($sformatf("STATUS %h after BIST_START with tones held, expected BIST_REFUSED alone", status));
      wait_drained(10000);
      check_idle();

      // A start on an idle block, then a second start while it runs
      step = "BIST run";
      command(COMMAND_BIST_START);
      start = cycle;
      wait_status(STATUS_BIST_BUSY, 1, 200, status);
      if (status[STATUS_BIST_REFUSED] !== 1'b0 || status[STATUS_BIST_DONE] !== 1'b0)
        fail($sformatf("STATUS %h at BIST start, expected BIST_DONE and BIST_REFUSED cleared", status));
      queue_slot(rayleigh, 40, 16);
      command(COMMAND_BIST_START);
      read_status(status);
      if (status[STATUS_BIST_REFUSED] !== 1'b1 || status[STATUS_BIST_BUSY] !== 1'b1)
        fail($sformatf("STATUS %h after a second BIST_START, expected BIST_BUSY and BIST_REFUSED", status));

      // Between a BUSY answer and the next read that also answers BUSY, neither stream may move
      while (status[STATUS_BIST_BUSY] === 1'b1) begin
        beats_before = beats_in;
        ready_before = rin_ready_cycles;
        valid_before = det_valid_cycles;
        wait_cycles(64);
        if (cycle - start > 20000) begin
          fail("BIST still busy after 20,000 cycles");
          break;
        end
        if (beats_in != beats_before || rin_ready_cycles != ready_before || det_valid_cycles != valid_before) begin
          read_status(status);
          if (status[STATUS_BIST_BUSY] === 1'b1)
            fail("rin_ready or det_valid high while BIST was running");
        end else begin
          read_status(status);
        end
      end
      $display("FIGURE bist_cycles %0d", cycle - start);
      if (status[STATUS_BIST_DONE] !== 1'b1 || status[STATUS_BIST_FAIL] !== 1'b0 || status[STATUS_BIST_REFUSED] !== 1'b1)
        fail($sformatf("STATUS %h after BIST, expected BIST_DONE and BIST_REFUSED, no BIST_FAIL", status));
      check_register(ADDR_BIST_FAIL_MAP, 32'h0, "BIST_FAIL_MAP");

      // The tones held off during BIST come out right
      step = "traffic after BIST";
      wait_drained(8000);
      check_counters();
      check_idle();

      // A start against a slot about to begin is either refused or holds the streams
      step = "BIST_START against traffic";
      queue_slot(rayleigh, 60, 1, 1, 0, 6);
      command(COMMAND_BIST_START);
      read_status(status);
      if (status[STATUS_BIST_BUSY] === 1'b1) begin
        wait_status(STATUS_BIST_BUSY, 0, 20000, status);
        if (status[STATUS_BIST_FAIL] !== 1'b0) fail($sformatf("BIST failed (STATUS %h)", status));
      end
      wait_drained(8000);
      check_idle();

      // rst_n alone clears the BIST flags that the runs above left set
      step = "rst_n alone after BIST";
      read_status(status);
      if (status[STATUS_BIST_DONE] !== 1'b1 && status[STATUS_BIST_REFUSED] !== 1'b1)
        fail($sformatf("STATUS %h before rst_n, expected BIST_DONE or BIST_REFUSED still set", status));
      reset_core_alone();
      read_status(status);
      if (status[3:0] !== 4'b0)
        fail($sformatf("STATUS %h in the first read after rst_n alone, expected the BIST flags clear", status));
      check_register(ADDR_BIST_FAIL_MAP, 32'h0, "BIST_FAIL_MAP");
    endtask

    // Run: corners
    static task run_corners();
      vectors_t files[13];
      string    names[13];
      int       cap_seen;
      int       format_seen;
      names = '{"zero_column.hex", "format_limit.hex", "lovasz_round.hex", "corner.hex", "cap_format.hex",
                "corner_delta0.hex", "corner_delta255.hex", "virus.hex", "norm_carry.hex", "seed_table.hex",
                "swap_format.hex", "lovasz_left.hex", "dropped_swap.hex"};
      foreach (names[f]) files[f] = vectors[names[f]];

      // Eight power-workload tones, checked as ordinary traffic: 63 swaps at k = 2 each
      files[7].count = files[7].count < VIRUS_SLICE ? files[7].count : VIRUS_SLICE;
      if (errors > 0) return;
      watchdog_cycles = 120000;
      power_on();

      det_mode = READY_RANDOM;
      foreach (files[f]) begin
        step = names[f];
        configure(files[f].delta, files[f].cap);
        queue_slot(files[f], 0, files[f].count);
        wait_sent(20000);
      end
      step = "drain";
      wait_drained(30000);

      // Tone i of a slot goes to engine i mod 4. Each file is sent again behind one, two and three
      // leading tones, so that every corner tone is reduced once by every engine.
      for (int shift = 1; shift < 4; shift++)
        foreach (files[f]) begin
          step = $sformatf("%s shifted by %0d", names[f], shift);
          configure(files[f].delta, files[f].cap);
          queue_slot(files[f], files[f].count - shift, files[f].count + shift);
          wait_sent(20000);
        end
      step = "drain shifted";
      wait_drained(30000);
      det_mode = READY_HIGH;

      // Every status bit must have been seen on the output
      cap_seen = 0;
      format_seen = 0;
      foreach (files[f])
        for (int t = 0; t < files[f].count; t++) begin
          cap_seen += tones[files[f].first + t].status[0];
          format_seen += tones[files[f].first + t].status[1];
        end
      $display("NOTE %0d tones with the cap status, %0d with the format status", cap_seen, format_seen);
      if (cap_seen == 0 || format_seen == 0) fail("the corner vectors do not set both status bits");
      check_counters();
      check_idle();
    endtask

    // Run: timeout
    static task run_timeout();
      vectors_t    rayleigh;
      vectors_t    cap0;
      vectors_t    cap1;
      logic [31:0] status;
      longint      closed;
      longint      written;
      longint      det_before;
      int          slots;
      rayleigh = vectors["rayleigh.hex"];
      cap0 = vectors["cap0.hex"];
      cap1 = vectors["cap1.hex"];
      if (errors > 0) return;
      watchdog_cycles = 60000;
      power_on();

      // Missing rin_last at the reset FILL_TIMEOUT, new values picked up by the next slot
      step = "timeout at reset value";
      queue_slot(rayleigh, 0, 10, 0, 1);
      wait_sent(1000);
      closed = last_beat_cycle;
      configure(cap1.delta, cap1.cap);
      wait_cycles(400);
      read_status(status);
      if (status[STATUS_IDLE] !== 1'b0) fail($sformatf("STATUS %h shows IDLE with tones in open banks", status));
      while (slot_end_cycles.size() < 1 && cycle < closed + 12000) next_cycle();
      if (slot_end_cycles.size() < 1) fail("the slot was never closed by the fill timeout");
      else if (slot_end_cycles[0] - closed < TIMEOUT_RESET)
        fail($sformatf("det_last %0d cycles after the last beat, before FILL_TIMEOUT of %0d",
                       slot_end_cycles[0] - closed, TIMEOUT_RESET));
      queue_slot(cap1, 0, cap1.count < 12 ? cap1.count : 12);
      wait_drained(10000);

      // A new FILL_TIMEOUT written in an idle gap restarts the count
      step = "timeout written in a gap";
      configure(DELTA_RESET[7:0], CAP_RESET[5:0]);
      axi_write(ADDR_FILL_TIMEOUT, 32'h7FFF);
      slots = slot_end_cycles.size();
      queue_slot(rayleigh, 20, 6, 0, 1);
      wait_sent(1000);
      wait_cycles(300);
      axi_write(ADDR_FILL_TIMEOUT, 32'd100);
      written = write_take_cycle;
      while (slot_end_cycles.size() <= slots && cycle < written + 4000) next_cycle();
      if (slot_end_cycles.size() <= slots) fail("FILL_TIMEOUT written in a gap did not close the slot");
      else if (slot_end_cycles[slots] - written < 100)
        fail($sformatf("slot closed %0d cycles after FILL_TIMEOUT was set to 100", slot_end_cycles[slots] - written));
      wait_drained(4000);

      // Pauses shorter than the timeout, and a long one in mid-tone, keep the slot whole
      step = "pauses inside a slot";
      queue_slot(rayleigh, 40, 16, 1, 0, 0, 8, 0, 90);
      wait_sent(2000);
      queue_slot(rayleigh, 60, 16, 1, 0, 0, 11, 2, 400);
      wait_drained(8000);

      // FILL_TIMEOUT 0 disables the timeout
      step = "timeout disabled";
      axi_write(ADDR_FILL_TIMEOUT, 32'd0);
      queue_slot(rayleigh, 80, 6, 0);
      wait_sent(1000);
      det_before = det_beats;
      wait_cycles(1500);
      if (det_beats != det_before) fail("tones left from open banks with FILL_TIMEOUT at 0");
      queue_slot(rayleigh, 86, 2);
      wait_drained(6000);

      // A long det_ready-low period that stops rin_ready must not close or split the slot
      step = "long backpressure";
      axi_write(ADDR_FILL_TIMEOUT, 32'd100);
      configure(cap0.delta, cap0.cap);
      det_mode = READY_LOW;
      queue_slot(cap0, 0, 600);
      while (rin_ready_low_run < 500 && send_queue.size() > 0) next_cycle();
      if (rin_ready_low_run < 500) fail("rin_ready never stalled with det_ready held low");
      det_mode = READY_HIGH;
      wait_drained(30000);
      check_counters();
      check_idle();
    endtask

    // Run: stress
    static task run_stress();
      vectors_t rayleigh;
      longint   ready_low;
      longint   valid_low;
      rayleigh = vectors["rayleigh.hex"];
      if (errors > 0) return;
      watchdog_cycles = 20000;
      power_on();

      step = "traffic before stress";
      det_mode = READY_RANDOM;
      queue_slot(rayleigh, 0, 40);
      wait_beats(80, 2000);

      // Stress on in mid-traffic: outputs are no longer checked, the handshakes are
      step = "stress on";
      stress_mode = 1;
      stress_register = 1;
      axi_write(ADDR_CTRL, 32'h1);
      queue_slot(rayleigh, 40, 400, 0);
      wait_cycles(4);
      ready_low = 0;
      valid_low = 0;
      for (int c = 0; c < 1000; c++) begin
        @(posedge clk);
        if (!rin_ready) ready_low++;
        if (!det_valid) valid_low++;
      end
      if (ready_low != 0 || valid_low != 0)
        fail($sformatf("in stress mode rin_ready was low %0d cycles and det_valid %0d cycles", ready_low, valid_low));

      // Stress off, then rst_n alone recovers the block
      step = "stress off";
      axi_write(ADDR_CTRL, 32'h0);
      stress_register = 0;
      flush_request = 1;
      wait_cycles(40);
      reset_core_alone(0);
      queue_slot(rayleigh, 500, 3);
      queue_slot(rayleigh, 510, 20);
      wait_drained(8000);
      det_mode = READY_HIGH;
      if (dropped_model != 12) fail($sformatf("bench dropped %0d beats while resynchronizing, expected 12", dropped_model));
      check_counters();
      check_idle();
    endtask

    // Run: framing
    static task run_framing();
      vectors_t cap0;
      int       sizes[8];
      int       start;
      cap0 = vectors["cap0.hex"];
      if (errors > 0) return;
      watchdog_cycles = 40000;
      power_on();
      configure(cap0.delta, cap0.cap);

      // Slot lengths around the bank size and the engine count, rin_last noise on beats 0 to 2
      step = "slot lengths";
      sizes = '{1, 2, 3, 5, 64, 65, 256, 257};
      det_mode = READY_RANDOM;
      rin_gap_percent = 5;
      rin_last_noise = 1;
      start = 0;
      foreach (sizes[s]) begin
        queue_slot(cap0, start, sizes[s], 1, 0, (s % 3 == 1) ? $urandom_range(40, 1) : 0);
        start += sizes[s];
      end
      wait_drained(35000);
      rin_last_noise = 0;
      rin_gap_percent = 0;
      det_mode = READY_HIGH;
      if (slot_end_cycles.size() != 8)
        fail($sformatf("%0d slots ended with det_last, expected 8", slot_end_cycles.size()));
      check_counters();
      check_idle();
    endtask

    // Run: status
    // Tone i of a slot goes to engine i mod 4, so a slot of 512 tones fills both banks of every engine.
    // Each tone comes from one of two files of one D and cap whose status words differ, chosen by one bit
    // of the tone's place in its bank. Every bank uses another bit, so any two places of a bank hold
    // different status words in some bank, and a status written to or read from the wrong place shows.
    static task mixed_slot(input vectors_t plain, input vectors_t marked, input int count, input int offset);
      int indices[$];
      int next_plain;
      int next_marked;
      if (plain.count == 0 || marked.count == 0) return;
      if (plain.delta != marked.delta || plain.cap != marked.cap) begin
        fail("the two files of a mixed slot differ in D or cap");
        return;
      end
      next_plain = 0;
      next_marked = 0;
      for (int k = 0; k < count; k++) begin
        int place;
        int bank;
        place = (k / 4) % 64;
        bank = 4 * (k / 256) + k % 4;
        if (place[(bank + offset) % 6]) begin
          indices.push_back(marked.first + next_marked % marked.count);
          next_marked++;
        end else begin
          indices.push_back(plain.first + next_plain % plain.count);
          next_plain++;
        end
        status_sent[tones[indices[k]].status]++;
      end
      configure(plain.delta, plain.cap);
      queue_tones(indices);
    endtask

    static task run_status();
      vectors_t rayleigh;
      vectors_t format_limit;
      vectors_t cap0;
      vectors_t cap_format;
      rayleigh = vectors["rayleigh.hex"];
      format_limit = vectors["format_limit.hex"];
      cap0 = vectors["cap0.hex"];
      cap_format = vectors["cap_format.hex"];
      if (errors > 0) return;
      watchdog_cycles = 80000;
      power_on();

      step = "status 0 and 2";
      mixed_slot(rayleigh, format_limit, 512, 0);
      wait_drained(60000);

      step = "status 1 and 3";
      det_mode = READY_RANDOM;
      mixed_slot(cap0, cap_format, 512, 3);
      wait_drained(60000);
      det_mode = READY_HIGH;

      step = "counters";
      foreach (status_sent[v])
        if (status_sent[v] < 64)
          fail($sformatf("only %0d tones with status %0d were sent, the mix needs 64 of each", status_sent[v],
                         v));
      check_counters();
      check_idle();
    endtask

  endclass

  initial begin : axi_server
    axi_request_t request;
    response_t    response;
    bit           ok;
    int           epoch;
    forever begin
      while (axi_requests.size() == 0) @(posedge clk);
      request = axi_requests[0];
      epoch = axi_epoch;
      if (request.write) begin
        Sequences::axi_issue_write(request.address, request.data, request.strobe, request.phase);
        Sequences::axi_write_response(epoch, response, ok);
      end else begin
        Sequences::axi_issue_read(request.address, request.phase);
        Sequences::axi_read_response(epoch, response, ok);
      end
      axi_data = ok ? response.data : 'x;
      axi_resp = ok ? response.resp : 'x;
      if (ok && request.check_resp && response.resp !== request.expected_resp)
        fail($sformatf("%s of %s (%h) answered %0d, expected %0d", request.write ? "write" : "read", request.name,
                       request.address, response.resp, request.expected_resp));
      else if (ok && request.check_data && response.data !== request.expected)
        fail($sformatf("%s reads %h, expected %h", request.name, response.data, request.expected));
      void'(axi_requests.pop_front());
      axi_done++;
    end
  end

  // Watchdog and end of run
  task automatic finish_run();
    if (send_queue.size() > 0 || expect_queue.size() > 0)
      fail($sformatf("run ended with %0d beats unsent and %0d tones not delivered", send_queue.size(),
                     expect_queue.size()));
    $display("SUMMARY test=%s cycles=%0d tones_in=%0d tones_out=%0d det_beats=%0d axi_writes=%0d axi_reads=%0d errors=%0d",
             test_name, cycle, tones_in_total, tones_out_total, det_beats, axi_writes, axi_reads, errors);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

  always @(posedge clk) begin
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: run still going after %0d cycles", watchdog_cycles));
      finish_run();
    end
    if (errors > 200) finish_run();
  end

  // Run selection
  initial begin
    int       seed;
    string    needed[$];
    vectors_t loaded;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    Sequences::axi_idle_write();
    Sequences::axi_idle_read();
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no +test=NAME given");
      finish_run();
    end
    case (test_name)
      "rayleigh", "backpressure", "axi", "bist", "stress": needed = '{"rayleigh.hex"};
      "virus":        needed = '{"virus.hex"};
      "config":       needed = '{"cap0.hex", "cap1.hex", "rayleigh.hex", "corner_delta255.hex", "corner_delta0.hex"};
      "resets":       needed = '{"rayleigh.hex", "cap1.hex"};
      "corners":      needed = '{"zero_column.hex", "format_limit.hex", "lovasz_round.hex", "corner.hex",
                              "cap_format.hex", "corner_delta0.hex", "corner_delta255.hex", "virus.hex",
                              "norm_carry.hex", "seed_table.hex", "swap_format.hex", "lovasz_left.hex",
                              "dropped_swap.hex"};
      "timeout":      needed = '{"rayleigh.hex", "cap0.hex", "cap1.hex"};
      "framing":      needed = '{"cap0.hex"};
      "status":       needed = '{"rayleigh.hex", "format_limit.hex", "cap0.hex", "cap_format.hex"};
      default:        needed = '{};
    endcase
    foreach (needed[n]) begin
      load_vectors(needed[n], loaded);
      vectors[needed[n]] = loaded;
    end

    case (test_name)
      "rayleigh":     Sequences::run_rayleigh();
      "virus":        Sequences::run_virus();
      "backpressure": Sequences::run_backpressure();
      "config":       Sequences::run_config();
      "axi":          Sequences::run_axi();
      "resets":       Sequences::run_resets();
      "bist":         Sequences::run_bist();
      "corners":      Sequences::run_corners();
      "timeout":      Sequences::run_timeout();
      "stress":       Sequences::run_stress();
      "framing":      Sequences::run_framing();
      "status":       Sequences::run_status();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
