`timescale 1ns/1ps

module frs_tb_flash
  import frs_tb_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic         flash_cmd_valid,
  input  logic [1:0]   flash_cmd_op,
  input  logic [4:0]   flash_cmd_die,
  input  logic [28:0]  flash_cmd_page,
  input  logic [3:0]   flash_cmd_mask,
  output logic [7:0]   flash_cmd_credit,

  output logic         flash_cpl_valid,
  output logic [4:0]   flash_cpl_die,
  output logic [1:0]   flash_cpl_status,
  output logic [3:0]   flash_cpl_mask,
  input  logic         flash_cpl_credit,

  output logic         fill_tvalid,
  output logic [255:0] fill_tdata,
  output logic         fill_tlast,
  output logic [4:0]   fill_tid,
  output logic [2:0]   fill_tuser,
  input  logic         fill_tready,
  output logic [35:0]  fill_address     // bench only: sector of the beat on the port
);

  typedef struct packed {
    logic [1:0]  op;
    logic [4:0]  die;
    logic [28:0] page;
    logic [3:0]  mask;
  } command_t;

  typedef struct packed {
    logic [4:0]  die;
    logic [1:0]  status;
    logic [3:0]  mask;
    int          epoch;
  } completion_t;

  typedef struct packed {
    logic [4:0]  die;
    logic [28:0] page;
    logic [1:0]  sector;
    logic        bad;
    int          epoch;
  } sector_t;

  localparam int PHASE_IDLE = 0;
  localparam int PHASE_ARRAY = 1;     // array read, before the data transfer
  localparam int PHASE_TRANSFER = 2;

  // KNOBS
  int array_min = 20;
  int array_max = 80;
  int transfer_min = 4;
  int transfer_max = 40;
  int pop_min = 1;
  int pop_max = 3;
  int error_percent = 0;
  int error_empty_percent = 0;
  int bad_modulo = 0;
  int early_final_percent = 30;
  int fill_gap_percent = 0;
  int fill_hold = 0;                  // sectors queued before the stream starts
  int completion_gap_percent = 0;
  int force_error_mask [32];          // -1 none, else mask of the next read's ERROR
  int force_array [32];               // -1 none, else array time of the next read
  logic [7:0] pop_hold = '0;          // channels whose FIFO is not popped

  // STATE
  command_t    channel_fifo [8][$];
  int          pop_timer [8];
  completion_t completion_queue [$];
  sector_t     decoder_queue [$];
  int          completion_credits;
  int          epoch;
  int          errors;
  int          ignored [4];         // SUSPEND, RESUME and CANCEL with no matching read
  logic        in_reset;
  logic [31:0] random_state = 32'h1234567;
  logic        streaming;
  int          beat;
  sector_t     current_sector;

  int          die_phase [32];
  logic [28:0] die_page [32];
  logic [3:0]  die_mask [32];
  logic [3:0]  die_plan [32];         // sectors that will be handed to the decoder
  logic [3:0]  die_handed [32];
  logic        die_final_sent [32];
  logic        die_error [32];
  int          die_timer [32];
  logic        parked_valid [32];
  logic [28:0] parked_page [32];
  logic [3:0]  parked_mask [32];

  initial begin
    for (int die = 0; die < 32; die++) begin
      force_error_mask[die] = -1;
      force_array[die] = -1;
    end
    errors = 0;
    epoch = 0;
    for (int op = 0; op < 4; op++) begin
      ignored[op] = 0;
    end
    in_reset = 1'b1;
    flash_cmd_credit = '0;
    flash_cpl_valid = 1'b0;
    flash_cpl_die = '0;
    flash_cpl_status = '0;
    flash_cpl_mask = '0;
    fill_tvalid = 1'b0;
    fill_tdata = '0;
    fill_tlast = 1'b0;
    fill_tid = '0;
    fill_tuser = '0;
    fill_address = '0;
  end

  function automatic int random_below(input int limit);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    if (limit <= 1) begin
      return 0;
    end
    return int'(random_state % limit);
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + random_below(high - low + 1);
  endfunction

  function automatic void seed(input int value);
    random_state = 32'h9e3779b9 ^ (value * 32'h85ebca6b);
    if (random_state == 0) begin
      random_state = 1;
    end
  endfunction

  // A read held by force_array leaves its array time at the next step
  function automatic void end_array(input int die);
    if (die_phase[die] == PHASE_ARRAY) begin
      die_timer[die] = 0;
    end
  endfunction

  // Knobs back to their declared values, for a second test in the same run
  function automatic void restore_knobs();
    array_min = 20;
    array_max = 80;
    transfer_min = 4;
    transfer_max = 40;
    pop_min = 1;
    pop_max = 3;
    error_percent = 0;
    error_empty_percent = 0;
    bad_modulo = 0;
    early_final_percent = 30;
    fill_gap_percent = 0;
    fill_hold = 0;
    completion_gap_percent = 0;
    for (int die = 0; die < 32; die++) begin
      force_error_mask[die] = -1;
      force_array[die] = -1;
    end
    pop_hold = '0;
  endfunction

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %0t flash: %s", $time, message);
    end
  endfunction

  function automatic logic busy();
    logic result;
    result = (completion_queue.size() != 0) || (decoder_queue.size() != 0) || streaming;
    for (int channel = 0; channel < 8; channel++) begin
      result = result || (channel_fifo[channel].size() != 0);
    end
    for (int die = 0; die < 32; die++) begin
      result = result || (die_phase[die] != PHASE_IDLE);
    end
    return result;
  endfunction

  function automatic logic any_parked();
    logic result;
    result = 1'b0;
    for (int die = 0; die < 32; die++) begin
      result = result || parked_valid[die];
    end
    return result;
  endfunction

  // LINK RESET
  // The link logic and the decoder output stage share the core reset, so every
  // accepted, suspended or decoding read is abandoned here.
  function automatic void link_reset();
    for (int channel = 0; channel < 8; channel++) begin
      channel_fifo[channel].delete();
      pop_timer[channel] = 0;
    end
    completion_queue.delete();
    decoder_queue.delete();
    completion_credits = CPL_CREDITS;
    streaming = 1'b0;
    beat = 0;
    for (int die = 0; die < 32; die++) begin
      die_phase[die] = PHASE_IDLE;
      die_final_sent[die] = 1'b0;
      parked_valid[die] = 1'b0;
    end
  endfunction

  function automatic void queue_completion(input logic [4:0] die, input logic [1:0] status, input logic [3:0] mask);
    completion_t completion;
    completion.die = die;
    completion.status = status;
    completion.mask = mask;
    completion.epoch = epoch;
    completion_queue.push_back(completion);
  endfunction

  function automatic void start_read(input logic [4:0] die, input logic [28:0] page, input logic [3:0] mask);
    die_phase[die] = PHASE_ARRAY;
    die_page[die] = page;
    die_mask[die] = mask;
    die_handed[die] = '0;
    die_final_sent[die] = 1'b0;
    die_error[die] = 1'b0;
    if (force_array[die] >= 0) begin
      die_timer[die] = force_array[die];
      force_array[die] = -1;
    end else begin
      die_timer[die] = random_range(array_min, array_max);
    end
  endfunction

  // DIE COMMANDS
  function automatic void execute(input command_t command);
    logic [4:0] die;
    die = command.die;
    case (command.op)
      OP_READ: begin
        if (die_phase[die] != PHASE_IDLE) begin
          fail($sformatf("READ for die %0d while its read of page %0h is active", die, die_page[die]));
        end else if (command.mask == '0) begin
          fail($sformatf("READ for die %0d with an empty mask", die));
        end else begin
          start_read(die, command.page, command.mask);
        end
      end
      OP_SUSPEND: begin
        if (die_phase[die] == PHASE_ARRAY && die_page[die] == command.page && !die_final_sent[die]) begin
          if (parked_valid[die]) begin
            fail($sformatf("SUSPEND for die %0d that already holds a suspended read", die));
          end
          parked_valid[die] = 1'b1;
          parked_page[die] = die_page[die];
          parked_mask[die] = die_mask[die];
          die_phase[die] = PHASE_IDLE;
          queue_completion(die, CPL_SUSPENDED, 4'h0);
        end else begin
          ignored[OP_SUSPEND]++;
        end
      end
      OP_RESUME: begin
        if (parked_valid[die] && parked_page[die] == command.page) begin
          if (die_phase[die] != PHASE_IDLE) begin
            fail($sformatf("RESUME for die %0d while its read of page %0h is active", die, die_page[die]));
          end else begin
            parked_valid[die] = 1'b0;
            start_read(die, parked_page[die], parked_mask[die]);
          end
        end else begin
          ignored[OP_RESUME]++;
        end
      end
      default: begin
        if (die_phase[die] != PHASE_IDLE && die_page[die] == command.page && !die_final_sent[die]) begin
          queue_completion(die, CPL_CANCELLED, die_handed[die]);
          die_final_sent[die] = 1'b1;
          die_plan[die] = die_handed[die];
          die_phase[die] = PHASE_IDLE;
        end else begin
          ignored[OP_CANCEL]++;
        end
      end
    endcase
  endfunction

  function automatic void hand_sector(input logic [4:0] die, input int sector);
    sector_t entry;
    entry.die = die;
    entry.page = die_page[die];
    entry.sector = sector[1:0];
    entry.bad = sector_bad(make_sector_address(die_page[die], die, sector[1:0]), bad_modulo);
    entry.epoch = epoch;
    decoder_queue.push_back(entry);
    die_handed[die][sector] = 1'b1;
  endfunction

  function automatic void step_die(input int die);
    logic [3:0] remaining;
    int next;
    if (die_phase[die] == PHASE_IDLE) begin
      return;
    end
    if (die_timer[die] > 0) begin
      die_timer[die]--;
      return;
    end

    // Array read done: the transfer starts and the read can no longer be suspended
    if (die_phase[die] == PHASE_ARRAY) begin
      die_phase[die] = PHASE_TRANSFER;
      die_plan[die] = die_mask[die];
      if (force_error_mask[die] >= 0) begin
        die_error[die] = 1'b1;
        die_plan[die] = die_mask[die] & force_error_mask[die][3:0];
        force_error_mask[die] = -1;
      end else if (random_below(100) < error_percent) begin
        die_error[die] = 1'b1;
        if (random_below(100) < error_empty_percent) begin
          die_plan[die] = '0;
        end else begin
          die_plan[die] = die_mask[die] & random_below(16);
        end
      end
      if (random_below(100) < early_final_percent || die_plan[die] == '0) begin
        queue_completion(die[4:0], die_error[die] ? CPL_ERROR : CPL_DONE, die_plan[die]);
        die_final_sent[die] = 1'b1;
      end

      // Nothing to transfer: the die is free as soon as the final completion is queued
      if (die_plan[die] == '0) begin
        die_phase[die] = PHASE_IDLE;
      end
      die_timer[die] = random_range(transfer_min, transfer_max);
      return;
    end

    // Transfer: one sector handed to the decoder at a time
    remaining = die_plan[die] & ~die_handed[die];
    if (remaining != '0) begin
      next = 0;
      while (!remaining[next]) begin
        next++;
      end
      hand_sector(die[4:0], next);
      remaining[next] = 1'b0;
      die_timer[die] = random_range(transfer_min, transfer_max);
    end
    if (remaining == '0) begin
      if (!die_final_sent[die]) begin
        queue_completion(die[4:0], die_error[die] ? CPL_ERROR : CPL_DONE, die_plan[die]);
        die_final_sent[die] = 1'b1;
      end
      die_phase[die] = PHASE_IDLE;
    end
  endfunction

  // SEQUENCER CLOCK
  always @(posedge core_clk) begin
    flash_cmd_credit <= '0;
    if (!core_rst_n) begin
      if (!in_reset) begin
        epoch++;
      end
      in_reset = 1'b1;
      link_reset();
      flash_cpl_valid <= 1'b0;
      fill_tvalid <= 1'b0;
      fill_tlast <= 1'b0;
    end else begin
      in_reset = 1'b0;

      // Commands from the block
      if (flash_cmd_valid === 1'b1) begin
        command_t command;
        command.op = flash_cmd_op;
        command.die = flash_cmd_die;
        command.page = flash_cmd_page;
        command.mask = flash_cmd_mask;
        if (channel_fifo[flash_cmd_die[2:0]].size() == 0 && pop_timer[flash_cmd_die[2:0]] == 0) begin
          pop_timer[flash_cmd_die[2:0]] = random_range(pop_min, pop_max) - 1;
        end
        channel_fifo[flash_cmd_die[2:0]].push_back(command);
        if (channel_fifo[flash_cmd_die[2:0]].size() > CMD_CREDITS) begin
          fail($sformatf("channel %0d command FIFO overrun (%0d commands, %0d credits)",
                         flash_cmd_die[2:0], channel_fifo[flash_cmd_die[2:0]].size(), CMD_CREDITS));
        end
      end
      if (flash_cpl_credit === 1'b1) begin
        completion_credits++;
        if (completion_credits > CPL_CREDITS) begin
          fail($sformatf("completion credit returned beyond %0d", CPL_CREDITS));
        end
      end

      // Channel FIFOs pop one command at a time and return its credit
      for (int channel = 0; channel < 8; channel++) begin
        if (pop_hold[channel]) begin
          continue;
        end
        if (pop_timer[channel] > 0) begin
          pop_timer[channel]--;
        end else if (channel_fifo[channel].size() != 0) begin
          execute(channel_fifo[channel].pop_front());
          flash_cmd_credit[channel] <= 1'b1;
          pop_timer[channel] = random_range(pop_min, pop_max) - 1;
        end
      end

      for (int die = 0; die < 32; die++) begin
        step_die(die);
      end

      // Completions only with a credit
      flash_cpl_valid <= 1'b0;
      if (completion_queue.size() != 0 && completion_credits > 0 && random_below(100) >= completion_gap_percent) begin
        completion_t completion;
        completion = completion_queue.pop_front();
        if (completion.epoch != epoch) begin
          fail("completion of a read from before the core reset");
        end
        completion_credits--;
        flash_cpl_valid <= 1'b1;
        flash_cpl_die <= completion.die;
        flash_cpl_status <= completion.status;
        flash_cpl_mask <= completion.mask;
      end

      // Decoder output stream
      if (fill_tvalid === 1'b1 && fill_tready === 1'b1) begin
        beat++;
        if (beat == BEATS) begin
          streaming = 1'b0;
          beat = 0;
        end
      end
      if (!(fill_tvalid === 1'b1 && fill_tready !== 1'b1)) begin
        if (!streaming && decoder_queue.size() != 0 && decoder_queue.size() >= fill_hold) begin
          current_sector = decoder_queue.pop_front();
          streaming = 1'b1;
          beat = 0;
          fill_hold = 0;
        end
        if (streaming && (beat == 0 || random_below(100) >= fill_gap_percent)) begin
          logic [35:0] address;
          if (current_sector.epoch != epoch) begin
            fail("fill beat of a read from before the core reset");
          end
          address = make_sector_address(current_sector.page, current_sector.die, current_sector.sector);
          fill_tvalid <= 1'b1;
          fill_tdata <= sector_beat(address, beat);
          fill_tlast <= (beat == BEATS - 1);
          fill_tid <= current_sector.die;
          fill_tuser <= {current_sector.bad, current_sector.sector};
          fill_address <= address;
        end else begin
          fill_tvalid <= 1'b0;
          fill_tlast <= 1'b0;
        end
      end
    end
  end

endmodule
