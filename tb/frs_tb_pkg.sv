`timescale 1ns/1ps

package frs_tb_pkg;

  // ENCODINGS
  localparam logic [1:0] OP_READ = 2'd0;
  localparam logic [1:0] OP_SUSPEND = 2'd1;
  localparam logic [1:0] OP_RESUME = 2'd2;
  localparam logic [1:0] OP_CANCEL = 2'd3;

  localparam logic [1:0] CPL_DONE = 2'd0;
  localparam logic [1:0] CPL_CANCELLED = 2'd1;
  localparam logic [1:0] CPL_ERROR = 2'd2;
  localparam logic [1:0] CPL_SUSPENDED = 2'd3;

  localparam logic [1:0] RSP_OK = 2'd0;
  localparam logic [1:0] RSP_DATA_ERROR = 2'd1;
  localparam logic [1:0] RSP_READ_FAILED = 2'd2;

  localparam logic [1:0] RING_OK = 2'd0;
  localparam logic [1:0] RING_CORE_IN_RESET = 2'd1;
  localparam logic [1:0] RING_NO_REGISTER = 2'd2;

  localparam int CMD_CREDITS = 4;
  localparam int CPL_CREDITS = 8;
  localparam int BEATS = 128;

  // REGISTER MAP
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CTRL = 8'h01;
  localparam logic [7:0] REG_PREFETCH_LIMIT = 8'h02;
  localparam logic [7:0] REG_SCRATCH = 8'h03;
  localparam logic [7:0] REG_HINTS_ACCEPTED = 8'h10;
  localparam logic [7:0] REG_HINTS_MERGED = 8'h11;
  localparam logic [7:0] REG_HINTS_DROPPED_FULL = 8'h12;
  localparam logic [7:0] REG_HINTS_DROPPED_PRESSURE = 8'h13;
  localparam logic [7:0] REG_HINTS_EXPIRED = 8'h14;
  localparam logic [7:0] REG_HINTS_REPLACED = 8'h15;
  localparam logic [7:0] REG_READS_ISSUED = 8'h16;
  localparam logic [7:0] REG_SUSPENDS = 8'h17;
  localparam logic [7:0] REG_CANCELS = 8'h18;
  localparam logic [7:0] REG_HOST_REQUESTS = 8'h19;
  localparam logic [7:0] REG_HOST_HITS = 8'h1A;
  localparam logic [7:0] REG_HOST_ERRORS = 8'h1B;
  localparam logic [7:0] REG_SECTORS_FILLED = 8'h1C;
  localparam logic [31:0] ID_VALUE = 32'h46525301;
  localparam logic [3:0] NODE_ID = 4'h1;

  // SECTOR DATA
  function automatic logic [31:0] mix32(input logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7feb352d;
    x = x ^ (x >> 15);
    x = x * 32'h846ca68b;
    x = x ^ (x >> 16);
    return x;
  endfunction

  // Beat b of sector sa, as the decoder delivers it and a host line must return it
  function automatic logic [255:0] sector_beat(input logic [35:0] sector_address, input int beat);
    logic [255:0] data;
    logic [31:0] seed;
    for (int word = 0; word < 8; word++) begin
      seed = {4'h0, sector_address[35:32], beat[7:0], word[7:0], 8'h5a} ^ sector_address[31:0];
      data[word*32 +: 32] = mix32(mix32(seed) ^ 32'h9e3779b9);
    end
    return data;
  endfunction

  // Uncorrectable sectors are a fixed function of the address, so every fill of one sector agrees
  function automatic logic sector_bad(input logic [35:0] sector_address, input int modulo);
    logic [31:0] hash;
    if (modulo <= 0) begin
      return 1'b0;
    end
    hash = mix32(sector_address[31:0] ^ {28'h0badbad, sector_address[35:32]});
    return (hash % modulo) == 0;
  endfunction

  function automatic logic [35:0] make_sector_address(input logic [28:0] page, input logic [4:0] die, input logic [1:0] sector);
    return {page, die, sector};
  endfunction

endpackage
