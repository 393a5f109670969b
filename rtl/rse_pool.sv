// Descriptor pool

module rse_pool
  import rse_pkg::*;
(
  input  logic                           clk,
  input  logic                           core_rst_n,
  input  logic                           scan_en,
  input  logic                           flush,
  input  logic                           push_start,
  input  logic [TILE_W-1:0]              push_tile,
  input  logic                           push_fmt,
  input  logic [RANKS_W-1:0]             push_ranks,
  input  logic [LINE_W-1:0]              push_base,
  input  logic [DEST_W-1:0]              push_dest,
  input  logic [DIMS*DIM_W-1:0]          push_counts,
  input  logic [DIMS*DIM_W-1:0]          push_strides,
  input  logic                           push_allowed,
  output logic                           push_done,
  output logic [3:0]                     push_code,
  output logic [ENTRIES-1:0]             entry_valid,
  output logic [ENTRIES-1:0][TILE_W-1:0] entry_tile,
  output logic [TAG_W:0]                 queued,
  output logic                           load_valid,
  output logic [TAG_W-1:0]               load_tag,
  output logic [LINE_W:0]                load_lines,
  input  logic [ENTRIES-1:0]             free_mask,
  input  logic                           tile_done,
  input  logic                           table_read,
  input  logic [TAG_W-1:0]               table_tag,
  output logic [63:0]                    table_control,
  output logic [63:0]                    table_counts,
  output logic [63:0]                    table_strides,
  input  logic                           egl_valid,
  input  logic [TAG_W-1:0]               egl_tag,
  output logic [DEST_W-1:0]              egl_dest,
  output logic [LINE_W-1:0]              egl_base,
  output logic [TILE_W-1:0]              egl_tile,
  input  logic                           bist_mode,
  input  logic                           bist_write,
  input  logic                           bist_read,
  input  logic [TAG_W-1:0]               bist_addr,
  input  logic                           bist_value,
  input  logic                           bist_clear,
  output logic [3:0]                     bist_fail
);

  localparam int SPAN_LIMIT = 1 << LINE_W;
  localparam int PRODUCT_STEPS = DIM_W;
  localparam int DECIDE_STEP = ENTRIES + 1;
  localparam int LINES_STEPS = (DIMS - 1) * DIM_W;

  localparam logic [3:0] CODE_ACCEPTED = 4'd0;
  localparam logic [3:0] CODE_RANKS = 4'd1;
  localparam logic [3:0] CODE_ZERO_COUNT = 4'd2;
  localparam logic [3:0] CODE_SPAN = 4'd3;
  localparam logic [3:0] CODE_ALIAS = 4'd4;
  localparam logic [3:0] CODE_DUPLICATE = 4'd5;
  localparam logic [3:0] CODE_OVERLAP = 4'd6;
  localparam logic [3:0] CODE_FULL = 4'd7;
  localparam logic [3:0] CODE_BUSY = 4'd8;

  logic                            engine_busy;
  logic                            scanning;
  logic [6:0]                      step;
  logic                            product_step;
  logic                            scan_step;
  logic [TAG_W-1:0]                scan_index;
  logic [6:0]                      step_ahead;
  logic [TAG_W-1:0]                index_ahead;
  logic [DIMS-1:0]                 product_bit;
  logic [1:0]                      lines_dim;
  logic [DIM_W-1:0]                multiplier;
  logic                            lines_bit;
  logic                            lines_step;
  logic                            decide;
  logic                            commit;
  logic [3:0]                      code;

  logic [DIMS-1:0][DIM_W-1:0]      counts;
  logic [DIMS-1:0][DIM_W-1:0]      strides;
  logic [DIMS-1:0]                 count_zero;
  logic [DIMS-1:0]                 count_many;
  logic [DIMS-1:0][LINE_W:0]       product;
  logic [DIMS-1:0][LINE_W:0]       product_next;
  logic [LINE_W:0]                 lines;
  logic [LINE_W:0]                 lines_partial;
  logic [LINE_W:0]                 lines_next;
  logic [LINE_W+2:0]               span_total;
  logic [LINE_W:0]                 span;
  logic                            span_over;
  logic [DIMS-1:0][DIMS-1:0]       ordered_before;
  logic [DIMS-1:0][DIMS-1:0]       order;
  logic [DIMS-1:0]                 dim_alias;
  logic                            alias_found;
  logic                            ranks_bad;

  logic [ENTRIES-1:0]              scan_select;
  logic                            picked_valid;
  logic [TILE_W-1:0]               picked_tile;
  logic [LINE_W-1:0]               picked_base;
  logic [LINE_W:0]                 picked_span;
  logic                            scan_live;
  logic [TAG_W-1:0]                scan_entry;
  logic                            scan_valid;
  logic [TILE_W-1:0]               scan_tile;
  logic [LINE_W-1:0]               scan_base;
  logic [LINE_W:0]                 scan_span;
  logic [LINE_W-1:0]               distance_ahead;
  logic [LINE_W-1:0]               distance_behind;
  logic                            duplicate;
  logic                            overlap;
  logic                            free_found;
  logic [TAG_W-1:0]                alloc;

  logic [ENTRIES-1:0][LINE_W-1:0]  entry_base;
  logic [ENTRIES-1:0][LINE_W:0]    entry_span;
  logic [ENTRIES-1:0]              commit_mask;
  logic [TAG_W:0]                  queued_up;
  logic [TAG_W:0]                  queued_down;
  logic                            egl_taken;
  logic [63:0]                     dest_word;
  logic [3:0]                      collar_fail;

  for (genvar dim = 0; dim < DIMS; dim++) begin : g_dim
    logic [DIM_W-1:0]  count_less;
    logic [LINE_W:0]   stride_clip;
    logic [LINE_W+1:0] product_sum;
    logic              bit_ahead;

    assign counts[dim] = push_counts[DIM_W*dim +: DIM_W];
    assign strides[dim] = push_strides[DIM_W*dim +: DIM_W];
    assign count_zero[dim] = counts[dim] == '0;
    assign count_many[dim] = |counts[dim][DIM_W-1:1];

    // Clip the stride at 1024, because any larger product already fails the span check.
    assign count_less = counts[dim] - 1'b1;
    assign stride_clip = (strides[dim] >= DIM_W'(SPAN_LIMIT)) ? (LINE_W+1)'(SPAN_LIMIT) : strides[dim][LINE_W:0];

    // Pick the count bit one step ahead to keep the select off the adder path.
    always_ff @(posedge clk) begin
      if (push_start) begin
        bit_ahead <= count_less[DIM_W-1];
      end else begin
        bit_ahead <= count_less[~step_ahead[3:0]];
      end
    end

    assign product_bit[dim] = bit_ahead;

    // Accumulate (count - 1) x stride, most significant bit first
    assign product_sum = {product[dim], 1'b0} + ((LINE_W+2)'(stride_clip) & {(LINE_W+2){product_bit[dim]}});
    assign product_next[dim] = (product_sum >= (LINE_W+2)'(SPAN_LIMIT)) ? (LINE_W+1)'(SPAN_LIMIT) : product_sum[LINE_W:0];

    // Order dimensions by stride, ties by index
    for (genvar other = 0; other < DIMS; other++) begin : g_other
      if (other < dim) begin : g_lower
        assign ordered_before[other][dim] = strides[other] <= strides[dim];
      end else begin : g_upper
        assign ordered_before[other][dim] = (other != dim) && (strides[other] < strides[dim]);
      end
    end
  end

  // Decode the step. The scan phase restarts the count after the 16 product steps.
  assign product_step = engine_busy & ~scanning;
  assign scan_step = scanning & ~step[6];
  assign scan_index = step[TAG_W-1:0];
  assign step_ahead = step + 1'b1;
  assign index_ahead = scanning ? step_ahead[TAG_W-1:0] : '0;
  assign lines_step = scan_step & (scan_index < TAG_W'(LINES_STEPS));
  assign decide = scanning & (step == 7'(DECIDE_STEP));

  // Multiply the line count by counts 1 to 3, one bit per step
  assign lines_dim = 2'(index_ahead[5:4] + 2'd1);
  assign multiplier = counts[lines_dim];

  always_ff @(posedge clk) begin
    lines_bit <= multiplier[~index_ahead[3:0]];
  end

  always_comb begin
    logic [LINE_W+1:0] lines_sum;

    lines_sum = {lines_partial, 1'b0} + ((LINE_W+2)'(lines) & {(LINE_W+2){lines_bit}});
    lines_next = (lines_sum >= (LINE_W+2)'(SPAN_LIMIT)) ? (LINE_W+1)'(SPAN_LIMIT) : lines_sum[LINE_W:0];
  end

  // Sum the products for the span
  always_comb begin
    span_total = (LINE_W+3)'(1);
    for (int dim = 0; dim < DIMS; dim++) begin
      span_total = span_total + (LINE_W+3)'(product[dim]);
    end
  end

  // Register the stride order, which holds for the whole push
  always_ff @(posedge clk) begin
    order <= ordered_before;
  end

  // Check that each stride clears the span of the dimensions before it
  for (genvar dim = 0; dim < DIMS; dim++) begin : g_alias
    logic [DIMS-1:0][LINE_W+2:0] term;
    logic [LINE_W+2:0]           prefix;

    for (genvar other = 0; other < DIMS; other++) begin : g_term
      assign term[other] = (LINE_W+3)'(product[other]) & {(LINE_W+3){order[other][dim]}};
    end

    assign prefix = (LINE_W+3)'(1) + term[0] + term[1] + term[2] + term[3];
    assign dim_alias[dim] = count_many[dim] & (strides[dim] < DIM_W'(prefix));
  end

  assign ranks_bad = (push_ranks == '0) | (push_ranks > RANKS_W'(ENTRIES));

  // Push engine
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      engine_busy <= 1'b0;
      scanning <= 1'b0;
      step <= '0;
      product <= '0;
      lines <= '0;
      lines_partial <= '0;
      span <= '0;
      span_over <= 1'b0;
      alias_found <= 1'b0;
    end else if (push_start) begin
      engine_busy <= 1'b1;
      scanning <= 1'b0;
      step <= '0;
      product <= '0;
      lines <= (counts[0] >= DIM_W'(SPAN_LIMIT)) ? (LINE_W+1)'(SPAN_LIMIT) : counts[0][LINE_W:0];
      lines_partial <= '0;
      alias_found <= 1'b0;
    end else if (engine_busy) begin
      if (product_step && step == 7'(PRODUCT_STEPS - 1)) begin
        scanning <= 1'b1;
        step <= '0;
      end else begin
        step <= step_ahead;
      end

      if (product_step) begin
        product <= product_next;
      end

      if (lines_step) begin
        if (scan_index[3:0] == 4'hF) begin
          lines <= lines_next;
          lines_partial <= '0;
        end else begin
          lines_partial <= lines_next;
        end
      end

      // Record the span and the alias check once the products are final
      if (scanning && step == '0) begin
        span <= span_total[LINE_W:0];
        span_over <= span_total > (LINE_W+3)'(SPAN_LIMIT);
        alias_found <= |dim_alias;
      end

      if (decide) begin
        engine_busy <= 1'b0;
        scanning <= 1'b0;
      end
    end
  end

  // Walk a one-hot pointer over the entries to keep the select fanout low.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      scan_select <= '0;
    end else if (product_step && step == 7'(PRODUCT_STEPS - 1)) begin
      scan_select <= ENTRIES'(1);
    end else begin
      scan_select <= scan_select << 1;
    end
  end

  always_comb begin
    picked_valid = 1'b0;
    picked_tile = '0;
    picked_base = '0;
    picked_span = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      picked_valid = picked_valid | (entry_valid[entry] & scan_select[entry]);
      picked_tile = picked_tile | (entry_tile[entry] & {TILE_W{scan_select[entry]}});
      picked_base = picked_base | (entry_base[entry] & {LINE_W{scan_select[entry]}});
      picked_span = picked_span | (entry_span[entry] & {(LINE_W+1){scan_select[entry]}});
    end
  end

  // Read one entry per scan step
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      scan_live <= 1'b0;
      scan_entry <= '0;
      scan_valid <= 1'b0;
      scan_tile <= '0;
      scan_base <= '0;
      scan_span <= '0;
    end else begin
      scan_live <= scan_step;
      scan_entry <= scan_index;
      scan_valid <= picked_valid;
      scan_tile <= picked_tile;
      scan_base <= picked_base;
      scan_span <= picked_span;
    end
  end

  // Compare the entry read in the previous step
  assign distance_ahead = scan_base - push_base;
  assign distance_behind = push_base - scan_base;

  always_ff @(posedge clk) begin
    if (!core_rst_n || push_start) begin
      duplicate <= 1'b0;
      overlap <= 1'b0;
      free_found <= 1'b0;
      alloc <= '0;
    end else if (scan_live) begin
      if (scan_valid && scan_tile == push_tile) begin
        duplicate <= 1'b1;
      end

      if (scan_valid && ((LINE_W+1)'(distance_ahead) < span || (LINE_W+1)'(distance_behind) < scan_span)) begin
        overlap <= 1'b1;
      end

      if (!scan_valid && !free_found) begin
        free_found <= 1'b1;
        alloc <= scan_entry;
      end
    end
  end

  // Take the first failing check in code order
  always_comb begin
    if (ranks_bad) begin
      code = CODE_RANKS;
    end else if (|count_zero) begin
      code = CODE_ZERO_COUNT;
    end else if (span_over) begin
      code = CODE_SPAN;
    end else if (alias_found) begin
      code = CODE_ALIAS;
    end else if (duplicate) begin
      code = CODE_DUPLICATE;
    end else if (overlap) begin
      code = CODE_OVERLAP;
    end else if (!free_found) begin
      code = CODE_FULL;
    end else if (!push_allowed) begin
      code = CODE_BUSY;
    end else begin
      code = CODE_ACCEPTED;
    end
  end

  // Commit in the cycle after the decision to keep the checks off the entry enables.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      commit <= 1'b0;
      push_done <= 1'b0;
      push_code <= '0;
    end else begin
      commit <= decide & (code == CODE_ACCEPTED);
      push_done <= decide;
      if (decide) begin
        push_code <= code;
      end
    end
  end

  // Entry fields, cleared during reset through the load path
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic              load;
    logic              entry_clk;
    logic [TILE_W-1:0] tile_q;
    logic [LINE_W-1:0] base_q;
    logic [LINE_W:0]   span_q;

    assign load = (commit & (alloc == TAG_W'(entry))) | ~core_rst_n;

    rse_clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      tile_q <= push_tile & {TILE_W{core_rst_n}};
      base_q <= push_base & {LINE_W{core_rst_n}};
      span_q <= span & {(LINE_W+1){core_rst_n}};
    end

    assign entry_tile[entry] = tile_q;
    assign entry_base[entry] = base_q;
    assign entry_span[entry] = span_q;
    assign commit_mask[entry] = commit & (alloc == TAG_W'(entry));
  end

  // Count a finished tile out one cycle after its entry is freed, from the registered tile_done,
  // to keep the wide free logic off this adder.
  assign queued_up = queued + (TAG_W+1)'(commit);
  assign queued_down = queued_up - 1'b1;

  // Valid bits and queued count
  always_ff @(posedge clk) begin
    if (!core_rst_n || flush) begin
      entry_valid <= '0;
      queued <= '0;
    end else begin
      entry_valid <= (entry_valid & ~free_mask) | commit_mask;
      queued <= tile_done ? queued_down : queued_up;
    end
  end

  // Load the tile counter of the new entry
  assign load_valid = commit;
  assign load_tag = alloc;
  assign load_lines = lines;

  // Descriptor register files
  rse_regfile_64x64 u_desc_control (
    .clk        (clk),
    .write      (commit),
    .write_addr (alloc),
    .write_data (64'({push_base, push_ranks, push_fmt, push_tile})),
    .read       (table_read),
    .read_addr  (table_tag),
    .read_data  (table_control),
    .bist_mode  (bist_mode),
    .bist_write (bist_write),
    .bist_read  (bist_read),
    .bist_addr  (bist_addr),
    .bist_value (bist_value),
    .bist_clear (bist_clear),
    .bist_fail  (collar_fail[0])
  );

  rse_regfile_64x64 u_desc_dest (
    .clk        (clk),
    .write      (commit),
    .write_addr (alloc),
    .write_data (64'(push_dest)),
    .read       (egl_valid),
    .read_addr  (egl_tag),
    .read_data  (dest_word),
    .bist_mode  (bist_mode),
    .bist_write (bist_write),
    .bist_read  (bist_read),
    .bist_addr  (bist_addr),
    .bist_value (bist_value),
    .bist_clear (bist_clear),
    .bist_fail  (collar_fail[1])
  );

  rse_regfile_64x64 u_desc_count (
    .clk        (clk),
    .write      (commit),
    .write_addr (alloc),
    .write_data (push_counts),
    .read       (table_read),
    .read_addr  (table_tag),
    .read_data  (table_counts),
    .bist_mode  (bist_mode),
    .bist_write (bist_write),
    .bist_read  (bist_read),
    .bist_addr  (bist_addr),
    .bist_value (bist_value),
    .bist_clear (bist_clear),
    .bist_fail  (collar_fail[2])
  );

  rse_regfile_64x64 u_desc_stride (
    .clk        (clk),
    .write      (commit),
    .write_addr (alloc),
    .write_data (push_strides),
    .read       (table_read),
    .read_addr  (table_tag),
    .read_data  (table_strides),
    .bist_mode  (bist_mode),
    .bist_write (bist_write),
    .bist_read  (bist_read),
    .bist_addr  (bist_addr),
    .bist_value (bist_value),
    .bist_clear (bist_clear),
    .bist_fail  (collar_fail[3])
  );

  assign bist_fail = collar_fail;

  // Egress lookup
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      egl_taken <= 1'b0;
      egl_base <= '0;
      egl_tile <= '0;
    end else begin
      egl_taken <= egl_valid;
      egl_base <= entry_base[egl_tag] & {LINE_W{egl_valid}};
      egl_tile <= entry_tile[egl_tag] & {TILE_W{egl_valid}};
    end
  end

  assign egl_dest = dest_word[DEST_W-1:0] & {DEST_W{egl_taken}};

endmodule
