// Tile completion counters

module rse_tile_counters
  import rse_pkg::*;
(
  input  logic                           clk,
  input  logic                           core_rst_n,
  input  logic                           scan_en,
  input  logic                           flush,
  input  logic                           dlv_valid,
  input  logic [TAG_W-1:0]               dlv_tag,
  input  logic [ENTRIES-1:0]             entry_valid,
  input  logic [ENTRIES-1:0][TILE_W-1:0] entry_tile,
  input  logic                           load_valid,
  input  logic [TAG_W-1:0]               load_tag,
  input  logic [LINE_W:0]                load_lines,
  output logic [ENTRIES-1:0]             free_mask,
  output logic                           tile_done,
  output logic [TILE_W-1:0]              tile_done_id
);

  logic                          delivered;
  logic [TAG_W-1:0]              delivered_tag;
  logic [LINE_W:0]               start_lines;
  logic [TILE_W-1:0]             finished_id;

  // Register the delivered line at the port
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      delivered <= 1'b0;
      delivered_tag <= '0;
    end else begin
      delivered <= dlv_valid;
      delivered_tag <= dlv_tag;
    end
  end

  // Load zeros during reset through the same path as a new tile
  assign start_lines = load_lines & {(LINE_W+1){core_rst_n}};

  // Lines remaining per entry
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic            load;
    logic            count;
    logic            entry_clk;
    logic [LINE_W:0] remaining_q;

    assign load = (load_valid & (load_tag == TAG_W'(entry))) | ~core_rst_n;

    // Count lines of queued tiles only. An abort in the same cycle wins over the last line.
    assign count = delivered & (delivered_tag == TAG_W'(entry)) & entry_valid[entry] & ~flush;

    rse_clock_gate u_gate (
      .clk         (clk),
      .enable      (load | count),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (load) begin
        remaining_q <= start_lines;
      end else begin
        remaining_q <= remaining_q - 1'b1;
      end
    end

    // Free the entry on its last line, at the same edge that raises tile_done
    assign free_mask[entry] = count & (remaining_q == (LINE_W+1)'(1));
  end

  // Pick the finished tile with the one-hot free mask
  always_comb begin
    finished_id = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      finished_id = finished_id | (entry_tile[entry] & {TILE_W{free_mask[entry]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      tile_done <= 1'b0;
      tile_done_id <= '0;
    end else begin
      tile_done <= |free_mask;
      tile_done_id <= finished_id;
    end
  end

endmodule
