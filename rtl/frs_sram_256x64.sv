// Hint table and payload store macro wrapper, 256 words of 64 bits.
module frs_sram_256x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable,     // read or write in this cycle
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data   // valid in the cycle after a read
);

  // The chip enable is held low in shift so that scan never writes the array.
  fakeram_256x64 u_macro (
    .clk(clk),
    .ce_in(enable && !scan_en),
    .we_in(write),
    .addr_in(address),
    .wd_in(write_data),
    .rd_out(read_data)
  );

endmodule
