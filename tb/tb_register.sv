// Register port driver

`timescale 1ns / 1ps

module tb_register
  import tb_pkg::*;
(
  input  logic        clk_dfi,
  input  logic        rst_reg_n,
  output logic        reg_req,
  output logic        reg_write,
  output logic [9:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata
);

  bit request_go;
  bit request_done;
  bit request_write;
  logic [9:0] request_addr;
  logic [31:0] request_wdata;
  logic [31:0] result;
  int request_start;
  int idle_cycles;
  bit ack_previous;
  int reset_edges;
  logic previous_ack;
  logic [31:0] previous_rdata;

  initial begin
    reg_req = 0;
    reg_write = 0;
    reg_addr = 0;
    reg_wdata = 0;
  end

  // Run one request and return its read data
  task automatic access(input bit write, input logic [9:0] addr, input logic [31:0] wdata, output logic [31:0] rdata);
    while (request_go || request_done)
      @(negedge clk_dfi);
    request_write = write;
    request_addr = addr;
    request_wdata = wdata;
    request_go = 1;
    while (!request_done)
      @(negedge clk_dfi);
    rdata = result;
    request_done = 0;
  endtask

  always @(negedge clk_dfi) begin
    if (clocks_known) begin
      // Acknowledge and read data change only at clk_reg edges
      if (model_checks && !reg_edge && (reg_ack != previous_ack || (reg_ack && reg_rdata != previous_rdata)))
        error("reg_ack or reg_rdata changed between clk_reg rising edges");

      if (reg_edge) begin
        if (!rst_reg_n)
          reset_edges++;
        else
          reset_edges = 0;
        if (reset_edges >= 3 && reg_ack)
          error("reg_ack high during the clk_reg reset");

        if (reg_ack) begin
          if (!reg_req)
            error("reg_ack without a request");
          else if (ack_previous)
            error("reg_ack high for more than one clk_reg cycle");
          else begin
            result = reg_rdata;
            if (request_write && reg_rdata != 0)
              error($sformatf("register write to %0h returned read data %0h", request_addr, reg_rdata));
            reg_req = 0;
            request_go = 0;
            request_done = 1;
            idle_cycles = 0;
          end
          ack_previous = 1;
        end else begin
          ack_previous = 0;
          idle_cycles++;
          if (request_go && !reg_req && idle_cycles >= 1) begin
            reg_req = 1;
            reg_write = request_write;
            reg_addr = request_addr;
            reg_wdata = request_wdata;
            request_start = cycle;
          end
          if (reg_req && rst_reg_n && reset_edges == 0 && cycle - request_start > 400) begin
            error($sformatf("register request to %0h never acknowledged", reg_addr));
            request_start = cycle;
          end
        end
      end
    end
    previous_ack = reg_ack;
    previous_rdata = reg_rdata;
  end

endmodule
