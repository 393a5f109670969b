// Flit staging and per-bank queues

module rse_staging
  import rse_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  flush,
  input  logic                                  scan_en,

  input  logic                                  write_valid,
  input  logic [SLOT_W-1:0]                     write_slot,
  input  logic [FLIT_W-1:0]                     write_data,

  input  logic                                  map_valid,
  input  logic [SLOT_W-1:0]                     map_slot,
  input  logic                                  map_drop,
  input  logic [1:0]                            map_bank,
  input  logic [BANK_LINE_W-1:0]                map_line,
  input  logic [TAG_W-1:0]                      map_tag,
  input  logic                                  map_fmt,
  input  logic [RANKS_W-1:0]                    map_ranks,

  input  logic [BANKS-1:0]                      window_room,
  output logic [BANKS-1:0]                      insert_valid,
  output logic [BANKS-1:0][SLOT_W-1:0]          insert_slot,
  output logic [BANKS-1:0][BANK_LINE_W-1:0]     insert_line,
  output logic [BANKS-1:0][TAG_W-1:0]           insert_tag,
  output logic [BANKS-1:0]                      insert_fmt,
  output logic [BANKS-1:0][RANKS_W-1:0]         insert_ranks,

  input  logic [BEATS-1:0]                      read_valid,
  input  logic [BEATS-1:0][SLOT_W-1:0]          read_slot,
  output logic [BEATS-1:0][BEAT_W-1:0]          read_data,

  input  logic                                  stage_bist_mode,
  input  logic                                  stage_bist_write,
  input  logic                                  stage_bist_read,
  input  logic [SLOT_W-1:0]                     stage_bist_addr,
  input  logic                                  stage_bist_value,
  input  logic                                  stage_bist_clear,
  output logic [2*BEATS-1:0]                    stage_bist_fail
);

  localparam int META_W = BANK_LINE_W + TAG_W + 1 + RANKS_W;

  logic [2*BEATS-1:0][63:0]       macro_read_data;

  logic                           map_keep;
  logic [BANKS-1:0]               list_busy;
  logic [BANKS-1:0]               direct;
  logic [BANKS-1:0]               append;
  logic                           append_any;
  logic [META_W-1:0]              map_meta;

  logic                           list_empty [BANKS];
  logic [SLOT_W-1:0]              head [BANKS];
  logic [SLOT_W-1:0]              tail [BANKS];
  logic [BANKS-1:0]               single;

  logic [META_W-1:0]              slot_meta [SLOTS];
  logic [SLOT_W-1:0]              slot_next [SLOTS];
  logic [SLOTS-1:0]               meta_write;
  logic [SLOTS-1:0]               next_write;
  logic [SLOT_W-1:0]              append_tail;

  logic [1:0]                     refill_turn;
  logic                           pop;
  logic [BANKS-1:0]               pop_bank;
  logic [SLOT_W-1:0]              pop_slot;
  logic [SLOTS-1:0]               pop_select;
  logic [META_W-1:0]              pop_meta;
  logic [SLOT_W-1:0]              pop_next;

  logic                           refill_valid;
  logic [1:0]                     refill_bank;
  logic [SLOT_W-1:0]              refill_slot;
  logic [META_W-1:0]              refill_meta;
  logic [BANKS-1:0]               refill_hit;

  // Store beat k of every flit in pair k, low half in the even macro
  rse_regfile_128x64 u_stage0 (
    .clk        (clk),
    .write      (write_valid),
    .write_addr (write_slot),
    .write_data (write_data[63:0]),
    .read       (read_valid[0]),
    .read_addr  (read_slot[0]),
    .read_data  (macro_read_data[0]),
    .bist_mode  (stage_bist_mode),
    .bist_write (stage_bist_write),
    .bist_read  (stage_bist_read),
    .bist_addr  (stage_bist_addr),
    .bist_value (stage_bist_value),
    .bist_clear (stage_bist_clear),
    .bist_fail  (stage_bist_fail[0])
  );

  rse_regfile_128x64 u_stage1 (
    .clk        (clk),
    .write      (write_valid),
    .write_addr (write_slot),
    .write_data (write_data[127:64]),
    .read       (read_valid[0]),
    .read_addr  (read_slot[0]),
    .read_data  (macro_read_data[1]),
    .bist_mode  (stage_bist_mode),
    .bist_write (stage_bist_write),
    .bist_read  (stage_bist_read),
    .bist_addr  (stage_bist_addr),
    .bist_value (stage_bist_value),
    .bist_clear (stage_bist_clear),
    .bist_fail  (stage_bist_fail[1])
  );

  rse_regfile_128x64 u_stage2 (
    .clk        (clk),
    .write      (write_valid),
    .write_addr (write_slot),
    .write_data (write_data[191:128]),
    .read       (read_valid[1]),
    .read_addr  (read_slot[1]),
    .read_data  (macro_read_data[2]),
    .bist_mode  (stage_bist_mode),
    .bist_write (stage_bist_write),
    .bist_read  (stage_bist_read),
    .bist_addr  (stage_bist_addr),
    .bist_value (stage_bist_value),
    .bist_clear (stage_bist_clear),
    .bist_fail  (stage_bist_fail[2])
  );

  rse_regfile_128x64 u_stage3 (
    .clk        (clk),
    .write      (write_valid),
    .write_addr (write_slot),
    .write_data (write_data[255:192]),
    .read       (read_valid[1]),
    .read_addr  (read_slot[1]),
    .read_data  (macro_read_data[3]),
    .bist_mode  (stage_bist_mode),
    .bist_write (stage_bist_write),
    .bist_read  (stage_bist_read),
    .bist_addr  (stage_bist_addr),
    .bist_value (stage_bist_value),
    .bist_clear (stage_bist_clear),
    .bist_fail  (stage_bist_fail[3])
  );

  rse_regfile_128x64 u_stage4 (
    .clk        (clk),
    .write      (write_valid),
    .write_addr (write_slot),
    .write_data (write_data[319:256]),
    .read       (read_valid[2]),
    .read_addr  (read_slot[2]),
    .read_data  (macro_read_data[4]),
    .bist_mode  (stage_bist_mode),
    .bist_write (stage_bist_write),
    .bist_read  (stage_bist_read),
    .bist_addr  (stage_bist_addr),
    .bist_value (stage_bist_value),
    .bist_clear (stage_bist_clear),
    .bist_fail  (stage_bist_fail[4])
  );

  rse_regfile_128x64 u_stage5 (
    .clk        (clk),
    .write      (write_valid),
    .write_addr (write_slot),
    .write_data (write_data[383:320]),
    .read       (read_valid[2]),
    .read_addr  (read_slot[2]),
    .read_data  (macro_read_data[5]),
    .bist_mode  (stage_bist_mode),
    .bist_write (stage_bist_write),
    .bist_read  (stage_bist_read),
    .bist_addr  (stage_bist_addr),
    .bist_value (stage_bist_value),
    .bist_clear (stage_bist_clear),
    .bist_fail  (stage_bist_fail[5])
  );

  rse_regfile_128x64 u_stage6 (
    .clk        (clk),
    .write      (write_valid),
    .write_addr (write_slot),
    .write_data (write_data[447:384]),
    .read       (read_valid[3]),
    .read_addr  (read_slot[3]),
    .read_data  (macro_read_data[6]),
    .bist_mode  (stage_bist_mode),
    .bist_write (stage_bist_write),
    .bist_read  (stage_bist_read),
    .bist_addr  (stage_bist_addr),
    .bist_value (stage_bist_value),
    .bist_clear (stage_bist_clear),
    .bist_fail  (stage_bist_fail[6])
  );

  rse_regfile_128x64 u_stage7 (
    .clk        (clk),
    .write      (write_valid),
    .write_addr (write_slot),
    .write_data (write_data[511:448]),
    .read       (read_valid[3]),
    .read_addr  (read_slot[3]),
    .read_data  (macro_read_data[7]),
    .bist_mode  (stage_bist_mode),
    .bist_write (stage_bist_write),
    .bist_read  (stage_bist_read),
    .bist_addr  (stage_bist_addr),
    .bist_value (stage_bist_value),
    .bist_clear (stage_bist_clear),
    .bist_fail  (stage_bist_fail[7])
  );

  for (genvar k = 0; k < BEATS; k++) begin : pair
    assign read_data[k] = {macro_read_data[2*k+1], macro_read_data[2*k]};
  end

  // Route each mapped flit to its window or to the tail of its list. A flit
  // bypasses its list only while the list is empty and no refill is in
  // flight, which keeps the oldest flits in the window.
  assign map_keep = map_valid & ~map_drop & ~flush;
  assign map_meta = {map_line, map_tag, map_fmt, map_ranks};

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      refill_hit[b] = refill_valid & (refill_bank == 2'(b));
      list_busy[b] = ~list_empty[b] | refill_hit[b];
      direct[b] = map_keep & (map_bank == 2'(b)) & ~list_busy[b] & window_room[b];
      append[b] = map_keep & (map_bank == 2'(b)) & ~direct[b];
    end
  end

  assign append_any = |append;

  // Offer the list head of one bank per cycle, in turn
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refill_turn <= '0;
    end else begin
      refill_turn <= refill_turn + 2'd1;
    end
  end

  assign pop = ~list_empty[refill_turn] & window_room[refill_turn] & ~flush;
  assign pop_slot = head[refill_turn];

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      pop_bank[b] = pop & (refill_turn == 2'(b));
      single[b] = head[b] == tail[b];
    end
  end

  // Read the head's metadata and successor. The late pop decision gates
  // only the result, keeping it out of the 128-way select.
  always_comb begin
    pop_meta = '0;
    pop_next = '0;
    for (int s = 0; s < SLOTS; s++) begin
      pop_select[s] = pop_slot == SLOT_W'(s);
      pop_meta = pop_meta | ({META_W{pop_select[s]}} & slot_meta[s]);
      pop_next = pop_next | ({SLOT_W{pop_select[s]}} & slot_next[s]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      refill_valid <= 1'b0;
    end else begin
      refill_valid <= pop;
    end
  end

  always_ff @(posedge clk) begin
    refill_bank <= refill_turn;
    refill_slot <= pop_slot & {SLOT_W{pop}};
    refill_meta <= pop_meta & {META_W{pop}};
  end

  // Present one insert per window
  for (genvar b = 0; b < BANKS; b++) begin : window
    assign insert_valid[b] = direct[b] | refill_hit[b];
    assign insert_slot[b] = refill_hit[b] ? refill_slot : map_slot;
    assign {insert_line[b], insert_tag[b], insert_fmt[b], insert_ranks[b]} = refill_hit[b] ? refill_meta : map_meta;
  end

  // Keep the list pointers
  for (genvar b = 0; b < BANKS; b++) begin : list
    always_ff @(posedge clk) begin
      if (!rst_n || flush) begin
        list_empty[b] <= 1'b1;
      end else if (append[b]) begin
        list_empty[b] <= 1'b0;
      end else if (pop_bank[b] && single[b]) begin
        list_empty[b] <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (append[b] && (list_empty[b] || (pop_bank[b] && single[b]))) begin
        head[b] <= map_slot;
      end else if (pop_bank[b]) begin
        head[b] <= pop_next;
      end
    end

    always_ff @(posedge clk) begin
      if (append[b]) begin
        tail[b] <= map_slot;
      end
    end
  end

  // Store metadata and links of queued slots
  assign append_tail = tail[map_bank];

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      meta_write[s] = append_any & (map_slot == SLOT_W'(s));
      next_write[s] = append_any & ~list_empty[map_bank] & (append_tail == SLOT_W'(s));
    end
  end

  for (genvar s = 0; s < SLOTS; s++) begin : slot
    logic              meta_clk;
    logic              next_clk;
    logic [META_W-1:0] meta;
    logic [SLOT_W-1:0] next;

    rse_clock_gate u_meta_gate (
      .clk         (clk),
      .enable      (meta_write[s]),
      .test_enable (scan_en),
      .gated_clk   (meta_clk)
    );

    rse_clock_gate u_next_gate (
      .clk         (clk),
      .enable      (next_write[s]),
      .test_enable (scan_en),
      .gated_clk   (next_clk)
    );

    always_ff @(posedge meta_clk) begin
      meta <= map_meta;
    end

    always_ff @(posedge next_clk) begin
      next <= map_slot;
    end

    assign slot_meta[s] = meta;
    assign slot_next[s] = next;
  end

`ifndef SYNTHESIS
  // The checks wait for the first reset: before it the reset synchronizer's
  // output and every register hold whatever they powered up with, which a
  // simulation with random initial values shows.
  bit reset_seen = 1'b0;
  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // Check that every insert finds a free window entry
  always_ff @(posedge clk) begin
    if (reset_seen && rst_n && !flush) begin
      assert ((insert_valid & ~window_room) == '0);
    end
  end
`endif

endmodule
