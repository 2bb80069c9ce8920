// Fill stream receiver: port register, skid buffer and sector placement.
module frs_fill_rx
  import frs_pkg::*;
(
  input  logic                              clk,
  input  logic                              clk_buffer,
  input  logic                              core_reset,
  input  logic                              cfg_valid,

  // FILL PORT
  input  logic                              fill_tvalid,
  input  logic [255:0]                      fill_tdata,
  input  logic                              fill_tlast,
  input  logic [4:0]                        fill_tid,
  input  logic [2:0]                        fill_tuser,
  output logic                              fill_tready,

  // IN-FLIGHT TABLE
  input  logic [DIES-1:0]                   inflight_valid,
  input  logic [DIES*PAGE_BITS-1:0]         inflight_page,
  input  logic [DIES*4-1:0]                 inflight_req_mask,
  input  logic [DIES*4-1:0]                 inflight_alloc_mask,
  input  logic [DIES-1:0]                   inflight_demand,
  input  logic [DIES*TIME_BITS-1:0]         inflight_deadline,

  // SLOT TABLE
  input  logic                              victim_valid,
  input  logic [3:0]                        victim_slot,
  output logic                              alloc_fire,
  output logic [SECTOR_ADDR_BITS-1:0]       alloc_tag,
  output logic [TIME_BITS-1:0]              alloc_deadline,
  output logic                              alloc_fresh,
  output logic                              done_fire,
  output logic [3:0]                        done_slot,
  output logic                              done_error,

  // BANK WRITE
  input  logic [BANKS-1:0]                  read_banks,      // banks read by the host in this cycle
  output logic                              write_valid,
  output logic [2:0]                        write_bank,
  output logic [7:0]                        write_word,
  output logic [255:0]                      write_data,
  output logic [BANKS-1:0]                  bank_wanted,

  // EVENTS TO TRACKING
  output logic                              fill_alloc_valid,
  output logic [4:0]                        fill_alloc_die,
  output logic [1:0]                        fill_alloc_sector,
  output logic                              fill_done_valid,
  output logic [4:0]                        fill_done_die,
  output logic [1:0]                        fill_done_sector,
  output logic                              fill_done_error,
  output logic                              ev_sector_filled,

  output logic                              active
);

  typedef struct packed {
    logic       last;
    logic [4:0] die;
    logic [1:0] sector;
    logic       error;
    logic [6:0] beat;
  } beat_t;

  // PORT REGISTER
  logic         port_valid;
  logic [255:0] port_data;
  logic         port_last;
  logic [4:0]   port_tid;
  logic [2:0]   port_tuser;
  logic         port_accept;

  assign port_accept = fill_tvalid && fill_tready;

  always_ff @(posedge clk) begin
    if (port_accept) begin
      port_data <= fill_tdata;
      port_last <= fill_tlast;
      port_tid <= fill_tid;
      port_tuser <= fill_tuser;
    end
  end

  // BEAT NUMBER
  logic [6:0] port_beat;
  beat_t      port_side;
  logic       port_move;

  always_ff @(posedge clk_buffer) begin
    if (core_reset) begin
      port_beat <= '0;
    end else if (port_move) begin
      port_beat <= port_last ? 7'd0 : port_beat + 7'd1;
    end
  end

  assign port_side = '{last: port_last, die: port_tid, sector: port_tuser[1:0], error: port_tuser[2], beat: port_beat};

  // SKID BUFFER
  // The head register drives the bank write data directly, and the second register catches the beat in the
  // port register when the head stalls.
  logic         skid_valid;
  logic [255:0] skid_data;
  beat_t        skid_side;
  logic         head_valid;
  logic [255:0] head_data;
  beat_t        head_side;
  logic         head_match;      // the die's read waits for this sector to get a slot
  logic         head_consume;
  logic         head_open;
  logic         skid_to_head;
  logic         port_to_head;
  logic         port_to_skid;

  assign head_open = !head_valid || head_consume;
  assign port_move = port_valid && (head_open || !skid_valid);
  assign skid_to_head = head_open && skid_valid;
  assign port_to_head = head_open && !skid_valid && port_valid;
  assign port_to_skid = port_move && !port_to_head;

  // FIRST-BEAT MATCH
  // The match is taken as a beat enters the head register. The read cannot retire or give the sector a slot
  // while the sector is still arriving, so the answer holds until the beat is placed.
  logic [4:0] enter_die;
  logic [6:0] enter_mask_bit;
  logic       enter_match;

  assign enter_die = skid_valid ? skid_side.die : port_tid;
  assign enter_mask_bit = skid_valid ? {skid_side.die, skid_side.sector} : {port_tid, port_tuser[1:0]};
  assign enter_match = inflight_valid[enter_die] && inflight_req_mask[enter_mask_bit] && !inflight_alloc_mask[enter_mask_bit];

  always_ff @(posedge clk_buffer) begin
    if (core_reset) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      head_valid <= skid_to_head || port_to_head || (head_valid && !head_consume);
      skid_valid <= port_to_skid || (skid_valid && !skid_to_head);
    end
    if (skid_to_head) begin
      head_data <= skid_data;
      head_side <= skid_side;
      head_match <= enter_match;
    end else if (port_to_head) begin
      head_data <= port_data;
      head_side <= port_side;
      head_match <= enter_match;
    end
    if (port_to_skid) begin
      skid_data <= port_data;
      skid_side <= port_side;
    end
  end

  // READY
  // A beat may be in flight towards the port register whenever ready is high, so ready stays high only while the
  // port register is sure to drain in the next cycle.
  logic port_valid_next;
  logic skid_valid_next;
  logic ready_next;

  assign port_valid_next = port_accept || (port_valid && !port_move);
  assign skid_valid_next = port_to_skid || (skid_valid && !skid_to_head);
  assign ready_next = cfg_valid && !(skid_valid_next && (fill_tready || (port_valid && !port_move)));

  always_ff @(posedge clk) begin
    if (core_reset) begin
      port_valid <= 1'b0;
      fill_tready <= 1'b0;
    end else begin
      port_valid <= port_valid_next;
      fill_tready <= ready_next;
    end
  end

  // SECTOR PLACEMENT
  logic       sector_open;
  logic [3:0] sector_slot;
  logic       sector_discard;
  logic       sector_error;
  logic       head_first;
  logic       head_classified;
  logic       head_discard;
  logic [3:0] head_slot;
  logic       head_conflict;
  logic       classify;

  assign head_first = (head_side.beat == 7'd0);

  // A first beat takes a victim when its die's read asked for the sector and gave it no slot yet, and is otherwise dropped.
  assign classify = head_valid && !sector_open && head_first && (!head_match || victim_valid);
  assign alloc_fire = head_valid && !sector_open && head_first && head_match && victim_valid;
  assign head_classified = sector_open || classify || !head_first;
  assign head_discard = sector_open ? sector_discard : (!head_first || !head_match);
  assign head_slot = sector_open ? sector_slot : victim_slot;
  assign head_conflict = read_banks[head_side.beat[2:0]];
  assign head_consume = head_valid && head_classified && (head_discard || !head_conflict);

  assign alloc_tag = {inflight_page[head_side.die*PAGE_BITS +: PAGE_BITS], head_side.die, head_side.sector};
  assign alloc_deadline = inflight_deadline[head_side.die*TIME_BITS +: TIME_BITS];
  assign alloc_fresh = inflight_demand[head_side.die];

  always_ff @(posedge clk_buffer) begin
    if (core_reset) begin
      sector_open <= 1'b0;
      sector_slot <= '0;
      sector_discard <= 1'b0;
      sector_error <= 1'b0;
    end else begin
      if (head_consume && head_side.last) begin
        sector_open <= 1'b0;
      end else if (classify) begin
        sector_open <= 1'b1;
        sector_slot <= victim_slot;
        sector_discard <= !head_match;
      end
      if (head_consume) begin
        sector_error <= !head_side.last && (sector_error || head_side.error);
      end
    end
  end

  // BANK WRITE
  assign write_valid = head_valid && head_classified && !head_discard && !head_conflict;
  assign write_bank = head_side.beat[2:0];
  assign write_word = {head_slot, head_side.beat[6:3]};
  assign write_data = head_data;

  assign done_fire = write_valid && head_side.last;
  assign done_slot = head_slot;
  assign done_error = sector_error || head_side.error;

  // BANK GATE HINTS
  always_comb begin
    bank_wanted = '0;
    if (head_valid) begin
      bank_wanted[head_side.beat[2:0]] = 1'b1;
    end
    if (skid_valid) begin
      bank_wanted[skid_side.beat[2:0]] = 1'b1;
    end
    if (port_valid) begin
      bank_wanted[port_beat[2:0]] = 1'b1;
    end
  end

  // EVENTS
  always_ff @(posedge clk_buffer) begin
    if (core_reset) begin
      fill_alloc_valid <= 1'b0;
      fill_alloc_die <= '0;
      fill_alloc_sector <= '0;
      fill_done_valid <= 1'b0;
      fill_done_die <= '0;
      fill_done_sector <= '0;
      fill_done_error <= 1'b0;
      ev_sector_filled <= 1'b0;
    end else begin
      fill_alloc_valid <= alloc_fire;
      fill_done_valid <= done_fire;
      ev_sector_filled <= done_fire;
      if (alloc_fire) begin
        fill_alloc_die <= head_side.die;
        fill_alloc_sector <= head_side.sector;
      end
      if (done_fire) begin
        fill_done_die <= head_side.die;
        fill_done_sector <= head_side.sector;
        fill_done_error <= done_error;
      end
    end
  end

  assign active = port_valid || skid_valid || head_valid || fill_alloc_valid || fill_done_valid;

endmodule
