// Hint port, hint table, payload store and the hint pipeline up to the die queues.
module frs_hint_intake
  import frs_pkg::*;
#(
  parameter int ENTRIES_PER_DIE = 6
) (
  input  logic                             clk,        // ungated core clock
  input  logic                             clk_queue,  // queue unit clock
  input  logic                             reset,
  input  logic                             scan_en,
  input  logic [TIME_BITS-1:0]             now,
  input  logic                             cfg_valid,
  input  logic                             cfg_hint_enable,

  // HINT PORT
  input  logic                             hint_valid,
  input  logic [63:0]                      hint_data,
  output logic                             hint_ready,

  // SLOT TAGS
  input  logic [SLOTS-1:0]                 slot_tag_valid,
  input  logic [SLOTS*SECTOR_ADDR_BITS-1:0] slot_tag,
  output logic                             slot_refresh_valid,
  output logic [3:0]                       slot_refresh_index,
  output logic [TIME_BITS-1:0]             slot_refresh_deadline,

  // STAGES FOR THE DIE GATES
  output logic                             port_valid,
  output logic [4:0]                       port_die,
  output logic                             replace_check,
  output logic [4:0]                       replace_die,

  // H2 TO THE DIE QUEUES
  output logic                             h2_valid,
  output logic [DIES-1:0]                  h2_apply_die,
  output logic [4:0]                       h2_die,
  input  logic [PAGE_BITS-1:0]             demand_page,
  input  logic [1:0]                       demand_sector,
  output logic [PAGE_BITS-1:0]             bus_page,
  output logic [1:0]                       bus_sector,
  output logic [3:0]                       bus_priority,
  output logic [TIME_BITS-1:0]             bus_deadline,
  input  logic                             die_refreshed,
  input  logic                             die_merged,
  input  logic                             die_allocated,
  input  logic [3:0]                       die_entry,

  // REPLACEMENT
  output logic [DIES-1:0]                  clear_request_die,
  output logic [3:0]                       clear_entry,

  // COUNTER EVENTS
  output logic                             ev_hint_accepted,
  output logic                             ev_hint_merged,
  output logic                             ev_hint_dropped_full,
  output logic                             ev_hint_replaced,

  output logic                             busy
);

  localparam int STORES = (ENTRIES_PER_DIE > 8) ? 2 : 1;

  // PORT REGISTER
  logic        handshake;
  logic [63:0] port_data;
  logic        init_active;

  assign handshake = hint_valid && hint_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      hint_ready <= 1'b0;
      port_valid <= 1'b0;
    end else begin
      hint_ready <= cfg_valid && !init_active && !handshake;
      port_valid <= handshake;
    end
  end

  always_ff @(posedge clk) begin
    if (handshake) begin
      port_data <= hint_data;
    end
  end

  assign ev_hint_accepted = port_valid;
  assign port_die = port_data[6:2];

  // TABLE CLEAR AFTER RESET
  // Both macros power up with random contents, so every word is written to
  // zero before the first hint is taken.
  logic [7:0] init_address;

  always_ff @(posedge clk_queue) begin
    if (reset) begin
      init_active <= 1'b1;
      init_address <= '0;
    end else if (init_active) begin
      init_address <= init_address + 8'd1;
      if (init_address == 8'hFF) begin
        init_active <= 1'b0;
      end
    end
  end

  // H1: TABLE READ AND SLOT COMPARE
  logic                        port_enabled;
  logic [SECTOR_ADDR_BITS-1:0] port_sector_address;
  logic [SLOTS-1:0]            slot_hit;
  logic [3:0]                  slot_index;

  assign port_enabled = port_valid && cfg_hint_enable;
  assign port_sector_address = port_data[35:0];

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_hit[s] = slot_tag_valid[s] && (slot_tag[s*SECTOR_ADDR_BITS +: SECTOR_ADDR_BITS] == port_sector_address);
    end
  end

  // Two slots can hold the same sector, so the lowest match is refreshed,
  // as in the lookup.
  always_comb begin
    slot_index = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (slot_hit[s]) begin
        slot_index = 4'(s);
      end
    end
  end

  logic                 h2_buffered;
  logic [7:0]           h2_id;
  logic [PAGE_BITS-1:0] h2_page;
  logic [1:0]           h2_sector;
  logic [3:0]           h2_priority;
  logic [TIME_BITS-1:0] h2_deadline;

  always_ff @(posedge clk_queue) begin
    if (reset) begin
      h2_valid <= 1'b0;
      slot_refresh_valid <= 1'b0;
      h2_apply_die <= '0;
    end else begin
      h2_valid <= port_enabled;
      slot_refresh_valid <= port_enabled && (slot_hit != '0);
      for (int d = 0; d < DIES; d++) begin
        h2_apply_die[d] <= port_enabled && (slot_hit == '0) && (port_data[6:2] == 5'(d));
      end
    end
  end

  always_ff @(posedge clk_queue) begin
    if (port_valid) begin
      h2_buffered <= slot_hit != '0;
      slot_refresh_index <= slot_index;
      h2_die <= port_data[6:2];
      h2_id <= port_data[43:36];
    end
  end

  // The H2 fields are the die queues' update bus. Outside H2 they carry the
  // pending demand enqueue, which may use the bus in any cycle but H2. A
  // demand's deadline is therefore the time unit of the cycle before it is
  // applied. A hint taken with hint_enable low has no H2, so it must leave
  // the bus to the demand.
  always_ff @(posedge clk_queue) begin
    if (port_enabled) begin
      h2_page <= port_data[35:7];
      h2_sector <= port_data[1:0];
      h2_priority <= port_data[47:44];
      h2_deadline <= now + {1'b0, port_data[63:48]};
    end else begin
      h2_page <= demand_page;
      h2_sector <= demand_sector;
      h2_priority <= '0;
      h2_deadline <= now;
    end
  end

  assign bus_page = h2_page;
  assign bus_sector = h2_sector;
  assign bus_priority = h2_priority;
  assign bus_deadline = h2_deadline;
  assign slot_refresh_deadline = h2_deadline;

  // HINT TABLE
  // A record is written in the first cycle after H2 without a table read,
  // from the registers that also feed the payload store. A hint read in that
  // gap for the same ID takes the record from those registers.
  logic                 replace_pending;
  logic [3:0]           replace_entry;
  logic [7:0]           replace_id;
  logic [PAGE_BITS-1:0] replace_page;
  logic                 alloc_pending;
  logic                 alloc_write;
  logic [4:0]           alloc_die;
  logic [3:0]           alloc_entry;
  logic [63:0]          alloc_word;
  logic                 record_pending;
  logic                 record_valid;
  logic                 record_taken;
  logic                 record_bypass;
  logic [63:0]          record;
  logic [63:0]          old_record;
  logic [63:0]          table_read_data;
  logic                 table_enable;
  logic                 table_write;
  logic [7:0]           table_address;
  logic [63:0]          table_write_data;

  assign record = {5'd0, record_valid, record_taken, alloc_die, alloc_entry, alloc_word[22:21], alloc_word[51:23], alloc_word[16:0]};

  assign table_enable = init_active || port_enabled || record_pending;
  assign table_write = init_active || !port_enabled;
  assign table_address = init_active ? init_address : (port_enabled ? port_data[43:36] : replace_id);
  assign table_write_data = init_active ? 64'd0 : record;

  frs_sram_256x64 u_hint_table (
    .clk(clk_queue),
    .scan_en(scan_en),
    .enable(table_enable),
    .write(table_write),
    .address(table_address),
    .write_data(table_write_data),
    .read_data(table_read_data)
  );

  always_ff @(posedge clk_queue) begin
    if (reset) begin
      record_pending <= 1'b0;
    end else if (h2_valid) begin
      record_pending <= 1'b1;
    end else if (!port_enabled) begin
      record_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk_queue) begin
    if (port_valid) begin
      record_bypass <= record_pending && (port_data[43:36] == replace_id);
    end
  end

  assign old_record = record_bypass ? record : table_read_data;

  // H2: OLD RECORD, NEW RECORD
  logic                 old_valid;
  logic                 old_has_entry;
  logic [4:0]           old_die;
  logic [3:0]           old_entry;
  logic [PAGE_BITS-1:0] old_page;
  logic [TIME_BITS-1:0] old_deadline;
  logic                 old_live;
  logic                 taken;
  logic                 dropped;

  assign old_valid = old_record[58];
  assign old_has_entry = old_record[57];
  assign old_die = old_record[56:52];
  assign old_entry = old_record[51:48];
  assign old_page = old_record[45:17];
  assign old_deadline = old_record[16:0];
  assign old_live = old_valid && old_has_entry && !deadline_passed(now, old_deadline);

  assign taken = die_merged || die_allocated;
  assign dropped = !h2_buffered && !die_refreshed && !taken;

  // H3 AND H4: PAYLOAD STORE
  always_ff @(posedge clk_queue) begin
    if (reset) begin
      replace_pending <= 1'b0;
      alloc_pending <= 1'b0;
      replace_check <= 1'b0;
      alloc_write <= 1'b0;
      ev_hint_merged <= 1'b0;
      ev_hint_dropped_full <= 1'b0;
      ev_hint_replaced <= 1'b0;
    end else begin
      replace_pending <= h2_valid && old_live;
      alloc_pending <= h2_valid && die_allocated;
      replace_check <= replace_pending;
      alloc_write <= alloc_pending;
      ev_hint_merged <= h2_valid && (h2_buffered || die_refreshed || die_merged);
      ev_hint_dropped_full <= (h2_valid && dropped) || (port_valid && !cfg_hint_enable);
      ev_hint_replaced <= h2_valid && old_live;
    end
  end

  always_ff @(posedge clk_queue) begin
    if (h2_valid) begin
      replace_die <= old_die;
      replace_entry <= old_entry;
      replace_id <= h2_id;
      replace_page <= old_page;
      record_valid <= !dropped;
      record_taken <= taken;
      alloc_die <= h2_die;
      alloc_entry <= die_entry;
      alloc_word <= {3'd0, 1'b1, h2_id, h2_page, h2_sector, h2_priority, h2_deadline};
    end
  end

  logic [STORES-1:0]       store_enable;
  logic [STORES-1:0]       store_write;
  logic [7:0]              store_address;
  logic [63:0]             store_write_data;
  logic [STORES-1:0][63:0] store_read_data;
  logic [63:0]             payload_word;

  assign store_address = init_active ? init_address : (alloc_write ? {alloc_die, alloc_entry[2:0]} : {replace_die, replace_entry[2:0]});
  assign store_write_data = init_active ? 64'd0 : alloc_word;

  for (genvar store = 0; store < STORES; store++) begin : g_store
    logic alloc_here;
    logic replace_here;

    assign alloc_here = (STORES == 1) || (alloc_entry[3] == (store == 1));
    assign replace_here = (STORES == 1) || (replace_entry[3] == (store == 1));
    assign store_enable[store] = init_active || (alloc_write && alloc_here) || (replace_pending && replace_here);
    assign store_write[store] = init_active || alloc_write;

    frs_sram_256x64 u_payload_store (
      .clk(clk_queue),
      .scan_en(scan_en),
      .enable(store_enable[store]),
      .write(store_write[store]),
      .address(store_address),
      .write_data(store_write_data),
      .read_data(store_read_data[store])
    );
  end

  assign payload_word = replace_entry[3] ? store_read_data[STORES-1] : store_read_data[0];

  // H4: REPLACEMENT CHECK
  // The check skips the entry that this hint has just allocated, because its
  // payload word is written only after the read.
  logic       payload_match;
  logic       clear_request;
  logic       own_allocation;
  logic [4:0] clear_die;
  logic [3:0] clear_held_entry;
  logic       clear_veto;

  assign payload_match = payload_word[60] && (payload_word[59:52] == replace_id) && (payload_word[51:23] == replace_page);
  assign own_allocation = alloc_write && (alloc_die == replace_die) && (alloc_entry == replace_entry);

  always_ff @(posedge clk_queue) begin
    if (reset) begin
      clear_request <= 1'b0;
      clear_request_die <= '0;
    end else begin
      clear_request <= replace_check && payload_match && !own_allocation;
      for (int d = 0; d < DIES; d++) begin
        clear_request_die[d] <= replace_check && payload_match && !own_allocation && (replace_die == 5'(d));
      end
    end
  end

  always_ff @(posedge clk_queue) begin
    if (replace_check) begin
      clear_die <= replace_die;
      clear_held_entry <= replace_entry;
    end
  end

  // H5: the clear is vetoed if the next hint has allocated the same entry in
  // H2 during the check. The veto turns the entry index into 15, which no die
  // has.
  assign clear_veto = alloc_pending && (alloc_die == clear_die) && (alloc_entry == clear_held_entry);
  assign clear_entry = clear_veto ? 4'hF : clear_held_entry;

  assign busy = init_active || port_valid || h2_valid || record_pending || replace_pending || alloc_pending || replace_check || alloc_write || clear_request || ev_hint_merged || ev_hint_dropped_full || ev_hint_replaced;

endmodule
