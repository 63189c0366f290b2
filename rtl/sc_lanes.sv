// Feedthrough lanes

module sc_lanes (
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
  input  logic         ftr3_rsp_last
);

  // Carry lane 1
  assign ftr1_reset = ftq1_reset;
  assign ftr1_req_valid = ftq1_req_valid;
  assign ftr1_req_write = ftq1_req_write;
  assign ftr1_req_addr = ftq1_req_addr;
  assign ftr1_req_data = ftq1_req_data;
  assign ftr1_req_last = ftq1_req_last;
  assign ftq1_req_ready = ftr1_req_ready;
  assign ftq1_rsp_valid = ftr1_rsp_valid;
  assign ftq1_rsp_write = ftr1_rsp_write;
  assign ftq1_rsp_error = ftr1_rsp_error;
  assign ftq1_rsp_data = ftr1_rsp_data;
  assign ftq1_rsp_last = ftr1_rsp_last;

  // Carry lane 2
  assign ftr2_reset = ftq2_reset;
  assign ftr2_req_valid = ftq2_req_valid;
  assign ftr2_req_write = ftq2_req_write;
  assign ftr2_req_addr = ftq2_req_addr;
  assign ftr2_req_data = ftq2_req_data;
  assign ftr2_req_last = ftq2_req_last;
  assign ftq2_req_ready = ftr2_req_ready;
  assign ftq2_rsp_valid = ftr2_rsp_valid;
  assign ftq2_rsp_write = ftr2_rsp_write;
  assign ftq2_rsp_error = ftr2_rsp_error;
  assign ftq2_rsp_data = ftr2_rsp_data;
  assign ftq2_rsp_last = ftr2_rsp_last;

  // Carry lane 3
  assign ftr3_reset = ftq3_reset;
  assign ftr3_req_valid = ftq3_req_valid;
  assign ftr3_req_write = ftq3_req_write;
  assign ftr3_req_addr = ftq3_req_addr;
  assign ftr3_req_data = ftq3_req_data;
  assign ftr3_req_last = ftq3_req_last;
  assign ftq3_req_ready = ftr3_req_ready;
  assign ftq3_rsp_valid = ftr3_rsp_valid;
  assign ftq3_rsp_write = ftr3_rsp_write;
  assign ftq3_rsp_error = ftr3_rsp_error;
  assign ftq3_rsp_data = ftr3_rsp_data;
  assign ftq3_rsp_last = ftr3_rsp_last;

endmodule
