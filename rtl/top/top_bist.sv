// Memory BIST controller in the middle of the spine.
// A start is taken only when the block is idle and no R beat is accepted in the two cycles that our registered
// hold needs to stop the R stream. We then broadcast March C- (up w0, up r0 w1, up r1 w0, down r0 w1,
// down r1 w0, up r0) to all sixteen macros, once with a solid and once with a checkerboard background, and
// read the partitions' sticky fail flags at the end.
module top_bist (
  input  logic            clk,
  input  logic            srst_n,

  input  logic            start,
  input  logic            beat_taken,
  input  logic            dispatcher_busy,
  input  logic            collector_busy,
  input  logic [3:0]      engine_busy,
  input  logic [3:0][3:0] engine_fail,

  output logic            hold,

  output logic            bist_en,
  output logic [1:0]      bist_op,
  output logic [7:0]      bist_addr,
  output logic [1:0]      bist_pattern,
  output logic            bist_clear,

  output logic            status_busy,
  output logic            status_done,
  output logic            status_fail,
  output logic            status_refused,
  output logic            status_idle,
  output logic [15:0]     fail_map
);

  localparam logic [1:0] OP_NONE    = 2'd0;
  localparam logic [1:0] OP_WRITE   = 2'd1;
  localparam logic [1:0] OP_COMPARE = 2'd2;

  localparam int LEAD_CYCLES   = 4;
  localparam int SETTLE_CYCLES = 16;

  typedef enum logic [2:0] {
    IDLE,
    CLEAR,
    LEAD,
    MARCH,
    TAIL,
    SETTLE
  } phase_t;

  // Partition inputs
  logic [3:0]      engine_busy_q;
  logic [3:0][3:0] engine_fail_q;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      engine_busy_q <= 4'd0;
      engine_fail_q <= '0;
    end else begin
      engine_busy_q <= engine_busy;
      engine_fail_q <= engine_fail;
    end
  end

  // Start and refusal
  // hold is a register because it runs to both ends of the spine. A beat can then still be accepted in
  // the two cycles after the start is taken (candidate and confirm), and either one refuses the start.
  phase_t phase;
  logic   candidate;
  logic   confirm;
  logic   idle;
  logic   accept;

  assign idle   = !dispatcher_busy && !collector_busy && (engine_busy_q == 4'd0) && (phase == IDLE)
                  && !candidate && !confirm;
  assign accept = start && idle;

  // March position
  logic       background;
  logic [2:0] element;
  logic       second_op;
  logic [7:0] address;
  logic [4:0] wait_count;

  logic       element_down;
  logic       element_two_ops;
  logic       op_is_write;
  logic       op_data;
  logic       last_op_of_word;
  logic       last_word;

  always_comb begin
    element_down    = (element == 3'd3) || (element == 3'd4);
    element_two_ops = (element != 3'd0) && (element != 3'd5);
    op_is_write     = (element == 3'd0) || second_op;

    // Data of the operation: w0, r0 w1, r1 w0, r0 w1, r1 w0, r0
    case (element)
      3'd1, 3'd3: op_data = second_op;
      3'd2, 3'd4: op_data = !second_op;
      default:    op_data = 1'b0;
    endcase

    last_op_of_word = !element_two_ops || second_op;
    last_word       = element_down ? (address == 8'd0) : (address == 8'd255);
  end

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      phase          <= IDLE;
      candidate      <= 1'b0;
      confirm        <= 1'b0;
      hold           <= 1'b0;
      background     <= 1'b0;
      element        <= 3'd0;
      second_op      <= 1'b0;
      address        <= 8'd0;
      wait_count     <= 5'd0;
      bist_en        <= 1'b0;
      bist_op        <= OP_NONE;
      bist_addr      <= 8'd0;
      bist_pattern   <= 2'd0;
      bist_clear     <= 1'b0;
      status_done    <= 1'b0;
      status_fail    <= 1'b0;
      status_refused <= 1'b0;
      status_idle    <= 1'b1;
      fail_map       <= 16'd0;
    end else begin
      status_idle <= idle;
      candidate   <= accept;
      confirm     <= candidate && !beat_taken;
      hold        <= accept || candidate || confirm || (phase != IDLE);
      bist_op     <= OP_NONE;
      bist_clear  <= 1'b0;

      if (start && !accept) begin
        status_refused <= 1'b1;
      end

      case (phase)
        IDLE: begin
          if (candidate && beat_taken) begin
            status_refused <= 1'b1;
          end

          if (confirm) begin
            if (beat_taken) begin
              status_refused <= 1'b1;
            end else begin
              phase          <= CLEAR;
              wait_count     <= 5'd0;
              status_done    <= 1'b0;
              status_fail    <= 1'b0;
              status_refused <= 1'b0;
              fail_map       <= 16'd0;
              bist_clear     <= 1'b1;
            end
          end
        end

        CLEAR: begin
          phase      <= LEAD;
          wait_count <= 5'd0;
          bist_en    <= 1'b1;
        end

        LEAD: begin
          wait_count <= wait_count + 5'd1;
          if (wait_count == 5'(LEAD_CYCLES - 1)) begin
            phase      <= MARCH;
            background <= 1'b0;
            element    <= 3'd0;
            second_op  <= 1'b0;
            address    <= 8'd0;
          end
        end

        MARCH: begin
          bist_op      <= op_is_write ? OP_WRITE : OP_COMPARE;
          bist_addr    <= address;
          bist_pattern <= {op_data, background};

          if (!last_op_of_word) begin
            second_op <= 1'b1;
          end else begin
            second_op <= 1'b0;
            if (!last_word) begin
              address <= element_down ? address - 8'd1 : address + 8'd1;
            end else if (element != 3'd5) begin
              element <= element + 3'd1;
              address <= (element == 3'd2) || (element == 3'd3) ? 8'd255 : 8'd0;
            end else if (!background) begin
              background <= 1'b1;
              element    <= 3'd0;
              address    <= 8'd0;
            end else begin
              phase      <= TAIL;
              wait_count <= 5'd0;
            end
          end
        end

        TAIL: begin
          wait_count <= wait_count + 5'd1;
          if (wait_count == 5'(LEAD_CYCLES - 1)) begin
            phase      <= SETTLE;
            wait_count <= 5'd0;
            bist_en    <= 1'b0;
          end
        end

        SETTLE: begin
          // Compares still in the partitions' pipelines must reach their fail flags first
          wait_count <= wait_count + 5'd1;
          if (wait_count == 5'(SETTLE_CYCLES - 1)) begin
            phase       <= IDLE;
            fail_map    <= engine_fail_q;
            status_fail <= (engine_fail_q != '0);
            status_done <= 1'b1;
          end
        end

        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  assign status_busy = (phase != IDLE);

endmodule
