// Bank line memory with BIST collar

module rse_ram_256x128 (
  input  logic         clk,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   addr,
  input  logic [127:0] write_data,
  output logic [127:0] read_data,
  input  logic         bist_mode,
  input  logic         bist_write,
  input  logic         bist_read,
  input  logic [7:0]   bist_addr,
  input  logic         bist_value,
  input  logic         bist_clear,
  output logic         bist_fail
);

  logic         ram_ce;
  logic         ram_we;
  logic [7:0]   ram_addr;
  logic [127:0] ram_wd;
  logic         check;
  logic         expect_value;
  logic         mismatch;

  // Select the BIST port while BIST owns the macro
  assign ram_ce = bist_mode ? (bist_write | bist_read) : enable;
  assign ram_we = bist_mode ? bist_write : write;
  assign ram_addr = bist_mode ? bist_addr : addr;
  assign ram_wd = bist_mode ? {128{bist_value}} : write_data;

  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (ram_ce),
    .we_in   (ram_we),
    .addr_in (ram_addr),
    .wd_in   (ram_wd),
    .rd_out  (read_data)
  );

  // Compare read data one cycle after the BIST read
  always_ff @(posedge clk) begin
    check <= bist_mode & bist_read;
    expect_value <= bist_value;
  end

  assign mismatch = check & (read_data != {128{expect_value}});

  always_ff @(posedge clk) begin
    if (bist_clear) begin
      bist_fail <= 1'b0;
    end else if (mismatch) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
