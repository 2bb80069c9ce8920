// Host request port register, ready rule and replay register.
module frs_host_req
  import frs_pkg::*;
(
  input  logic        clk,
  input  logic        clk_lookup,
  input  logic        core_reset,
  input  logic        cfg_valid,

  // HOST REQUEST PORT
  input  logic        host_req_valid,
  input  logic [41:0] host_req_addr,
  input  logic [4:0]  host_req_tag,
  output logic        host_req_ready,

  // READY CONDITIONS
  input  logic [4:0]  slots_locked,
  input  logic        replay_waiting,      // replay entries or replays being created

  // REPLAY SELECTION
  input  logic        replay_select_valid,
  input  logic [4:0]  replay_select_tag,
  input  logic [41:0] replay_select_addr,
  input  logic        replay_select_failed,
  output logic        replay_load,

  // REQUEST IN LOOKUP
  output logic        lookup_valid,
  output logic        lookup_failed,
  output logic [41:0] lookup_addr,
  output logic [4:0]  lookup_tag,

  // STATUS
  output logic        port_accept,
  output logic        port_valid,
  output logic        replay_valid,
  output logic        ev_host_request
);

  // PORT REGISTER
  logic [41:0] port_addr;
  logic [4:0]  port_tag;
  logic        ready_next;

  assign port_accept = host_req_valid && host_req_ready;
  assign ready_next = cfg_valid && (slots_locked < 5'(LOCK_THRESHOLD)) && !replay_waiting && !replay_valid;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      port_valid <= 1'b0;
      host_req_ready <= 1'b0;
    end else begin
      port_valid <= port_accept;
      host_req_ready <= ready_next;
    end
    if (port_accept) begin
      port_addr <= host_req_addr;
      port_tag <= host_req_tag;
    end
  end

  assign ev_host_request = port_valid;

  // REPLAY REGISTER
  logic [41:0] replay_addr;
  logic [4:0]  replay_tag;
  logic        replay_failed;
  logic        replay_taken;

  assign replay_taken = replay_valid && !port_valid;
  assign replay_load = replay_select_valid && (!replay_valid || replay_taken);

  always_ff @(posedge clk_lookup) begin
    if (core_reset) begin
      replay_valid <= 1'b0;
    end else if (replay_load) begin
      replay_valid <= 1'b1;
    end else if (replay_taken) begin
      replay_valid <= 1'b0;
    end
    if (replay_load) begin
      replay_addr <= replay_select_addr;
      replay_tag <= replay_select_tag;
      replay_failed <= replay_select_failed;
    end
  end

  // LOOKUP SELECT
  // The port register goes first: it was accepted while ready was high, and ready then drops for the replays.
  assign lookup_valid = port_valid || replay_valid;
  assign lookup_failed = replay_taken && replay_failed;
  assign lookup_addr = port_valid ? port_addr : replay_addr;
  assign lookup_tag = port_valid ? port_tag : replay_tag;

endmodule
