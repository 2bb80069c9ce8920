// In-flight read table, one entry per die, with completion handling and retirement.
module frs_inflight
  import frs_pkg::*;
(
  input  logic                      clk,        // tracking unit clock
  input  logic                      port_clk,   // ungated core clock
  input  logic                      reset,
  input  logic                      cfg_valid,

  // SENT COMMANDS
  input  logic                      send_valid,
  input  logic [1:0]                send_op,
  input  logic [4:0]                send_die,
  input  logic [PAGE_BITS-1:0]      send_page,
  input  logic [3:0]                send_mask,
  input  logic                      send_prefetch,
  input  logic [3:0]                send_priority,

  // COMPLETIONS
  input  logic                      cpl_head_valid,
  input  logic [4:0]                cpl_head_die,
  input  logic [1:0]                cpl_head_status,
  input  logic [3:0]                cpl_head_mask,
  output logic                      cpl_pop,

  // BUFFER EVENTS
  input  logic                      fill_alloc_valid,
  input  logic [4:0]                fill_alloc_die,
  input  logic [1:0]                fill_alloc_sector,
  input  logic                      fill_done_valid,
  input  logic [4:0]                fill_done_die,
  input  logic [1:0]                fill_done_sector,
  input  logic                      waiter_attach_valid,
  input  logic [4:0]                waiter_attach_die,
  input  logic [PAGE_BITS-1:0]      waiter_attach_page,
  output logic                      waiter_event_valid,
  output logic [4:0]                waiter_event_die,
  input  logic                      demand_mark_valid,
  input  logic [4:0]                demand_mark_die,
  input  logic [DIES-1:0]           read_demand,      // each die's ISSUED entry is a demand read

  // TABLE
  output logic [DIES-1:0]           inflight_valid,
  output logic [DIES*PAGE_BITS-1:0] inflight_page,
  output logic [DIES*4-1:0]         inflight_req_mask,
  output logic [DIES*4-1:0]         inflight_alloc_mask,
  output logic [DIES-1:0]           inflight_cancel,
  output logic [DIES-1:0]           inflight_demand,
  output logic [DIES-1:0]           inflight_final,
  output logic [DIES-1:0]           inflight_cancellable,
  output logic [DIES*4-1:0]         inflight_priority,
  output logic [7:0]                expected,

  // RETIRE AND SUSPEND EVENTS
  output logic                      retire_valid,
  output logic [4:0]                retire_die,
  output logic [PAGE_BITS-1:0]      retire_page,
  output logic [3:0]                retire_req_mask,
  output logic [3:0]                retire_final_mask,
  output logic [1:0]                retire_status,
  output logic                      suspended_valid,
  output logic [4:0]                suspended_die,
  output logic                      suspended_demand,
  output logic                      park_valid,       // a request attached to a read after its SUSPENDED
  output logic [4:0]                park_die,

  output logic                      busy
);

  // TABLE FLOPS
  logic [DIES-1:0]      valid;
  logic [PAGE_BITS-1:0] page        [DIES];
  logic [3:0]           requested   [DIES];
  logic [3:0]           allocated   [DIES];
  logic [3:0]           filled      [DIES];
  logic [DIES-1:0]      final_seen;
  logic [1:0]           status      [DIES];
  logic [3:0]           final_mask  [DIES];
  logic [DIES-1:0]      demand;
  logic [DIES-1:0]      waiter;
  logic [DIES-1:0]      suspend_outstanding;
  logic [DIES-1:0]      cancel_outstanding;
  logic [DIES-1:0]      parked;             // freed by SUSPENDED, no read sent since
  logic [3:0]           read_priority [DIES];

  // EVENT REGISTERS
  // Buffer events are registered on the ungated clock, because the tracking
  // clock for the cycle of an event is enabled only by the event itself.
  logic                 alloc_event_valid;
  logic [4:0]           alloc_event_die;
  logic [1:0]           alloc_event_sector;
  logic                 done_event_valid;
  logic [4:0]           done_event_die;
  logic [1:0]           done_event_sector;
  logic [PAGE_BITS-1:0] waiter_event_page;
  logic [DIES-1:0]      die_demand;

  // The dies' marks come from across the block, so they are registered first.
  // A die's clock may stop once its read has retired, so the register runs on
  // the ungated clock.
  always_ff @(posedge port_clk) begin
    if (reset) begin
      alloc_event_valid <= 1'b0;
      done_event_valid <= 1'b0;
      waiter_event_valid <= 1'b0;
      die_demand <= '0;
    end else begin
      alloc_event_valid <= fill_alloc_valid;
      done_event_valid <= fill_done_valid;
      waiter_event_valid <= waiter_attach_valid;
      die_demand <= read_demand;
    end
  end

  always_ff @(posedge port_clk) begin
    if (fill_alloc_valid) begin
      alloc_event_die <= fill_alloc_die;
      alloc_event_sector <= fill_alloc_sector;
    end
    if (fill_done_valid) begin
      done_event_die <= fill_done_die;
      done_event_sector <= fill_done_sector;
    end
    if (waiter_attach_valid) begin
      waiter_event_die <= waiter_attach_die;
      waiter_event_page <= waiter_attach_page;
    end
  end

  // EVENT DECODE
  logic       read_like;
  logic       page_match;
  logic       waiter_match;
  logic       park_match;
  logic       suspend_accepted;
  logic       suspend_demand;
  logic [3:0] alloc_bit;
  logic [3:0] done_bit;

  assign cpl_pop = cpl_head_valid && cfg_valid;
  assign read_like = (send_op == OP_READ) || (send_op == OP_RESUME);
  assign page_match = waiter_event_valid && (page[waiter_event_die] == waiter_event_page);
  assign waiter_match = page_match && valid[waiter_event_die];
  assign suspend_accepted = cpl_pop && (cpl_head_status == CPL_SUSPENDED) && valid[cpl_head_die] && suspend_outstanding[cpl_head_die] && !final_seen[cpl_head_die];

  // A request that waits on a read keeps it a demand read through its suspension.
  // The suspended read's die marks the parked entry, also for a request that
  // attaches in the cycles after the SUSPENDED has freed this table's entry.
  assign suspend_demand = demand[cpl_head_die] || waiter[cpl_head_die] || die_demand[cpl_head_die] || (waiter_match && (waiter_event_die == cpl_head_die));
  assign park_match = page_match && !valid[waiter_event_die] && parked[waiter_event_die];
  assign alloc_bit = 4'b0001 << alloc_event_sector;
  assign done_bit = 4'b0001 << done_event_sector;

  // RETIRE CHOICE
  logic [DIES-1:0] ready;
  logic [DIES-1:0] retire_grant;

  always_comb begin
    for (int d = 0; d < DIES; d++) begin
      ready[d] = valid[d] && final_seen[d] && ((filled[d] & final_mask[d]) == final_mask[d]);
    end
  end

  frs_round_robin #(
    .WIDTH(DIES)
  ) u_retire_round_robin (
    .clk(clk),
    .reset(reset),
    .request(ready),
    .advance(ready != '0),
    .grant(retire_grant)
  );

  // TABLE UPDATE
  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= '0;
      final_seen <= '0;
      demand <= '0;
      waiter <= '0;
      suspend_outstanding <= '0;
      cancel_outstanding <= '0;
      parked <= '0;
      for (int d = 0; d < DIES; d++) begin
        requested[d] <= '0;
        allocated[d] <= '0;
        filled[d] <= '0;
        final_mask[d] <= '0;
      end
    end else begin
      for (int d = 0; d < DIES; d++) begin
        if (retire_grant[d]) begin
          valid[d] <= 1'b0;
        end else if (send_valid && read_like && (send_die == 5'(d))) begin
          valid[d] <= 1'b1;
          parked[d] <= 1'b0;
          requested[d] <= send_mask;
          allocated[d] <= '0;
          filled[d] <= '0;
          final_seen[d] <= 1'b0;
          final_mask[d] <= '0;
          demand[d] <= !send_prefetch;
          waiter[d] <= 1'b0;
          suspend_outstanding[d] <= 1'b0;
          cancel_outstanding[d] <= 1'b0;
        end else if (valid[d]) begin
          if (suspend_accepted && (cpl_head_die == 5'(d))) begin
            valid[d] <= 1'b0;
            parked[d] <= 1'b1;
          end else if (cpl_pop && (cpl_head_die == 5'(d)) && (cpl_head_status != CPL_SUSPENDED) && !final_seen[d]) begin
            final_seen[d] <= 1'b1;
            final_mask[d] <= cpl_head_mask;
            suspend_outstanding[d] <= 1'b0;
            cancel_outstanding[d] <= 1'b0;
          end else if (send_valid && (send_die == 5'(d)) && !final_seen[d]) begin
            if (send_op == OP_SUSPEND) begin
              suspend_outstanding[d] <= 1'b1;
            end
            if (send_op == OP_CANCEL) begin
              cancel_outstanding[d] <= 1'b1;
            end
          end

          if (alloc_event_valid && (alloc_event_die == 5'(d))) begin
            allocated[d] <= allocated[d] | alloc_bit;
          end
          if (done_event_valid && (done_event_die == 5'(d))) begin
            filled[d] <= filled[d] | done_bit;
          end
          if (waiter_match && (waiter_event_die == 5'(d))) begin
            waiter[d] <= 1'b1;
          end
          if (demand_mark_valid && (demand_mark_die == 5'(d))) begin
            demand[d] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int d = 0; d < DIES; d++) begin
      if (send_valid && read_like && (send_die == 5'(d))) begin
        page[d] <= send_page;
        read_priority[d] <= send_priority;
      end
      if (cpl_pop && (cpl_head_die == 5'(d)) && (cpl_head_status != CPL_SUSPENDED) && valid[d] && !final_seen[d]) begin
        status[d] <= cpl_head_status;
      end
    end
  end

  // RETIRE AND SUSPEND EVENTS
  always_ff @(posedge clk) begin
    if (reset) begin
      retire_valid <= 1'b0;
      suspended_valid <= 1'b0;
      park_valid <= 1'b0;
    end else begin
      retire_valid <= ready != '0;
      suspended_valid <= suspend_accepted;
      park_valid <= park_match;
    end
  end

  always_ff @(posedge clk) begin
    if (ready != '0) begin
      retire_die <= '0;
      retire_page <= '0;
      retire_req_mask <= '0;
      retire_final_mask <= '0;
      retire_status <= '0;
      for (int d = 0; d < DIES; d++) begin
        if (retire_grant[d]) begin
          retire_die <= 5'(d);
          retire_page <= page[d];
          retire_req_mask <= requested[d];
          retire_final_mask <= final_mask[d];
          retire_status <= status[d];
        end
      end
    end
    if (suspend_accepted) begin
      suspended_die <= cpl_head_die;
      suspended_demand <= suspend_demand;
    end
    if (park_match) begin
      park_die <= waiter_event_die;
    end
  end

  // OUTPUTS AND EXPECTED SECTORS
  // A read on flash_cmd is counted as if its entry were already valid. The
  // register delay would otherwise leave it out of expected for the cycle
  // after the command, when the command link no longer adds its mask.
  logic [DIES-1:0][2:0] pending_count;
  logic [2:0]           send_count;
  logic [7:0]           expected_next;

  assign send_count = {2'b00, send_mask[0]} + {2'b00, send_mask[1]} + {2'b00, send_mask[2]} + {2'b00, send_mask[3]};

  function automatic logic [7:0] sum_tree(input logic [DIES-1:0][2:0] counts);
    logic [DIES-1:0][7:0] level;
    for (int d = 0; d < DIES; d++) begin
      level[d] = {5'b00000, counts[d]};
    end
    for (int width = DIES / 2; width >= 1; width = width / 2) begin
      for (int i = 0; i < width; i++) begin
        level[i] = level[2*i] + level[2*i+1];
      end
    end
    return level[0];
  endfunction

  always_comb begin
    for (int d = 0; d < DIES; d++) begin
      inflight_page[d*PAGE_BITS +: PAGE_BITS] = page[d];
      inflight_req_mask[d*4 +: 4] = requested[d];
      inflight_alloc_mask[d*4 +: 4] = allocated[d];
      inflight_priority[d*4 +: 4] = read_priority[d];
      pending_count[d] = '0;
      for (int s = 0; s < 4; s++) begin
        if (valid[d] && requested[d][s] && !allocated[d][s] && (!final_seen[d] || final_mask[d][s])) begin
          pending_count[d] = pending_count[d] + 3'd1;
        end
      end
      if (send_valid && read_like && (send_die == 5'(d))) begin
        pending_count[d] = send_count;
      end
    end
  end

  assign expected_next = sum_tree(pending_count);

  always_ff @(posedge clk) begin
    if (reset) begin
      expected <= '0;
    end else begin
      expected <= expected_next;
    end
  end

  assign inflight_valid = valid;
  assign inflight_cancel = cancel_outstanding & valid;
  assign inflight_demand = (demand | waiter | die_demand) & valid;
  assign inflight_final = final_seen & valid;
  assign inflight_cancellable = valid & ~demand & ~waiter & ~die_demand & ~suspend_outstanding & ~cancel_outstanding & ~final_seen;

  assign busy = send_valid || cpl_head_valid || alloc_event_valid || done_event_valid || waiter_event_valid || fill_alloc_valid || fill_done_valid || waiter_attach_valid || demand_mark_valid || (ready != '0) || retire_valid || suspended_valid || park_valid;

endmodule
