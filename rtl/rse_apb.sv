// APB slave and descriptor staging

module rse_apb
  import rse_pkg::*;
(
  input  logic                  pclk,
  input  logic                  apb_rst_n,
  input  logic                  apb_sel,
  input  logic                  apb_enable,
  input  logic                  apb_write,
  input  logic [11:0]           apb_addr,
  input  logic [31:0]           apb_wdata,
  output logic [31:0]           apb_rdata,
  output logic                  apb_ready,
  output logic                  apb_slverr,
  input  logic                  clk,
  input  logic                  core_rst_n,
  input  logic                  scan_en,
  output logic                  push_start,
  output logic [TILE_W-1:0]     push_tile,
  output logic                  push_fmt,
  output logic [RANKS_W-1:0]    push_ranks,
  output logic [LINE_W-1:0]     push_base,
  output logic [DEST_W-1:0]     push_dest,
  output logic [DIMS*DIM_W-1:0] push_counts,
  output logic [DIMS*DIM_W-1:0] push_strides,
  input  logic                  push_done,
  input  logic [3:0]            push_code,
  output logic [2:0]            read_index,
  input  logic [31:0]           read_value
);

  localparam int DESC_REGS = 8;
  localparam int CONTROL_W = TILE_W + 1 + RANKS_W + LINE_W;
  localparam int DESC_BITS = CONTROL_W + DEST_W + 2 * DIMS * DIM_W;
  localparam logic [31:0] ID_VALUE = 32'h5253_4501;
  localparam logic [3:0] CODE_BUSY = 4'd8;

  typedef enum logic [2:0] {
    TARGET_NONE,
    TARGET_ID,
    TARGET_DESC,
    TARGET_PUSH,
    TARGET_RESULT,
    TARGET_CORE
  } target_t;

  // Stored width of each DESC register
  function automatic int desc_width(input int index);
    case (index)
      1: return CONTROL_W - 32;
      3: return DEST_W - 32;
      default: return 32;
    endcase
  endfunction

  function automatic int desc_offset(input int index);
    int offset;
    offset = 0;
    for (int k = 0; k < index; k++) begin
      offset += desc_width(k);
    end
    return offset;
  endfunction

  target_t                        target;
  logic [2:0]                     target_index;
  logic                           access;
  logic                           crossing;
  logic                           local_reply;
  logic                           issue;
  logic                           refuse;
  logic                           answer;
  logic                           reply;
  logic                           reply_error;
  logic [31:0]                    reply_data;
  logic [DESC_BITS-1:0]           descriptor;
  logic [DESC_REGS-1:0][31:0]     desc_word;
  logic [3:0]                     push_result;
  logic                           request;
  logic                           request_push;
  logic [2:0]                     request_index;
  logic                           alive_sync;
  logic                           busy_sync;
  logic                           answer_sync;

  logic                           request_sync;
  logic                           alive;
  logic                           busy;
  logic                           answered;
  logic                           start;
  logic                           first_cycle;
  logic                           kind_push;
  logic                           finish;
  logic                           capture_clk;
  logic                           result_clk;
  logic [31:0]                    result;
  logic [DESC_BITS-1:0]           captured;

  // Decode the address
  always_comb begin
    target = TARGET_NONE;
    target_index = '0;
    case (apb_addr)
      12'h000: target = TARGET_ID;
      12'h004: target = TARGET_CORE;
      12'h010, 12'h014, 12'h018, 12'h01C, 12'h020, 12'h024, 12'h028, 12'h02C: begin
        target = TARGET_DESC;
        target_index = 3'(apb_addr[5:2] - 4'd4);
      end
      12'h030: target = TARGET_PUSH;
      12'h034: target = TARGET_RESULT;
      12'h040, 12'h044, 12'h048, 12'h04C: begin
        target = TARGET_CORE;
        target_index = 3'(apb_addr[3:2]) + 3'd1;
      end
      default: target = TARGET_NONE;
    endcase
  end

  // Sort the access
  assign access = apb_sel & apb_enable & ~apb_ready;
  assign crossing = (target == TARGET_CORE & ~apb_write) | (target == TARGET_PUSH & apb_write);
  assign local_reply = access & ~crossing & ~(target == TARGET_DESC & apb_write & busy_sync);
  assign issue = access & crossing & ~request & ~busy_sync & alive_sync;
  assign refuse = access & crossing & ~alive_sync & (request ? ~answer_sync : ~busy_sync);
  assign answer = access & crossing & request & answer_sync;
  assign reply = local_reply | refuse | answer;

  // Form the reply
  always_comb begin
    reply_error = 1'b0;
    reply_data = '0;
    if (refuse) begin
      reply_error = 1'b1;
    end else if (answer) begin
      reply_error = request_push & (result[3:0] != '0);
      reply_data = request_push ? '0 : result;
    end else begin
      case (target)
        TARGET_ID: begin
          reply_error = apb_write;
          reply_data = apb_write ? '0 : ID_VALUE;
        end
        TARGET_DESC: begin
          reply_data = apb_write ? '0 : desc_word[target_index];
        end
        TARGET_PUSH: begin
          reply_data = '0;
        end
        TARGET_RESULT: begin
          reply_error = apb_write;
          reply_data = apb_write ? '0 : 32'(push_result);
        end
        default: begin
          reply_error = 1'b1;
        end
      endcase
    end
  end

  // Reply registers and held request
  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      apb_ready <= 1'b0;
      apb_slverr <= 1'b0;
      apb_rdata <= '0;
      push_result <= '0;
      request <= 1'b0;
      request_push <= 1'b0;
      request_index <= '0;
    end else begin
      apb_ready <= reply;

      if (reply) begin
        apb_slverr <= reply_error;
        apb_rdata <= reply_data;
      end

      if (issue) begin
        request <= 1'b1;
        request_push <= apb_write;
        request_index <= target_index;
      end else if (refuse || answer) begin
        request <= 1'b0;
      end

      if (refuse && apb_write) begin
        push_result <= CODE_BUSY;
      end else if (answer && request_push) begin
        push_result <= result[3:0];
      end
    end
  end

  // DESC holding registers
  for (genvar index = 0; index < DESC_REGS; index++) begin : g_desc
    localparam int WIDTH = desc_width(index);
    localparam int OFFSET = desc_offset(index);

    logic             write_clk;
    logic [WIDTH-1:0] value_q;

    rse_clock_gate u_gate (
      .clk         (pclk),
      .enable      ((local_reply & target == TARGET_DESC & apb_write & target_index == 3'(index)) | ~apb_rst_n),
      .test_enable (scan_en),
      .gated_clk   (write_clk)
    );

    always_ff @(posedge write_clk) begin
      value_q <= apb_wdata[WIDTH-1:0] & {WIDTH{apb_rst_n}};
    end

    assign descriptor[OFFSET +: WIDTH] = value_q;
    assign desc_word[index] = 32'(value_q);
  end

  // Return flags from the core
  rse_sync #(
    .WIDTH (3)
  ) u_return_sync (
    .clk      (pclk),
    .async_in ({alive, busy, answered}),
    .sync_out ({alive_sync, busy_sync, answer_sync})
  );

  // Core side of the crossing
  rse_sync u_request_sync (
    .clk      (clk),
    .async_in (request),
    .sync_out (request_sync)
  );

  assign start = request_sync & alive & ~busy;
  assign finish = busy & ~answered & (kind_push ? push_done : first_cycle);

  // Raise alive only once the request is seen low after a reset, so that a request left over
  // from before the reset is not taken.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      alive <= 1'b0;
      busy <= 1'b0;
      answered <= 1'b0;
      first_cycle <= 1'b0;
    end else begin
      if (!request_sync) begin
        alive <= 1'b1;
      end

      first_cycle <= start;

      if (start) begin
        busy <= 1'b1;
      end else if (finish) begin
        answered <= 1'b1;
      end else if (answered && !request_sync) begin
        busy <= 1'b0;
        answered <= 1'b0;
      end
    end
  end

  // Capture the held request. During core reset the capture follows the holding registers, so
  // that it is never unknown.
  rse_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (start | ~core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    captured <= descriptor;
    kind_push <= request_push;
    read_index <= request_index;
  end

  assign push_start = first_cycle & kind_push;
  assign push_tile = captured[TILE_W-1:0];
  assign push_fmt = captured[TILE_W];
  assign push_ranks = captured[TILE_W+1 +: RANKS_W];
  assign push_base = captured[TILE_W+1+RANKS_W +: LINE_W];
  assign push_dest = captured[CONTROL_W +: DEST_W];
  assign push_counts = captured[CONTROL_W+DEST_W +: DIMS*DIM_W];
  assign push_strides = captured[CONTROL_W+DEST_W+DIMS*DIM_W +: DIMS*DIM_W];

  // Keep the answer while a request is open, because a core reset can end the handshake
  // while the APB side still samples it.
  rse_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (finish | (~core_rst_n & ~request_sync)),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result <= (kind_push ? 32'(push_code) : read_value) & {32{core_rst_n}};
  end

endmodule
