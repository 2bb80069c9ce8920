`timescale 1ns/1ps

module frs_tb;
  import frs_tb_pkg::*;

  localparam int GRACE = 16;            // core cycles for a host request to reach the read it waits on
  localparam int SETTLE = 4;            // core cycles from core_rst_n falling until the ports must be quiet
  localparam int OPEN_CYCLES = 70;      // 80 ns from the later release until the ports open
  localparam int RING_SETTLE = 3;       // ring cycles from ring_rst_n falling until ring_out is quiet
  localparam int RING_IGNORE = 2;       // a packet sent this many ring cycles after the release may be lost
  localparam int RING_FORWARD = 1;      // ring cycles between sending a packet and the cycle it comes back
  localparam int RING_COUNTER = 5;      // the same for a counter read answered OK
  localparam int HINT_CLEAR = 262;      // core cycles from core_rst_n rising until hint_ready must be high
  localparam real RING_EDGE_NS = 40.0;  // a counter read this close to a core_rst_n edge may answer either way
  localparam int COUNTER_SLACK = 8;     // core cycles between a port event and its counter
  localparam real RESET_NS = 80.0;      // minimum reset length
  localparam int EXPIRY_MARGIN = 3;     // core cycles from a hint's transfer until its deadline is registered
  localparam int SCAN_CYCLES = 6;       // expiry scan visits every entry of a die in this many unpaused cycles
  localparam int TAKE_CYCLES = 10;      // arbiter take to flash_cmd, including a full round of the command link
  localparam int JOIN_CYCLES = 5;       // a hint seen this close to its READ was applied after the pick
  localparam int HIT_AFTER_END = 40;    // last fill of a read until the first beat of a request that waited on it
  localparam int DEMAND_LEAVE = 40;     // a miss, or the end of the die's read, until its demand READ is on flash_cmd
  localparam int DEMAND_GIVE_UP = 2500; // a held demand READ is waited for this long, past the trace check's bound of 2000

  // CLOCKS AND RESETS
  real  core_period = 1.176;
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 1.176;
    end
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #3.3;
    forever #5.0 ring_clk = ~ring_clk;
  end

  // DUT PORTS
  logic         flash_cpl_valid;
  logic [4:0]   flash_cpl_die;
  logic [1:0]   flash_cpl_status;
  logic [3:0]   flash_cpl_mask;
  logic         flash_cpl_credit;
  logic         flash_cmd_valid;
  logic [1:0]   flash_cmd_op;
  logic [4:0]   flash_cmd_die;
  logic [28:0]  flash_cmd_page;
  logic [3:0]   flash_cmd_mask;
  logic [7:0]   flash_cmd_credit;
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
  logic         fill_tvalid;
  logic [255:0] fill_tdata;
  logic         fill_tlast;
  logic [4:0]   fill_tid;
  logic [2:0]   fill_tuser;
  logic         fill_tready;
  logic [35:0]  fill_address;
  logic         ring_in_valid = 1'b0;
  logic [47:0]  ring_in_data = '0;
  logic         ring_out_valid;
  logic [47:0]  ring_out_data;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  frs dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .flash_cpl_valid(flash_cpl_valid),
    .flash_cpl_die(flash_cpl_die),
    .flash_cpl_status(flash_cpl_status),
    .flash_cpl_mask(flash_cpl_mask),
    .flash_cpl_credit(flash_cpl_credit),
    .flash_cmd_valid(flash_cmd_valid),
    .flash_cmd_op(flash_cmd_op),
    .flash_cmd_die(flash_cmd_die),
    .flash_cmd_page(flash_cmd_page),
    .flash_cmd_mask(flash_cmd_mask),
    .flash_cmd_credit(flash_cmd_credit),
    .hint_valid(hint_valid),
    .hint_data(hint_data),
    .hint_ready(hint_ready),
    .host_req_valid(host_req_valid),
    .host_req_addr(host_req_addr),
    .host_req_tag(host_req_tag),
    .host_req_ready(host_req_ready),
    .host_rsp_valid(host_rsp_valid),
    .host_rsp_tag(host_rsp_tag),
    .host_rsp_data(host_rsp_data),
    .host_rsp_last(host_rsp_last),
    .host_rsp_status(host_rsp_status),
    .host_rsp_ready(host_rsp_ready),
    .fill_tvalid(fill_tvalid),
    .fill_tdata(fill_tdata),
    .fill_tlast(fill_tlast),
    .fill_tid(fill_tid),
    .fill_tuser(fill_tuser),
    .fill_tready(fill_tready),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  frs_tb_flash flash (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .flash_cmd_valid(flash_cmd_valid),
    .flash_cmd_op(flash_cmd_op),
    .flash_cmd_die(flash_cmd_die),
    .flash_cmd_page(flash_cmd_page),
    .flash_cmd_mask(flash_cmd_mask),
    .flash_cmd_credit(flash_cmd_credit),
    .flash_cpl_valid(flash_cpl_valid),
    .flash_cpl_die(flash_cpl_die),
    .flash_cpl_status(flash_cpl_status),
    .flash_cpl_mask(flash_cpl_mask),
    .flash_cpl_credit(flash_cpl_credit),
    .fill_tvalid(fill_tvalid),
    .fill_tdata(fill_tdata),
    .fill_tlast(fill_tlast),
    .fill_tid(fill_tid),
    .fill_tuser(fill_tuser),
    .fill_tready(fill_tready),
    .fill_address(fill_address)
  );

  // RUN CONTROL
  string  test_name;
  string  next_name;                    // +then: a second test run after the first
  int     seed = 1;
  int     errors = 0;
  longint cycle = 0;
  longint ring_cycle = 0;
  longint watchdog_cycles = 400000;
  longint watchdog_start = 0;           // cycle at which the current test began
  logic [31:0] random_state = 32'h2545f491;

  function automatic int random_below(input int limit);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    if (limit <= 1) begin
      return 0;
    end
    return int'(random_state % limit);
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + random_below(high - low + 1);
  endfunction

  // Only the first errors are printed, so that one fault does not bury the others
  function automatic void fail(input string message);
    errors++;
    if (errors <= 40) begin
      $display("ERROR %0t cycle %0d: %s", $time, cycle, message);
    end
  endfunction

  // Rules checked in every cycle report their first breach only
  logic [7:0] rule_broken = '0;

  function automatic void fail_rule(input int rule, input string message);
    if (!rule_broken[rule]) begin
      rule_broken[rule] = 1'b1;
      fail({message, " (reported once)"});
    end
  endfunction

  function automatic longint unsigned page_key(input logic [4:0] die, input logic [28:0] page);
    return longint'({page, die});
  endfunction

  function automatic longint unsigned sector_key(input logic [35:0] address);
    return longint'(address);
  endfunction

  // RESET TRACKING
  logic   core_in_reset = 1'b1;
  longint core_reset_cycle = 0;
  longint core_release_cycle = -1;
  logic   core_ports_open = 1'b0;
  logic   ring_in_reset = 1'b1;
  longint ring_reset_cycle = 1;        // the first ring edge is the first to see the reset held from time zero
  longint ring_release_cycle = -1;

  real core_edges [$];
  logic core_levels [$];
  longint ring_release_core_cycle = 0;
  logic open_checked = 1'b0;

  always @(core_rst_n) begin
    core_edges.push_back($realtime);
    core_levels.push_back(core_rst_n);
  end

  // TRAFFIC KNOBS
  logic   hint_on = 1'b0;
  int     hint_gap_min = 0;
  int     hint_gap_max = 0;
  logic [31:0] hint_dies = '1;
  int     hint_pages = 6;
  logic [28:0] hint_page_base = 29'h100;
  int     life_min = 8;
  int     life_max = 40;
  int     priority_max = 15;
  logic   host_on = 1'b0;
  int     host_gap_min = 0;
  int     host_gap_max = 0;
  int     host_miss_cap = 4;
  int     host_hit_percent = 85;
  logic [31:0] host_dies = '1;
  int     stall_percent = 0;
  int     stall_burst = 0;
  logic   stall_hold = 1'b0;

  // HINT SOURCE
  logic [63:0] hint_queue [$];
  int     hint_gap = 0;
  logic [7:0] hint_id = '0;
  longint hint_first_cycle = -1;
  longint hint_last_cycle = -1;
  int     hint_measured = 0;
  logic   hint_measure = 1'b0;

  // HOST
  typedef struct packed {
    logic [35:0] address;
    logic [5:0]  line;
  } host_item_t;

  host_item_t host_queue [$];
  int     host_gap = 0;
  logic        tag_busy [32];
  logic [35:0] tag_address [32];
  logic [5:0]  tag_line [32];
  longint      tag_cycle [32];
  logic        tag_first_beat [32];
  longint      tag_answer [32];         // cycle of the first beat of the response, -1 before it
  logic [1:0]  tag_status [32];
  logic        tag_miss [32];
  logic        tag_measure [32];
  longint      tag_abandoned [32];
  logic        response_open = 1'b0;
  logic [4:0]  response_tag = '0;
  int          outstanding = 0;
  int          outstanding_misses = 0;
  int          stall_left = 0;
  logic [35:0] recent_filled [$];
  longint      max_latency = 0;
  logic        request_measure = 1'b0;
  longint      request_first_cycle = -1;
  longint      request_last_cycle = -1;
  int          request_measured = 0;
  longint      response_first_cycle = -1;
  longint      response_last_cycle = -1;
  int          response_measured_beats = 0;
  int          responses_seen = 0;

  // READ LIFE CYCLE AS THE BLOCK SEES IT
  typedef struct packed {
    logic [4:0]  die;
    logic [28:0] page;
    logic [3:0]  failed;
    longint      error_cycle;
    longint      retire_cycle;
  } error_record_t;

  logic        read_valid [32];
  logic [28:0] read_page [32];
  logic [3:0]  read_mask [32];
  logic        read_final [32];
  logic [3:0]  read_final_mask [32];
  logic [3:0]  read_filled [32];
  logic        read_suspend_out [32];
  logic        read_cancel_out [32];
  logic        read_demand [32];
  longint      read_retire_cycle [32];
  int          read_error_index [32];
  logic        parked_valid [32];
  logic [28:0] parked_page [32];
  logic [3:0]  parked_mask [32];
  int          resume_step [32];      // 0 none, 1 suspended, 2 its demand read sent, 3 RESUME due
  logic        last_valid [32];
  logic [28:0] last_page [32];
  logic [3:0]  last_mask [32];
  error_record_t error_records [$];

  longint hinted [longint unsigned];
  longint claim_until [longint unsigned];   // sector hinted and not read since, latest expiry of its hints
  longint claim_since [longint unsigned];   // the first of those hints
  logic   anchored [longint unsigned];      // hinted sector that may sit in a demand entry
  longint refresh_cycle [longint unsigned]; // last hint that only refreshed the die's read of the sector
  longint refresh_until [longint unsigned];
  longint demand_open [longint unsigned];   // latest request for a sector that no read has carried since
  longint pause_cycles [32][$];             // cycles in which the die's expiry scan may pause
  longint refusal_cycle [5] = '{default: -1}; // last cycle in which a prefetch of n sectors may be refused
  int     limit_floor = 16;                 // lowest PREFETCH_LIMIT that can be in force in the core
  int     waiting_count [longint unsigned];
  longint filled_cycle [longint unsigned];
  int     fill_flags [longint unsigned];
  int     read_count [longint unsigned];

  int     op_count [4];
  int     crossed [2];                  // SUSPEND, CANCEL sent after the read's final completion
  int     held_in_reset = 0;            // held counter answers that said CORE_IN_RESET
  int     cancel_races = 0;             // requests taken while their sector's read had a CANCEL outstanding
  logic   order_watch = 1'b0;
  int     order_die [$];                // commands seen while order_watch is set

  typedef struct packed {
    longint      at_cycle;
    logic [1:0]  op;
    logic [4:0]  die;
    logic [28:0] page;
    logic [3:0]  mask;
  } watched_command_t;

  logic   command_watch = 1'b0;
  watched_command_t watched [$];        // commands seen while command_watch is set
  int     last_channel = 7;
  int     last_die_index [8] = '{default: 3};
  longint last_hint_cycle = -10;
  longint ports_open_cycle = 0;
  longint host_busy_cycle = 0;          // last cycle with a host request offered or outstanding
  int     limit_bound = 16;             // highest PREFETCH_LIMIT that can be in force in the core
  logic [3:0] read_started [32];        // sectors whose first fill beat was taken
  logic   fill_open = 1'b0;             // a sector is between its first and last beat
  int     fill_beat_index = 0;          // beat of the open sector taken last
  logic   release_armed = 1'b0;         // end the response stall at beat release_beat of release_address
  logic [35:0] release_address = '0;
  int     release_beat = 0;
  longint release_cycle = -1;
  longint release_rsp_cycle = -1;       // first response beat taken after that release
  longint release_last_cycle = -1;      // last beat of release_address taken after that release
  logic   response_held = 1'b0;
  logic [264:0] response_seen = '0;
  int     status_count [4];
  int     response_status_count [4];
  longint last_activity = 0;
  int     fill_beats = 0;
  logic   fill_measure = 1'b0;
  longint fill_first_cycle = -1;
  longint fill_last_cycle = -1;
  int     fill_measured_beats = 0;

  // COUNTERS KEPT BY THE BENCH
  typedef struct packed {
    int     index;
    longint at_cycle;
  } counter_event_t;

  counter_event_t counter_events [$];
  int counter_totals [13];

  function automatic void count_event(input int index);
    counter_event_t item;
    item.index = index;
    item.at_cycle = cycle;
    counter_events.push_back(item);
    counter_totals[index]++;
  endfunction

  function automatic int count_at(input int index, input longint at_cycle);
    int total;
    total = 0;
    foreach (counter_events[position]) begin
      if (counter_events[position].index == index && counter_events[position].at_cycle <= at_cycle) begin
        total++;
      end
    end
    return total;
  endfunction

  function automatic int count_now(input int index);
    return counter_totals[index];
  endfunction

  function automatic logic exact_counter(input int index);
    return index == 0 || index == 6 || index == 7 || index == 8 || index == 9 || index == 12;
  endfunction

  // CORE RESET: PARTNERS AND BENCH STATE
  function automatic void bench_core_reset();
    check_counter_reads(1'b1);
    for (int tag = 0; tag < 32; tag++) begin
      if (tag_busy[tag]) begin
        tag_abandoned[tag] = cycle;
      end
      tag_busy[tag] = 1'b0;
    end
    outstanding = 0;
    outstanding_misses = 0;
    response_open = 1'b0;
    fill_open = 1'b0;
    for (int die = 0; die < 32; die++) begin
      read_valid[die] = 1'b0;
      parked_valid[die] = 1'b0;
      last_valid[die] = 1'b0;
      resume_step[die] = 0;
    end
    error_records.delete();
    hinted.delete();
    claim_until.delete();
    claim_since.delete();
    anchored.delete();
    refresh_cycle.delete();
    refresh_until.delete();
    demand_open.delete();
    for (int die = 0; die < 32; die++) begin
      pause_cycles[die].delete();
    end
    waiting_count.delete();
    filled_cycle.delete();
    fill_flags.delete();
    recent_filled.delete();
    counter_events.delete();
    for (int index = 0; index < 13; index++) begin
      counter_totals[index] = 0;
    end
  endfunction

  // PORTS DURING RESET
  // Port rules that hold in every cycle
  function automatic void check_port_rules();
    logic running;
    running = core_rst_n && !core_in_reset && core_ports_open && cycle > ports_open_cycle + 1;
    if (core_rst_n && cycle == last_hint_cycle + 1 && hint_ready === 1'b1) begin
      fail_rule(0, "hint_ready high in the cycle after a hint transfer");
    end
    if (running && cycle > core_release_cycle + HINT_CLEAR && cycle != last_hint_cycle + 1 && hint_ready !== 1'b1) begin
      fail_rule(1, "hint_ready low outside reset and not after a transfer");
    end

    // With no host request for a while nothing is locked, replayed or read from the banks
    if (outstanding != 0 || host_req_valid === 1'b1) begin
      host_busy_cycle = cycle;
    end
    if (running && cycle - host_busy_cycle > 4 && host_req_ready !== 1'b1) begin
      fail_rule(2, "host_req_ready low with no host request in the block");
    end
    if (running && cycle - host_busy_cycle > 8 && fill_tready !== 1'b1) begin
      fail_rule(3, "fill_tready low with no host request in the block");
    end
    if (response_held && core_rst_n && cycle - core_release_cycle > SETTLE
        && {host_rsp_valid, host_rsp_tag, host_rsp_last, host_rsp_status, host_rsp_data} !== response_seen) begin
      fail_rule(4, "host_rsp changed while host_rsp_valid was high and host_rsp_ready low");
    end
    response_held = core_rst_n && host_rsp_valid === 1'b1 && host_rsp_ready !== 1'b1;
    response_seen = {host_rsp_valid, host_rsp_tag, host_rsp_last, host_rsp_status, host_rsp_data};
  endfunction

  function automatic void check_reset_ports();
    if (!core_rst_n && cycle - core_reset_cycle >= SETTLE) begin
      if (hint_ready !== 1'b0 || host_req_ready !== 1'b0 || fill_tready !== 1'b0) begin
        fail_rule(5, $sformatf("ready asserted during core reset (hint %b, host %b, fill %b)", hint_ready, host_req_ready, fill_tready));
      end
      if (flash_cmd_valid !== 1'b0 || flash_cpl_credit !== 1'b0 || host_rsp_valid !== 1'b0) begin
        fail_rule(6, $sformatf("output valid during core reset (command %b, credit %b, response %b)",
                               flash_cmd_valid, flash_cpl_credit, host_rsp_valid));
      end
    end
  endfunction

  // COMMANDS
  function automatic longint hint_expiry(input longint at_cycle, input logic [15:0] life);
    return at_cycle + 64 * (longint'(life) + 1) + EXPIRY_MARGIN;
  endfunction

  function automatic longint sector_address_key(input int die, input logic [28:0] page, input int sector);
    return sector_key(make_sector_address(page, die[4:0], sector[1:0]));
  endfunction

  // Merges and closed-entry refreshes move the whole entry's deadline, so the page's latest hint bounds it
  function automatic longint page_until(input int die, input logic [28:0] page);
    longint latest;
    longint unsigned key;
    latest = -1;
    for (int sector = 0; sector < 4; sector++) begin
      key = sector_address_key(die, page, sector);
      if (claim_until.exists(key) && claim_until[key] > latest) begin
        latest = claim_until[key];
      end
    end
    return latest;
  endfunction

  function automatic logic page_demand(input int die, input logic [28:0] page);
    for (int sector = 0; sector < 4; sector++) begin
      if (demand_open.exists(sector_address_key(die, page, sector))) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void note_pause(input int die, input int count);
    for (int index = 0; index < count; index++) begin
      pause_cycles[die].push_back(cycle);
    end
    while (pause_cycles[die].size() != 0 && pause_cycles[die][0] < cycle - 8192) begin
      void'(pause_cycles[die].pop_front());
    end
  endfunction

  function automatic int pauses_since(input int die, input longint from_cycle);
    int total;
    total = 0;
    foreach (pause_cycles[die][index]) begin
      if (pause_cycles[die][index] >= from_cycle) begin
        total++;
      end
    end
    return total;
  endfunction

  // Last cycle in which an entry of the page can still be queued: its deadline has passed
  // and the scan has not yet reached it, or the arbiter took it just before the scan did.
  function automatic longint page_live_until(input int die, input logic [28:0] page);
    longint until_cycle;
    until_cycle = page_until(die, page);
    if (until_cycle < 0) begin
      return -1;
    end
    return until_cycle + SCAN_CYCLES + TAKE_CYCLES + pauses_since(die, until_cycle - 2);
  endfunction

  // Every hinted sector of the page that may still be queued can join a demand entry
  function automatic void anchor_page(input int die, input logic [28:0] page);
    longint unsigned key;
    if (page_live_until(die, page) < cycle) begin
      return;
    end
    for (int sector = 0; sector < 4; sector++) begin
      key = sector_address_key(die, page, sector);
      if (claim_until.exists(key)) begin
        anchored[key] = 1'b1;
      end
    end
  endfunction

  function automatic void add_claim(input int die, input logic [28:0] page, input int sector, input longint until_cycle);
    longint unsigned key;
    key = sector_address_key(die, page, sector);
    if (!claim_until.exists(key)) begin
      claim_since[key] = cycle;
    end
    if (!claim_until.exists(key) || claim_until[key] < until_cycle) begin
      claim_until[key] = until_cycle;
    end
    if (page_demand(die, page)) begin
      anchored[key] = 1'b1;
    end
  endfunction

  // A READ's entry was a demand, a live prefetch, or a prefetch that the arbiter took before the
  // scan freed it. A READ refused at admission goes back to its pick register and is taken again,
  // so while a refusal is possible an expired prefetch may still leave.
  function automatic logic sector_wanted(input int die, input logic [28:0] page, input logic [3:0] mask, input int sector);
    longint unsigned key;
    key = sector_address_key(die, page, sector);
    if (waiting_count.exists(key) && waiting_count[key] > 0) begin
      return 1'b1;
    end
    if (demand_open.exists(key) || anchored.exists(key)) begin
      return 1'b1;
    end
    if (!claim_until.exists(key) || claim_since[key] > cycle - JOIN_CYCLES) begin
      return 1'b0;
    end
    if (cycle <= page_live_until(die, page)) begin
      return 1'b1;
    end
    return refusal_cycle[$countones(mask)] >= page_until(die, page);
  endfunction

  // A hint for a sector of the die's read in flight (no CANCEL) or of its suspended read only refreshes it
  function automatic logic hint_refreshes_read(input int die, input logic [28:0] page, input int sector);
    if (read_valid[die] && read_page[die] == page && read_mask[die][sector] && !read_cancel_out[die] && !read_final[die]) begin
      return 1'b1;
    end
    return parked_valid[die] && parked_page[die] == page && parked_mask[die][sector];
  endfunction

  function automatic void note_refusal_risk();
    int promised;
    logic [3:0] expected;
    promised = (fill_open ? 1 : 0) + (outstanding < 16 ? outstanding : 16);
    for (int die = 0; die < 32; die++) begin
      if (read_valid[die]) begin
        expected = read_mask[die] & ~read_started[die];
        if (read_final[die]) begin
          expected = expected & read_final_mask[die];
        end
        promised += $countones(expected);
      end
    end
    for (int count = 1; count <= 4; count++) begin
      if (promised + count > limit_floor) begin
        refusal_cycle[count] = cycle;
      end
    end
  endfunction

  // A read is a demand read when a host request for one of its sectors has waited
  // longer than the lookup pipeline on a sector that was not buffered when it arrived.
  function automatic logic read_has_waiter(input int die);
    logic [35:0] address;
    for (int tag = 0; tag < 32; tag++) begin
      if (tag_busy[tag] && tag_address[tag][6:2] == die[4:0] && tag_address[tag][35:7] == read_page[die]
          && read_mask[die][tag_address[tag][1:0]] && cycle - tag_cycle[tag] > GRACE) begin
        address = tag_address[tag];
        if (!(filled_cycle.exists(sector_key(address)) && filled_cycle[sector_key(address)] <= tag_cycle[tag])) begin
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  // The suspended read carries a demand mark once a request for one of its sectors has reached it
  function automatic logic parked_has_waiter(input int die);
    logic [35:0] address;
    if (!parked_valid[die]) begin
      return 1'b0;
    end
    for (int tag = 0; tag < 32; tag++) begin
      address = tag_address[tag];
      if (tag_busy[tag] && address[6:2] == die[4:0] && address[35:7] == parked_page[die] && parked_mask[die][address[1:0]]
          && cycle - tag_cycle[tag] > GRACE) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Some request on the die waits for a sector that the die's current read does not bring
  function automatic logic demand_waiting(input int die);
    for (int tag = 0; tag < 32; tag++) begin
      if (tag_busy[tag] && tag_address[tag][6:2] == die[4:0] && tag_cycle[tag] < cycle
          && !(read_valid[die] && tag_address[tag][35:7] == read_page[die] && read_mask[die][tag_address[tag][1:0]])) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic logic request_for_read(input int die, input logic [28:0] page, input logic [3:0] mask);
    for (int tag = 0; tag < 32; tag++) begin
      if (tag_busy[tag] && tag_address[tag][6:2] == die[4:0] && tag_address[tag][35:7] == page && mask[tag_address[tag][1:0]]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Prefetch admission, checked only while no host request can lock a slot or make a demand
  function automatic void check_admission(input int die, input logic [3:0] mask);
    int promised;
    if (cycle - host_busy_cycle <= 50 || demand_open.size() != 0) begin
      return;
    end
    promised = $countones(mask) + (fill_open ? 1 : 0);
    for (int other = 0; other < 32; other++) begin
      if (read_valid[other]) begin
        logic [3:0] expected;
        expected = read_mask[other] & ~read_started[other];
        if (read_final[other]) begin
          expected = expected & read_final_mask[other];
        end
        promised += $countones(expected);
      end
    end
    if (promised > limit_bound) begin
      fail($sformatf("prefetch on die %0d takes the buffer to %0d sectors, above PREFETCH_LIMIT %0d", die, promised, limit_bound));
    end
  endfunction

  function automatic void start_tracked_read(input int die, input logic [28:0] page, input logic [3:0] mask, input logic demand,
                                            input logic resumed);
    read_valid[die] = 1'b1;
    read_page[die] = page;
    read_mask[die] = mask;
    read_final[die] = 1'b0;
    read_filled[die] = '0;
    read_started[die] = '0;
    read_suspend_out[die] = 1'b0;
    read_cancel_out[die] = 1'b0;
    read_error_index[die] = -1;
    last_valid[die] = 1'b1;
    last_page[die] = page;
    last_mask[die] = mask;
    read_demand[die] = demand || read_has_waiter(die);
    for (int sector = 0; sector < 4; sector++) begin
      if (mask[sector]) begin
        longint unsigned key;
        key = sector_key(make_sector_address(page, die[4:0], sector[1:0]));
        if (demand_open.exists(key)) begin
          demand_open.delete(key);
        end
        if (!resumed) begin
          claim_until.delete(key);
          claim_since.delete(key);
          anchored.delete(key);
          refresh_cycle.delete(key);
        end
        if (read_count.exists(key)) begin
          read_count[key]++;
        end else begin
          read_count[key] = 1;
        end
      end
    end
  endfunction

  function automatic void retire_read(input int die);
    int waiters;
    waiters = 0;
    for (int tag = 0; tag < 32; tag++) begin
      if (tag_busy[tag] && tag_address[tag][6:2] == die[4:0]) begin
        waiters++;
      end
    end
    note_pause(die, 1 + waiters);
    if (resume_step[die] == 2) begin
      resume_step[die] = 3;
    end
    read_valid[die] = 1'b0;
    read_retire_cycle[die] = cycle;
    if (read_error_index[die] >= 0) begin
      foreach (error_records[index]) begin
        if (error_records[index].die == die[4:0] && error_records[index].retire_cycle < 0) begin
          error_records[index].retire_cycle = cycle;
        end
      end
    end
  endfunction

  function automatic void observe_command();
    int die;
    logic [28:0] page;
    logic [3:0] mask;
    if (flash_cmd_valid !== 1'b1 || !core_rst_n) begin
      return;
    end
    die = int'(flash_cmd_die);
    page = flash_cmd_page;
    mask = flash_cmd_mask;
    $display("TRACE %0d CMD %0d %0d %h %h", cycle, flash_cmd_op, die, page, mask);
    op_count[flash_cmd_op]++;
    last_activity = cycle;
    if (order_watch) begin
      order_die.push_back(die);
    end
    if (command_watch) begin
      watched_command_t item;
      item.at_cycle = cycle;
      item.op = flash_cmd_op;
      item.die = die[4:0];
      item.page = page;
      item.mask = mask;
      watched.push_back(item);
    end
    last_channel = die % 8;
    last_die_index[die % 8] = die / 8;
    // A demand READ may go ahead of a due RESUME, unless a request waits on the suspended read
    if (resume_step[die] == 3 && flash_cmd_op == OP_READ && request_for_read(die, page, mask) && !parked_has_waiter(die)) begin
      resume_step[die] = 2;
    end else if (resume_step[die] == 3 && flash_cmd_op != OP_RESUME) begin
      fail($sformatf("die %0d sent op %0d page %h where RESUME of its suspended read was due", die, flash_cmd_op, page));
    end
    if (resume_step[die] == 1 && flash_cmd_op == OP_READ) begin
      if (!request_for_read(die, page, mask)) begin
        fail($sformatf("READ on die %0d page %h after SUSPENDED is not a demand read", die, page));
      end
      resume_step[die] = 2;
    end
    if (flash_cmd_op == OP_RESUME) begin
      resume_step[die] = 0;
    end
    case (flash_cmd_op)
      OP_READ, OP_RESUME: begin
        if (read_valid[die]) begin
          fail($sformatf("%s on die %0d before its read of page %h retired", flash_cmd_op == OP_READ ? "READ" : "RESUME", die, read_page[die]));
        end
        check_admission(die, mask);
        if (mask == '0) begin
          fail($sformatf("command with an empty mask on die %0d", die));
        end
        if (flash_cmd_op == OP_READ) begin
          count_event(6);
          for (int sector = 0; sector < 4; sector++) begin
            if (mask[sector] && !sector_wanted(die, page, mask, sector)) begin
              fail($sformatf("READ die %0d page %h sector %0d that no live hint or demand asked for", die, page, sector));
            end
          end
          start_tracked_read(die, page, mask, 1'b0, 1'b0);
        end else begin
          if (!parked_valid[die] || parked_page[die] != page || parked_mask[die] != mask) begin
            fail($sformatf("RESUME on die %0d page %h without a matching SUSPENDED read", die, page));
          end
          parked_valid[die] = 1'b0;
          start_tracked_read(die, page, mask, 1'b0, 1'b1);
        end
      end
      default: begin
        logic is_suspend;
        is_suspend = (flash_cmd_op == OP_SUSPEND);
        count_event(is_suspend ? 7 : 8);
        if (!last_valid[die] || last_page[die] != page || last_mask[die] != mask) begin
          fail($sformatf("%s on die %0d page %h mask %h names no read that was sent", is_suspend ? "SUSPEND" : "CANCEL", die, page, mask));
        end else if (!read_valid[die]) begin
          crossed[is_suspend ? 0 : 1]++;
          if (cycle - read_retire_cycle[die] > 40) begin
            fail($sformatf("%s on die %0d page %h long after its read retired", is_suspend ? "SUSPEND" : "CANCEL", die, page));
          end
        end else begin
          if (read_suspend_out[die] || read_cancel_out[die]) begin
            fail($sformatf("%s on die %0d while a %s is outstanding", is_suspend ? "SUSPEND" : "CANCEL", die,
                           read_suspend_out[die] ? "SUSPEND" : "CANCEL"));
          end
          if (read_demand[die] || read_has_waiter(die)) begin
            fail($sformatf("%s on die %0d of a demand read (page %h)", is_suspend ? "SUSPEND" : "CANCEL", die, page));
          end
          if (is_suspend && parked_valid[die]) begin
            fail($sformatf("SUSPEND on die %0d while it holds a suspended read", die));
          end
          if (is_suspend && !demand_waiting(die)) begin
            fail($sformatf("SUSPEND on die %0d with no demand waiting", die));
          end
          if (!is_suspend) begin
            for (int sector = 0; sector < 4; sector++) begin
              longint unsigned key;
              key = sector_address_key(die, page, sector);
              if (mask[sector] && refresh_cycle.exists(key) && refresh_cycle[key] >= cycle - 3) begin
                add_claim(die, page, sector, refresh_until[key]);
              end
            end
          end
          if (read_final[die]) begin
            crossed[is_suspend ? 0 : 1]++;
          end else begin
            if (is_suspend) begin
              read_suspend_out[die] = 1'b1;
            end else begin
              read_cancel_out[die] = 1'b1;
            end
          end
        end
      end
    endcase
  endfunction

  // COMPLETIONS
  function automatic void observe_completion();
    int die;
    if (flash_cpl_valid !== 1'b1 || !core_rst_n) begin
      return;
    end
    die = int'(flash_cpl_die);
    $display("TRACE %0d CPL %0d %0d %h", cycle, die, flash_cpl_status, flash_cpl_mask);
    status_count[flash_cpl_status]++;
    last_activity = cycle;
    if (!read_valid[die]) begin
      fail($sformatf("completion for die %0d with no read in flight", die));
      return;
    end
    if (flash_cpl_status == CPL_SUSPENDED) begin
      resume_step[die] = 1;
      parked_valid[die] = 1'b1;
      parked_page[die] = read_page[die];
      parked_mask[die] = read_mask[die];
      retire_read(die);
      return;
    end
    read_final[die] = 1'b1;
    read_final_mask[die] = flash_cpl_mask;
    read_suspend_out[die] = 1'b0;
    read_cancel_out[die] = 1'b0;
    if (flash_cpl_status == CPL_ERROR && (read_mask[die] & ~flash_cpl_mask) != '0) begin
      error_record_t record;
      record.die = die[4:0];
      record.page = read_page[die];
      record.failed = read_mask[die] & ~flash_cpl_mask;
      record.error_cycle = cycle;
      record.retire_cycle = -1;
      error_records.push_back(record);
      read_error_index[die] = error_records.size() - 1;
    end
    if ((read_filled[die] & flash_cpl_mask) == flash_cpl_mask) begin
      retire_read(die);
    end
  endfunction

  // FILL
  function automatic void observe_fill();
    longint unsigned key;
    int die;
    if (!(fill_tvalid === 1'b1 && fill_tready === 1'b1) || !core_rst_n) begin
      return;
    end
    fill_beats++;
    last_activity = cycle;
    if (!fill_open) begin
      fill_open = 1'b1;
      fill_beat_index = 0;
      $display("TRACE %0d FILLSTART %h", cycle, fill_address);
      if (read_valid[fill_tid] && read_page[fill_tid] == fill_address[35:7]) begin
        read_started[fill_tid][fill_address[1:0]] = 1'b1;
      end
    end else begin
      fill_beat_index++;
    end
    // A directed test may end its response stall at a chosen beat of a chosen sector. The ready set here
    // reaches the port at this same edge, because the drivers run after the observers.
    if (release_armed && fill_address == release_address && fill_beat_index == release_beat) begin
      release_armed = 1'b0;
      release_cycle = cycle;
      stall_hold = 1'b0;
    end
    if (fill_tlast === 1'b1) begin
      fill_open = 1'b0;
    end
    if (fill_measure) begin
      if (fill_first_cycle < 0) begin
        fill_first_cycle = cycle;
      end
      fill_last_cycle = cycle;
      fill_measured_beats++;
      if (fill_measured_beats == 8 * BEATS) begin
        fill_measure = 1'b0;
      end
    end
    if (fill_tlast !== 1'b1) begin
      return;
    end
    if (release_cycle >= 0 && release_last_cycle < 0 && fill_address == release_address) begin
      release_last_cycle = cycle;
    end
    key = sector_key(fill_address);
    die = int'(fill_tid);
    $display("TRACE %0d FILL %h %0d", cycle, fill_address, fill_tuser[2]);
    count_event(12);
    filled_cycle[key] = cycle;
    if (fill_flags.exists(key)) begin
      fill_flags[key] = fill_flags[key] | (fill_tuser[2] ? 2 : 1);
    end else begin
      fill_flags[key] = fill_tuser[2] ? 2 : 1;
    end
    recent_filled.push_back(fill_address);
    if (recent_filled.size() > 12) begin
      void'(recent_filled.pop_front());
    end
    if (!read_valid[die] || read_page[die] != fill_address[35:7]) begin
      fail($sformatf("fill of %h on die %0d, which has no such read", fill_address, die));
      return;
    end
    read_filled[die][fill_address[1:0]] = 1'b1;
    if (read_final[die] && (read_filled[die] & read_final_mask[die]) == read_final_mask[die]) begin
      retire_read(die);
    end
  endfunction

  // HOST RESPONSES
  function automatic logic read_failed_allowed(input int tag);
    logic [35:0] address;
    address = tag_address[tag];
    foreach (error_records[index]) begin
      if (error_records[index].die == address[6:2] && error_records[index].page == address[35:7]
          && error_records[index].failed[address[1:0]]
          && (error_records[index].retire_cycle < 0 || tag_cycle[tag] <= error_records[index].retire_cycle + GRACE)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void observe_response();
    int tag;
    int beat;
    logic [35:0] address;
    longint unsigned key;
    logic [255:0] expected;
    if (!(host_rsp_valid === 1'b1 && host_rsp_ready === 1'b1)) begin
      return;
    end
    tag = int'(host_rsp_tag);
    if (!core_rst_n || (tag_abandoned[tag] >= 0 && cycle - tag_abandoned[tag] < SETTLE)) begin
      return;
    end
    if (release_cycle >= 0 && release_rsp_cycle < 0) begin
      release_rsp_cycle = cycle;
    end
    last_activity = cycle;
    if (!tag_busy[tag]) begin
      fail($sformatf("response for tag %0d, which is not outstanding", tag));
      return;
    end
    if (response_open && response_tag != tag[4:0]) begin
      fail($sformatf("response beat for tag %0d inside the response of tag %0d", tag, response_tag));
    end
    beat = tag_first_beat[tag] ? 1 : 0;
    address = tag_address[tag];
    key = sector_key(address);
    $display("TRACE %0d RSP %0d %0d %0d %h", cycle, tag, beat, host_rsp_status, host_rsp_data);
    if (host_rsp_last !== beat[0]) begin
      fail($sformatf("tag %0d beat %0d with last = %b", tag, beat, host_rsp_last));
    end
    if (tag_measure[tag]) begin
      if (response_first_cycle < 0) begin
        response_first_cycle = cycle;
      end
      response_last_cycle = cycle;
      response_measured_beats++;
    end
    if (beat == 0) begin
      longint latency;
      latency = cycle - tag_cycle[tag];
      if (latency > max_latency) begin
        max_latency = latency;
      end
      tag_status[tag] = host_rsp_status;
      response_status_count[host_rsp_status]++;
      if (host_rsp_status != RSP_OK) begin
        count_event(11);
      end
      case (host_rsp_status)
        RSP_OK: begin
          if (!(fill_flags.exists(key) && fill_flags[key][0])) begin
            fail($sformatf("tag %0d answered OK for %h, which was never filled without error", tag, address));
          end
        end
        RSP_DATA_ERROR: begin
          if (!(fill_flags.exists(key) && fill_flags[key][1])) begin
            fail($sformatf("tag %0d answered DATA_ERROR for %h, which was never filled with its error flag", tag, address));
          end
        end
        RSP_READ_FAILED: begin
          if (!read_failed_allowed(tag)) begin
            fail($sformatf("tag %0d answered READ_FAILED for %h without an ERROR completion that left it out", tag, address));
          end
        end
        default: begin
          fail($sformatf("tag %0d answered with the reserved status", tag));
        end
      endcase
      tag_first_beat[tag] = 1'b1;
      tag_answer[tag] = cycle;
      response_open = 1'b1;
      response_tag = tag[4:0];
    end else begin
      if (host_rsp_status != tag_status[tag]) begin
        fail($sformatf("tag %0d status %0d on the second beat, %0d on the first", tag, host_rsp_status, tag_status[tag]));
      end
      tag_busy[tag] = 1'b0;
      response_open = 1'b0;
      outstanding--;
      responses_seen++;
      if (tag_miss[tag]) begin
        outstanding_misses--;
      end
      if (waiting_count.exists(key)) begin
        waiting_count[key]--;
      end
      if (waiting_count.exists(key) && waiting_count[key] == 0 && demand_open.exists(key)) begin
        demand_open.delete(key);
      end
    end
    if (host_rsp_status == RSP_READ_FAILED) begin
      expected = '0;
    end else begin
      expected = sector_beat(address, 2 * int'(tag_line[tag]) + beat);
    end
    if (host_rsp_data !== expected) begin
      fail($sformatf("tag %0d beat %0d data for %h line %0d: got %h expected %h", tag, beat, address, tag_line[tag],
                     host_rsp_data, expected));
    end
  endfunction

  // HOST REQUESTS
  function automatic void observe_request();
    int tag;
    longint unsigned key;
    if (!(host_req_valid === 1'b1 && host_req_ready === 1'b1)) begin
      return;
    end
    if (!core_rst_n) begin
      return;
    end
    tag = int'(host_req_tag);
    if (tag_busy[tag]) begin
      fail($sformatf("bench reused tag %0d", tag));
    end
    tag_busy[tag] = 1'b1;
    tag_address[tag] = host_req_addr[41:6];
    tag_line[tag] = host_req_addr[5:0];
    tag_cycle[tag] = cycle;
    tag_first_beat[tag] = 1'b0;
    tag_answer[tag] = -1;
    tag_abandoned[tag] = -1;
    tag_measure[tag] = request_measure;
    tag_miss[tag] = presented_miss;
    if (presented_miss) begin
      outstanding_misses++;
    end
    outstanding++;
    count_event(9);
    last_activity = cycle;
    key = sector_key(host_req_addr[41:6]);
    demand_open[key] = cycle;
    note_pause(int'(host_req_addr[12:8]), 2);
    anchor_page(int'(host_req_addr[12:8]), host_req_addr[41:13]);
    if (read_valid[host_req_addr[12:8]] && read_cancel_out[host_req_addr[12:8]] && read_page[host_req_addr[12:8]] == host_req_addr[41:13]
        && read_mask[host_req_addr[12:8]][host_req_addr[7:6]]) begin
      cancel_races++;
    end
    if (waiting_count.exists(key)) begin
      waiting_count[key]++;
    end else begin
      waiting_count[key] = 1;
    end
    if (request_measure) begin
      if (request_first_cycle < 0) begin
        request_first_cycle = cycle;
      end
      request_last_cycle = cycle;
      request_measured++;
    end
    $display("TRACE %0d REQ %0d %h %0d", cycle, tag, host_req_addr[41:6], host_req_addr[5:0]);
  endfunction

  // HINTS
  function automatic void observe_hint();
    logic [35:0] address;
    int die;
    logic [28:0] page;
    int sector;
    longint until_cycle;
    if (!(hint_valid === 1'b1 && hint_ready === 1'b1)) begin
      return;
    end
    if (!core_rst_n) begin
      return;
    end
    address = hint_data[35:0];
    die = int'(address[6:2]);
    page = address[35:7];
    sector = int'(address[1:0]);
    last_hint_cycle = cycle;
    count_event(0);
    last_activity = cycle;
    hinted[sector_key(address)] = cycle;
    note_pause(die, 1);
    until_cycle = hint_expiry(cycle, hint_data[63:48]);
    if (hint_refreshes_read(die, page, sector)) begin
      refresh_cycle[sector_key(address)] = cycle;
      refresh_until[sector_key(address)] = until_cycle;
    end else begin
      add_claim(die, page, sector, until_cycle);
    end
    if (hint_measure) begin
      if (hint_first_cycle < 0) begin
        hint_first_cycle = cycle;
      end
      hint_last_cycle = cycle;
      hint_measured++;
    end
    $display("TRACE %0d HINT %h %0d %0d %0d", cycle, address, hint_data[43:36], hint_data[47:44], hint_data[63:48]);
  endfunction

  // STIMULUS
  function automatic logic [63:0] make_hint(input logic [4:0] die, input logic [28:0] page, input logic [1:0] sector,
                                            input logic [7:0] id, input logic [3:0] priority_value, input logic [15:0] life);
    return {life, priority_value, id, make_sector_address(page, die, sector)};
  endfunction

  function automatic int pick_die(input logic [31:0] dies);
    int die;
    die = random_below(32);
    for (int step = 0; step < 32; step++) begin
      if (dies[(die + step) % 32]) begin
        return (die + step) % 32;
      end
    end
    return 0;
  endfunction

  function automatic void drive_hint();
    logic [63:0] next;
    if (hint_valid === 1'b1 && hint_ready !== 1'b1) begin
      return;
    end
    if (hint_queue.size() != 0) begin
      hint_valid <= 1'b1;
      hint_data <= hint_queue.pop_front();
      return;
    end
    if (hint_on && hint_gap == 0) begin
      int die;
      int page;
      int sector;
      int priority_value;
      int life;
      die = pick_die(hint_dies);
      page = hint_page_base + random_below(hint_pages);
      sector = random_below(4);
      priority_value = random_below(priority_max + 1);
      life = random_range(life_min, life_max);
      next = make_hint(die[4:0], page, sector, hint_id, priority_value, life);
      hint_id++;
      hint_valid <= 1'b1;
      hint_data <= next;
      hint_gap = random_range(hint_gap_min, hint_gap_max);
      return;
    end
    if (hint_gap > 0) begin
      hint_gap--;
    end
    hint_valid <= 1'b0;
  endfunction

  function automatic int free_tag();
    int start;
    start = random_below(32);
    for (int step = 0; step < 32; step++) begin
      if (!tag_busy[(start + step) % 32] && !(host_req_valid === 1'b1 && int'(host_req_tag) == (start + step) % 32)) begin
        return (start + step) % 32;
      end
    end
    return -1;
  endfunction

  logic presented_miss = 1'b0;
  int   tag_order [$];              // tags for the next queued requests, in order

  function automatic void drive_request();
    int tag;
    host_item_t item;
    logic miss;
    if (host_req_valid === 1'b1 && host_req_ready !== 1'b1) begin
      return;
    end
    presented_miss = 1'b0;
    tag = free_tag();
    if (tag_order.size() != 0 && host_queue.size() != 0) begin
      tag = tag_busy[tag_order[0]] ? -1 : tag_order[0];
    end
    if (tag >= 0 && host_queue.size() != 0) begin
      if (tag_order.size() != 0) begin
        void'(tag_order.pop_front());
      end
      item = host_queue.pop_front();
      host_req_valid <= 1'b1;
      host_req_addr <= {item.address, item.line};
      host_req_tag <= tag[4:0];
      return;
    end
    if (host_on && host_gap == 0 && tag >= 0) begin
      miss = random_below(100) >= host_hit_percent || recent_filled.size() == 0;
      if (miss && outstanding_misses >= host_miss_cap) begin
        miss = 1'b0;
      end
      if (!miss && recent_filled.size() != 0) begin
        item.address = recent_filled[random_below(recent_filled.size())];
      end else begin
        int die;
        int page;
        die = pick_die(host_dies);
        if (random_below(2) == 0) begin
          page = hint_page_base + random_below(hint_pages);
        end else begin
          page = 29'h100000 + random_below(4096);
        end
        item.address = make_sector_address(page, die[4:0], random_below(4));
        presented_miss = 1'b1;
      end
      if (!presented_miss || outstanding_misses < host_miss_cap) begin
        item.line = random_below(64);
        host_req_valid <= 1'b1;
        host_req_addr <= {item.address, item.line};
        host_req_tag <= tag[4:0];
        host_gap = random_range(host_gap_min, host_gap_max);
        return;
      end
      presented_miss = 1'b0;
    end
    if (host_gap > 0) begin
      host_gap--;
    end
    host_req_valid <= 1'b0;
  endfunction

  function automatic void drive_response_ready();
    if (stall_hold) begin
      host_rsp_ready <= 1'b0;
    end else if (stall_left > 0) begin
      stall_left--;
      host_rsp_ready <= 1'b0;
    end else if (stall_percent > 0 && random_below(100) < stall_percent) begin
      stall_left = random_below(stall_burst + 1);
      host_rsp_ready <= 1'b0;
    end else begin
      host_rsp_ready <= 1'b1;
    end
  endfunction

  // CORE CLOCK
  always @(posedge core_clk) begin
    cycle++;
    if (!core_rst_n) begin
      if (!core_in_reset) begin
        core_in_reset = 1'b1;
        core_reset_cycle = cycle;
        core_ports_open = 1'b0;
        $display("TRACE %0d RESET CORE 1", cycle);
        bench_core_reset();
      end
    end else if (core_in_reset) begin
      core_in_reset = 1'b0;
      core_release_cycle = cycle;
      $display("TRACE %0d RESET CORE 0", cycle);
    end
    if (!core_in_reset && !core_ports_open && (hint_ready === 1'b1 || host_req_ready === 1'b1)) begin
      core_ports_open = 1'b1;
      ports_open_cycle = cycle;
    end
    if (!core_in_reset && !core_ports_open && ring_rst_n && !open_checked
        && cycle - (core_release_cycle > ring_release_core_cycle ? core_release_cycle : ring_release_core_cycle) > OPEN_CYCLES) begin
      open_checked = 1'b1;
      fail("hint_ready and host_req_ready still low 80 ns after the reset ended");
    end
    if (core_in_reset) begin
      open_checked = 1'b0;
    end

    check_reset_ports();
    check_port_rules();
    observe_command();
    observe_completion();
    observe_fill();
    observe_response();
    observe_request();
    observe_hint();

    note_refusal_risk();

    drive_hint();
    drive_request();
    drive_response_ready();
    check_counter_reads(1'b0);

    if (cycle - watchdog_start > watchdog_cycles) begin
      fail($sformatf("watchdog after %0d cycles of test %s", cycle - watchdog_start, test_name));
      $display("BENCH FAIL");
      $finish;
    end
  end

  // RING MASTER
  typedef struct packed {
    logic [47:0] packet;
    logic        forward;   // another node's packet or a response: comes back unchanged
    logic        internal;  // ID read after a ring reset, checked here
  } ring_item_t;

  typedef struct packed {
    logic [1:0]  status;
    logic [31:0] value;
    logic        lost;
  } ring_result_t;

  typedef struct {
    logic [7:0]  address;
    logic [1:0]  status;
    logic [31:0] value;
    longint      request_cycle;
    longint      response_cycle;
    real         arrival_time;
    real         response_time;
  } counter_read_t;

  ring_item_t    ring_queue [$];
  counter_read_t counter_reads [$];
  logic        ring_busy = 1'b0;
  ring_result_t ring_results [$];
  ring_item_t  ring_current;
  int          ring_wait = 0;
  longint      ring_sent_ring_cycle = 0;
  longint      ring_sent_cycle = 0;
  real         ring_sent_time = 0.0;
  int          ring_limit = 300;

  function automatic void ring_finish(input logic lost, input logic [47:0] packet);
    ring_busy = 1'b0;
    if (ring_current.internal) begin
      if (!lost && (packet[45:44] != RING_OK || packet[31:0] != ID_VALUE)) begin
        fail($sformatf("ID read in the first ring cycle after reset answered %h", packet));
      end
    end else begin
      ring_result_t result;
      result.status = packet[45:44];
      result.value = packet[31:0];
      result.lost = lost;
      ring_results.push_back(result);
    end
  endfunction

  function automatic void ring_check(input logic [47:0] packet);
    logic [47:0] sent;
    sent = ring_current.packet;

    // Latency: a counter read waits for the core, everything else passes in one ring cycle
    if (!sent[47] && !sent[46] && sent[43:40] == NODE_ID && sent[39:32] >= 8'h10 && sent[39:32] <= 8'h1c) begin
      if (packet[45:44] == RING_OK && !core_edge_near(ring_sent_time - RING_EDGE_NS, $realtime) ? ring_wait != RING_COUNTER
                                                                                              : ring_wait > RING_COUNTER) begin
        fail($sformatf("counter read %h answered after %0d ring cycles", sent, ring_wait));
      end
    end else if (ring_wait != RING_FORWARD) begin
      fail($sformatf("ring packet %h came back after %0d ring cycles", sent, ring_wait));
    end
    if (ring_current.forward) begin
      if (packet !== sent) begin
        fail($sformatf("ring forwarded %h as %h", sent, packet));
      end
      ring_finish(1'b0, packet);
      return;
    end
    if (packet[47] !== 1'b1 || packet[46] !== sent[46] || packet[43:40] !== sent[43:40] || packet[39:32] !== sent[39:32]) begin
      fail($sformatf("ring response %h does not answer request %h", packet, sent));
    end
    if (sent[46] && packet[31:0] !== sent[31:0]) begin
      fail($sformatf("ring write response %h does not echo %h", packet, sent));
    end
    if (packet[45:44] != RING_OK && packet[31:0] !== '0 && !sent[46]) begin
      fail($sformatf("ring error response %h carries data", packet));
    end
    $display("TRACE %0d RING %0d %h %0d %h %0d", cycle, sent[46], sent[39:32], packet[45:44], packet[31:0], ring_sent_cycle);
    if (!sent[46] && sent[39:32] >= 8'h10 && sent[39:32] <= 8'h1c) begin
      counter_read_t read;
      read.address = sent[39:32];
      read.status = packet[45:44];
      read.value = packet[31:0];
      read.request_cycle = ring_sent_cycle;
      read.response_cycle = cycle;
      read.arrival_time = ring_sent_time + 10.0;
      read.response_time = $realtime;
      counter_reads.push_back(read);
    end
    ring_finish(1'b0, packet);
  endfunction

  // Back-to-back packets, one per ring cycle, outside the one-transaction master
  logic        ring_direct = 1'b0;
  logic [47:0] ring_stream [$];
  logic [47:0] ring_seen [$];

  always @(posedge ring_clk) begin
    ring_cycle++;
    if (ring_direct) begin
      ring_in_valid <= 1'b0;
      if (ring_stream.size() != 0) begin
        ring_in_valid <= 1'b1;
        ring_in_data <= ring_stream.pop_front();
      end
      if (ring_out_valid === 1'b1) begin
        ring_seen.push_back(ring_out_data);
      end
    end else if (!ring_rst_n) begin
      ring_in_valid <= 1'b0;
      if (!ring_in_reset) begin
        ring_in_reset = 1'b1;
        ring_reset_cycle = ring_cycle;
        $display("TRACE %0d RESET RING 1", cycle);
      end
      if (ring_cycle - ring_reset_cycle >= RING_SETTLE && ring_out_valid !== 1'b0) begin
        fail_rule(7, "ring_out_valid during ring reset");
      end
      if (ring_busy) begin
        ring_finish(1'b1, '0);
      end
    end else begin
      ring_in_valid <= 1'b0;
      if (ring_in_reset) begin
        ring_in_reset = 1'b0;
        ring_release_cycle = ring_cycle;
        ring_release_core_cycle = cycle;
        $display("TRACE %0d RESET RING 0", cycle);
      end
      if (ring_out_valid === 1'b1) begin
        if (!ring_busy || ring_wait == 0) begin
          if (ring_cycle - ring_release_cycle > RING_SETTLE) begin
            fail($sformatf("ring packet %h with no transaction open", ring_out_data));
          end
        end else begin
          ring_check(ring_out_data);
        end
      end else if (ring_busy) begin
        ring_wait++;
        if (ring_sent_ring_cycle - ring_release_cycle <= RING_IGNORE && ring_wait > 20) begin
          ring_finish(1'b1, '0);
        end else if (ring_wait > ring_limit) begin
          begin
            fail($sformatf("ring request %h never answered", ring_current.packet));
            ring_finish(1'b1, '0);
          end
        end
      end
      if (!ring_busy && ring_queue.size() != 0) begin
        ring_current = ring_queue.pop_front();
        ring_in_valid <= 1'b1;
        ring_in_data <= ring_current.packet;
        ring_busy = 1'b1;
        ring_wait = 0;
        ring_sent_ring_cycle = ring_cycle;
        ring_sent_cycle = cycle;
        ring_sent_time = $realtime;
      end
    end
  end

  // COUNTER READS AGAINST THE BENCH COUNTS
  function automatic logic core_edge_near(input real from_time, input real to_time);
    foreach (core_edges[index]) begin
      if (core_edges[index] >= from_time && core_edges[index] <= to_time) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Status follows the core reset as the ring side sees it. Near an edge either answer is allowed.
  function automatic void check_counter_reads(input logic settle_all);
    counter_read_t read;
    int index;
    int low;
    int high;
    while (counter_reads.size() != 0 && (settle_all || counter_reads[0].response_cycle + COUNTER_SLACK < cycle)) begin
      read = counter_reads.pop_front();
      index = int'(read.address) - 16;
      if (read.status == RING_CORE_IN_RESET && read.value != 0) begin
        fail($sformatf("counter %h answered CORE_IN_RESET with data %h", read.address, read.value));
      end
      if (core_edge_near(read.arrival_time - RING_EDGE_NS, read.response_time)) begin
        continue;
      end
      if (read.status == RING_CORE_IN_RESET) begin
        if (core_rst_n_at(read.arrival_time)) begin
          fail($sformatf("counter %h read with the core running answered CORE_IN_RESET", read.address));
        end
        continue;
      end
      if (read.status != RING_OK) begin
        fail($sformatf("counter %h read answered status %0d", read.address, read.status));
        continue;
      end
      if (!core_rst_n_at(read.arrival_time)) begin
        fail($sformatf("counter %h read during core reset answered OK", read.address));
        continue;
      end
      if (exact_counter(index) || index == 11) begin
        low = count_at(index, read.request_cycle - COUNTER_SLACK);
        high = count_at(index, read.response_cycle + COUNTER_SLACK);
        if (index == 11) begin
          high = high + 32;
        end
        if (int'(read.value) < low || int'(read.value) > high) begin
          fail($sformatf("counter %h = %0d, bench counted %0d to %0d", read.address, read.value, low, high));
        end
      end
    end
  endfunction

  // Level of core_rst_n at a past time, from the recorded edges
  function automatic logic core_rst_n_at(input real at_time);
    logic level;
    level = 1'b0;
    foreach (core_edges[index]) begin
      if (core_edges[index] <= at_time) begin
        level = core_levels[index];
      end
    end
    return level;
  endfunction

  // TEST PROGRAM HELPERS
  task automatic wait_cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic wait_ring_cycles(input int count);
    repeat (count) @(negedge ring_clk);
  endtask

  function automatic logic [47:0] ring_packet(input logic write, input logic [3:0] node, input logic [7:0] address, input logic [31:0] data);
    return {1'b0, write, 2'b00, node, address, data};
  endfunction

  task automatic ring_post(input logic [47:0] packet, input logic forward);
    ring_item_t item;
    item.packet = packet;
    item.forward = forward;
    item.internal = 1'b0;
    ring_queue.push_back(item);
  endtask

  task automatic ring_wait_done(output logic [1:0] status, output logic [31:0] value, output logic lost);
    ring_result_t result;
    int timeout;
    timeout = 0;
    while (ring_results.size() == 0) begin
      @(negedge core_clk);
      timeout++;
      if (timeout > 20000) begin
        fail("ring master stuck");
        status = '0;
        value = '0;
        lost = 1'b1;
        return;
      end
    end
    result = ring_results.pop_front();
    status = result.status;
    value = result.value;
    lost = result.lost;
  endtask

  task automatic ring_access(input logic write, input logic [7:0] address, input logic [31:0] data,
                             output logic [1:0] status, output logic [31:0] value);
    logic lost;
    for (int attempt = 0; attempt < 4; attempt++) begin
      ring_post(ring_packet(write, NODE_ID, address, data), 1'b0);
      ring_wait_done(status, value, lost);
      if (!lost) begin
        return;
      end
    end
    fail($sformatf("ring access to %h lost four times", address));
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [31:0] data);
    logic [1:0] status;
    logic [31:0] value;
    ring_access(1'b1, address, data, status, value);
    if (status != RING_OK) begin
      fail($sformatf("ring write %h answered status %0d", address, status));
    end
  endtask

  task automatic ring_expect(input logic [7:0] address, input logic [1:0] status_expected, input logic [31:0] value_expected);
    logic [1:0] status;
    logic [31:0] value;
    ring_access(1'b0, address, 32'h0, status, value);
    if (status != status_expected || value !== value_expected) begin
      fail($sformatf("ring read %h gave status %0d value %h, expected %0d %h", address, status, value, status_expected, value_expected));
    end
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [1:0] status, output logic [31:0] value);
    ring_access(1'b0, address, 32'h0, status, value);
  endtask

  // The configuration copy crosses both synchronizers and returns an acknowledge.
  function automatic int effective_limit(input logic [4:0] limit);
    return (limit == 0 || limit > 16) ? 16 : int'(limit);
  endfunction

  task automatic configure(input logic [3:0] control, input logic [4:0] limit);
    if (effective_limit(limit) > limit_bound) begin
      limit_bound = effective_limit(limit);
    end
    if (effective_limit(limit) < limit_floor) begin
      limit_floor = effective_limit(limit);
    end
    ring_write(REG_CTRL, {28'h0, control});
    ring_write(REG_PREFETCH_LIMIT, {27'h0, limit});
    wait_ring_cycles(9);
    limit_bound = effective_limit(limit);
    limit_floor = effective_limit(limit);
    $display("TRACE %0d CONFIG %h %h", cycle, control, limit);
  endtask

  task automatic wait_ports_open(input string context_name);
    int timeout;
    timeout = 0;
    while (!(core_ports_open && core_rst_n && ring_rst_n)) begin
      @(negedge core_clk);
      timeout++;
      if (timeout > 2000) begin
        fail($sformatf("ports still closed %0d cycles after reset (%s)", timeout, context_name));
        return;
      end
    end
  endtask

  // After a ring reset an ID read waits at the master, so it goes out in the first ring cycle.
  task automatic reset_pins(input logic core, input logic ring, input real length_ns);
    ring_item_t item;
    if (core) core_rst_n = 1'b0;
    if (ring) ring_rst_n = 1'b0;
    if (ring) limit_bound = 16;
    #(length_ns);
    if (ring) begin
      item.packet = ring_packet(1'b0, NODE_ID, REG_ID, 32'h0);
      item.forward = 1'b0;
      item.internal = 1'b1;
      ring_queue.push_front(item);
    end
    if (core) core_rst_n = 1'b1;
    if (ring) ring_rst_n = 1'b1;
  endtask

  task automatic start_run();
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(RESET_NS + 7.0);
    ring_rst_n = 1'b1;
    core_rst_n = 1'b1;
    wait_ports_open("power-up");
    ring_expect(REG_ID, RING_OK, ID_VALUE);
    configure(4'hf, 5'd16);
    ring_expect(REG_CTRL, RING_OK, 32'hf);
    ring_expect(REG_PREFETCH_LIMIT, RING_OK, 32'd16);
  endtask

  task automatic stop_traffic();
    hint_on = 1'b0;
    host_on = 1'b0;
    stall_percent = 0;
    stall_hold = 1'b0;
  endtask

  function automatic logic bench_idle();
    logic result;
    result = (outstanding == 0) && hint_queue.size() == 0 && host_queue.size() == 0 && !flash.busy()
             && flash.completion_credits == CPL_CREDITS
             && host_req_valid !== 1'b1 && hint_valid !== 1'b1;
    for (int die = 0; die < 32; die++) begin
      result = result && !read_valid[die] && !parked_valid[die];
    end
    return result;
  endfunction

  task automatic drain(input int quiet_cycles, input int limit, input string context_name);
    int waited;
    stop_traffic();
    waited = 0;
    while (!(bench_idle() && cycle - last_activity >= quiet_cycles)) begin
      @(negedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("not quiet %0d cycles into the drain (%s): %0d tags outstanding, flash busy %b, %0d completion credits",
                       waited, context_name, outstanding, flash.busy(), flash.completion_credits));
        for (int tag = 0; tag < 32; tag++) begin
          if (tag_busy[tag]) begin
            $display("INFO tag %0d waits for %h since cycle %0d", tag, tag_address[tag], tag_cycle[tag]);
          end
        end
        for (int die = 0; die < 32; die++) begin
          if (read_valid[die] || parked_valid[die]) begin
            $display("INFO die %0d read %b page %h final %b filled %h suspended %b", die, read_valid[die],
                     read_page[die], read_final[die], read_filled[die], parked_valid[die]);
          end
        end
        return;
      end
    end
  endtask

  task automatic wait_responses(input int limit, input string context_name);
    int waited;
    waited = 0;
    while (outstanding != 0 || host_queue.size() != 0 || host_req_valid === 1'b1) begin
      @(negedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%0d host requests unanswered after %0d cycles (%s)", outstanding, waited, context_name));
        return;
      end
    end
  endtask

  task automatic check_counters(input string context_name);
    logic [1:0] status;
    logic [31:0] value;
    int accepted;
    int merged_or_dropped;
    merged_or_dropped = 0;
    ring_read(REG_HINTS_ACCEPTED, status, value);
    accepted = int'(value);
    for (int address = 16; address <= 28; address++) begin
      ring_read(address[7:0], status, value);
      if (status != RING_OK) begin
        fail($sformatf("counter %h answered status %0d (%s)", address, status, context_name));
      end else if (exact_counter(address - 16) && int'(value) != count_now(address - 16)) begin
        fail($sformatf("counter %h = %0d at rest, bench counted %0d (%s)", address, value, count_now(address - 16), context_name));
      end else if (address == 8'h1b && int'(value) != count_now(11)) begin
        fail($sformatf("HOST_ERRORS = %0d at rest, bench counted %0d (%s)", value, count_now(11), context_name));
      end else if (address == 8'h11 || address == 8'h12) begin
        merged_or_dropped += int'(value);
        if (merged_or_dropped > accepted) begin
          fail($sformatf("HINTS_MERGED plus HINTS_DROPPED_FULL exceed HINTS_ACCEPTED %0d", accepted));
        end
      end
    end
  endtask

  task automatic finish_run();
    wait_cycles(20);
    $display("TRACE %0d END", cycle);
    if (outstanding != 0) begin
      fail($sformatf("%0d tags unanswered at the end", outstanding));
    end
    $display("INFO responses %0d (ok %0d, data error %0d, read failed %0d), worst latency %0d cycles",
             responses_seen, response_status_count[0], response_status_count[1], response_status_count[2], max_latency);
    $display("INFO commands READ %0d SUSPEND %0d RESUME %0d CANCEL %0d, completions DONE %0d CANCELLED %0d ERROR %0d SUSPENDED %0d",
             op_count[0], op_count[1], op_count[2], op_count[3], status_count[0], status_count[1], status_count[2], status_count[3]);
    $display("INFO fill beats %0d over %0d cycles", fill_beats, cycle);
    $display("INFO SUSPEND and CANCEL sent after a final completion %0d and %0d, ignored by the sequencers %0d and %0d",
             crossed[0], crossed[1], flash.ignored[OP_SUSPEND], flash.ignored[OP_CANCEL]);
    if (errors > 40) begin
      $display("INFO %0d errors in all, the first 40 printed", errors);
    end
    if (flash.errors != 0 || errors != 0) begin
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // Sets the load generators for every die queue busy with fill and hits at peak.
  task automatic full_load_traffic();
    hint_dies = '1;
    hint_gap_min = 0;
    hint_gap_max = 0;
    hint_pages = 6;
    life_min = 8;
    life_max = 40;
    host_dies = '1;
    host_gap_min = 0;
    host_gap_max = 0;
    host_miss_cap = 4;
    host_hit_percent = 85;
    flash.array_min = 20;
    flash.array_max = 80;
    flash.transfer_min = 4;
    flash.transfer_max = 40;
    flash.fill_gap_percent = 0;
    hint_on = 1'b1;
    host_on = 1'b1;
  endtask

  task automatic push_hint(input int die, input logic [28:0] page, input int sector, input int priority_value, input int life);
    hint_queue.push_back(make_hint(die[4:0], page, sector[1:0], hint_id, priority_value[3:0], life[15:0]));
    hint_id++;
  endtask

  task automatic push_hint_id(input int die, input logic [28:0] page, input int sector, input int priority_value, input int life,
                              input logic [7:0] id);
    hint_queue.push_back(make_hint(die[4:0], page, sector[1:0], id, priority_value[3:0], life[15:0]));
  endtask

  task automatic push_request(input logic [35:0] address, input int line);
    host_item_t item;
    item.address = address;
    item.line = line[5:0];
    host_queue.push_back(item);
  endtask

  task automatic push_request_tag(input logic [35:0] address, input int line, input int tag);
    tag_order.push_back(tag);
    push_request(address, line);
  endtask

  task automatic wait_filled(input logic [35:0] address, input int limit, input string context_name);
    int waited;
    waited = 0;
    while (!filled_cycle.exists(sector_key(address))) begin
      @(negedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%h not filled after %0d cycles (%s)", address, limit, context_name));
        return;
      end
    end
  endtask

  task automatic wait_op(input int op, input int count_before, input int limit, input string context_name);
    int waited;
    waited = 0;
    while (op_count[op] <= count_before) begin
      @(negedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("no command op %0d within %0d cycles (%s)", op, limit, context_name));
        return;
      end
    end
  endtask

  task automatic wait_op_quiet(input int op, input int count_before, input int limit);
    int waited;
    waited = 0;
    while (op_count[op] <= count_before && waited < limit) begin
      @(negedge core_clk);
      waited++;
    end
  endtask

  task automatic wait_read_sent(input int die, input int limit, input string context_name);
    int waited;
    waited = 0;
    while (!read_valid[die]) begin
      @(negedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("no READ on die %0d within %0d cycles (%s)", die, limit, context_name));
        return;
      end
    end
  endtask

  function automatic void expect_reads(input int die, input logic [28:0] page, input logic [3:0] mask, input string context_name);
    longint unsigned key;
    int seen;
    for (int sector = 0; sector < 4; sector++) begin
      key = sector_address_key(die, page, sector);
      seen = read_count.exists(key) ? read_count[key] : 0;
      if (seen != (mask[sector] ? 1 : 0)) begin
        fail($sformatf("die %0d page %h sector %0d read %0d times, expected %0d (%s)", die, page, sector, seen,
                       mask[sector] ? 1 : 0, context_name));
      end
    end
  endfunction

  // WORKLOADS
  task automatic test_full_load();
    watchdog_cycles = 40000;
    start_run();
    full_load_traffic();
    wait_cycles(1500);
    $display("FIGURE load_start_ns %0d", longint'($realtime));
    wait_cycles(6000);
    $display("FIGURE load_end_ns %0d", longint'($realtime));
    drain(300, 12000, "full load");
    check_counters("full load");
  endtask

  task automatic test_partial();
    watchdog_cycles = 40000;
    start_run();
    full_load_traffic();
    hint_dies = 32'h0000_00ff;
    host_dies = 32'h0000_00ff;
    hint_gap_min = 5;
    hint_gap_max = 9;
    host_gap_min = 5;
    host_gap_max = 9;
    flash.fill_gap_percent = 75;
    wait_cycles(1500);
    $display("FIGURE load_start_ns %0d", longint'($realtime));
    wait_cycles(6000);
    $display("FIGURE load_end_ns %0d", longint'($realtime));
    drain(300, 24000, "partial load");
    check_counters("partial load");
  endtask

  task automatic test_idle();
    watchdog_cycles = 20000;
    start_run();
    ring_write(REG_SCRATCH, 32'ha5a5_0f0f);
    ring_expect(REG_SCRATCH, RING_OK, 32'ha5a5_0f0f);
    configure(4'hf, 5'd16);
    wait_cycles(100);
    $display("FIGURE idle_start_ns %0d", longint'($realtime));
    wait_cycles(8000);
    $display("FIGURE idle_end_ns %0d", longint'($realtime));
    if (op_count[0] + op_count[1] + op_count[2] + op_count[3] != 0 || fill_beats != 0) begin
      fail("activity on the flash or fill ports in the idle run");
    end
    check_counters("idle");
    for (int address = 16; address <= 28; address++) begin
      ring_expect(address[7:0], RING_OK, 32'h0);
    end
  endtask

  task automatic test_rates();
    real hint_interval;
    real request_interval;
    real fill_rate;
    real hit_rate;
    longint worst_first_beat;
    int gaps [8];
    logic [35:0] buffered [4];
    int previous;
    watchdog_cycles = 60000;
    start_run();
    flash.array_min = 10;
    flash.array_max = 20;
    flash.transfer_min = 1;
    flash.transfer_max = 2;
    stall_percent = 0;

    // Hint port: back-to-back hints
    hint_measure = 1'b1;
    for (int index = 0; index < 32; index++) begin
      push_hint(index, 29'h200 + index, index % 4, 1, 1);
    end
    while (hint_queue.size() != 0 || hint_valid === 1'b1) begin
      wait_cycles(1);
    end
    hint_measure = 1'b0;
    hint_interval = real'(hint_last_cycle - hint_first_cycle) / real'(hint_measured - 1);
    drain(200, 20000, "hint rate");

    // Fill: 8 sectors back to back, no host reads
    flash.fill_hold = 8;
    fill_measure = 1'b1;
    for (int die = 24; die < 32; die++) begin
      push_hint(die, 29'h300, die % 4, 2, 6);
    end
    drain(200, 20000, "fill rate");
    fill_rate = 32.0 * real'(fill_measured_beats) / real'(fill_last_cycle - fill_first_cycle + 1);
    if (fill_measured_beats != 8 * BEATS) begin
      fail($sformatf("fill measurement saw %0d beats", fill_measured_beats));
    end

    // Four buffered sectors for the hit figures
    for (int sector = 0; sector < 4; sector++) begin
      buffered[sector] = make_sector_address(29'h400, 5'd20, sector[1:0]);
      push_hint(20, 29'h400, sector, 9, 2000);
    end
    for (int sector = 0; sector < 4; sector++) begin
      wait_filled(buffered[sector], 5000, "buffered sectors");
    end
    drain(100, 5000, "buffered sectors");

    // First beat of an uncontended hit, from idle and closer together
    gaps = '{400, 1, 2, 3, 5, 9, 40, 200};
    worst_first_beat = 0;
    for (int index = 0; index < 8; index++) begin
      wait_cycles(gaps[index]);
      request_measure = 1'b1;
      response_first_cycle = -1;
      request_first_cycle = -1;
      push_request(buffered[index % 4], index * 7);
      wait_responses(200, "first beat");
      request_measure = 1'b0;
      if (response_first_cycle - request_first_cycle > worst_first_beat) begin
        worst_first_beat = response_first_cycle - request_first_cycle;
      end
    end

    // Request port: 16 back-to-back requests, hits and misses mixed
    wait_cycles(20);
    request_measure = 1'b1;
    request_first_cycle = -1;
    request_measured = 0;
    for (int index = 0; index < 16; index++) begin
      if (index % 2 == 0) begin
        push_request(buffered[(index / 2) % 4], index);
      end else begin
        push_request(make_sector_address(29'h500 + index, 5'(21 + index % 4), 2'(index % 4)), index);
      end
    end
    while (host_queue.size() != 0 || host_req_valid === 1'b1) begin
      wait_cycles(1);
    end
    request_measure = 1'b0;
    request_interval = real'(request_last_cycle - request_first_cycle) / real'(request_measured - 1);
    wait_responses(20000, "request rate");
    drain(100, 20000, "request rate");

    // Hit reads: 64 back-to-back hits, no fill
    for (int sector = 0; sector < 4; sector++) begin
      if (!filled_cycle.exists(sector_key(buffered[sector]))) begin
        fail("buffered sector lost before the hit measurement");
      end
    end
    request_measure = 1'b1;
    response_first_cycle = -1;
    response_measured_beats = 0;
    previous = fill_beats;
    for (int index = 0; index < 64; index++) begin
      push_request(buffered[index % 4], (index * 5) % 64);
    end
    wait_responses(5000, "hit rate");
    request_measure = 1'b0;
    hit_rate = 32.0 * real'(response_measured_beats) / real'(response_last_cycle - response_first_cycle + 1);
    if (fill_beats != previous) begin
      fail("fill activity during the hit measurement");
    end
    drain(100, 5000, "end of rates");
    check_counters("rates");

    $display("FIGURE hint_interval_cycles %0.3f", hint_interval);
    $display("FIGURE host_req_interval_cycles %0.3f", request_interval);
    $display("FIGURE fill_bytes_per_cycle %0.3f", fill_rate);
    $display("FIGURE hit_bytes_per_cycle %0.3f", hit_rate);
    $display("FIGURE hit_first_beat_cycles %0d", worst_first_beat);
    if (hint_interval > 2.0) fail($sformatf("hint interval %0.3f above 2.0", hint_interval));
    if (request_interval > 1.0) fail($sformatf("request interval %0.3f above 1.0", request_interval));
    if (fill_rate < 32.0) fail($sformatf("fill rate %0.3f below 32", fill_rate));
    if (hit_rate < 32.0) fail($sformatf("hit rate %0.3f below 32", hit_rate));
    if (worst_first_beat > 5) fail($sformatf("first hit beat after %0d cycles, above 5", worst_first_beat));
  endtask

  // RESETS
  // Keeps a hint and a host request waiting at the ports through the reset, so that the
  // first cycle after the reset ends already offers a transfer.
  task automatic offer_across_reset(input int die);
    int page;
    int sector;
    push_hint(die, 29'h7000 + die, random_below(4), 3, 20);
    page = 29'h7100 + random_below(64);
    sector = random_below(4);
    push_request(make_sector_address(page, die[4:0], sector), random_below(64));
  endtask

  task automatic core_reset_now(input string context_name);
    offer_across_reset(random_below(32));
    reset_pins(1'b1, 1'b0, RESET_NS);
    wait_ports_open(context_name);
  endtask

  task automatic sweep_transfer(input int kind, input logic counter_read, input int offset);
    logic [1:0] status;
    logic [31:0] value;
    logic lost;
    logic [3:0] control;
    control = 4'(random_range(8, 15));
    if (counter_read) begin
      ring_post(ring_packet(1'b0, NODE_ID, REG_HOST_REQUESTS, 32'h0), 1'b0);
    end else begin
      ring_post(ring_packet(1'b1, NODE_ID, REG_CTRL, {28'h0, control}), 1'b0);
    end
    while (!ring_busy && ring_results.size() == 0) begin
      @(negedge core_clk);
    end
    wait_cycles(offset);
    offer_across_reset(random_below(32));
    reset_pins(kind != 1, kind != 0, RESET_NS);
    ring_wait_done(status, value, lost);
    wait_ports_open($sformatf("sweep kind %0d offset %0d", kind, offset));
    if (kind == 0 && !counter_read) begin
      ring_expect(REG_CTRL, RING_OK, {28'h0, control});
    end else if (kind != 0) begin
      ring_expect(REG_CTRL, RING_OK, 32'hf);
    end
    if (kind == 0 && !counter_read) begin
      ring_write(REG_CTRL, 32'hf);
    end
  endtask

  task automatic test_resets();
    int phase;
    logic [1:0] status;
    logic [31:0] value;
    logic lost;
    watchdog_cycles = 150000;
    start_run();

    // Buffered sectors are gone after a core reset: requests for them miss and read again
    for (int die = 0; die < 4; die++) begin
      push_hint(die, 29'h880, die, 5, 500);
    end
    for (int die = 0; die < 4; die++) begin
      wait_filled(make_sector_address(29'h880, die[4:0], die[1:0]), 3000, "before reset");
    end
    drain(50, 3000, "before reset");
    core_reset_now("buffered sectors");
    for (int die = 0; die < 4; die++) begin
      push_request(make_sector_address(29'h880, die[4:0], die[1:0]), die);
    end
    wait_responses(3000, "buffered sectors after reset");

    // Old reads abandoned by the partners at a core reset
    flash.array_min = 200;
    flash.array_max = 400;
    for (int die = 0; die < 8; die++) begin
      push_hint(die * 4, 29'h900, die % 4, 5, 200);
    end
    wait_cycles(150);
    core_reset_now("old reads");
    flash.array_min = 20;
    flash.array_max = 60;
    for (int die = 0; die < 8; die++) begin
      push_request(make_sector_address(29'h900, 5'(die * 4), 2'(die % 4)), die);
    end
    wait_responses(8000, "old reads");

    // Core reset alone in mid traffic
    full_load_traffic();
    stall_percent = 10;
    stall_burst = 6;
    wait_cycles(random_range(800, 1200));
    core_reset_now("core reset in traffic");
    ring_expect(REG_CTRL, RING_OK, 32'hf);
    wait_cycles(random_range(600, 900));

    // Ring reset alone in mid traffic, during a counter read
    configure(4'h7, 5'd12);
    ring_post(ring_packet(1'b0, NODE_ID, REG_HINTS_ACCEPTED, 32'h0), 1'b0);
    wait_cycles(random_range(0, 40));
    offer_across_reset(random_below(32));
    reset_pins(1'b0, 1'b1, RESET_NS);
    ring_wait_done(status, value, lost);
    ring_expect(REG_CTRL, RING_OK, 32'hf);
    ring_expect(REG_PREFETCH_LIMIT, RING_OK, 32'd16);
    wait_cycles(500);

    // Both together in mid traffic
    offer_across_reset(random_below(32));
    reset_pins(1'b1, 1'b1, RESET_NS);
    wait_ports_open("both resets");
    ring_expect(REG_CTRL, RING_OK, 32'hf);
    configure(4'hf, 5'd16);
    wait_cycles(800);
    drain(200, 20000, "after traffic resets");
    check_counters("after traffic resets");

    // Prefetch and demand on one die, with a ring reset starting around them
    for (int offset = 0; offset < 32; offset += 2) begin
      push_hint(20, 29'h8a0 + offset, offset % 4, 3, 500);
      push_request(make_sector_address(29'h8c0 + offset, 5'd20, 2'((offset + 2) % 4)), offset);
      wait_cycles(offset);
      reset_pins(1'b0, 1'b1, RESET_NS);
      wait_responses(4000, "demand during ring reset");
      drain(50, 4000, "demand during ring reset");
    end

    // A ring reset brings hint_enable back to 1 in the core within 8 ring cycles
    configure(4'he, 5'd16);
    reset_pins(1'b0, 1'b1, RESET_NS);
    wait_ring_cycles(9);
    push_hint(11, 29'h890, 1, 5, 500);
    wait_filled(make_sector_address(29'h890, 5'd11, 2'd1), 3000, "hint after ring reset");
    drain(50, 3000, "hint after ring reset");

    // Each cycle of a configuration copy and of a counter read, light traffic
    hint_dies = 32'h0000_0f0f;
    host_dies = 32'h0000_0f0f;
    hint_gap_min = 10;
    hint_gap_max = 30;
    host_gap_min = 10;
    host_gap_max = 30;
    hint_on = 1'b1;
    host_on = 1'b1;
    phase = seed % 3;
    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = phase; offset < 90; offset += 3) begin
        sweep_transfer(kind, 1'b0, offset);
        sweep_transfer(kind, 1'b1, offset);
      end
    end
    drain(200, 20000, "after sweeps");
    check_counters("after sweeps");

    // An ID taken just before a core reset is not live after it, because the reset clears the hint table
    push_hint_id(6, 29'h860, 1, 5, 2000, 8'hc0);
    drain(50, 3000, "hint before reset");
    reset_pins(1'b1, 1'b0, RESET_NS);
    wait_ports_open("hint table after reset");
    push_hint_id(6, 29'h861, 2, 5, 2000, 8'hc0);
    drain(120, 3000, "hint after reset");
    ring_expect(REG_HINTS_REPLACED, RING_OK, 32'h0);
  endtask

  // COMMAND ORDER
  // Pops one command from each channel in the mask in the same cycle. The credits come back
  // together, so those channel registers load at once and the link must send them round robin.
  task automatic release_channels(input logic [7:0] channels, input logic [3:0] contenders [8], input string context_name);
    int start;
    int saved_index [8];
    int position;
    int expected_index;
    start = last_channel;
    saved_index = last_die_index;
    order_die.delete();
    order_watch = 1'b1;
    flash.pop_hold = flash.pop_hold & ~channels;
    wait_cycles(1);
    flash.pop_hold = flash.pop_hold | channels;
    wait_cycles(30);
    order_watch = 1'b0;
    if (order_die.size() != $countones(channels)) begin
      fail($sformatf("%0d commands after credits returned on channels %b, expected %0d (%s)", order_die.size(), channels,
                     $countones(channels), context_name));
      return;
    end
    position = 0;
    for (int step = 1; step <= 8; step++) begin
      int channel;
      channel = (start + step) % 8;
      if (!channels[channel]) begin
        continue;
      end
      if (order_die[position] % 8 != channel) begin
        fail($sformatf("command %0d of a burst on channel %0d, expected channel %0d after channel %0d (%s)", position,
                       order_die[position] % 8, channel, start, context_name));
        return;
      end

      // The arbiter's next die is the first waiting one after its last grant
      expected_index = -1;
      for (int offset = 1; offset <= 4 && expected_index < 0; offset++) begin
        if (contenders[channel][(saved_index[channel] + offset) % 4]) begin
          expected_index = (saved_index[channel] + offset) % 4;
        end
      end
      if (order_die[position] / 8 != expected_index) begin
        fail($sformatf("channel %0d sent die %0d after die %0d, expected die %0d (%s)", channel, order_die[position],
                       8 * saved_index[channel] + channel, 8 * expected_index + channel, context_name));
      end
      position++;
    end
  endtask

  // Dies 0 and 2 of each channel spend its four credits on a READ and a CANCEL each while the
  // sequencer holds its pops. Demand READs of dies 1 and 3 then wait for credits.
  task automatic command_order(input int base);
    int previous;
    logic [3:0] contenders [8];
    logic [7:0] half;
    half = 8'h0f << base;
    flash.pop_min = 1;
    flash.pop_max = 1;
    flash.array_min = 400;
    flash.array_max = 400;
    flash.pop_hold = '1;
    previous = op_count[OP_CANCEL];
    for (int channel = base; channel < base + 4; channel++) begin
      push_hint(channel, 29'h1900, 0, 3, 1);
    end
    for (int channel = base; channel < base + 4; channel++) begin
      push_hint(16 + channel, 29'h1900, 1, 3, 3);
    end
    wait_op(OP_CANCEL, previous + 7, 1500, "cancels that spend the credits");
    wait_cycles(20);
    for (int channel = base; channel < base + 4; channel++) begin
      push_request(make_sector_address(29'h1a00, 5'(8 + channel), 2'd2), 0);
      push_request(make_sector_address(29'h1a00, 5'(24 + channel), 2'd3), 0);
    end
    wait_cycles(200);

    for (int channel = 0; channel < 8; channel++) begin
      contenders[channel] = 4'b1010;
    end
    release_channels(half, contenders, "every channel at once");
    for (int channel = 0; channel < 8; channel++) begin
      contenders[channel] = 4'b1010 & ~(4'b0001 << last_die_index[channel]);
    end
    release_channels(8'h04 << base, contenders, "one channel");
    release_channels(8'h09 << base, contenders, "two channels around the pointer");
    release_channels(8'h02 << base, contenders, "last channel");

    flash.pop_hold = '0;
    flash.pop_max = 3;
    flash.array_min = 20;
    flash.array_max = 80;
    wait_responses(4000, "command order");
    drain(100, 6000, "command order");
  endtask

  // SUSPEND AND CANCEL
  task automatic test_suspend_cancel();
    int previous;
    int cancels;
    watchdog_cycles = 120000;
    start_run();
    flash.early_final_percent = 0;

    // Prefetch read in its array time, then a host miss on the same die
    flash.force_array[5] = 800;
    push_hint(5, 29'h1000, 0, 3, 500);
    wait_op(0, 0, 200, "prefetch read");
    wait_cycles(50);
    previous = op_count[1];
    push_request(make_sector_address(29'h1001, 5'd5, 2'd1), 3);
    wait_op(1, previous, 200, "suspend for a demand");
    wait_op(2, 0, 3000, "resume after the demand");
    wait_responses(4000, "suspend");
    drain(100, 6000, "suspend");

    // A demand for another page right behind a prefetch pick
    for (int offset = 0; offset < 16; offset++) begin
      push_hint(12, 29'h1700 + offset, offset % 4, 3, 500);
      wait_cycles(offset);
      push_request(make_sector_address(29'h1780 + offset, 5'd12, 2'((offset + 1) % 4)), offset);
      wait_responses(4000, "demand behind a prefetch");
      drain(50, 4000, "demand behind a prefetch");
    end

    // SUSPEND crossing the read's DONE, and DONE sent ahead of the transfer
    for (int offset = -8; offset <= 8; offset++) begin
      flash.early_final_percent = (offset % 2 == 0) ? 100 : 0;
      flash.force_array[6] = 200;
      previous = op_count[0];
      push_hint(6, 29'h1100 + offset + 8, 1, 3, 500);
      wait_op(0, previous, 300, "crossing read");
      wait_cycles(200 + offset - 6);
      push_request(make_sector_address(29'h1200 + offset + 8, 5'd6, 2'd2), 5);
      wait_responses(4000, "suspend crossing");
      drain(50, 6000, "suspend crossing");
    end
    flash.early_final_percent = 30;
    $display("INFO SUSPEND ignored by the sequencer %0d", flash.ignored[OP_SUSPEND]);
    if (flash.ignored[OP_SUSPEND] == 0) begin
      fail("no SUSPEND crossed a final completion");
    end

    // Expired prefetch in its array time is cancelled
    flash.force_array[7] = 1500;
    previous = op_count[3];
    push_hint(7, 29'h1300, 2, 3, 1);
    wait_op(3, previous, 1000, "cancel at expiry");
    drain(100, 4000, "cancel");

    // CANCEL crossing CANCELLED or DONE, and a host request racing the CANCEL.
    // Slow command pops keep each CANCEL outstanding long enough to race.
    flash.pop_min = 20;
    flash.pop_max = 30;
    for (int offset = 0; offset < 24; offset++) begin
      flash.force_array[8] = 40 + offset * 8;
      flash.early_final_percent = (offset % 3 == 0) ? 100 : 0;
      previous = op_count[3];
      push_hint(8, 29'h1400 + offset, offset % 4, 3, 1);
      if (offset % 2 == 0) begin
        wait_cycles(40 + offset * 5);
      end else begin
        wait_op_quiet(3, previous, 400);
        wait_cycles(offset % 8);
      end
      push_request(make_sector_address(29'h1400 + offset, 5'd8, 2'(offset % 4)), offset);
      wait_responses(4000, "cancel race");
      drain(50, 4000, "cancel race");
    end
    flash.pop_min = 1;
    flash.pop_max = 3;
    flash.early_final_percent = 30;
    $display("INFO CANCEL ignored by the sequencer %0d, requests racing a CANCEL %0d", flash.ignored[OP_CANCEL], cancel_races);
    if (flash.ignored[OP_CANCEL] == 0 || cancel_races == 0) begin
      fail("no CANCEL crossed a final completion, or no request raced a CANCEL");
    end

    // Suspend disabled: a demand waits for the prefetch read
    configure(4'hd, 5'd16);
    flash.force_array[9] = 400;
    previous = op_count[1];
    push_hint(9, 29'h1500, 0, 3, 500);
    wait_cycles(80);
    push_request(make_sector_address(29'h1501, 5'd9, 2'd0), 1);
    wait_responses(4000, "suspend disabled");
    if (op_count[1] != previous) begin
      fail("SUSPEND sent with suspend_enable clear");
    end

    // Expiry cancel disabled
    configure(4'hb, 5'd16);
    flash.force_array[10] = 600;
    previous = op_count[3];
    push_hint(10, 29'h1600, 0, 3, 1);
    drain(100, 4000, "cancel disabled");
    if (op_count[3] != previous) begin
      fail("CANCEL sent with cancel_enable clear");
    end
    configure(4'hf, 5'd16);

    // Channel arbiters and the command link, round robin with several commands waiting
    command_order(0);
    command_order(4);

    // Suspend under full load
    full_load_traffic();
    wait_cycles(3000);
    drain(300, 20000, "suspend under load");
    if (op_count[1] == 0 || op_count[2] == 0) begin
      fail("no SUSPEND or RESUME in the suspend run");
    end
    check_counters("suspend and cancel");
  endtask

  // BUFFER PRESSURE
  // A reused live ID frees the older hint's open entry. Each die holds a read in flight (A) and a
  // picked entry (X), so the older hint's entry (B) stays open until its ID comes again with C.
  task automatic hint_replacement();
    logic [1:0] status;
    logic [31:0] value;
    flash.array_min = 700;
    flash.array_max = 700;
    for (int die = 0; die < 32; die++) begin
      push_hint_id(die, 29'h3100, 0, 15, 1500, 8'(die));
    end
    wait_cycles(200);
    for (int die = 0; die < 32; die++) begin
      push_hint_id(die, 29'h3200, 2, 15, 1500, 8'(32 + die));
    end
    wait_cycles(150);
    for (int die = 0; die < 32; die++) begin
      push_hint_id(die, 29'h3300, 3, 1, 1500, 8'(64 + die));
      push_hint_id(die, 29'h3400, 1, 1, 1500, 8'(64 + die));
    end
    flash.array_min = 10;
    flash.array_max = 30;
    drain(300, 30000, "hint replacement");
    for (int die = 0; die < 32; die++) begin
      if (read_count.exists(sector_address_key(die, 29'h3300, 3))) begin
        fail($sformatf("die %0d read the open entry of a hint whose ID was reused", die));
      end
    end
    ring_read(REG_HINTS_REPLACED, status, value);
    if (value != 32) begin
      fail($sformatf("HINTS_REPLACED = %0d after 32 reused IDs", value));
    end
    ring_read(REG_HINTS_MERGED, status, value);
    if (value != 0) begin
      fail($sformatf("HINTS_MERGED = %0d with no merge", value));
    end

    // Newer prefetches evict the last sectors of dies 0 to 7, which must then be read again on demand
    for (int die = 8; die < 32; die++) begin
      push_hint(die, 29'h3500, 0, 4, 2000);
    end
    drain(300, 20000, "eviction");
    for (int die = 0; die < 8; die++) begin
      push_request(make_sector_address(29'h3400, die[4:0], 2'd1), die * 7);
    end
    wait_responses(6000, "evicted sectors");
    drain(100, 4000, "evicted sectors");
    for (int die = 0; die < 8; die++) begin
      if (read_count[sector_address_key(die, 29'h3400, 1)] != 2) begin
        fail($sformatf("evicted sector of die %0d read %0d times", die, read_count[sector_address_key(die, 29'h3400, 1)]));
      end
    end
    hinted.delete();
  endtask

  // Prefetches queued behind a long read expire there and are never read. The last hint's long
  // deadline stays on the update bus, so an entry that takes it by mistake outlives its own.
  task automatic queued_expiry();
    int dies [9] = '{15, 16, 17, 18, 19, 20, 21, 22, 27};
    logic [7:0] first_id;
    logic [1:0] status;
    logic [31:0] replaced;
    logic [31:0] value;
    flash.array_min = 700;
    flash.array_max = 700;
    foreach (dies[index]) begin
      push_hint(dies[index], 29'h3600, 0, 15, 1500);
    end
    wait_cycles(60);
    first_id = hint_id;
    for (int entry = 1; entry < 6; entry++) begin
      foreach (dies[index]) begin
        push_hint(dies[index], 29'h3600 + entry, entry % 4, 1, 1);
      end
    end
    push_hint(0, 29'h3700, 0, 15, 1500);
    flash.array_min = 10;
    flash.array_max = 30;
    drain(300, 20000, "queued expiry");
    foreach (dies[index]) begin
      for (int entry = 1; entry < 6; entry++) begin
        if (read_count.exists(sector_address_key(dies[index], 29'h3600 + entry, entry % 4))) begin
          fail($sformatf("die %0d read a prefetch that expired behind its read in flight", dies[index]));
        end
      end
    end

    // IDs of expired hints are free again
    ring_read(REG_HINTS_REPLACED, status, replaced);
    for (int index = 0; index < 45; index++) begin
      push_hint_id(3, 29'h3800 + index, index % 4, 2, 20, first_id + 8'(index));
    end
    drain(300, 20000, "expired IDs");
    ring_read(REG_HINTS_REPLACED, status, value);
    if (value != replaced) begin
      fail($sformatf("HINTS_REPLACED went from %0d to %0d on IDs whose hints had expired", replaced, value));
    end
    hinted.delete();
  endtask

  // A miss on a full die queue replaces its lowest-priority, oldest open prefetch entry. Each die
  // holds a demand read in its array time and five prefetch entries, the first of them picked.
  // The prefetch hints expire before the demand read ends, so only the replacement moves
  // HINTS_DROPPED_PRESSURE, and the replaced hint is not counted as expired.
  task automatic demand_replacement();
    int priorities [5] = '{5, 3, 7, 3, 9};
    logic [1:0] status;
    logic [31:0] pressure_before;
    logic [31:0] expired_before;
    logic [31:0] value;
    int previous;
    for (int half = 0; half < 2; half++) begin
      ring_read(REG_HINTS_DROPPED_PRESSURE, status, pressure_before);
      ring_read(REG_HINTS_EXPIRED, status, expired_before);
      previous = op_count[OP_READ];
      for (int index = 0; index < 16; index++) begin
        flash.force_array[16 * half + index] = 1500;
        push_request(make_sector_address(29'h3900, 5'(16 * half + index), 2'd0), index);
      end
      wait_op(OP_READ, previous + 15, 400, "demand reads under replacement");
      for (int entry = 0; entry < 5; entry++) begin
        for (int index = 0; index < 16; index++) begin
          push_hint(16 * half + index, 29'h3a00 + entry, 1, priorities[entry], 16);
        end
      end
      while (hint_queue.size() != 0 || hint_valid === 1'b1) begin
        wait_cycles(1);
      end
      wait_cycles(20);
      for (int index = 0; index < 16; index++) begin
        push_request(make_sector_address(29'h3b00, 5'(16 * half + index), 2'd2), index + 16);
      end
      wait_cycles(250);
      ring_read(REG_HINTS_DROPPED_PRESSURE, status, value);
      if (value != pressure_before + 16) begin
        fail($sformatf("HINTS_DROPPED_PRESSURE went from %0d to %0d over 16 misses on full die queues", pressure_before, value));
      end
      wait_responses(8000, "demand replacement");
      drain(200, 8000, "demand replacement");
      ring_read(REG_HINTS_EXPIRED, status, value);
      if (value != expired_before + 64) begin
        fail($sformatf("HINTS_EXPIRED went from %0d to %0d, expected 64 more after 16 replacements", expired_before, value));
      end
      for (int index = 0; index < 16; index++) begin
        for (int entry = 0; entry < 5; entry++) begin
          if (read_count.exists(sector_address_key(16 * half + index, 29'h3a00 + entry, 1))) begin
            fail($sformatf("die %0d read prefetch page %h, which should have been replaced or expired", 16 * half + index,
                           29'h3a00 + entry));
          end
        end
      end
    end
    hinted.delete();
  endtask

  // Entries 2 to 5 of die 15, behind its read in flight and its picked entry. A second hint joins
  // entry 3 or 4, and the hints that created both are then replaced from die 14.
  task automatic replace_creators(input logic [28:0] base, input int joined_entry);
    logic [7:0] creator_id [2];
    push_hint(15, base + 29'd2, 0, 8, 120);
    for (int entry = 3; entry < 5; entry++) begin
      creator_id[entry - 3] = hint_id;
      push_hint(15, base + 29'(entry), 0, 8, 120);
      if (entry == joined_entry) begin
        push_hint(15, base + 29'(entry), 1, 8, 120);
      end
    end
    push_hint(15, base + 29'd5, 0, 8, 120);
    push_hint_id(14, base + 29'h10, 0, 8, 120, creator_id[0]);
    push_hint_id(14, base + 29'h11, 0, 8, 120, creator_id[1]);
  endtask

  // Dies 9, 15 and 18 each hold a long read in flight (entry 0) and a picked entry (1), so the
  // entries allocated after them stay open to merges and to replacement clears.
  task automatic open_entry_rules();
    int dies [3] = '{9, 15, 18};
    logic [1:0] status;
    logic [31:0] merged_before;
    logic [31:0] replaced_before;
    logic [31:0] value;
    int waited;
    ring_read(REG_HINTS_MERGED, status, merged_before);
    ring_read(REG_HINTS_REPLACED, status, replaced_before);
    foreach (dies[index]) begin
      flash.force_array[dies[index]] = 900;
      push_hint(dies[index], 29'h3d00, 0, 8, 120);
    end
    foreach (dies[index]) begin
      wait_read_sent(dies[index], 400, "read ahead of open entries");
    end
    foreach (dies[index]) begin
      push_hint(dies[index], 29'h3d01, 1, 8, 120);
    end
    wait_cycles(20);

    // The second read of die 18 is long too, so that entry 0 is free and open behind it
    flash.force_array[18] = 900;

    // Die 18: merges into entries 2 and 3
    push_hint(18, 29'h3d02, 2, 8, 120);
    push_hint(18, 29'h3d03, 3, 8, 120);
    push_hint(18, 29'h3d02, 3, 8, 120);
    push_hint(18, 29'h3d03, 2, 8, 120);

    // Die 9: a merge into entry 5
    for (int entry = 2; entry < 6; entry++) begin
      push_hint(9, 29'h3d00 + entry, 0, 8, 120);
    end
    push_hint(9, 29'h3d05, 2, 8, 120);

    // Die 15: a second hint joins entry 4, not entry 3
    replace_creators(29'h3d00, 4);

    // Die 18: entry 0 is allocated again while entry 2 waits in the pick register
    waited = 0;
    while (!(read_valid[18] && read_page[18] == 29'h3d01) && waited < 3000) begin
      wait_cycles(1);
      waited++;
    end
    if (waited >= 3000) begin
      fail("second read of die 18 not sent");
    end
    push_hint(18, 29'h3d04, 0, 8, 120);
    push_hint(18, 29'h3d04, 2, 8, 120);
    drain(150, 8000, "open entry rules");

    expect_reads(18, 29'h3d02, 4'b1100, "merged into an open entry");
    expect_reads(18, 29'h3d03, 4'b1100, "merged into an open entry");
    expect_reads(18, 29'h3d04, 4'b0101, "merged into a reallocated entry");
    expect_reads(9, 29'h3d05, 4'b0101, "merged into an open entry");
    expect_reads(15, 29'h3d03, 4'b0000, "entry of a replaced hint that no other hint joined");
    expect_reads(15, 29'h3d04, 4'b0011, "entry of a replaced hint that another hint joined");
    expect_reads(14, 29'h3d10, 4'b0001, "hint that reused a live ID");
    expect_reads(14, 29'h3d11, 4'b0001, "hint that reused a live ID");
    foreach (dies[index]) begin
      expect_reads(dies[index], 29'h3d00, 4'b0001, "read ahead of open entries");
      expect_reads(dies[index], 29'h3d01, 4'b0010, "picked entry");
    end

    // Die 15 again, with the second hint on entry 3
    flash.force_array[15] = 900;
    push_hint(15, 29'h3d40, 0, 8, 120);
    wait_read_sent(15, 400, "read ahead of open entries");
    push_hint(15, 29'h3d41, 1, 8, 120);
    wait_cycles(20);
    replace_creators(29'h3d40, 3);
    drain(150, 8000, "open entry rules");
    expect_reads(15, 29'h3d43, 4'b0011, "entry of a replaced hint that another hint joined");
    expect_reads(15, 29'h3d44, 4'b0000, "entry of a replaced hint that no other hint joined");

    ring_read(REG_HINTS_MERGED, status, value);
    if (value != merged_before + 6) begin
      fail($sformatf("HINTS_MERGED went from %0d to %0d over six merges", merged_before, value));
    end
    ring_read(REG_HINTS_REPLACED, status, value);
    if (value != replaced_before + 4) begin
      fail($sformatf("HINTS_REPLACED went from %0d to %0d over four reused live IDs", replaced_before, value));
    end
    hinted.delete();
  endtask

  task automatic test_pressure();
    int previous;
    logic [35:0] address;
    watchdog_cycles = 150000;
    start_run();
    hint_replacement();
    queued_expiry();
    demand_replacement();
    flash.array_min = 10;
    flash.array_max = 30;

    // Sixteen slots filled by prefetch, then more hints must still be read
    for (int index = 0; index < 16; index++) begin
      push_hint(index, 29'h2000 + index, index % 4, 4, 3000);
    end
    for (int index = 0; index < 16; index++) begin
      wait_filled(make_sector_address(29'h2000 + index, 5'(index), 2'(index % 4)), 8000, "sixteen slots");
    end
    drain(100, 4000, "sixteen slots");
    for (int index = 0; index < 8; index++) begin
      push_hint(16 + index, 29'h2100 + index, index % 4, 4, 3000);
    end
    for (int index = 0; index < 8; index++) begin
      wait_filled(make_sector_address(29'h2100 + index, 5'(16 + index), 2'(index % 4)), 8000, "hints past sixteen slots");
    end
    for (int index = 0; index < 8; index++) begin
      push_request(make_sector_address(29'h2100 + index, 5'(16 + index), 2'(index % 4)), index * 8);
      push_request(make_sector_address(29'h2000 + index, 5'(index), 2'(index % 4)), index * 8 + 1);
    end
    wait_responses(8000, "sixteen slots");
    drain(100, 8000, "sixteen slots");

    // A low PREFETCH_LIMIT holds prefetch back
    configure(4'hf, 5'd4);
    for (int index = 0; index < 16; index++) begin
      push_hint(index, 29'h2180 + index, index % 4, 4, 3000);
    end
    for (int index = 0; index < 16; index++) begin
      wait_filled(make_sector_address(29'h2180 + index, 5'(index), 2'(index % 4)), 8000, "limit of four");
    end
    drain(100, 4000, "limit of four");
    configure(4'hf, 5'd16);

    // Requests at the lock threshold: sixteen buffered sectors, responses stalled
    for (int index = 0; index < 16; index++) begin
      push_hint(index, 29'h2200 + index, index % 4, 6, 3000);
    end
    for (int index = 0; index < 16; index++) begin
      wait_filled(make_sector_address(29'h2200 + index, 5'(index), 2'(index % 4)), 8000, "lock threshold");
    end
    drain(100, 4000, "lock threshold");
    stall_hold = 1'b1;
    wait_cycles(4);
    previous = count_now(9);
    for (int index = 0; index < 16; index++) begin
      push_request(make_sector_address(29'h2200 + index, 5'(index), 2'(index % 4)), index);
    end
    wait_cycles(200);
    $display("INFO %0d hits taken with responses stalled", count_now(9) - previous);
    if (count_now(9) - previous > 14 || count_now(9) - previous < 10) begin
      fail($sformatf("%0d hits taken with responses stalled, expected 10 to 12 plus the lines read out", count_now(9) - previous));
    end
    stall_hold = 1'b0;
    wait_responses(4000, "lock threshold");
    drain(100, 4000, "lock threshold");

    // Hint for the same page in each cycle around a pick
    flash.array_min = 30;
    flash.array_max = 30;
    for (int offset = 0; offset < 24; offset++) begin
      previous = count_now(0);
      push_hint(offset % 32, 29'h2300 + offset, 0, 5, 500);
      while (count_now(0) == previous) begin
        wait_cycles(1);
      end
      wait_cycles(offset);
      push_hint(offset % 32, 29'h2300 + offset, 1 + offset % 3, 5, 500);
      drain(60, 4000, "hint around a pick");
    end
    foreach (hinted[key]) begin
      if (!read_count.exists(key)) begin
        fail($sformatf("hinted sector %h was never read", key));
      end
    end

    // Full load with responses stalled in long bursts: slots reused under locks
    full_load_traffic();
    stall_percent = 3;
    stall_burst = 300;
    wait_cycles(4000);
    stall_percent = 0;

    // No CANCEL at all once expiry and pressure cancels are off
    configure(4'h3, 5'd16);
    previous = op_count[OP_CANCEL];
    wait_cycles(1500);
    if (op_count[OP_CANCEL] != previous) begin
      fail($sformatf("%0d CANCEL commands with cancel_enable and pressure_cancel_enable clear", op_count[OP_CANCEL] - previous));
    end
    configure(4'hf, 5'd16);

    // Twelve misses to one die under full load
    for (int index = 0; index < 12; index++) begin
      push_request(make_sector_address(29'h2400 + index, 5'd9, 2'(index % 4)), index);
    end
    wait_cycles(2000);
    drain(300, 30000, "twelve misses");

    // Hint IDs of the load above are dead once their lifetimes of up to 40 units have passed
    wait_cycles(64 * 44);
    open_entry_rules();
    check_counters("pressure");
  endtask

  // ERRORS, UNCORRECTABLE SECTORS AND THE RING
  task automatic test_errors();
    int previous;
    logic [31:0] value;
    logic [1:0] status;
    logic [35:0] address;
    logic lost;
    int dropped;
    watchdog_cycles = 80000;
    start_run();

    // ERROR with an empty mask: the waiter is answered READ_FAILED, no retry
    flash.force_error_mask[3] = 0;
    address = make_sector_address(29'h3000, 5'd3, 2'd2);
    previous = response_status_count[RSP_READ_FAILED];
    push_request(address, 9);
    wait_responses(3000, "error empty mask");
    if (response_status_count[RSP_READ_FAILED] != previous + 1) begin
      fail("waiter of an ERROR with an empty mask not answered READ_FAILED");
    end
    wait_cycles(2000);
    if (read_count[sector_key(address)] != 1) begin
      fail($sformatf("sector of the failed read was read %0d times", read_count[sector_key(address)]));
    end

    // ERROR with an empty mask on every die, then the same sectors again. The failed read has
    // retired, so the second requests miss and are read on demand.
    previous = response_status_count[RSP_READ_FAILED];
    for (int die = 0; die < 32; die++) begin
      flash.force_error_mask[die] = 0;
      push_request(make_sector_address(29'h3040 + die, die[4:0], die[1:0]), die);
    end
    wait_responses(4000, "error empty mask on every die");
    if (response_status_count[RSP_READ_FAILED] != previous + 32) begin
      fail($sformatf("%0d of 32 waiters on ERROR reads with an empty mask answered READ_FAILED",
                     response_status_count[RSP_READ_FAILED] - previous));
    end
    previous = response_status_count[RSP_OK];
    for (int die = 0; die < 32; die++) begin
      push_request(make_sector_address(29'h3040 + die, die[4:0], die[1:0]), 63 - die);
    end
    wait_responses(6000, "sectors of failed reads again");
    if (response_status_count[RSP_OK] != previous + 32) begin
      fail($sformatf("%0d of 32 requests for sectors of failed reads answered OK", response_status_count[RSP_OK] - previous));
    end
    drain(100, 4000, "sectors of failed reads again");
    for (int die = 0; die < 32; die++) begin
      if (read_count[sector_address_key(die, 29'h3040 + die, die % 4)] != 2) begin
        fail($sformatf("sector of die %0d after its failed read was read %0d times", die,
                       read_count[sector_address_key(die, 29'h3040 + die, die % 4)]));
      end
    end

    // ERROR with part of the mask: four waiters on one page
    flash.force_array[4] = 100;
    flash.force_error_mask[4] = 5;
    for (int sector = 0; sector < 4; sector++) begin
      push_hint(4, 29'h3100, sector, 4, 200);
    end
    wait_cycles(40);
    for (int sector = 0; sector < 4; sector++) begin
      push_request(make_sector_address(29'h3100, 5'd4, sector[1:0]), sector * 3);
    end
    wait_responses(4000, "error partial mask");
    drain(100, 4000, "error partial mask");

    // Uncorrectable sectors and random ERROR completions under load
    flash.bad_modulo = 5;
    flash.error_percent = 8;
    flash.error_empty_percent = 30;
    full_load_traffic();
    host_miss_cap = 8;
    host_hit_percent = 70;
    stall_percent = 5;
    stall_burst = 10;
    wait_cycles(5000);
    drain(300, 20000, "errors under load");
    if (response_status_count[RSP_DATA_ERROR] == 0 || response_status_count[RSP_READ_FAILED] == 0) begin
      fail("no DATA_ERROR or READ_FAILED response in the error run");
    end
    check_counters("errors");
    flash.bad_modulo = 0;
    flash.error_percent = 0;

    // Hints disabled: taken, counted as dropped, never read
    configure(4'he, 5'd16);
    ring_read(REG_HINTS_DROPPED_FULL, status, value);
    dropped = int'(value);
    previous = op_count[0];
    for (int index = 0; index < 16; index++) begin
      push_hint(index, 29'h3200 + index, index % 4, 4, 200);
    end
    drain(200, 3000, "hints disabled");
    if (op_count[0] != previous) begin
      fail("READ sent for a hint while hint_enable is clear");
    end
    ring_read(REG_HINTS_DROPPED_FULL, status, value);
    if (int'(value) != dropped + 16) begin
      fail($sformatf("HINTS_DROPPED_FULL went from %0d to %0d over 16 hints with hint_enable clear", dropped, value));
    end
    configure(4'hf, 5'd16);

    // Ring: other nodes, responses, unlisted and read-only registers
    ring_post(ring_packet(1'b0, 4'h2, REG_CTRL, 32'h1234), 1'b1);
    ring_wait_done(status, value, lost);
    ring_post({1'b1, 1'b0, 2'b00, NODE_ID, REG_ID, 32'hdead_beef}, 1'b1);
    ring_wait_done(status, value, lost);
    ring_post(ring_packet(1'b1, 4'hf, REG_SCRATCH, 32'h55), 1'b1);
    ring_wait_done(status, value, lost);
    ring_expect(8'h05, RING_NO_REGISTER, 32'h0);
    ring_expect(8'h20, RING_NO_REGISTER, 32'h0);
    ring_expect(8'hff, RING_NO_REGISTER, 32'h0);
    ring_access(1'b1, REG_ID, 32'h1, status, value);
    if (status != RING_NO_REGISTER) fail("write to ID not refused");
    ring_access(1'b1, REG_HOST_REQUESTS, 32'h1, status, value);
    if (status != RING_NO_REGISTER) fail("write to a counter not refused");
    ring_write(REG_SCRATCH, 32'hcafe_f00d);
    ring_expect(REG_SCRATCH, RING_OK, 32'hcafe_f00d);
    limit_bound = 16;
    ring_write(REG_CTRL, 32'hffff_ffff);
    ring_expect(REG_CTRL, RING_OK, 32'h0000_000f);
    ring_write(REG_PREFETCH_LIMIT, 32'hffff_ffff);
    ring_expect(REG_PREFETCH_LIMIT, RING_OK, 32'h0000_001f);
    ring_write(REG_PREFETCH_LIMIT, 32'h0);
    ring_expect(REG_PREFETCH_LIMIT, RING_OK, 32'h0);
    configure(4'hf, 5'd16);
    ring_expect(REG_ID, RING_OK, ID_VALUE);
    check_counters("errors end");

    // Counter answer held behind packets on ring_in while the core enters reset
    for (int offset = 0; offset < 4; offset++) begin
      held_counter_answer(offset);
    end
    $display("INFO %0d of 4 held counter answers said CORE_IN_RESET", held_in_reset);
    check_counters("held counter answers");
  endtask

  // A counter read followed by packets for another node in every ring cycle, with a core reset
  // starting around it. The answer waits for the first free ring cycle, and a held answer must
  // still say CORE_IN_RESET, or OK with the count from before the reset.
  task automatic held_counter_answer(input int reset_offset);
    logic [47:0] request;
    logic [47:0] answer;
    int accepted;
    int stream_length;
    stream_length = 16;
    for (int index = 0; index < 4; index++) begin
      push_hint(index, 29'h3c00 + reset_offset, index % 4, 2, 20);
    end
    drain(150, 3000, "hints before a held counter answer");
    accepted = count_now(0);
    request = ring_packet(1'b0, NODE_ID, REG_HINTS_ACCEPTED, 32'h0);
    ring_seen.delete();
    ring_stream.push_back(request);
    for (int index = 0; index < stream_length; index++) begin
      ring_stream.push_back(ring_packet(1'b0, 4'h2, 8'(index), 32'(index)));
    end
    @(negedge ring_clk);
    ring_direct = 1'b1;
    @(negedge ring_clk);
    wait_ring_cycles(reset_offset);
    offer_across_reset(random_below(32));
    reset_pins(1'b1, 1'b0, RESET_NS + 10.0);
    wait_ring_cycles(stream_length + 6);
    ring_direct = 1'b0;
    wait_ports_open("held counter answer");
    $display("INFO held counter answer with the core reset %0d ring cycles after the read: %0d packets back", reset_offset,
             ring_seen.size());
    if (ring_seen.size() != stream_length + 1) begin
      fail($sformatf("%0d packets on ring_out for a counter read and %0d forwarded packets", ring_seen.size(), stream_length));
      return;
    end
    for (int index = 0; index < stream_length; index++) begin
      if (ring_seen[index] !== ring_packet(1'b0, 4'h2, 8'(index), 32'(index))) begin
        fail($sformatf("forwarded packet %0d came back as %h", index, ring_seen[index]));
      end
    end
    answer = ring_seen[stream_length];
    if (answer[47] !== 1'b1 || answer[46] !== 1'b0 || answer[43:40] !== NODE_ID || answer[39:32] !== REG_HINTS_ACCEPTED) begin
      fail($sformatf("held counter answer %h does not answer %h", answer, request));
    end else if (answer[45:44] == RING_CORE_IN_RESET) begin
      held_in_reset++;
      if (answer[31:0] != 0) begin
        fail($sformatf("held counter answer CORE_IN_RESET with data %h", answer[31:0]));
      end
    end else if (answer[45:44] != RING_OK || int'(answer[31:0]) != accepted) begin
      fail($sformatf("held counter answer status %0d data %0d, expected CORE_IN_RESET or OK with %0d", answer[45:44],
                     answer[31:0], accepted));
    end
  endtask

  // RANDOM MIX
  task automatic test_random();
    logic [3:0] control;
    watchdog_cycles = 60000;
    start_run();
    full_load_traffic();
    hint_dies[31:16] = 16'(random_below(65536));
    hint_dies[15:0] = 16'(random_below(65536));
    hint_dies |= 32'h0000_0011;
    host_dies = hint_dies;
    hint_pages = random_range(2, 12);
    hint_gap_max = random_range(0, 12);
    host_gap_max = random_range(0, 12);
    host_miss_cap = random_range(1, 12);
    host_hit_percent = random_range(40, 95);
    life_min = random_range(1, 8);
    life_max = random_range(life_min, 60);
    stall_percent = random_range(0, 20);
    stall_burst = random_range(0, 40);
    flash.fill_gap_percent = random_range(0, 50);
    flash.array_min = random_range(5, 100);
    flash.array_max = flash.array_min + random_range(0, 300);
    flash.pop_max = random_range(1, 6);
    flash.error_percent = random_range(0, 10);
    flash.error_empty_percent = random_range(0, 50);
    flash.bad_modulo = random_range(0, 9);
    flash.early_final_percent = random_range(0, 100);
    flash.completion_gap_percent = random_range(0, 60);
    control = 4'(random_range(8, 15)) | 4'h1;
    configure(control, 5'(random_range(4, 16)));
    $display("INFO random mix: dies %h pages %0d gaps %0d/%0d misses %0d hit %0d life %0d-%0d stall %0d/%0d fill gap %0d array %0d-%0d errors %0d bad %0d",
             hint_dies, hint_pages, hint_gap_max, host_gap_max, host_miss_cap, host_hit_percent, life_min, life_max,
             stall_percent, stall_burst, flash.fill_gap_percent, flash.array_min, flash.array_max, flash.error_percent, flash.bad_modulo);
    wait_cycles(8000);
    drain(300, 30000, "random");
    check_counters("random");
  endtask

  // VICTIMS
  // Slot victim in its two-cycle window (interface specification, Decoder fill: the ranking is two cycles old). Sixteen
  // demand reads fill slots 0 to 15 in turn while host_rsp_ready is low. Their waiters replay and lock their
  // slots, except slot 0, whose line is read out in full into the output register and buffer; the line of
  // slot 1 is read half (beat 2L only), so slot 1 stays locked. Sector A (die 16, a demand, so fresh) then
  // takes slot 0, the only usable slot, and sector B (die 17) follows it on the fill stream, so B's first beat
  // waits with every slot locked or filling. The stall ends at beat 127 - trigger_back of A: the first beat
  // that the host takes lets the block read beat 2L+1 of slot 1's line, which unlocks slot 1 in the cycle
  // before A's last beat is written. Slot 1 can then be taken one cycle before slot 0, so B must take slot 1
  // whatever the ranks (and slot 1, not fresh, also outranks slot 0), and A stays buffered for its own waiter.
  // A fill that took a victim from a stale "no slot" ranking would take slot 0 and evict A.
  task automatic slot_victim_window(input int trigger_back);
    logic [35:0] held [16];
    logic [35:0] sector_a;
    logic [35:0] sector_b;
    flash.transfer_min = 4;
    flash.transfer_max = 4;
    flash.early_final_percent = 0;
    flash.fill_gap_percent = 0;
    flash.pop_min = 1;
    flash.pop_max = 1;
    for (int index = 0; index < 16; index++) begin
      held[index] = make_sector_address(29'h5000 + index, 5'(index), 2'd0);
      flash.force_array[index] = 100 + 200 * index;
    end
    sector_a = make_sector_address(29'h5100, 5'd16, 2'd0);
    sector_b = make_sector_address(29'h5101, 5'd17, 2'd1);
    flash.force_array[16] = 100 + 200 * 17;
    flash.force_array[17] = 100 + 200 * 17 + 40;
    stall_hold = 1'b1;
    wait_cycles(4);
    for (int index = 0; index < 16; index++) begin
      push_request(held[index], 0);
    end
    push_request(sector_a, 4);
    push_request(sector_b, 8);
    release_address = sector_a;
    release_beat = 127 - trigger_back;
    release_cycle = -1;
    release_rsp_cycle = -1;
    release_last_cycle = -1;
    release_armed = 1'b1;
    wait_responses(12000, "slot victim window");
    if (release_armed) begin
      fail("slot victim window: sector A was never filled");
      release_armed = 1'b0;
      stall_hold = 1'b0;
    end
    drain(100, 4000, "slot victim window");

    // Premise: the host took the first beat after the stall in the cycle that A's last beat was taken, so the
    // second bank read of slot 1's line, which that beat made room for, came in the cycle before A's last beat
    // was written. If this moves, trigger_back no longer puts the unlock inside the two-cycle window.
    if (release_rsp_cycle < 0 || release_rsp_cycle != release_last_cycle) begin
      fail($sformatf("slot victim window: first response beat after the stall at cycle %0d, last beat of A at cycle %0d, expected the same cycle",
                     release_rsp_cycle, release_last_cycle));
    end
    release_cycle = -1;

    // A was read once: its waiter hit the slot it filled. B was read once and evicted the sector of slot 1.
    expect_reads(16, 29'h5100, 4'b0001, "slot victim window: sector A must stay buffered");
    expect_reads(17, 29'h5101, 4'b0010, "slot victim window: sector B");
    push_request(sector_a, 12);
    push_request(held[1], 16);
    push_request(held[2], 20);
    wait_responses(4000, "slot victim window");
    drain(100, 4000, "slot victim window");
    expect_reads(16, 29'h5100, 4'b0001, "slot victim window: sector A hit again");
    if (read_count[sector_key(held[1])] != 2) begin
      fail($sformatf("slot victim window: sector of slot 1 read %0d times, expected 2 (B must have evicted it)",
                     read_count[sector_key(held[1])]));
    end
    if (read_count[sector_key(held[2])] != 1) begin
      fail($sformatf("slot victim window: sector of slot 2 read %0d times, expected 1", read_count[sector_key(held[2])]));
    end
    for (int index = 0; index < 18; index++) begin
      flash.force_array[index] = -1;
    end
  endtask

  // Demand victim that the die picks while the enqueue waits (specification, Die queues and pickers, demand rules 5 to 7). Channel 3
  // has no command credit left (a READ and an expiry CANCEL of dies 3 and 11 wait in its held FIFO), so die 19
  // holds six prefetch entries of one priority, the oldest of them picked and offered. A miss on die 19 searches
  // for a victim, the oldest open entry, and a hint for die 5 in H2 holds the apply back one cycle. The FIFO is
  // released hold_offset cycles after the request is offered, so the picked READ leaves, and at offsets -1 and 0
  // the die picks the searched victim in the held cycle: the apply finds it closed and searches again. Open
  // prefetch entries remain at every offset, so the miss must replace one of them (interface specification, a miss on a
  // full die queue), which counts its one hint in HINTS_DROPPED_PRESSURE, and must not be refused to wait for
  // the die's read to end. No sector fills while the counter is read, so no slot eviction adds to it.
  task automatic demand_victim_retry(input int hold_offset, input int hint_offset, input int round);
    logic [1:0] status;
    logic [31:0] pressure_before;
    logic [31:0] value;
    logic [35:0] address;
    int previous;
    flash.pop_min = 1;
    flash.pop_max = 1;
    flash.transfer_min = 4;
    flash.transfer_max = 4;
    flash.pop_hold[3] = 1'b1;
    flash.force_array[3] = 40;
    flash.force_array[11] = 40;
    previous = op_count[OP_CANCEL];
    push_hint(3, 29'h5400 + round, 0, 8, 1);
    push_hint(11, 29'h5400 + round, 0, 8, 1);
    wait_op(OP_CANCEL, previous + 1, 600, "credits of channel 3");
    wait_cycles(40);
    if (op_count[OP_CANCEL] != previous + 2) begin
      fail($sformatf("demand victim retry: %0d CANCEL commands hold channel 3, expected 2", op_count[OP_CANCEL] - previous));
    end
    for (int entry = 0; entry < 6; entry++) begin
      push_hint(19, 29'h5500 + 16 * round + entry, 0, 8, 200);
    end
    wait_cycles(40);
    ring_read(REG_HINTS_DROPPED_PRESSURE, status, pressure_before);
    wait_cycles(4);
    address = make_sector_address(29'h5600 + round, 5'd19, 2'd1);
    flash.array_min = 400;
    flash.array_max = 400;
    for (int step = 0; step <= 40; step++) begin
      if (step == 10) begin
        push_request(address, 0);
      end
      if (step == 10 + hint_offset) begin
        push_hint(5, 29'h5700 + round, 0, 8, 200);
      end
      if (step == 10 + hold_offset) begin
        flash.pop_hold[3] = 1'b0;
      end
      wait_cycles(1);
    end
    flash.pop_hold[3] = 1'b0;
    ring_read(REG_HINTS_DROPPED_PRESSURE, status, value);
    flash.array_min = 20;
    flash.array_max = 80;
    if (value != pressure_before + 1) begin
      fail($sformatf("demand victim retry (offset %0d): HINTS_DROPPED_PRESSURE went from %0d to %0d, a miss on a die queue with open prefetch entries must replace one",
                     hold_offset, pressure_before, value));
    end
    wait_responses(4000, "demand victim retry");
    drain(100, 8000, "demand victim retry");
    for (int die = 0; die < 32; die++) begin
      flash.force_array[die] = -1;
    end
  endtask

  // Both victim rules at the edge of their timing: the slot taken by a fill in the two cycles after slots unlock,
  // and a die-queue victim picked while its demand enqueue is held back by a hint.
  task automatic test_victims();
    watchdog_cycles = 60000;
    start_run();
    slot_victim_window(1);
    for (int offset = -3; offset <= 3; offset++) begin
      demand_victim_retry(offset, 3, offset + 3);
    end
    check_counters("victims");
  endtask

  // DEMANDS BEHIND SUSPENDED AND REFUSED READS
  // Commands of one die seen while command_watch is set, as op and page
  function automatic string die_sequence(input int die);
    string names [4] = '{"READ", "SUSPEND", "RESUME", "CANCEL"};
    string text;
    text = "";
    foreach (watched[index]) begin
      if (watched[index].die == die[4:0]) begin
        text = {text, text == "" ? "" : " ", $sformatf("%s:%0h", names[watched[index].op], watched[index].page)};
      end
    end
    return text;
  endfunction

  function automatic longint command_at(input int die, input int op, input logic [28:0] page);
    foreach (watched[index]) begin
      if (watched[index].die == die[4:0] && watched[index].op == op[1:0] && watched[index].page == page) begin
        return watched[index].at_cycle;
      end
    end
    return -1;
  endfunction

  function automatic void expect_sequence(input int die, input string expected, input string context_name);
    if (die_sequence(die) != expected) begin
      fail($sformatf("die %0d sent %s, expected %s (%s)", die, die_sequence(die), expected, context_name));
    end
  endfunction

  // No SUSPEND or CANCEL of the page from the given cycle on
  function automatic void expect_no_stop(input int die, input logic [28:0] page, input longint from_cycle, input string context_name);
    foreach (watched[index]) begin
      if (watched[index].die == die[4:0] && watched[index].page == page && watched[index].at_cycle >= from_cycle
          && (watched[index].op == OP_SUSPEND || watched[index].op == OP_CANCEL)) begin
        fail($sformatf("%s of die %0d page %h at cycle %0d, a read that a request waits on (%s)",
                       watched[index].op == OP_SUSPEND ? "SUSPEND" : "CANCEL", die, page, watched[index].at_cycle, context_name));
      end
    end
  endfunction

  // The request's first beat at most HIT_AFTER_END cycles after the sector filled
  function automatic void expect_hit_at_end(input int tag, input logic [35:0] address, input string context_name);
    longint filled;
    filled = filled_cycle.exists(sector_key(address)) ? filled_cycle[sector_key(address)] : -1;
    if (filled < 0 || tag_answer[tag] < filled || tag_answer[tag] - filled > HIT_AFTER_END) begin
      fail($sformatf("tag %0d answered at cycle %0d, its sector %h filled at cycle %0d, expected within %0d cycles (%s)", tag,
                     tag_answer[tag], address, filled, HIT_AFTER_END, context_name));
    end
  endfunction

  task automatic wait_command(input int die, input int op, input logic [28:0] page, input int limit, output longint at_cycle);
    int waited;
    waited = 0;
    at_cycle = command_at(die, op, page);
    while (at_cycle < 0 && waited < limit) begin
      wait_cycles(1);
      waited++;
      at_cycle = command_at(die, op, page);
    end
  endtask

  task automatic wait_retired(input int die, input logic [28:0] page, input int limit, input string context_name);
    int waited;
    waited = 0;
    while (read_valid[die] && read_page[die] == page) begin
      wait_cycles(1);
      waited++;
      if (waited > limit) begin
        fail($sformatf("read of die %0d page %h not ended after %0d cycles (%s)", die, page, limit, context_name));
        return;
      end
    end
  endtask

  // One-sector prefetch reads of the given dies, each held in its array time
  task automatic hold_prefetches(input logic [31:0] dies, input logic [28:0] page);
    for (int die = 0; die < 32; die++) begin
      if (dies[die]) begin
        flash.force_array[die] = 100000;
        push_hint(die, page, 0, 12, 3000);
      end
    end
    for (int die = 0; die < 32; die++) begin
      if (dies[die]) begin
        wait_read_sent(die, 400, "prefetch reads held in flight");
      end
    end
  endtask

  task automatic end_prefetches(input logic [31:0] dies);
    for (int die = 0; die < 32; die++) begin
      if (dies[die]) begin
        flash.end_array(die);
      end
    end
  endtask

  // Die 2, channel 2. Tag 28 misses on page Q behind prefetch P, and the sequencer keeps the SUSPEND in its FIFO
  // for 20 cycles. Tag 13 asks for P's sector offset cycles from the SUSPENDED, and tag 30 misses on Q2 just after
  // Q's READ. P carries a demand mark from then on, so it is resumed ahead of Q2 and never stopped again.
  // A request pushed in the step that releases the FIFO is taken in the cycle of the SUSPENDED.
  localparam int SUSPEND_HOLD = 18;     // steps from the SUSPEND until the FIFO is released, SUSPENDED 20 cycles after it

  task automatic suspended_waiter(input int offset, input logic [28:0] page_p);
    logic [28:0] page_q;
    logic [28:0] page_q2;
    logic [35:0] sector_p;
    longint suspend_cycle;
    longint resume_cycle;
    longint read_q;
    string context_name;
    page_q = page_p + 29'd1;
    page_q2 = page_p + 29'd2;
    sector_p = make_sector_address(page_p, 5'd2, 2'd2);
    context_name = $sformatf("waiter of a suspended read, offset %0d", offset);
    watched.delete();
    command_watch = 1'b1;
    flash.force_array[2] = 100000;
    push_hint(2, page_p, 2, 9, 60000);
    wait_read_sent(2, 200, context_name);
    wait_cycles(1);
    flash.pop_hold[2] = 1'b1;
    push_request_tag(make_sector_address(page_q, 5'd2, 2'd0), 3, 28);
    wait_command(2, OP_SUSPEND, page_p, 200, suspend_cycle);
    if (suspend_cycle < 0) begin
      fail($sformatf("no SUSPEND of die 2 for tag 28's miss (%s)", context_name));
    end
    for (int step = 0; step <= SUSPEND_HOLD + (offset > 0 ? offset : 0); step++) begin
      if (step == SUSPEND_HOLD) begin
        flash.pop_hold[2] = 1'b0;
      end
      if (step == SUSPEND_HOLD + offset) begin
        push_request_tag(sector_p, 5, 13);
      end
      wait_cycles(1);
    end
    wait_command(2, OP_READ, page_q, 400, read_q);
    wait_cycles(1);
    push_request_tag(make_sector_address(page_q2, 5'd2, 2'd1), 9, 30);
    wait_responses(4000, context_name);
    drain(50, 4000, context_name);
    command_watch = 1'b0;

    $display("INFO %s: SUSPEND at cycle %0d, tag 13 taken at %0d, READ of Q at %0d", context_name, suspend_cycle,
             tag_cycle[13], read_q);
    expect_sequence(2, $sformatf("READ:%0h SUSPEND:%0h READ:%0h RESUME:%0h READ:%0h", page_p, page_p, page_q, page_p, page_q2),
                    context_name);
    resume_cycle = command_at(2, OP_RESUME, page_p);
    expect_no_stop(2, page_p, resume_cycle, context_name);
    expect_hit_at_end(13, sector_p, context_name);
    if (tag_answer[13] > filled_cycle[sector_key(make_sector_address(page_q2, 5'd2, 2'd1))]) begin
      fail($sformatf("tag 13 answered at cycle %0d, after the sector of Q2 filled (%s)", tag_answer[13], context_name));
    end
  endtask

  // Die 8, channel 0. P0 and then P1 keep the die busy while four hints build the four-sector entry P. P's READ
  // waits in its array time and is suspended for tag 22's miss on Q, whose READ is held in turn. PREFETCH_LIMIT
  // then falls to 3 (variant 0), or 14 one-sector prefetch reads of other dies are held in flight at the reset
  // values (variant 1), so P's RESUME is refused once Q ends. Tag 7's miss on Q2 must not wait behind it.
  task automatic resume_behind_demand(input int variant, input logic [28:0] base);
    logic [28:0] page_p;
    logic [28:0] page_q;
    logic [28:0] page_q2;
    logic [31:0] others;
    longint at_cycle;
    longint ended;
    string context_name;
    page_p = base + 29'd2;
    page_q = base + 29'd3;
    page_q2 = base + 29'd4;
    others = variant == 0 ? 32'h0 : 32'h007f_fe00;
    context_name = $sformatf("demand behind a refused RESUME, variant %0d", variant);
    watched.delete();
    command_watch = 1'b1;
    flash.force_array[8] = 200;
    push_hint(8, base, 0, 5, 3000);
    wait_read_sent(8, 200, context_name);
    push_hint(8, base + 29'd1, 1, 5, 3000);
    for (int sector = 0; sector < 4; sector++) begin
      push_hint(8, page_p, sector, 5, 3000);
    end
    wait_command(8, OP_READ, base + 29'd1, 1000, at_cycle);
    wait_cycles(4);
    flash.force_array[8] = 100000;
    wait_command(8, OP_READ, page_p, 1000, at_cycle);
    wait_cycles(4);
    flash.force_array[8] = 100000;
    push_request_tag(make_sector_address(page_q, 5'd8, 2'd0), 2, 22);
    wait_command(8, OP_READ, page_q, 300, at_cycle);
    if (at_cycle < 0) begin
      fail($sformatf("no READ of Q after tag 22's miss (%s)", context_name));
    end
    if (variant == 0) begin
      configure(4'hf, 5'd3);
    end else begin
      hold_prefetches(others, base + 29'd8);
    end
    push_request_tag(make_sector_address(page_q2, 5'd8, 2'd1), 4, 7);
    wait_cycles(30);
    flash.end_array(8);
    wait_retired(8, page_q, 1000, context_name);
    ended = cycle;
    wait_command(8, OP_READ, page_q2, DEMAND_GIVE_UP, at_cycle);
    if (at_cycle < 0 || at_cycle - ended > DEMAND_LEAVE) begin
      fail($sformatf("READ of Q2 for tag 7 at cycle %0d, Q's read ended at cycle %0d, expected within %0d cycles (%s)",
                     at_cycle, ended, DEMAND_LEAVE, context_name));
    end
    if (variant == 0) begin
      configure(4'hf, 5'd16);
    end else begin
      end_prefetches(others);
    end
    wait_responses(6000, context_name);
    drain(50, 6000, context_name);
    command_watch = 1'b0;
    expect_sequence(8, $sformatf("READ:%0h READ:%0h READ:%0h SUSPEND:%0h READ:%0h READ:%0h RESUME:%0h", base, base + 29'd1,
                                 page_p, page_p, page_q, page_q2, page_p), context_name);
  endtask

  // Die 25, channel 1, suspend_enable clear. Tags 0 to misses - 1 miss on dies 0 to 3, so tag 31's demand enqueue
  // on page X waits behind theirs, and a short hint for X on idle die 25 is picked at once and sent. The enqueue
  // reaches the die while X's READ passes the arbiter and the command link, so the read becomes a demand read:
  // no CANCEL when the hint expires, and tag 31 hits when the one read of X ends.
  task automatic demand_at_port(input int misses, input logic [28:0] page_x);
    logic [35:0] sector_x;
    string context_name;
    sector_x = make_sector_address(page_x, 5'd25, 2'd1);
    context_name = $sformatf("demand enqueue behind %0d misses", misses);
    watched.delete();
    command_watch = 1'b1;

    // The ring master returns at a ring clock edge, so the steps below start from a core edge
    wait_cycles(1);
    flash.force_array[25] = 400;
    for (int tag = 0; tag < misses; tag++) begin
      push_request_tag(make_sector_address(page_x + 29'd1, 5'(tag), 2'd0), 1, tag);
    end
    push_request_tag(sector_x, 7, 31);
    for (int step = 0; step < 1 + 3 * misses; step++) begin
      wait_cycles(1);
    end
    push_hint(25, page_x, 1, 5, 1);
    wait_responses(3000, context_name);
    drain(50, 4000, context_name);
    command_watch = 1'b0;
    $display("INFO %s: tag 31 taken at cycle %0d, READ of X at cycle %0d", context_name, tag_cycle[31],
             command_at(25, OP_READ, page_x));
    expect_sequence(25, $sformatf("READ:%0h", page_x), context_name);
    expect_hit_at_end(31, sector_x, context_name);
  endtask

  // Die 23, channel 7. P0 waits in its array time and P1 in the pick register while hints build the entry P, which
  // the die then picks and admission refuses: PREFETCH_LIMIT 3 against four sectors (variant 0), 14 one-sector
  // prefetch reads of other dies in flight at the reset values (variant 1), or two of them against a two-sector P
  // under PREFETCH_LIMIT 3 (variant 2). Tag 0's miss on Z must take the pick register and leave at once.
  task automatic demand_behind_refused_pick(input int variant, input logic [28:0] base);
    logic [28:0] page_p;
    logic [28:0] page_z;
    logic [31:0] others;
    int sectors;
    longint at_cycle;
    string context_name;
    page_p = base + 29'd2;
    page_z = base + 29'd3;
    sectors = variant == 2 ? 2 : 4;
    others = variant == 0 ? 32'h0 : (variant == 1 ? 32'h0000_3fff : 32'h0000_0003);
    context_name = $sformatf("demand behind a refused pick, variant %0d", variant);
    if (variant != 1) begin
      configure(4'h7, 5'd3);
    end
    watched.delete();
    command_watch = 1'b1;
    flash.force_array[23] = 100000;
    push_hint(23, base, 0, 5, 3000);
    wait_read_sent(23, 200, context_name);
    push_hint(23, base + 29'd1, 1, 5, 3000);
    for (int sector = 0; sector < sectors; sector++) begin
      push_hint(23, page_p, sector, 9, 3000);
    end
    if (others != 0) begin
      hold_prefetches(others, base + 29'd8);
    end
    wait_cycles(20);
    flash.end_array(23);
    wait_command(23, OP_READ, base + 29'd1, 1000, at_cycle);
    wait_cycles(4);
    wait_retired(23, base + 29'd1, 1000, context_name);

    // P is offered and refused a few times before the miss
    wait_cycles(60);
    if (command_at(23, OP_READ, page_p) >= 0) begin
      fail($sformatf("READ of P was not refused, so the case does not arise (%s)", context_name));
    end
    push_request_tag(make_sector_address(page_z, 5'd23, 2'd2), 11, 0);
    wait_command(23, OP_READ, page_z, DEMAND_GIVE_UP, at_cycle);
    if (at_cycle < 0 || at_cycle - tag_cycle[0] > DEMAND_LEAVE) begin
      fail($sformatf("READ of Z at cycle %0d for tag 0 taken at cycle %0d, expected within %0d cycles (%s)", at_cycle,
                     tag_cycle[0], DEMAND_LEAVE, context_name));
    end
    if (variant != 1) begin
      configure(4'hf, 5'd16);
    end
    end_prefetches(others);
    wait_responses(6000, context_name);
    drain(50, 6000, context_name);
    command_watch = 1'b0;
    expect_sequence(23, $sformatf("READ:%0h READ:%0h READ:%0h READ:%0h", base, base + 29'd1, page_z, page_p), context_name);
  endtask

  task automatic test_suspended_demands();
    int offsets [11] = '{-8, -16, -12, -4, -2, -1, 0, 1, 2, 4, 8};
    watchdog_cycles = 60000;
    start_run();
    flash.array_min = 30;
    flash.array_max = 30;
    flash.transfer_min = 4;
    flash.transfer_max = 4;
    flash.pop_min = 1;
    flash.pop_max = 1;
    flash.early_final_percent = 0;
    foreach (offsets[index]) begin
      suspended_waiter(offsets[index], 29'ha000 + 29'(4 * index));
    end
    resume_behind_demand(0, 29'ha100);
    resume_behind_demand(1, 29'ha110);
    check_counters("suspended demands");
  endtask

  task automatic test_refused_demands();
    watchdog_cycles = 60000;
    start_run();
    flash.array_min = 30;
    flash.array_max = 30;
    flash.transfer_min = 4;
    flash.transfer_max = 4;
    flash.pop_min = 1;
    flash.pop_max = 1;
    configure(4'hd, 5'd16);
    for (int misses = 1; misses <= 4; misses++) begin
      demand_at_port(misses, 29'ha200 + 29'(4 * misses));
    end
    configure(4'hf, 5'd16);
    for (int variant = 0; variant < 3; variant++) begin
      demand_behind_refused_pick(variant, 29'ha300 + 29'(16 * variant));
    end
    check_counters("refused demands");
  endtask

  // SECOND TEST OF A RUN
  // A test leaves traffic knobs, flash settings and stalls as it last set them, and the next test of the same run
  // expects the values of a fresh start. Its own start_run() resets both domains and the state that follows them.
  task automatic restore_bench();
    if (!bench_idle() || tag_order.size() != 0 || release_armed) begin
      fail($sformatf("test %s left traffic behind: %0d tags outstanding, %0d requests and %0d hints queued",
                     test_name, outstanding, host_queue.size(), hint_queue.size()));
    end
    host_queue.delete();
    hint_queue.delete();
    tag_order.delete();
    release_armed = 1'b0;
    release_cycle = -1;
    release_rsp_cycle = -1;
    release_last_cycle = -1;
    order_watch = 1'b0;
    order_die.delete();
    command_watch = 1'b0;
    watched.delete();

    hint_on = 1'b0;
    hint_gap_min = 0;
    hint_gap_max = 0;
    hint_dies = '1;
    hint_pages = 6;
    hint_page_base = 29'h100;
    life_min = 8;
    life_max = 40;
    priority_max = 15;
    hint_gap = 0;
    host_on = 1'b0;
    host_gap_min = 0;
    host_gap_max = 0;
    host_miss_cap = 4;
    host_hit_percent = 85;
    host_dies = '1;
    host_gap = 0;
    stall_percent = 0;
    stall_burst = 0;
    stall_hold = 1'b0;
    stall_left = 0;
    hint_measure = 1'b0;
    request_measure = 1'b0;
    fill_measure = 1'b0;

    flash.restore_knobs();
    random_state = 32'h2545f491 ^ (seed * 32'h9e3779b9);
    flash.seed(seed);
    watchdog_cycles = 400000;
    watchdog_start = cycle;
  endtask

  task automatic run_test();
    $display("TRACE %0d START %s %0d", cycle, test_name, seed);
    case (test_name)
      "full_load": test_full_load();
      "partial": test_partial();
      "idle": test_idle();
      "rates": test_rates();
      "resets": test_resets();
      "suspend_cancel": test_suspend_cancel();
      "pressure": test_pressure();
      "errors": test_errors();
      "random": test_random();
      "victims": test_victims();
      "suspended_demands": test_suspended_demands();
      "refused_demands": test_refused_demands();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

  // MAIN
  initial begin
    for (int tag = 0; tag < 32; tag++) begin
      tag_busy[tag] = 1'b0;
      tag_abandoned[tag] = -1;
      tag_answer[tag] = -1;
      tag_miss[tag] = 1'b0;
      tag_measure[tag] = 1'b0;
      tag_status[tag] = '0;
    end
    for (int die = 0; die < 32; die++) begin
      read_valid[die] = 1'b0;
      parked_valid[die] = 1'b0;
      last_valid[die] = 1'b0;
      read_retire_cycle[die] = 0;
      resume_step[die] = 0;
    end
    for (int index = 0; index < 13; index++) begin
      counter_totals[index] = 0;
    end
    crossed[0] = 0;
    crossed[1] = 0;
    for (int op = 0; op < 4; op++) begin
      op_count[op] = 0;
      status_count[op] = 0;
      response_status_count[op] = 0;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "full_load";
    end
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h2545f491 ^ (seed * 32'h9e3779b9);
    flash.seed(seed);
    run_test();
    if ($value$plusargs("then=%s", next_name)) begin
      restore_bench();
      test_name = next_name;
      run_test();
    end
    finish_run();
  end

endmodule
