// Read path

module sc_read_path
  import sorachi_pkg::*;
(
  input  logic          clk,
  input  logic          reset,

  input  logic          req_fire,
  input  logic [1:0]    req_kind,
  input  logic [7:0]    req_tag,
  input  logic [31:0]   req_addr,
  input  logic [3:0]    cfg_read_lead,

  input  logic [319:0]  dfi_rddata,
  input  logic          dfi_rddata_valid,

  output logic          host_rsp_valid,
  input  logic          host_rsp_ready,
  output logic [2:0]    host_rsp_status,
  output logic [7:0]    host_rsp_tag,
  output logic [255:0]  host_rsp_data,

  input  logic          queue_room,
  output logic          push_valid,
  output logic [7:0]    push_tag,
  output logic [31:0]   push_addr,
  output logic [1279:0] push_pair,
  output logic [1:0]    expire_valid,
  output logic [15:0]   expire_tags,

  input  logic          queue_rsp_valid,
  input  logic [2:0]    queue_rsp_status,
  input  logic [7:0]    queue_rsp_tag,
  input  logic [255:0]  queue_rsp_data,
  output logic          queue_rsp_taken,

  output logic          retry_event,
  output logic          page_uncorrectable_event,
  output logic [1:0]    protocol_events
);

  localparam int MAX_LEAD = 12;
  localparam int STAGES = MAX_LEAD + 1;
  localparam int DATA_STAGES = 5;

  // Register and clamp the lead, then decode it
  logic [3:0] lead;
  logic [STAGES:1] bind_stage;

  always_ff @(posedge clk) begin
    if (cfg_read_lead == 4'd0) begin
      lead <= 4'd1;
    end else if (cfg_read_lead > 4'(MAX_LEAD)) begin
      lead <= 4'(MAX_LEAD);
    end else begin
      lead <= cfg_read_lead;
    end
  end

  always_comb begin
    bind_stage = '0;
    bind_stage[lead + 4'd1] = 1'b1;
  end

  // Age read descriptors by one stage a cycle
  logic        descriptor_valid [1:STAGES];
  logic        descriptor_page [1:STAGES];
  logic [7:0]  descriptor_tag [1:STAGES];
  logic [31:0] descriptor_addr [1:STAGES];

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int s = 1; s <= STAGES; s++) begin
        descriptor_valid[s] <= 1'b0;
      end
    end else begin
      descriptor_valid[1] <= req_fire && (req_kind == KIND_READ || req_kind == KIND_PAGE_READ);
      for (int s = 2; s <= STAGES; s++) begin
        descriptor_valid[s] <= descriptor_valid[s - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    descriptor_page[1] <= req_kind == KIND_PAGE_READ;
    descriptor_tag[1] <= req_tag;
    descriptor_addr[1] <= req_addr;
    for (int s = 2; s <= STAGES; s++) begin
      descriptor_page[s] <= descriptor_page[s - 1];
      descriptor_tag[s] <= descriptor_tag[s - 1];
      descriptor_addr[s] <= descriptor_addr[s - 1];
    end
  end

  // Pick the descriptor whose age equals the lead. The pair start is seen a
  // cycle after its first DFI cycle, on registered data, so that descriptor
  // sits at stage lead + 1.
  logic        due_valid;
  logic        due_page;
  logic [7:0]  due_tag;
  logic [31:0] due_addr;

  always_comb begin
    due_valid = 1'b0;
    due_page = 1'b0;
    due_tag = '0;
    due_addr = '0;
    for (int s = 2; s <= STAGES; s++) begin
      if (bind_stage[s]) begin
        due_valid = descriptor_valid[s];
        due_page = descriptor_page[s];
        due_tag = descriptor_tag[s];
        due_addr = descriptor_addr[s];
      end
    end
  end

  // Register DFI read data, then delay it five cycles in all
  logic [319:0] stage_data [1:DATA_STAGES];
  logic         rddata_valid;

  always_ff @(posedge clk) begin
    stage_data[1] <= dfi_rddata;
    for (int s = 2; s <= DATA_STAGES; s++) begin
      stage_data[s] <= stage_data[s - 1];
    end
  end

  // Drop DFI data during reset and the hold after it
  always_ff @(posedge clk) begin
    if (reset) begin
      rddata_valid <= 1'b0;
    end else begin
      rddata_valid <= dfi_rddata_valid;
    end
  end

  // Cut each run of valid cycles into pairs
  logic [1:0] pair_cycle;
  logic       pair_start;
  logic       pair_end;
  logic       pair_cut;

  assign pair_start = rddata_valid && pair_cycle == 2'd0;
  assign pair_end = rddata_valid && pair_cycle == 2'd3;
  assign pair_cut = !rddata_valid && pair_cycle != 2'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      pair_cycle <= 2'd0;
    end else if (rddata_valid) begin
      pair_cycle <= pair_cycle + 2'd1;
    end else begin
      pair_cycle <= 2'd0;
    end
  end

  // Bind the due descriptor to a starting pair
  logic        pair_bound;
  logic        pair_page;
  logic [7:0]  pair_tag;
  logic [31:0] pair_addr;

  always_ff @(posedge clk) begin
    if (reset) begin
      pair_bound <= 1'b0;
    end else if (pair_start) begin
      pair_bound <= due_valid;
    end else if (pair_cut) begin
      pair_bound <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pair_start) begin
      pair_page <= due_page;
      pair_tag <= due_tag;
      pair_addr <= due_addr;
    end
  end

  // Report expired descriptors and dropped pairs
  logic expired;
  logic unbound_start;
  logic bound_cut;

  assign expired = due_valid && !pair_start;
  assign unbound_start = pair_start && !due_valid;
  assign bound_cut = pair_cut && pair_bound;

  // A pair cut short still owes its descriptor an answer, so its tag takes
  // the expired path, on the second port because an expiry can coincide.
  assign expire_valid = {bound_cut, expired};
  assign expire_tags = {pair_tag, due_tag};
  assign protocol_events = {bound_cut, expired || unbound_start};

  // Tabulate the T_0 and T_1 contribution of each bit of a beat, line by line
  function automatic logic [2*40*16-1:0] line_columns();
    logic [2*40*16-1:0] columns;
    int position;
    for (int line = 0; line < 2; line++) begin
      for (int b = 0; b < 40; b++) begin
        position = b < 32 ? 4*line + b/8 : 8 + line;
        for (int k = 0; k < READ_SYNDROMES; k++) begin
          columns[16*(40*line + b) + 8*k +: 8] = gf_mul(read_coefficient(k, position), 8'h01 << (b % 8));
        end
      end
    end
    return columns;
  endfunction

  localparam logic [2*40*16-1:0] LINE_COLUMNS = line_columns();

  // Form partial read syndromes of one beat, T_0 in [7:0] and T_1 in [15:8]
  function automatic logic [15:0] beat_syndromes(input logic [39:0] beat, input int line);
    logic [15:0] result;
    result = '0;
    for (int b = 0; b < 40; b++) begin
      result = result ^ ({16{beat[b]}} & LINE_COLUMNS[16*(40*line + b) +: 16]);
    end
    return result;
  endfunction

  // Check eight codewords a cycle, line 0 two cycles behind line 1
  logic [127:0] codeword_syndromes;
  logic         syndromes_nonzero;
  logic         first_half_flagged;

  always_comb begin
    for (int t = 0; t < 8; t++) begin
      codeword_syndromes[16*t +: 16] = beat_syndromes(stage_data[3][40*t +: 40], 0) ^ beat_syndromes(stage_data[1][40*t +: 40], 1);
    end
  end

  assign syndromes_nonzero = |codeword_syndromes;

  always_ff @(posedge clk) begin
    first_half_flagged <= syndromes_nonzero;
  end

  // Hold the finished pair for its in-slot beats
  logic        first_beat;
  logic [2:0]  later_beats;
  logic        answer_flagged;
  logic        answer_page;
  logic [7:0]  answer_tag;
  logic [31:0] answer_addr;

  always_ff @(posedge clk) begin
    if (reset) begin
      first_beat <= 1'b0;
      later_beats <= '0;
    end else begin
      first_beat <= pair_end && pair_bound;
      if (first_beat && (!answer_flagged || answer_page)) begin
        later_beats <= 3'b111;
      end else begin
        later_beats <= {1'b0, later_beats[2:1]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pair_end) begin
      answer_flagged <= syndromes_nonzero || first_half_flagged;
      answer_page <= pair_page;
      answer_tag <= pair_tag;
      answer_addr <= pair_addr;
    end
  end

  // Hand a flagged data pair to the correction queue, or ask for a retry
  logic flagged_data;

  assign flagged_data = first_beat && answer_flagged && !answer_page;
  assign push_valid = flagged_data && queue_room;
  assign push_tag = answer_tag;
  assign push_addr = answer_addr;
  assign retry_event = flagged_data && !queue_room;
  assign page_uncorrectable_event = first_beat && answer_flagged && answer_page;

  // Regroup the pair by codeword; at the first in-slot beat, stage 5 - p of
  // the delay line holds pair cycle p
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      for (int t = 0; t < 8; t++) begin
        for (int d = 0; d < 4; d++) begin
          push_pair[80*(8*c + t) + 8*d +: 8] = stage_data[5 - c][40*t + 8*d +: 8];
          push_pair[80*(8*c + t) + 8*(4 + d) +: 8] = stage_data[3 - c][40*t + 8*d +: 8];
        end
        push_pair[80*(8*c + t) + 64 +: 8] = stage_data[5 - c][40*t + 32 +: 8];
        push_pair[80*(8*c + t) + 72 +: 8] = stage_data[3 - c][40*t + 32 +: 8];
      end
    end
  end

  // Drop the ECC device from the oldest stage
  logic [255:0] slot_data;

  always_comb begin
    for (int t = 0; t < 8; t++) begin
      slot_data[32*t +: 32] = stage_data[DATA_STAGES][40*t +: 32];
    end
  end

  // Choose the in-slot beat first, a queued beat otherwise
  logic       in_slot;
  logic [2:0] slot_status;

  assign in_slot = first_beat || later_beats[0];

  always_comb begin
    if (!answer_flagged) begin
      slot_status = STATUS_CLEAN;
    end else if (answer_page || !first_beat) begin
      slot_status = STATUS_UNCORRECTABLE;
    end else if (queue_room) begin
      slot_status = STATUS_DEFERRED;
    end else begin
      slot_status = STATUS_RETRY;
    end
  end

  assign host_rsp_valid = in_slot || queue_rsp_valid;
  assign host_rsp_status = in_slot ? slot_status : queue_rsp_status;
  assign host_rsp_tag = in_slot ? answer_tag : queue_rsp_tag;
  assign host_rsp_data = in_slot ? (flagged_data ? '0 : slot_data) : queue_rsp_data;
  assign queue_rsp_taken = queue_rsp_valid && !in_slot && host_rsp_ready;

endmodule
