// Status and event counters

module rse_status
  import rse_pkg::*;
(
  input  logic              clk,
  input  logic              core_rst_n,
  input  logic              scan_en,
  input  logic              drop_unknown,
  input  logic              drop_range,
  input  logic              tile_done,
  input  logic              flush,
  input  logic [TAG_W:0]    queued,
  input  logic              power_on,
  input  logic              power_off,
  input  logic              bist_active,
  input  logic [2:0]        read_index,
  output logic [31:0]       read_value
);

  localparam int COUNTERS = 4;

  logic [TAG_W:0]                  aborted;
  logic [COUNTERS-1:0]             bump;
  logic [COUNTERS-1:0][TAG_W:0]    amount;
  logic [COUNTERS-1:0][31:0]       count;
  logic [31:0]                     status_word;

  // Leave out a tile that finished in the cycle before the abort, because the queued count
  // drops a cycle late.
  assign aborted = queued - (TAG_W+1)'(tile_done);

  // Events: unknown tile, coordinate range, abort, completion
  assign bump[0] = drop_unknown;
  assign bump[1] = drop_range;
  assign bump[2] = flush & (aborted != '0);
  assign bump[3] = tile_done;
  assign amount[0] = (TAG_W+1)'(1);
  assign amount[1] = (TAG_W+1)'(1);
  assign amount[2] = aborted;
  assign amount[3] = (TAG_W+1)'(1);

  // Saturating counters. Each half has its own adder and the upper half takes the carry by a
  // select, so that no carry runs through all 32 bits.
  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    logic        counter_clk;
    logic [15:0] low_q;
    logic [15:0] high_q;
    logic [16:0] low_sum;
    logic [15:0] high_next;
    logic        full;

    assign low_sum = {1'b0, low_q} + 17'(amount[index]);
    assign high_next = low_sum[16] ? high_q + 1'b1 : high_q;
    assign full = (&high_q) & low_sum[16];

    rse_clock_gate u_gate (
      .clk         (clk),
      .enable      (bump[index] | ~core_rst_n),
      .test_enable (scan_en),
      .gated_clk   (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (!core_rst_n) begin
        low_q <= '0;
        high_q <= '0;
      end else if (full) begin
        low_q <= '1;
        high_q <= '1;
      end else begin
        low_q <= low_sum[15:0];
        high_q <= high_next;
      end
    end

    assign count[index] = {high_q, low_q};
  end

  assign status_word = {16'd0, 1'b0, queued, 4'd0, bist_active, power_off, power_on, queued == '0};

  // Select the register that the APB side asked for
  always_comb begin
    case (read_index)
      3'd1: read_value = count[0];
      3'd2: read_value = count[1];
      3'd3: read_value = count[2];
      3'd4: read_value = count[3];
      default: read_value = status_word;
    endcase
  end

endmodule
