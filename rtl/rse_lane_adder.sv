// Lane adder for one FP32 or two BF16 sums

module rse_lane_adder (
  input  logic        clk,
  input  logic        fmt,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] sum
);

  logic [31:0] fp32_sum;
  logic [15:0] bf16_high_sum;
  logic [15:0] bf16_low_sum;
  logic        fmt_stage1;
  logic        fmt_stage2;

  rse_fp_add #(
    .EXP_W  (8),
    .FRAC_W (23)
  ) u_fp32 (
    .clk (clk),
    .a   (a),
    .b   (b),
    .sum (fp32_sum)
  );

  rse_fp_add #(
    .EXP_W  (8),
    .FRAC_W (7)
  ) u_bf16_high (
    .clk (clk),
    .a   (a[31:16]),
    .b   (b[31:16]),
    .sum (bf16_high_sum)
  );

  rse_fp_add #(
    .EXP_W  (8),
    .FRAC_W (7)
  ) u_bf16_low (
    .clk (clk),
    .a   (a[15:0]),
    .b   (b[15:0]),
    .sum (bf16_low_sum)
  );

  // Carry the format alongside the adder stages
  always_ff @(posedge clk) begin
    fmt_stage1 <= fmt;
    fmt_stage2 <= fmt_stage1;
  end

  // Select and register the result
  always_ff @(posedge clk) begin
    sum <= fmt_stage2 ? {bf16_high_sum, bf16_low_sum} : fp32_sum;
  end

endmodule
