// Sorachi-ECC package

package sorachi_pkg;

  // Request kinds
  localparam logic [1:0] KIND_READ = 2'd0;
  localparam logic [1:0] KIND_WRITE = 2'd1;
  localparam logic [1:0] KIND_PAGE_READ = 2'd2;
  localparam logic [1:0] KIND_PAGE_WRITE = 2'd3;

  // Response status
  localparam logic [2:0] STATUS_CLEAN = 3'd0;
  localparam logic [2:0] STATUS_DEFERRED = 3'd1;
  localparam logic [2:0] STATUS_RETRY = 3'd2;
  localparam logic [2:0] STATUS_CORRECTED = 3'd3;
  localparam logic [2:0] STATUS_UNCORRECTABLE = 3'd4;

  // Code shape
  localparam int CODE_SYMBOLS = 12;
  localparam int CODE_DATA_SYMBOLS = 8;
  localparam int CODE_CHECK_SYMBOLS = 4;
  localparam int CODE_INLINE_SYMBOLS = 10;
  localparam int READ_SYNDROMES = 2;

  // GF(2^8), x^8 + x^4 + x^3 + x^2 + 1, alpha = x
  localparam logic [8:0] GF_POLY = 9'h11D;

  function automatic logic [7:0] gf_times_alpha(input logic [7:0] a);
    return {a[6:0], 1'b0} ^ (a[7] ? GF_POLY[7:0] : 8'h00);
  endfunction

  // Carry-less product, then reduction from the top bit down
  function automatic logic [7:0] gf_mul(input logic [7:0] a, input logic [7:0] b);
    logic [14:0] product;
    product = '0;
    for (int i = 0; i < 8; i++) begin
      product = product ^ (({7'b0, a} << i) & {15{b[i]}});
    end
    for (int j = 14; j >= 8; j--) begin
      product = product ^ (({6'b0, GF_POLY} << (j - 8)) & {15{product[j]}});
    end
    return product[7:0];
  endfunction

  // alpha^e for any e >= 0
  function automatic logic [7:0] gf_pow(input int e);
    logic [7:0] result;
    result = 8'h01;
    for (int i = 0; i < (e % 255); i++) begin
      result = gf_times_alpha(result);
    end
    return result;
  endfunction

  // a^254 as a^2 * a^4 * ... * a^128; the inverse of 0 is 0
  function automatic logic [7:0] gf_inv(input logic [7:0] a);
    logic [7:0] result;
    logic [7:0] power;
    result = 8'h01;
    power = a;
    for (int i = 1; i < 8; i++) begin
      power = gf_mul(power, power);
      result = gf_mul(result, power);
    end
    return result;
  endfunction

  // Weight of data symbol `data` in check symbol 8 + `check`, from the dual
  // codeword on the five locators {X_data, X_8 .. X_11}
  function automatic logic [7:0] check_coefficient_of(input int check, input int data);
    logic [7:0] x_data;
    logic [7:0] x_check;
    logic [7:0] numerator;
    logic [7:0] denominator;
    x_data = gf_pow(data);
    x_check = gf_pow(CODE_DATA_SYMBOLS + check);
    numerator = 8'h01;
    for (int m = CODE_DATA_SYMBOLS; m < CODE_SYMBOLS; m++) begin
      numerator = gf_mul(numerator, x_data ^ gf_pow(m));
    end
    denominator = x_check ^ x_data;
    for (int m = CODE_DATA_SYMBOLS; m < CODE_SYMBOLS; m++) begin
      if (m != CODE_DATA_SYMBOLS + check) begin
        denominator = gf_mul(denominator, x_check ^ gf_pow(m));
      end
    end
    return gf_mul(numerator, gf_inv(denominator));
  endfunction

  // Weight of in-line symbol i in read syndrome T_k
  function automatic logic [7:0] read_coefficient_of(input int k, input int position);
    logic [7:0] x;
    x = gf_pow(position);
    return gf_mul(gf_pow(k * position), gf_mul(x ^ gf_pow(10), x ^ gf_pow(11)));
  endfunction

  // Build the constant tables, entry n at [8n+7:8n]
  function automatic logic [8*CODE_SYMBOLS-1:0] locator_table();
    logic [8*CODE_SYMBOLS-1:0] table_bits;
    for (int i = 0; i < CODE_SYMBOLS; i++) begin
      table_bits[8*i +: 8] = gf_pow(i);
    end
    return table_bits;
  endfunction

  function automatic logic [8*CODE_CHECK_SYMBOLS*CODE_SYMBOLS-1:0] syndrome_table();
    logic [8*CODE_CHECK_SYMBOLS*CODE_SYMBOLS-1:0] table_bits;
    for (int k = 0; k < CODE_CHECK_SYMBOLS; k++) begin
      for (int i = 0; i < CODE_SYMBOLS; i++) begin
        table_bits[8*(k*CODE_SYMBOLS + i) +: 8] = gf_pow(k * i);
      end
    end
    return table_bits;
  endfunction

  function automatic logic [8*CODE_CHECK_SYMBOLS*CODE_DATA_SYMBOLS-1:0] check_table();
    logic [8*CODE_CHECK_SYMBOLS*CODE_DATA_SYMBOLS-1:0] table_bits;
    for (int j = 0; j < CODE_CHECK_SYMBOLS; j++) begin
      for (int i = 0; i < CODE_DATA_SYMBOLS; i++) begin
        table_bits[8*(j*CODE_DATA_SYMBOLS + i) +: 8] = check_coefficient_of(j, i);
      end
    end
    return table_bits;
  endfunction

  function automatic logic [8*READ_SYNDROMES*CODE_INLINE_SYMBOLS-1:0] read_table();
    logic [8*READ_SYNDROMES*CODE_INLINE_SYMBOLS-1:0] table_bits;
    for (int k = 0; k < READ_SYNDROMES; k++) begin
      for (int i = 0; i < CODE_INLINE_SYMBOLS; i++) begin
        table_bits[8*(k*CODE_INLINE_SYMBOLS + i) +: 8] = read_coefficient_of(k, i);
      end
    end
    return table_bits;
  endfunction

  function automatic logic [63:0] square_table();
    logic [63:0] table_bits;
    for (int i = 0; i < 8; i++) begin
      table_bits[8*i +: 8] = gf_pow(2 * i);
    end
    return table_bits;
  endfunction

  // Code constants
  localparam logic [8*CODE_SYMBOLS-1:0] CODE_LOCATORS = locator_table();
  localparam logic [8*CODE_CHECK_SYMBOLS*CODE_SYMBOLS-1:0] SYNDROME_COEFFICIENTS = syndrome_table();
  localparam logic [8*CODE_CHECK_SYMBOLS*CODE_DATA_SYMBOLS-1:0] CHECK_COEFFICIENTS = check_table();
  localparam logic [8*READ_SYNDROMES*CODE_INLINE_SYMBOLS-1:0] READ_COEFFICIENTS = read_table();
  localparam logic [63:0] GF_SQUARE_BASIS = square_table();

  // Locator alpha^i of code position i
  function automatic logic [7:0] code_locator(input int position);
    return CODE_LOCATORS[8*position +: 8];
  endfunction

  // Weight alpha^(k i) of symbol i in syndrome S_k
  function automatic logic [7:0] syndrome_coefficient(input int k, input int position);
    return SYNDROME_COEFFICIENTS[8*(k*CODE_SYMBOLS + position) +: 8];
  endfunction

  // Weight of data symbol i in check symbol 8 + j
  function automatic logic [7:0] check_coefficient(input int check, input int data);
    return CHECK_COEFFICIENTS[8*(check*CODE_DATA_SYMBOLS + data) +: 8];
  endfunction

  // Weight of in-line symbol i in read syndrome T_k
  function automatic logic [7:0] read_coefficient(input int k, input int position);
    return READ_COEFFICIENTS[8*(k*CODE_INLINE_SYMBOLS + position) +: 8];
  endfunction

  // Squaring is linear, so this is an XOR network for a variable input
  function automatic logic [7:0] gf_square(input logic [7:0] a);
    logic [7:0] result;
    result = 8'h00;
    for (int i = 0; i < 8; i++) begin
      if (a[i]) begin
        result = result ^ GF_SQUARE_BASIS[8*i +: 8];
      end
    end
    return result;
  endfunction

  // Decoder
  localparam int DECODER_LATENCY = 8;

endpackage
