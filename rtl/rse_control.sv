// Control plane

module rse_control
  import rse_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  output logic                          core_rst_n,
  input  logic                          pclk,
  input  logic                          preset_n,
  input  logic                          apb_sel,
  input  logic                          apb_enable,
  input  logic                          apb_write,
  input  logic [11:0]                   apb_addr,
  input  logic [31:0]                   apb_wdata,
  output logic [31:0]                   apb_rdata,
  output logic                          apb_ready,
  output logic                          apb_slverr,
  input  logic                          tck,
  input  logic                          trst_n,
  input  logic                          tms,
  input  logic                          tdi,
  output logic                          tdo,
  input  logic                          scan_en,
  input  logic                          test_mode,
  input  logic                          pm_off_req,
  output logic                          pm_off_ack,
  output logic                          pm_idle,
  output logic                          tile_done,
  output logic [TILE_W-1:0]             tile_done_id,
  input  logic                          lk_valid,
  input  logic [SLOT_W-1:0]             lk_slot,
  input  logic [TILE_W-1:0]             lk_tile,
  input  logic [DIMS*DIM_W-1:0]         lk_coord,
  output logic                          map_valid,
  output logic [SLOT_W-1:0]             map_slot,
  output logic                          map_drop,
  output logic [LINE_W-BANK_LINE_W-1:0] map_bank,
  output logic [BANK_LINE_W-1:0]        map_line,
  output logic [TAG_W-1:0]              map_tag,
  output logic                          map_fmt,
  output logic [RANKS_W-1:0]            map_ranks,
  input  logic                          egl_valid,
  input  logic [TAG_W-1:0]              egl_tag,
  output logic [DEST_W-1:0]             egl_dest,
  output logic [LINE_W-1:0]             egl_base,
  output logic [TILE_W-1:0]             egl_tile,
  input  logic                          dlv_valid,
  input  logic [TAG_W-1:0]              dlv_tag,
  output logic                          accept_flits,
  output logic                          stop_pick,
  output logic                          flush,
  output logic                          egress_stop,
  input  logic                          egress_empty,
  output logic [BANKS-1:0]              bank_rst_n,
  output logic [BANKS-1:0]              bank_clk_en,
  output logic                          isolate,
  output logic                          stage_bist_mode,
  output logic                          stage_bist_write,
  output logic                          stage_bist_read,
  output logic [SLOT_W-1:0]             stage_bist_addr,
  output logic                          stage_bist_value,
  output logic                          stage_bist_clear,
  input  logic [2*BEATS-1:0]            stage_bist_fail,
  output logic [BANKS-1:0]              bank_bist_start,
  input  logic [BANKS-1:0]              bank_bist_done,
  input  logic [BANKS-1:0]              bank_bist_fail
);

  logic                           apb_rst_n;
  logic                           jtag_rst_n;

  logic                           push_start;
  logic [TILE_W-1:0]              push_tile;
  logic                           push_fmt;
  logic [RANKS_W-1:0]             push_ranks;
  logic [LINE_W-1:0]              push_base;
  logic [DEST_W-1:0]              push_dest;
  logic [DIMS*DIM_W-1:0]          push_counts;
  logic [DIMS*DIM_W-1:0]          push_strides;
  logic                           push_allowed;
  logic                           push_done;
  logic [3:0]                     push_code;
  logic [2:0]                     read_index;
  logic [31:0]                    read_value;

  logic [ENTRIES-1:0]             entry_valid;
  logic [ENTRIES-1:0][TILE_W-1:0] entry_tile;
  logic [TAG_W:0]                 queued;
  logic                           load_valid;
  logic [TAG_W-1:0]               load_tag;
  logic [LINE_W:0]                load_lines;
  logic [ENTRIES-1:0]             free_mask;
  logic                           table_read;
  logic [TAG_W-1:0]               table_tag;
  logic [63:0]                    table_control;
  logic [63:0]                    table_counts;
  logic [63:0]                    table_strides;

  logic                           drop_unknown;
  logic                           drop_range;
  logic                           power_on;
  logic                           power_off;
  logic                           push_window;

  logic                           bist_request;
  logic                           bist_active;
  logic [2+2*BANKS-1:0]           bist_status;
  logic                           desc_bist_mode;
  logic                           desc_bist_write;
  logic                           desc_bist_read;
  logic [TAG_W-1:0]               desc_bist_addr;
  logic                           desc_bist_value;
  logic                           desc_bist_clear;
  logic [3:0]                     desc_bist_fail;

  // Reset synchronizers
  rse_reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .rst_out_n (core_rst_n)
  );

  rse_reset_sync u_apb_reset (
    .clk       (pclk),
    .rst_in_n  (preset_n),
    .rst_out_n (apb_rst_n)
  );

  rse_reset_sync u_jtag_reset (
    .clk       (tck),
    .rst_in_n  (trst_n),
    .rst_out_n (jtag_rst_n)
  );

  rse_apb u_apb (
    .pclk         (pclk),
    .apb_rst_n    (apb_rst_n),
    .apb_sel      (apb_sel),
    .apb_enable   (apb_enable),
    .apb_write    (apb_write),
    .apb_addr     (apb_addr),
    .apb_wdata    (apb_wdata),
    .apb_rdata    (apb_rdata),
    .apb_ready    (apb_ready),
    .apb_slverr   (apb_slverr),
    .clk          (clk),
    .core_rst_n   (core_rst_n),
    .scan_en      (scan_en),
    .push_start   (push_start),
    .push_tile    (push_tile),
    .push_fmt     (push_fmt),
    .push_ranks   (push_ranks),
    .push_base    (push_base),
    .push_dest    (push_dest),
    .push_counts  (push_counts),
    .push_strides (push_strides),
    .push_done    (push_done),
    .push_code    (push_code),
    .read_index   (read_index),
    .read_value   (read_value)
  );

  // Accept pushes in ON and OFF outside BIST
  assign push_allowed = push_window & ~bist_active;

  rse_pool u_pool (
    .clk           (clk),
    .core_rst_n    (core_rst_n),
    .scan_en       (scan_en),
    .flush         (flush),
    .push_start    (push_start),
    .push_tile     (push_tile),
    .push_fmt      (push_fmt),
    .push_ranks    (push_ranks),
    .push_base     (push_base),
    .push_dest     (push_dest),
    .push_counts   (push_counts),
    .push_strides  (push_strides),
    .push_allowed  (push_allowed),
    .push_done     (push_done),
    .push_code     (push_code),
    .entry_valid   (entry_valid),
    .entry_tile    (entry_tile),
    .queued        (queued),
    .load_valid    (load_valid),
    .load_tag      (load_tag),
    .load_lines    (load_lines),
    .free_mask     (free_mask),
    .tile_done     (tile_done),
    .table_read    (table_read),
    .table_tag     (table_tag),
    .table_control (table_control),
    .table_counts  (table_counts),
    .table_strides (table_strides),
    .egl_valid     (egl_valid),
    .egl_tag       (egl_tag),
    .egl_dest      (egl_dest),
    .egl_base      (egl_base),
    .egl_tile      (egl_tile),
    .bist_mode     (desc_bist_mode),
    .bist_write    (desc_bist_write),
    .bist_read     (desc_bist_read),
    .bist_addr     (desc_bist_addr),
    .bist_value    (desc_bist_value),
    .bist_clear    (desc_bist_clear),
    .bist_fail     (desc_bist_fail)
  );

  rse_address u_address (
    .clk           (clk),
    .core_rst_n    (core_rst_n),
    .flush         (flush),
    .lk_valid      (lk_valid),
    .lk_slot       (lk_slot),
    .lk_tile       (lk_tile),
    .lk_coord      (lk_coord),
    .entry_valid   (entry_valid),
    .entry_tile    (entry_tile),
    .table_read    (table_read),
    .table_tag     (table_tag),
    .table_control (table_control),
    .table_counts  (table_counts),
    .table_strides (table_strides),
    .map_valid     (map_valid),
    .map_slot      (map_slot),
    .map_drop      (map_drop),
    .map_bank      (map_bank),
    .map_line      (map_line),
    .map_tag       (map_tag),
    .map_fmt       (map_fmt),
    .map_ranks     (map_ranks),
    .drop_unknown  (drop_unknown),
    .drop_range    (drop_range)
  );

  rse_tile_counters u_tile_counters (
    .clk          (clk),
    .core_rst_n   (core_rst_n),
    .scan_en      (scan_en),
    .flush        (flush),
    .dlv_valid    (dlv_valid),
    .dlv_tag      (dlv_tag),
    .entry_valid  (entry_valid),
    .entry_tile   (entry_tile),
    .load_valid   (load_valid),
    .load_tag     (load_tag),
    .load_lines   (load_lines),
    .free_mask    (free_mask),
    .tile_done    (tile_done),
    .tile_done_id (tile_done_id)
  );

  rse_status u_status (
    .clk          (clk),
    .core_rst_n   (core_rst_n),
    .scan_en      (scan_en),
    .drop_unknown (drop_unknown),
    .drop_range   (drop_range),
    .tile_done    (tile_done),
    .flush        (flush),
    .queued       (queued),
    .power_on     (power_on),
    .power_off    (power_off),
    .bist_active  (bist_active),
    .read_index   (read_index),
    .read_value   (read_value)
  );

  rse_power u_power (
    .clk          (clk),
    .core_rst_n   (core_rst_n),
    .pm_off_req   (pm_off_req),
    .pm_off_ack   (pm_off_ack),
    .pm_idle      (pm_idle),
    .pool_empty   (queued == '0),
    .bist_active  (bist_active),
    .egress_empty (egress_empty),
    .accept_flits (accept_flits),
    .stop_pick    (stop_pick),
    .flush        (flush),
    .egress_stop  (egress_stop),
    .bank_rst_n   (bank_rst_n),
    .bank_clk_en  (bank_clk_en),
    .isolate      (isolate),
    .power_on     (power_on),
    .power_off    (power_off),
    .push_window  (push_window)
  );

  rse_tap u_tap (
    .tck          (tck),
    .jtag_rst_n   (jtag_rst_n),
    .trst_n       (trst_n),
    .tms          (tms),
    .tdi          (tdi),
    .tdo          (tdo),
    .bist_request (bist_request),
    .bist_status  (bist_status)
  );

  rse_mbist u_mbist (
    .clk              (clk),
    .core_rst_n       (core_rst_n),
    .bist_request     (bist_request),
    .bist_active      (bist_active),
    .desc_bist_mode   (desc_bist_mode),
    .desc_bist_write  (desc_bist_write),
    .desc_bist_read   (desc_bist_read),
    .desc_bist_addr   (desc_bist_addr),
    .desc_bist_value  (desc_bist_value),
    .desc_bist_clear  (desc_bist_clear),
    .desc_bist_fail   (desc_bist_fail),
    .stage_bist_mode  (stage_bist_mode),
    .stage_bist_write (stage_bist_write),
    .stage_bist_read  (stage_bist_read),
    .stage_bist_addr  (stage_bist_addr),
    .stage_bist_value (stage_bist_value),
    .stage_bist_clear (stage_bist_clear),
    .stage_bist_fail  (stage_bist_fail),
    .bank_bist_start  (bank_bist_start),
    .bank_bist_done   (bank_bist_done),
    .bank_bist_fail   (bank_bist_fail),
    .bist_status      (bist_status)
  );

endmodule
