// Bank scheduler

module rse_scheduler
  import rse_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     flush,
  input  logic                     scan_en,

  input  logic [1:0]               turn,
  input  logic                     beat_end,
  input  logic                     hold,
  input  logic                     stop_pick,

  input  logic                     insert_valid,
  input  logic [SLOT_W-1:0]        insert_slot,
  input  logic [BANK_LINE_W-1:0]   insert_line,
  input  logic [TAG_W-1:0]         insert_tag,
  input  logic                     insert_fmt,
  input  logic [RANKS_W-1:0]       insert_ranks,
  output logic                     window_room,

  output logic                     issue_valid,
  output logic [SLOT_W-1:0]        issue_slot,
  output logic [BANK_LINE_W-1:0]   issue_line,
  output logic [TAG_W-1:0]         issue_tag,
  output logic                     issue_fmt,
  output logic [RANKS_W-1:0]       issue_ranks,

  output logic                     release_valid,
  output logic [SLOT_W-1:0]        release_slot
);

  localparam int WINDOW = 8;
  localparam int ENTRY_W = SLOT_W + BANK_LINE_W + TAG_W + 1 + RANKS_W;
  localparam int ISSUE_CYCLES = BEATS * BEAT_CYCLES;

  logic [ENTRY_W-1:0]               entry [WINDOW];
  logic [2:0]                       oldest;
  logic [2:0]                       newest;
  logic [3:0]                       count;
  logic                             insert;
  logic                             pick_enable;
  logic                             pick;

  logic [3:0]                       issue_count;
  logic                             issue_clk;
  logic                             last_read;
  logic                             release_turn;
  logic                             pending_valid;

  // Keep the window in arrival order. The pick rule (the oldest entry that
  // no older entry of its line blocks) always names the oldest entry,
  // because nothing is older than it.
  assign window_room = count != 4'(WINDOW);
  assign insert = insert_valid & ~flush;

  for (genvar i = 0; i < WINDOW; i++) begin : window
    logic               entry_clk;
    logic [ENTRY_W-1:0] stored;

    rse_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (insert & (newest == 3'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= {insert_slot, insert_line, insert_tag, insert_fmt, insert_ranks};
    end

    assign entry[i] = stored;
  end

  // Pick when the last beat of the previous flit goes out
  assign pick_enable = (issue_count <= 4'd1) & beat_end & ~hold & ~stop_pick & ~flush;
  assign pick = pick_enable & (count != 4'd0);

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      oldest <= '0;
      newest <= '0;
      count <= '0;
    end else begin
      if (insert) begin
        newest <= newest + 3'd1;
      end
      if (pick) begin
        oldest <= oldest + 3'd1;
      end
      count <= count + 4'(insert) - 4'(pick);
    end
  end

  // Issue the picked flit's beats on consecutive cycles
  rse_clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (pick),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    {issue_slot, issue_line, issue_tag, issue_fmt, issue_ranks} <= entry[oldest];
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      issue_count <= '0;
    end else if (pick) begin
      issue_count <= 4'(ISSUE_CYCLES);
    end else if (issue_count != 4'd0) begin
      issue_count <= issue_count - 4'd1;
    end
  end

  assign issue_valid = issue_count != 4'd0;

  // Return the slot after its last read, in this bank's turn
  assign last_read = issue_count == 4'd1;
  assign release_turn = turn == 2'(BANK);

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      pending_valid <= 1'b0;
    end else if (last_read) begin
      pending_valid <= 1'b1;
    end else if (release_turn) begin
      pending_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (last_read) begin
      release_slot <= issue_slot;
    end
  end

  assign release_valid = pending_valid & release_turn;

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

  // Check window room and slot returns
  always_ff @(posedge clk) begin
    if (reset_seen && rst_n && !flush) begin
      assert (!insert || window_room);
      assert (!last_read || !pending_valid || release_turn);
    end
  end
`endif

endmodule
