// Bank accumulate pipeline

module rse_bank_pipe
  import rse_pkg::*;
(
  input  logic                              clk,
  input  logic                              reset_n,
  input  logic                              scan_en,

  input  logic                              beat_valid,
  input  logic [1:0]                        beat_index,
  input  logic [BANK_LINE_W-1:0]            beat_line,
  input  logic [TAG_W-1:0]                  beat_tag,
  input  logic                              beat_fmt,
  input  logic [RANKS_W-1:0]                beat_ranks,
  input  logic [BEAT_W-1:0]                 beat_data,

  output logic [BEATS-1:0]                  ram_enable,
  output logic [BEATS-1:0]                  ram_write,
  output logic [BEATS-1:0][BANK_LINE_W-1:0] ram_addr,
  output logic [BEAT_W-1:0]                 ram_write_data,
  input  logic [BEATS-1:0][BEAT_W-1:0]      ram_read_data,

  output logic                              reserve,
  output logic                              done_write,
  output logic [1:0]                        done_beat,
  output logic                              done_last,
  output logic [BANK_LINE_W-1:0]            done_line,
  output logic [TAG_W-1:0]                  done_tag,
  output logic [BEAT_W-1:0]                 done_data
);

  localparam int LANE_BITS = 32 * LANES;
  localparam int STEPS = BEATS * BEAT_CYCLES;
  localparam int STEP_W = (STEPS > 4) ? 3 : 2;

  // Stage 0: partition input register

  logic                   stage0_valid;
  logic [1:0]             stage0_index;
  logic [BANK_LINE_W-1:0] stage0_line;
  logic [TAG_W-1:0]       stage0_tag;
  logic                   stage0_fmt;
  logic [RANKS_W-1:0]     stage0_ranks;
  logic [BEAT_W-1:0]      stage0_data;
  logic [STEP_W-1:0]      stage0_step;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage0_valid <= 1'b0;
    end else begin
      stage0_valid <= beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage0_index <= beat_index;
    stage0_line <= beat_line;
    stage0_tag <= beat_tag;
    stage0_fmt <= beat_fmt;
    stage0_ranks <= beat_ranks;
    stage0_data <= beat_data;
  end

  // Track the position in the flit. Beats come in whole flits, so a gap restarts the count.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage0_step <= '0;
    end else if (stage0_valid) begin
      stage0_step <= (stage0_step == STEP_W'(STEPS - 1)) ? '0 : stage0_step + 1'b1;
    end else begin
      stage0_step <= '0;
    end
  end

  logic stage0_first;
  logic stage0_last;
  logic stage0_part;

  assign stage0_first = (stage0_step == '0);
  assign stage0_last = (stage0_step == STEP_W'(STEPS - 1));
  assign stage0_part = (BEAT_CYCLES > 1) & stage0_step[0];

  // Look up the line's count on the first beat of a flit

  logic                   stage1_valid;
  logic                   stage1_first;
  logic                   stage1_last;
  logic                   stage1_part;
  logic [1:0]             stage1_index;
  logic [BANK_LINE_W-1:0] stage1_line;
  logic [TAG_W-1:0]       stage1_tag;
  logic                   stage1_fmt;
  logic [LANE_BITS-1:0]   stage1_data;
  logic                   stage1_identity;
  logic                   stage1_final;
  logic [COUNT_W-1:0]     stage1_count;

  logic [LANE_BITS-1:0]   stage0_part_data;

  logic [COUNT_W-1:0] count;
  logic               count_zero;
  logic               count_final;
  logic [COUNT_W-1:0] count_next;
  logic               update;
  logic [COUNT_W-1:0] update_count;

  rse_bank_count u_count (
    .clk          (clk),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .lookup_line  (stage0_line),
    .lookup_count (count),
    .update       (update),
    .update_line  (stage1_line),
    .update_count (update_count)
  );

  assign count_zero = (count == '0);
  assign count_final = ({1'b0, count} == stage0_ranks - 1'b1);
  assign count_next = count_final ? '0 : count + 1'b1;

  // Stage 1: macro read, count update

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= stage0_valid;
    end
  end

  // Later beats of a flit keep the decision taken on its first beat
  always_ff @(posedge clk) begin
    stage1_first <= stage0_first;
    stage1_last <= stage0_last;
    stage1_part <= stage0_part;
    stage1_index <= stage0_index;
    stage1_line <= stage0_line;
    stage1_tag <= stage0_tag;
    stage1_fmt <= stage0_fmt;
    stage1_data <= stage0_part_data;
    stage1_identity <= stage0_first ? count_zero : stage1_identity;
    stage1_final <= stage0_first ? count_final : stage1_final;
    stage1_count <= count_next;
  end

  assign update = stage1_valid & stage1_first;
  assign update_count = stage1_count;
  assign reserve = stage1_valid & stage1_first & stage1_final;

  // Stage 5 signals used for forwarding

  logic                   stage5_valid;
  logic                   stage5_final;
  logic                   stage5_last;
  logic                   stage5_part;
  logic [1:0]             stage5_index;
  logic [BANK_LINE_W-1:0] stage5_line;
  logic [TAG_W-1:0]       stage5_tag;
  logic [LANE_BITS-1:0]   stage5_sum;
  logic                   stage5_whole;
  logic [BEAT_W-1:0]      stage5_word;

  // Pick the accumulator: identity, forwarded sum, or macro word

  logic [BEAT_W-1:0]    read_word;
  logic [LANE_BITS-1:0] read_part;
  logic                 forward;
  logic [LANE_BITS-1:0] identity;
  logic [LANE_BITS-1:0] accumulator;

  assign read_word = ram_read_data[stage1_index];

  // A same-line flit in the next slot reads its beat one cycle before the write lands
  assign forward = stage5_valid & ~stage5_final & (stage5_line == stage1_line)
                 & (stage5_index == stage1_index) & (stage5_part == stage1_part);

  assign identity = {LANES{1'b1, 15'b0, stage1_fmt, 15'b0}};
  assign accumulator = stage1_identity ? identity : (forward ? stage5_sum : read_part);

  // Split each beat into halves when two lanes take two cycles per beat
  generate
    if (BEAT_CYCLES > 1) begin : g_split
      assign stage0_part_data = stage0_part ? stage0_data[BEAT_W-1:LANE_BITS] : stage0_data[LANE_BITS-1:0];
      assign read_part = stage1_part ? read_word[BEAT_W-1:LANE_BITS] : read_word[LANE_BITS-1:0];
    end else begin : g_whole
      assign stage0_part_data = stage0_data;
      assign read_part = read_word;
    end
  endgenerate

  // Stage 2: operand register

  logic                   stage2_valid;
  logic                   stage2_final;
  logic                   stage2_last;
  logic                   stage2_part;
  logic [1:0]             stage2_index;
  logic [BANK_LINE_W-1:0] stage2_line;
  logic [TAG_W-1:0]       stage2_tag;
  logic                   stage2_fmt;
  logic [LANE_BITS-1:0]   stage2_accumulator;
  logic [LANE_BITS-1:0]   stage2_data;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage2_final <= stage1_final;
    stage2_last <= stage1_last;
    stage2_part <= stage1_part;
    stage2_index <= stage1_index;
    stage2_line <= stage1_line;
    stage2_tag <= stage1_tag;
    stage2_fmt <= stage1_fmt;
    stage2_accumulator <= accumulator;
    stage2_data <= stage1_data;
  end

  // Stages 2 to 4: lane adders, result registered as stage 5

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    rse_lane_adder u_adder (
      .clk (clk),
      .fmt (stage2_fmt),
      .a   (stage2_accumulator[32*lane +: 32]),
      .b   (stage2_data[32*lane +: 32]),
      .sum (stage5_sum[32*lane +: 32])
    );
  end

  // Stages 3 and 4: control alongside the adders

  logic                   stage3_valid;
  logic                   stage3_final;
  logic                   stage3_last;
  logic                   stage3_part;
  logic [1:0]             stage3_index;
  logic [BANK_LINE_W-1:0] stage3_line;
  logic [TAG_W-1:0]       stage3_tag;
  logic                   stage4_valid;
  logic                   stage4_final;
  logic                   stage4_last;
  logic                   stage4_part;
  logic [1:0]             stage4_index;
  logic [BANK_LINE_W-1:0] stage4_line;
  logic [TAG_W-1:0]       stage4_tag;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage3_valid <= 1'b0;
      stage4_valid <= 1'b0;
      stage5_valid <= 1'b0;
    end else begin
      stage3_valid <= stage2_valid;
      stage4_valid <= stage3_valid;
      stage5_valid <= stage4_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage3_final <= stage2_final;
    stage3_last <= stage2_last;
    stage3_part <= stage2_part;
    stage3_index <= stage2_index;
    stage3_line <= stage2_line;
    stage3_tag <= stage2_tag;
    stage4_final <= stage3_final;
    stage4_last <= stage3_last;
    stage4_part <= stage3_part;
    stage4_index <= stage3_index;
    stage4_line <= stage3_line;
    stage4_tag <= stage3_tag;
    stage5_final <= stage4_final;
    stage5_last <= stage4_last;
    stage5_part <= stage4_part;
    stage5_index <= stage4_index;
    stage5_line <= stage4_line;
    stage5_tag <= stage4_tag;
  end

  // Stage 5: collect the beat word

  generate
    if (BEAT_CYCLES > 1) begin : g_collect
      logic [LANE_BITS-1:0] low_sum;

      always_ff @(posedge clk) begin
        if (stage5_valid & ~stage5_part) begin
          low_sum <= stage5_sum;
        end
      end

      assign stage5_word = {stage5_sum, low_sum};
      assign stage5_whole = stage5_valid & stage5_part;
    end else begin : g_direct
      assign stage5_word = stage5_sum;
      assign stage5_whole = stage5_valid;
    end
  endgenerate

  // Write the sum back, or hand the last contribution to the egress FIFO

  for (genvar beat = 0; beat < BEATS; beat++) begin : g_ram
    assign ram_write[beat] = stage5_whole & ~stage5_final & (stage5_index == 2'(beat));
    assign ram_enable[beat] = (stage0_valid & (stage0_index == 2'(beat))) | ram_write[beat];
    assign ram_addr[beat] = ram_write[beat] ? stage5_line : stage0_line;
  end

  assign ram_write_data = stage5_word;

  assign done_write = stage5_whole & stage5_final;
  assign done_beat = stage5_index;
  assign done_last = stage5_last;
  assign done_line = stage5_line;
  assign done_tag = stage5_tag;
  assign done_data = stage5_word;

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

  // Read and write never meet on one macro
  for (genvar beat = 0; beat < BEATS; beat++) begin : g_port_check
    assert property (@(posedge clk) disable iff (!reset_n || !reset_seen)
      !(stage0_valid && (stage0_index == 2'(beat)) && ram_write[beat]));
  end

  // A flit's beats arrive back to back with one header
  assert property (@(posedge clk) disable iff (!reset_n || !reset_seen)
    !stage0_valid || stage0_first || (stage1_valid && (stage0_line == stage1_line) && (stage0_tag == stage1_tag)
      && (stage0_fmt == stage1_fmt)));

  // Beat index advances by one beat every BEAT_CYCLES cycles
  assert property (@(posedge clk) disable iff (!reset_n || !reset_seen)
    !stage0_valid || stage0_first || (stage0_index == (stage0_part ? stage1_index : stage1_index + 2'd1)));

  // Rank counts are 1 to 64
  assert property (@(posedge clk) disable iff (!reset_n || !reset_seen)
    !stage0_valid || ((stage0_ranks != '0) && (stage0_ranks <= RANKS_W'(64))));
`endif

endmodule
