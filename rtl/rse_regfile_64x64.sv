// 64-word register file with BIST collar

module rse_regfile_64x64 (
  input  logic        clk,
  input  logic        write,
  input  logic [5:0]  write_addr,
  input  logic [63:0] write_data,
  input  logic        read,
  input  logic [5:0]  read_addr,
  output logic [63:0] read_data,
  input  logic        bist_mode,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [5:0]  bist_addr,
  input  logic        bist_value,
  input  logic        bist_clear,
  output logic        bist_fail
);

  logic        macro_wen;
  logic [5:0]  macro_waddr;
  logic [63:0] macro_wdata;
  logic        macro_ren;
  logic [5:0]  macro_raddr;
  logic        check;
  logic        expect_value;
  logic        mismatch;

  // Select the BIST port while BIST owns the macro
  assign macro_wen = bist_mode ? bist_write : write;
  assign macro_waddr = bist_mode ? bist_addr : write_addr;
  assign macro_wdata = bist_mode ? {64{bist_value}} : write_data;
  assign macro_ren = bist_mode ? bist_read : read;
  assign macro_raddr = bist_mode ? bist_addr : read_addr;

  fakeregfile_64x64 u_macro (
    .wclk      (clk),
    .wen_in    (macro_wen),
    .waddr_in  (macro_waddr),
    .wdata_in  (macro_wdata),
    .wmask_in  ({64{1'b1}}),
    .rclk      (clk),
    .ren_in    (macro_ren),
    .raddr_in  (macro_raddr),
    .rdata_out (read_data)
  );

  // Compare read data one cycle after the BIST read
  always_ff @(posedge clk) begin
    check <= bist_mode & bist_read;
    expect_value <= bist_value;
  end

  assign mismatch = check & (read_data != {64{expect_value}});

  always_ff @(posedge clk) begin
    if (bist_clear) begin
      bist_fail <= 1'b0;
    end else if (mismatch) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
