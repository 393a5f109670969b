// March C- controller for the bank macros

module rse_bank_bist
  import rse_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   start,
  input  logic [BEATS-1:0]       fail,
  output logic                   bist_mode,
  output logic                   bist_write,
  output logic                   bist_read,
  output logic [BANK_LINE_W-1:0] bist_addr,
  output logic                   bist_value,
  output logic                   bist_clear,
  output logic                   done,
  output logic                   failed
);

  typedef enum logic [1:0] {
    IDLE,
    RUN,
    DRAIN,
    FINISHED
  } state_t;

  // March C- elements
  localparam logic [2:0] WRITE_ZERO = 3'd0;
  localparam logic [2:0] UP_READ_ZERO_WRITE_ONE = 3'd1;
  localparam logic [2:0] UP_READ_ONE_WRITE_ZERO = 3'd2;
  localparam logic [2:0] DOWN_READ_ZERO_WRITE_ONE = 3'd3;
  localparam logic [2:0] DOWN_READ_ONE_WRITE_ZERO = 3'd4;
  localparam logic [2:0] READ_ZERO = 3'd5;

  localparam logic [BANK_LINE_W-1:0] ADDR_LAST = {BANK_LINE_W{1'b1}};

  state_t                 state;
  logic                   start_q;
  logic [2:0]             element;
  logic                   second;
  logic                   down;
  logic                   next_down;
  logic                   single;
  logic                   element_end;
  logic                   step_end;
  logic                   read_value;

  // Register the start level at the port
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      start_q <= 1'b0;
    end else begin
      start_q <= start;
    end
  end

  assign down = (element == DOWN_READ_ZERO_WRITE_ONE) | (element == DOWN_READ_ONE_WRITE_ZERO);
  assign next_down = (element == UP_READ_ONE_WRITE_ZERO) | (element == DOWN_READ_ZERO_WRITE_ONE);
  assign single = (element == WRITE_ZERO) | (element == READ_ZERO);
  assign step_end = single | second;
  assign element_end = step_end & (bist_addr == (down ? '0 : ADDR_LAST));

  // Walk the elements, addresses and the two operations of each address
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= IDLE;
      element <= WRITE_ZERO;
      second <= 1'b0;
      bist_addr <= '0;
    end else begin
      case (state)
        IDLE: begin
          element <= WRITE_ZERO;
          second <= 1'b0;
          bist_addr <= '0;
          if (start_q) begin
            state <= RUN;
          end
        end
        RUN: begin
          if (!start_q) begin
            state <= IDLE;
          end else if (element_end) begin
            second <= 1'b0;
            if (element == READ_ZERO) begin
              state <= DRAIN;
            end else begin
              element <= element + 1'b1;
              bist_addr <= next_down ? ADDR_LAST : '0;
            end
          end else if (step_end) begin
            second <= 1'b0;
            bist_addr <= down ? bist_addr - 1'b1 : bist_addr + 1'b1;
          end else begin
            second <= 1'b1;
          end
        end
        DRAIN: begin
          if (start_q) begin
            state <= FINISHED;
          end else begin
            state <= IDLE;
          end
        end
        default: begin
          if (!start_q) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Decode the operation of the current cycle
  assign read_value = (element == UP_READ_ONE_WRITE_ZERO) | (element == DOWN_READ_ONE_WRITE_ZERO);
  assign bist_mode = (state != IDLE);
  assign bist_clear = (state == IDLE);
  assign bist_write = (state == RUN) & (element != READ_ZERO) & (single | second);
  assign bist_read = (state == RUN) & (element != WRITE_ZERO) & ~second;
  assign bist_value = bist_write ? ~read_value & (element != WRITE_ZERO) : read_value;

  // Report status while start stays high; the last compare lands during DRAIN
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      done <= 1'b0;
      failed <= 1'b0;
    end else begin
      done <= start_q & (state == FINISHED);
      failed <= start_q & (fail != '0);
    end
  end

endmodule
