// Subchannel partition

module subchannel #(
  parameter int DECODERS = 1
) (
  input  logic         clk_dfi,
  input  logic         clk_par,
  input  logic         rst_dfi_n,
  input  logic         rst_par_n,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  output logic [319:0] dfi_wrdata,
  output logic         dfi_wrdata_en,
  input  logic [319:0] dfi_rddata,
  input  logic         dfi_rddata_valid,

  input  logic         host_req_valid,
  output logic         host_req_ready,
  input  logic [1:0]   host_req_kind,
  input  logic [7:0]   host_req_tag,
  input  logic [31:0]  host_req_addr,
  input  logic [255:0] host_req_data,
  output logic         host_rsp_valid,
  input  logic         host_rsp_ready,
  output logic [2:0]   host_rsp_status,
  output logic [7:0]   host_rsp_tag,
  output logic [255:0] host_rsp_data,
  output logic         host_wack_valid,
  output logic [7:0]   host_wack_tag,

  output logic         cs_reset,
  output logic         cs_req_valid,
  output logic         cs_req_write,
  output logic [31:0]  cs_req_addr,
  output logic [127:0] cs_req_data,
  output logic         cs_req_last,
  input  logic         cs_req_ready,
  input  logic         cs_rsp_valid,
  input  logic         cs_rsp_write,
  input  logic         cs_rsp_error,
  input  logic [127:0] cs_rsp_data,
  input  logic         cs_rsp_last,

  input  logic         ftq1_reset,
  input  logic         ftq1_req_valid,
  input  logic         ftq1_req_write,
  input  logic [31:0]  ftq1_req_addr,
  input  logic [127:0] ftq1_req_data,
  input  logic         ftq1_req_last,
  output logic         ftq1_req_ready,
  output logic         ftq1_rsp_valid,
  output logic         ftq1_rsp_write,
  output logic         ftq1_rsp_error,
  output logic [127:0] ftq1_rsp_data,
  output logic         ftq1_rsp_last,
  output logic         ftr1_reset,
  output logic         ftr1_req_valid,
  output logic         ftr1_req_write,
  output logic [31:0]  ftr1_req_addr,
  output logic [127:0] ftr1_req_data,
  output logic         ftr1_req_last,
  input  logic         ftr1_req_ready,
  input  logic         ftr1_rsp_valid,
  input  logic         ftr1_rsp_write,
  input  logic         ftr1_rsp_error,
  input  logic [127:0] ftr1_rsp_data,
  input  logic         ftr1_rsp_last,

  input  logic         ftq2_reset,
  input  logic         ftq2_req_valid,
  input  logic         ftq2_req_write,
  input  logic [31:0]  ftq2_req_addr,
  input  logic [127:0] ftq2_req_data,
  input  logic         ftq2_req_last,
  output logic         ftq2_req_ready,
  output logic         ftq2_rsp_valid,
  output logic         ftq2_rsp_write,
  output logic         ftq2_rsp_error,
  output logic [127:0] ftq2_rsp_data,
  output logic         ftq2_rsp_last,
  output logic         ftr2_reset,
  output logic         ftr2_req_valid,
  output logic         ftr2_req_write,
  output logic [31:0]  ftr2_req_addr,
  output logic [127:0] ftr2_req_data,
  output logic         ftr2_req_last,
  input  logic         ftr2_req_ready,
  input  logic         ftr2_rsp_valid,
  input  logic         ftr2_rsp_write,
  input  logic         ftr2_rsp_error,
  input  logic [127:0] ftr2_rsp_data,
  input  logic         ftr2_rsp_last,

  input  logic         ftq3_reset,
  input  logic         ftq3_req_valid,
  input  logic         ftq3_req_write,
  input  logic [31:0]  ftq3_req_addr,
  input  logic [127:0] ftq3_req_data,
  input  logic         ftq3_req_last,
  output logic         ftq3_req_ready,
  output logic         ftq3_rsp_valid,
  output logic         ftq3_rsp_write,
  output logic         ftq3_rsp_error,
  output logic [127:0] ftq3_rsp_data,
  output logic         ftq3_rsp_last,
  output logic         ftr3_reset,
  output logic         ftr3_req_valid,
  output logic         ftr3_req_write,
  output logic [31:0]  ftr3_req_addr,
  output logic [127:0] ftr3_req_data,
  output logic         ftr3_req_last,
  input  logic         ftr3_req_ready,
  input  logic         ftr3_rsp_valid,
  input  logic         ftr3_rsp_write,
  input  logic         ftr3_rsp_error,
  input  logic [127:0] ftr3_rsp_data,
  input  logic         ftr3_rsp_last,

  input  logic [3:0]   cfg_read_lead,
  input  logic         cfg_stat_clear,
  output logic [15:0]  stat_corrected,
  output logic [15:0]  stat_uncorrectable,
  output logic [15:0]  stat_retry,
  output logic [15:0]  stat_protocol_error,
  output logic [15:0]  stat_failed_device,
  output logic [2:0]   stat_last_device,
  output logic         stat_protocol_sticky
);

  // Size the correction queue from the cycles a slot is held, measured from
  // the in-slot beat to the last corrected beat with the entry hitting in
  // the bank. A 3-bit slot number caps it at 8.
  localparam int SLOT_CYCLES = 46;
  localparam int CQ_NEEDED = (SLOT_CYCLES * DECODERS + 15) / 16;
  localparam int CQ_DEPTH = CQ_NEEDED > 8 ? 8 : CQ_NEEDED;

  // Scan chains are stitched after placement
  assign scan_out = '0;

  // Synchronize the resets
  logic dfi_domain_reset;
  logic par_reset_dfi;
  logic par_reset;

  reset_sync u_dfi_reset_sync (
    .clk   (clk_dfi),
    .rst_n (rst_dfi_n),
    .reset (dfi_domain_reset)
  );

  reset_sync u_par_reset_sync (
    .clk   (clk_par),
    .rst_n (rst_par_n),
    .reset (par_reset)
  );

  reset_sync u_par_reset_dfi_sync (
    .clk   (clk_dfi),
    .rst_n (rst_par_n),
    .reset (par_reset_dfi)
  );

  // Extend the clk_dfi reset by a 16-cycle hold
  logic       hold;
  logic [3:0] hold_count;
  logic       reset;

  always_ff @(posedge clk_dfi) begin
    if (dfi_domain_reset) begin
      hold <= 1'b1;
      hold_count <= '0;
    end else if (hold) begin
      hold <= hold_count != 4'd15;
      hold_count <= hold_count + 4'd1;
    end
  end

  assign reset = dfi_domain_reset || hold;
  assign host_req_ready = !reset;

  logic req_fire;

  assign req_fire = host_req_valid && host_req_ready;

  // Write encoder
  logic         entry_valid;
  logic [31:0]  entry_addr;
  logic [7:0]   entry_tag;
  logic [127:0] entry_beat;
  logic         page_ack_valid;
  logic [7:0]   page_ack_tag;
  logic         write_error;

  sc_write_encoder u_write_encoder (
    .clk            (clk_dfi),
    .reset          (reset),
    .req_fire       (req_fire),
    .req_kind       (host_req_kind),
    .req_tag        (host_req_tag),
    .req_addr       (host_req_addr),
    .req_data       (host_req_data),
    .dfi_wrdata     (dfi_wrdata),
    .dfi_wrdata_en  (dfi_wrdata_en),
    .entry_valid    (entry_valid),
    .entry_addr     (entry_addr),
    .entry_tag      (entry_tag),
    .entry_beat     (entry_beat),
    .page_ack_valid (page_ack_valid),
    .page_ack_tag   (page_ack_tag),
    .write_error    (write_error)
  );

  // Read path
  logic          queue_room;
  logic          push_valid;
  logic [7:0]    push_tag;
  logic [31:0]   push_addr;
  logic [1279:0] push_pair;
  logic [1:0]    expire_valid;
  logic [15:0]   expire_tags;
  logic          queue_rsp_valid;
  logic [2:0]    queue_rsp_status;
  logic [7:0]    queue_rsp_tag;
  logic [255:0]  queue_rsp_data;
  logic          queue_rsp_taken;
  logic          retry_event;
  logic          page_uncorrectable_event;
  logic [1:0]    read_protocol_events;

  sc_read_path u_read_path (
    .clk                      (clk_dfi),
    .reset                    (reset),
    .req_fire                 (req_fire),
    .req_kind                 (host_req_kind),
    .req_tag                  (host_req_tag),
    .req_addr                 (host_req_addr),
    .cfg_read_lead            (cfg_read_lead),
    .dfi_rddata               (dfi_rddata),
    .dfi_rddata_valid         (dfi_rddata_valid),
    .host_rsp_valid           (host_rsp_valid),
    .host_rsp_ready           (host_rsp_ready),
    .host_rsp_status          (host_rsp_status),
    .host_rsp_tag             (host_rsp_tag),
    .host_rsp_data            (host_rsp_data),
    .queue_room               (queue_room),
    .push_valid               (push_valid),
    .push_tag                 (push_tag),
    .push_addr                (push_addr),
    .push_pair                (push_pair),
    .expire_valid             (expire_valid),
    .expire_tags              (expire_tags),
    .queue_rsp_valid          (queue_rsp_valid),
    .queue_rsp_status         (queue_rsp_status),
    .queue_rsp_tag            (queue_rsp_tag),
    .queue_rsp_data           (queue_rsp_data),
    .queue_rsp_taken          (queue_rsp_taken),
    .retry_event              (retry_event),
    .page_uncorrectable_event (page_uncorrectable_event),
    .protocol_events          (read_protocol_events)
  );

  // Correction queue
  logic         read_valid;
  logic [31:0]  read_addr;
  logic [2:0]   read_slot;
  logic         entry_rsp_valid;
  logic [2:0]   entry_rsp_slot;
  logic [255:0] entry_rsp_data;
  logic         entry_rsp_error;
  logic         corrected_event;
  logic         queue_uncorrectable_event;
  logic         failed_device_event;
  logic [2:0]   failed_device;

  sc_correction_queue #(
    .DECODERS (DECODERS),
    .SLOTS    (CQ_DEPTH)
  ) u_correction_queue (
    .clk                 (clk_dfi),
    .reset               (reset),
    .test_enable         (scan_en),
    .queue_room          (queue_room),
    .push_valid          (push_valid),
    .push_tag            (push_tag),
    .push_addr           (push_addr),
    .push_pair           (push_pair),
    .expire_valid        (expire_valid),
    .expire_tags         (expire_tags),
    .read_valid          (read_valid),
    .read_addr           (read_addr),
    .read_slot           (read_slot),
    .entry_rsp_valid     (entry_rsp_valid),
    .entry_rsp_slot      (entry_rsp_slot),
    .entry_rsp_data      (entry_rsp_data),
    .entry_rsp_error     (entry_rsp_error),
    .queue_rsp_valid     (queue_rsp_valid),
    .queue_rsp_status    (queue_rsp_status),
    .queue_rsp_tag       (queue_rsp_tag),
    .queue_rsp_data      (queue_rsp_data),
    .queue_rsp_taken     (queue_rsp_taken),
    .corrected_event     (corrected_event),
    .uncorrectable_event (queue_uncorrectable_event),
    .failed_device_event (failed_device_event),
    .failed_device       (failed_device)
  );

  // Check-symbol port toward bank n
  logic write_overflow;

  sc_symbol_port #(
    .READ_SLOTS (CQ_DEPTH)
  ) u_symbol_port (
    .clk_dfi         (clk_dfi),
    .clk_par         (clk_par),
    .reset           (reset),
    .par_reset_dfi   (par_reset_dfi),
    .par_reset       (par_reset),
    .test_enable     (scan_en),
    .entry_valid     (entry_valid),
    .entry_addr      (entry_addr),
    .entry_tag       (entry_tag),
    .entry_beat      (entry_beat),
    .read_valid      (read_valid),
    .read_addr       (read_addr),
    .read_slot       (read_slot),
    .entry_rsp_valid (entry_rsp_valid),
    .entry_rsp_slot  (entry_rsp_slot),
    .entry_rsp_data  (entry_rsp_data),
    .entry_rsp_error (entry_rsp_error),
    .page_ack_valid  (page_ack_valid),
    .page_ack_tag    (page_ack_tag),
    .host_wack_valid (host_wack_valid),
    .host_wack_tag   (host_wack_tag),
    .write_overflow  (write_overflow),
    .cs_reset        (cs_reset),
    .cs_req_valid    (cs_req_valid),
    .cs_req_write    (cs_req_write),
    .cs_req_addr     (cs_req_addr),
    .cs_req_data     (cs_req_data),
    .cs_req_last     (cs_req_last),
    .cs_req_ready    (cs_req_ready),
    .cs_rsp_valid    (cs_rsp_valid),
    .cs_rsp_write    (cs_rsp_write),
    .cs_rsp_error    (cs_rsp_error),
    .cs_rsp_data     (cs_rsp_data),
    .cs_rsp_last     (cs_rsp_last)
  );

  // Feedthrough lanes, connected by name
  sc_lanes u_lanes (.*);

  // Counters
  sc_counters u_counters (
    .clk                  (clk_dfi),
    .reset                (reset),
    .clear                (cfg_stat_clear),
    .corrected_event      (corrected_event),
    .uncorrectable_events ({queue_uncorrectable_event, page_uncorrectable_event}),
    .retry_event          (retry_event),
    .protocol_events      ({write_overflow, write_error, read_protocol_events}),
    .failed_device_event  (failed_device_event),
    .failed_device        (failed_device),
    .stat_corrected       (stat_corrected),
    .stat_uncorrectable   (stat_uncorrectable),
    .stat_retry           (stat_retry),
    .stat_protocol_error  (stat_protocol_error),
    .stat_failed_device   (stat_failed_device),
    .stat_last_device     (stat_last_device),
    .stat_protocol_sticky (stat_protocol_sticky)
  );

endmodule
