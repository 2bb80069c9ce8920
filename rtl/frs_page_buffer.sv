// Page buffer of eight banks with read and fill steering.
module frs_page_buffer
  import frs_pkg::*;
(
  input  logic             clk,
  input  logic             clk_buffer,
  input  logic             scan_en,
  input  logic             core_reset,

  // HOST READ
  input  logic             read_valid,
  input  logic [2:0]       read_bank,
  input  logic [7:0]       read_word,
  output logic [BANKS-1:0] read_banks,
  output logic [255:0]     read_data,

  // FILL WRITE
  input  logic             write_valid,
  input  logic [2:0]       write_bank,
  input  logic [7:0]       write_word,
  input  logic [255:0]     write_data,

  // BANK GATES
  input  logic [BANKS-1:0] bank_wanted,
  output logic             read_pending
);

  logic [BANKS-1:0]        write_banks;
  logic [BANKS-1:0]        bank_access;
  logic [BANKS-1:0][7:0]   bank_address;
  logic [BANKS-1:0][255:0] bank_data;
  logic [BANKS-1:0]        bank_read_valid;

  // STEERING
  // A host read and a fill write on one bank never share a cycle: the read goes, the fill waits in its skid buffer.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      read_banks[b] = read_valid && (read_bank == 3'(b));
      write_banks[b] = write_valid && (write_bank == 3'(b)) && !read_banks[b];
      bank_access[b] = read_banks[b] || write_banks[b];
      bank_address[b] = read_banks[b] ? read_word : write_word;
    end
  end

  // BANKS
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    frs_bank u_bank (
      .clk(clk),
      .clk_buffer(clk_buffer),
      .scan_en(scan_en),
      .core_reset(core_reset),
      .enable_next(bank_wanted[b]),
      .access(bank_access[b]),
      .write(write_banks[b]),
      .address(bank_address[b]),
      .write_data(write_data),
      .read_data(bank_data[b]),
      .read_valid(bank_read_valid[b])
    );
  end

  // READ DATA
  // Only the bank read in the last cycle contributes. A cycle without a read gives zero, which is the data of a
  // READ_FAILED beat.
  always_comb begin
    read_data = '0;
    for (int b = 0; b < BANKS; b++) begin
      read_data = read_data | (bank_data[b] & {256{bank_read_valid[b]}});
    end
  end

  assign read_pending = |bank_read_valid;

endmodule
