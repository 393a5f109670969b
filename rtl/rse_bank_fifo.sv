// Egress line FIFO

module rse_bank_fifo
  import rse_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   scan_en,

  input  logic                   reserve,
  input  logic                   stop,
  input  logic                   write,
  input  logic [1:0]             write_beat,
  input  logic                   write_last,
  input  logic [BANK_LINE_W-1:0] write_line,
  input  logic [TAG_W-1:0]       write_tag,
  input  logic [BEAT_W-1:0]      write_data,

  output logic                   hold,
  output logic                   line_valid,
  input  logic                   line_ready,
  output logic [BANK_LINE_W-1:0] line_index,
  output logic [TAG_W-1:0]       line_tag,
  output logic [FLIT_W-1:0]      line_data
);

  // Lines held: four entries and the port register
  localparam int DEPTH = 4;
  localparam int CAPACITY = DEPTH + 1;
  localparam int USED_W = 3;

  // A line is reserved at the count decision, four cycles after its flit is picked, and the
  // scheduler acts on hold two cycles after the cycle that computes it. Flits picked from three
  // cycles before to two cycles after that cycle are not yet counted, and at most two flits
  // start in those six cycles.
  localparam int LATE_FLITS = 2;

  logic [DEPTH-1:0]            entry_valid;
  logic [BANK_LINE_W-1:0]      entry_line [DEPTH];
  logic [TAG_W-1:0]            entry_tag [DEPTH];
  logic [BEAT_W-1:0]           entry_data [DEPTH][BEATS];
  logic [1:0]                  head;
  logic [1:0]                  tail;
  logic [USED_W-1:0]           used;
  logic [USED_W-1:0]           used_next;
  logic                        pop;
  logic                        load;
  logic                        push;

  assign push = write & write_last;
  assign pop = line_valid & line_ready;
  assign load = entry_valid[head] & (~line_valid | line_ready);

  // Store each beat of a finished line through its own clock gate

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic                   header_clk;
    logic [BANK_LINE_W-1:0] line;
    logic [TAG_W-1:0]       tag;

    for (genvar beat = 0; beat < BEATS; beat++) begin : g_beat
      logic              beat_clk;
      logic [BEAT_W-1:0] data;

      rse_clock_gate u_gate (
        .clk         (clk),
        .enable      (write & (write_beat == 2'(beat)) & (tail == 2'(entry))),
        .test_enable (scan_en),
        .gated_clk   (beat_clk)
      );

      always_ff @(posedge beat_clk) begin
        data <= write_data;
      end

      assign entry_data[entry][beat] = data;
    end

    rse_clock_gate u_header_gate (
      .clk         (clk),
      .enable      (push & (tail == 2'(entry))),
      .test_enable (scan_en),
      .gated_clk   (header_clk)
    );

    always_ff @(posedge header_clk) begin
      line <= write_line;
      tag <= write_tag;
    end

    assign entry_line[entry] = line;
    assign entry_tag[entry] = tag;
  end

  // Track entries and pointers

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      entry_valid <= '0;
      head <= '0;
      tail <= '0;
    end else begin
      for (int entry = 0; entry < DEPTH; entry++) begin
        if (push && (tail == 2'(entry))) begin
          entry_valid[entry] <= 1'b1;
        end else if (load && (head == 2'(entry))) begin
          entry_valid[entry] <= 1'b0;
        end
      end
      if (push) begin
        tail <= tail + 1'b1;
      end
      if (load) begin
        head <= head + 1'b1;
      end
    end
  end

  // Port register, loaded from the head entry. Port line_ready reaches only this gate
  // enable and the pointer logic, to fit the input budget.

  logic output_clk;

  rse_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    line_index <= entry_line[head];
    line_tag <= entry_tag[head];
    line_data <= {entry_data[head][3], entry_data[head][2], entry_data[head][1], entry_data[head][0]};
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      line_valid <= 1'b0;
    end else begin
      line_valid <= load | (line_valid & ~line_ready);
    end
  end

  // Count lines reserved from the count decision until they leave the port

  assign used_next = used + USED_W'(reserve) - USED_W'(pop);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      used <= '0;
    end else begin
      used <= used_next;
    end
  end

  // Hold stays high through reset so that no beat arrives before the pipeline is ready
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      hold <= 1'b1;
    end else begin
      hold <= (used_next > USED_W'(CAPACITY - LATE_FLITS)) | stop;
    end
  end

`ifndef SYNTHESIS
  // The checks wait for the first reset: before it the reset synchronizer's
  // output and every register hold whatever they powered up with, which a
  // simulation with random initial values shows.
  bit reset_seen = 1'b0;
  always @(posedge clk) begin
    if (!reset_n) begin
      reset_seen <= 1'b1;
    end
  end

  // Never reserve more lines than the FIFO and the output register hold
  assert property (@(posedge clk) disable iff (!reset_n || !reset_seen)
    !(reserve && !pop && (used == USED_W'(CAPACITY))));

  // Never write a line into an occupied entry
  assert property (@(posedge clk) disable iff (!reset_n || !reset_seen)
    !(write && entry_valid[tail]));
`endif

endmodule
