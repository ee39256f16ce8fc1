// Register file of the core: R and T of the current tone, the reciprocals of r11 to r33, and the
// prefetch copy of the next tone's R words.
module eng_regfile (
  input  logic             clk,

  input  logic             prefetch_write,
  input  logic [1:0]       prefetch_word,
  input  logic [63:0]      prefetch_data,
  input  logic             promote,

  input  logic             r_write,
  input  logic [15:0][15:0] r_next,
  input  logic             t_write,
  input  logic [15:0][15:0] t_next,
  input  logic [2:0]       recip_write,
  input  logic [15:0]      recip_y_next,
  input  logic [3:0]       recip_h_next,

  output logic [63:0]       prefetch_first,
  output logic [15:0][15:0] r,
  output logic [15:0][15:0] t,
  output logic [2:0][15:0]  recip_y,
  output logic [2:0][3:0]   recip_h
);

  // Prefetch copy
  logic [3:0][63:0] prefetch;

  always_ff @(posedge clk) begin
    if (prefetch_write) begin
      prefetch[prefetch_word] <= prefetch_data;
    end
  end

  assign prefetch_first = prefetch[0];

  // Current R, in the component order of the R words
  always_ff @(posedge clk) begin
    if (promote) begin
      r <= prefetch;
    end else if (r_write) begin
      r <= r_next;
    end
  end

  // Current T, entry 4*row+column with the real part in the low byte; a new tone starts from identity
  always_ff @(posedge clk) begin
    if (promote) begin
      for (int entry = 0; entry < 16; entry++) begin
        t[entry] <= (entry % 5 == 0) ? 16'h0001 : 16'h0000;
      end
    end else if (t_write) begin
      t <= t_next;
    end
  end

  // Reciprocals of the first three diagonal entries
  always_ff @(posedge clk) begin
    for (int index = 0; index < 3; index++) begin
      if (recip_write[index]) begin
        recip_y[index] <= recip_y_next;
        recip_h[index] <= recip_h_next;
      end
    end
  end

endmodule
