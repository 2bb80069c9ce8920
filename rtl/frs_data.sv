// Data side of the scheduler: host lookup unit and page-buffer unit.
module frs_data
  import frs_pkg::*;
(
  // CLOCKS, RESET, TIME
  input  logic                          clk,
  input  logic                          clk_lookup,
  input  logic                          clk_buffer,
  input  logic                          scan_en,
  input  logic                          core_reset,
  input  logic [TIME_BITS-1:0]          now,

  // CONFIGURATION
  input  logic                          cfg_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  // Common to both unit wrappers; the data side uses cfg_valid alone.
  input  logic                          cfg_hint_enable,
  input  logic                          cfg_suspend_enable,
  input  logic                          cfg_cancel_enable,
  input  logic                          cfg_pressure_enable,
  input  logic [4:0]                    cfg_prefetch_limit,
  /* verilator lint_on UNUSEDSIGNAL */

  // UNIT GATE ENABLES
  output logic                          lookup_busy_next,
  output logic                          buffer_busy_next,

  // HOST REQUEST PORT
  input  logic                          host_req_valid,
  input  logic [41:0]                   host_req_addr,
  input  logic [4:0]                    host_req_tag,
  output logic                          host_req_ready,

  // HOST RESPONSE PORT
  output logic                          host_rsp_valid,
  output logic [4:0]                    host_rsp_tag,
  output logic [255:0]                  host_rsp_data,
  output logic                          host_rsp_last,
  output logic [1:0]                    host_rsp_status,
  input  logic                          host_rsp_ready,

  // FILL PORT
  input  logic                          fill_tvalid,
  input  logic [255:0]                  fill_tdata,
  input  logic                          fill_tlast,
  input  logic [4:0]                    fill_tid,
  input  logic [2:0]                    fill_tuser,
  output logic                          fill_tready,

  // IN-FLIGHT TABLE
  input  logic [DIES-1:0]               inflight_valid,
  input  logic [DIES*PAGE_BITS-1:0]     inflight_page,
  input  logic [DIES*4-1:0]             inflight_req_mask,
  input  logic [DIES*4-1:0]             inflight_alloc_mask,
  input  logic [DIES-1:0]               inflight_cancel,
  input  logic [DIES-1:0]               inflight_demand,
  input  logic [DIES*TIME_BITS-1:0]     inflight_deadline,

  // RETIRE EVENTS
  input  logic                          retire_valid,
  input  logic [4:0]                    retire_die,
  input  logic [PAGE_BITS-1:0]          retire_page,
  input  logic [3:0]                    retire_req_mask,
  input  logic [3:0]                    retire_final_mask,
  input  logic [1:0]                    retire_status,

  // DEMAND ENQUEUE
  output logic                          demand_enq_valid,
  output logic [4:0]                    demand_enq_die,
  output logic [PAGE_BITS-1:0]          demand_enq_page,
  output logic [1:0]                    demand_enq_sector,
  input  logic                          demand_enq_ack,
  /* verilator lint_off UNUSEDSIGNAL */
  // A refused request needs no action: the waiter asks again when it replays.
  input  logic                          demand_enq_accepted,
  /* verilator lint_on UNUSEDSIGNAL */

  // SLOT REFRESH
  input  logic                          slot_refresh_valid,
  input  logic [3:0]                    slot_refresh_index,
  input  logic [TIME_BITS-1:0]          slot_refresh_deadline,

  // SLOT TABLE TO TRACKING
  output logic [SLOTS-1:0]              slot_tag_valid,
  output logic [SLOTS*SECTOR_ADDR_BITS-1:0] slot_tag,
  output logic [4:0]                    slots_locked,
  output logic [4:0]                    slots_filling,

  // EVENTS TO TRACKING
  output logic                          waiter_attach_valid,
  output logic [4:0]                    waiter_attach_die,
  output logic [PAGE_BITS-1:0]          waiter_attach_page,
  output logic                          fill_alloc_valid,
  output logic [4:0]                    fill_alloc_die,
  output logic [1:0]                    fill_alloc_sector,
  output logic                          fill_done_valid,
  output logic [4:0]                    fill_done_die,
  output logic [1:0]                    fill_done_sector,
  output logic                          fill_done_error,

  // COUNTER EVENTS
  output logic                          ev_host_request,
  output logic                          ev_host_hit,
  output logic                          ev_host_error,
  output logic                          ev_sector_filled,
  output logic                          ev_evict_dropped
);

  // LOOKUP UNIT
  logic        replay_waiting;
  logic        replay_pending;
  logic        replay_select_valid;
  logic [4:0]  replay_select_tag;
  logic [41:0] replay_select_addr;
  logic        replay_select_failed;
  logic        replay_load;
  logic        lookup_valid;
  logic        lookup_failed;
  logic [41:0] lookup_addr;
  logic [4:0]  lookup_tag;
  logic        host_port_accept;
  logic        host_port_valid;
  logic        replay_valid;

  frs_host_req u_host_req (
    .clk(clk),
    .clk_lookup(clk_lookup),
    .core_reset(core_reset),
    .cfg_valid(cfg_valid),
    .host_req_valid(host_req_valid),
    .host_req_addr(host_req_addr),
    .host_req_tag(host_req_tag),
    .host_req_ready(host_req_ready),
    .slots_locked(slots_locked),
    .replay_waiting(replay_waiting),
    .replay_select_valid(replay_select_valid),
    .replay_select_tag(replay_select_tag),
    .replay_select_addr(replay_select_addr),
    .replay_select_failed(replay_select_failed),
    .replay_load(replay_load),
    .lookup_valid(lookup_valid),
    .lookup_failed(lookup_failed),
    .lookup_addr(lookup_addr),
    .lookup_tag(lookup_tag),
    .port_accept(host_port_accept),
    .port_valid(host_port_valid),
    .replay_valid(replay_valid),
    .ev_host_request(ev_host_request)
  );

  logic [SLOTS-1:0] slot_hit_enable;
  logic [SLOTS-1:0] slot_error;
  logic             lookup_hit;
  logic [3:0]       lookup_slot;
  logic             lookup_error;
  logic             lookup_wait;
  logic             lookup_miss;

  frs_lookup u_lookup (
    .clk_lookup(clk_lookup),
    .core_reset(core_reset),
    .lookup_valid(lookup_valid),
    .lookup_failed(lookup_failed),
    .lookup_sector_addr(lookup_addr[41:6]),
    .slot_hit_enable(slot_hit_enable),
    .slot_tag(slot_tag),
    .slot_error(slot_error),
    .inflight_valid(inflight_valid),
    .inflight_page(inflight_page),
    .inflight_req_mask(inflight_req_mask),
    .inflight_cancel(inflight_cancel),
    .lookup_hit(lookup_hit),
    .lookup_slot(lookup_slot),
    .lookup_error(lookup_error),
    .lookup_wait(lookup_wait),
    .lookup_miss(lookup_miss),
    .waiter_attach_valid(waiter_attach_valid),
    .waiter_attach_die(waiter_attach_die),
    .waiter_attach_page(waiter_attach_page),
    .ev_host_hit(ev_host_hit)
  );

  logic       retire_seen;
  logic [4:0] retire_seen_die;
  logic       pending_active;

  frs_pending u_pending (
    .clk(clk),
    .clk_lookup(clk_lookup),
    .core_reset(core_reset),
    .retire_valid(retire_valid),
    .retire_die(retire_die),
    .retire_page(retire_page),
    .retire_req_mask(retire_req_mask),
    .retire_final_mask(retire_final_mask),
    .retire_status(retire_status),
    .lookup_valid(lookup_valid),
    .lookup_tag(lookup_tag),
    .lookup_addr(lookup_addr),
    .lookup_wait(lookup_wait),
    .lookup_miss(lookup_miss),
    .replay_load(replay_load),
    .replay_select_valid(replay_select_valid),
    .replay_select_tag(replay_select_tag),
    .replay_select_addr(replay_select_addr),
    .replay_select_failed(replay_select_failed),
    .replay_waiting(replay_waiting),
    .replay_pending(replay_pending),
    .demand_enq_valid(demand_enq_valid),
    .demand_enq_die(demand_enq_die),
    .demand_enq_page(demand_enq_page),
    .demand_enq_sector(demand_enq_sector),
    .demand_enq_ack(demand_enq_ack),
    .retire_seen(retire_seen),
    .retire_seen_die(retire_seen_die),
    .active(pending_active)
  );

  logic             lookup_response;
  logic [1:0]       lookup_status;
  logic             read_valid;
  logic [2:0]       read_bank;
  logic [7:0]       read_word;
  logic             release_valid;
  logic [3:0]       release_slot;
  logic [255:0]     read_data;
  logic [BANKS-1:0] response_banks;
  logic             line_pending;
  logic             response_active;

  assign lookup_response = lookup_hit || lookup_failed;

  always_comb begin
    lookup_status = RSP_OK;
    if (lookup_failed) begin
      lookup_status = RSP_READ_FAILED;
    end else if (lookup_error) begin
      lookup_status = RSP_DATA_ERROR;
    end
  end

  frs_host_rsp u_host_rsp (
    .clk(clk),
    .clk_lookup(clk_lookup),
    .core_reset(core_reset),
    .lookup_valid(lookup_valid),
    .lookup_response(lookup_response),
    .lookup_tag(lookup_tag),
    .lookup_slot(lookup_slot),
    .lookup_line(lookup_addr[5:0]),
    .lookup_status(lookup_status),
    .read_valid(read_valid),
    .read_bank(read_bank),
    .read_word(read_word),
    .release_valid(release_valid),
    .release_slot(release_slot),
    .read_data(read_data),
    .host_rsp_valid(host_rsp_valid),
    .host_rsp_tag(host_rsp_tag),
    .host_rsp_data(host_rsp_data),
    .host_rsp_last(host_rsp_last),
    .host_rsp_status(host_rsp_status),
    .host_rsp_ready(host_rsp_ready),
    .bank_wanted(response_banks),
    .ev_host_error(ev_host_error),
    .line_pending(line_pending),
    .active(response_active)
  );

  // BUFFER UNIT
  logic                        victim_valid;
  logic [3:0]                  victim_slot;
  logic                        alloc_fire;
  logic [SECTOR_ADDR_BITS-1:0] alloc_tag;
  logic [TIME_BITS-1:0]        alloc_deadline;
  logic                        alloc_fresh;
  logic                        done_fire;
  logic [3:0]                  done_slot;
  logic                        done_error;
  logic [BANKS-1:0]            read_banks;
  logic                        write_valid;
  logic [2:0]                  write_bank;
  logic [7:0]                  write_word;
  logic [255:0]                write_data;
  logic [BANKS-1:0]            fill_banks;
  logic                        fill_active;

  frs_fill_rx u_fill_rx (
    .clk(clk),
    .clk_buffer(clk_buffer),
    .core_reset(core_reset),
    .cfg_valid(cfg_valid),
    .fill_tvalid(fill_tvalid),
    .fill_tdata(fill_tdata),
    .fill_tlast(fill_tlast),
    .fill_tid(fill_tid),
    .fill_tuser(fill_tuser),
    .fill_tready(fill_tready),
    .inflight_valid(inflight_valid),
    .inflight_page(inflight_page),
    .inflight_req_mask(inflight_req_mask),
    .inflight_alloc_mask(inflight_alloc_mask),
    .inflight_demand(inflight_demand),
    .inflight_deadline(inflight_deadline),
    .victim_valid(victim_valid),
    .victim_slot(victim_slot),
    .alloc_fire(alloc_fire),
    .alloc_tag(alloc_tag),
    .alloc_deadline(alloc_deadline),
    .alloc_fresh(alloc_fresh),
    .done_fire(done_fire),
    .done_slot(done_slot),
    .done_error(done_error),
    .read_banks(read_banks),
    .write_valid(write_valid),
    .write_bank(write_bank),
    .write_word(write_word),
    .write_data(write_data),
    .bank_wanted(fill_banks),
    .fill_alloc_valid(fill_alloc_valid),
    .fill_alloc_die(fill_alloc_die),
    .fill_alloc_sector(fill_alloc_sector),
    .fill_done_valid(fill_done_valid),
    .fill_done_die(fill_done_die),
    .fill_done_sector(fill_done_sector),
    .fill_done_error(fill_done_error),
    .ev_sector_filled(ev_sector_filled),
    .active(fill_active)
  );

  logic replay_idle;
  logic slot_active;

  assign replay_idle = !replay_pending && !replay_valid && !retire_seen;

  frs_slot_alloc u_slot_alloc (
    .clk(clk),
    .clk_buffer(clk_buffer),
    .core_reset(core_reset),
    .now(now),
    .slot_refresh_valid(slot_refresh_valid),
    .slot_refresh_index(slot_refresh_index),
    .slot_refresh_deadline(slot_refresh_deadline),
    .alloc_fire(alloc_fire),
    .alloc_tag(alloc_tag),
    .alloc_deadline(alloc_deadline),
    .alloc_fresh(alloc_fresh),
    .done_fire(done_fire),
    .done_slot(done_slot),
    .done_error(done_error),
    .victim_valid(victim_valid),
    .victim_slot(victim_slot),
    .hit_valid(lookup_hit),
    .hit_slot(lookup_slot),
    .release_valid(release_valid),
    .release_slot(release_slot),
    .retire_seen(retire_seen),
    .retire_seen_die(retire_seen_die),
    .replay_idle(replay_idle),
    .slot_tag_valid(slot_tag_valid),
    .slot_tag(slot_tag),
    .slot_hit_enable(slot_hit_enable),
    .slot_error(slot_error),
    .slots_locked(slots_locked),
    .slots_filling(slots_filling),
    .ev_evict_dropped(ev_evict_dropped),
    .active(slot_active)
  );

  // Bank gates open from the line bits of the request in lookup, ahead of its first bank read.
  logic [BANKS-1:0] lookup_banks;
  logic [BANKS-1:0] bank_wanted;
  logic             read_pending;

  always_comb begin
    lookup_banks = '0;
    if (lookup_valid && !lookup_failed) begin
      lookup_banks[{lookup_addr[1:0], 1'b0}] = 1'b1;
      lookup_banks[{lookup_addr[1:0], 1'b1}] = 1'b1;
    end
  end

  assign bank_wanted = lookup_banks | response_banks | fill_banks;

  frs_page_buffer u_page_buffer (
    .clk(clk),
    .clk_buffer(clk_buffer),
    .scan_en(scan_en),
    .core_reset(core_reset),
    .read_valid(read_valid),
    .read_bank(read_bank),
    .read_word(read_word),
    .read_banks(read_banks),
    .read_data(read_data),
    .write_valid(write_valid),
    .write_bank(write_bank),
    .write_word(write_word),
    .write_data(write_data),
    .bank_wanted(bank_wanted),
    .read_pending(read_pending)
  );

  // UNIT GATE ENABLES
  // Every pulse that reaches a unit from outside is either taken by an ungated register first or arrives only
  // while the unit already has work, so an enable built from the current state and the port handshakes is early enough.
  logic lookup_work;
  logic buffer_work;

  assign lookup_work = host_port_valid || replay_valid || pending_active || response_active || waiter_attach_valid || ev_host_hit;
  assign lookup_busy_next = core_reset || host_port_accept || retire_valid || lookup_work;

  assign buffer_work = fill_active || slot_active || read_pending || host_port_valid || replay_valid || replay_pending || line_pending || retire_seen;
  assign buffer_busy_next = core_reset || host_port_accept || (fill_tvalid && fill_tready) || retire_valid || slot_refresh_valid || buffer_work;

endmodule
