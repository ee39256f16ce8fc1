// Test access in the north strip: decodes the test pins for the block and feeds the partitions' chains.
// Pin chain c runs through chain c mod 4 of the upper engine in its column and then of the lower one.
// The flow adds the top's own segment at the end of each chain and drives scan_out from it.
module top_tap (
  input  logic            test_mode,
  input  logic            scan_en,
  input  logic [7:0]      scan_in,
  output logic [7:0]      scan_out,

  output logic            block_test_mode,
  output logic            block_scan_en,
  output logic [3:0][3:0] engine_scan_in,
  input  logic [3:0][3:0] engine_scan_out
);

  assign block_test_mode = test_mode;
  assign block_scan_en   = test_mode && scan_en;

  // Upper row from the pins, lower row from the upper engine above it
  assign engine_scan_in[0] = scan_in[3:0];
  assign engine_scan_in[1] = scan_in[7:4];
  assign engine_scan_in[2] = engine_scan_out[0];
  assign engine_scan_in[3] = engine_scan_out[1];

  assign scan_out = 8'd0;

endmodule
