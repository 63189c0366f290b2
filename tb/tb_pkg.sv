// Block testbench package

`timescale 1ns / 1ps

package tb_pkg;

  localparam int PARTS = 8;

  localparam logic [1:0] KIND_READ = 2'd0;
  localparam logic [1:0] KIND_WRITE = 2'd1;
  localparam logic [1:0] KIND_PAGE_READ = 2'd2;
  localparam logic [1:0] KIND_PAGE_WRITE = 2'd3;

  localparam logic [2:0] STATUS_CLEAN = 3'd0;
  localparam logic [2:0] STATUS_DEFERRED = 3'd1;
  localparam logic [2:0] STATUS_RETRY = 3'd2;
  localparam logic [2:0] STATUS_CORRECTED = 3'd3;
  localparam logic [2:0] STATUS_UNCORRECTABLE = 3'd4;

  // Address map chosen by the controller model
  localparam int unsigned PAGE_BASE = 32'h0010_0000;
  localparam int unsigned SPARE_BASE = 32'h0020_0000;

  // Counter offsets in the register map
  localparam int COUNT_CORRECTED = 0;
  localparam int COUNT_UNCORRECTABLE = 1;
  localparam int COUNT_RETRY = 2;
  localparam int COUNT_PROTOCOL = 3;
  localparam int COUNT_FAILED_DEVICE = 4;
  localparam int COUNT_LAST_DEVICE = 5;

  // Controller misuse kinds
  localparam int MISUSE_NONE = 0;
  localparam int MISUSE_NO_DESCRIPTOR = 1;
  localparam int MISUSE_LATE_DATA = 2;
  localparam int MISUSE_EARLY_DATA = 3;
  localparam int MISUSE_SHORT_RUN = 4;
  localparam int MISUSE_BROKEN_WRITE = 5;
  localparam int MISUSE_OVER_CREDIT = 6;
  localparam int MISUSE_CUT_WRITE = 7;

  typedef logic [3:0][319:0] dfi_pair_t;
  typedef logic [3:0][255:0] host_pair_t;
  typedef logic [255:0] entry_t;
  typedef logic [11:0][7:0] codeword_t;

  typedef struct {
    logic [1:0] kind;
    int unsigned addr;
    host_pair_t data;
    bit given_data;
    int misuse;
    bit hold;
    bit given_tag;
    int tag;
  } op_t;

  typedef struct {
    bit enable;
    int read_pct;
    int page_read_pct;
    int page_write_pct;
    int idle_pct;
    int unsigned addr_lo;
    int unsigned addr_hi;
    int unsigned page_lo;
    int unsigned page_hi;
    int rsp_stall_pct;
  } traffic_t;

  typedef struct {
    int unsigned lo;
    int unsigned hi;
    int device;
    bit random_value;
    logic [7:0] value;
    logic [3:0] cycles;
  } failure_t;

  // Run state shared by the models
  int cycle;
  int errors;
  bit stop_request;
  int read_lead = 6;
  int decoders = 2;
  bit par_edge;
  bit reg_edge;
  bit clocks_known;
  bit model_checks;

  traffic_t traffic [PARTS];
  op_t directed [PARTS][$];
  failure_t failures [PARTS][$];
  bit agent_busy [PARTS];
  bit agent_in_reset [PARTS];
  int expected_count [PARTS][6];
  bit expected_sticky [PARTS];
  bit last_device_known [PARTS];

  // Storage of the DRAM models and of the newest ECC-page entries
  dfi_pair_t dram [longint unsigned];
  entry_t newest_entry [longint unsigned];
  entry_t allowed_entries [longint unsigned][$];
  int last_ack_cycle [longint unsigned];
  int unacked_writes [longint unsigned];
  bit entry_lost_allowed [longint unsigned];
  bit poisoned [longint unsigned];
  int fetch_errors [longint unsigned];

  // Data of the pairs written since the last completed flush, which a lost entry makes the controller rewrite
  host_pair_t written_data [longint unsigned];

  // Scheduler model controls
  int sched_latency_lo = 4;
  int sched_latency_hi = 4;
  int sched_stall_pct;
  bit sched_hold_fetch;
  bit sched_error_once [longint unsigned];
  entry_t fetch_faults [longint unsigned];
  bit sched_busy;
  int sched_fetches;
  int sched_writebacks;
  int sched_errors;
  int sched_last_activity;

  // Figures
  bit window_open;
  int window_pairs [PARTS];
  int window_credit_waits [PARTS];
  int corrected_first [PARTS];
  int corrected_last [PARTS];
  int corrected_count [PARTS];
  longint slot_cycles_sum;
  int slot_cycles_count;
  int slot_cycles_max;
  int max_clean_latency;
  int ack_latency_min = 1000000;
  int ack_latency_max;
  longint ack_latency_sum;
  int ack_count;
  int max_deferred_outstanding [PARTS];
  int expired_turns [PARTS] = '{default: 0};

  // Pair whose events are printed
  longint unsigned traced_key = '1;

  typedef logic [3:0][3:0][7:0] check_matrix_t;

  function automatic longint unsigned key(int n, int unsigned addr);
    return (longint'(n) << 32) | longint'(addr);
  endfunction

  function automatic void error(string message);
    errors++;
    if (errors <= 30)
      $display("ERROR cycle %0d: %s", cycle, message);
    if (errors >= 30)
      stop_request = 1;
  endfunction

  // The code functions below carry simulator pragmas that keep their loops rolled and their bodies out
  // of line. Without them the generated model grows to tens of megabytes and takes minutes to build.

  // Multiply modulo x^8+x^4+x^3+x^2+1
  function automatic logic [7:0] gf_mul(logic [7:0] a, logic [7:0] b);
    logic [7:0] product;
    product = 0;
    for (int i = 0; i < 8; i++) begin
      if (b[i])
        product ^= a;
      a = {a[6:0], 1'b0} ^ (a[7] ? 8'h1D : 8'h00);
    end
    return product;
  endfunction

  function automatic logic [7:0] alpha(int e);
    logic [7:0] value;
    value = 8'd1;
    for (int i = 0; i < e % 255; i++)
      value = {value[6:0], 1'b0} ^ (value[7] ? 8'h1D : 8'h00);
    return value;
  endfunction

  function automatic logic [7:0] gf_inv(logic [7:0] a);
    logic [7:0] result;
    result = 8'd1;
    for (int i = 0; i < 7; i++) begin
      a = gf_mul(a, a);
      result = gf_mul(result, a);
    end
    return result;
  endfunction

  // Invert the matrix of check positions 8 to 11 by Gauss-Jordan elimination
  function automatic check_matrix_t check_matrix();
    /* verilator no_inline_task */
    logic [7:0] matrix [4][8];
    check_matrix_t inverse;
    /*verilator unroll_disable*/
    for (int k = 0; k < 4; k++)
      for (int m = 0; m < 8; m++)
        matrix[k][m] = (m < 4) ? alpha(k * (8 + m)) : ((m - 4 == k) ? 8'd1 : 8'd0);
    /*verilator unroll_disable*/
    for (int col = 0; col < 4; col++) begin
      int pivot;
      logic [7:0] scale;
      pivot = col;
      while (matrix[pivot][col] == 0)
        pivot++;
      /*verilator unroll_disable*/
      for (int m = 0; m < 8; m++) begin
        logic [7:0] swap;
        swap = matrix[col][m];
        matrix[col][m] = matrix[pivot][m];
        matrix[pivot][m] = swap;
      end
      scale = gf_inv(matrix[col][col]);
      /*verilator unroll_disable*/
      for (int m = 0; m < 8; m++)
        matrix[col][m] = gf_mul(matrix[col][m], scale);
      /*verilator unroll_disable*/
      for (int k = 0; k < 4; k++)
        if (k != col && matrix[k][col] != 0) begin
          logic [7:0] factor;
          factor = matrix[k][col];
          /*verilator unroll_disable*/
          for (int m = 0; m < 8; m++)
            matrix[k][m] = matrix[k][m] ^ gf_mul(factor, matrix[col][m]);
        end
    end
    /*verilator unroll_disable*/
    for (int m = 0; m < 4; m++)
      for (int k = 0; k < 4; k++)
        inverse[m][k] = matrix[m][4 + k];
    return inverse;
  endfunction

  // Check symbols of positions 8 to 11 for data positions 0 to 7
  function automatic codeword_t encode_codeword(codeword_t data, check_matrix_t inverse);
    /* verilator no_inline_task */
    codeword_t word;
    logic [7:0] partial [4];
    word = data;
    /*verilator unroll_disable*/
    for (int k = 0; k < 4; k++) begin
      partial[k] = 0;
      /*verilator unroll_disable*/
      for (int i = 0; i < 8; i++)
        partial[k] ^= gf_mul(data[i], alpha(k * i));
    end
    /*verilator unroll_disable*/
    for (int m = 0; m < 4; m++) begin
      word[8 + m] = 0;
      /*verilator unroll_disable*/
      for (int k = 0; k < 4; k++)
        word[8 + m] ^= gf_mul(inverse[m][k], partial[k]);
    end
    return word;
  endfunction

  // Gather codeword j from a DFI pair and an entry
  function automatic codeword_t gather(dfi_pair_t pair, entry_t entry, int j);
    /* verilator no_inline_task */
    codeword_t word;
    int c;
    int t;
    c = j / 8;
    t = j % 8;
    /*verilator unroll_disable*/
    for (int d = 0; d < 4; d++) begin
      word[d] = pair[c][40 * t + 8 * d +: 8];
      word[4 + d] = pair[2 + c][40 * t + 8 * d +: 8];
    end
    word[8] = pair[c][40 * t + 32 +: 8];
    word[9] = pair[2 + c][40 * t + 32 +: 8];
    word[10] = entry[16 * j +: 8];
    word[11] = entry[16 * j + 8 +: 8];
    return word;
  endfunction

  function automatic void scatter(codeword_t word, int j, inout dfi_pair_t pair, inout entry_t entry);
    /* verilator no_inline_task */
    int c;
    int t;
    c = j / 8;
    t = j % 8;
    /*verilator unroll_disable*/
    for (int d = 0; d < 4; d++) begin
      pair[c][40 * t + 8 * d +: 8] = word[d];
      pair[2 + c][40 * t + 8 * d +: 8] = word[4 + d];
    end
    pair[c][40 * t + 32 +: 8] = word[8];
    pair[2 + c][40 * t + 32 +: 8] = word[9];
    entry[16 * j +: 8] = word[10];
    entry[16 * j + 8 +: 8] = word[11];
  endfunction

  function automatic host_pair_t host_beats(dfi_pair_t pair);
    /* verilator no_inline_task */
    host_pair_t host;
    /*verilator unroll_disable*/
    for (int p = 0; p < 4; p++)
      for (int t = 0; t < 8; t++)
        host[p][32 * t +: 32] = pair[p][40 * t +: 32];
    return host;
  endfunction

  // Encode a host pair into its DFI cycles and its entry
  function automatic void encode_pair(host_pair_t host, output dfi_pair_t pair, output entry_t entry);
    /* verilator no_inline_task */
    check_matrix_t inverse;
    pair = '0;
    entry = '0;
    /*verilator unroll_disable*/
    for (int p = 0; p < 4; p++)
      for (int t = 0; t < 8; t++)
        pair[p][40 * t +: 32] = host[p][32 * t +: 32];
    inverse = check_matrix();
    /*verilator unroll_disable*/
    for (int j = 0; j < 16; j++)
      scatter(encode_codeword(gather(pair, entry, j), inverse), j, pair, entry);
  endfunction

  // Flag a pair whose in-line symbols fail either T syndrome
  function automatic bit pair_flagged(dfi_pair_t pair);
    /* verilator no_inline_task */
    logic [7:0] weight [10];
    logic [7:0] power [12];
    /*verilator unroll_disable*/
    for (int i = 0; i < 12; i++)
      power[i] = alpha(i);
    /*verilator unroll_disable*/
    for (int i = 0; i < 10; i++)
      weight[i] = gf_mul(power[i] ^ power[10], power[i] ^ power[11]);
    /*verilator unroll_disable*/
    for (int j = 0; j < 16; j++) begin
      codeword_t word;
      logic [7:0] t0;
      logic [7:0] t1;
      word = gather(pair, '0, j);
      t0 = 0;
      t1 = 0;
      /*verilator unroll_disable*/
      for (int i = 0; i < 10; i++) begin
        logic [7:0] term;
        term = gf_mul(word[i], weight[i]);
        t0 ^= term;
        t1 ^= gf_mul(term, power[i]);
      end
      if (t0 != 0 || t1 != 0)
        return 1;
    end
    return 0;
  endfunction

  // Bounded-distance decoding by trying every pattern of one or two errors
  function automatic bit decode_codeword(codeword_t received, output codeword_t decoded, output logic [11:0] mask);
    /* verilator no_inline_task */
    logic [7:0] s [4];
    logic [7:0] power [34];
    /*verilator unroll_disable*/
    for (int e = 0; e < 34; e++)
      power[e] = alpha(e);
    decoded = received;
    mask = '0;
    /*verilator unroll_disable*/
    for (int k = 0; k < 4; k++) begin
      s[k] = 0;
      /*verilator unroll_disable*/
      for (int i = 0; i < 12; i++)
        s[k] ^= gf_mul(received[i], power[k * i]);
    end
    if (s[0] == 0 && s[1] == 0 && s[2] == 0 && s[3] == 0)
      return 1;

    // Try single errors
    /*verilator unroll_disable*/
    for (int i = 0; i < 12; i++)
      if (s[0] != 0 && s[1] == gf_mul(s[0], power[i]) && s[2] == gf_mul(s[0], power[2 * i])
          && s[3] == gf_mul(s[0], power[3 * i])) begin
        decoded[i] = received[i] ^ s[0];
        mask[i] = 1;
        return 1;
      end

    // Try double errors
    /*verilator unroll_disable*/
    for (int i = 0; i < 12; i++)
      for (int m = i + 1; m < 12; m++) begin
        logic [7:0] value_i;
        logic [7:0] value_m;
        value_m = gf_mul(s[1] ^ gf_mul(s[0], power[i]), gf_inv(power[i] ^ power[m]));
        value_i = s[0] ^ value_m;
        if (value_i != 0 && value_m != 0
            && s[2] == (gf_mul(value_i, power[2 * i]) ^ gf_mul(value_m, power[2 * m]))
            && s[3] == (gf_mul(value_i, power[3 * i]) ^ gf_mul(value_m, power[3 * m]))) begin
          decoded[i] = received[i] ^ value_i;
          decoded[m] = received[m] ^ value_m;
          mask[i] = 1;
          mask[m] = 1;
          return 1;
        end
      end
    return 0;
  endfunction

  // Outcome of a correction: data, decodability and the device of the corrected symbols
  function automatic bit decode_pair(dfi_pair_t pair, entry_t entry, output host_pair_t data, output int device);
    /* verilator no_inline_task */
    dfi_pair_t fixed;
    entry_t fixed_entry;
    logic [11:0] all_mask;
    bit ok;
    fixed = pair;
    fixed_entry = entry;
    all_mask = '0;
    ok = 1;
    /*verilator unroll_disable*/
    for (int j = 0; j < 16; j++) begin
      codeword_t decoded;
      logic [11:0] mask;
      if (decode_codeword(gather(pair, entry, j), decoded, mask))
        scatter(decoded, j, fixed, fixed_entry);
      else
        ok = 0;
      all_mask |= mask;
    end
    // Every codeword that decodes is corrected, even in an uncorrectable pair
    data = host_beats(fixed);
    device = -1;
    if (all_mask != 0) begin
      if ((all_mask & ~12'h300) == 0)
        device = 4;
      else if ((all_mask & ~12'hC00) == 0)
        device = 7;
      else
        for (int d = 0; d < 4; d++)
          if ((all_mask & ~(12'h011 << d)) == 0)
            device = d;
    end
    return ok;
  endfunction

  function automatic host_pair_t random_host_pair();
    /* verilator no_inline_task */
    host_pair_t host;
    /*verilator unroll_disable*/
    for (int p = 0; p < 4; p++)
      for (int w = 0; w < 8; w++)
        host[p][32 * w +: 32] = $urandom;
    return host;
  endfunction

  function automatic entry_t page_entry(int bank, int unsigned addr);
    longint unsigned page_key;
    host_pair_t page;
    page_key = key(bank ^ 1, PAGE_BASE + (addr >> 2));
    if (!dram.exists(page_key))
      return '0;
    page = host_beats(dram[page_key]);
    return page[addr[1:0]];
  endfunction

  // Write one entry into its page pair as an ECC-page write would
  function automatic void store_page_entry(int bank, int unsigned addr, entry_t entry);
    longint unsigned page_key;
    host_pair_t host;
    dfi_pair_t pair;
    entry_t unused;
    page_key = key(bank ^ 1, PAGE_BASE + (addr >> 2));
    host = dram.exists(page_key) ? host_beats(dram[page_key]) : '0;
    host[addr[1:0]] = entry;
    encode_pair(host, pair, unused);
    dram[page_key] = pair;
  endfunction

  // Fill data pairs and their pages with random content
  function automatic void preload(int n, int unsigned lo, int unsigned hi);
    /*verilator unroll_disable*/
    for (int unsigned addr = lo; addr <= hi; addr++) begin
      dfi_pair_t pair;
      entry_t entry;
      longint unsigned pair_key;
      pair_key = key(n, addr);
      encode_pair(random_host_pair(), pair, entry);
      dram[pair_key] = pair;
      newest_entry[pair_key] = entry;
      allowed_entries[pair_key] = {entry};
      store_page_entry(n, addr, entry);
    end
  endfunction

  // Read a pair through any failed device of its subchannel
  function automatic dfi_pair_t dram_read(int n, int unsigned addr);
    dfi_pair_t pair;
    pair = dram.exists(key(n, addr)) ? dram[key(n, addr)] : '0;
    foreach (failures[n][f]) begin
      if (addr >= failures[n][f].lo && addr <= failures[n][f].hi)
        for (int p = 0; p < 4; p++)
          if (failures[n][f].cycles[p])
            for (int t = 0; t < 8; t++)
              pair[p][40 * t + 8 * failures[n][f].device +: 8] =
                  failures[n][f].random_value ? 8'($urandom) : failures[n][f].value;
    end
    return pair;
  endfunction

  function automatic void add_failure(int n, int unsigned lo, int unsigned hi, int device, bit random_value,
                                      logic [7:0] value, logic [3:0] cycles = 4'hF);
    failure_t failure;
    failure.cycles = cycles;
    failure.lo = lo;
    failure.hi = hi;
    failure.device = device;
    failure.random_value = random_value;
    failure.value = value;
    failures[n].push_back(failure);
  endfunction

  // Print the history of one pair chosen by plusarg
  function automatic void trace(longint unsigned pair_key, string message);
    if (pair_key == traced_key)
      $display("cycle %0d: pair %0d:%0h %s", cycle, pair_key >> 32, pair_key[31:0], message);
  endfunction

  function automatic void count_event(int n, int which);
    if (expected_count[n][which] < 16'hFFFF)
      expected_count[n][which]++;
  endfunction

  function automatic string status_name(logic [2:0] status);
    case (status)
      STATUS_CLEAN: return "clean";
      STATUS_DEFERRED: return "deferred";
      STATUS_RETRY: return "retry";
      STATUS_CORRECTED: return "corrected";
      STATUS_UNCORRECTABLE: return "uncorrectable";
      default: return $sformatf("status%0d", status);
    endcase
  endfunction

endpackage
