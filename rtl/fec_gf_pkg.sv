// GF(2^8) arithmetic over x^8 + x^4 + x^3 + x^2 + 1, and the locator tables
package fec_gf_pkg;

  typedef logic [255:0][7:0] gf_table_t;

  // Codeword lengths in bytes
  localparam int unsigned CODEWORD_LENGTH [3] = '{86, 85, 85};

  function automatic logic [7:0] gf_times_alpha(input logic [7:0] a);
    return {a[6:0], 1'b0} ^ (a[7] ? 8'h1D : 8'h00);
  endfunction

  function automatic logic [7:0] gf_mul(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] product;
    logic [7:0] shifted;
    product = '0;
    shifted = a;
    for (int k = 0; k < 8; k++) begin
      if (b[k])
        product = product ^ shifted;
      shifted = gf_times_alpha(shifted);
    end
    return product;
  endfunction

  // Powers of alpha, alpha^0 to alpha^254 (entry 255 repeats alpha^0)
  function automatic gf_table_t build_power();
    gf_table_t power;
    power[0] = 8'h01;
    for (int k = 1; k < 256; k++)
      power[k] = gf_times_alpha(power[k-1]);
    return power;
  endfunction

  // Entry 0 is unused
  function automatic gf_table_t build_log();
    gf_table_t power;
    gf_table_t log_table;
    power = build_power();
    log_table = '0;
    for (int k = 0; k < 255; k++)
      log_table[power[k]] = 8'(k);
    return log_table;
  endfunction

  // Logarithm of the inverse, (255 - log a) mod 255; entry 0 is unused
  function automatic gf_table_t build_log_inverse();
    gf_table_t log_table;
    gf_table_t log_inverse;
    log_table = build_log();
    log_inverse = '0;
    for (int a = 1; a < 256; a++)
      log_inverse[a] = 8'((255 - int'(log_table[a])) % 255);
    return log_inverse;
  endfunction

  // Entry 0 is unused
  function automatic gf_table_t build_inverse();
    gf_table_t power;
    gf_table_t inverse;
    power = build_power();
    inverse = '0;
    for (int k = 0; k < 255; k++)
      inverse[power[k]] = power[(255 - k) % 255];
    return inverse;
  endfunction

  localparam gf_table_t GF_LOG = build_log();
  localparam gf_table_t GF_LOG_INVERSE = build_log_inverse();

endpackage
