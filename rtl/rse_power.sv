// Power controller

module rse_power
  import rse_pkg::*;
(
  input  logic             clk,
  input  logic             core_rst_n,
  input  logic             pm_off_req,
  output logic             pm_off_ack,
  output logic             pm_idle,
  input  logic             pool_empty,
  input  logic             bist_active,
  input  logic             egress_empty,
  output logic             accept_flits,
  output logic             stop_pick,
  output logic             flush,
  output logic             egress_stop,
  output logic [BANKS-1:0] bank_rst_n,
  output logic [BANKS-1:0] bank_clk_en,
  output logic             isolate,
  output logic             power_on,
  output logic             power_off,
  output logic             push_window
);

  localparam int PIPE_DRAIN = 32;
  localparam int BANK_RESET_CYCLES = 16;
  localparam int RELEASE_CYCLES = 4;

  typedef enum logic [2:0] {
    ST_ON,
    ST_DRAIN,
    ST_ABORT,
    ST_OFF,
    ST_RESTORE
  } state_t;

  state_t     state;
  state_t     state_next;
  logic [5:0] count;
  logic       off_req;
  logic       bank_reset_released;
  logic       bank_clock_on;

  // Sample the request pin in every cycle, reset included, so that the exit from reset sees it.
  always_ff @(posedge clk) begin
    off_req <= pm_off_req;
  end

  always_comb begin
    state_next = state;
    case (state)
      ST_ON: begin
        if (off_req) begin
          state_next = ST_DRAIN;
        end
      end
      ST_DRAIN: begin
        if (count == 6'(PIPE_DRAIN - 1)) begin
          state_next = ST_ABORT;
        end
      end
      ST_ABORT: begin
        if (!flush && egress_empty) begin
          state_next = ST_OFF;
        end
      end
      ST_OFF: begin
        if (!off_req) begin
          state_next = ST_RESTORE;
        end
      end
      ST_RESTORE: begin
        if (count == 6'(BANK_RESET_CYCLES + RELEASE_CYCLES)) begin
          state_next = ST_ON;
        end
      end
      default: begin
        state_next = ST_OFF;
      end
    endcase
  end

  // Sequence state and controls
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      state <= ST_OFF;
      count <= '0;
      pm_off_ack <= 1'b0;
      pm_idle <= 1'b1;
      accept_flits <= 1'b0;
      stop_pick <= 1'b1;
      flush <= 1'b0;
      egress_stop <= 1'b1;
      bank_reset_released <= 1'b0;
      bank_clock_on <= 1'b0;
      isolate <= 1'b1;
    end else begin
      state <= state_next;
      pm_idle <= pool_empty;

      if (state_next != state) begin
        count <= '0;
      end else begin
        count <= count + 1'b1;
      end

      // Acknowledge a cycle after isolate rises, once the clamp copies in the top hold
      pm_off_ack <= ((state == ST_OFF) & (state_next == ST_OFF)) | ((state_next == ST_RESTORE) & pm_off_ack);
      // A request sampled as the restore ends keeps the port shut through
      // the one cycle in ON before the drain.
      accept_flits <= (state_next == ST_ON) & ~off_req & ~bist_active;
      stop_pick <= (state_next != ST_ON) | bist_active;
      flush <= (state == ST_DRAIN) & (state_next == ST_ABORT);
      egress_stop <= (state_next == ST_ABORT) | (state_next == ST_OFF) | (state_next == ST_RESTORE);
      bank_clock_on <= state_next != ST_OFF;

      // Hold the partitions in reset through OFF and the first cycles of restore
      if (state_next == ST_OFF) begin
        bank_reset_released <= 1'b0;
      end else if (state == ST_RESTORE && count == 6'(BANK_RESET_CYCLES)) begin
        bank_reset_released <= 1'b1;
      end

      isolate <= (state_next == ST_OFF) | (state_next == ST_RESTORE);
    end
  end

  assign bank_rst_n = {BANKS{bank_reset_released}};
  assign bank_clk_en = {BANKS{bank_clock_on}};
  assign power_on = state == ST_ON;
  assign power_off = state == ST_OFF;
  assign push_window = (state == ST_ON) | (state == ST_OFF);

endmodule
