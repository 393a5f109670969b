// March C- sequencer for the top register files

module rse_mbist
  import rse_pkg::*;
(
  input  logic                   clk,
  input  logic                   core_rst_n,
  input  logic                   bist_request,
  output logic                   bist_active,
  output logic                   desc_bist_mode,
  output logic                   desc_bist_write,
  output logic                   desc_bist_read,
  output logic [TAG_W-1:0]       desc_bist_addr,
  output logic                   desc_bist_value,
  output logic                   desc_bist_clear,
  input  logic [3:0]             desc_bist_fail,
  output logic                   stage_bist_mode,
  output logic                   stage_bist_write,
  output logic                   stage_bist_read,
  output logic [SLOT_W-1:0]      stage_bist_addr,
  output logic                   stage_bist_value,
  output logic                   stage_bist_clear,
  input  logic [2*BEATS-1:0]     stage_bist_fail,
  output logic [BANKS-1:0]       bank_bist_start,
  input  logic [BANKS-1:0]       bank_bist_done,
  input  logic [BANKS-1:0]       bank_bist_fail,
  output logic [2+2*BANKS-1:0]   bist_status
);

  localparam int ELEMENTS = 6;
  localparam int SETTLE_CYCLES = 4;
  localparam logic [SLOT_W-1:0] LAST_ADDR = '1;

  typedef enum logic [1:0] {
    ST_IDLE,
    ST_RUN,
    ST_SETTLE,
    ST_DONE
  } state_t;

  logic                  start;
  state_t                state;
  logic [2:0]            element;
  logic                  second_op;
  logic [SLOT_W-1:0]     addr;
  logic                  two_ops;
  logic                  descending;
  logic                  op_read;
  logic                  op_write;
  logic                  op_value;
  logic                  last_op;
  logic                  element_end;
  logic [SLOT_W-1:0]     addr_next;
  logic                  top_fail;
  logic                  top_done;
  logic [BANKS-1:0]      bank_done_seen;
  logic [BANKS-1:0]      bank_done_late;
  logic [BANKS-1:0]      bank_fail_seen;

  // Bring the start bit over from the TAP
  rse_sync u_start_sync (
    .clk      (clk),
    .async_in (bist_request),
    .sync_out (start)
  );

  // Decode March C- elements 0 to 5 (up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0)
  assign two_ops = (element != 3'd0) & (element != 3'd5);
  assign descending = (element == 3'd3) | (element == 3'd4);
  assign op_read = (element != 3'd0) & ~second_op;
  assign op_write = (element == 3'd0) | second_op;
  assign op_value = second_op ? ((element == 3'd1) | (element == 3'd3)) : ((element == 3'd2) | (element == 3'd4));
  assign last_op = ~two_ops | second_op;
  assign element_end = descending ? (addr == '0) : (addr == LAST_ADDR);
  assign addr_next = descending ? addr - 1'b1 : addr + 1'b1;

  // Step through the elements
  always_ff @(posedge clk) begin
    if (!core_rst_n || !start) begin
      state <= ST_IDLE;
      element <= '0;
      second_op <= 1'b0;
      addr <= '0;
    end else begin
      case (state)
        ST_IDLE: begin
          state <= ST_RUN;
        end
        ST_RUN: begin
          if (!last_op) begin
            second_op <= 1'b1;
          end else if (!element_end) begin
            second_op <= 1'b0;
            addr <= addr_next;
          end else if (element == 3'(ELEMENTS - 1)) begin
            second_op <= 1'b0;
            addr <= '0;
            state <= ST_SETTLE;
          end else begin
            // Start the next element at its own end of the range
            second_op <= 1'b0;
            element <= element + 1'b1;
            addr <= (element == 3'd2 || element == 3'd3) ? LAST_ADDR : '0;
          end
        end
        ST_SETTLE: begin
          addr <= addr + 1'b1;
          if (addr == SLOT_W'(SETTLE_CYCLES - 1)) begin
            state <= ST_DONE;
          end
        end
        default: begin
          state <= ST_DONE;
        end
      endcase
    end
  end

  // Drive the collars from flops. The descriptor files take part in the lower 64 addresses only.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      stage_bist_mode <= 1'b0;
      stage_bist_write <= 1'b0;
      stage_bist_read <= 1'b0;
      stage_bist_addr <= '0;
      stage_bist_value <= 1'b0;
      stage_bist_clear <= 1'b1;
      desc_bist_write <= 1'b0;
      desc_bist_read <= 1'b0;
    end else begin
      stage_bist_mode <= start;
      stage_bist_write <= (state == ST_RUN) & op_write;
      stage_bist_read <= (state == ST_RUN) & op_read;
      stage_bist_addr <= addr;
      stage_bist_value <= op_value;
      stage_bist_clear <= ~start;
      desc_bist_write <= (state == ST_RUN) & op_write & ~addr[SLOT_W-1];
      desc_bist_read <= (state == ST_RUN) & op_read & ~addr[SLOT_W-1];
    end
  end

  assign desc_bist_mode = stage_bist_mode;
  assign desc_bist_addr = stage_bist_addr[TAG_W-1:0];
  assign desc_bist_value = stage_bist_value;
  assign desc_bist_clear = stage_bist_clear;

  // Collect results. Done rises a few cycles after the last compare, so that the TAP never sees
  // done ahead of fail.
  always_ff @(posedge clk) begin
    if (!core_rst_n || !start) begin
      top_fail <= 1'b0;
      top_done <= 1'b0;
    end else begin
      if (|desc_bist_fail || |stage_bist_fail) begin
        top_fail <= 1'b1;
      end
      top_done <= state == ST_DONE;
    end
  end

  // Register the partition results, which arrive through clamps
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      bank_bist_start <= '0;
      bank_done_seen <= '0;
      bank_done_late <= '0;
      bank_fail_seen <= '0;
    end else begin
      bank_bist_start <= {BANKS{start}};
      bank_done_seen <= bank_bist_done;
      bank_done_late <= bank_done_seen;
      bank_fail_seen <= bank_bist_fail;
    end
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    assign bist_status[2+2*bank] = bank_done_late[bank];
    assign bist_status[3+2*bank] = bank_fail_seen[bank];
  end

  assign bist_status[0] = top_done;
  assign bist_status[1] = top_fail;
  assign bist_active = state != ST_IDLE;

endmodule
