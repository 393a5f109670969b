// Bank partition

module rse_bank
  import rse_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   beat_valid,
  input  logic [1:0]             beat_index,
  input  logic [BANK_LINE_W-1:0] beat_line,
  input  logic [TAG_W-1:0]       beat_tag,
  input  logic                   beat_fmt,
  input  logic [RANKS_W-1:0]     beat_ranks,
  input  logic [BEAT_W-1:0]      beat_data,

  output logic                   hold,

  output logic                   line_valid,
  input  logic                   line_ready,
  output logic [BANK_LINE_W-1:0] line_index,
  output logic [TAG_W-1:0]       line_tag,
  output logic [FLIT_W-1:0]      line_data,

  input  logic                   bist_start,
  output logic                   bist_done,
  output logic                   bist_fail,

  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_BANK-1:0]   scan_in,
  output logic [SCAN_BANK-1:0]   scan_out
);

  logic                              reset_n;
  logic [BEATS-1:0]                  ram_enable;
  logic [BEATS-1:0]                  ram_write;
  logic [BEATS-1:0][BANK_LINE_W-1:0] ram_addr;
  logic [BEAT_W-1:0]                 ram_write_data;
  logic [BEATS-1:0][BEAT_W-1:0]      ram_read_data;
  logic                              reserve;
  logic                              done_write;
  logic [1:0]                        done_beat;
  logic                              done_last;
  logic [BANK_LINE_W-1:0]            done_line;
  logic [TAG_W-1:0]                  done_tag;
  logic [BEAT_W-1:0]                 done_data;
  logic                              bist_mode;
  logic                              bist_write;
  logic                              bist_read;
  logic [BANK_LINE_W-1:0]            bist_addr;
  logic                              bist_value;
  logic                              bist_clear;
  logic [BEATS-1:0]                  ram_fail;

  // Chains are stitched after placement
  assign scan_out = '0;

  rse_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .rst_out_n (reset_n)
  );

  rse_bank_pipe u_pipe (
    .clk            (clk),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .beat_valid     (beat_valid),
    .beat_index     (beat_index),
    .beat_line      (beat_line),
    .beat_tag       (beat_tag),
    .beat_fmt       (beat_fmt),
    .beat_ranks     (beat_ranks),
    .beat_data      (beat_data),
    .ram_enable     (ram_enable),
    .ram_write      (ram_write),
    .ram_addr       (ram_addr),
    .ram_write_data (ram_write_data),
    .ram_read_data  (ram_read_data),
    .reserve        (reserve),
    .done_write     (done_write),
    .done_beat      (done_beat),
    .done_last      (done_last),
    .done_line      (done_line),
    .done_tag       (done_tag),
    .done_data      (done_data)
  );

  rse_bank_fifo u_fifo (
    .clk        (clk),
    .reset_n    (reset_n),
    .scan_en    (scan_en),
    .reserve    (reserve),
    .stop       (bist_mode),
    .write      (done_write),
    .write_beat (done_beat),
    .write_last (done_last),
    .write_line (done_line),
    .write_tag  (done_tag),
    .write_data (done_data),
    .hold       (hold),
    .line_valid (line_valid),
    .line_ready (line_ready),
    .line_index (line_index),
    .line_tag   (line_tag),
    .line_data  (line_data)
  );

  rse_bank_bist u_bist (
    .clk        (clk),
    .reset_n    (reset_n),
    .start      (bist_start),
    .fail       (ram_fail),
    .bist_mode  (bist_mode),
    .bist_write (bist_write),
    .bist_read  (bist_read),
    .bist_addr  (bist_addr),
    .bist_value (bist_value),
    .bist_clear (bist_clear),
    .done       (bist_done),
    .failed     (bist_fail)
  );

  // Beat macros, beat k in macro k

  rse_ram_256x128 u_ram0 (
    .clk        (clk),
    .enable     (ram_enable[0]),
    .write      (ram_write[0]),
    .addr       (ram_addr[0]),
    .write_data (ram_write_data),
    .read_data  (ram_read_data[0]),
    .bist_mode  (bist_mode),
    .bist_write (bist_write),
    .bist_read  (bist_read),
    .bist_addr  (bist_addr),
    .bist_value (bist_value),
    .bist_clear (bist_clear),
    .bist_fail  (ram_fail[0])
  );

  rse_ram_256x128 u_ram1 (
    .clk        (clk),
    .enable     (ram_enable[1]),
    .write      (ram_write[1]),
    .addr       (ram_addr[1]),
    .write_data (ram_write_data),
    .read_data  (ram_read_data[1]),
    .bist_mode  (bist_mode),
    .bist_write (bist_write),
    .bist_read  (bist_read),
    .bist_addr  (bist_addr),
    .bist_value (bist_value),
    .bist_clear (bist_clear),
    .bist_fail  (ram_fail[1])
  );

  rse_ram_256x128 u_ram2 (
    .clk        (clk),
    .enable     (ram_enable[2]),
    .write      (ram_write[2]),
    .addr       (ram_addr[2]),
    .write_data (ram_write_data),
    .read_data  (ram_read_data[2]),
    .bist_mode  (bist_mode),
    .bist_write (bist_write),
    .bist_read  (bist_read),
    .bist_addr  (bist_addr),
    .bist_value (bist_value),
    .bist_clear (bist_clear),
    .bist_fail  (ram_fail[2])
  );

  rse_ram_256x128 u_ram3 (
    .clk        (clk),
    .enable     (ram_enable[3]),
    .write      (ram_write[3]),
    .addr       (ram_addr[3]),
    .write_data (ram_write_data),
    .read_data  (ram_read_data[3]),
    .bist_mode  (bist_mode),
    .bist_write (bist_write),
    .bist_read  (bist_read),
    .bist_addr  (bist_addr),
    .bist_value (bist_value),
    .bist_clear (bist_clear),
    .bist_fail  (ram_fail[3])
  );

endmodule
