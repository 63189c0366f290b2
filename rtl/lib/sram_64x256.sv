// SRAM 64x256 wrapper

module sram_64x256 (
  input  logic          clk,
  input  logic          enable,
  input  logic          write,
  input  logic [5:0]    address,
  input  logic [255:0]  write_data,
  output logic [255:0]  read_data,
  input  logic          scan_mode
);

  // Hold the macro disabled during scan so that shifting never writes it
  fakeram7_64x256 u_macro (
    .clk     (clk),
    .ce_in   (enable & ~scan_mode),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
