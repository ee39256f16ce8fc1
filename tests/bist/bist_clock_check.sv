// Clock delay at one macro of the timed final netlist
`timescale 1ns/1ps

module bist_clock_check;

  // A delay of 0 means that the timed netlist lost its delays
  realtime clock_edge = 0.0;
  always @(posedge bist_fault_tb.clk) clock_edge = $realtime;

  initial begin
    repeat (100) @(posedge bist_fault_tb.dut.u_eng0.\u_banks/g_phase[0].u_r_bank/u_macro .A_CLK);
    $display("NOTE clock at engine 0 R bank 0 macro %0.3f ns after clk", $realtime - clock_edge);
    if ($realtime == clock_edge) $display("BENCH FAIL no clock delay at the macro");
  end

endmodule
