// Register ring node with the ring-side configuration registers.
module frs_ring_node
  import frs_pkg::*;
#(
  parameter logic [3:0] NODE_ID = 4'h1
) (
  input  logic        ring_clk,
  input  logic        ring_reset,
  input  logic        core_in_reset,          // core reset seen on the ring side

  // RING
  input  logic        ring_in_valid,
  input  logic [47:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [47:0] ring_out_data,

  // CONFIGURATION
  output logic [3:0]  config_ctrl,
  output logic [4:0]  config_prefetch_limit,
  output logic        config_written,         // a cycle after a write that changes the copy

  // COUNTER READ
  output logic        counter_read,
  output logic [3:0]  counter_index,
  input  logic        counter_done,
  input  logic [31:0] counter_data
);

  // REGISTER MAP
  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_CTRL = 8'h01;
  localparam logic [7:0] ADDRESS_PREFETCH_LIMIT = 8'h02;
  localparam logic [7:0] ADDRESS_SCRATCH = 8'h03;
  localparam logic [7:0] ADDRESS_COUNTER_FIRST = 8'h10;
  localparam logic [7:0] ADDRESS_COUNTER_LAST = 8'h1C;
  localparam logic [31:0] BLOCK_ID = 32'h4652_5301;
  localparam logic [3:0] CTRL_RESET = 4'hF;
  localparam logic [4:0] PREFETCH_LIMIT_RESET = 5'd16;

  // INCOMING PACKET
  logic        in_response;
  logic        in_write;
  logic [3:0]  in_node;
  logic [7:0]  in_address;
  logic [31:0] in_data;

  assign in_response = ring_in_data[47];
  assign in_write = ring_in_data[46];
  assign in_node = ring_in_data[43:40];
  assign in_address = ring_in_data[39:32];
  assign in_data = ring_in_data[31:0];

  logic [31:0] scratch;
  logic        counter_waiting;             // counter read taken, answer not sent
  logic        answer_held;                 // answer known, waiting for a free ring cycle
  logic [1:0]  answer_status;
  logic [31:0] answer_data;
  logic [7:0]  held_address;

  // A request for this node that arrives while a counter read is outstanding is
  // forwarded unanswered, because the node holds one transaction only.
  logic own_request;
  assign own_request = ring_in_valid && !in_response && (in_node == NODE_ID) && !counter_waiting;

  // DECODE
  logic counter_address;
  assign counter_address = (in_address >= ADDRESS_COUNTER_FIRST) && (in_address <= ADDRESS_COUNTER_LAST);

  logic counter_accept;
  assign counter_accept = own_request && !in_write && counter_address && !core_in_reset;

  logic [1:0]  reply_status;
  logic [31:0] reply_read_data;

  always_comb begin
    reply_status = RING_OK;
    reply_read_data = '0;
    case (in_address)
      ADDRESS_ID: begin
        reply_read_data = BLOCK_ID;
        if (in_write) begin
          reply_status = RING_NO_REGISTER;
        end
      end
      ADDRESS_CTRL: begin
        reply_read_data = {28'd0, config_ctrl};
      end
      ADDRESS_PREFETCH_LIMIT: begin
        reply_read_data = {27'd0, config_prefetch_limit};
      end
      ADDRESS_SCRATCH: begin
        reply_read_data = scratch;
      end
      default: begin
        if (counter_address && !in_write) begin
          reply_status = RING_CORE_IN_RESET;
        end else begin
          reply_status = RING_NO_REGISTER;
        end
      end
    endcase
  end

  // Writes echo the written data whatever their status.
  logic [47:0] reply_packet;
  assign reply_packet = {1'b1, in_write, reply_status, NODE_ID, in_address, in_write ? in_data : reply_read_data};

  // CONFIGURATION REGISTERS
  logic write_ctrl;
  logic write_prefetch_limit;
  logic write_scratch;

  assign write_ctrl = own_request && in_write && (in_address == ADDRESS_CTRL);
  assign write_prefetch_limit = own_request && in_write && (in_address == ADDRESS_PREFETCH_LIMIT);
  assign write_scratch = own_request && in_write && (in_address == ADDRESS_SCRATCH);

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      config_ctrl <= CTRL_RESET;
      config_prefetch_limit <= PREFETCH_LIMIT_RESET;
      scratch <= '0;
      config_written <= 1'b0;
    end else begin
      if (write_ctrl) begin
        config_ctrl <= in_data[3:0];
      end
      if (write_prefetch_limit) begin
        config_prefetch_limit <= in_data[4:0];
      end
      if (write_scratch) begin
        scratch <= in_data;
      end
      config_written <= write_ctrl || write_prefetch_limit;
    end
  end

  // COUNTER ANSWER
  logic        answer_ready;
  logic [1:0]  answer_now_status;
  logic [31:0] answer_now_data;

  assign answer_ready = counter_waiting && (answer_held || counter_done || core_in_reset);

  always_comb begin
    if (answer_held) begin
      answer_now_status = answer_status;
      answer_now_data = answer_data;
    end else if (core_in_reset) begin
      answer_now_status = RING_CORE_IN_RESET;
      answer_now_data = '0;
    end else begin
      answer_now_status = RING_OK;
      answer_now_data = counter_data;
    end
  end

  assign counter_read = counter_waiting && !answer_held;
  assign counter_index = held_address[3:0];

  // OUTPUT
  // Packets on ring_in take the output first. A counter answer waits for a cycle
  // without one, which only a master with two transactions on the ring causes.
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= '0;
      counter_waiting <= 1'b0;
      answer_held <= 1'b0;
    end else begin
      if (ring_in_valid && !counter_accept) begin
        ring_out_valid <= 1'b1;
        ring_out_data <= own_request ? reply_packet : ring_in_data;
      end else if (answer_ready && !ring_in_valid) begin
        ring_out_valid <= 1'b1;
        ring_out_data <= {1'b1, 1'b0, answer_now_status, NODE_ID, held_address, answer_now_data};
      end else begin
        ring_out_valid <= 1'b0;
      end

      if (counter_accept) begin
        counter_waiting <= 1'b1;
      end else if (answer_ready && !ring_in_valid) begin
        counter_waiting <= 1'b0;
      end

      if (answer_ready && !ring_in_valid) begin
        answer_held <= 1'b0;
      end else if (answer_ready) begin
        answer_held <= 1'b1;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (counter_accept && !ring_reset) begin
      held_address <= in_address;
    end
    if (answer_ready && ring_in_valid && !answer_held) begin
      answer_status <= answer_now_status;
      answer_data <= answer_now_data;
    end
  end

endmodule
