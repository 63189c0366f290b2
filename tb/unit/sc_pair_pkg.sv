// Line-pair helpers for unit testbenches

package sc_pair_pkg;

  import sorachi_pkg::*;

  // A pair is 16 codewords, codeword j at [96j+95:96j], position i at [96j+8i+7:96j+8i]
  typedef logic [16*96-1:0] pair_t;

  // Loop bounds held in variables, so that the simulator keeps these loops
  // rolled and the testbench builds quickly
  int codewords = 16;
  int beats = 8;
  int data_devices = 4;
  int data_symbols = CODE_DATA_SYMBOLS;
  int check_symbols = CODE_CHECK_SYMBOLS;
  int code_symbols = CODE_SYMBOLS;
  int encoder_trials = 64;

  // Field tables of the testbench's own, filled by build_tables
  logic [7:0] field_exp [512];
  int         field_log [256];
  logic [7:0] check_weight [CODE_CHECK_SYMBOLS][CODE_DATA_SYMBOLS];

  // Fill the tables, once before any other call
  function automatic void build_tables();
    logic [7:0] value;
    value = 8'h01;
    for (int e = 0; e < 510; e++) begin
      field_exp[e] = value;
      if (e < 255) begin
        field_log[value] = e;
      end
      value = {value[6:0], 1'b0} ^ (value[7] ? GF_POLY[7:0] : 8'h00);
    end
    for (int k = 0; k < CODE_CHECK_SYMBOLS; k++) begin
      for (int i = 0; i < CODE_DATA_SYMBOLS; i++) begin
        check_weight[k][i] = check_coefficient(k, i);
      end
    end
  endfunction

  // Check the encoder against S_0 .. S_3 before relying on it
  function automatic int encoder_faults();
    int faults;
    faults = 0;
    for (int n = 0; n < encoder_trials; n++) begin
      if (syndromes(encode({$urandom, $urandom})) != '0) begin
        faults++;
      end
    end
    return faults;
  endfunction

  function automatic logic [7:0] multiply(input logic [7:0] a, input logic [7:0] b);
    if (a == 8'h00 || b == 8'h00) begin
      return 8'h00;
    end
    return field_exp[field_log[a] + field_log[b]];
  endfunction

  function automatic logic [7:0] power(input int e);
    return field_exp[e % 255];
  endfunction

  // The inverse of 0 is taken as 0
  function automatic logic [7:0] inverse(input logic [7:0] a);
    return a == 8'h00 ? 8'h00 : field_exp[255 - field_log[a]];
  endfunction

  // Fill positions 8 to 11 from the data symbols
  function automatic logic [95:0] encode(input logic [63:0] data);
    logic [95:0] word;
    word = '0;
    word[63:0] = data;
    for (int k = 0; k < check_symbols; k++) begin
      for (int i = 0; i < data_symbols; i++) begin
        word[64 + 8*k +: 8] = word[64 + 8*k +: 8] ^ multiply(check_weight[k][i], data[8*i +: 8]);
      end
    end
    return word;
  endfunction

  // Return S_0 .. S_3 of a codeword, zero for a valid one
  function automatic logic [31:0] syndromes(input logic [95:0] word);
    logic [31:0] result;
    result = '0;
    for (int k = 0; k < check_symbols; k++) begin
      for (int i = 0; i < code_symbols; i++) begin
        result[8*k +: 8] = result[8*k +: 8] ^ multiply(word[8*i +: 8], power(k * i));
      end
    end
    return result;
  endfunction

  function automatic pair_t random_pair();
    pair_t pair;
    for (int j = 0; j < codewords; j++) begin
      pair[96*j +: 96] = encode({$urandom, $urandom});
    end
    return pair;
  endfunction

  // Build DFI cycle p of a pair, ECC device at byte 4 of each beat
  function automatic logic [319:0] dfi_cycle(input pair_t pair, input int p);
    logic [319:0] cycle;
    int c;
    int line;
    c = p % 2;
    line = p / 2;
    for (int t = 0; t < beats; t++) begin
      for (int d = 0; d < data_devices; d++) begin
        cycle[40*t + 8*d +: 8] = pair[96*(8*c + t) + 8*(4*line + d) +: 8];
      end
      cycle[40*t + 32 +: 8] = pair[96*(8*c + t) + 8*(8 + line) +: 8];
    end
    return cycle;
  endfunction

  function automatic logic [255:0] host_beat(input pair_t pair, input int p);
    logic [319:0] cycle;
    logic [255:0] beat;
    cycle = dfi_cycle(pair, p);
    for (int t = 0; t < beats; t++) begin
      beat[32*t +: 32] = cycle[40*t +: 32];
    end
    return beat;
  endfunction

  // Positions 0 to 9 of each codeword, 80 bits a codeword
  function automatic logic [1279:0] inline_pair(input pair_t pair);
    logic [1279:0] result;
    for (int j = 0; j < codewords; j++) begin
      result[80*j +: 80] = pair[96*j +: 80];
    end
    return result;
  endfunction

  // ECC-page entry, bytes 2j and 2j+1 from positions 10 and 11 of codeword j
  function automatic logic [255:0] page_entry(input pair_t pair);
    logic [255:0] entry;
    for (int j = 0; j < codewords; j++) begin
      entry[16*j +: 16] = pair[96*j + 80 +: 16];
    end
    return entry;
  endfunction

  // Corrupt device d of both lines (positions d and 4+d, or 8 and 9 for device 4)
  function automatic pair_t fail_device(input pair_t pair, input int device);
    pair_t result;
    int first;
    int second;
    result = pair;
    first = device < 4 ? device : 8;
    second = device < 4 ? device + 4 : 9;
    for (int j = 0; j < codewords; j++) begin
      result[96*j + 8*first +: 8] = result[96*j + 8*first +: 8] ^ 8'($urandom_range(1, 255));
      result[96*j + 8*second +: 8] = result[96*j + 8*second +: 8] ^ 8'($urandom_range(1, 255));
    end
    return result;
  endfunction

  // Corrupt one symbol of one codeword
  function automatic pair_t flip_symbol(input pair_t pair, input int codeword, input int position);
    pair_t result;
    result = pair;
    result[96*codeword + 8*position +: 8] = result[96*codeword + 8*position +: 8] ^ 8'($urandom_range(1, 255));
    return result;
  endfunction

  // Decode as the specification asks: the unique pattern of at most two
  // symbol errors that explains the syndromes, else a failure
  typedef struct packed {
    logic        fail;
    logic [11:0] mask;
    logic [63:0] data;
  } decode_t;

  function automatic decode_t reference_decode(input logic [95:0] word);
    decode_t result;
    logic [31:0] s;
    logic [7:0] x_i;
    logic [7:0] x_j;
    logic [7:0] e_i;
    logic [7:0] e_j;
    logic [7:0] value;
    s = syndromes(word);
    result.fail = 1'b0;
    result.mask = '0;
    result.data = word[63:0];
    if (s == '0) begin
      return result;
    end

    // One error: value S0 at the position whose locator is S1 / S0
    for (int i = 0; i < code_symbols; i++) begin
      x_i = power(i);
      if (s[7:0] != 8'h00 && multiply(s[7:0], x_i) == s[15:8] && multiply(s[15:8], x_i) == s[23:16]
          && multiply(s[23:16], x_i) == s[31:24]) begin
        result.mask[i] = 1'b1;
        if (i < CODE_DATA_SYMBOLS) begin
          result.data[8*i +: 8] = word[8*i +: 8] ^ s[7:0];
        end
        return result;
      end
    end

    // Two errors: solve S0 and S1 for the values, then check S2 and S3
    for (int i = 0; i < code_symbols; i++) begin
      for (int j = i + 1; j < code_symbols; j++) begin
        x_i = power(i);
        x_j = power(j);
        e_i = multiply(s[15:8] ^ multiply(s[7:0], x_j), inverse(x_i ^ x_j));
        e_j = s[7:0] ^ e_i;
        value = multiply(e_i, multiply(x_i, x_i)) ^ multiply(e_j, multiply(x_j, x_j));
        if (e_i != 8'h00 && e_j != 8'h00 && value == s[23:16]
            && (multiply(e_i, multiply(x_i, multiply(x_i, x_i))) ^ multiply(e_j, multiply(x_j, multiply(x_j, x_j)))) == s[31:24]) begin
          result.mask[i] = 1'b1;
          result.mask[j] = 1'b1;
          if (i < CODE_DATA_SYMBOLS) begin
            result.data[8*i +: 8] = word[8*i +: 8] ^ e_i;
          end
          if (j < CODE_DATA_SYMBOLS) begin
            result.data[8*j +: 8] = word[8*j +: 8] ^ e_j;
          end
          return result;
        end
      end
    end
    result.fail = 1'b1;
    return result;
  endfunction

endpackage
