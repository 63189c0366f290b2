// Parity-cache bank

module pc_bank (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_mode,

  input  logic         cs_reset,
  input  logic         cs_req_valid,
  input  logic         cs_req_write,
  input  logic [31:0]  cs_req_addr,
  input  logic [127:0] cs_req_data,
  input  logic         cs_req_last,
  output logic         cs_req_ready,
  output logic         cs_rsp_valid,
  output logic         cs_rsp_write,
  output logic         cs_rsp_error,
  output logic [127:0] cs_rsp_data,
  output logic         cs_rsp_last,

  input  logic         flush_start,
  output logic         flush_busy,
  output logic         dirty_present,

  output logic         fetch_valid,
  output logic [31:0]  fetch_addr,
  input  logic         fetch_ready,
  input  logic         fill_valid,
  input  logic         fill_error,
  input  logic [255:0] fill_data,

  output logic         victim_valid,
  output logic [31:0]  victim_addr,
  output logic [255:0] victim_data,
  input  logic         victim_ready,
  input  logic         writeback_pending
);

  typedef enum logic [2:0] {
    STATE_CLEAR,
    STATE_IDLE,
    STATE_LOOKUP,
    STATE_VICTIM,
    STATE_FETCH,
    STATE_FILL
  } state_t;

  // Request beat queue
  logic [1:0]         beat_write;
  logic [1:0][31:0]   beat_addr;
  logic [1:0][127:0]  beat_data;
  logic [1:0]         beat_count;
  logic               beat_head;
  logic               beat_tail;
  logic               cs_reset_q;

  // Request register
  logic               request_write;
  logic [31:0]        request_addr;
  logic [127:0]       request_low;
  logic [127:0]       request_high;

  // Stream state
  state_t             state;
  logic               op_flush;
  logic               dropped;
  logic               replay;
  logic               beat1_pending;
  logic               error_beat;
  logic [5:0]         clear_index;
  logic               flush_walking;
  logic               flush_draining;
  logic               flush_turn;
  logic [5:0]         flush_index;
  logic [6:0]         dirty_count;

  // Macro ports
  logic               tag_enable;
  logic               tag_write;
  logic [5:0]         tag_address;
  logic [27:0]        tag_write_data;
  logic [27:0]        tag_read_data;
  logic               data_enable;
  logic               data_write;
  logic [5:0]         data_address;
  logic [255:0]       data_write_data;
  logic [255:0]       data_read_data;

  // Decisions of the current cycle
  logic               head_valid;
  logic               head_write;
  logic [31:0]        head_addr;
  logic [127:0]       head_data;
  logic [5:0]         op_index;
  logic               tag_valid;
  logic               tag_dirty;
  logic [25:0]        tag_value;
  logic               hit;
  logic               victim_dirty;
  logic               owe;
  logic               write_done;
  logic               step_done;
  logic               tag_we;
  logic               data_we;
  logic               macro_read;
  logic [5:0]         read_index;
  logic [5:0]         write_index;
  logic               request_avail;
  logic               issue_request;
  logic               issue_flush;
  logic               issue_replay;
  logic               take_second;
  logic               pop;
  logic               push;
  logic               room;
  logic               dirty_up;
  logic               dirty_down;
  state_t             state_next;
  state_t             state_after;
  logic               replay_next;
  logic               replay_after;
  logic               beat1_next;
  logic               error_beat_next;
  logic               dropped_next;
  logic               rsp_valid_next;
  logic               rsp_write_next;
  logic               rsp_error_next;
  logic               rsp_last_next;
  logic [127:0]       rsp_data_next;

  // Tag and entry macros
  sram_64x28 u_tag_ram (
    .clk        (clk),
    .enable     (tag_enable),
    .write      (tag_write),
    .address    (tag_address),
    .write_data (tag_write_data),
    .read_data  (tag_read_data),
    .scan_mode  (scan_mode)
  );

  sram_64x256 u_data_ram (
    .clk        (clk),
    .enable     (data_enable),
    .write      (data_write),
    .address    (data_address),
    .write_data (data_write_data),
    .read_data  (data_read_data),
    .scan_mode  (scan_mode)
  );

  // Queue head
  assign head_valid = beat_count != 2'd0;
  assign head_write = beat_write[beat_head];
  assign head_addr = beat_addr[beat_head];
  assign head_data = beat_data[beat_head];
  assign beat_tail = beat_head ^ beat_count[0];

  // Compare the tag read in the previous cycle
  assign op_index = op_flush ? flush_index : request_addr[5:0];
  assign tag_valid = tag_read_data[27];
  assign tag_dirty = tag_read_data[26];
  assign tag_value = tag_read_data[25:0];
  assign hit = tag_valid & (tag_value == request_addr[31:6]);
  assign victim_dirty = tag_valid & tag_dirty & (op_flush | ~hit);

  // Nothing is owed once the partition has signalled its reset
  assign owe = ~dropped & ~cs_reset_q;

  always_comb begin
    state_next = state;
    replay_next = replay;
    beat1_next = 1'b0;
    error_beat_next = 1'b0;
    take_second = 1'b0;
    write_done = 1'b0;
    step_done = 1'b0;
    tag_we = 1'b0;
    data_we = 1'b0;
    tag_write_data = '0;
    data_write_data = {request_high, request_low};
    write_index = op_index;
    dirty_up = 1'b0;
    dirty_down = 1'b0;
    rsp_valid_next = 1'b0;
    rsp_write_next = 1'b0;
    rsp_error_next = 1'b0;
    rsp_last_next = 1'b0;
    rsp_data_next = '0;

    // Send the owed second entry beat
    if (beat1_pending && owe) begin
      rsp_valid_next = 1'b1;
      rsp_last_next = 1'b1;
      rsp_error_next = error_beat;
      rsp_data_next = error_beat ? 128'd0 : data_read_data[255:128];
    end

    case (state)
      STATE_CLEAR: begin
        tag_we = 1'b1;
        write_index = clear_index;
        if (clear_index == 6'd63) begin
          state_next = STATE_IDLE;
        end
      end

      STATE_LOOKUP: begin
        if (op_flush) begin
          if (tag_valid && tag_dirty) begin
            state_next = STATE_VICTIM;
          end else begin
            step_done = 1'b1;
            state_next = STATE_IDLE;
          end
        end else if (request_write) begin
          // Wait here for the second beat, or drop the half entry on cs_reset
          if (head_valid && !cs_reset_q) begin
            take_second = 1'b1;
            if (victim_dirty) begin
              state_next = STATE_VICTIM;
            end else begin
              tag_we = 1'b1;
              tag_write_data = {1'b1, 1'b1, request_addr[31:6]};
              data_we = 1'b1;
              data_write_data = {head_data, request_low};
              write_done = 1'b1;
              dirty_up = ~(tag_valid & tag_dirty);
              state_next = STATE_IDLE;
            end
          end else if (cs_reset_q) begin
            state_next = STATE_IDLE;
          end
        end else if (hit) begin
          if (owe) begin
            rsp_valid_next = 1'b1;
            rsp_data_next = data_read_data[127:0];
            beat1_next = 1'b1;
          end
          state_next = STATE_IDLE;
        end else if (victim_dirty) begin
          state_next = STATE_VICTIM;
        end else begin
          state_next = STATE_FETCH;
        end
      end

      STATE_VICTIM: begin
        if (victim_ready) begin
          tag_we = 1'b1;
          // The victim stays cached clean, so a failed fetch writes nothing back twice
          if (op_flush || !request_write) begin
            tag_write_data = {1'b1, 1'b0, tag_value};
            dirty_down = 1'b1;
            if (op_flush) begin
              step_done = 1'b1;
              state_next = STATE_IDLE;
            end else begin
              state_next = STATE_FETCH;
            end
          end else begin
            tag_write_data = {1'b1, 1'b1, request_addr[31:6]};
            data_we = 1'b1;
            write_done = 1'b1;
            state_next = STATE_IDLE;
          end
        end
      end

      STATE_FETCH: begin
        if (fetch_ready) begin
          state_next = STATE_FILL;
        end
      end

      STATE_FILL: begin
        if (fill_valid) begin
          // Fill under the request's own address, then look it up again to answer
          if (!fill_error) begin
            tag_we = 1'b1;
            tag_write_data = {1'b1, 1'b0, request_addr[31:6]};
            data_we = 1'b1;
            data_write_data = fill_data;
            write_index = request_addr[5:0];
            replay_next = owe;
          end else if (owe) begin
            rsp_valid_next = 1'b1;
            rsp_error_next = 1'b1;
            beat1_next = 1'b1;
            error_beat_next = 1'b1;
          end
          state_next = STATE_IDLE;
        end
      end

      default: begin
      end
    endcase

    // Acknowledge with the data macro write
    if (write_done && owe) begin
      rsp_valid_next = 1'b1;
      rsp_write_next = 1'b1;
      rsp_last_next = 1'b1;
    end
  end

  // Issue the next operation of the stream
  // A write entry is looked up with its first beat, which carries the address,
  // so that the tag compare is done by the time the second beat arrives.
  assign request_avail = head_valid & ~cs_reset_q;

  always_comb begin
    issue_request = 1'b0;
    issue_flush = 1'b0;
    issue_replay = 1'b0;
    if (state == STATE_IDLE) begin
      if (replay) begin
        issue_replay = 1'b1;
      end else if (flush_walking && (!request_avail || flush_turn)) begin
        issue_flush = 1'b1;
      end else if (request_avail) begin
        issue_request = 1'b1;
      end
    end
  end

  assign macro_read = issue_request | issue_flush | issue_replay;

  always_comb begin
    read_index = request_addr[5:0];
    if (issue_request) begin
      read_index = head_addr[5:0];
    end else if (issue_flush) begin
      read_index = flush_index;
    end
  end

  // Drive the macros, one access each per cycle
  assign tag_enable = tag_we | macro_read;
  assign tag_write = tag_we;
  assign tag_address = tag_we ? write_index : read_index;
  assign data_enable = data_we | macro_read;
  assign data_write = data_we;
  assign data_address = data_we ? write_index : read_index;

  // Take the head at each issue and at a write's second beat
  assign pop = issue_request | take_second;
  assign push = cs_req_valid & cs_req_ready;

  // Offer a beat only if the queue can also take one already in flight
  assign room = ({1'b0, beat_count} + {2'b00, cs_req_ready}) <= ({2'b00, pop} + 3'd1);

  // Mark the operation in progress as owing nothing once cs_reset is seen
  assign state_after = macro_read ? STATE_LOOKUP : state_next;
  assign replay_after = replay_next & ~issue_replay & ~cs_reset_q;

  always_comb begin
    dropped_next = dropped;
    if (cs_reset_q && (state_after != STATE_IDLE || (replay_next && !issue_replay))) begin
      dropped_next = 1'b1;
    end
    if (state_after == STATE_IDLE && !replay_after) begin
      dropped_next = 1'b0;
    end
  end

  // Outputs to the fetcher and the writeback engine
  assign fetch_valid = state == STATE_FETCH;
  assign fetch_addr = request_addr;
  assign victim_valid = state == STATE_VICTIM;
  assign victim_addr = {tag_value, op_index};
  assign victim_data = data_read_data;
  assign flush_busy = flush_walking | flush_draining;

  // Load the bundle straight into the queue, enabled by cs_req_ready alone,
  // because the path from the far partitions leaves little time at this end.
  // cs_req_last is not kept, because each kind has a fixed number of beats.
  always_ff @(posedge clk) begin
    if (cs_req_ready) begin
      beat_write[beat_tail] <= cs_req_write;
      beat_addr[beat_tail] <= cs_req_addr;
      beat_data[beat_tail] <= cs_req_data;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || cs_reset_q) begin
      beat_count <= 2'd0;
      beat_head <= 1'b0;
    end else begin
      beat_count <= beat_count + {1'b0, push} - {1'b0, pop};
      beat_head <= beat_head ^ pop;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      cs_reset_q <= 1'b0;
      cs_req_ready <= 1'b0;
    end else begin
      cs_reset_q <= cs_reset;
      cs_req_ready <= room & ~cs_reset_q & ~dropped_next & (state_after != STATE_CLEAR);
    end
  end

  // Request register
  always_ff @(posedge clk) begin
    if (issue_request) begin
      request_write <= head_write;
      request_addr <= head_addr;
      request_low <= head_data;
    end
    if (take_second) begin
      request_high <= head_data;
    end
  end

  // Stream state
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= STATE_CLEAR;
      clear_index <= 6'd0;
      op_flush <= 1'b0;
      dropped <= 1'b0;
      replay <= 1'b0;
      beat1_pending <= 1'b0;
      error_beat <= 1'b0;
    end else begin
      state <= state_after;
      if (state == STATE_CLEAR) begin
        clear_index <= clear_index + 6'd1;
      end
      if (issue_flush) begin
        op_flush <= 1'b1;
      end else if (issue_request || issue_replay) begin
        op_flush <= 1'b0;
      end
      dropped <= dropped_next;
      replay <= replay_after;
      beat1_pending <= beat1_next & ~cs_reset_q;
      error_beat <= error_beat_next & ~cs_reset_q;
    end
  end

  // Flush walk over all indices, then wait for the bank's writebacks to leave
  always_ff @(posedge clk) begin
    if (reset) begin
      flush_walking <= 1'b0;
      flush_draining <= 1'b0;
      flush_turn <= 1'b0;
      flush_index <= 6'd0;
    end else begin
      if (flush_start && !flush_busy) begin
        flush_walking <= 1'b1;
        flush_turn <= 1'b1;
        flush_index <= 6'd0;
      end else begin
        if (step_done) begin
          flush_index <= flush_index + 6'd1;
          if (flush_index == 6'd63) begin
            flush_walking <= 1'b0;
            flush_draining <= 1'b1;
          end
        end
        if (issue_flush) begin
          flush_turn <= 1'b0;
        end else if (issue_request || issue_replay) begin
          flush_turn <= 1'b1;
        end
      end
      if (flush_draining && !writeback_pending) begin
        flush_draining <= 1'b0;
      end
    end
  end

  // Dirty tag words
  always_ff @(posedge clk) begin
    if (reset) begin
      dirty_count <= 7'd0;
      dirty_present <= 1'b0;
    end else begin
      dirty_count <= dirty_count + {6'd0, dirty_up} - {6'd0, dirty_down};
      dirty_present <= (dirty_count + {6'd0, dirty_up} - {6'd0, dirty_down}) != 7'd0;
    end
  end

  // Response registers
  always_ff @(posedge clk) begin
    if (reset) begin
      cs_rsp_valid <= 1'b0;
      cs_rsp_write <= 1'b0;
      cs_rsp_error <= 1'b0;
      cs_rsp_last <= 1'b0;
      cs_rsp_data <= '0;
    end else begin
      cs_rsp_valid <= rsp_valid_next;
      cs_rsp_write <= rsp_write_next;
      cs_rsp_error <= rsp_error_next;
      cs_rsp_last <= rsp_last_next;
      cs_rsp_data <= rsp_data_next;
    end
  end

endmodule
