// Contribution count table

module rse_bank_count
  import rse_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   scan_en,
  input  logic [BANK_LINE_W-1:0] lookup_line,
  output logic [COUNT_W-1:0]     lookup_count,
  input  logic                   update,
  input  logic [BANK_LINE_W-1:0] update_line,
  input  logic [COUNT_W-1:0]     update_count
);

  localparam int LINES = 1 << BANK_LINE_W;

  logic [COUNT_W-1:0] count [LINES];
  logic [COUNT_W-1:0] write_value;

  // Reset loads zero into every entry through its open gate
  assign write_value = reset_n ? update_count : '0;

  // Gate each entry, so that one flit changes six flops and no others toggle
  for (genvar line = 0; line < LINES; line++) begin : g_line
    logic               entry_clk;
    logic [COUNT_W-1:0] value;

    rse_clock_gate u_gate (
      .clk         (clk),
      .enable      (~reset_n | (update & (update_line == BANK_LINE_W'(line)))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= write_value;
    end

    assign count[line] = value;
  end

  assign lookup_count = count[lookup_line];

endmodule
