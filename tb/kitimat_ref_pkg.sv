// Reference arithmetic, descriptor rules and stimulus

package kitimat_ref_pkg;

  localparam int BUFFER_LINES = 1024;
  localparam int POOL_ENTRIES = 64;

  // Push result codes
  localparam int PUSH_OK = 0;
  localparam int PUSH_RANKS = 1;
  localparam int PUSH_ZERO_COUNT = 2;
  localparam int PUSH_SPAN = 3;
  localparam int PUSH_ALIAS = 4;
  localparam int PUSH_DUPLICATE = 5;
  localparam int PUSH_OVERLAP = 6;
  localparam int PUSH_FULL = 7;
  localparam int PUSH_NOT_ACCEPTING = 8;

  // Line contents
  localparam int STYLE_PLAIN = 0;
  localparam int STYLE_SPECIAL = 1;
  localparam int STYLE_ORDER = 2;

  typedef struct packed {
    logic [15:0] tile;
    logic fmt;
    logic [6:0] ranks;
    logic [9:0] base;
    logic [57:0] dest;
    logic [3:0][15:0] count;
    logic [3:0][15:0] stride;
  } descriptor_t;

  typedef struct packed {
    logic [9:0] base;
    logic [10:0] span;
  } interval_t;

  // Class methods are compiled once instead of being expanded at every call
  class float_math;

    // Add two binary floating-point values with round to nearest even.
    // Operands are right-aligned in 32 bits, so one function serves FP32 (8, 23) and BF16 (8, 7).
    static function logic [31:0] float_add(logic [31:0] a, logic [31:0] b, int exp_bits, int frac_bits);
      int exp_max;
      int exp_a;
      int exp_b;
      int exp_big;
      int exp_small;
      int exp_sum;
      int distance;
      int keep;
      int grid;
      int top;
      int shift;
      logic sign_a;
      logic sign_b;
      logic sign_big;
      logic sign_sum;
      longint unsigned frac_a;
      longint unsigned frac_b;
      longint unsigned sig_a;
      longint unsigned sig_b;
      longint unsigned sig_big;
      longint unsigned sig_small;
      longint unsigned larger;
      longint unsigned smaller;
      longint unsigned magnitude;
      longint unsigned quotient;
      longint unsigned rest;
      longint unsigned half;
      logic [31:0] quiet_nan;
      logic [31:0] result;

      exp_max = (1 << exp_bits) - 1;
      quiet_nan = (32'(exp_max) << frac_bits) | (32'd1 << (frac_bits - 1));

      // Unpack
      sign_a = a[exp_bits + frac_bits];
      sign_b = b[exp_bits + frac_bits];
      exp_a = int'((a >> frac_bits) & 32'(exp_max));
      exp_b = int'((b >> frac_bits) & 32'(exp_max));
      frac_a = 64'(a) & ((64'd1 << frac_bits) - 1);
      frac_b = 64'(b) & ((64'd1 << frac_bits) - 1);

      // Handle NaN and infinity
      if ((exp_a == exp_max && frac_a != 0) || (exp_b == exp_max && frac_b != 0))
        return quiet_nan;
      if (exp_a == exp_max && exp_b == exp_max)
        return (sign_a != sign_b) ? quiet_nan : a;
      if (exp_a == exp_max)
        return a;
      if (exp_b == exp_max)
        return b;

      // Restore hidden bits, subnormals sit at exponent 1
      sig_a = (exp_a == 0) ? frac_a : (frac_a | (64'd1 << frac_bits));
      sig_b = (exp_b == 0) ? frac_b : (frac_b | (64'd1 << frac_bits));
      if (exp_a == 0)
        exp_a = 1;
      if (exp_b == 0)
        exp_b = 1;
      if (sig_a == 0 && sig_b == 0)
        return 32'(sign_a & sign_b) << (exp_bits + frac_bits);

      // Order by magnitude
      if (exp_a > exp_b || (exp_a == exp_b && sig_a >= sig_b)) begin
        sign_big = sign_a;
        exp_big = exp_a;
        sig_big = sig_a;
        exp_small = exp_b;
        sig_small = sig_b;
      end else begin
        sign_big = sign_b;
        exp_big = exp_b;
        sig_big = sig_b;
        exp_small = exp_a;
        sig_small = sig_a;
      end

      // Align. Beyond frac_bits + 3 places the smaller operand only matters as a sticky bit.
      distance = exp_big - exp_small;
      keep = (distance > frac_bits + 3) ? frac_bits + 3 : distance;
      larger = sig_big << keep;
      smaller = (distance > keep) ? 64'(sig_small != 0) : sig_small;
      grid = exp_big - keep - frac_bits;

      // Add or subtract exactly
      magnitude = (sign_a == sign_b) ? larger + smaller : larger - smaller;
      sign_sum = sign_big;
      if (magnitude == 0)
        return 32'(sign_a & sign_b) << (exp_bits + frac_bits);

      // Normalise and round to nearest even
      top = $clog2(magnitude + 1) - 1;
      exp_sum = top + grid;
      if (exp_sum < 1)
        exp_sum = 1;
      shift = exp_sum - frac_bits - grid;
      if (shift > 0) begin
        quotient = magnitude >> shift;
        rest = magnitude & ((64'd1 << shift) - 1);
        half = 64'd1 << (shift - 1);
        if (rest > half || (rest == half && quotient[0]))
          quotient = quotient + 1;
      end else begin
        quotient = magnitude << (-shift);
      end
      if ((quotient >> (frac_bits + 1)) != 0) begin
        quotient = quotient >> 1;
        exp_sum = exp_sum + 1;
      end

      // Pack, overflowing to infinity
      if (exp_sum >= exp_max)
        return (32'(sign_sum) << (exp_bits + frac_bits)) | (32'(exp_max) << frac_bits);
      if ((quotient >> frac_bits) == 0)
        exp_sum = 0;
      result = (32'(sign_sum) << (exp_bits + frac_bits)) | (32'(exp_sum) << frac_bits)
             | 32'(quotient & ((64'd1 << frac_bits) - 1));
      return result;
    endfunction

    static function logic [31:0] fp32_add(logic [31:0] a, logic [31:0] b);
      return float_add(a, b, 8, 23);
    endfunction

    static function logic [15:0] bf16_add(logic [15:0] a, logic [15:0] b);
      return 16'(float_add({16'd0, a}, {16'd0, b}, 8, 7));
    endfunction

    // Add one contribution to a 64-byte line sum, lane by lane
    static function logic [511:0] line_add(logic [511:0] sum, logic [511:0] value, logic fmt);
      logic [511:0] result;
      for (int i = 0; i < 16; i++) begin
        if (fmt) begin
          result[32*i +: 16] = bf16_add(sum[32*i +: 16], value[32*i +: 16]);
          result[32*i+16 +: 16] = bf16_add(sum[32*i+16 +: 16], value[32*i+16 +: 16]);
        end else begin
          result[32*i +: 32] = fp32_add(sum[32*i +: 32], value[32*i +: 32]);
        end
      end
      return result;
    endfunction

    // Start value of every line sum
    static function logic [511:0] negative_zero_line(logic fmt);
      logic [511:0] line;
      for (int i = 0; i < 32; i++)
        line[16*i +: 16] = (fmt || i % 2 == 1) ? 16'h8000 : 16'h0000;
      return line;
    endfunction

  endclass

  class descriptor_rules;

    static function longint span(descriptor_t desc);
      longint total = 1;
      for (int d = 0; d < 4; d++)
        total += (longint'(desc.count[d]) - 1) * longint'(desc.stride[d]);
      return total;
    endfunction

    static function longint lines(descriptor_t desc);
      longint total = 1;
      for (int d = 0; d < 4; d++)
        total *= longint'(desc.count[d]);
      return total;
    endfunction

    // Dimensions taken by increasing stride must each step over the span of those before them
    static function logic aliases(descriptor_t desc);
      int order[4];
      int held;
      longint covered = 1;
      for (int d = 0; d < 4; d++)
        order[d] = d;
      for (int i = 0; i < 3; i++)
        for (int j = 0; j < 3 - i; j++)
          if (desc.stride[order[j]] > desc.stride[order[j+1]]) begin
            held = order[j];
            order[j] = order[j+1];
            order[j+1] = held;
          end
      for (int i = 0; i < 4; i++) begin
        if (desc.count[order[i]] > 1) begin
          if (longint'(desc.stride[order[i]]) < covered)
            return 1'b1;
          covered += (longint'(desc.count[order[i]]) - 1) * longint'(desc.stride[order[i]]);
        end
      end
      return 1'b0;
    endfunction

    // Intervals [base, base + span - 1] taken modulo the buffer size
    static function logic overlap(interval_t a, interval_t b);
      int a_to_b = (int'(b.base) - int'(a.base) + BUFFER_LINES) % BUFFER_LINES;
      int b_to_a = (int'(a.base) - int'(b.base) + BUFFER_LINES) % BUFFER_LINES;
      return (a_to_b < int'(a.span)) || (b_to_a < int'(b.span));
    endfunction

    // Checks that need no pool state, in code order
    static function int code(descriptor_t desc);
      if (desc.ranks < 1 || desc.ranks > 64)
        return PUSH_RANKS;
      for (int d = 0; d < 4; d++)
        if (desc.count[d] == 0)
          return PUSH_ZERO_COUNT;
      if (span(desc) > BUFFER_LINES)
        return PUSH_SPAN;
      if (aliases(desc))
        return PUSH_ALIAS;
      return PUSH_OK;
    endfunction

    // Buffer line offset of a coordinate, or -1 when it is out of range
    static function int offset(descriptor_t desc, logic [63:0] coord);
      int total = 0;
      for (int d = 0; d < 4; d++) begin
        if (coord[16*d +: 16] >= desc.count[d])
          return -1;
        total += int'(coord[16*d +: 16]) * int'(desc.stride[d]);
      end
      return total;
    endfunction

    // APB image of a descriptor, DESC0 to DESC7
    static function logic [7:0][31:0] words(descriptor_t desc);
      logic [63:0] control;
      logic [7:0][31:0] image;
      control = {30'd0, desc.base, desc.ranks, desc.fmt, desc.tile};
      image[0] = control[31:0];
      image[1] = control[63:32];
      image[2] = desc.dest[31:0];
      image[3] = {6'd0, desc.dest[57:32]};
      image[4] = {desc.count[1], desc.count[0]};
      image[5] = {desc.count[3], desc.count[2]};
      image[6] = {desc.stride[1], desc.stride[0]};
      image[7] = {desc.stride[3], desc.stride[2]};
      return image;
    endfunction

  endclass

  // Xorshift generator, so that traffic depends on the seed alone
  function automatic logic [31:0] next_random(inout logic [31:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  // Random line contents
  class stimulus;

    static logic [31:0] state = 32'h2545_F491;

    static function void start(int seed);
      state = 32'h2545_F491 ^ (32'(seed) * 32'h9E37_79B9);
      if (state == 0)
        state = 32'h1;
    endfunction

    static function logic [31:0] next();
      return next_random(state);
    endfunction

    static function int below(int limit);
      return int'(next() % 32'(limit));
    endfunction

    static function logic [31:0] fp32_value(int style);
      logic [31:0] draw;
      logic [31:0] fraction;
      int pick;
      draw = next();
      fraction = next();
      if (style == STYLE_ORDER)
        return {draw[31], 8'(100 + draw[7:0] % 50), fraction[22:0]};
      if (style == STYLE_PLAIN) begin
        if (draw[5:0] == 0)
          return {draw[31], 31'd0};
        return {draw[31], 8'(118 + draw[13:6] % 18), fraction[22:0]};
      end
      // Pick infinities and NaNs, subnormals, zeros, small normals, then values that round to ties
      pick = int'(draw[15:0] % 200);
      if (pick < 2) begin
        case (draw[18:16])
          0: return 32'h7F80_0000;
          1: return 32'hFF80_0000;
          2: return 32'h7FC0_0000;
          3: return {9'h0FF, 1'b0, fraction[21:1], 1'b1};
          4: return 32'hFFC0_0001;
          5: return 32'h7F7F_FFFF;
          6: return 32'hFF7F_FFFF;
          default: return 32'h7F7F_FFFE;
        endcase
      end
      if (pick < 30)
        return {draw[31], 8'd0, fraction[22:0]};
      if (pick < 40)
        return {draw[31], 31'd0};
      if (pick < 50)
        return {draw[31], 8'(1 + draw[16]), fraction[22:0]};
      if (pick < 90)
        return {draw[31], 8'(draw[17] ? 127 : 127 - 24 - draw[18]), 23'(fraction & 32'h0070_0003)};
      return {draw[31], 8'(100 + draw[23:16] % 50), fraction[22:0]};
    endfunction

    static function logic [15:0] bf16_value(int style);
      logic [31:0] draw;
      int pick;
      draw = next();
      if (style == STYLE_ORDER)
        return {draw[31], 8'(100 + draw[7:0] % 50), draw[14:8]};
      if (style == STYLE_PLAIN) begin
        if (draw[5:0] == 0)
          return {draw[31], 15'd0};
        return {draw[31], 8'(118 + draw[13:6] % 18), draw[22:16]};
      end
      // Pick infinities and NaNs, subnormals, zeros, small normals, then values that round to ties
      pick = int'(draw[15:0] % 200);
      if (pick < 2) begin
        case (draw[18:16])
          0: return 16'h7F80;
          1: return 16'hFF80;
          2: return 16'h7FC0;
          3: return {9'h0FF, 1'b0, 6'(draw[24:19] | 1)};
          4: return 16'hFFC1;
          5: return 16'h7F7F;
          6: return 16'hFF7F;
          default: return 16'h7F7E;
        endcase
      end
      if (pick < 30)
        return {draw[31], 8'd0, draw[22:16]};
      if (pick < 40)
        return {draw[31], 15'd0};
      if (pick < 50)
        return {draw[31], 8'(1 + draw[16]), draw[23:17]};
      if (pick < 90)
        return {draw[31], 8'(draw[17] ? 127 : 127 - 8 - draw[18]), 7'(draw[22:19] & 4'b1001)};
      return {draw[31], 8'(100 + draw[23:16] % 50), draw[30:24]};
    endfunction

    static function logic [511:0] line(logic fmt, int style);
      logic [511:0] result;
      for (int i = 0; i < 16; i++)
        if (fmt)
          result[32*i +: 32] = {bf16_value(style), bf16_value(style)};
        else
          result[32*i +: 32] = fp32_value(style);
      return result;
    endfunction

  endclass

  // Operand pairs for the adder's corners. Values are right-aligned in 32 bits, as in float_math.
  class float_cases;

    static logic [31:0] first[$];
    static logic [31:0] second[$];

    static function logic [31:0] pack(logic sign, int exponent, longint unsigned significand, int frac_bits);
      return (32'(sign) << (8 + frac_bits)) | (32'(exponent) << frac_bits)
           | 32'(significand & ((64'd1 << frac_bits) - 1));
    endfunction

    static function longint unsigned draw(longint unsigned limit);
      longint unsigned value;
      value = {stimulus::next(), stimulus::next()};
      return value % limit;
    endfunction

    // Keep each pair twice, reversed and negated the second time, so that either magnitude
    // reaches either adder input whichever contribution the router sends first
    static function void keep(logic [31:0] a, logic [31:0] b, int frac_bits);
      logic [31:0] sign;
      sign = 32'd1 << (8 + frac_bits);
      first.push_back(a);
      second.push_back(b);
      first.push_back(b ^ sign);
      second.push_back(a ^ sign);
    endfunction

    // Cancel operands of equal exponents, then of exponents one apart, for every leading-zero count
    static function void cancellation(int frac_bits);
      longint unsigned hidden;
      longint unsigned difference;
      longint unsigned lesser;
      longint unsigned greater;
      longint unsigned lowest;
      longint unsigned highest;
      int top;
      int exponent;
      hidden = 64'd1 << frac_bits;

      for (int lead = 2; lead <= frac_bits + 1; lead++) begin
        top = frac_bits + 1 - lead;
        difference = (64'd1 << top) | draw(64'd1 << top);
        lesser = hidden + draw(hidden - difference);
        exponent = 64 + int'(draw(64));
        keep(pack(1'b0, exponent, lesser + difference, frac_bits), pack(1'b1, exponent, lesser, frac_bits), frac_bits);
      end

      for (int lead = 2; lead <= frac_bits + 2; lead++) begin
        top = frac_bits + 2 - lead;
        difference = (64'd1 << top) | draw(64'd1 << top);
        lowest = (hidden + difference + 1) / 2;
        if (lowest < hidden)
          lowest = hidden;
        highest = hidden + (difference + 1) / 2 - 1;
        greater = lowest + draw(highest - lowest + 1);
        exponent = 64 + int'(draw(64));
        keep(pack(1'b0, exponent + 1, greater, frac_bits), pack(1'b1, exponent, 2 * greater - difference, frac_bits),
             frac_bits);
      end

      // Add with and without a carry out
      for (int i = 0; i < 4; i++) begin
        exponent = 64 + int'(draw(64));
        keep(pack(1'b0, exponent, draw(hidden), frac_bits), pack(1'b0, exponent - i, draw(hidden), frac_bits),
             frac_bits);
      end
    endfunction

    // Cancel near the bottom of the exponent range, where the exponent floor limits the shift. The
    // difference ends one place below the floor (subnormal result) or on it (smallest normals).
    static function void exponent_floor(int frac_bits);
      longint unsigned hidden;
      longint unsigned difference;
      longint unsigned lesser;
      longint unsigned greater;
      int top;
      hidden = 64'd1 << frac_bits;

      for (int exponent = 1; exponent <= frac_bits + 1; exponent++)
        for (int side = 0; side < 2; side++) begin
          top = frac_bits - exponent + side;
          if (top >= 0 && top < frac_bits) begin
            difference = (64'd1 << top) | draw(64'd1 << top);
            lesser = hidden + draw(hidden - difference);
            keep(pack(1'b0, exponent, lesser + difference, frac_bits), pack(1'b1, exponent, lesser, frac_bits),
                 frac_bits);
          end
        end

      // Subnormal operands
      for (int i = 0; i < 4; i++) begin
        greater = 1 + draw(hidden - 1);
        lesser = draw(greater);
        keep(pack(1'b0, 0, greater, frac_bits), pack(1'b1, 0, lesser, frac_bits), frac_bits);
      end
    endfunction

    // Round up into the next binade from a significand of all ones, by a tie and by more than half an
    // ulp, and round back to a power of two after subtracting a value below a quarter ulp
    static function void rounding_carry(int frac_bits);
      longint unsigned hidden;
      int exponents[5];
      int tiny;
      hidden = 64'd1 << frac_bits;
      exponents = '{frac_bits + 2, 64, 127, 200, 253};

      foreach (exponents[i]) begin
        tiny = exponents[i] - frac_bits - 3 - i % 3;
        if (tiny < 0)
          tiny = 0;
        keep(pack(1'b0, exponents[i], hidden - 1, frac_bits), pack(1'b0, exponents[i] - frac_bits - 1, 0, frac_bits),
             frac_bits);
        keep(pack(1'b0, exponents[i], hidden - 1, frac_bits),
             pack(1'b0, exponents[i] - frac_bits - 1, 1 + draw(hidden - 1), frac_bits), frac_bits);
        keep(pack(1'b0, exponents[i], 0, frac_bits), pack(1'b1, tiny, draw(hidden), frac_bits), frac_bits);
      end

      // Overflow by rounding, and the largest subnormal rounding into the smallest normal
      keep(pack(1'b0, 254, hidden - 1, frac_bits), pack(1'b0, 254 - frac_bits - 1, 0, frac_bits), frac_bits);
      keep(pack(1'b0, 0, hidden - 1, frac_bits), pack(1'b0, 0, 1, frac_bits), frac_bits);
    endfunction

    // Shift an operand with a given number of trailing zeros by one to a few places more than that.
    // Above its lowest set bit the guard bit is set and the bit below it cleared, so that rounding
    // turns on the sticky bit.
    static function void alignment_sticky(int frac_bits, int extra_shifts);
      longint unsigned hidden;
      longint unsigned lesser;
      int exponent;
      hidden = 64'd1 << frac_bits;

      for (int trailing = 0; trailing <= frac_bits; trailing++)
        for (int shift = trailing + 1; shift <= trailing + extra_shifts; shift++) begin
          lesser = hidden | (64'd1 << trailing) | (draw(hidden) & ~((64'd2 << trailing) - 1));
          if (shift - 1 > trailing && shift - 1 < frac_bits)
            lesser = lesser | (64'd1 << (shift - 1));
          if (shift - 2 > trailing && shift - 2 < frac_bits)
            lesser = lesser & ~(64'd1 << (shift - 2));
          exponent = 40 + int'(draw(100));
          keep(pack(1'b0, exponent + shift, 0, frac_bits), pack(1'b1, exponent, lesser, frac_bits), frac_bits);
          keep(pack(1'b0, exponent + shift, 2, frac_bits), pack(1'b0, exponent, lesser, frac_bits), frac_bits);
        end

      // A zero operand never sets the sticky bit
      for (int shift = 3; shift < 6; shift++)
        keep(pack(1'b0, shift + 1, draw(hidden), frac_bits), pack(1'b1, 0, 0, frac_bits), frac_bits);
    endfunction

    static function void build(logic fmt);
      int frac_bits;
      frac_bits = fmt ? 7 : 23;
      first.delete();
      second.delete();
      cancellation(frac_bits);
      exponent_floor(frac_bits);
      rounding_carry(frac_bits);
      alignment_sticky(frac_bits, fmt ? 4 : 3);
    endfunction

  endclass

endpackage
