// Register block

module reg_block (
  input  logic             clk_dfi,
  input  logic             clk_reg,
  input  logic             reset,
  input  logic             reset_dfi_reg,
  input  logic             reset_par_reg,
  input  logic             clk_par,
  input  logic             reset_par,
  input  logic             reg_req,
  input  logic             reg_write,
  input  logic [9:0]       reg_addr,
  input  logic [31:0]      reg_wdata,
  output logic             reg_ack,
  output logic [31:0]      reg_rdata,
  output logic [3:0]       cfg_read_lead,
  output logic             cfg_stat_clear,
  input  logic [7:0][15:0] stat_corrected,
  input  logic [7:0][15:0] stat_uncorrectable,
  input  logic [7:0][15:0] stat_retry,
  input  logic [7:0][15:0] stat_protocol_error,
  input  logic [7:0][15:0] stat_failed_device,
  input  logic [7:0][2:0]  stat_last_device,
  input  logic [7:0]       stat_protocol_sticky,
  output logic             flush_start,
  input  logic [7:0]       bank_flush_busy,
  input  logic [7:0]       bank_dirty_present,
  input  logic [7:0]       bank_writeback_pending
);

  localparam logic [9:0]  ADDRESS_ID = 10'h000;
  localparam logic [9:0]  ADDRESS_CONTROL = 10'h001;
  localparam logic [9:0]  ADDRESS_STATUS = 10'h002;
  localparam logic [9:0]  ADDRESS_STAT_CLEAR = 10'h003;
  localparam logic [3:0]  COUNTER_PAGE = 4'b0100;
  localparam logic [31:0] ID_VALUE = 32'h50EC_0001;
  localparam logic [3:0]  READ_LEAD_RESET = 4'd6;
  localparam logic [3:0]  READ_LEAD_MAX = 4'd12;

  logic        access;
  logic        write_control;
  logic        write_status;
  logic        write_stat_clear;
  logic [3:0]  lead_written;
  logic        flush_active;
  logic        dirty_lost;
  logic [2:0]  partition;
  logic [31:0] counter_value;
  logic [31:0] read_value;
  logic        reset_all;
  logic        dirty_held;
  logic        dirty_previous;
  logic        par_reset_previous;
  logic        loss_toggle;
  logic        loss_seen;
  logic [7:0][15:0] stat_corrected_q;
  logic [7:0][15:0] stat_uncorrectable_q;
  logic [7:0][15:0] stat_retry_q;
  logic [7:0][15:0] stat_protocol_error_q;
  logic [7:0][15:0] stat_failed_device_q;
  logic [7:0][2:0]  stat_last_device_q;
  logic [7:0]       stat_protocol_sticky_q;

  // Accept a held request once
  assign access = reg_req & ~reg_ack;

  // Decode writes
  assign write_control = access & reg_write & (reg_addr == ADDRESS_CONTROL);
  assign write_status = access & reg_write & (reg_addr == ADDRESS_STATUS);
  assign write_stat_clear = access & reg_write & (reg_addr == ADDRESS_STAT_CLEAR);

  // Clamp the read lead to 1..12
  always_comb begin
    if (reg_wdata[3:0] == 4'd0) begin
      lead_written = 4'd1;
    end else if (reg_wdata[3:0] > READ_LEAD_MAX) begin
      lead_written = READ_LEAD_MAX;
    end else begin
      lead_written = reg_wdata[3:0];
    end
  end

  // All three domains in reset at once, as at power-on
  // A clk_reg reset alone or with a clk_par reset keeps the read lead and
  // dirty_lost, which the partitions and the controller rely on.
  assign reset_all = reset & reset_dfi_reg & reset_par_reg;

  // Update control and pulses
  // A request held across a clk_reg reset is served after it ends.
  always_ff @(posedge clk_reg) begin
    if (reset_all) begin
      cfg_read_lead <= READ_LEAD_RESET;
    end else if (write_control & ~reset) begin
      cfg_read_lead <= lead_written;
    end
  end

  always_ff @(posedge clk_reg) begin
    if (reset) begin
      flush_start <= 1'b0;
      cfg_stat_clear <= 1'b0;
    end else begin
      flush_start <= write_control & reg_wdata[8];
      cfg_stat_clear <= write_stat_clear & reg_wdata[0];
    end
  end

  // Catch a clk_par reset that starts while dirty entries are held
  // These flops have no clk_par reset, because they must see that reset
  // begin. The dirty flags clear at its first edge, so their values from
  // the cycle before and the cycle of its start are used. Each loss turns
  // loss_toggle, a level that the next clk_reg edge sees whatever the two
  // dividers' phase.
  assign dirty_held = (|bank_dirty_present) | (|bank_writeback_pending);

  always_ff @(posedge clk_par) begin
    par_reset_previous <= reset_par;
    dirty_previous <= dirty_held;
    if (reset_all) begin
      loss_toggle <= 1'b0;
    end else if (reset_par & ~par_reset_previous & (dirty_previous | dirty_held)) begin
      loss_toggle <= ~loss_toggle;
    end
  end

  // Hold dirty_lost until it is written with 1
  always_ff @(posedge clk_reg) begin
    if (reset_all) begin
      loss_seen <= 1'b0;
      dirty_lost <= 1'b0;
    end else begin
      loss_seen <= loss_toggle;
      if (loss_toggle != loss_seen) begin
        dirty_lost <= 1'b1;
      end else if (write_status & ~reset & reg_wdata[0]) begin
        dirty_lost <= 1'b0;
      end
    end
  end

  // Register the partitions' statistics where their wires arrive
  // The copies lag the partitions by one clk_dfi cycle, which no register read can tell.
  always_ff @(posedge clk_dfi) begin
    stat_corrected_q       <= stat_corrected;
    stat_uncorrectable_q   <= stat_uncorrectable;
    stat_retry_q           <= stat_retry;
    stat_protocol_error_q  <= stat_protocol_error;
    stat_failed_device_q   <= stat_failed_device;
    stat_last_device_q     <= stat_last_device;
    stat_protocol_sticky_q <= stat_protocol_sticky;
  end

  // Select a counter
  assign partition = reg_addr[5:3];

  always_comb begin
    case (reg_addr[2:0])
      3'd0:    counter_value = {16'd0, stat_corrected_q[partition]};
      3'd1:    counter_value = {16'd0, stat_uncorrectable_q[partition]};
      3'd2:    counter_value = {16'd0, stat_retry_q[partition]};
      3'd3:    counter_value = {16'd0, stat_protocol_error_q[partition]};
      3'd4:    counter_value = {16'd0, stat_failed_device_q[partition]};
      3'd5:    counter_value = {29'd0, stat_last_device_q[partition]};
      default: counter_value = 32'd0;
    endcase
  end

  // Select read data
  assign flush_active = flush_start | (|bank_flush_busy);

  always_comb begin
    read_value = 32'd0;
    if (reg_addr == ADDRESS_ID) begin
      read_value = ID_VALUE;
    end else if (reg_addr == ADDRESS_CONTROL) begin
      read_value = {23'd0, flush_active, 4'd0, cfg_read_lead};
    end else if (reg_addr == ADDRESS_STATUS) begin
      read_value = {16'd0, stat_protocol_sticky_q, 7'd0, dirty_lost};
    end else if (reg_addr[9:6] == COUNTER_PAGE) begin
      read_value = counter_value;
    end
  end

  // Acknowledge with read data, zero for writes
  always_ff @(posedge clk_reg) begin
    if (reset) begin
      reg_ack <= 1'b0;
      reg_rdata <= 32'd0;
    end else begin
      reg_ack <= access;
      if (access & ~reg_write) begin
        reg_rdata <= read_value;
      end else begin
        reg_rdata <= 32'd0;
      end
    end
  end

endmodule
