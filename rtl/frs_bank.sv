// One page-buffer bank: macro, its clock gate and its read-valid stage.
module frs_bank (
  input  logic         clk,
  input  logic         clk_buffer,
  input  logic         scan_en,
  input  logic         core_reset,
  input  logic         enable_next,   // an access may come in the next cycle
  input  logic         access,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data,     // valid in the cycle after a read
  output logic         read_valid
);

  // CLOCK GATE
  logic gate_enable;
  logic bank_clk;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      gate_enable <= 1'b0;
    end else begin
      gate_enable <= enable_next;
    end
  end

  frs_clock_gate u_gate (
    .clk(clk_buffer),
    .enable(gate_enable),
    .test_enable(scan_en),
    .gated_clk(bank_clk)
  );

  // MACRO
  frs_sram_256x256 u_sram (
    .clk(bank_clk),
    .scan_en(scan_en),
    .enable(access),
    .write(write),
    .address(address),
    .write_data(write_data),
    .read_data(read_data)
  );

  // READ VALID
  always_ff @(posedge clk_buffer) begin
    if (core_reset) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= access && !write;
    end
  end

endmodule
