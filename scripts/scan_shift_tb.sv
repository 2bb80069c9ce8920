`timescale 1ns/1ps

module scan_shift_tb;
  localparam real PERIOD_NS = 10.0;

  // SHIFT CLOCK
  // Both clock pins are driven in phase from one source, as in shift mode.
  logic shift_clk = 1'b0;
  always #(PERIOD_NS / 2.0) shift_clk = ~shift_clk;

  logic         core_clk;
  logic         ring_clk;
  logic         core_rst_n = 1'b1;
  logic         ring_rst_n = 1'b1;
  assign core_clk = shift_clk;
  assign ring_clk = shift_clk;

  // PORTS AT REST
  logic         flash_cpl_valid = 1'b0;
  logic [4:0]   flash_cpl_die = '0;
  logic [1:0]   flash_cpl_status = '0;
  logic [3:0]   flash_cpl_mask = '0;
  logic         flash_cpl_credit;
  logic         flash_cmd_valid;
  logic [1:0]   flash_cmd_op;
  logic [4:0]   flash_cmd_die;
  logic [28:0]  flash_cmd_page;
  logic [3:0]   flash_cmd_mask;
  logic [7:0]   flash_cmd_credit = '0;
  logic         hint_valid = 1'b0;
  logic [63:0]  hint_data = '0;
  logic         hint_ready;
  logic         host_req_valid = 1'b0;
  logic [41:0]  host_req_addr = '0;
  logic [4:0]   host_req_tag = '0;
  logic         host_req_ready;
  logic         host_rsp_valid;
  logic [4:0]   host_rsp_tag;
  logic [255:0] host_rsp_data;
  logic         host_rsp_last;
  logic [1:0]   host_rsp_status;
  logic         host_rsp_ready = 1'b0;
  logic         fill_tvalid = 1'b0;
  logic [255:0] fill_tdata = '0;
  logic         fill_tlast = 1'b0;
  logic [4:0]   fill_tid = '0;
  logic [2:0]   fill_tuser = '0;
  logic         fill_tready;
  logic         ring_in_valid = 1'b0;
  logic [47:0]  ring_in_data = '0;
  logic         ring_out_valid;
  logic [47:0]  ring_out_data;
  logic         scan_en = 1'b1;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  frs dut (.*);

  // SHIFT
  // scan_out is sampled at each falling edge, before scan_in changes, and the judging script lines the two
  // streams up by the length and inversion of each traced chain.
  int cycles;
  int seed;
  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "no +cycles given");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge shift_clk);
      $display("SHIFT %0d %b %b", cycle, scan_out, scan_in);
      scan_in = 8'($urandom);
    end
    $display("SHIFT DONE %0d", cycles);
    $finish;
  end

endmodule
