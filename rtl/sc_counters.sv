// Event counters

module sc_counters (
  input  logic        clk,
  input  logic        reset,
  input  logic        clear,

  input  logic        corrected_event,
  input  logic [1:0]  uncorrectable_events,
  input  logic        retry_event,
  input  logic [3:0]  protocol_events,
  input  logic        failed_device_event,
  input  logic [2:0]  failed_device,

  output logic [15:0] stat_corrected,
  output logic [15:0] stat_uncorrectable,
  output logic [15:0] stat_retry,
  output logic [15:0] stat_protocol_error,
  output logic [15:0] stat_failed_device,
  output logic [2:0]  stat_last_device,
  output logic        stat_protocol_sticky
);

  // Register the events and the clear, to keep them off the adders' paths
  logic       clear_held;
  logic       corrected_step;
  logic [1:0] uncorrectable_step;
  logic       retry_step;
  logic [2:0] protocol_step;
  logic       failed_device_step;
  logic [2:0] failed_device_held;

  always_ff @(posedge clk) begin
    if (reset) begin
      clear_held <= 1'b0;
      corrected_step <= 1'b0;
      uncorrectable_step <= '0;
      retry_step <= 1'b0;
      protocol_step <= '0;
      failed_device_step <= 1'b0;
    end else begin
      clear_held <= clear;
      corrected_step <= corrected_event;
      uncorrectable_step <= 2'(uncorrectable_events[0]) + 2'(uncorrectable_events[1]);
      retry_step <= retry_event;
      protocol_step <= 3'($countones(protocol_events));
      failed_device_step <= failed_device_event;
    end
  end

  always_ff @(posedge clk) begin
    failed_device_held <= failed_device;
  end

  // Add with saturation at 16'hFFFF
  function automatic logic [15:0] saturating_add(input logic [15:0] count, input logic [2:0] step);
    logic [16:0] sum;
    sum = {1'b0, count} + 17'(step);
    return sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

  always_ff @(posedge clk) begin
    if (reset || clear_held) begin
      stat_corrected <= '0;
      stat_uncorrectable <= '0;
      stat_retry <= '0;
      stat_protocol_error <= '0;
      stat_failed_device <= '0;
      stat_protocol_sticky <= 1'b0;
    end else begin
      stat_corrected <= saturating_add(stat_corrected, 3'(corrected_step));
      stat_uncorrectable <= saturating_add(stat_uncorrectable, 3'(uncorrectable_step));
      stat_retry <= saturating_add(stat_retry, 3'(retry_step));
      stat_protocol_error <= saturating_add(stat_protocol_error, protocol_step);
      stat_failed_device <= saturating_add(stat_failed_device, 3'(failed_device_step));
      if (protocol_step != '0) begin
        stat_protocol_sticky <= 1'b1;
      end
    end
  end

  // Keep the last failed device through a counter clear, which only zeroes
  // counts and sticky bits
  always_ff @(posedge clk) begin
    if (reset) begin
      stat_last_device <= '0;
    end else if (failed_device_step) begin
      stat_last_device <= failed_device_held;
    end
  end

endmodule
