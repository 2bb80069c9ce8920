// Page-buffer bank macro wrapper, 256 words of 256 bits.
module frs_sram_256x256 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         enable,    // read or write in this cycle
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data  // valid in the cycle after a read
);

  // The chip enable is held low in shift so that scan never writes the array.
  fakeram7_256x256 u_macro (
    .clk(clk),
    .ce_in(enable && !scan_en),
    .we_in(write),
    .addr_in(address),
    .wd_in(write_data),
    .rd_out(read_data)
  );

endmodule
