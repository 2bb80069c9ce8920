// Response scheduling, bank read requests and the host response port.
module frs_host_rsp
  import frs_pkg::*;
(
  input  logic         clk,
  input  logic         clk_lookup,
  input  logic         core_reset,

  // RESPONSES FROM LOOKUP
  input  logic         lookup_valid,
  input  logic         lookup_response,    // hit or READ_FAILED replay
  input  logic [4:0]   lookup_tag,
  input  logic [3:0]   lookup_slot,
  input  logic [5:0]   lookup_line,
  input  logic [1:0]   lookup_status,

  // BANK READ REQUEST
  output logic         read_valid,
  output logic [2:0]   read_bank,
  output logic [7:0]   read_word,
  output logic         release_valid,      // last bank read of a line: unlock its slot
  output logic [3:0]   release_slot,
  input  logic [255:0] read_data,          // banks read in the previous cycle, others zero

  // HOST RESPONSE PORT
  output logic         host_rsp_valid,
  output logic [4:0]   host_rsp_tag,
  output logic [255:0] host_rsp_data,
  output logic         host_rsp_last,
  output logic [1:0]   host_rsp_status,
  input  logic         host_rsp_ready,

  // BANK GATE HINTS
  output logic [BANKS-1:0] bank_wanted,

  output logic         ev_host_error,
  output logic         line_pending,       // line in issue or queued: the banks may be read
  output logic         active
);

  // HIT QUEUE
  // Every tag owns at most one entry, so 32 entries never overflow.
  typedef struct packed {
    logic [1:0] status;
    logic [5:0] line;
    logic [3:0] slot;
    logic [4:0] tag;
  } line_t;

  line_t      queue [TAGS];
  logic [5:0] queue_head;
  logic [5:0] queue_tail;
  logic       queue_empty;
  line_t      queue_first;
  line_t      lookup_entry;

  assign queue_empty = (queue_head == queue_tail);
  assign queue_first = queue[queue_head[4:0]];
  assign lookup_entry = '{status: lookup_status, line: lookup_line, slot: lookup_slot, tag: lookup_tag};

  // ISSUE REGISTER
  line_t issue;
  logic  issue_valid;
  logic  issue_phase;   // 0: beat 2L next, 1: beat 2L+1 next
  logic  issue_failed;
  logic  issue_fire;
  logic  issue_free;
  logic  take_queue;
  logic  take_lookup;
  logic  queue_push;

  // LANDING AND OUTPUT BUFFER
  logic         land_valid;
  logic [4:0]   land_tag;
  logic [1:0]   land_status;
  logic         land_last;
  logic [1:0]   buffer_count;
  logic [2:0]   committed;

  // A beat is read only when the output register and the two buffer entries can hold it with everything already read,
  // because host_rsp_ready is not known before the data lands.
  assign committed = 3'(land_valid) + 3'(host_rsp_valid) + 3'(buffer_count);
  assign issue_failed = (issue.status == RSP_READ_FAILED);
  assign issue_fire = issue_valid && (committed <= 3'd2);
  assign issue_free = !issue_valid || (issue_phase && issue_fire);
  assign take_queue = issue_free && !queue_empty;
  assign take_lookup = issue_free && queue_empty && lookup_response;
  assign queue_push = lookup_response && !take_lookup;

  always_ff @(posedge clk_lookup) begin
    if (core_reset) begin
      queue_head <= '0;
      queue_tail <= '0;
    end else begin
      if (take_queue) begin
        queue_head <= queue_head + 6'd1;
      end
      if (queue_push) begin
        queue_tail <= queue_tail + 6'd1;
      end
    end
    // The tail entry is free, so it takes every lookup and only the pointer waits for the outcome.
    if (lookup_valid) begin
      queue[queue_tail[4:0]] <= lookup_entry;
    end
  end

  always_ff @(posedge clk_lookup) begin
    if (core_reset) begin
      issue_valid <= 1'b0;
      issue_phase <= 1'b0;
      issue <= '0;
    end else if (take_queue) begin
      issue_valid <= 1'b1;
      issue_phase <= 1'b0;
      issue <= queue_first;
    end else if (take_lookup) begin
      issue_valid <= 1'b1;
      issue_phase <= 1'b0;
      issue <= lookup_entry;
    end else if (issue_free) begin
      issue_valid <= 1'b0;
      issue_phase <= 1'b0;
    end else if (issue_fire) begin
      issue_phase <= 1'b1;
    end
  end

  // BANK READ
  assign read_valid = issue_fire && !issue_failed;
  assign read_bank = {issue.line[1:0], issue_phase};
  assign read_word = {issue.slot, issue.line[5:2]};
  assign release_valid = read_valid && issue_phase;
  assign release_slot = issue.slot;
  assign ev_host_error = issue_fire && issue_phase && (issue.status != RSP_OK);

  // LANDING REGISTER
  always_ff @(posedge clk_lookup) begin
    if (core_reset) begin
      land_valid <= 1'b0;
      land_tag <= '0;
      land_status <= '0;
      land_last <= 1'b0;
    end else begin
      land_valid <= issue_fire;
      if (issue_fire) begin
        land_tag <= issue.tag;
        land_status <= issue.status;
        land_last <= issue_phase;
      end
    end
  end

  // OUTPUT BUFFER
  logic [1:0][255:0] buffer_data;
  logic [1:0][4:0]   buffer_tag;
  logic [1:0][1:0]   buffer_status;
  logic [1:0]        buffer_last;
  logic              buffer_read;
  logic              buffer_write;
  logic              output_open;
  logic              output_from_buffer;
  logic              output_from_land;
  logic              buffer_push;
  logic              buffer_pop;

  assign output_open = !host_rsp_valid || host_rsp_ready;
  assign output_from_buffer = output_open && (buffer_count != 2'd0);
  assign output_from_land = output_open && (buffer_count == 2'd0) && land_valid;
  assign buffer_push = land_valid && !output_from_land;
  assign buffer_pop = output_from_buffer;

  always_ff @(posedge clk_lookup) begin
    if (core_reset) begin
      buffer_count <= '0;
      buffer_read <= 1'b0;
      buffer_write <= 1'b0;
    end else begin
      buffer_count <= buffer_count + 2'(buffer_push) - 2'(buffer_pop);
      if (buffer_pop) begin
        buffer_read <= !buffer_read;
      end
      if (buffer_push) begin
        buffer_write <= !buffer_write;
      end
    end
    if (buffer_push) begin
      buffer_data[buffer_write] <= read_data;
      buffer_tag[buffer_write] <= land_tag;
      buffer_status[buffer_write] <= land_status;
      buffer_last[buffer_write] <= land_last;
    end
  end

  // OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    if (core_reset) begin
      host_rsp_valid <= 1'b0;
      host_rsp_tag <= '0;
      host_rsp_last <= 1'b0;
      host_rsp_status <= '0;
    end else if (output_from_buffer) begin
      host_rsp_valid <= 1'b1;
      host_rsp_tag <= buffer_tag[buffer_read];
      host_rsp_last <= buffer_last[buffer_read];
      host_rsp_status <= buffer_status[buffer_read];
    end else if (output_from_land) begin
      host_rsp_valid <= 1'b1;
      host_rsp_tag <= land_tag;
      host_rsp_last <= land_last;
      host_rsp_status <= land_status;
    end else if (output_open) begin
      host_rsp_valid <= 1'b0;
    end
    if (output_from_buffer) begin
      host_rsp_data <= buffer_data[buffer_read];
    end else if (output_from_land) begin
      host_rsp_data <= read_data;
    end
  end

  // BANK GATE HINTS
  // The issue register reads banks 2L and 2L+1 of its line, and the queue head may replace it next cycle.
  always_comb begin
    bank_wanted = '0;
    if (issue_valid) begin
      bank_wanted[{issue.line[1:0], 1'b0}] = 1'b1;
      bank_wanted[{issue.line[1:0], 1'b1}] = 1'b1;
    end
    if (!queue_empty) begin
      bank_wanted[{queue_first.line[1:0], 1'b0}] = 1'b1;
      bank_wanted[{queue_first.line[1:0], 1'b1}] = 1'b1;
    end
  end

  assign line_pending = issue_valid || !queue_empty;
  assign active = line_pending || land_valid || (buffer_count != 2'd0);

endmodule
