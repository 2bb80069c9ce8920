// Flash command output, prefetch admission, pressure cancel and completion FIFO.
module frs_cmd_link
  import frs_pkg::*;
(
  input  logic                     clk,            // tracking unit clock
  input  logic                     port_clk,       // ungated core clock
  input  logic                     reset,
  input  logic                     cfg_valid,
  input  logic                     cfg_pressure_enable,
  input  logic [4:0]               cfg_prefetch_limit,

  // CHANNEL REGISTERS
  input  logic [CHANNELS-1:0]           channel_valid,
  input  logic [CHANNELS*5-1:0]         channel_die,
  input  logic [CHANNELS*2-1:0]         channel_op,
  input  logic [CHANNELS*PAGE_BITS-1:0] channel_page,
  input  logic [CHANNELS*4-1:0]         channel_mask,
  input  logic [CHANNELS-1:0]           channel_prefetch,
  input  logic [CHANNELS*4-1:0]         channel_priority,
  output logic [CHANNELS-1:0]           channel_clear,
  output logic [CHANNELS-1:0]           channel_refund,

  // BUFFER OCCUPANCY
  input  logic [4:0]               slots_locked,
  input  logic [4:0]               slots_filling,
  input  logic [7:0]               expected,

  // IN-FLIGHT STATE
  input  logic [DIES-1:0]          inflight_valid,
  input  logic [DIES-1:0]          inflight_final,
  input  logic [DIES-1:0]          inflight_cancel,
  input  logic [DIES-1:0]          inflight_cancellable,
  input  logic [DIES*4-1:0]        inflight_priority,
  input  logic                     waiter_event_valid,
  input  logic [4:0]               waiter_event_die,
  input  logic                     waiter_attach_valid,
  input  logic [4:0]               waiter_attach_die,

  // FLASH COMMAND PORT
  output logic                     flash_cmd_valid,
  output logic [1:0]               flash_cmd_op,
  output logic [4:0]               flash_cmd_die,
  output logic [PAGE_BITS-1:0]     flash_cmd_page,
  output logic [3:0]               flash_cmd_mask,
  output logic                     sent_prefetch,
  output logic [3:0]               sent_priority,

  // COMMAND EVENTS TO THE DIES
  output logic                     cmd_event_valid,
  output logic [DIES-1:0]          cmd_event_die,    // one-hot, the die that offered the command
  output logic                     cmd_event_resume, // a RESUME was sent
  output logic                     cmd_event_cancel, // a CANCEL was sent or dropped
  output logic                     pressure_valid,
  output logic [4:0]               pressure_die,

  // FLASH COMPLETION PORT
  input  logic                     flash_cpl_valid,
  input  logic [4:0]               flash_cpl_die,
  input  logic [1:0]               flash_cpl_status,
  input  logic [3:0]               flash_cpl_mask,
  output logic                     flash_cpl_credit,
  output logic                     cpl_head_valid,
  output logic [4:0]               cpl_head_die,
  output logic [1:0]               cpl_head_status,
  output logic [3:0]               cpl_head_mask,
  input  logic                     cpl_pop,

  // COUNTER EVENTS
  output logic                     ev_read_issued,
  output logic                     ev_suspend,
  output logic                     ev_cancel,

  output logic                     busy
);

  function automatic logic [2:0] popcount4(input logic [3:0] bits);
    return {2'b00, bits[0]} + {2'b00, bits[1]} + {2'b00, bits[2]} + {2'b00, bits[3]};
  endfunction

  // ADMISSION BASE
  // The command in the output registers is not yet in the in-flight table,
  // so its sectors are added here to avoid admitting one read twice.
  logic [4:0] limit;
  logic [2:0] correction;
  logic [8:0] base;

  assign limit = ((cfg_prefetch_limit == '0) || (cfg_prefetch_limit > 5'd16)) ? 5'd16 : cfg_prefetch_limit;
  assign correction = (flash_cmd_valid && ((flash_cmd_op == OP_READ) || (flash_cmd_op == OP_RESUME))) ? popcount4(flash_cmd_mask) : 3'd0;
  assign base = {4'b0000, slots_locked} + {4'b0000, slots_filling} + {1'b0, expected} + {6'b000000, correction};

  logic [CHANNELS-1:0] admissible;

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      admissible[c] = (base + {6'b000000, popcount4(channel_mask[c*4 +: 4])}) <= {4'b0000, limit};
    end
  end

  // CHANNEL CHOICE
  logic [CHANNELS-1:0]  grant;
  logic                 decide;
  logic [4:0]           selected_die;
  logic [1:0]           selected_op;
  logic [PAGE_BITS-1:0] selected_page;
  logic [3:0]           selected_mask;
  logic                 selected_prefetch;
  logic [3:0]           selected_priority;
  logic                 selected_admissible;

  assign decide = cfg_valid && (channel_valid != '0);

  frs_round_robin #(
    .WIDTH(CHANNELS)
  ) u_round_robin (
    .clk(clk),
    .reset(reset),
    .request(channel_valid),
    .advance(decide),
    .grant(grant)
  );

  always_comb begin
    selected_die = '0;
    selected_op = '0;
    selected_page = '0;
    selected_mask = '0;
    selected_prefetch = 1'b0;
    selected_priority = '0;
    selected_admissible = 1'b0;
    for (int c = 0; c < CHANNELS; c++) begin
      if (grant[c]) begin
        selected_die = selected_die | channel_die[c*5 +: 5];
        selected_op = selected_op | channel_op[c*2 +: 2];
        selected_page = selected_page | channel_page[c*PAGE_BITS +: PAGE_BITS];
        selected_mask = selected_mask | channel_mask[c*4 +: 4];
        selected_prefetch = selected_prefetch | channel_prefetch[c];
        selected_priority = selected_priority | channel_priority[c*4 +: 4];
        selected_admissible = selected_admissible | admissible[c];
      end
    end
  end

  // SEND, REFUSE OR DROP
  // A SUSPEND or CANCEL whose read has ended or gained a waiter since the die
  // offered it is dropped here, and its credit goes back to the channel.
  logic read_like;
  logic refuse;
  logic drop;
  logic send;
  logic waiter_pending;

  assign read_like = (selected_op == OP_READ) || (selected_op == OP_RESUME);
  assign waiter_pending = (waiter_event_valid && (waiter_event_die == selected_die)) || (waiter_attach_valid && (waiter_attach_die == selected_die));
  assign refuse = read_like && selected_prefetch && !selected_admissible;
  assign drop = !read_like && (!inflight_cancellable[selected_die] || waiter_pending);
  assign send = decide && !refuse && !drop;

  assign channel_clear = decide ? grant : '0;
  assign channel_refund = (decide && (refuse || drop)) ? grant : '0;

  // OUTPUT REGISTERS
  always_ff @(posedge port_clk) begin
    if (reset) begin
      flash_cmd_valid <= 1'b0;
      flash_cmd_op <= '0;
      flash_cmd_die <= '0;
      flash_cmd_page <= '0;
      flash_cmd_mask <= '0;
    end else begin
      flash_cmd_valid <= send;
      if (send) begin
        flash_cmd_op <= selected_op;
        flash_cmd_die <= selected_die;
        flash_cmd_page <= selected_page;
        flash_cmd_mask <= selected_mask;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      sent_prefetch <= selected_prefetch;
      sent_priority <= selected_priority;
    end
  end

  // The event is decoded here per die and per op, because its fields would
  // otherwise fan out to every entry of all 32 dies. The dies take READ and
  // CANCEL sent from the counter events.
  always_ff @(posedge clk) begin
    if (reset) begin
      cmd_event_valid <= 1'b0;
      cmd_event_die <= '0;
      cmd_event_resume <= 1'b0;
      cmd_event_cancel <= 1'b0;
      ev_read_issued <= 1'b0;
      ev_suspend <= 1'b0;
      ev_cancel <= 1'b0;
    end else begin
      cmd_event_valid <= decide;
      for (int d = 0; d < DIES; d++) begin
        cmd_event_die[d] <= decide && (selected_die == 5'(d));
      end
      cmd_event_resume <= send && (selected_op == OP_RESUME);
      cmd_event_cancel <= decide && (selected_op == OP_CANCEL);
      ev_read_issued <= send && (selected_op == OP_READ);
      ev_suspend <= send && (selected_op == OP_SUSPEND);
      ev_cancel <= send && (selected_op == OP_CANCEL);
    end
  end

  // PRESSURE CANCEL
  // One pressure cancel is in progress at a time, from its choice until the
  // chosen read has a final completion or can no longer be cancelled.
  logic                  pressure_start;
  logic [3:0]            pressure_threshold;
  logic                  pressure_active;
  logic [4:0]            pressure_active_die;
  logic [DIES-1:0]       candidate;
  logic [DIES-1:0][4:0]  candidate_key;
  logic [5:0]            lowest;
  logic                  active_open;

  always_comb begin
    for (int d = 0; d < DIES; d++) begin
      candidate[d] = inflight_cancellable[d] && (inflight_priority[d*4 +: 4] < pressure_threshold);
      candidate_key[d] = candidate[d] ? {1'b1, ~inflight_priority[d*4 +: 4]} : 5'b00000;
    end
  end

  // Highest key of the 32 dies, lower die first on a tie.
  function automatic logic [5:0] lowest_priority(input logic [DIES-1:0][4:0] keys);
    logic [DIES-1:0][4:0] level_key;
    logic [DIES-1:0][4:0] level_die;
    level_key = keys;
    for (int d = 0; d < DIES; d++) begin
      level_die[d] = 5'(d);
    end
    for (int width = DIES / 2; width >= 1; width = width / 2) begin
      for (int i = 0; i < width; i++) begin
        if (level_key[2*i+1] > level_key[2*i]) begin
          level_key[i] = level_key[2*i+1];
          level_die[i] = level_die[2*i+1];
        end else begin
          level_key[i] = level_key[2*i];
          level_die[i] = level_die[2*i];
        end
      end
    end
    return {level_die[0], level_key[0][4]};
  endfunction

  assign lowest = lowest_priority(candidate_key);
  assign active_open = inflight_valid[pressure_active_die] && !inflight_final[pressure_active_die] && (inflight_cancellable[pressure_active_die] || inflight_cancel[pressure_active_die]);

  always_ff @(posedge clk) begin
    if (reset) begin
      pressure_start <= 1'b0;
      pressure_valid <= 1'b0;
      pressure_active <= 1'b0;
    end else begin
      pressure_start <= decide && refuse && cfg_pressure_enable && !pressure_active && !pressure_start;
      pressure_valid <= pressure_start && lowest[0];
      if (pressure_start && lowest[0]) begin
        pressure_active <= 1'b1;
      end else if (!pressure_valid && !active_open) begin
        pressure_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (decide && refuse) begin
      pressure_threshold <= selected_priority;
    end
    if (pressure_start) begin
      pressure_die <= lowest[5:1];
      pressure_active_die <= lowest[5:1];
    end
  end

  // COMPLETION PORT AND FIFO
  logic                 cpl_port_valid;
  logic [10:0]          cpl_port_data;
  logic [10:0]          cpl_fifo [CPL_DEPTH];
  logic [2:0]           cpl_write_pointer;
  logic [2:0]           cpl_read_pointer;
  logic [3:0]           cpl_count;
  logic                 cpl_write;

  always_ff @(posedge port_clk) begin
    if (reset) begin
      cpl_port_valid <= 1'b0;
      flash_cpl_credit <= 1'b0;
    end else begin
      cpl_port_valid <= flash_cpl_valid;
      flash_cpl_credit <= cpl_pop;
    end
  end

  always_ff @(posedge port_clk) begin
    if (flash_cpl_valid) begin
      cpl_port_data <= {flash_cpl_die, flash_cpl_status, flash_cpl_mask};
    end
  end

  // A completion that finds the FIFO full came without a credit and is lost.
  assign cpl_write = cpl_port_valid && (cpl_count != 4'(CPL_DEPTH));

  always_ff @(posedge clk) begin
    if (reset) begin
      cpl_write_pointer <= '0;
      cpl_read_pointer <= '0;
      cpl_count <= '0;
    end else begin
      if (cpl_write) begin
        cpl_write_pointer <= cpl_write_pointer + 3'd1;
      end
      if (cpl_pop) begin
        cpl_read_pointer <= cpl_read_pointer + 3'd1;
      end
      cpl_count <= cpl_count + {3'b000, cpl_write} - {3'b000, cpl_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (cpl_write) begin
      cpl_fifo[cpl_write_pointer] <= cpl_port_data;
    end
  end

  assign cpl_head_valid = cpl_count != '0;
  assign cpl_head_die = cpl_fifo[cpl_read_pointer][10:6];
  assign cpl_head_status = cpl_fifo[cpl_read_pointer][5:4];
  assign cpl_head_mask = cpl_fifo[cpl_read_pointer][3:0];

  assign busy = flash_cpl_valid || cpl_port_valid || cpl_head_valid || decide || cmd_event_valid || flash_cmd_valid || ev_read_issued || ev_suspend || ev_cancel || pressure_start || pressure_valid;

endmodule
