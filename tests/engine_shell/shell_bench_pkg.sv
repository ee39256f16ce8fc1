// Word rules shared by the shell testbench and its core harness.
package shell_bench_pkg;

  // R word written back by the harness for word j of a tone
  function automatic logic [63:0] reduced_word(input logic [63:0] r, input logic [7:0] delta,
                                               input logic [5:0] cap);
    return ~r ^ {delta, 2'b00, cap, 48'h0};
  endfunction

  // T word j written by the harness
  function automatic logic [63:0] transform_word(input logic [63:0] r, input int j);
    return {r[31:0], r[63:32]} + 64'(j);
  endfunction

  // Tone status written by the harness, taken from R word 0
  function automatic logic [1:0] tone_status(input logic [63:0] r0);
    return r0[1:0];
  endfunction

endpackage
