// Speculative flash read scheduler, top level.
module frs
  import frs_pkg::*;
#(
  parameter int ENTRIES_PER_DIE = 6,
  parameter logic [3:0] RING_NODE_ID = 4'h1
) (
  // FLASH COMPLETIONS
  input  logic         flash_cpl_valid,
  input  logic [4:0]   flash_cpl_die,
  input  logic [1:0]   flash_cpl_status,
  input  logic [3:0]   flash_cpl_mask,
  output logic         flash_cpl_credit,

  // FLASH COMMANDS
  output logic         flash_cmd_valid,
  output logic [1:0]   flash_cmd_op,
  output logic [4:0]   flash_cmd_die,
  output logic [28:0]  flash_cmd_page,
  output logic [3:0]   flash_cmd_mask,
  input  logic [7:0]   flash_cmd_credit,

  // PREFETCH HINTS
  input  logic         hint_valid,
  input  logic [63:0]  hint_data,
  output logic         hint_ready,

  // HOST REQUESTS
  input  logic         host_req_valid,
  input  logic [41:0]  host_req_addr,
  input  logic [4:0]   host_req_tag,
  output logic         host_req_ready,

  // HOST RESPONSES
  output logic         host_rsp_valid,
  output logic [4:0]   host_rsp_tag,
  output logic [255:0] host_rsp_data,
  output logic         host_rsp_last,
  output logic [1:0]   host_rsp_status,
  input  logic         host_rsp_ready,

  // DECODER FILL
  input  logic         fill_tvalid,
  input  logic [255:0] fill_tdata,
  input  logic         fill_tlast,
  input  logic [4:0]   fill_tid,
  input  logic [2:0]   fill_tuser,
  output logic         fill_tready,

  // CLOCKS AND RESETS
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  // REGISTER RING
  input  logic         ring_in_valid,
  input  logic [47:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [47:0]  ring_out_data,

  // SCAN
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,            // read by the chains stitched in layout
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  // RESET SYNCHRONIZERS
  // Each reset pin is synchronized into both clock domains and used as a synchronous reset.
  logic core_rst_n_at_core;
  logic ring_rst_n_at_core;
  logic ring_rst_n_at_ring;
  logic core_rst_n_at_ring;

  frs_sync u_core_reset_sync (
    .clk(core_clk),
    .reset(1'b0),
    .data_in(core_rst_n),
    .data_out(core_rst_n_at_core)
  );

  frs_sync u_ring_reset_core_sync (
    .clk(core_clk),
    .reset(1'b0),
    .data_in(ring_rst_n),
    .data_out(ring_rst_n_at_core)
  );

  frs_sync u_ring_reset_sync (
    .clk(ring_clk),
    .reset(1'b0),
    .data_in(ring_rst_n),
    .data_out(ring_rst_n_at_ring)
  );

  frs_sync u_core_reset_ring_sync (
    .clk(ring_clk),
    .reset(1'b0),
    .data_in(core_rst_n),
    .data_out(core_rst_n_at_ring)
  );

  logic core_reset;
  logic ring_reset_at_core;
  logic ring_reset;
  logic core_reset_at_ring;

  assign core_reset = !core_rst_n_at_core;
  assign ring_reset_at_core = !ring_rst_n_at_core;
  assign ring_reset = !ring_rst_n_at_ring;
  assign core_reset_at_ring = !core_rst_n_at_ring;

  // TIME BASE
  logic [5:0]           prescaler;
  logic [TIME_BITS-1:0] now;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      prescaler <= '0;
      now <= '0;
    end else begin
      prescaler <= prescaler + 6'd1;
      if (prescaler == 6'd63) begin
        now <= now + 1'b1;
      end
    end
  end

  // CLOCK GATE ENABLES
  // Every enable is a flop on the ungated clock, computed one cycle ahead. The
  // gates stay open through core reset so that the synchronous reset reaches
  // every flop behind them.
  logic queue_busy_next;
  logic track_busy_next;
  logic lookup_busy_next;
  logic buffer_busy_next;
  logic regs_busy_next;
  logic config_pending;
  logic port_activity;

  assign port_activity = hint_valid || host_req_valid || fill_tvalid || flash_cpl_valid || (flash_cmd_credit != '0);

  logic block_enable;
  logic queue_enable;
  logic track_enable;
  logic lookup_enable;
  logic buffer_enable;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      block_enable <= 1'b1;
      queue_enable <= 1'b1;
      track_enable <= 1'b1;
      lookup_enable <= 1'b1;
      buffer_enable <= 1'b1;
    end else begin
      block_enable <= queue_busy_next || track_busy_next || lookup_busy_next || buffer_busy_next || regs_busy_next || config_pending || port_activity;
      queue_enable <= queue_busy_next;
      track_enable <= track_busy_next;
      lookup_enable <= lookup_busy_next;
      buffer_enable <= buffer_busy_next;
    end
  end

  // CLOCK GATES
  logic clk_block;
  logic clk_queue;
  logic clk_track;
  logic clk_lookup;
  logic clk_buffer;

  frs_clock_gate u_block_gate (
    .clk(core_clk),
    .enable(block_enable),
    .test_enable(scan_en),
    .gated_clk(clk_block)
  );

  frs_clock_gate u_queue_gate (
    .clk(clk_block),
    .enable(queue_enable),
    .test_enable(scan_en),
    .gated_clk(clk_queue)
  );

  frs_clock_gate u_track_gate (
    .clk(clk_block),
    .enable(track_enable),
    .test_enable(scan_en),
    .gated_clk(clk_track)
  );

  frs_clock_gate u_lookup_gate (
    .clk(clk_block),
    .enable(lookup_enable),
    .test_enable(scan_en),
    .gated_clk(clk_lookup)
  );

  frs_clock_gate u_buffer_gate (
    .clk(clk_block),
    .enable(buffer_enable),
    .test_enable(scan_en),
    .gated_clk(clk_buffer)
  );

  // CONFIGURATION
  logic       cfg_valid;
  logic       cfg_hint_enable;
  logic       cfg_suspend_enable;
  logic       cfg_cancel_enable;
  logic       cfg_pressure_enable;
  logic [4:0] cfg_prefetch_limit;

  // SCHEDULER TO DATA PATH
  logic [31:0]        inflight_valid;
  logic [32*29-1:0]   inflight_page;
  logic [127:0]       inflight_req_mask;
  logic [127:0]       inflight_alloc_mask;
  logic [31:0]        inflight_cancel;
  logic [31:0]        inflight_demand;
  logic [32*17-1:0]   inflight_deadline;
  logic               retire_valid;
  logic [4:0]         retire_die;
  logic [28:0]        retire_page;
  logic [3:0]         retire_req_mask;
  logic [3:0]         retire_final_mask;
  logic [1:0]         retire_status;
  logic               demand_enq_ack;
  logic               demand_enq_accepted;
  logic               slot_refresh_valid;
  logic [3:0]         slot_refresh_index;
  logic [16:0]        slot_refresh_deadline;

  // DATA PATH TO SCHEDULER
  logic [15:0]        slot_tag_valid;
  logic [16*36-1:0]   slot_tag;
  logic               waiter_attach_valid;
  logic [4:0]         waiter_attach_die;
  logic [28:0]        waiter_attach_page;
  logic               fill_alloc_valid;
  logic [4:0]         fill_alloc_die;
  logic [1:0]         fill_alloc_sector;
  logic               fill_done_valid;
  logic [4:0]         fill_done_die;
  logic [1:0]         fill_done_sector;
  logic               fill_done_error;
  logic [4:0]         slots_locked;
  logic [4:0]         slots_filling;
  logic               demand_enq_valid;
  logic [4:0]         demand_enq_die;
  logic [28:0]        demand_enq_page;
  logic [1:0]         demand_enq_sector;

  // COUNTER EVENTS
  logic       ev_hint_accepted;
  logic       ev_hint_merged;
  logic       ev_hint_dropped_full;
  logic [3:0] ev_hint_dropped_pressure;
  logic [3:0] ev_hint_expired;
  logic       ev_hint_replaced;
  logic       ev_read_issued;
  logic       ev_suspend;
  logic       ev_cancel;
  logic       ev_host_request;
  logic       ev_host_hit;
  logic       ev_host_error;
  logic       ev_sector_filled;
  logic       ev_evict_dropped;

  // QUEUE AND TRACKING UNITS
  frs_sched #(
    .ENTRIES_PER_DIE(ENTRIES_PER_DIE)
  ) u_sched (
    .clk(core_clk),
    .clk_queue(clk_queue),
    .clk_track(clk_track),
    .scan_en(scan_en),
    .core_reset(core_reset),
    .now(now),
    .cfg_valid(cfg_valid),
    .cfg_hint_enable(cfg_hint_enable),
    .cfg_suspend_enable(cfg_suspend_enable),
    .cfg_cancel_enable(cfg_cancel_enable),
    .cfg_pressure_enable(cfg_pressure_enable),
    .cfg_prefetch_limit(cfg_prefetch_limit),
    .hint_valid(hint_valid),
    .hint_data(hint_data),
    .hint_ready(hint_ready),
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
    .inflight_valid(inflight_valid),
    .inflight_page(inflight_page),
    .inflight_req_mask(inflight_req_mask),
    .inflight_alloc_mask(inflight_alloc_mask),
    .inflight_cancel(inflight_cancel),
    .inflight_demand(inflight_demand),
    .inflight_deadline(inflight_deadline),
    .retire_valid(retire_valid),
    .retire_die(retire_die),
    .retire_page(retire_page),
    .retire_req_mask(retire_req_mask),
    .retire_final_mask(retire_final_mask),
    .retire_status(retire_status),
    .demand_enq_ack(demand_enq_ack),
    .demand_enq_accepted(demand_enq_accepted),
    .slot_refresh_valid(slot_refresh_valid),
    .slot_refresh_index(slot_refresh_index),
    .slot_refresh_deadline(slot_refresh_deadline),
    .slot_tag_valid(slot_tag_valid),
    .slot_tag(slot_tag),
    .waiter_attach_valid(waiter_attach_valid),
    .waiter_attach_die(waiter_attach_die),
    .waiter_attach_page(waiter_attach_page),
    .fill_alloc_valid(fill_alloc_valid),
    .fill_alloc_die(fill_alloc_die),
    .fill_alloc_sector(fill_alloc_sector),
    .fill_done_valid(fill_done_valid),
    .fill_done_die(fill_done_die),
    .fill_done_sector(fill_done_sector),
    .fill_done_error(fill_done_error),
    .slots_locked(slots_locked),
    .slots_filling(slots_filling),
    .demand_enq_valid(demand_enq_valid),
    .demand_enq_die(demand_enq_die),
    .demand_enq_page(demand_enq_page),
    .demand_enq_sector(demand_enq_sector),
    .ev_hint_accepted(ev_hint_accepted),
    .ev_hint_merged(ev_hint_merged),
    .ev_hint_dropped_full(ev_hint_dropped_full),
    .ev_hint_dropped_pressure(ev_hint_dropped_pressure),
    .ev_hint_expired(ev_hint_expired),
    .ev_hint_replaced(ev_hint_replaced),
    .ev_read_issued(ev_read_issued),
    .ev_suspend(ev_suspend),
    .ev_cancel(ev_cancel),
    .queue_busy_next(queue_busy_next),
    .track_busy_next(track_busy_next)
  );

  // LOOKUP AND BUFFER UNITS
  frs_data u_data (
    .clk(core_clk),
    .clk_lookup(clk_lookup),
    .clk_buffer(clk_buffer),
    .scan_en(scan_en),
    .core_reset(core_reset),
    .now(now),
    .cfg_valid(cfg_valid),
    .cfg_hint_enable(cfg_hint_enable),
    .cfg_suspend_enable(cfg_suspend_enable),
    .cfg_cancel_enable(cfg_cancel_enable),
    .cfg_pressure_enable(cfg_pressure_enable),
    .cfg_prefetch_limit(cfg_prefetch_limit),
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
    .inflight_valid(inflight_valid),
    .inflight_page(inflight_page),
    .inflight_req_mask(inflight_req_mask),
    .inflight_alloc_mask(inflight_alloc_mask),
    .inflight_cancel(inflight_cancel),
    .inflight_demand(inflight_demand),
    .inflight_deadline(inflight_deadline),
    .retire_valid(retire_valid),
    .retire_die(retire_die),
    .retire_page(retire_page),
    .retire_req_mask(retire_req_mask),
    .retire_final_mask(retire_final_mask),
    .retire_status(retire_status),
    .demand_enq_ack(demand_enq_ack),
    .demand_enq_accepted(demand_enq_accepted),
    .slot_refresh_valid(slot_refresh_valid),
    .slot_refresh_index(slot_refresh_index),
    .slot_refresh_deadline(slot_refresh_deadline),
    .slot_tag_valid(slot_tag_valid),
    .slot_tag(slot_tag),
    .waiter_attach_valid(waiter_attach_valid),
    .waiter_attach_die(waiter_attach_die),
    .waiter_attach_page(waiter_attach_page),
    .fill_alloc_valid(fill_alloc_valid),
    .fill_alloc_die(fill_alloc_die),
    .fill_alloc_sector(fill_alloc_sector),
    .fill_done_valid(fill_done_valid),
    .fill_done_die(fill_done_die),
    .fill_done_sector(fill_done_sector),
    .fill_done_error(fill_done_error),
    .slots_locked(slots_locked),
    .slots_filling(slots_filling),
    .demand_enq_valid(demand_enq_valid),
    .demand_enq_die(demand_enq_die),
    .demand_enq_page(demand_enq_page),
    .demand_enq_sector(demand_enq_sector),
    .ev_host_request(ev_host_request),
    .ev_host_hit(ev_host_hit),
    .ev_host_error(ev_host_error),
    .ev_sector_filled(ev_sector_filled),
    .ev_evict_dropped(ev_evict_dropped),
    .lookup_busy_next(lookup_busy_next),
    .buffer_busy_next(buffer_busy_next)
  );

  // REGISTER RING
  logic [3:0]  config_ctrl;
  logic [4:0]  config_prefetch_limit;
  logic        config_written;
  logic        counter_read;
  logic [3:0]  counter_index;
  logic        counter_done;
  logic [31:0] counter_data;

  frs_ring_node #(
    .NODE_ID(RING_NODE_ID)
  ) u_ring_node (
    .ring_clk(ring_clk),
    .ring_reset(ring_reset),
    .core_in_reset(core_reset_at_ring),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .config_ctrl(config_ctrl),
    .config_prefetch_limit(config_prefetch_limit),
    .config_written(config_written),
    .counter_read(counter_read),
    .counter_index(counter_index),
    .counter_done(counter_done),
    .counter_data(counter_data)
  );

  logic        config_load;
  logic [3:0]  config_load_ctrl;
  logic [4:0]  config_load_prefetch_limit;
  logic [3:0]  snapshot_index;
  logic [31:0] snapshot_value;

  frs_ring_cdc u_ring_cdc (
    .ring_clk(ring_clk),
    .ring_reset(ring_reset),
    .core_reset_at_ring(core_reset_at_ring),
    .config_ctrl(config_ctrl),
    .config_prefetch_limit(config_prefetch_limit),
    .config_written(config_written),
    .counter_read(counter_read),
    .counter_index(counter_index),
    .counter_done(counter_done),
    .counter_data(counter_data),
    .clk(core_clk),
    .core_reset(core_reset),
    .ring_reset_at_core(ring_reset_at_core),
    .config_pending(config_pending),
    .config_load(config_load),
    .config_load_ctrl(config_load_ctrl),
    .config_load_prefetch_limit(config_load_prefetch_limit),
    .snapshot_index(snapshot_index),
    .snapshot_value(snapshot_value)
  );

  frs_regs u_regs (
    .clk(core_clk),
    .clk_block(clk_block),
    .scan_en(scan_en),
    .core_reset(core_reset),
    .ev_hint_accepted(ev_hint_accepted),
    .ev_hint_merged(ev_hint_merged),
    .ev_hint_dropped_full(ev_hint_dropped_full),
    .ev_hint_dropped_pressure(ev_hint_dropped_pressure),
    .ev_hint_expired(ev_hint_expired),
    .ev_hint_replaced(ev_hint_replaced),
    .ev_read_issued(ev_read_issued),
    .ev_suspend(ev_suspend),
    .ev_cancel(ev_cancel),
    .ev_host_request(ev_host_request),
    .ev_host_hit(ev_host_hit),
    .ev_host_error(ev_host_error),
    .ev_sector_filled(ev_sector_filled),
    .ev_evict_dropped(ev_evict_dropped),
    .busy_next(regs_busy_next),
    .config_load(config_load),
    .config_load_ctrl(config_load_ctrl),
    .config_load_prefetch_limit(config_load_prefetch_limit),
    .cfg_valid(cfg_valid),
    .cfg_hint_enable(cfg_hint_enable),
    .cfg_suspend_enable(cfg_suspend_enable),
    .cfg_cancel_enable(cfg_cancel_enable),
    .cfg_pressure_enable(cfg_pressure_enable),
    .cfg_prefetch_limit(cfg_prefetch_limit),
    .snapshot_index(snapshot_index),
    .snapshot_value(snapshot_value)
  );

  // SCAN
  // The chains are stitched in layout, which drives scan_out from the last flop of each chain.
  assign scan_out = '0;

endmodule
