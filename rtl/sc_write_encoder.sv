// Write encoder

module sc_write_encoder
  import sorachi_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         req_fire,
  input  logic [1:0]   req_kind,
  input  logic [7:0]   req_tag,
  input  logic [31:0]  req_addr,
  input  logic [255:0] req_data,
  output logic [319:0] dfi_wrdata,
  output logic         dfi_wrdata_en,
  output logic         entry_valid,
  output logic [31:0]  entry_addr,
  output logic [7:0]   entry_tag,
  output logic [127:0] entry_beat,
  output logic         page_ack_valid,
  output logic [7:0]   page_ack_tag,
  output logic         write_error
);

  localparam int BEATS = 8;
  localparam int DEVICES = 4;
  localparam int DELAY_STAGES = 3;

  // Register the host transfer
  logic         beat_fire;
  logic [1:0]   beat_kind;
  logic [7:0]   beat_tag;
  logic [31:0]  beat_addr;
  logic [255:0] beat_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_fire <= 1'b0;
    end else begin
      beat_fire <= req_fire;
    end
  end

  always_ff @(posedge clk) begin
    beat_kind <= req_kind;
    beat_tag  <= req_tag;
    beat_addr <= req_addr;
    beat_data <= req_data;
  end

  // Compare each transfer with the one before it
  // Within an open write the one before carries the write's kind, tag and
  // address, so this stands for a compare with the write registers, and
  // entry_valid comes from flops rather than from a 42-bit compare.
  logic beat_matches;

  always_ff @(posedge clk) begin
    beat_matches <= req_kind == beat_kind && req_tag == beat_tag && req_addr == beat_addr;
  end

  // Classify the registered transfer
  logic       write_open;
  logic [1:0] write_next_beat;
  logic [1:0] write_kind;
  logic [7:0] write_tag;
  logic [31:0] write_addr;
  logic       beat_is_write;
  logic       beat_continues;
  logic       beat_starts;
  logic       beat_breaks;
  logic       beat_line;
  logic       write_complete;

  assign beat_is_write  = beat_fire && (beat_kind == KIND_WRITE || beat_kind == KIND_PAGE_WRITE);
  assign beat_continues = write_open && beat_is_write && beat_matches;
  assign beat_starts    = beat_is_write && !beat_continues;
  assign beat_breaks    = write_open && !beat_continues;
  assign beat_line      = beat_continues && write_next_beat[1];
  assign write_complete = beat_continues && write_next_beat == 2'd3;

  // Track the open write
  // A beat that differs in kind, tag or address breaks the open write and
  // opens a new one, so trailing beats of a broken write count as a write of
  // their own and break again unless three more follow.
  always_ff @(posedge clk) begin
    if (reset) begin
      write_open      <= 1'b0;
      write_next_beat <= 2'd0;
    end else if (beat_starts) begin
      write_open      <= 1'b1;
      write_next_beat <= 2'd1;
    end else if (beat_continues) begin
      write_open      <= !write_complete;
      write_next_beat <= write_next_beat + 2'd1;
    end else begin
      write_open      <= 1'b0;
      write_next_beat <= 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_starts) begin
      write_kind <= beat_kind;
      write_tag  <= beat_tag;
      write_addr <= beat_addr;
    end
  end

  // Flag a broken write
  always_ff @(posedge clk) begin
    if (reset) begin
      write_error <= 1'b0;
    end else begin
      write_error <= beat_breaks;
    end
  end

  // Delay beats to their DFI cycle
  // A write is committed only by its fourth beat, so the three beats before it
  // wait here and are marked for output once it arrives.
  logic [255:0] delayed_data [1:DELAY_STAGES];
  logic [DELAY_STAGES:1] delayed_line;
  logic [DELAY_STAGES:1] delayed_commit;

  always_ff @(posedge clk) begin
    delayed_data[1] <= beat_data;
    delayed_line[1] <= beat_line;
    for (int s = 2; s <= DELAY_STAGES; s++) begin
      delayed_data[s] <= delayed_data[s - 1];
      delayed_line[s] <= delayed_line[s - 1];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      delayed_commit <= '0;
    end else begin
      delayed_commit[1] <= write_complete;
      for (int s = 2; s <= DELAY_STAGES; s++) begin
        delayed_commit[s] <= delayed_commit[s - 1] || write_complete;
      end
    end
  end

  // Form check symbols of eight codewords
  // Beat b holds positions 0..3 (b < 2) or 4..7 (b >= 2) of codewords
  // 8(b % 2) .. 8(b % 2) + 7, so the third and fourth beats each complete a
  // half. Line 0 of that half is then two stages down the delay line.
  logic [7:0] check_next [BEATS][CODE_CHECK_SYMBOLS];
  logic [7:0] check [BEATS][CODE_CHECK_SYMBOLS];

  always_comb begin
    for (int t = 0; t < BEATS; t++) begin
      for (int m = 0; m < CODE_CHECK_SYMBOLS; m++) begin
        check_next[t][m] = 8'h00;
        for (int d = 0; d < DEVICES; d++) begin
          check_next[t][m] = check_next[t][m]
                           ^ gf_mul(delayed_data[2][32*t + 8*d +: 8], check_coefficient(m, d))
                           ^ gf_mul(beat_data[32*t + 8*d +: 8], check_coefficient(m, DEVICES + d));
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    check <= check_next;
  end

  // Hold line 1 ECC symbols for two cycles
  logic [7:0] line1_check [1:2][BEATS];

  always_ff @(posedge clk) begin
    for (int t = 0; t < BEATS; t++) begin
      line1_check[1][t] <= check[t][1];
      line1_check[2][t] <= line1_check[1][t];
    end
  end

  // Build the DFI cycle
  logic [7:0] ecc_symbol [BEATS];

  always_comb begin
    for (int t = 0; t < BEATS; t++) begin
      if (delayed_line[DELAY_STAGES]) begin
        ecc_symbol[t] = line1_check[2][t];
      end else begin
        ecc_symbol[t] = check[t][0];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < BEATS; t++) begin
      dfi_wrdata[40*t +: 32]     <= delayed_data[DELAY_STAGES][32*t +: 32];
      dfi_wrdata[40*t + 32 +: 8] <= ecc_symbol[t];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      dfi_wrdata_en <= 1'b0;
    end else begin
      dfi_wrdata_en <= delayed_commit[DELAY_STAGES] || write_complete;
    end
  end

  // Pass the entry on a half at a time
  // Codewords 0..7 are complete a cycle before codewords 8..15, so entry_beat
  // carries bytes 0..15 in the entry_valid cycle and bytes 16..31 in the
  // cycle after, and the first request beat need not wait for the second.
  always_comb begin
    for (int t = 0; t < BEATS; t++) begin
      entry_beat[16*t +: 8]     = check[t][2];
      entry_beat[16*t + 8 +: 8] = check[t][3];
    end
  end

  assign entry_valid = write_complete && write_kind == KIND_WRITE;

  // The write registers hold until the next write's first beat is seen, at
  // least one cycle after entry_valid.
  assign entry_addr = write_addr;
  assign entry_tag  = write_tag;

  // Acknowledge ECC-page writes in their last DFI cycle
  logic [3:1] page_done;

  always_ff @(posedge clk) begin
    if (reset) begin
      page_done      <= '0;
      page_ack_valid <= 1'b0;
    end else begin
      page_done      <= {page_done[2:1], write_complete && write_kind == KIND_PAGE_WRITE};
      page_ack_valid <= page_done[3];
    end
  end

  always_ff @(posedge clk) begin
    if (write_complete && write_kind == KIND_PAGE_WRITE) begin
      page_ack_tag <= write_tag;
    end
  end

endmodule
