// Two status bits for every tone of both bank phases.
module eng_status_store (
  input  logic       clk,

  input  logic       write,
  input  logic       write_phase,
  input  logic [5:0] write_tone,
  input  logic [1:0] write_status,

  input  logic       read_phase,
  input  logic [5:0] read_tone,
  output logic [1:0] read_status
);

  logic [1:0] status [2][64];

  always_ff @(posedge clk) begin
    if (write) begin
      status[write_phase][write_tone] <= write_status;
    end
  end

  assign read_status = status[read_phase][read_tone];

endmodule
