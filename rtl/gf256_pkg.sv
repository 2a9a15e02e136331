// Arithmetic in GF(2^8) with p(x) = x^8 + x^4 + x^3 + x^2 + 1 and alpha = 0x02
package gf256_pkg;

  typedef logic [7:0] gf_t;

  // Row r of a matrix lists the input bits that are XORed into output bit r
  typedef logic [7:0][7:0] gf_matrix_t;

  localparam gf_t POLY_LOW = 8'h1D;

  // Constant helpers, evaluated at elaboration

  function automatic gf_t gf_times_alpha(gf_t value);
    return {value[6:0], 1'b0} ^ (value[7] ? POLY_LOW : 8'h00);
  endfunction

  function automatic gf_t gf_alpha_power(int exponent);
    gf_t value;
    int steps;
    value = 8'h01;
    steps = ((exponent % 255) + 255) % 255;
    for (int i = 0; i < steps; i++) begin
      value = gf_times_alpha(value);
    end
    return value;
  endfunction

  // Multiplication by alpha^exponent
  function automatic gf_matrix_t gf_alpha_matrix(int exponent);
    gf_matrix_t matrix;
    gf_t column;
    for (int i = 0; i < 8; i++) begin
      column = gf_alpha_power(exponent + i);
      for (int r = 0; r < 8; r++) begin
        matrix[r][i] = column[r];
      end
    end
    return matrix;
  endfunction

  // The map x -> x^(2^power), which is linear over GF(2)
  function automatic gf_matrix_t gf_frobenius_matrix(int power);
    gf_matrix_t matrix;
    gf_t column;
    for (int i = 0; i < 8; i++) begin
      column = gf_alpha_power(i * (1 << power));
      for (int r = 0; r < 8; r++) begin
        matrix[r][i] = column[r];
      end
    end
    return matrix;
  endfunction

  // alpha^8 .. alpha^14, which fold the high product terms
  function automatic logic [6:0][7:0] gf_high_powers();
    logic [6:0][7:0] powers;
    for (int m = 0; m < 7; m++) begin
      powers[m] = gf_alpha_power(8 + m);
    end
    return powers;
  endfunction

  // Bit i is the trace of alpha^i
  function automatic gf_t gf_trace_mask();
    gf_t mask;
    gf_t sum;
    for (int i = 0; i < 8; i++) begin
      sum = 8'h00;
      for (int m = 0; m < 8; m++) begin
        sum = sum ^ gf_alpha_power(i * (1 << m));
      end
      mask[i] = sum[0];
    end
    return mask;
  endfunction

  localparam logic [6:0][7:0] HIGH_POWERS = gf_high_powers();
  localparam gf_t TRACE_MASK = gf_trace_mask();

  // Logic

  function automatic gf_t gf_apply(gf_t value, gf_matrix_t matrix);
    gf_t result;
    for (int r = 0; r < 8; r++) begin
      result[r] = ^(value & matrix[r]);
    end
    return result;
  endfunction

  // Carry-free product, then reduction, both summed as balanced XOR trees
  function automatic gf_t gf_mul(gf_t a, gf_t b);
    logic [14:0] partial [8];
    logic [14:0] product;
    gf_t folded [7];
    for (int i = 0; i < 8; i++) begin
      partial[i] = a[i] ? {7'b0, b} << i : 15'b0;
    end
    product = ((partial[0] ^ partial[1]) ^ (partial[2] ^ partial[3]))
            ^ ((partial[4] ^ partial[5]) ^ (partial[6] ^ partial[7]));
    for (int m = 0; m < 7; m++) begin
      folded[m] = product[8 + m] ? HIGH_POWERS[m] : 8'h00;
    end
    return (product[7:0] ^ (folded[0] ^ folded[1]))
         ^ ((folded[2] ^ folded[3]) ^ (folded[4] ^ (folded[5] ^ folded[6])));
  endfunction

  function automatic logic gf_trace(gf_t value);
    return ^(value & TRACE_MASK);
  endfunction

endpackage
