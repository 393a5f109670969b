// Kitimat-RSE top level

module kitimat_rse
  import rse_pkg::*;
(
  input  logic                  in_valid,
  output logic                  in_ready,
  input  logic [TILE_W-1:0]     in_tile,
  input  logic [DIMS*DIM_W-1:0] in_coord,
  input  logic [FLIT_W-1:0]     in_data,

  output logic                  eg_valid,
  input  logic                  eg_ready,
  output logic [TILE_W-1:0]     eg_tile,
  output logic [DEST_W-1:0]     eg_addr,
  output logic [FLIT_W-1:0]     eg_data,

  output logic                  tile_done,
  output logic [TILE_W-1:0]     tile_done_id,

  input  logic                  pm_off_req,
  output logic                  pm_off_ack,
  output logic                  pm_idle,

  input  logic                  pclk,
  input  logic                  preset_n,
  input  logic                  apb_sel,
  input  logic                  apb_enable,
  input  logic                  apb_write,
  input  logic [11:0]           apb_addr,
  input  logic [31:0]           apb_wdata,
  output logic [31:0]           apb_rdata,
  output logic                  apb_ready,
  output logic                  apb_slverr,

  input  logic                  tck,
  input  logic                  trst_n,
  input  logic                  tms,
  input  logic                  tdi,
  output logic                  tdo,

  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  scan_en,
  input  logic                  test_mode,
  input  logic [SCAN_ALL-1:0]   scan_in,
  output logic [SCAN_ALL-1:0]   scan_out
);

  logic                                  core_rst_n;

  logic                                  lk_valid;
  logic [SLOT_W-1:0]                     lk_slot;
  logic [TILE_W-1:0]                     lk_tile;
  logic [DIMS*DIM_W-1:0]                 lk_coord;
  logic                                  map_valid;
  logic [SLOT_W-1:0]                     map_slot;
  logic                                  map_drop;
  logic [1:0]                            map_bank;
  logic [BANK_LINE_W-1:0]                map_line;
  logic [TAG_W-1:0]                      map_tag;
  logic                                  map_fmt;
  logic [RANKS_W-1:0]                    map_ranks;
  logic                                  egl_valid;
  logic [TAG_W-1:0]                      egl_tag;
  logic [DEST_W-1:0]                     egl_dest;
  logic [LINE_W-1:0]                     egl_base;
  logic [TILE_W-1:0]                     egl_tile;
  logic                                  dlv_valid;
  logic [TAG_W-1:0]                      dlv_tag;

  logic                                  accept_flits;
  logic                                  stop_pick;
  logic                                  flush;
  logic                                  egress_stop;
  logic                                  egress_empty;
  logic [BANKS-1:0]                      bank_rst_n;
  logic [BANKS-1:0]                      bank_clk_en;
  logic                                  isolate;
  logic [BANKS-1:0]                      clamp_enable;
  logic [BANKS-1:0]                      clamp_enable_n;

  logic                                  stage_bist_mode;
  logic                                  stage_bist_write;
  logic                                  stage_bist_read;
  logic [SLOT_W-1:0]                     stage_bist_addr;
  logic                                  stage_bist_value;
  logic                                  stage_bist_clear;
  logic [2*BEATS-1:0]                    stage_bist_fail;
  logic [BANKS-1:0]                      bank_bist_start;
  logic [BANKS-1:0]                      bank_bist_done;
  logic [BANKS-1:0]                      bank_bist_fail;

  logic                                  write_valid;
  logic [SLOT_W-1:0]                     write_slot;
  logic [FLIT_W-1:0]                     write_data;
  logic                                  drop_valid;

  logic [BANKS-1:0]                      window_room;
  logic [BANKS-1:0]                      insert_valid;
  logic [BANKS-1:0][SLOT_W-1:0]          insert_slot;
  logic [BANKS-1:0][BANK_LINE_W-1:0]     insert_line;
  logic [BANKS-1:0][TAG_W-1:0]           insert_tag;
  logic [BANKS-1:0]                      insert_fmt;
  logic [BANKS-1:0][RANKS_W-1:0]         insert_ranks;

  logic [1:0]                            turn;
  logic                                  beat_end;
  logic [BANKS-1:0]                      issue_valid;
  logic [BANKS-1:0][SLOT_W-1:0]          issue_slot;
  logic [BANKS-1:0][BANK_LINE_W-1:0]     issue_line;
  logic [BANKS-1:0][TAG_W-1:0]           issue_tag;
  logic [BANKS-1:0]                      issue_fmt;
  logic [BANKS-1:0][RANKS_W-1:0]         issue_ranks;
  logic [BANKS-1:0]                      release_valid;
  logic [BANKS-1:0][SLOT_W-1:0]          release_slot;

  logic [BEATS-1:0]                      read_valid;
  logic [BEATS-1:0][SLOT_W-1:0]          read_slot;
  logic [BEATS-1:0][BEAT_W-1:0]          read_data;

  logic [BANKS-1:0]                      bank_clk;
  logic [BANKS-1:0]                      beat_valid;
  logic [BANKS-1:0][1:0]                 beat_index;
  logic [BANKS-1:0][BANK_LINE_W-1:0]     beat_line;
  logic [BANKS-1:0][TAG_W-1:0]           beat_tag;
  logic [BANKS-1:0]                      beat_fmt;
  logic [BANKS-1:0][RANKS_W-1:0]         beat_ranks;
  logic [BANKS-1:0][BEAT_W-1:0]          beat_data;

  logic [BANKS-1:0]                      bank_hold;
  logic [BANKS-1:0]                      bank_line_valid;
  logic [BANKS-1:0][BANK_LINE_W-1:0]     bank_line_index;
  logic [BANKS-1:0][TAG_W-1:0]           bank_line_tag;
  logic [BANKS-1:0][FLIT_W-1:0]          bank_line_data;
  logic [BANKS-1:0]                      bank_bist_done_raw;
  logic [BANKS-1:0]                      bank_bist_fail_raw;
  logic [BANKS-1:0][SCAN_BANK-1:0]       bank_scan_out;

  logic [BANKS-1:0]                      hold;
  logic [BANKS-1:0]                      line_valid;
  logic [BANKS-1:0]                      line_ready;
  logic [BANKS-1:0][BANK_LINE_W-1:0]     line_index;
  logic [BANKS-1:0][TAG_W-1:0]           line_tag;
  logic [BANKS-1:0][FLIT_W-1:0]          line_data;

  // Run the control plane
  rse_control u_control (
    .clk              (clk),
    .rst_n            (rst_n),
    .core_rst_n       (core_rst_n),
    .pclk             (pclk),
    .preset_n         (preset_n),
    .apb_sel          (apb_sel),
    .apb_enable       (apb_enable),
    .apb_write        (apb_write),
    .apb_addr         (apb_addr),
    .apb_wdata        (apb_wdata),
    .apb_rdata        (apb_rdata),
    .apb_ready        (apb_ready),
    .apb_slverr       (apb_slverr),
    .tck              (tck),
    .trst_n           (trst_n),
    .tms              (tms),
    .tdi              (tdi),
    .tdo              (tdo),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .pm_off_req       (pm_off_req),
    .pm_off_ack       (pm_off_ack),
    .pm_idle          (pm_idle),
    .tile_done        (tile_done),
    .tile_done_id     (tile_done_id),
    .lk_valid         (lk_valid),
    .lk_slot          (lk_slot),
    .lk_tile          (lk_tile),
    .lk_coord         (lk_coord),
    .map_valid        (map_valid),
    .map_slot         (map_slot),
    .map_drop         (map_drop),
    .map_bank         (map_bank),
    .map_line         (map_line),
    .map_tag          (map_tag),
    .map_fmt          (map_fmt),
    .map_ranks        (map_ranks),
    .egl_valid        (egl_valid),
    .egl_tag          (egl_tag),
    .egl_dest         (egl_dest),
    .egl_base         (egl_base),
    .egl_tile         (egl_tile),
    .dlv_valid        (dlv_valid),
    .dlv_tag          (dlv_tag),
    .accept_flits     (accept_flits),
    .stop_pick        (stop_pick),
    .flush            (flush),
    .egress_stop      (egress_stop),
    .egress_empty     (egress_empty),
    .bank_rst_n       (bank_rst_n),
    .bank_clk_en      (bank_clk_en),
    .isolate          (isolate),
    .stage_bist_mode  (stage_bist_mode),
    .stage_bist_write (stage_bist_write),
    .stage_bist_read  (stage_bist_read),
    .stage_bist_addr  (stage_bist_addr),
    .stage_bist_value (stage_bist_value),
    .stage_bist_clear (stage_bist_clear),
    .stage_bist_fail  (stage_bist_fail),
    .bank_bist_start  (bank_bist_start),
    .bank_bist_done   (bank_bist_done),
    .bank_bist_fail   (bank_bist_fail)
  );

  // Capture and stage flits
  rse_ingress u_ingress (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .flush         (flush),
    .accept_flits  (accept_flits),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_tile       (in_tile),
    .in_coord      (in_coord),
    .in_data       (in_data),
    .lk_valid      (lk_valid),
    .lk_slot       (lk_slot),
    .lk_tile       (lk_tile),
    .lk_coord      (lk_coord),
    .write_valid   (write_valid),
    .write_slot    (write_slot),
    .write_data    (write_data),
    .drop_valid    (drop_valid),
    .drop_slot     (map_slot),
    .release_valid (release_valid),
    .release_slot  (release_slot)
  );

  assign drop_valid = map_valid & map_drop;

  rse_staging u_staging (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .flush            (flush),
    .scan_en          (scan_en),
    .write_valid      (write_valid),
    .write_slot       (write_slot),
    .write_data       (write_data),
    .map_valid        (map_valid),
    .map_slot         (map_slot),
    .map_drop         (map_drop),
    .map_bank         (map_bank),
    .map_line         (map_line),
    .map_tag          (map_tag),
    .map_fmt          (map_fmt),
    .map_ranks        (map_ranks),
    .window_room      (window_room),
    .insert_valid     (insert_valid),
    .insert_slot      (insert_slot),
    .insert_line      (insert_line),
    .insert_tag       (insert_tag),
    .insert_fmt       (insert_fmt),
    .insert_ranks     (insert_ranks),
    .read_valid       (read_valid),
    .read_slot        (read_slot),
    .read_data        (read_data),
    .stage_bist_mode  (stage_bist_mode),
    .stage_bist_write (stage_bist_write),
    .stage_bist_read  (stage_bist_read),
    .stage_bist_addr  (stage_bist_addr),
    .stage_bist_value (stage_bist_value),
    .stage_bist_clear (stage_bist_clear),
    .stage_bist_fail  (stage_bist_fail)
  );

  // Schedule each bank
  rse_scheduler #(
    .BANK (0)
  ) u_sched0 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .flush         (flush),
    .scan_en       (scan_en),
    .turn          (turn),
    .beat_end      (beat_end),
    .hold          (hold[0]),
    .stop_pick     (stop_pick),
    .insert_valid  (insert_valid[0]),
    .insert_slot   (insert_slot[0]),
    .insert_line   (insert_line[0]),
    .insert_tag    (insert_tag[0]),
    .insert_fmt    (insert_fmt[0]),
    .insert_ranks  (insert_ranks[0]),
    .window_room   (window_room[0]),
    .issue_valid   (issue_valid[0]),
    .issue_slot    (issue_slot[0]),
    .issue_line    (issue_line[0]),
    .issue_tag     (issue_tag[0]),
    .issue_fmt     (issue_fmt[0]),
    .issue_ranks   (issue_ranks[0]),
    .release_valid (release_valid[0]),
    .release_slot  (release_slot[0])
  );

  rse_scheduler #(
    .BANK (1)
  ) u_sched1 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .flush         (flush),
    .scan_en       (scan_en),
    .turn          (turn),
    .beat_end      (beat_end),
    .hold          (hold[1]),
    .stop_pick     (stop_pick),
    .insert_valid  (insert_valid[1]),
    .insert_slot   (insert_slot[1]),
    .insert_line   (insert_line[1]),
    .insert_tag    (insert_tag[1]),
    .insert_fmt    (insert_fmt[1]),
    .insert_ranks  (insert_ranks[1]),
    .window_room   (window_room[1]),
    .issue_valid   (issue_valid[1]),
    .issue_slot    (issue_slot[1]),
    .issue_line    (issue_line[1]),
    .issue_tag     (issue_tag[1]),
    .issue_fmt     (issue_fmt[1]),
    .issue_ranks   (issue_ranks[1]),
    .release_valid (release_valid[1]),
    .release_slot  (release_slot[1])
  );

  rse_scheduler #(
    .BANK (2)
  ) u_sched2 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .flush         (flush),
    .scan_en       (scan_en),
    .turn          (turn),
    .beat_end      (beat_end),
    .hold          (hold[2]),
    .stop_pick     (stop_pick),
    .insert_valid  (insert_valid[2]),
    .insert_slot   (insert_slot[2]),
    .insert_line   (insert_line[2]),
    .insert_tag    (insert_tag[2]),
    .insert_fmt    (insert_fmt[2]),
    .insert_ranks  (insert_ranks[2]),
    .window_room   (window_room[2]),
    .issue_valid   (issue_valid[2]),
    .issue_slot    (issue_slot[2]),
    .issue_line    (issue_line[2]),
    .issue_tag     (issue_tag[2]),
    .issue_fmt     (issue_fmt[2]),
    .issue_ranks   (issue_ranks[2]),
    .release_valid (release_valid[2]),
    .release_slot  (release_slot[2])
  );

  rse_scheduler #(
    .BANK (3)
  ) u_sched3 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .flush         (flush),
    .scan_en       (scan_en),
    .turn          (turn),
    .beat_end      (beat_end),
    .hold          (hold[3]),
    .stop_pick     (stop_pick),
    .insert_valid  (insert_valid[3]),
    .insert_slot   (insert_slot[3]),
    .insert_line   (insert_line[3]),
    .insert_tag    (insert_tag[3]),
    .insert_fmt    (insert_fmt[3]),
    .insert_ranks  (insert_ranks[3]),
    .window_room   (window_room[3]),
    .issue_valid   (issue_valid[3]),
    .issue_slot    (issue_slot[3]),
    .issue_line    (issue_line[3]),
    .issue_tag     (issue_tag[3]),
    .issue_fmt     (issue_fmt[3]),
    .issue_ranks   (issue_ranks[3]),
    .release_valid (release_valid[3]),
    .release_slot  (release_slot[3])
  );

  // Rotate beats to the partitions
  rse_crossbar u_crossbar (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .turn        (turn),
    .beat_end    (beat_end),
    .issue_valid (issue_valid),
    .issue_slot  (issue_slot),
    .issue_line  (issue_line),
    .issue_tag   (issue_tag),
    .issue_fmt   (issue_fmt),
    .issue_ranks (issue_ranks),
    .read_valid  (read_valid),
    .read_slot   (read_slot),
    .read_data   (read_data),
    .beat_valid  (beat_valid),
    .beat_index  (beat_index),
    .beat_line   (beat_line),
    .beat_tag    (beat_tag),
    .beat_fmt    (beat_fmt),
    .beat_ranks  (beat_ranks),
    .beat_data   (beat_data)
  );

  // Send finished lines out
  rse_egress u_egress (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .line_valid   (line_valid),
    .line_ready   (line_ready),
    .line_index   (line_index),
    .line_tag     (line_tag),
    .line_data    (line_data),
    .egl_valid    (egl_valid),
    .egl_tag      (egl_tag),
    .egl_dest     (egl_dest),
    .egl_base     (egl_base),
    .egl_tile     (egl_tile),
    .eg_valid     (eg_valid),
    .eg_ready     (eg_ready),
    .eg_tile      (eg_tile),
    .eg_addr      (eg_addr),
    .eg_data      (eg_data),
    .dlv_valid    (dlv_valid),
    .dlv_tag      (dlv_tag),
    .egress_stop  (egress_stop),
    .egress_empty (egress_empty)
  );

  // Copy the isolate flop beside each partition's clamps
  // One flop would drive 2,152 clamps across the die, which takes most of a
  // cycle. Each copy lags the isolate flop by one cycle, and the power
  // controller raises pm_off_ack one cycle after isolate to cover it.
  for (genvar b = 0; b < BANKS; b++) begin : isolation
    rse_isolate_copy u_copy (
      .clk            (clk),
      .rst_n          (core_rst_n),
      .isolate        (isolate),
      .test_mode      (test_mode),
      .clamp_enable   (clamp_enable[b]),
      .clamp_enable_n (clamp_enable_n[b])
    );
  end

  // Gate partition clocks and clamp partition outputs
  for (genvar b = 0; b < BANKS; b++) begin : partition
    rse_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (bank_clk_en[b]),
      .test_enable (scan_en),
      .gated_clk   (bank_clk[b])
    );

    rse_clamp_or u_hold (
      .data_in  (bank_hold[b]),
      .isolate  (clamp_enable[b]),
      .data_out (hold[b])
    );

    rse_clamp_and u_line_valid (
      .data_in   (bank_line_valid[b]),
      .isolate_n (clamp_enable_n[b]),
      .data_out  (line_valid[b])
    );

    rse_clamp_and u_bist_done (
      .data_in   (bank_bist_done_raw[b]),
      .isolate_n (clamp_enable_n[b]),
      .data_out  (bank_bist_done[b])
    );

    rse_clamp_and u_bist_fail (
      .data_in   (bank_bist_fail_raw[b]),
      .isolate_n (clamp_enable_n[b]),
      .data_out  (bank_bist_fail[b])
    );

    for (genvar i = 0; i < BANK_LINE_W; i++) begin : index
      rse_clamp_and u_clamp (
        .data_in   (bank_line_index[b][i]),
        .isolate_n (clamp_enable_n[b]),
        .data_out  (line_index[b][i])
      );
    end

    for (genvar i = 0; i < TAG_W; i++) begin : tag
      rse_clamp_and u_clamp (
        .data_in   (bank_line_tag[b][i]),
        .isolate_n (clamp_enable_n[b]),
        .data_out  (line_tag[b][i])
      );
    end

    for (genvar i = 0; i < FLIT_W; i++) begin : data
      rse_clamp_and u_clamp (
        .data_in   (bank_line_data[b][i]),
        .isolate_n (clamp_enable_n[b]),
        .data_out  (line_data[b][i])
      );
    end

    for (genvar j = 0; j < SCAN_BANK; j++) begin : scan
      rse_clamp_and u_clamp (
        .data_in   (bank_scan_out[b][j]),
        .isolate_n (clamp_enable_n[b]),
        .data_out  (scan_out[SCAN_TOP+SCAN_BANK*b+j])
      );
    end
  end

  // Tie off the top chains, which are stitched after synthesis
  assign scan_out[SCAN_TOP-1:0] = '0;

  // Connect the bank partitions
  rse_bank u_bank0 (
    .clk        (bank_clk[0]),
    .rst_n      (bank_rst_n[0]),
    .beat_valid (beat_valid[0]),
    .beat_index (beat_index[0]),
    .beat_line  (beat_line[0]),
    .beat_tag   (beat_tag[0]),
    .beat_fmt   (beat_fmt[0]),
    .beat_ranks (beat_ranks[0]),
    .beat_data  (beat_data[0]),
    .hold       (bank_hold[0]),
    .line_valid (bank_line_valid[0]),
    .line_ready (line_ready[0]),
    .line_index (bank_line_index[0]),
    .line_tag   (bank_line_tag[0]),
    .line_data  (bank_line_data[0]),
    .bist_start (bank_bist_start[0]),
    .bist_done  (bank_bist_done_raw[0]),
    .bist_fail  (bank_bist_fail_raw[0]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[SCAN_TOP+SCAN_BANK*0 +: SCAN_BANK]),
    .scan_out   (bank_scan_out[0])
  );

  rse_bank u_bank1 (
    .clk        (bank_clk[1]),
    .rst_n      (bank_rst_n[1]),
    .beat_valid (beat_valid[1]),
    .beat_index (beat_index[1]),
    .beat_line  (beat_line[1]),
    .beat_tag   (beat_tag[1]),
    .beat_fmt   (beat_fmt[1]),
    .beat_ranks (beat_ranks[1]),
    .beat_data  (beat_data[1]),
    .hold       (bank_hold[1]),
    .line_valid (bank_line_valid[1]),
    .line_ready (line_ready[1]),
    .line_index (bank_line_index[1]),
    .line_tag   (bank_line_tag[1]),
    .line_data  (bank_line_data[1]),
    .bist_start (bank_bist_start[1]),
    .bist_done  (bank_bist_done_raw[1]),
    .bist_fail  (bank_bist_fail_raw[1]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[SCAN_TOP+SCAN_BANK*1 +: SCAN_BANK]),
    .scan_out   (bank_scan_out[1])
  );

  rse_bank u_bank2 (
    .clk        (bank_clk[2]),
    .rst_n      (bank_rst_n[2]),
    .beat_valid (beat_valid[2]),
    .beat_index (beat_index[2]),
    .beat_line  (beat_line[2]),
    .beat_tag   (beat_tag[2]),
    .beat_fmt   (beat_fmt[2]),
    .beat_ranks (beat_ranks[2]),
    .beat_data  (beat_data[2]),
    .hold       (bank_hold[2]),
    .line_valid (bank_line_valid[2]),
    .line_ready (line_ready[2]),
    .line_index (bank_line_index[2]),
    .line_tag   (bank_line_tag[2]),
    .line_data  (bank_line_data[2]),
    .bist_start (bank_bist_start[2]),
    .bist_done  (bank_bist_done_raw[2]),
    .bist_fail  (bank_bist_fail_raw[2]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[SCAN_TOP+SCAN_BANK*2 +: SCAN_BANK]),
    .scan_out   (bank_scan_out[2])
  );

  rse_bank u_bank3 (
    .clk        (bank_clk[3]),
    .rst_n      (bank_rst_n[3]),
    .beat_valid (beat_valid[3]),
    .beat_index (beat_index[3]),
    .beat_line  (beat_line[3]),
    .beat_tag   (beat_tag[3]),
    .beat_fmt   (beat_fmt[3]),
    .beat_ranks (beat_ranks[3]),
    .beat_data  (beat_data[3]),
    .hold       (bank_hold[3]),
    .line_valid (bank_line_valid[3]),
    .line_ready (line_ready[3]),
    .line_index (bank_line_index[3]),
    .line_tag   (bank_line_tag[3]),
    .line_data  (bank_line_data[3]),
    .bist_start (bank_bist_start[3]),
    .bist_done  (bank_bist_done_raw[3]),
    .bist_fail  (bank_bist_fail_raw[3]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[SCAN_TOP+SCAN_BANK*3 +: SCAN_BANK]),
    .scan_out   (bank_scan_out[3])
  );

`ifndef SYNTHESIS
  // The checks wait for the first reset: before it the reset synchronizer's
  // output and every register hold whatever they powered up with, which a
  // simulation with random initial values shows.
  bit reset_seen = 1'b0;
  always @(posedge clk) begin
    if (!core_rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // Check that power-off flushes staging only after every issued beat has left
  always_ff @(posedge clk) begin
    if (reset_seen && core_rst_n) begin
      assert (!flush || (issue_valid == '0 && beat_valid == '0));
    end
  end
`endif

endmodule
