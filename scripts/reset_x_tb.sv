`timescale 1ns/1ps

module reset_x_tb;
  localparam real CORE_PERIOD_NS = 1.176;
  localparam real RESET_NS = 80.0;
  localparam int IDLE_CYCLES = 400;

  // CLOCKS AND RESETS
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  always #(CORE_PERIOD_NS / 2.0) core_clk = ~core_clk;

  initial begin
    #3.3;
    forever #5.0 ring_clk = ~ring_clk;
  end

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
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  frs dut (.*);

  // RESET AND IDLE
  // Every output is printed in each cycle after the release; the judging script decides which may be unknown.
  initial begin
    #(RESET_NS);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    for (int cycle = 0; cycle < IDLE_CYCLES; cycle++) begin
      @(negedge core_clk);
      $display("OUTPUTS %0d flash_cpl_credit=%b flash_cmd_valid=%b flash_cmd_op=%b flash_cmd_die=%b flash_cmd_page=%b flash_cmd_mask=%b hint_ready=%b host_req_ready=%b host_rsp_valid=%b host_rsp_tag=%b host_rsp_data=%b host_rsp_last=%b host_rsp_status=%b fill_tready=%b ring_out_valid=%b ring_out_data=%b scan_out=%b",
               cycle, flash_cpl_credit, flash_cmd_valid, flash_cmd_op, flash_cmd_die, flash_cmd_page,
               flash_cmd_mask, hint_ready, host_req_ready, host_rsp_valid, host_rsp_tag, host_rsp_data,
               host_rsp_last, host_rsp_status, fill_tready, ring_out_valid, ring_out_data, scan_out);
    end
    $display("RESET CHECK DONE at %0t", $time);
    $finish;
  end

endmodule
