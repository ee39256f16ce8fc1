// Output register for a stream whose ready comes straight from a pin, with two entries behind it.
// The ready pin is only the load enable here, so the logic in front sees in_ready from flops.
module top_skid #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready,
  output logic             busy
);

  logic [WIDTH-1:0] held_first;
  logic [WIDTH-1:0] held_second;
  logic [1:0]       held_count;

  logic       load;
  logic       push;
  logic       pop_held;
  logic       push_held;
  logic [1:0] write_index;

  assign in_ready = (held_count != 2'd2);
  assign busy     = out_valid || (held_count != 2'd0);

  assign load        = out_ready || !out_valid;
  assign push        = in_valid && in_ready;
  assign pop_held    = load && (held_count != 2'd0);
  assign push_held   = push && !(load && (held_count == 2'd0));
  assign write_index = held_count - {1'b0, pop_held};

  // Output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_data  <= '0;
    end else if (load) begin
      if (held_count != 2'd0) begin
        out_valid <= 1'b1;
        out_data  <= held_first;
      end else begin
        out_valid <= push;
        if (push) begin
          out_data <= in_data;
        end
      end
    end
  end

  // Entries behind it
  // Only the count is reset. The entries are read only when the count covers them, so they are kept off
  // the reset tree, which would otherwise carry 2 x WIDTH more loads to the detector port.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_count <= 2'd0;
    end else begin
      held_count <= held_count - {1'b0, pop_held} + {1'b0, push_held};
    end
  end

  always_ff @(posedge clk) begin
    if (pop_held) begin
      held_first <= held_second;
    end

    if (push_held && (write_index == 2'd0)) begin
      held_first <= in_data;
    end

    if (push_held && (write_index == 2'd1)) begin
      held_second <= in_data;
    end
  end

endmodule
