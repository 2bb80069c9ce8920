// Sequencer of demand enqueues from the lookup into the die queues.
module frs_demand_enq (
  input  logic       clk,                  // ungated core clock
  input  logic       clk_queue,            // queue unit clock
  input  logic       reset,
  input  logic       demand_enq_valid,     // held by the lookup until acknowledged
  input  logic [4:0] demand_enq_die,
  input  logic       bus_busy,             // the hint path owns the update bus

  // DIE RESULTS
  input  logic       die_accepted,
  input  logic       die_refused,
  input  logic       die_retry,
  input  logic       die_marked_issued,

  // DIE CONTROL
  output logic       search,
  output logic       apply,

  // ANSWER AND IN-FLIGHT MARK
  output logic       demand_enq_ack,
  output logic       demand_enq_accepted,
  output logic       mark_valid,
  output logic [4:0] mark_die,

  output logic       busy
);

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_SEARCH,
    STATE_APPLY,
    STATE_ANSWER
  } state_t;

  state_t state;
  logic   answered;

  assign search = (state == STATE_SEARCH) && demand_enq_valid;
  assign apply = (state == STATE_APPLY) && demand_enq_valid && !bus_busy;
  assign answered = apply && (die_accepted || die_refused);

  // The sequence runs on the ungated clock, so that a request that arrives
  // while the queue unit is gated off is searched in the cycle after it, as
  // with the clock running. The die registers its own victim one cycle before
  // the enqueue is applied, and checks again that it is still an open
  // prefetch entry.
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= STATE_IDLE;
      demand_enq_ack <= 1'b0;
      demand_enq_accepted <= 1'b0;
      mark_valid <= 1'b0;
    end else begin
      demand_enq_ack <= answered;
      mark_valid <= apply && die_marked_issued;
      if (answered) begin
        demand_enq_accepted <= die_accepted;
      end

      case (state)
        STATE_IDLE: begin
          if (demand_enq_valid) begin
            state <= STATE_SEARCH;
          end
        end
        STATE_SEARCH: begin
          state <= demand_enq_valid ? STATE_APPLY : STATE_IDLE;
        end
        STATE_APPLY: begin
          if (!demand_enq_valid) begin
            state <= STATE_IDLE;
          end else if (answered) begin
            state <= STATE_ANSWER;
          end else if (apply && die_retry) begin
            state <= STATE_SEARCH;
          end
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk_queue) begin
    if (apply) begin
      mark_die <= demand_enq_die;
    end
  end

  assign busy = demand_enq_valid || (state != STATE_IDLE) || mark_valid;

endmodule
