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

  // Lines the output register and the skid hold together
  localparam int CAPACITY = 3;

  logic [BANKS-1:0]          ahead [BANKS];
  logic [BANKS-1:0]          eligible;
  logic [BANKS-1:0]          grant;
  logic [BANKS-1:0]          last_grant;
  logic                      room;
  logic                      any_grant;
  logic [2:0]                lines;
  logic [1:0]                grant_bank;
  logic [BANK_LINE_W-1:0]    grant_index;
  logic [TAG_W-1:0]          grant_tag;

  logic [BANKS-1:0]          picked;
  logic [1:0]                pick_bank;
  logic [BANK_LINE_W-1:0]    pick_index;
  logic [BANKS-1:0]          taken;
  logic [1:0]                take_bank;
  logic [BANK_LINE_W-1:0]    take_index;
  logic [TAG_W-1:0]          take_tag;
  logic                      arrive;
  logic [LINE_W-1:0]         offset;
  logic [HEAD_W-1:0]         arrive_head;

  logic                      out_valid;
  logic [1:0]                skid_valid;
  logic                      skid_head;
  logic                      skid_tail;
  logic                      skid_any;
  logic                      out_open;
  logic                      out_load;
  logic                      skid_push;
  logic                      skid_pop;
  logic [1:0]                skid_load;
  logic                      out_head_clk;
  logic [HEAD_W-1:0]         out_head;
  logic [HEAD_W-1:0]         skid_line_head [2];

  // Count lines granted but not yet delivered. A grant needs a free place
  // for its line in the output register or the skid, because nothing can
  // stop it once granted. eg_ready reaches only the last gate of the grant.
  assign lines = 3'(egl_valid) + 3'(|line_ready) + 3'(out_valid) + 3'(skid_valid[0]) + 3'(skid_valid[1]);
  assign room = (lines < 3'(CAPACITY)) | eg_ready;

  // Mask a bank for the three cycles after its grant, because a partition
  // that registers line_ready still shows the line just taken.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      eligible[b] = line_valid[b] & ~picked[b] & ~line_ready[b] & ~taken[b] & ~egress_stop;
    end
  end

  // Grant one bank per cycle in round-robin order. Some bank is granted
  // whenever one is eligible and there is room, so any_grant is formed
  // without waiting for the grant.
  assign any_grant = |eligible & room;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      grant[b] = eligible[b] & ~|(eligible & ahead[b]) & room;
    end
  end

  always_comb begin
    grant_tag = '0;
    grant_bank = '0;
    grant_index = '0;
    for (int b = 0; b < BANKS; b++) begin
      grant_tag = grant_tag | ({TAG_W{grant[b]}} & line_tag[b]);
      grant_bank = grant_bank | ({2{grant[b]}} & 2'(b));
      grant_index = grant_index | ({BANK_LINE_W{grant[b]}} & line_index[b]);
    end
  end

  // Register the grant. The destination lookup starts from these flops,
  // and line_ready follows one cycle later, when the lookup result is out.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      egl_valid <= 1'b0;
      picked <= '0;
      line_ready <= '0;
      taken <= '0;
    end else begin
      egl_valid <= any_grant;
      picked <= grant;
      line_ready <= picked;
      taken <= line_ready;
    end
  end

  always_ff @(posedge clk) begin
    egl_tag <= grant_tag;
    pick_bank <= grant_bank;
    pick_index <= grant_index;
    take_tag <= egl_tag;
    take_bank <= pick_bank;
    take_index <= pick_index;
  end

  // Keep the last granted bank and decode the round-robin order from it,
  // so that the grant from the partition outputs takes two gate levels.
  // The bank just granted goes last.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_grant <= 4'b1000;
    end else if (any_grant) begin
      last_grant <= grant;
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int c = 0; c < BANKS; c++) begin
        ahead[b][c] = 1'b0;
        for (int g = 0; g < BANKS; g++) begin
          if ((2'(c) - 2'(g) - 2'd1) < (2'(b) - 2'(g) - 2'd1)) begin
            ahead[b][c] = ahead[b][c] | last_grant[g];
          end
        end
      end
    end
  end

  // Join the arriving line and its destination
  assign arrive = |line_ready & ~egress_stop;
  assign offset = {take_index, take_bank} - egl_base;
  assign arrive_head = {egl_dest + DEST_W'(offset), egl_tile, take_tag} & {HEAD_W{arrive}};

  // Drive eg_* from an output register with a two-line skid behind it,
  // filled and drained in order. After an abort only the line on eg_* is
  // delivered, so egress_stop empties the skid and drops lines still
  // arriving from the banks.
  assign skid_any = |skid_valid & ~egress_stop;
  assign out_open = ~out_valid | eg_ready;
  assign out_load = out_open & (skid_any | arrive);
  assign skid_pop = out_open & skid_any;
  assign skid_push = arrive & (skid_any | ~out_open);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= ~out_open | skid_any | arrive;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || egress_stop) begin
      skid_valid <= '0;
      skid_head <= 1'b0;
      skid_tail <= 1'b0;
    end else begin
      for (int e = 0; e < 2; e++) begin
        if (skid_push && (skid_tail == 1'(e))) begin
          skid_valid[e] <= 1'b1;
        end else if (skid_pop && (skid_head == 1'(e))) begin
          skid_valid[e] <= 1'b0;
        end
      end
      skid_tail <= skid_tail ^ skid_push;
      skid_head <= skid_head ^ skid_pop;
    end
  end

  // Load every register with zeros during reset so that eg_* are never unknown
  for (genvar e = 0; e < 2; e++) begin : skid_entry
    logic              head_clk;
    logic [HEAD_W-1:0] head;

    assign skid_load[e] = (skid_push & (skid_tail == 1'(e))) | ~rst_n;

    rse_clock_gate u_head_gate (
      .clk         (clk),
      .enable      (skid_load[e]),
      .test_enable (scan_en),
      .gated_clk   (head_clk)
    );

    always_ff @(posedge head_clk) begin
      head <= arrive_head;
    end

    assign skid_line_head[e] = head;
  end

  rse_clock_gate u_out_head_gate (
    .clk         (clk),
    .enable      (out_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (out_head_clk)
  );

  always_ff @(posedge out_head_clk) begin
    out_head <= skid_any ? skid_line_head[skid_head] : arrive_head;
  end

  assign eg_valid = out_valid;
  assign {eg_addr, eg_tile} = out_head[HEAD_W-1:TAG_W];

  for (genvar k = 0; k < BEATS; k++) begin : beat
    logic              out_clk;
    logic [BEAT_W-1:0] arrive_data;
    logic [BEAT_W-1:0] out_data;
    logic [BEAT_W-1:0] skid_data [2];
    logic [BEAT_W-1:0] bank_slice [BANKS];

    // Select the arriving bank's beat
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

    always_ff @(posedge out_clk) begin
      out_data <= skid_any ? skid_data[skid_head] : arrive_data;
    end

    for (genvar e = 0; e < 2; e++) begin : skid_entry
      logic              entry_clk;
      logic [BEAT_W-1:0] data;

      rse_clock_gate u_skid_gate (
        .clk         (clk),
        .enable      (skid_load[e]),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        data <= arrive_data;
      end

      assign skid_data[e] = data;
    end

    assign eg_data[BEAT_W*k +: BEAT_W] = out_data;
  end

  // Report each delivered line with its tag
  // eg_valid is out_valid itself, so a delivery counts exactly the transfers
  // that the pins show, around a core reset too.
  assign dlv_valid = out_valid & eg_ready;
  assign dlv_tag = out_head[TAG_W-1:0];

  assign egress_empty = (lines == '0);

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

  // Check that a line in flight always finds room and that its bank still offers it
  always_ff @(posedge clk) begin
    if (reset_seen && rst_n) begin
      assert (!skid_push || !skid_valid[skid_tail]);
      assert ((line_ready & ~line_valid) == '0);
    end
  end
`endif

endmodule
