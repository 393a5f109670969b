// JTAG test access port

module rse_tap
  import rse_pkg::*;
(
  input  logic                 tck,
  input  logic                 jtag_rst_n,
  input  logic                 trst_n,
  input  logic                 tms,
  input  logic                 tdi,
  output logic                 tdo,
  output logic                 bist_request,
  input  logic [2+2*BANKS-1:0] bist_status
);

  localparam int STATUS_W = 2 + 2 * BANKS;
  localparam logic [31:0] IDCODE_VALUE = 32'h15E0_1001;
  localparam logic [3:0] IR_CAPTURE = 4'b0101;
  localparam logic [3:0] IR_IDCODE = 4'h1;
  localparam logic [3:0] IR_MBIST_CTRL = 4'h8;
  localparam logic [3:0] IR_MBIST_STATUS = 4'h9;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  tap_state_t          state;
  tap_state_t          state_next;
  logic [3:0]          ir;
  logic [3:0]          ir_shift;
  logic [31:0]         dr_shift;
  logic [31:0]         dr_next;
  logic                bist_start;
  logic [STATUS_W-1:0] status;

  // Bring the BIST results over from the core clock
  rse_sync #(
    .WIDTH (STATUS_W)
  ) u_status_sync (
    .clk      (tck),
    .async_in (bist_status),
    .sync_out (status)
  );

  // TAP controller
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: begin
        if (tms) begin
          state_next = TEST_LOGIC_RESET;
        end else begin
          state_next = RUN_TEST_IDLE;
        end
      end
      RUN_TEST_IDLE: begin
        if (tms) begin
          state_next = SELECT_DR;
        end else begin
          state_next = RUN_TEST_IDLE;
        end
      end
      SELECT_DR: begin
        if (tms) begin
          state_next = SELECT_IR;
        end else begin
          state_next = CAPTURE_DR;
        end
      end
      CAPTURE_DR: begin
        if (tms) begin
          state_next = EXIT1_DR;
        end else begin
          state_next = SHIFT_DR;
        end
      end
      SHIFT_DR: begin
        if (tms) begin
          state_next = EXIT1_DR;
        end else begin
          state_next = SHIFT_DR;
        end
      end
      EXIT1_DR: begin
        if (tms) begin
          state_next = UPDATE_DR;
        end else begin
          state_next = PAUSE_DR;
        end
      end
      PAUSE_DR: begin
        if (tms) begin
          state_next = EXIT2_DR;
        end else begin
          state_next = PAUSE_DR;
        end
      end
      EXIT2_DR: begin
        if (tms) begin
          state_next = UPDATE_DR;
        end else begin
          state_next = SHIFT_DR;
        end
      end
      UPDATE_DR: begin
        if (tms) begin
          state_next = SELECT_DR;
        end else begin
          state_next = RUN_TEST_IDLE;
        end
      end
      SELECT_IR: begin
        if (tms) begin
          state_next = TEST_LOGIC_RESET;
        end else begin
          state_next = CAPTURE_IR;
        end
      end
      CAPTURE_IR: begin
        if (tms) begin
          state_next = EXIT1_IR;
        end else begin
          state_next = SHIFT_IR;
        end
      end
      SHIFT_IR: begin
        if (tms) begin
          state_next = EXIT1_IR;
        end else begin
          state_next = SHIFT_IR;
        end
      end
      EXIT1_IR: begin
        if (tms) begin
          state_next = UPDATE_IR;
        end else begin
          state_next = PAUSE_IR;
        end
      end
      PAUSE_IR: begin
        if (tms) begin
          state_next = EXIT2_IR;
        end else begin
          state_next = PAUSE_IR;
        end
      end
      EXIT2_IR: begin
        if (tms) begin
          state_next = UPDATE_IR;
        end else begin
          state_next = SHIFT_IR;
        end
      end
      default: begin
        if (tms) begin
          state_next = SELECT_DR;
        end else begin
          state_next = RUN_TEST_IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge tck) begin
    if (!jtag_rst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // Instruction register
  always_ff @(posedge tck) begin
    if (!jtag_rst_n || state == TEST_LOGIC_RESET) begin
      ir_shift <= '0;
      ir <= IR_IDCODE;
    end else if (state == CAPTURE_IR) begin
      ir_shift <= IR_CAPTURE;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tdi, ir_shift[3:1]};
    end else if (state == UPDATE_IR) begin
      ir <= ir_shift;
    end
  end

  // Shift in at the top of the selected data register
  always_comb begin
    dr_next = {1'b0, dr_shift[31:1]};
    case (ir)
      IR_IDCODE: dr_next[31] = tdi;
      IR_MBIST_STATUS: dr_next[STATUS_W-1] = tdi;
      default: dr_next[0] = tdi;
    endcase
  end

  // Data registers
  always_ff @(posedge tck) begin
    if (!jtag_rst_n) begin
      dr_shift <= '0;
    end else if (state == CAPTURE_DR) begin
      case (ir)
        IR_IDCODE: dr_shift <= IDCODE_VALUE;
        IR_MBIST_CTRL: dr_shift <= 32'(bist_start);
        IR_MBIST_STATUS: dr_shift <= 32'(status);
        default: dr_shift <= '0;
      endcase
    end else if (state == SHIFT_DR) begin
      dr_shift <= dr_next;
    end
  end

  // BIST start, held until written 0
  always_ff @(posedge tck) begin
    if (!jtag_rst_n || state == TEST_LOGIC_RESET) begin
      bist_start <= 1'b0;
    end else if (state == UPDATE_DR && ir == IR_MBIST_CTRL) begin
      bist_start <= dr_shift[0];
    end
  end

  // Force the request low with the raw reset pin, so that BIST cannot start while tck is stopped.
  assign bist_request = bist_start & trst_n;

  // Drive tdo on the falling edge
  always_ff @(negedge tck) begin
    if (!jtag_rst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= ir_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= dr_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
