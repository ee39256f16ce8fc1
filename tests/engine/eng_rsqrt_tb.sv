// Unit testbench of eng_rsqrt: every mantissa f from 2^14 to 2^16, then edge and random operands.
// Each result is written as "x y h f root" for tests/engine/check_rsqrt.py to compare with the model.
module eng_rsqrt_tb;

  localparam int MANTISSAS = 49152;
  localparam int EXTRA = 1000;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        stress = 1'b0;
  logic        in_valid = 1'b0;
  logic [2:0]  in_tag = '0;
  logic [31:0] x = '0;
  logic        out_valid;
  logic [2:0]  out_tag;
  logic [15:0] y;
  logic [3:0]  h;
  logic [15:0] f;
  logic        root_valid;
  logic [2:0]  root_tag;
  logic [17:0] root;

  eng_rsqrt dut (.*);

  always #1 clk = ~clk;

  // Operands wait in a queue until their root leaves, two cycles after y, h and f
  logic [31:0] operands [$];
  logic [15:0] y_delay [2];
  logic [3:0]  h_delay [2];
  logic [15:0] f_delay [2];
  int          file;
  int          written = 0;

  always @(posedge clk) begin
    if (in_valid) begin
      operands.push_back(x);
    end
    y_delay[0] <= y;
    h_delay[0] <= h;
    f_delay[0] <= f;
    y_delay[1] <= y_delay[0];
    h_delay[1] <= h_delay[0];
    f_delay[1] <= f_delay[0];
    if (root_valid) begin
      $fwrite(file, "%0d %0d %0d %0d %0d\n", operands.pop_front(), y_delay[1], h_delay[1], f_delay[1], root);
      written++;
    end
  end

  string out_name;

  initial begin
    if (!$value$plusargs("out=%s", out_name)) begin
      $fatal(1, "no +out=FILE given");
    end
    void'($value$plusargs("stress=%d", stress));
    file = $fopen(out_name, "w");
    repeat (2) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);
    for (int index = 0; index < MANTISSAS + EXTRA; index++) begin
      in_valid <= (index < MANTISSAS) || (index % 7 != 3);
      case (index - MANTISSAS)
        0: x <= 32'd0;
        1: x <= 32'd1;
        2: x <= 32'hFFFF_FFFF;
        3: x <= 32'd3 << 30;
        default: x <= (index < MANTISSAS) ? 32'(index + 16384) << 16 : $urandom;
      endcase
      @(posedge clk);
    end
    in_valid <= 1'b0;
    repeat (12) @(posedge clk);
    $fclose(file);
    $display("RESULTS %0d", written);
    $finish;
  end

endmodule
