// Core-side configuration shadows and event counters.
module frs_regs (
  input  logic        clk,                       // ungated core clock
  input  logic        clk_block,                 // block-gated core clock
  input  logic        scan_en,
  input  logic        core_reset,

  // COUNTER EVENTS
  input  logic        ev_hint_accepted,
  input  logic        ev_hint_merged,
  input  logic        ev_hint_dropped_full,
  input  logic [3:0]  ev_hint_dropped_pressure,
  input  logic [3:0]  ev_hint_expired,
  input  logic        ev_hint_replaced,
  input  logic        ev_read_issued,
  input  logic        ev_suspend,
  input  logic        ev_cancel,
  input  logic        ev_host_request,
  input  logic        ev_host_hit,
  input  logic        ev_host_error,
  input  logic        ev_sector_filled,
  input  logic        ev_evict_dropped,
  output logic        busy_next,                 // the counters need the block clock next cycle

  // CONFIGURATION COPY
  input  logic        config_load,
  input  logic [3:0]  config_load_ctrl,
  input  logic [4:0]  config_load_prefetch_limit,
  output logic        cfg_valid,
  output logic        cfg_hint_enable,
  output logic        cfg_suspend_enable,
  output logic        cfg_cancel_enable,
  output logic        cfg_pressure_enable,
  output logic [4:0]  cfg_prefetch_limit,

  // COUNTER SNAPSHOT
  input  logic [3:0]  snapshot_index,
  output logic [31:0] snapshot_value
);

  localparam int COUNTERS = 13;

  // COUNTER INDICES
  localparam int HINTS_ACCEPTED = 0;
  localparam int HINTS_MERGED = 1;
  localparam int HINTS_DROPPED_FULL = 2;
  localparam int HINTS_DROPPED_PRESSURE = 3;
  localparam int HINTS_EXPIRED = 4;
  localparam int HINTS_REPLACED = 5;
  localparam int READS_ISSUED = 6;
  localparam int SUSPENDS = 7;
  localparam int CANCELS = 8;
  localparam int HOST_REQUESTS = 9;
  localparam int HOST_HITS = 10;
  localparam int HOST_ERRORS = 11;
  localparam int SECTORS_FILLED = 12;

  // EVENT REGISTER
  // Events are taken on the ungated clock, because a unit may signal one in a
  // cycle in which the block gate is still closed.
  logic [19:0] events_next;
  logic [19:0] events;

  assign events_next = {
    ev_hint_accepted,
    ev_hint_merged,
    ev_hint_dropped_full,
    ev_hint_dropped_pressure,
    ev_evict_dropped,
    ev_hint_expired,
    ev_hint_replaced,
    ev_read_issued,
    ev_suspend,
    ev_cancel,
    ev_host_request,
    ev_host_hit,
    ev_host_error,
    ev_sector_filled
  };

  always_ff @(posedge clk) begin
    if (core_reset) begin
      events <= '0;
    end else begin
      events <= events_next;
    end
  end

  assign busy_next = events_next != '0;

  // INCREMENTS
  logic [4:0] increment [COUNTERS];

  always_comb begin
    increment[HINTS_ACCEPTED] = {4'd0, events[19]};
    increment[HINTS_MERGED] = {4'd0, events[18]};
    increment[HINTS_DROPPED_FULL] = {4'd0, events[17]};
    increment[HINTS_DROPPED_PRESSURE] = {1'b0, events[16:13]} + {4'd0, events[12]};
    increment[HINTS_EXPIRED] = {1'b0, events[11:8]};
    increment[HINTS_REPLACED] = {4'd0, events[7]};
    increment[READS_ISSUED] = {4'd0, events[6]};
    increment[SUSPENDS] = {4'd0, events[5]};
    increment[CANCELS] = {4'd0, events[4]};
    increment[HOST_REQUESTS] = {4'd0, events[3]};
    increment[HOST_HITS] = {4'd0, events[2]};
    increment[HOST_ERRORS] = {4'd0, events[1]};
    increment[SECTORS_FILLED] = {4'd0, events[0]};
  end

  // COUNTERS
  logic clk_counters;

  frs_clock_gate u_counter_gate (
    .clk(clk_block),
    .enable((events != '0) || core_reset),
    .test_enable(scan_en),
    .gated_clk(clk_counters)
  );

  logic [31:0] counter [COUNTERS];

  always_ff @(posedge clk_counters) begin
    for (int i = 0; i < COUNTERS; i++) begin
      if (core_reset) begin
        counter[i] <= '0;
      end else if (increment[i] != '0) begin
        counter[i] <= counter[i] + {27'd0, increment[i]};
      end
    end
  end

  // Indices 13 to 15 never arrive, because the ring node answers unlisted addresses itself.
  always_comb begin
    snapshot_value = '0;
    for (int i = 0; i < COUNTERS; i++) begin
      if (snapshot_index == 4'(i)) begin
        snapshot_value = counter[i];
      end
    end
  end

  // CONFIGURATION SHADOWS
  // A prefetch limit of 0 or above 16 is held as 16, so the units see 1 to 16 only.
  logic [4:0] limit_in_range;

  assign limit_in_range = ((config_load_prefetch_limit == 5'd0) || (config_load_prefetch_limit > 5'd16)) ? 5'd16 : config_load_prefetch_limit;

  always_ff @(posedge clk_block) begin
    if (core_reset) begin
      cfg_valid <= 1'b0;
      cfg_hint_enable <= 1'b1;
      cfg_suspend_enable <= 1'b1;
      cfg_cancel_enable <= 1'b1;
      cfg_pressure_enable <= 1'b1;
      cfg_prefetch_limit <= 5'd16;
    end else if (config_load) begin
      cfg_valid <= 1'b1;
      cfg_hint_enable <= config_load_ctrl[0];
      cfg_suspend_enable <= config_load_ctrl[1];
      cfg_cancel_enable <= config_load_ctrl[2];
      cfg_pressure_enable <= config_load_ctrl[3];
      cfg_prefetch_limit <= limit_in_range;
    end
  end

endmodule
