// Beat rotation and crossbar

module rse_crossbar
  import rse_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,

  output logic [1:0]                          turn,
  output logic                                beat_end,

  input  logic [BANKS-1:0]                    issue_valid,
  input  logic [BANKS-1:0][SLOT_W-1:0]        issue_slot,
  input  logic [BANKS-1:0][BANK_LINE_W-1:0]   issue_line,
  input  logic [BANKS-1:0][TAG_W-1:0]         issue_tag,
  input  logic [BANKS-1:0]                    issue_fmt,
  input  logic [BANKS-1:0][RANKS_W-1:0]       issue_ranks,

  output logic [BEATS-1:0]                    read_valid,
  output logic [BEATS-1:0][SLOT_W-1:0]        read_slot,
  input  logic [BEATS-1:0][BEAT_W-1:0]        read_data,

  output logic [BANKS-1:0]                    beat_valid,
  output logic [BANKS-1:0][1:0]               beat_index,
  output logic [BANKS-1:0][BANK_LINE_W-1:0]   beat_line,
  output logic [BANKS-1:0][TAG_W-1:0]         beat_tag,
  output logic [BANKS-1:0]                    beat_fmt,
  output logic [BANKS-1:0][RANKS_W-1:0]       beat_ranks,
  output logic [BANKS-1:0][BEAT_W-1:0]        beat_data
);

  // The rotation advances once per beat time, which is two cycles when a
  // bank has two lanes
  localparam int PHASE_W = (BEAT_CYCLES == 2) ? 3 : 2;

  logic [PHASE_W-1:0]            phase;
  logic [1:0]                    rotation;

  logic [1:0]                    read_rotation;
  logic [BANKS-1:0]              read_issued;
  logic [BANKS-1:0][BANK_LINE_W-1:0] read_line;
  logic [BANKS-1:0][TAG_W-1:0]   read_tag;
  logic [BANKS-1:0]              read_fmt;
  logic [BANKS-1:0][RANKS_W-1:0] read_ranks;

  // Run the rotation from core reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= '0;
    end else begin
      phase <= phase + PHASE_W'(1);
    end
  end

  assign rotation = phase[PHASE_W-1 -: 2];
  assign turn = phase[1:0];
  assign beat_end = (BEAT_CYCLES == 1) || phase[0];

  // Give pair k to bank (k - rotation) mod 4
  for (genvar k = 0; k < BEATS; k++) begin : pair
    logic [BANKS-1:0]  reader;
    logic [SLOT_W-1:0] slot;

    always_comb begin
      slot = '0;
      for (int b = 0; b < BANKS; b++) begin
        reader[b] = issue_valid[b] & (2'(rotation + 2'(b)) == 2'(k));
        slot = slot | ({SLOT_W{reader[b]}} & issue_slot[b]);
      end
    end

    assign read_valid[k] = |reader;
    assign read_slot[k] = slot;
  end

  // Carry the beat header alongside the macro read. The registered copies
  // start one and two steps behind the phase to keep beat_index advancing
  // through the end of reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_rotation <= 2'd3;
      read_issued <= '0;
    end else begin
      read_rotation <= rotation;
      read_issued <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_line <= issue_line;
    read_tag <= issue_tag;
    read_fmt <= issue_fmt;
    read_ranks <= issue_ranks;
  end

  // Register each partition's beat, with zeros while idle
  for (genvar b = 0; b < BANKS; b++) begin : bank
    logic [BEATS-1:0]  source;
    logic [BEAT_W-1:0] data;
    logic              valid;

    assign valid = read_issued[b];

    always_comb begin
      data = '0;
      for (int k = 0; k < BEATS; k++) begin
        source[k] = valid & (2'(read_rotation + 2'(b)) == 2'(k));
        data = data | ({BEAT_W{source[k]}} & read_data[k]);
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        beat_valid[b] <= 1'b0;
        beat_index[b] <= 2'(b + 2);
      end else begin
        beat_valid[b] <= valid;
        beat_index[b] <= 2'(read_rotation + 2'(b));
      end
    end

    always_ff @(posedge clk) begin
      beat_line[b] <= read_line[b] & {BANK_LINE_W{valid}};
      beat_tag[b] <= read_tag[b] & {TAG_W{valid}};
      beat_fmt[b] <= read_fmt[b] & valid;
      beat_ranks[b] <= read_ranks[b] & {RANKS_W{valid}};
      beat_data[b] <= data;
    end
  end

endmodule
