// Page-buffer slot table and victim choice.
module frs_slot_alloc
  import frs_pkg::*;
(
  input  logic                              clk,
  input  logic                              clk_buffer,
  input  logic                              core_reset,
  input  logic [TIME_BITS-1:0]              now,

  // DEADLINE REFRESH FROM HINTS
  input  logic                              slot_refresh_valid,
  input  logic [3:0]                        slot_refresh_index,
  input  logic [TIME_BITS-1:0]              slot_refresh_deadline,

  // FILL
  input  logic                              alloc_fire,
  input  logic [SECTOR_ADDR_BITS-1:0]       alloc_tag,
  input  logic [TIME_BITS-1:0]              alloc_deadline,
  input  logic                              alloc_fresh,       // demand read or read with a waiter
  input  logic                              done_fire,
  input  logic [3:0]                        done_slot,
  input  logic                              done_error,
  output logic                              victim_valid,
  output logic [3:0]                        victim_slot,

  // LOCKS
  input  logic                              hit_valid,
  input  logic [3:0]                        hit_slot,
  input  logic                              release_valid,
  input  logic [3:0]                        release_slot,

  // FRESH CLEAR
  input  logic                              retire_seen,
  input  logic [4:0]                        retire_seen_die,
  input  logic                              replay_idle,

  // TABLE
  output logic [SLOTS-1:0]                  slot_tag_valid,
  output logic [SLOTS*SECTOR_ADDR_BITS-1:0] slot_tag,
  output logic [SLOTS-1:0]                  slot_hit_enable,
  output logic [SLOTS-1:0]                  slot_error,
  output logic [4:0]                        slots_locked,
  output logic [4:0]                        slots_filling,

  output logic                              ev_evict_dropped,
  output logic                              active
);

  localparam logic [1:0] CLASS_FREE = 2'd0;
  localparam logic [1:0] CLASS_OLD = 2'd1;
  localparam logic [1:0] CLASS_FRESH = 2'd2;
  localparam logic [1:0] CLASS_NONE = 2'd3;

  // SLOT STATE
  logic [SLOTS-1:0][1:0]                  state;
  logic [SLOTS-1:0][SECTOR_ADDR_BITS-1:0] tag;
  logic [SLOTS-1:0][TIME_BITS-1:0]        deadline;
  logic [SLOTS-1:0][5:0]                  lock;
  logic [SLOTS-1:0]                       error;
  logic [SLOTS-1:0]                       fresh;
  logic [SLOTS-1:0]                       fresh_retired;   // read retired, waiting for its replays
  logic [SLOTS-1:0]                       prefetch;

  // REFRESH RECEIVE REGISTER
  logic                 refresh_seen;
  logic [3:0]           refresh_index;
  logic [TIME_BITS-1:0] refresh_deadline;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      refresh_seen <= 1'b0;
    end else begin
      refresh_seen <= slot_refresh_valid;
    end
    if (slot_refresh_valid) begin
      refresh_index <= slot_refresh_index;
      refresh_deadline <= slot_refresh_deadline;
    end
  end

  // CURRENT CLASS
  logic [SLOTS-1:0][1:0] slot_class;
  logic [SLOTS-1:0]      slot_locked;
  logic [SLOTS-1:0]      slot_filling;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_locked[s] = (lock[s] != 6'd0);
      slot_filling[s] = (state[s] == SLOT_FILLING);
      if (state[s] == SLOT_FREE) begin
        slot_class[s] = CLASS_FREE;
      end else if ((state[s] == SLOT_VALID) && !slot_locked[s]) begin
        slot_class[s] = fresh[s] ? CLASS_FRESH : CLASS_OLD;
      end else begin
        slot_class[s] = CLASS_NONE;
      end
    end
  end

  // VICTIM TOURNAMENT
  // Two register stages keep the deadline compares off the allocation path. The candidate can be two cycles old,
  // so it is checked against the current class before use.
  function automatic logic second_better(input logic [1:0] first_class, input logic [TIME_BITS-1:0] first_deadline,
                                         input logic [1:0] second_class, input logic [TIME_BITS-1:0] second_deadline);
    logic [TIME_BITS-1:0] distance;
    distance = second_deadline - first_deadline;
    if (first_class != second_class) begin
      return second_class < first_class;
    end
    return ((second_class == CLASS_OLD) || (second_class == CLASS_FRESH)) && distance[TIME_BITS-1];
  endfunction

  logic [3:0][1:0]           group_class;
  logic [3:0][TIME_BITS-1:0] group_deadline;
  logic [3:0][3:0]           group_index;
  logic [3:0][1:0]           group_class_next;
  logic [3:0][TIME_BITS-1:0] group_deadline_next;
  logic [3:0][3:0]           group_index_next;

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      logic [1:0]           low_class;
      logic [TIME_BITS-1:0] low_deadline;
      logic [3:0]           low_index;
      logic [1:0]           high_class;
      logic [TIME_BITS-1:0] high_deadline;
      logic [3:0]           high_index;

      low_class = slot_class[4*g];
      low_deadline = deadline[4*g];
      low_index = 4'(4*g);
      if (second_better(slot_class[4*g], deadline[4*g], slot_class[4*g+1], deadline[4*g+1])) begin
        low_class = slot_class[4*g+1];
        low_deadline = deadline[4*g+1];
        low_index = 4'(4*g+1);
      end

      high_class = slot_class[4*g+2];
      high_deadline = deadline[4*g+2];
      high_index = 4'(4*g+2);
      if (second_better(slot_class[4*g+2], deadline[4*g+2], slot_class[4*g+3], deadline[4*g+3])) begin
        high_class = slot_class[4*g+3];
        high_deadline = deadline[4*g+3];
        high_index = 4'(4*g+3);
      end

      group_class_next[g] = low_class;
      group_deadline_next[g] = low_deadline;
      group_index_next[g] = low_index;
      if (second_better(low_class, low_deadline, high_class, high_deadline)) begin
        group_class_next[g] = high_class;
        group_deadline_next[g] = high_deadline;
        group_index_next[g] = high_index;
      end
    end
  end

  logic [1:0] candidate_class;
  logic [3:0] candidate_index;
  logic [1:0] candidate_class_next;
  logic [3:0] candidate_index_next;

  always_comb begin
    logic [1:0]           low_class;
    logic [TIME_BITS-1:0] low_deadline;
    logic [3:0]           low_index;
    logic [1:0]           high_class;
    logic [TIME_BITS-1:0] high_deadline;
    logic [3:0]           high_index;

    low_class = group_class[0];
    low_deadline = group_deadline[0];
    low_index = group_index[0];
    if (second_better(group_class[0], group_deadline[0], group_class[1], group_deadline[1])) begin
      low_class = group_class[1];
      low_deadline = group_deadline[1];
      low_index = group_index[1];
    end

    high_class = group_class[2];
    high_deadline = group_deadline[2];
    high_index = group_index[2];
    if (second_better(group_class[2], group_deadline[2], group_class[3], group_deadline[3])) begin
      high_class = group_class[3];
      high_deadline = group_deadline[3];
      high_index = group_index[3];
    end

    candidate_class_next = low_class;
    candidate_index_next = low_index;
    if (second_better(low_class, low_deadline, high_class, high_deadline)) begin
      candidate_class_next = high_class;
      candidate_index_next = high_index;
    end
  end

  always_ff @(posedge clk_buffer) begin
    if (core_reset) begin
      group_class <= {4{CLASS_NONE}};
      group_deadline <= '0;
      group_index <= '0;
      candidate_class <= CLASS_NONE;
      candidate_index <= '0;
    end else begin
      group_class <= group_class_next;
      group_deadline <= group_deadline_next;
      group_index <= group_index_next;
      candidate_class <= candidate_class_next;
      candidate_index <= candidate_index_next;
    end
  end

  assign victim_slot = candidate_index;
  assign victim_valid = (candidate_class != CLASS_NONE) && (slot_class[candidate_index] != CLASS_NONE);

  // LOOKUP VIEW
  // The victim taken this cycle is hidden from the lookup so that no hit locks a slot that is being refilled.
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_tag_valid[s] = (state[s] != SLOT_FREE);
      slot_tag[s*SECTOR_ADDR_BITS +: SECTOR_ADDR_BITS] = tag[s];
      slot_hit_enable[s] = (state[s] == SLOT_VALID) && !(alloc_fire && (victim_slot == 4'(s)));
    end
  end

  assign slot_error = error;

  // COUNTS
  always_comb begin
    slots_locked = '0;
    slots_filling = '0;
    for (int s = 0; s < SLOTS; s++) begin
      slots_locked = slots_locked + 5'(slot_locked[s]);
      slots_filling = slots_filling + 5'(slot_filling[s]);
    end
  end

  // SLOT UPDATE
  logic                 fresh_clear;
  logic [TIME_BITS-1:0] refresh_value;

  assign refresh_value = later_deadline(deadline[refresh_index], refresh_deadline);

  assign fresh_clear = replay_idle && (|fresh_retired);

  always_ff @(posedge clk_buffer) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (core_reset) begin
        state[s] <= SLOT_FREE;
        deadline[s] <= '0;
        lock[s] <= '0;
        error[s] <= 1'b0;
        fresh[s] <= 1'b0;
        fresh_retired[s] <= 1'b0;
        prefetch[s] <= 1'b0;
      end else begin
        if (alloc_fire && (victim_slot == 4'(s))) begin
          state[s] <= SLOT_FILLING;
          tag[s] <= alloc_tag;
          deadline[s] <= alloc_deadline;
          error[s] <= 1'b0;
          fresh[s] <= alloc_fresh;
          fresh_retired[s] <= 1'b0;
          prefetch[s] <= !alloc_fresh;
        end else begin
          if (done_fire && (done_slot == 4'(s))) begin
            state[s] <= SLOT_VALID;
            error[s] <= done_error;
          end
          if (refresh_seen && (refresh_index == 4'(s))) begin
            deadline[s] <= refresh_value;
          end
          if (retire_seen && fresh[s] && (tag[s][6:2] == retire_seen_die)) begin
            fresh_retired[s] <= 1'b1;
          end else if (fresh_clear && fresh_retired[s]) begin
            fresh[s] <= 1'b0;
            fresh_retired[s] <= 1'b0;
          end
        end
        lock[s] <= lock[s] + 6'(hit_valid && (hit_slot == 4'(s))) - 6'(release_valid && (release_slot == 4'(s)));
      end
    end
  end

  // EVICTION EVENT
  logic evict_early;

  assign evict_early = (state[victim_slot] == SLOT_VALID) && prefetch[victim_slot] && !deadline_passed(now, deadline[victim_slot]);

  always_ff @(posedge clk_buffer) begin
    if (core_reset) begin
      ev_evict_dropped <= 1'b0;
    end else begin
      ev_evict_dropped <= alloc_fire && evict_early;
    end
  end

  // ACTIVITY
  // The tournament follows a slot change over the next two edges, so the clock is kept for them.
  logic slot_event;
  logic settle_first;
  logic settle_second;

  assign slot_event = alloc_fire || done_fire || hit_valid || release_valid || refresh_seen || retire_seen || fresh_clear;

  always_ff @(posedge clk_buffer) begin
    if (core_reset) begin
      settle_first <= 1'b1;
      settle_second <= 1'b1;
    end else begin
      settle_first <= slot_event;
      settle_second <= settle_first;
    end
  end

  assign active = refresh_seen || (|fresh_retired) || settle_first || settle_second || ev_evict_dropped;

endmodule
