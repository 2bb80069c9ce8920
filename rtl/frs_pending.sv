// Pending table of the 32 host tags that wait on a die.
module frs_pending
  import frs_pkg::*;
(
  input  logic                 clk,
  input  logic                 clk_lookup,
  input  logic                 core_reset,

  // RETIRE EVENTS
  input  logic                 retire_valid,
  input  logic [4:0]           retire_die,
  input  logic [PAGE_BITS-1:0] retire_page,
  input  logic [3:0]           retire_req_mask,
  input  logic [3:0]           retire_final_mask,
  input  logic [1:0]           retire_status,

  // LOOKUP OUTCOME
  input  logic                 lookup_valid,
  input  logic [4:0]           lookup_tag,
  input  logic [41:0]          lookup_addr,
  input  logic                 lookup_wait,
  input  logic                 lookup_miss,

  // REPLAY SELECTION
  input  logic                 replay_load,
  output logic                 replay_select_valid,
  output logic [4:0]           replay_select_tag,
  output logic [41:0]          replay_select_addr,
  output logic                 replay_select_failed,
  output logic                 replay_waiting,
  output logic                 replay_pending,

  // DEMAND ENQUEUE
  output logic                 demand_enq_valid,
  output logic [4:0]           demand_enq_die,
  output logic [PAGE_BITS-1:0] demand_enq_page,
  output logic [1:0]           demand_enq_sector,
  input  logic                 demand_enq_ack,

  // RETIRE SEEN BY THE BUFFER UNIT
  output logic                 retire_seen,
  output logic [4:0]           retire_seen_die,

  output logic                 active
);

  localparam logic [1:0] PEND_FREE = 2'd0;
  localparam logic [1:0] PEND_WAIT = 2'd1;
  localparam logic [1:0] PEND_REPLAY = 2'd2;
  localparam logic [1:0] PEND_FAILED = 2'd3;

  // RETIRE RECEIVE REGISTER
  // Retires are registered on the ungated clock and applied a cycle later, because the lookup clock cannot be opened ahead of them.
  logic [PAGE_BITS-1:0] seen_page;
  logic [3:0]           seen_failed;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      retire_seen <= 1'b0;
    end else begin
      retire_seen <= retire_valid;
    end
    if (retire_valid) begin
      retire_seen_die <= retire_die;
      seen_page <= retire_page;
      seen_failed <= (retire_status == CPL_ERROR) ? (retire_req_mask & ~retire_final_mask) : 4'b0000;
    end
  end

  // ENTRIES
  logic [TAGS-1:0][1:0]  entry_state;
  logic [TAGS-1:0]       entry_needs_enq;
  logic [TAGS-1:0][41:0] entry_addr;

  // RETIRE MATCH
  logic [TAGS-1:0] entry_on_retire;
  logic [TAGS-1:0] entry_fails;

  always_comb begin
    for (int i = 0; i < TAGS; i++) begin
      entry_on_retire[i] = retire_seen && (entry_state[i] == PEND_WAIT) && (entry_addr[i][12:8] == retire_seen_die);
      entry_fails[i] = seen_failed[entry_addr[i][7:6]] && (entry_addr[i][41:13] == seen_page);
    end
  end

  // LOOKUP PARK
  // A request found waiting on the read whose retire is applied in this cycle is replayed with it.
  logic       lookup_on_retire;
  logic       lookup_fails;
  logic       lookup_park;
  logic [1:0] park_state;
  logic       park_needs_enq;

  assign lookup_on_retire = retire_seen && (lookup_addr[12:8] == retire_seen_die);
  assign lookup_fails = seen_failed[lookup_addr[7:6]] && (lookup_addr[41:13] == seen_page);
  assign lookup_park = lookup_wait || lookup_miss;

  always_comb begin
    park_state = PEND_WAIT;
    if (lookup_wait && lookup_on_retire) begin
      park_state = lookup_fails ? PEND_FAILED : PEND_REPLAY;
    end
  end

  assign park_needs_enq = lookup_miss;

  // REPLAY SELECT
  logic [TAGS-1:0] replay_ready;
  logic [4:0]      replay_index;

  always_comb begin
    for (int i = 0; i < TAGS; i++) begin
      replay_ready[i] = (entry_state[i] == PEND_REPLAY) || (entry_state[i] == PEND_FAILED);
    end
  end

  always_comb begin
    replay_index = '0;
    for (int i = TAGS - 1; i >= 0; i--) begin
      if (replay_ready[i]) begin
        replay_index = 5'(i);
      end
    end
  end

  assign replay_pending = |replay_ready;
  assign replay_select_valid = replay_pending;
  assign replay_select_tag = replay_index;
  assign replay_select_failed = (entry_state[replay_index] == PEND_FAILED);
  assign replay_waiting = replay_pending || (retire_seen && (|entry_on_retire || (lookup_valid && lookup_on_retire)));

  // DEMAND ENQUEUE SELECT
  logic [4:0] enq_index;
  logic       enq_want;
  logic       enq_load;

  always_comb begin
    enq_index = '0;
    for (int i = TAGS - 1; i >= 0; i--) begin
      if (entry_needs_enq[i]) begin
        enq_index = 5'(i);
      end
    end
  end

  // SHARED READ PORT
  // Replays and demand requests read entry addresses through one port. Replays take it first, so a demand request
  // waits while replays drain.
  logic [4:0]  read_index;
  logic [41:0] read_addr;

  assign enq_want = (|entry_needs_enq) && (!demand_enq_valid || demand_enq_ack);
  assign enq_load = enq_want && !replay_load;
  assign read_index = replay_load ? replay_index : enq_index;
  assign read_addr = entry_addr[read_index];
  assign replay_select_addr = read_addr;

  always_ff @(posedge clk_lookup) begin
    if (core_reset) begin
      demand_enq_valid <= 1'b0;
      demand_enq_die <= '0;
      demand_enq_page <= '0;
      demand_enq_sector <= '0;
    end else if (enq_load) begin
      demand_enq_valid <= 1'b1;
      demand_enq_die <= read_addr[12:8];
      demand_enq_page <= read_addr[41:13];
      demand_enq_sector <= read_addr[7:6];
    end else if (demand_enq_ack) begin
      demand_enq_valid <= 1'b0;
    end
  end

  // ENTRY UPDATE
  always_ff @(posedge clk_lookup) begin
    for (int i = 0; i < TAGS; i++) begin
      if (core_reset) begin
        entry_state[i] <= PEND_FREE;
        entry_needs_enq[i] <= 1'b0;
      end else if (lookup_park && (lookup_tag == 5'(i))) begin
        entry_state[i] <= park_state;
        entry_needs_enq[i] <= park_needs_enq;
      end else if (entry_on_retire[i]) begin
        entry_state[i] <= entry_fails[i] ? PEND_FAILED : PEND_REPLAY;
        entry_needs_enq[i] <= 1'b0;
      end else begin
        if (replay_load && (replay_index == 5'(i))) begin
          entry_state[i] <= PEND_FREE;
        end
        if (enq_load && (enq_index == 5'(i))) begin
          entry_needs_enq[i] <= 1'b0;
        end
      end
      // The tag in lookup owns no other entry state, so its address is written whatever the outcome.
      if (lookup_valid && (lookup_tag == 5'(i))) begin
        entry_addr[i] <= lookup_addr;
      end
    end
  end

  assign active = retire_seen || replay_pending || (|entry_needs_enq) || demand_enq_valid;

endmodule
