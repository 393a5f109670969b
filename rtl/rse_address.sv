// Flit address unit

module rse_address
  import rse_pkg::*;
(
  input  logic                           clk,
  input  logic                           core_rst_n,
  input  logic                           flush,
  input  logic                           lk_valid,
  input  logic [SLOT_W-1:0]              lk_slot,
  input  logic [TILE_W-1:0]              lk_tile,
  input  logic [DIMS*DIM_W-1:0]          lk_coord,
  input  logic [ENTRIES-1:0]             entry_valid,
  input  logic [ENTRIES-1:0][TILE_W-1:0] entry_tile,
  output logic                           table_read,
  output logic [TAG_W-1:0]               table_tag,
  input  logic [63:0]                    table_control,
  input  logic [63:0]                    table_counts,
  input  logic [63:0]                    table_strides,
  output logic                           map_valid,
  output logic [SLOT_W-1:0]              map_slot,
  output logic                           map_drop,
  output logic [LINE_W-BANK_LINE_W-1:0]  map_bank,
  output logic [BANK_LINE_W-1:0]         map_line,
  output logic [TAG_W-1:0]               map_tag,
  output logic                           map_fmt,
  output logic [RANKS_W-1:0]             map_ranks,
  output logic                           drop_unknown,
  output logic                           drop_range
);

  localparam int FMT_BIT = TILE_W;
  localparam int RANKS_LSB = TILE_W + 1;
  localparam int BASE_LSB = RANKS_LSB + RANKS_W;
  localparam int PRODUCT_ROWS = DIMS * LINE_W + 1;
  localparam int SPLIT_ROWS = 9;

  logic [ENTRIES-1:0]            match;
  logic                          lookup_hit;
  logic [TAG_W-1:0]              lookup_tag;

  logic                          s1_valid;
  logic [ENTRIES-1:0]            s1_match;
  logic [SLOT_W-1:0]             s1_slot;
  logic [DIMS*DIM_W-1:0]         s1_coord;

  logic                          s2_valid;
  logic                          s2_hit;
  logic [TAG_W-1:0]              s2_tag;
  logic [SLOT_W-1:0]             s2_slot;
  logic [DIMS*DIM_W-1:0]         s2_coord;

  logic                          found;
  logic [LINE_W-1:0]             base;
  logic                          fmt;
  logic [RANKS_W-1:0]            ranks;
  logic [DIMS-1:0][DIM_W-1:0]    counts;
  logic [DIMS-1:0][LINE_W-1:0]   strides;
  logic [DIMS-1:0]               coord_ok;
  logic [PRODUCT_ROWS-1:0][LINE_W-1:0] product_rows;
  logic [SPLIT_ROWS-1:0][LINE_W-1:0]   partial_rows;

  logic                          s3_valid;
  logic                          s3_hit;
  logic                          s3_in_range;
  logic [TAG_W-1:0]              s3_tag;
  logic [SLOT_W-1:0]             s3_slot;
  logic                          s3_fmt;
  logic [RANKS_W-1:0]            s3_ranks;
  logic [SPLIT_ROWS-1:0][LINE_W-1:0] s3_rows;

  logic [1:0][LINE_W-1:0]        final_rows;
  logic [LINE_W-1:0]             line;

  // Match the tile against every queued entry
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_match
    assign match[entry] = entry_valid[entry] & (entry_tile[entry] == lk_tile);
  end

  // Stage 1 match register
  always_ff @(posedge clk) begin
    if (!core_rst_n || flush) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= lk_valid;
    end
  end

  always_ff @(posedge clk) begin
    s1_match <= match;
    s1_slot <= lk_slot;
    s1_coord <= lk_coord;
  end

  // Encode the match by OR, since tile IDs are unique among valid entries.
  always_comb begin
    lookup_tag = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (s1_match[entry]) begin
        lookup_tag = lookup_tag | TAG_W'(entry);
      end
    end
  end

  assign lookup_hit = |s1_match;

  // Read the control, count and stride words of the entry
  assign table_read = s1_valid & lookup_hit;
  assign table_tag = lookup_tag;

  // Stage 2 registers
  always_ff @(posedge clk) begin
    if (!core_rst_n || flush) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_hit <= lookup_hit;
    s2_tag <= lookup_tag;
    s2_slot <= s1_slot;
    s2_coord <= s1_coord;
  end

  // Gate the words with the hit, because a register file returns unknown data after a cycle
  // without a read.
  assign found = s2_valid & s2_hit;
  assign base = table_control[BASE_LSB +: LINE_W] & {LINE_W{found}};
  assign fmt = table_control[FMT_BIT] & found;
  assign ranks = table_control[RANKS_LSB +: RANKS_W] & {RANKS_W{found}};

  for (genvar dim = 0; dim < DIMS; dim++) begin : g_dim
    assign counts[dim] = table_counts[DIM_W*dim +: DIM_W] & {DIM_W{found}};
    assign strides[dim] = table_strides[DIM_W*dim +: LINE_W] & {LINE_W{found}};
    assign coord_ok[dim] = s2_coord[DIM_W*dim +: DIM_W] < counts[dim];

    // Form coord x stride mod 1024 as one shifted stride per coordinate bit
    for (genvar bit_index = 0; bit_index < LINE_W; bit_index++) begin : g_bit
      logic [LINE_W-1:0] shifted;

      assign shifted = strides[dim] << bit_index;
      assign product_rows[LINE_W*dim+bit_index] = shifted & {LINE_W{s2_coord[DIM_W*dim+bit_index]}};
    end
  end

  assign product_rows[PRODUCT_ROWS-1] = base;

  rse_carry_save #(
    .WIDTH    (LINE_W),
    .ROWS     (PRODUCT_ROWS),
    .OUT_ROWS (SPLIT_ROWS)
  ) u_reduce_first (
    .rows_in  (product_rows),
    .rows_out (partial_rows)
  );

  // Stage 3 registers
  always_ff @(posedge clk) begin
    if (!core_rst_n || flush) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    s3_hit <= s2_hit;
    s3_in_range <= &coord_ok;
    s3_tag <= s2_tag;
    s3_slot <= s2_slot;
    s3_fmt <= fmt;
    s3_ranks <= ranks;
    s3_rows <= partial_rows;
  end

  rse_carry_save #(
    .WIDTH    (LINE_W),
    .ROWS     (SPLIT_ROWS),
    .OUT_ROWS (2)
  ) u_reduce_last (
    .rows_in  (s3_rows),
    .rows_out (final_rows)
  );

  // Add the last two rows, dropping the carry for mod 1024
  assign line = final_rows[0] + final_rows[1];

  // Result registers
  always_ff @(posedge clk) begin
    if (!core_rst_n || flush) begin
      map_valid <= 1'b0;
      drop_unknown <= 1'b0;
      drop_range <= 1'b0;
    end else begin
      map_valid <= s3_valid;
      drop_unknown <= s3_valid & ~s3_hit;
      drop_range <= s3_valid & s3_hit & ~s3_in_range;
    end
  end

  always_ff @(posedge clk) begin
    map_slot <= s3_slot;
    map_drop <= ~s3_hit | ~s3_in_range;
    map_bank <= line[LINE_W-BANK_LINE_W-1:0];
    map_line <= line[LINE_W-1:LINE_W-BANK_LINE_W];
    map_tag <= s3_tag;
    map_fmt <= s3_fmt;
    map_ranks <= s3_ranks;
  end

endmodule
