// Queue entries, picker, expiry scan and command source of one NAND die.
module frs_die_queue
  import frs_pkg::*;
#(
  parameter int ENTRIES = 6
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic [TIME_BITS-1:0] now,
  input  logic                 cfg_suspend_enable,
  input  logic                 cfg_cancel_enable,

  // SHARED UPDATE BUS
  input  logic [PAGE_BITS-1:0] bus_page,
  input  logic [1:0]           bus_sector,
  input  logic [3:0]           bus_priority,
  input  logic [TIME_BITS-1:0] bus_deadline,

  // HINT PATH
  input  logic                 hint_apply,
  output logic                 hint_refreshed,
  output logic                 hint_merged,
  output logic                 hint_allocated,
  output logic [3:0]           hint_entry,
  input  logic                 clear_request,
  input  logic [3:0]           clear_entry,

  // DEMAND ENQUEUE
  input  logic                 victim_search,
  input  logic                 demand_apply,
  output logic                 demand_accepted,
  output logic                 demand_refused,
  output logic                 demand_retry,
  output logic                 demand_marked_issued,
  output logic                 demand_replaced,
  output logic [2:0]           victim_count,

  // COMMAND SOURCE
  output logic                 cmd_valid,
  output logic [1:0]           cmd_op,
  output logic [PAGE_BITS-1:0] cmd_page,
  output logic [3:0]           cmd_mask,
  output logic                 cmd_prefetch,
  output logic [3:0]           cmd_priority,
  input  logic                 cmd_grant,
  input  logic                 cmd_event,        // this die's command was taken
  input  logic                 event_read,       // a READ was sent
  input  logic                 event_resume,     // a RESUME was sent
  input  logic                 event_cancel,     // a CANCEL was sent or dropped
  input  logic                 event_cancel_sent,

  // READ LIFE CYCLE
  input  logic                 inflight_cancellable,
  input  logic                 inflight_cancel,
  input  logic                 retire_event,
  input  logic                 suspended_event,
  input  logic                 suspended_demand, // a host request waits on the suspended read
  input  logic                 park_mark,        // a request attached to it after the SUSPENDED
  input  logic                 pressure_cancel,
  output logic                 read_demand,      // the ISSUED entry is a demand read
  output logic [TIME_BITS-1:0] issued_deadline,

  // HINT COUNTS
  output logic [2:0]           expired_count,
  output logic [2:0]           cancel_expired_count,
  output logic [2:0]           cancel_pressure_count,

  output logic                 busy
);

  localparam int PAIRS = ENTRIES * (ENTRIES - 1) / 2;
  localparam logic [ENTRIES-1:0] LOWEST = {{(ENTRIES-1){1'b0}}, 1'b1};

  // ENTRY FLOPS
  logic [1:0]           entry_state    [ENTRIES];
  logic [ENTRIES-1:0]   entry_closed;
  logic [ENTRIES-1:0]   entry_demand;
  logic [PAGE_BITS-1:0] entry_page     [ENTRIES];
  logic [3:0]           entry_mask     [ENTRIES];
  logic [3:0]           entry_priority [ENTRIES];
  logic [TIME_BITS-1:0] entry_deadline [ENTRIES];
  logic [2:0]           entry_count    [ENTRIES];

  // DIE FLOPS
  logic               pick_valid;
  logic [ENTRIES-1:0] pick_onehot;
  logic [ENTRIES-1:0] victim_onehot;      // result of the last victim search
  logic [PAIRS-1:0]   pair_older;         // pair (i, j) with i < j: entry i is the older
  logic               cmd_taken;          // the channel arbiter holds this die's command
  logic               resume_wait;        // suspended, the next read has not retired yet
  logic               resume_due;
  logic               cancel_request;
  logic               cancel_for_pressure;
  logic [ENTRIES-1:0] scan_onehot;
  logic               pick_stale;         // the scan found the pick expired while the arbiter held it

  // ENTRY STATUS
  logic [ENTRIES-1:0] is_free;
  logic [ENTRIES-1:0] is_queued;
  logic [ENTRIES-1:0] is_issued;
  logic [ENTRIES-1:0] is_suspended;
  logic [ENTRIES-1:0] mask_nonzero;
  logic [ENTRIES-1:0] count_single;
  logic [ENTRIES-1:0] has_sector;
  logic [ENTRIES-1:0] page_match;
  logic [ENTRIES-1:0] clear_hit;
  logic [3:0]         sector_onehot;

  function automatic logic [ENTRIES-1:0] first_one(input logic [ENTRIES-1:0] vector);
    return vector & (~vector + LOWEST);
  endfunction

  function automatic logic [3:0] onehot_index(input logic [ENTRIES-1:0] onehot);
    logic [3:0] index;
    index = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (onehot[i]) begin
        index = index | 4'(i);
      end
    end
    return index;
  endfunction

  function automatic int pair_bit(input int older, input int younger);
    return older * ENTRIES - older * (older + 1) / 2 + younger - older - 1;
  endfunction

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      is_free[i] = entry_state[i] == ENTRY_FREE;
      is_queued[i] = entry_state[i] == ENTRY_QUEUED;
      is_issued[i] = entry_state[i] == ENTRY_ISSUED;
      is_suspended[i] = entry_state[i] == ENTRY_SUSPENDED;
      mask_nonzero[i] = entry_mask[i] != '0;
      count_single[i] = entry_count[i] == 3'd1;
      has_sector[i] = entry_mask[i][bus_sector];
      page_match[i] = !is_free[i] && (entry_page[i] == bus_page);
      clear_hit[i] = clear_request && (clear_entry == 4'(i));
    end
  end

  assign sector_onehot = 4'b0001 << bus_sector;

  // MATCH CLASSES
  logic [ENTRIES-1:0] in_flight_vector;
  logic [ENTRIES-1:0] picked_vector;
  logic [ENTRIES-1:0] suspended_vector;
  logic [ENTRIES-1:0] open_vector;
  logic [ENTRIES-1:0] free_target;

  assign in_flight_vector = page_match & has_sector & is_issued;
  assign picked_vector = page_match & has_sector & is_queued & entry_closed;
  assign suspended_vector = page_match & has_sector & is_suspended;
  assign open_vector = page_match & is_queued & ~entry_closed & mask_nonzero;
  assign free_target = first_one(is_free);

  // HINT RULES
  logic [ENTRIES-1:0] hint_refresh_vector;
  logic               hint_refresh;
  logic               hint_merge;
  logic               hint_alloc;
  logic [ENTRIES-1:0] hint_target;

  assign hint_refresh_vector = (in_flight_vector & {ENTRIES{!inflight_cancel}}) | picked_vector | suspended_vector;
  assign hint_refresh = hint_apply && (hint_refresh_vector != '0);
  assign hint_merge = hint_apply && !hint_refresh && (open_vector != '0);
  assign hint_alloc = hint_apply && !hint_refresh && !hint_merge && (is_free != '0);
  assign hint_target = hint_refresh ? first_one(hint_refresh_vector) : first_one(open_vector);

  assign hint_refreshed = hint_refresh;
  assign hint_merged = hint_merge;
  assign hint_allocated = hint_alloc;
  assign hint_entry = hint_apply ? onehot_index(hint_merge ? hint_target : free_target) : 4'd0;

  // DEMAND RULES
  logic [ENTRIES-1:0] demand_first_vector;
  logic               demand_first;
  logic               demand_merge;
  logic               demand_suspended;
  logic               demand_alloc;
  logic               demand_replace;
  logic               demand_unplaced;
  logic               victim_valid;
  logic               victim_usable;
  logic [ENTRIES-1:0] demand_mark_onehot;
  logic [ENTRIES-1:0] demand_merge_onehot;

  // A suspended read that holds the sector is marked ahead of a merge into an
  // open entry of the page. Otherwise the suspended read stays a prefetch, is
  // resumed as one and can be suspended again while the request waits.
  assign demand_first_vector = in_flight_vector | picked_vector;
  assign demand_first = demand_apply && (demand_first_vector != '0);
  assign demand_merge = demand_apply && !demand_first && (open_vector != '0) && (suspended_vector == '0);
  assign demand_suspended = demand_apply && !demand_first && (suspended_vector != '0);
  assign demand_alloc = demand_apply && !demand_first && !demand_merge && !demand_suspended && (is_free != '0);
  assign demand_unplaced = demand_apply && !demand_first && !demand_merge && !demand_suspended && (is_free == '0);
  assign victim_valid = victim_onehot != '0;
  assign victim_usable = ((victim_onehot & is_queued & ~entry_closed & ~entry_demand) != '0) && !retire_event;
  assign demand_replace = demand_unplaced && victim_usable;

  assign demand_mark_onehot = demand_first ? demand_first_vector : (demand_suspended ? suspended_vector : '0);
  assign demand_merge_onehot = demand_merge ? first_one(open_vector) : '0;

  assign demand_accepted = demand_first || demand_merge || demand_suspended || demand_alloc || demand_replace;
  assign demand_refused = demand_unplaced && !victim_valid;
  assign demand_retry = demand_unplaced && victim_valid && !victim_usable;
  assign demand_marked_issued = demand_first && ((in_flight_vector) != '0);

  // SELECTED ENTRY
  // The scan and the hint path share one deadline comparator, so the scan
  // pauses in a cycle that applies a hint to this die.
  logic [ENTRIES-1:0]   select_onehot;
  logic [TIME_BITS-1:0] selected_deadline;
  logic [3:0]           selected_priority;
  logic [2:0]           selected_count;
  logic [TIME_BITS-1:0] minuend;
  logic [TIME_BITS-1:0] distance;
  logic                 deadline_later;
  logic                 scan_expired;
  logic                 priority_higher;
  logic [2:0]           count_next;

  assign select_onehot = hint_apply ? hint_target : scan_onehot;

  always_comb begin
    selected_deadline = '0;
    selected_priority = '0;
    selected_count = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (select_onehot[i]) begin
        selected_deadline = selected_deadline | entry_deadline[i];
        selected_priority = selected_priority | entry_priority[i];
        selected_count = selected_count | entry_count[i];
      end
    end
  end

  assign minuend = hint_apply ? bus_deadline : now;
  assign distance = minuend - selected_deadline;
  assign deadline_later = !distance[TIME_BITS-1];
  assign scan_expired = (distance != '0) && !distance[TIME_BITS-1];
  assign priority_higher = bus_priority > selected_priority;
  assign count_next = (selected_count == 3'd7) ? 3'd7 : selected_count + 3'd1;

  // DEMAND MARKS OF THE READ
  // A demand can reach the picked entry after the arbiter took its READ as a
  // prefetch, so the in-flight table learns of it a few cycles late. The die
  // checks the ISSUED entry's own mark before every CANCEL and SUSPEND.
  logic issued_demand;
  logic suspended_demand_entry;

  assign issued_demand = (is_issued & entry_demand) != '0;
  assign suspended_demand_entry = (is_suspended & entry_demand) != '0;
  assign read_demand = issued_demand;

  // EXPIRY SCAN
  logic scan_enable;
  logic scan_queued;
  logic scan_issued;
  logic scan_demand;
  logic scan_mask_nonzero;
  logic scan_picked;
  logic scan_free_empty;
  logic scan_free_expired;
  logic scan_free;
  logic scan_hold_expired;
  logic scan_cancel;

  assign scan_enable = !(hint_apply || demand_apply || retire_event || suspended_event);
  assign scan_queued = (scan_onehot & is_queued) != '0;
  assign scan_issued = (scan_onehot & is_issued) != '0;
  assign scan_demand = (scan_onehot & entry_demand) != '0;
  assign scan_mask_nonzero = (scan_onehot & mask_nonzero) != '0;
  assign scan_picked = pick_valid && ((scan_onehot & pick_onehot) != '0);
  assign scan_free_empty = scan_enable && scan_queued && !scan_mask_nonzero && !scan_picked;
  assign scan_free_expired = scan_enable && scan_queued && scan_mask_nonzero && !scan_demand && scan_expired && !(scan_picked && (cmd_taken || cmd_grant));
  assign scan_free = scan_free_empty || scan_free_expired;
  assign scan_hold_expired = scan_enable && scan_queued && scan_mask_nonzero && !scan_demand && scan_expired && scan_picked && (cmd_taken || cmd_grant);
  assign scan_cancel = scan_enable && scan_issued && scan_expired && cfg_cancel_enable && inflight_cancellable && !issued_demand && !cancel_request;

  // PICKER
  // In a victim search the same filter looks for the lowest-priority open
  // prefetch entry. The key is narrowed one bit at a time from the top, and
  // the oldest of the remaining candidates wins.
  logic [ENTRIES-1:0]      eligible_pick;
  logic [ENTRIES-1:0]      eligible_victim;
  logic [ENTRIES-1:0]      candidates;
  logic [4:0][ENTRIES-1:0] key_bit;
  logic [ENTRIES-1:0]      older_than [ENTRIES];
  logic [ENTRIES-1:0]      best_onehot;
  logic                    best_valid;
  logic                    best_demand;
  logic                    pick_demand;
  logic                    pick_load;

  assign eligible_pick = is_queued & mask_nonzero;
  assign eligible_victim = is_queued & ~entry_closed & ~entry_demand;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      key_bit[4][i] = entry_demand[i] && !victim_search;
      for (int b = 0; b < 4; b++) begin
        key_bit[b][i] = entry_priority[i][b] ^ victim_search;
      end
    end
  end

  always_comb begin
    candidates = victim_search ? eligible_victim : eligible_pick;
    for (int b = 4; b >= 0; b--) begin
      if ((candidates & key_bit[b]) != '0) begin
        candidates = candidates & key_bit[b];
      end
    end
  end

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      for (int j = 0; j < ENTRIES; j++) begin
        if (j < i) begin
          older_than[i][j] = pair_older[pair_bit(j, i)];
        end else if (j > i) begin
          older_than[i][j] = !pair_older[pair_bit(i, j)];
        end else begin
          older_than[i][j] = 1'b0;
        end
      end
      best_onehot[i] = candidates[i] && ((candidates & older_than[i]) == '0);
    end
  end

  assign best_valid = candidates != '0;
  assign best_demand = (eligible_pick & entry_demand) != '0;

  assign pick_demand = (pick_onehot & entry_demand) != '0;
  assign pick_load = best_valid && !victim_search && !hint_apply && !demand_apply && !clear_request && !scan_free && !cmd_taken && !cmd_grant && (!pick_valid || (!pick_demand && best_demand));

  // COMMAND SOURCE
  logic               has_issued;
  logic               has_suspended;
  logic               queued_demand;
  logic               offer_cancel;
  logic               offer_suspend;
  logic               offer_resume;
  logic               offer_read;
  logic               resume_first;
  logic [ENTRIES-1:0] cmd_select;
  logic               selected_demand;

  assign has_issued = is_issued != '0;
  assign has_suspended = is_suspended != '0;
  assign queued_demand = (is_queued & entry_demand & mask_nonzero) != '0;

  // A queued demand READ goes ahead of the RESUME of a suspended prefetch,
  // and a prefetch pick is not offered while a demand is queued, so that a
  // RESUME or READ refused at admission never holds a demand of its die.
  assign resume_first = resume_due && (suspended_demand_entry || !queued_demand);

  assign offer_cancel = has_issued && inflight_cancellable && !issued_demand && cancel_request;
  assign offer_suspend = has_issued && inflight_cancellable && !issued_demand && cfg_suspend_enable && queued_demand && !has_suspended && !cancel_request;
  assign offer_resume = !has_issued && resume_first;
  assign offer_read = !has_issued && !resume_first && pick_valid && (!resume_wait || pick_demand) && (!pick_stale || pick_demand) && (pick_demand || !queued_demand);

  assign cmd_valid = !cmd_taken && (offer_cancel || offer_suspend || offer_resume || offer_read);

  always_comb begin
    if (offer_cancel) begin
      cmd_op = OP_CANCEL;
    end else if (offer_suspend) begin
      cmd_op = OP_SUSPEND;
    end else if (offer_resume) begin
      cmd_op = OP_RESUME;
    end else begin
      cmd_op = OP_READ;
    end
  end

  assign cmd_select = (offer_cancel || offer_suspend) ? is_issued : (offer_resume ? is_suspended : pick_onehot);

  always_comb begin
    cmd_page = '0;
    cmd_mask = '0;
    cmd_priority = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (cmd_select[i]) begin
        cmd_page = cmd_page | entry_page[i];
        cmd_mask = cmd_mask | entry_mask[i];
        cmd_priority = cmd_priority | entry_priority[i];
      end
    end
  end

  assign selected_demand = (cmd_select & entry_demand) != '0;
  assign cmd_prefetch = !selected_demand;

  // COMMAND EVENTS
  logic       read_sent;
  logic       resume_sent;
  logic       cancel_event;
  logic       cancel_sent;
  logic [2:0] issued_count;

  assign read_sent = cmd_event && event_read;
  assign resume_sent = cmd_event && event_resume;
  assign cancel_event = cmd_event && event_cancel;
  assign cancel_sent = cmd_event && event_cancel_sent;

  always_comb begin
    issued_count = '0;
    issued_deadline = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (is_issued[i]) begin
        issued_count = issued_count | entry_count[i];
        issued_deadline = issued_deadline | entry_deadline[i];
      end
    end
  end

  assign cancel_expired_count = (cancel_sent && !cancel_for_pressure) ? issued_count : 3'd0;
  assign cancel_pressure_count = (cancel_sent && cancel_for_pressure) ? issued_count : 3'd0;

  // ALLOCATION AND FREEING
  logic [ENTRIES-1:0]   alloc_onehot;
  logic [ENTRIES-1:0]   free_onehot;
  logic [ENTRIES-1:0]   merge_onehot;
  logic [ENTRIES-1:0]   clear_onehot;

  assign alloc_onehot = ((hint_alloc || demand_alloc) ? free_target : '0) | (demand_replace ? victim_onehot : '0);
  assign free_onehot = (retire_event ? is_issued : '0) | (scan_free ? scan_onehot : '0);
  assign merge_onehot = (hint_merge ? hint_target : '0) | demand_merge_onehot;
  assign clear_onehot = clear_hit & is_queued & ~entry_closed & ~entry_demand & count_single & ~merge_onehot & ~demand_mark_onehot & ~alloc_onehot;

  // The victim's hint count is given in every apply and counted only if the
  // replacement happens, so that it does not wait for the page compare.
  always_comb begin
    victim_count = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (demand_apply && victim_onehot[i]) begin
        victim_count = victim_count | entry_count[i];
      end
    end
  end

  assign demand_replaced = demand_replace;

  // ENTRY CONTROL
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int i = 0; i < ENTRIES; i++) begin
        entry_state[i] <= ENTRY_FREE;
      end
      entry_closed <= '0;
      entry_demand <= '0;
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (alloc_onehot[i]) begin
          entry_state[i] <= ENTRY_QUEUED;
        end else if (free_onehot[i]) begin
          entry_state[i] <= ENTRY_FREE;
        end else if (read_sent && pick_onehot[i]) begin
          entry_state[i] <= ENTRY_ISSUED;
        end else if (resume_sent && is_suspended[i]) begin
          entry_state[i] <= ENTRY_ISSUED;
        end else if (suspended_event && is_issued[i]) begin
          entry_state[i] <= ENTRY_SUSPENDED;
        end

        if (alloc_onehot[i]) begin
          entry_closed[i] <= 1'b0;
        end else if (pick_load && best_onehot[i]) begin
          entry_closed[i] <= 1'b1;
        end

        if (alloc_onehot[i]) begin
          entry_demand[i] <= demand_apply;
        end else if (demand_mark_onehot[i] || demand_merge_onehot[i]) begin
          entry_demand[i] <= 1'b1;
        end else if (suspended_event && suspended_demand && is_issued[i]) begin
          entry_demand[i] <= 1'b1;
        end else if (park_mark && is_suspended[i]) begin
          entry_demand[i] <= 1'b1;
        end
      end
    end
  end

  // ENTRY DATA
  // The fields below are written when their entry is allocated and read only
  // while it is in use, so they are not reset.
  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (alloc_onehot[i]) begin
        entry_mask[i] <= sector_onehot;
      end else if (merge_onehot[i]) begin
        entry_mask[i] <= entry_mask[i] | sector_onehot;
      end else if (clear_onehot[i]) begin
        entry_mask[i] <= '0;
      end
      if (alloc_onehot[i]) begin
        entry_count[i] <= hint_apply ? 3'd1 : 3'd0;
      end else if (hint_merge && hint_target[i]) begin
        entry_count[i] <= count_next;
      end
      if (alloc_onehot[i]) begin
        entry_page[i] <= bus_page;
      end
      if (alloc_onehot[i] || (hint_merge && hint_target[i] && priority_higher)) begin
        entry_priority[i] <= bus_priority;
      end
      if (alloc_onehot[i] || (hint_apply && hint_target[i] && deadline_later)) begin
        entry_deadline[i] <= bus_deadline;
      end
    end
  end

  // AGE ORDER
  // A new entry is younger than every other, so only its own pairs change.
  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      for (int j = i + 1; j < ENTRIES; j++) begin
        if (alloc_onehot[i] || alloc_onehot[j]) begin
          pair_older[pair_bit(i, j)] <= alloc_onehot[j];
        end
      end
    end
  end

  // DIE CONTROL
  always_ff @(posedge clk) begin
    if (reset) begin
      pick_valid <= 1'b0;
      pick_onehot <= '0;
      pick_stale <= 1'b0;
      cmd_taken <= 1'b0;
      resume_wait <= 1'b0;
      resume_due <= 1'b0;
      cancel_request <= 1'b0;
      cancel_for_pressure <= 1'b0;
      scan_onehot <= LOWEST;
      victim_onehot <= '0;
      expired_count <= '0;
    end else begin
      if (victim_search) begin
        victim_onehot <= best_onehot;
      end

      if (read_sent || (scan_free && scan_picked)) begin
        pick_valid <= 1'b0;
      end else if (pick_load) begin
        pick_valid <= 1'b1;
        pick_onehot <= best_onehot;
      end

      // An expired pick that keeps being refused at admission would always
      // be held by the arbiter when the scan reaches it. It is no longer
      // offered, so that the next scan visit can free it.
      if (read_sent || (scan_free && scan_picked) || pick_load || (hint_apply && ((hint_target & pick_onehot) != '0))) begin
        pick_stale <= 1'b0;
      end else if (scan_hold_expired) begin
        pick_stale <= 1'b1;
      end

      if (cmd_grant) begin
        cmd_taken <= 1'b1;
      end else if (cmd_event) begin
        cmd_taken <= 1'b0;
      end

      if (suspended_event && has_issued) begin
        resume_wait <= 1'b1;
      end else if (retire_event) begin
        resume_wait <= 1'b0;
      end

      if (retire_event && resume_wait) begin
        resume_due <= 1'b1;
      end else if (resume_sent) begin
        resume_due <= 1'b0;
      end

      if (retire_event || suspended_event || cancel_event) begin
        cancel_request <= 1'b0;
      end else if (scan_cancel) begin
        cancel_request <= 1'b1;
        cancel_for_pressure <= 1'b0;
      end else if (pressure_cancel && has_issued && !issued_demand && !cancel_request) begin
        cancel_request <= 1'b1;
        cancel_for_pressure <= 1'b1;
      end

      if (scan_enable) begin
        scan_onehot <= {scan_onehot[ENTRIES-2:0], scan_onehot[ENTRIES-1]};
      end

      expired_count <= scan_free_expired ? selected_count : 3'd0;
    end
  end

  assign busy = (is_free != '1) || cmd_taken || (expired_count != '0);

endmodule
