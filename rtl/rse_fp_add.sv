// Floating-point adder

module rse_fp_add #(
  parameter int EXP_W = 8,
  parameter int FRAC_W = 23
) (
  input  logic                    clk,
  input  logic [EXP_W+FRAC_W:0]   a,
  input  logic [EXP_W+FRAC_W:0]   b,
  output logic [EXP_W+FRAC_W:0]   sum
);

  localparam int MAG_W = EXP_W + FRAC_W;
  localparam int SIG_W = FRAC_W + 1;
  localparam int GRID_W = SIG_W + 2;
  localparam int ALIGN_W = SIG_W + 3;
  localparam int SUM_W = ALIGN_W + 1;
  localparam int SHIFT_W = (SUM_W < 16) ? 4 : 5;
  localparam logic [EXP_W-1:0] EXP_MAX = {EXP_W{1'b1}};

  // Stage 1: unpack, order by magnitude, align

  logic               a_sign;
  logic               b_sign;
  logic [EXP_W-1:0]   a_exp;
  logic [EXP_W-1:0]   b_exp;
  logic [FRAC_W-1:0]  a_frac;
  logic [FRAC_W-1:0]  b_frac;
  logic               a_denormal;
  logic               b_denormal;
  logic               a_special;
  logic               b_special;
  logic               a_nan;
  logic               b_nan;
  logic               a_inf;
  logic               b_inf;
  logic [EXP_W-1:0]   a_exp_effective;
  logic [EXP_W-1:0]   b_exp_effective;
  logic [SIG_W-1:0]   a_sig;
  logic [SIG_W-1:0]   b_sig;
  logic               swap;
  logic [EXP_W:0]     diff_ab;
  logic [EXP_W-1:0]   diff_ba;
  logic               exp_swap;
  logic               exp_equal;
  logic               far_ab;
  logic               far_ba;
  logic [SHIFT_W-1:0] shift_amount;
  logic [SHIFT_W-1:0] a_trailing;
  logic [SHIFT_W-1:0] b_trailing;
  logic [SHIFT_W-1:0] shift_trailing;
  logic               align_sticky;
  logic               big_sign;
  logic [EXP_W-1:0]   big_exp;
  logic [SIG_W-1:0]   big_sig;
  logic [SIG_W-1:0]   shift_sig;
  logic [GRID_W-1:0]  shifted;
  logic [ALIGN_W-1:0] small_field;

  function automatic logic [SHIFT_W-1:0] trailing_zeros(input logic [SIG_W-1:0] value);
    trailing_zeros = SHIFT_W'(SIG_W);
    for (int position = SIG_W - 1; position >= 0; position--) begin
      if (value[position]) begin
        trailing_zeros = SHIFT_W'(position);
      end
    end
  endfunction

  assign a_sign = a[MAG_W];
  assign b_sign = b[MAG_W];
  assign a_exp = a[MAG_W-1:FRAC_W];
  assign b_exp = b[MAG_W-1:FRAC_W];
  assign a_frac = a[FRAC_W-1:0];
  assign b_frac = b[FRAC_W-1:0];

  assign a_denormal = (a_exp == '0);
  assign b_denormal = (b_exp == '0);
  assign a_special = (a_exp == EXP_MAX);
  assign b_special = (b_exp == EXP_MAX);
  assign a_nan = a_special & (a_frac != '0);
  assign b_nan = b_special & (b_frac != '0);
  assign a_inf = a_special & (a_frac == '0);
  assign b_inf = b_special & (b_frac == '0);

  // Subnormals use the exponent of the smallest normal
  assign a_exp_effective = {a_exp[EXP_W-1:1], a_exp[0] | a_denormal};
  assign b_exp_effective = {b_exp[EXP_W-1:1], b_exp[0] | b_denormal};

  assign a_sig = {~a_denormal, a_frac};
  assign b_sig = {~b_denormal, b_frac};

  // Order by exponent for the shift and by full magnitude for the rest
  assign diff_ab = {1'b0, a_exp_effective} - {1'b0, b_exp_effective};
  assign diff_ba = b_exp_effective - a_exp_effective;
  assign exp_swap = diff_ab[EXP_W];
  assign exp_equal = (a_exp_effective == b_exp_effective);
  assign swap = (b[MAG_W-1:0] > a[MAG_W-1:0]);
  assign far_ab = (diff_ab[EXP_W-1:0] > EXP_W'(GRID_W));
  assign far_ba = (diff_ba > EXP_W'(GRID_W));
  assign shift_amount = exp_swap ? (far_ba ? SHIFT_W'(GRID_W) : diff_ba[SHIFT_W-1:0])
                                 : (far_ab ? SHIFT_W'(GRID_W) : diff_ab[SHIFT_W-1:0]);

  assign big_sign = swap ? b_sign : a_sign;
  assign big_exp = exp_swap ? b_exp_effective : a_exp_effective;
  assign big_sig = swap ? b_sig : a_sig;
  assign shift_sig = exp_swap ? a_sig : b_sig;

  // Shift the operand with the smaller exponent right. Equal exponents need no shift, so
  // the slow magnitude compare stays off the shifter.
  assign shifted = {shift_sig, 2'b00} >> shift_amount;

  // A set bit is lost when the operand has fewer trailing zeros than the shift less two
  assign a_trailing = trailing_zeros(a_sig);
  assign b_trailing = trailing_zeros(b_sig);
  assign shift_trailing = exp_swap ? a_trailing : b_trailing;
  assign align_sticky = ({1'b0, shift_trailing} + (SHIFT_W+1)'(2) < {1'b0, shift_amount});

  assign small_field = exp_equal ? {(swap ? a_sig : b_sig), 3'b000} : {shifted, align_sticky};

  // Stage 1 register

  logic               aligned_sign;
  logic               aligned_subtract;
  logic [EXP_W-1:0]   aligned_exp;
  logic [SIG_W-1:0]   aligned_big;
  logic [ALIGN_W-1:0] aligned_small;
  logic               aligned_nan;
  logic               aligned_inf;

  always_ff @(posedge clk) begin
    aligned_sign <= big_sign;
    aligned_subtract <= a_sign ^ b_sign;
    aligned_exp <= big_exp;
    aligned_big <= big_sig;
    aligned_small <= small_field;
    aligned_nan <= a_nan | b_nan | (a_inf & b_inf & (a_sign ^ b_sign));
    aligned_inf <= a_inf | b_inf;
  end

  // Stage 2: add magnitudes, count leading zeros

  logic [SUM_W-1:0]   big_term;
  logic [SUM_W-1:0]   small_term;
  logic [SUM_W-1:0]   total;
  logic [SUM_W-1:0]   floor_mark;
  logic [SUM_W-1:0]   limited;
  logic [SHIFT_W-1:0] lead;

  assign big_term = {1'b0, aligned_big, 3'b000};
  assign small_term = {1'b0, aligned_small} ^ {SUM_W{aligned_subtract}};
  assign total = big_term + small_term + SUM_W'(aligned_subtract);

  // Mark the bit below which a left shift would take the exponent under 1
  assign floor_mark = {1'b1, {(SUM_W-1){1'b0}}} >> aligned_exp;
  assign limited = total | floor_mark;

  // Count leading zeros down to that floor
  always_comb begin
    lead = SHIFT_W'(SUM_W);
    for (int position = 0; position < SUM_W; position++) begin
      if (limited[position]) begin
        lead = SHIFT_W'(SUM_W - 1 - position);
      end
    end
  end

  // Stage 2 register

  logic               added_sign;
  logic [EXP_W-1:0]   added_exp;
  logic [SUM_W-1:0]   added_total;
  logic [SHIFT_W-1:0] added_lead;
  logic               added_zero;
  logic               added_overflow;
  logic               added_nan;
  logic               added_inf;

  always_ff @(posedge clk) begin
    added_sign <= aligned_sign & ~(aligned_subtract & (total == '0));
    added_exp <= aligned_exp;
    added_total <= total;
    added_lead <= lead;
    added_zero <= (total == '0);
    added_overflow <= total[SUM_W-1] & (aligned_exp == EXP_MAX - 1'b1);
    added_nan <= aligned_nan;
    added_inf <= aligned_inf;
  end

  // Stage 3: normalize, round to nearest even, pack

  logic               near;
  logic [SUM_W-1:0]   near_total;
  logic [SUM_W-1:0]   normalized;
  logic [FRAC_W-1:0]  near_frac;
  logic               guard;
  logic               sticky;
  logic               round_up;
  logic               carry_up;
  logic               hidden;
  logic [FRAC_W-1:0]  frac;
  logic [EXP_W-1:0]   exp_base;
  logic [EXP_W-1:0]   exp_plus_one;
  logic [EXP_W-1:0]   exp_plus_two;
  logic [EXP_W-1:0]   exp_field;
  logic [MAG_W-1:0]   packed_mag;

  // Only shifts of 0 to 2 leave bits below the result, because a larger shift follows a
  // cancellation of operands at most one exponent apart, which is exact. Rounding therefore
  // works on a three-way select and the full shifter feeds only exact results.
  assign near = (added_lead < SHIFT_W'(3));
  assign near_total = (added_lead == '0) ? added_total
                    : ((added_lead == SHIFT_W'(1)) ? added_total << 1 : added_total << 2);
  assign normalized = added_total << added_lead;

  assign near_frac = near_total[SUM_W-2:SUM_W-SIG_W];
  assign guard = near_total[SUM_W-SIG_W-1];
  assign sticky = (near_total[SUM_W-SIG_W-2:0] != '0);
  assign round_up = guard & (sticky | near_frac[0]);
  assign carry_up = near & round_up & (&near_frac);

  assign hidden = near ? near_total[SUM_W-1] : normalized[SUM_W-1];
  assign frac = near ? (near_frac + FRAC_W'(round_up)) : normalized[SUM_W-2:SUM_W-SIG_W];

  // The exponent field is the base plus the hidden bit plus a rounding carry, so a
  // subnormal packs with field 0 and rounds into the smallest normal on its own.
  assign exp_base = added_zero ? '0 : added_exp - EXP_W'(added_lead);
  assign exp_plus_one = exp_base + 1'b1;
  assign exp_plus_two = exp_base + EXP_W'(2);
  assign exp_field = (hidden & carry_up) ? exp_plus_two
                   : ((hidden | carry_up) ? exp_plus_one : exp_base);
  assign packed_mag = {exp_field, frac};

  // Replace NaN with the canonical quiet NaN, and overflow with infinity
  always_comb begin
    if (added_nan) begin
      sum = {1'b0, EXP_MAX, 1'b1, {(FRAC_W-1){1'b0}}};
    end else if (added_inf | added_overflow) begin
      sum = {added_sign, EXP_MAX, {FRAC_W{1'b0}}};
    end else begin
      sum = {added_sign, packed_mag};
    end
  end

endmodule
