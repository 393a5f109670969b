// Line egress

module rse_egress
  import rse_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  input  logic [BANKS-1:0]                    line_valid,
  output logic [BANKS-1:0]                    line_ready,
  input  logic [BANKS-1:0][BANK_LINE_W-1:0]   line_index,
  input  logic [BANKS-1:0][TAG_W-1:0]         line_tag,
  input  logic [BANKS-1:0][FLIT_W-1:0]        line_data,

  output logic                                egl_valid,
  output logic [TAG_W-1:0]                    egl_tag,
  input  logic [DEST_W-1:0]                   egl_dest,
  input  logic [LINE_W-1:0]                   egl_base,
  input  logic [TILE_W-1:0]                   egl_tile,

  output logic                                eg_valid,
  input  logic                                eg_ready,
  output logic [TILE_W-1:0]                   eg_tile,
  output logic [DEST_W-1:0]                   eg_addr,
  output logic [FLIT_W-1:0]                   eg_data,

  output logic                                dlv_valid,
  output logic [TAG_W-1:0]                    dlv_tag,

  input  logic                                egress_stop,
  output logic                                egress_empty
);

  localparam int HEAD_W = DEST_W + TILE_W + TAG_W;

  logic [BANKS-1:0]          ahead [BANKS];
  logic [BANKS-1:0]          eligible;
  logic [BANKS-1:0]          grant;
  logic [1:0]                grant_bank;
  logic [BANK_LINE_W-1:0]    grant_index;
  logic                      commit;

  logic [BANKS-1:0]          taken;
  logic [BANK_LINE_W-1:0]    take_index;
  logic [1:0]                take_bank;
  logic [TAG_W-1:0]          take_tag;
  logic                      arrive;
  logic [LINE_W-1:0]         offset;
  logic [HEAD_W-1:0]         arrive_head;

  logic                      out_valid;
  logic                      skid_valid;
  logic                      out_open;
  logic                      out_load;
  logic                      skid_load;
  logic                      skid_valid_next;
  logic                      out_head_clk;
  logic                      skid_head_clk;
  logic [HEAD_W-1:0]         out_head;
  logic [HEAD_W-1:0]         skid_head;

  // Grant one bank per cycle in round-robin order. A bank sits out the
  // two cycles after its grant, because a partition that registers
  // line_ready still shows the line just taken.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      eligible[b] = line_valid[b] & ~line_ready[b] & ~taken[b] & ~egress_stop;
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      grant[b] = eligible[b] & ~|(eligible & ahead[b]);
    end
  end

  // Look up the destination of the granted line at once
  always_comb begin
    egl_tag = '0;
    grant_bank = '0;
    grant_index = '0;
    for (int b = 0; b < BANKS; b++) begin
      egl_tag = egl_tag | ({TAG_W{grant[b]}} & line_tag[b]);
      grant_bank = grant_bank | ({2{grant[b]}} & 2'(b));
      grant_index = grant_index | ({BANK_LINE_W{grant[b]}} & line_index[b]);
    end
  end

  assign egl_valid = |grant;

  // Take the line in the next cycle if the skid will be free by then
  assign commit = |grant & ~skid_valid_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_ready <= '0;
      taken <= '0;
    end else begin
      line_ready <= grant & {BANKS{commit}};
      taken <= line_ready;
    end
  end

  // Keep the round-robin order as a precedence mask per bank, so that the
  // grant from the partition outputs takes two gate levels. The bank just
  // granted goes last.
  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      for (int c = 0; c < BANKS; c++) begin
        if (!rst_n) begin
          ahead[b][c] <= c < b;
        end else if (commit) begin
          ahead[b][c] <= (2'(c) - grant_bank - 2'd1) < (2'(b) - grant_bank - 2'd1);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    take_index <= grant_index;
    take_bank <= grant_bank;
    take_tag <= egl_tag;
  end

  // Join the arriving line and its destination
  assign arrive = |(line_ready & line_valid);
  assign offset = {take_index, take_bank} - egl_base;
  assign arrive_head = {egl_dest + DEST_W'(offset), egl_tile, take_tag} & {HEAD_W{arrive}};

  // Drive eg_* from an output register with a skid behind it. eg_ready
  // reaches only the load enables and the commit.
  assign out_open = ~out_valid | eg_ready;
  assign out_load = out_open & (skid_valid | arrive);
  assign skid_load = arrive & (skid_valid | ~out_open);
  assign skid_valid_next = skid_valid ? (~out_open | arrive) : (arrive & ~out_open);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      out_valid <= ~out_open | skid_valid | arrive;
      skid_valid <= skid_valid_next;
    end
  end

  // Load both registers with zeros during reset so that eg_* are never unknown
  rse_clock_gate u_out_head_gate (
    .clk         (clk),
    .enable      (out_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (out_head_clk)
  );

  rse_clock_gate u_skid_head_gate (
    .clk         (clk),
    .enable      (skid_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (skid_head_clk)
  );

  always_ff @(posedge out_head_clk) begin
    out_head <= skid_valid ? skid_head : arrive_head;
  end

  always_ff @(posedge skid_head_clk) begin
    skid_head <= arrive_head;
  end

  assign eg_valid = out_valid;
  assign {eg_addr, eg_tile} = out_head[HEAD_W-1:TAG_W];

  for (genvar k = 0; k < BEATS; k++) begin : beat
    logic              out_clk;
    logic              skid_clk;
    logic [BEAT_W-1:0] arrive_data;
    logic [BEAT_W-1:0] out_data;
    logic [BEAT_W-1:0] skid_data;
    logic [BEAT_W-1:0] bank_slice [BANKS];

    // Select the granted bank's beat

    for (genvar b = 0; b < BANKS; b++) begin : bank
      assign bank_slice[b] = line_data[b][BEAT_W*k +: BEAT_W] & {BEAT_W{line_ready[b]}};
    end

    always_comb begin
      arrive_data = '0;
      for (int b = 0; b < BANKS; b++) begin
        arrive_data = arrive_data | bank_slice[b];
      end
    end

    rse_clock_gate u_out_gate (
      .clk         (clk),
      .enable      (out_load | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (out_clk)
    );

    rse_clock_gate u_skid_gate (
      .clk         (clk),
      .enable      (skid_load | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (skid_clk)
    );

    always_ff @(posedge out_clk) begin
      out_data <= skid_valid ? skid_data : arrive_data;
    end

    always_ff @(posedge skid_clk) begin
      skid_data <= arrive_data;
    end

    assign eg_data[BEAT_W*k +: BEAT_W] = out_data;
  end

  // Report each delivered line with its tag
  assign dlv_valid = out_valid & eg_ready;
  assign dlv_tag = out_head[TAG_W-1:0];

  assign egress_empty = ~|line_ready & ~out_valid & ~skid_valid;

  // Check that a committed line always finds room
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!arrive || !skid_valid || out_open);
    end
  end

endmodule
