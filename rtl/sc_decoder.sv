// Codeword decoder

module sc_decoder
  import sorachi_pkg::*;
#(
  parameter int TAG_WIDTH = 8
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 in_valid,
  input  logic [95:0]          in_symbols,
  input  logic [TAG_WIDTH-1:0] in_tag,
  output logic                 out_valid,
  output logic [63:0]          out_data,
  output logic                 out_fail,
  output logic [11:0]          out_error_mask,
  output logic [TAG_WIDTH-1:0] out_tag
);

  // The eight stages below set DECODER_LATENCY
  localparam int STAGES = DECODER_LATENCY;

  // Valid and tag pipelines
  logic [STAGES:1] valid;
  logic [TAG_WIDTH-1:0] tag [1:STAGES];

  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= '0;
    end else begin
      valid <= {valid[STAGES-1:1], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    tag[1] <= in_tag;
    for (int s = 2; s <= STAGES; s++) begin
      tag[s] <= tag[s - 1];
    end
  end

  // Stage 1: register the received word
  logic [7:0] received_1 [CODE_SYMBOLS];

  always_ff @(posedge clk) begin
    for (int i = 0; i < CODE_SYMBOLS; i++) begin
      received_1[i] <= in_symbols[8*i +: 8];
    end
  end

  // Stage 2: syndromes S_0 .. S_3
  logic [7:0] syndrome_next [CODE_CHECK_SYMBOLS];
  logic [7:0] syndrome_2 [CODE_CHECK_SYMBOLS];
  logic [7:0] data_2 [CODE_DATA_SYMBOLS];

  always_comb begin
    for (int k = 0; k < CODE_CHECK_SYMBOLS; k++) begin
      syndrome_next[k] = 8'h00;
      for (int i = 0; i < CODE_SYMBOLS; i++) begin
        syndrome_next[k] = syndrome_next[k] ^ gf_mul(received_1[i], syndrome_coefficient(k, i));
      end
    end
  end

  always_ff @(posedge clk) begin
    syndrome_2 <= syndrome_next;
    data_2 <= received_1[0:CODE_DATA_SYMBOLS-1];
  end

  // Stage 3: error locator D z^2 + N1 z + N2, the Peterson solution before
  // division by the determinant D
  logic [7:0] determinant_3;
  logic [7:0] locator_linear_3;
  logic [7:0] locator_constant_3;
  logic [7:0] s0_3;
  logic [7:0] s1_3;
  logic       syndrome_nonzero_3;
  logic [7:0] data_3 [CODE_DATA_SYMBOLS];

  always_ff @(posedge clk) begin
    determinant_3 <= gf_mul(syndrome_2[0], syndrome_2[2]) ^ gf_square(syndrome_2[1]);
    locator_linear_3 <= gf_mul(syndrome_2[1], syndrome_2[2]) ^ gf_mul(syndrome_2[0], syndrome_2[3]);
    locator_constant_3 <= gf_mul(syndrome_2[1], syndrome_2[3]) ^ gf_square(syndrome_2[2]);
    s0_3 <= syndrome_2[0];
    s1_3 <= syndrome_2[1];
    syndrome_nonzero_3 <= |{syndrome_2[0], syndrome_2[1], syndrome_2[2], syndrome_2[3]};
    data_3 <= data_2;
  end

  // Stages 4 to 6: value scale 1 / (X1 + X2) = D / N1
  logic [7:0] value_scale_6;

  sc_gf_divider u_value_scale (
    .clk         (clk),
    .numerator   (determinant_3),
    .denominator (locator_linear_3),
    .quotient    (value_scale_6)
  );

  // Stage 4: Chien search for both error forms
  logic [7:0] locator_value [CODE_SYMBOLS];
  logic [CODE_SYMBOLS-1:0] root_next;
  logic [CODE_SYMBOLS-1:0] match_next;
  logic [CODE_SYMBOLS-1:0] root_4;
  logic [CODE_SYMBOLS-1:0] match_4;
  logic       two_error_form_4;
  logic       one_error_form_4;
  logic       syndrome_nonzero_4;
  logic [7:0] s0_4;
  logic [7:0] s1_4;
  logic [7:0] data_4 [CODE_DATA_SYMBOLS];

  always_comb begin
    for (int i = 0; i < CODE_SYMBOLS; i++) begin
      locator_value[i] = gf_mul(determinant_3, syndrome_coefficient(2, i)) ^ gf_mul(locator_linear_3, code_locator(i)) ^ locator_constant_3;
      root_next[i] = locator_value[i] == 8'h00;
      match_next[i] = gf_mul(s0_3, code_locator(i)) == s1_3;
    end
  end

  // A single error needs D = 0, N2 = 0 and S0 != 0, which also makes S2, S3 agree
  always_ff @(posedge clk) begin
    root_4 <= root_next;
    match_4 <= match_next;
    two_error_form_4 <= determinant_3 != 8'h00;
    one_error_form_4 <= determinant_3 == 8'h00 && locator_constant_3 == 8'h00 && s0_3 != 8'h00;
    syndrome_nonzero_4 <= syndrome_nonzero_3;
    s0_4 <= s0_3;
    s1_4 <= s1_3;
    data_4 <= data_3;
  end

  // Stage 5: accept exactly two roots or exactly one match
  logic       two_error;
  logic       one_error;
  logic       two_error_5;
  logic       fail_5;
  logic [CODE_SYMBOLS-1:0] mask_5;
  logic [7:0] s0_5;
  logic [7:0] s1_5;
  logic [7:0] data_5 [CODE_DATA_SYMBOLS];

  function automatic logic [3:0] count_ones(input logic [CODE_SYMBOLS-1:0] bits);
    logic [3:0] count;
    count = 4'd0;
    for (int i = 0; i < CODE_SYMBOLS; i++) begin
      count = count + 4'(bits[i]);
    end
    return count;
  endfunction

  assign two_error = two_error_form_4 && count_ones(root_4) == 4'd2;
  assign one_error = one_error_form_4 && count_ones(match_4) == 4'd1;

  always_ff @(posedge clk) begin
    two_error_5 <= two_error;
    fail_5 <= syndrome_nonzero_4 && !two_error && !one_error;
    mask_5 <= two_error ? root_4 : (one_error ? match_4 : '0);
    s0_5 <= s0_4;
    s1_5 <= s1_4;
    data_5 <= data_4;
  end

  // Stage 6: wait for the divider
  logic       two_error_6;
  logic       fail_6;
  logic [CODE_SYMBOLS-1:0] mask_6;
  logic [7:0] s0_6;
  logic [7:0] s1_6;
  logic [7:0] data_6 [CODE_DATA_SYMBOLS];

  always_ff @(posedge clk) begin
    two_error_6 <= two_error_5;
    fail_6 <= fail_5;
    mask_6 <= mask_5;
    s0_6 <= s0_5;
    s1_6 <= s1_5;
    data_6 <= data_5;
  end

  // Stage 7: error value Y_i = base + slope X_i, from
  // Y_i = (S1 + S0 X_i) / (X1 + X2) + S0 for two errors and Y = S0 for one
  logic [7:0] value_base_7;
  logic [7:0] value_slope_7;
  logic       fail_7;
  logic [CODE_SYMBOLS-1:0] mask_7;
  logic [7:0] data_7 [CODE_DATA_SYMBOLS];

  always_ff @(posedge clk) begin
    if (two_error_6) begin
      value_base_7 <= gf_mul(value_scale_6, s1_6) ^ s0_6;
      value_slope_7 <= gf_mul(value_scale_6, s0_6);
    end else begin
      value_base_7 <= s0_6;
      value_slope_7 <= 8'h00;
    end
    fail_7 <= fail_6;
    mask_7 <= mask_6;
    data_7 <= data_6;
  end

  // Stage 8: correct the data symbols
  logic [63:0] corrected;

  always_comb begin
    for (int i = 0; i < CODE_DATA_SYMBOLS; i++) begin
      corrected[8*i +: 8] = data_7[i];
      if (mask_7[i]) begin
        corrected[8*i +: 8] = data_7[i] ^ value_base_7 ^ gf_mul(value_slope_7, code_locator(i));
      end
    end
  end

  always_ff @(posedge clk) begin
    out_data <= corrected;
    out_fail <= fail_7;
    out_error_mask <= mask_7;
  end

  assign out_valid = valid[STAGES];
  assign out_tag = tag[STAGES];

endmodule
