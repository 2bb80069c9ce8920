// One-cycle compare of a host request against the buffered sectors and its die's read.
module frs_lookup
  import frs_pkg::*;
(
  input  logic                          clk_lookup,
  input  logic                          core_reset,

  // REQUEST IN LOOKUP
  input  logic                          lookup_valid,
  input  logic                          lookup_failed,    // replay answered READ_FAILED
  input  logic [SECTOR_ADDR_BITS-1:0]   lookup_sector_addr,

  // SLOT TAGS
  input  logic [SLOTS-1:0]              slot_hit_enable,  // VALID and not taken as a victim this cycle
  input  logic [SLOTS*SECTOR_ADDR_BITS-1:0] slot_tag,
  input  logic [SLOTS-1:0]              slot_error,

  // IN-FLIGHT TABLE
  input  logic [DIES-1:0]               inflight_valid,
  input  logic [DIES*PAGE_BITS-1:0]     inflight_page,
  input  logic [DIES*4-1:0]             inflight_req_mask,
  input  logic [DIES-1:0]               inflight_cancel,

  // OUTCOME
  output logic                          lookup_hit,
  output logic [3:0]                    lookup_slot,
  output logic                          lookup_error,
  output logic                          lookup_wait,      // requested by the die's read in flight
  output logic                          lookup_miss,

  // EVENTS
  output logic                          waiter_attach_valid,
  output logic [4:0]                    waiter_attach_die,
  output logic [PAGE_BITS-1:0]          waiter_attach_page,
  output logic                          ev_host_hit
);

  logic [SECTOR_ADDR_BITS-1:0] sector_addr;
  logic [PAGE_BITS-1:0]        page;
  logic [4:0]                  die;
  logic [1:0]                  sector;

  assign sector_addr = lookup_sector_addr;
  assign page = sector_addr[35:7];
  assign die = sector_addr[6:2];
  assign sector = sector_addr[1:0];

  // SLOT TAG COMPARE
  logic [SLOTS-1:0] tag_match;
  logic             slot_any;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      tag_match[s] = slot_hit_enable[s] && (slot_tag[s*SECTOR_ADDR_BITS +: SECTOR_ADDR_BITS] == sector_addr);
    end
  end

  assign slot_any = |tag_match;

  // A sector can sit in two slots when a read was merged while its earlier copy filled, so the lowest match is taken.
  always_comb begin
    lookup_slot = '0;
    lookup_error = 1'b0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (tag_match[s]) begin
        lookup_slot = 4'(s);
        lookup_error = slot_error[s];
      end
    end
  end

  // IN-FLIGHT COMPARE
  logic [DIES-1:0] die_select;
  logic [DIES-1:0] read_match;
  logic            inflight_any;

  always_comb begin
    for (int d = 0; d < DIES; d++) begin
      die_select[d] = (die == 5'(d));
      read_match[d] = inflight_valid[d] && !inflight_cancel[d] && inflight_req_mask[d*4 + int'(sector)] && (inflight_page[d*PAGE_BITS +: PAGE_BITS] == page);
    end
  end

  assign inflight_any = |(die_select & read_match);

  // OUTCOME
  logic compare_valid;

  assign compare_valid = lookup_valid && !lookup_failed;
  assign lookup_hit = compare_valid && slot_any;
  assign lookup_wait = compare_valid && !slot_any && inflight_any;
  assign lookup_miss = compare_valid && !slot_any && !inflight_any;

  // EVENT REGISTERS
  always_ff @(posedge clk_lookup) begin
    if (core_reset) begin
      waiter_attach_valid <= 1'b0;
      waiter_attach_die <= '0;
      waiter_attach_page <= '0;
      ev_host_hit <= 1'b0;
    end else begin
      waiter_attach_valid <= lookup_wait;
      ev_host_hit <= lookup_hit;
      if (lookup_wait) begin
        waiter_attach_die <= die;
        waiter_attach_page <= page;
      end
    end
  end

endmodule
