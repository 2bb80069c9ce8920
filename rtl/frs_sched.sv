// Queue unit and tracking unit: hints to flash commands, completions to retired reads.
module frs_sched
  import frs_pkg::*;
#(
  parameter int ENTRIES_PER_DIE = 6
) (
  input  logic                             clk,
  input  logic                             clk_queue,
  input  logic                             clk_track,
  input  logic                             scan_en,
  input  logic                             core_reset,
  input  logic [TIME_BITS-1:0]             now,
  input  logic                             cfg_valid,
  input  logic                             cfg_hint_enable,
  input  logic                             cfg_suspend_enable,
  input  logic                             cfg_cancel_enable,
  input  logic                             cfg_pressure_enable,
  input  logic [4:0]                       cfg_prefetch_limit,
  output logic                             queue_busy_next,
  output logic                             track_busy_next,

  // HINT PORT
  input  logic                             hint_valid,
  input  logic [63:0]                      hint_data,
  output logic                             hint_ready,

  // FLASH COMMAND PORT
  output logic                             flash_cmd_valid,
  output logic [1:0]                       flash_cmd_op,
  output logic [4:0]                       flash_cmd_die,
  output logic [PAGE_BITS-1:0]             flash_cmd_page,
  output logic [3:0]                       flash_cmd_mask,
  input  logic [CHANNELS-1:0]              flash_cmd_credit,

  // FLASH COMPLETION PORT
  input  logic                             flash_cpl_valid,
  input  logic [4:0]                       flash_cpl_die,
  input  logic [1:0]                       flash_cpl_status,
  input  logic [3:0]                       flash_cpl_mask,
  output logic                             flash_cpl_credit,

  // TO THE LOOKUP AND BUFFER UNITS
  output logic [DIES-1:0]                  inflight_valid,
  output logic [DIES*PAGE_BITS-1:0]        inflight_page,
  output logic [DIES*4-1:0]                inflight_req_mask,
  output logic [DIES*4-1:0]                inflight_alloc_mask,
  output logic [DIES-1:0]                  inflight_cancel,
  output logic [DIES-1:0]                  inflight_demand,
  output logic [DIES*TIME_BITS-1:0]        inflight_deadline,
  output logic                             retire_valid,
  output logic [4:0]                       retire_die,
  output logic [PAGE_BITS-1:0]             retire_page,
  output logic [3:0]                       retire_req_mask,
  output logic [3:0]                       retire_final_mask,
  output logic [1:0]                       retire_status,
  output logic                             demand_enq_ack,
  output logic                             demand_enq_accepted,
  output logic                             slot_refresh_valid,
  output logic [3:0]                       slot_refresh_index,
  output logic [TIME_BITS-1:0]             slot_refresh_deadline,

  // FROM THE LOOKUP AND BUFFER UNITS
  input  logic [SLOTS-1:0]                 slot_tag_valid,
  input  logic [SLOTS*SECTOR_ADDR_BITS-1:0] slot_tag,
  input  logic                             waiter_attach_valid,
  input  logic [4:0]                       waiter_attach_die,
  input  logic [PAGE_BITS-1:0]             waiter_attach_page,
  input  logic                             fill_alloc_valid,
  input  logic [4:0]                       fill_alloc_die,
  input  logic [1:0]                       fill_alloc_sector,
  input  logic                             fill_done_valid,
  input  logic [4:0]                       fill_done_die,
  input  logic [1:0]                       fill_done_sector,
  input  logic                             fill_done_error,
  input  logic [4:0]                       slots_locked,
  input  logic [4:0]                       slots_filling,
  input  logic                             demand_enq_valid,
  input  logic [4:0]                       demand_enq_die,
  input  logic [PAGE_BITS-1:0]             demand_enq_page,
  input  logic [1:0]                       demand_enq_sector,

  // COUNTER EVENTS
  output logic                             ev_hint_accepted,
  output logic                             ev_hint_merged,
  output logic                             ev_hint_dropped_full,
  output logic [3:0]                       ev_hint_dropped_pressure,
  output logic [3:0]                       ev_hint_expired,
  output logic                             ev_hint_replaced,
  output logic                             ev_read_issued,
  output logic                             ev_suspend,
  output logic                             ev_cancel
);

  // HINT INTAKE
  logic                 port_valid;
  logic [4:0]           port_die;
  logic                 replace_check;
  logic [4:0]           replace_die;
  logic                 h2_valid;
  logic [DIES-1:0]      h2_apply_die;
  logic [4:0]           h2_die;
  logic [PAGE_BITS-1:0] bus_page;
  logic [1:0]           bus_sector;
  logic [3:0]           bus_priority;
  logic [TIME_BITS-1:0] bus_deadline;
  logic                 die_refreshed;
  logic                 die_merged;
  logic                 die_allocated;
  logic [3:0]           die_entry;
  logic [DIES-1:0]      clear_request_die;
  logic [3:0]           clear_entry;
  logic                 intake_busy;

  frs_hint_intake #(
    .ENTRIES_PER_DIE(ENTRIES_PER_DIE)
  ) u_hint_intake (
    .clk(clk),
    .clk_queue(clk_queue),
    .reset(core_reset),
    .scan_en(scan_en),
    .now(now),
    .cfg_valid(cfg_valid),
    .cfg_hint_enable(cfg_hint_enable),
    .hint_valid(hint_valid),
    .hint_data(hint_data),
    .hint_ready(hint_ready),
    .slot_tag_valid(slot_tag_valid),
    .slot_tag(slot_tag),
    .slot_refresh_valid(slot_refresh_valid),
    .slot_refresh_index(slot_refresh_index),
    .slot_refresh_deadline(slot_refresh_deadline),
    .port_valid(port_valid),
    .port_die(port_die),
    .replace_check(replace_check),
    .replace_die(replace_die),
    .h2_valid(h2_valid),
    .h2_apply_die(h2_apply_die),
    .h2_die(h2_die),
    .demand_page(demand_enq_page),
    .demand_sector(demand_enq_sector),
    .bus_page(bus_page),
    .bus_sector(bus_sector),
    .bus_priority(bus_priority),
    .bus_deadline(bus_deadline),
    .die_refreshed(die_refreshed),
    .die_merged(die_merged),
    .die_allocated(die_allocated),
    .die_entry(die_entry),
    .clear_request_die(clear_request_die),
    .clear_entry(clear_entry),
    .ev_hint_accepted(ev_hint_accepted),
    .ev_hint_merged(ev_hint_merged),
    .ev_hint_dropped_full(ev_hint_dropped_full),
    .ev_hint_replaced(ev_hint_replaced),
    .busy(intake_busy)
  );

  // DEMAND ENQUEUE
  logic       demand_search;
  logic       demand_apply;
  logic       die_accepted;
  logic       die_refused;
  logic       die_retry;
  logic       die_marked_issued;
  logic       mark_valid;
  logic [4:0] mark_die;
  logic       demand_busy;

  frs_demand_enq u_demand_enq (
    .clk(clk),
    .clk_queue(clk_queue),
    .reset(core_reset),
    .demand_enq_valid(demand_enq_valid),
    .demand_enq_die(demand_enq_die),
    .bus_busy(h2_valid),
    .die_accepted(die_accepted),
    .die_refused(die_refused),
    .die_retry(die_retry),
    .die_marked_issued(die_marked_issued),
    .search(demand_search),
    .apply(demand_apply),
    .demand_enq_ack(demand_enq_ack),
    .demand_enq_accepted(demand_enq_accepted),
    .mark_valid(mark_valid),
    .mark_die(mark_die),
    .busy(demand_busy)
  );

  // TRACKING OUTPUTS USED BY THE DIES
  logic                 cmd_event_valid;
  logic [DIES-1:0]      cmd_event_die;
  logic                 cmd_event_resume;
  logic                 cmd_event_cancel;
  logic                 pressure_valid;
  logic [4:0]           pressure_die;
  logic                 suspended_valid;
  logic [4:0]           suspended_die;
  logic                 suspended_demand;
  logic                 park_valid;
  logic [4:0]           park_die;
  logic [DIES-1:0]      inflight_cancellable;
  logic [DIES-1:0]      inflight_final;
  logic [DIES*4-1:0]    inflight_priority;

  // DIE QUEUES
  logic [DIES-1:0]           die_enable_next;
  logic [DIES-1:0]           die_enable;
  logic [DIES-1:0]           die_clk;
  logic [DIES-1:0]           die_busy;
  logic [DIES-1:0]           die_hint_refreshed;
  logic [DIES-1:0]           die_hint_merged;
  logic [DIES-1:0]           die_hint_allocated;
  logic [DIES-1:0][3:0]      die_hint_entry;
  logic [DIES-1:0]           die_demand_accepted;
  logic [DIES-1:0]           die_demand_refused;
  logic [DIES-1:0]           die_demand_retry;
  logic [DIES-1:0]           die_demand_marked;
  logic [DIES-1:0]           die_replaced;
  logic [DIES-1:0][2:0]      die_victim_count;
  logic [DIES-1:0]           die_cmd_valid;
  logic [DIES*2-1:0]         die_cmd_op;
  logic [DIES*PAGE_BITS-1:0] die_cmd_page;
  logic [DIES*4-1:0]         die_cmd_mask;
  logic [DIES-1:0]           die_cmd_prefetch;
  logic [DIES*4-1:0]         die_cmd_priority;
  logic [DIES-1:0]           die_cmd_grant;
  logic [DIES-1:0]           die_read_demand;
  logic [DIES-1:0][2:0]      die_expired_count;
  logic [DIES-1:0][2:0]      die_cancel_expired_count;
  logic [DIES-1:0][2:0]      die_cancel_pressure_count;

  // Die gate enables are flops on the ungated clock, set a cycle ahead of
  // every update that the die can receive.
  always_comb begin
    for (int d = 0; d < DIES; d++) begin
      die_enable_next[d] = core_reset || die_busy[d]
                           || (port_valid && (port_die == 5'(d)))
                           || (h2_valid && (h2_die == 5'(d)))
                           || (replace_check && (replace_die == 5'(d)))
                           || (demand_enq_valid && (demand_enq_die == 5'(d)));
    end
  end

  always_ff @(posedge clk) begin
    die_enable <= die_enable_next;
  end

  for (genvar d = 0; d < DIES; d++) begin : g_die
    frs_clock_gate u_die_gate (
      .clk(clk_queue),
      .enable(die_enable[d]),
      .test_enable(scan_en),
      .gated_clk(die_clk[d])
    );

    frs_die_queue #(
      .ENTRIES(ENTRIES_PER_DIE)
    ) u_die_queue (
      .clk(die_clk[d]),
      .reset(core_reset),
      .now(now),
      .cfg_suspend_enable(cfg_suspend_enable),
      .cfg_cancel_enable(cfg_cancel_enable),
      .bus_page(bus_page),
      .bus_sector(bus_sector),
      .bus_priority(bus_priority),
      .bus_deadline(bus_deadline),
      .hint_apply(h2_apply_die[d]),
      .hint_refreshed(die_hint_refreshed[d]),
      .hint_merged(die_hint_merged[d]),
      .hint_allocated(die_hint_allocated[d]),
      .hint_entry(die_hint_entry[d]),
      .clear_request(clear_request_die[d]),
      .clear_entry(clear_entry),
      .victim_search(demand_search && (demand_enq_die == 5'(d))),
      .demand_apply(demand_apply && (demand_enq_die == 5'(d))),
      .demand_accepted(die_demand_accepted[d]),
      .demand_refused(die_demand_refused[d]),
      .demand_retry(die_demand_retry[d]),
      .demand_marked_issued(die_demand_marked[d]),
      .demand_replaced(die_replaced[d]),
      .victim_count(die_victim_count[d]),
      .cmd_valid(die_cmd_valid[d]),
      .cmd_op(die_cmd_op[d*2 +: 2]),
      .cmd_page(die_cmd_page[d*PAGE_BITS +: PAGE_BITS]),
      .cmd_mask(die_cmd_mask[d*4 +: 4]),
      .cmd_prefetch(die_cmd_prefetch[d]),
      .cmd_priority(die_cmd_priority[d*4 +: 4]),
      .cmd_grant(die_cmd_grant[d]),
      .cmd_event(cmd_event_die[d]),
      .event_read(ev_read_issued),
      .event_resume(cmd_event_resume),
      .event_cancel(cmd_event_cancel),
      .event_cancel_sent(ev_cancel),
      .inflight_cancellable(inflight_cancellable[d]),
      .inflight_cancel(inflight_cancel[d]),
      .retire_event(retire_valid && (retire_die == 5'(d))),
      .suspended_event(suspended_valid && (suspended_die == 5'(d))),
      .suspended_demand(suspended_demand),
      .park_mark(park_valid && (park_die == 5'(d))),
      .pressure_cancel(pressure_valid && (pressure_die == 5'(d))),
      .read_demand(die_read_demand[d]),
      .issued_deadline(inflight_deadline[d*TIME_BITS +: TIME_BITS]),
      .expired_count(die_expired_count[d]),
      .cancel_expired_count(die_cancel_expired_count[d]),
      .cancel_pressure_count(die_cancel_pressure_count[d]),
      .busy(die_busy[d])
    );
  end

  // DIE RESULTS
  // Only the die addressed by the hint or demand answers, so the results are ORed.
  always_comb begin
    die_refreshed = 1'b0;
    die_merged = 1'b0;
    die_allocated = 1'b0;
    die_entry = '0;
    die_accepted = 1'b0;
    die_refused = 1'b0;
    die_retry = 1'b0;
    die_marked_issued = 1'b0;
    for (int d = 0; d < DIES; d++) begin
      die_refreshed = die_refreshed | die_hint_refreshed[d];
      die_merged = die_merged | die_hint_merged[d];
      die_allocated = die_allocated | die_hint_allocated[d];
      die_entry = die_entry | die_hint_entry[d];
      die_accepted = die_accepted | die_demand_accepted[d];
      die_refused = die_refused | die_demand_refused[d];
      die_retry = die_retry | die_demand_retry[d];
      die_marked_issued = die_marked_issued | die_demand_marked[d];
    end
  end

  // CHANNEL ARBITERS
  logic [CHANNELS-1:0]           channel_valid;
  logic [CHANNELS*5-1:0]         channel_die;
  logic [CHANNELS*2-1:0]         channel_op;
  logic [CHANNELS*PAGE_BITS-1:0] channel_page;
  logic [CHANNELS*4-1:0]         channel_mask;
  logic [CHANNELS-1:0]           channel_prefetch;
  logic [CHANNELS*4-1:0]         channel_priority;
  logic [CHANNELS-1:0]           channel_clear;
  logic [CHANNELS-1:0]           channel_refund;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    logic [3:0]             source_valid;
    logic [4*2-1:0]         source_op;
    logic [4*PAGE_BITS-1:0] source_page;
    logic [4*4-1:0]         source_mask;
    logic [3:0]             source_prefetch;
    logic [4*4-1:0]         source_priority;
    logic [3:0]             source_grant;

    for (genvar k = 0; k < 4; k++) begin : g_source
      assign source_valid[k] = die_cmd_valid[c + CHANNELS*k];
      assign source_op[k*2 +: 2] = die_cmd_op[(c + CHANNELS*k)*2 +: 2];
      assign source_page[k*PAGE_BITS +: PAGE_BITS] = die_cmd_page[(c + CHANNELS*k)*PAGE_BITS +: PAGE_BITS];
      assign source_mask[k*4 +: 4] = die_cmd_mask[(c + CHANNELS*k)*4 +: 4];
      assign source_prefetch[k] = die_cmd_prefetch[c + CHANNELS*k];
      assign source_priority[k*4 +: 4] = die_cmd_priority[(c + CHANNELS*k)*4 +: 4];
      assign die_cmd_grant[c + CHANNELS*k] = source_grant[k];
    end

    frs_channel_arb #(
      .CHANNEL(3'(c))
    ) u_channel_arb (
      .clk(clk_queue),
      .port_clk(clk),
      .reset(core_reset),
      .cfg_valid(cfg_valid),
      .die_cmd_valid(source_valid),
      .die_cmd_op(source_op),
      .die_cmd_page(source_page),
      .die_cmd_mask(source_mask),
      .die_cmd_prefetch(source_prefetch),
      .die_cmd_priority(source_priority),
      .die_cmd_grant(source_grant),
      .channel_valid(channel_valid[c]),
      .channel_die(channel_die[c*5 +: 5]),
      .channel_op(channel_op[c*2 +: 2]),
      .channel_page(channel_page[c*PAGE_BITS +: PAGE_BITS]),
      .channel_mask(channel_mask[c*4 +: 4]),
      .channel_prefetch(channel_prefetch[c]),
      .channel_priority(channel_priority[c*4 +: 4]),
      .channel_clear(channel_clear[c]),
      .channel_refund(channel_refund[c]),
      .flash_cmd_credit(flash_cmd_credit[c])
    );
  end

  // COMMAND LINK
  logic [7:0]           expected;
  logic                 waiter_event_valid;
  logic [4:0]           waiter_event_die;
  logic                 sent_prefetch;
  logic [3:0]           sent_priority;
  logic                 cpl_head_valid;
  logic [4:0]           cpl_head_die;
  logic [1:0]           cpl_head_status;
  logic [3:0]           cpl_head_mask;
  logic                 cpl_pop;
  logic                 link_busy;

  frs_cmd_link u_cmd_link (
    .clk(clk_track),
    .port_clk(clk),
    .reset(core_reset),
    .cfg_valid(cfg_valid),
    .cfg_pressure_enable(cfg_pressure_enable),
    .cfg_prefetch_limit(cfg_prefetch_limit),
    .channel_valid(channel_valid),
    .channel_die(channel_die),
    .channel_op(channel_op),
    .channel_page(channel_page),
    .channel_mask(channel_mask),
    .channel_prefetch(channel_prefetch),
    .channel_priority(channel_priority),
    .channel_clear(channel_clear),
    .channel_refund(channel_refund),
    .slots_locked(slots_locked),
    .slots_filling(slots_filling),
    .expected(expected),
    .inflight_valid(inflight_valid),
    .inflight_final(inflight_final),
    .inflight_cancel(inflight_cancel),
    .inflight_cancellable(inflight_cancellable),
    .inflight_priority(inflight_priority),
    .waiter_event_valid(waiter_event_valid),
    .waiter_event_die(waiter_event_die),
    .waiter_attach_valid(waiter_attach_valid),
    .waiter_attach_die(waiter_attach_die),
    .flash_cmd_valid(flash_cmd_valid),
    .flash_cmd_op(flash_cmd_op),
    .flash_cmd_die(flash_cmd_die),
    .flash_cmd_page(flash_cmd_page),
    .flash_cmd_mask(flash_cmd_mask),
    .sent_prefetch(sent_prefetch),
    .sent_priority(sent_priority),
    .cmd_event_valid(cmd_event_valid),
    .cmd_event_die(cmd_event_die),
    .cmd_event_resume(cmd_event_resume),
    .cmd_event_cancel(cmd_event_cancel),
    .pressure_valid(pressure_valid),
    .pressure_die(pressure_die),
    .flash_cpl_valid(flash_cpl_valid),
    .flash_cpl_die(flash_cpl_die),
    .flash_cpl_status(flash_cpl_status),
    .flash_cpl_mask(flash_cpl_mask),
    .flash_cpl_credit(flash_cpl_credit),
    .cpl_head_valid(cpl_head_valid),
    .cpl_head_die(cpl_head_die),
    .cpl_head_status(cpl_head_status),
    .cpl_head_mask(cpl_head_mask),
    .cpl_pop(cpl_pop),
    .ev_read_issued(ev_read_issued),
    .ev_suspend(ev_suspend),
    .ev_cancel(ev_cancel),
    .busy(link_busy)
  );

  // IN-FLIGHT TABLE
  logic inflight_busy;

  frs_inflight u_inflight (
    .clk(clk_track),
    .port_clk(clk),
    .reset(core_reset),
    .cfg_valid(cfg_valid),
    .send_valid(flash_cmd_valid),
    .send_op(flash_cmd_op),
    .send_die(flash_cmd_die),
    .send_page(flash_cmd_page),
    .send_mask(flash_cmd_mask),
    .send_prefetch(sent_prefetch),
    .send_priority(sent_priority),
    .cpl_head_valid(cpl_head_valid),
    .cpl_head_die(cpl_head_die),
    .cpl_head_status(cpl_head_status),
    .cpl_head_mask(cpl_head_mask),
    .cpl_pop(cpl_pop),
    .fill_alloc_valid(fill_alloc_valid),
    .fill_alloc_die(fill_alloc_die),
    .fill_alloc_sector(fill_alloc_sector),
    .fill_done_valid(fill_done_valid),
    .fill_done_die(fill_done_die),
    .fill_done_sector(fill_done_sector),
    .waiter_attach_valid(waiter_attach_valid),
    .waiter_attach_die(waiter_attach_die),
    .waiter_attach_page(waiter_attach_page),
    .waiter_event_valid(waiter_event_valid),
    .waiter_event_die(waiter_event_die),
    .demand_mark_valid(mark_valid),
    .demand_mark_die(mark_die),
    .read_demand(die_read_demand),
    .inflight_valid(inflight_valid),
    .inflight_page(inflight_page),
    .inflight_req_mask(inflight_req_mask),
    .inflight_alloc_mask(inflight_alloc_mask),
    .inflight_cancel(inflight_cancel),
    .inflight_demand(inflight_demand),
    .inflight_final(inflight_final),
    .inflight_cancellable(inflight_cancellable),
    .inflight_priority(inflight_priority),
    .expected(expected),
    .retire_valid(retire_valid),
    .retire_die(retire_die),
    .retire_page(retire_page),
    .retire_req_mask(retire_req_mask),
    .retire_final_mask(retire_final_mask),
    .retire_status(retire_status),
    .suspended_valid(suspended_valid),
    .suspended_die(suspended_die),
    .suspended_demand(suspended_demand),
    .park_valid(park_valid),
    .park_die(park_die),
    .busy(inflight_busy)
  );

  // HINT COUNT EVENTS
  // Many dies can free expired entries in one cycle. Their hint counts are
  // summed in one cycle, wait in a backlog in the next and leave at up to 15
  // per cycle. A demand's victim is counted a cycle after the replacement.
  logic [8:0]  expired_sum;
  logic [11:0] expired_backlog;
  logic [11:0] expired_total;
  logic [3:0]  expired_out;
  logic [2:0]  cancel_expired;
  logic [2:0]  cancel_pressure;
  logic [2:0]  victim_count;
  logic        replaced;
  logic [2:0]  replaced_count;

  function automatic logic [8:0] sum_tree(input logic [DIES-1:0][2:0] counts);
    logic [DIES-1:0][8:0] level;
    for (int d = 0; d < DIES; d++) begin
      level[d] = {6'b000000, counts[d]};
    end
    for (int width = DIES / 2; width >= 1; width = width / 2) begin
      for (int i = 0; i < width; i++) begin
        level[i] = level[2*i] + level[2*i+1];
      end
    end
    return level[0];
  endfunction

  always_comb begin
    cancel_expired = '0;
    cancel_pressure = '0;
    victim_count = '0;
    for (int d = 0; d < DIES; d++) begin
      cancel_expired = cancel_expired | die_cancel_expired_count[d];
      cancel_pressure = cancel_pressure | die_cancel_pressure_count[d];
      victim_count = victim_count | die_victim_count[d];
    end
  end

  assign expired_total = expired_backlog + {3'b000, expired_sum};
  assign expired_out = (expired_total > 12'd15) ? 4'd15 : expired_total[3:0];

  always_ff @(posedge clk_queue) begin
    if (core_reset) begin
      expired_sum <= '0;
      expired_backlog <= '0;
      replaced <= 1'b0;
      replaced_count <= '0;
      ev_hint_expired <= '0;
      ev_hint_dropped_pressure <= '0;
    end else begin
      expired_sum <= sum_tree(die_expired_count) + {6'd0, cancel_expired};
      expired_backlog <= expired_total - {8'd0, expired_out};
      replaced <= die_replaced != '0;
      replaced_count <= victim_count;
      ev_hint_expired <= expired_out;
      ev_hint_dropped_pressure <= {1'b0, cancel_pressure} + (replaced ? {1'b0, replaced_count} : 4'd0);
    end
  end

  // UNIT GATE ENABLES
  assign queue_busy_next = core_reset
                           || (hint_valid && hint_ready)
                           || intake_busy
                           || demand_busy
                           || (die_enable_next != '0)
                           || (channel_valid != '0)
                           || (flash_cmd_credit != '0)
                           || cmd_event_valid
                           || (expired_sum != '0)
                           || (expired_backlog != '0)
                           || replaced
                           || (ev_hint_expired != '0)
                           || (ev_hint_dropped_pressure != '0);

  assign track_busy_next = core_reset
                           || link_busy
                           || inflight_busy
                           || (channel_valid != '0)
                           || (die_cmd_valid != '0)
                           || demand_busy;

endmodule
