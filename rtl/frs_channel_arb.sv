// Command register of one flash channel, filled round robin from its four dies.
module frs_channel_arb
  import frs_pkg::*;
#(
  parameter logic [2:0] CHANNEL = 3'd0
) (
  input  logic                   clk,            // queue unit clock
  input  logic                   port_clk,       // ungated core clock
  input  logic                   reset,
  input  logic                   cfg_valid,

  // DIE COMMAND SOURCES (die = CHANNEL + 8 * k)
  input  logic [3:0]             die_cmd_valid,
  input  logic [4*2-1:0]         die_cmd_op,
  input  logic [4*PAGE_BITS-1:0] die_cmd_page,
  input  logic [4*4-1:0]         die_cmd_mask,
  input  logic [3:0]             die_cmd_prefetch,
  input  logic [4*4-1:0]         die_cmd_priority,
  output logic [3:0]             die_cmd_grant,

  // CHANNEL REGISTER
  output logic                   channel_valid,
  output logic [4:0]             channel_die,
  output logic [1:0]             channel_op,
  output logic [PAGE_BITS-1:0]   channel_page,
  output logic [3:0]             channel_mask,
  output logic                   channel_prefetch,
  output logic [3:0]             channel_priority,
  input  logic                   channel_clear,  // taken by the command link
  input  logic                   channel_refund, // taken but not sent

  input  logic                   flash_cmd_credit
);

  logic       credit_port;      // port register of the sequencer's credit pulse
  logic [2:0] credits;
  logic       take;
  logic [3:0] grant;
  logic [1:0] grant_index;

  always_ff @(posedge port_clk) begin
    if (reset) begin
      credit_port <= 1'b0;
    end else begin
      credit_port <= flash_cmd_credit;
    end
  end

  // ROUND ROBIN OVER DIES
  assign take = cfg_valid && !channel_valid && (credits != '0) && (die_cmd_valid != '0);

  frs_round_robin #(
    .WIDTH(4)
  ) u_round_robin (
    .clk(clk),
    .reset(reset),
    .request(die_cmd_valid),
    .advance(take),
    .grant(grant)
  );

  assign die_cmd_grant = take ? grant : 4'b0000;

  always_comb begin
    grant_index = '0;
    for (int k = 0; k < 4; k++) begin
      if (grant[k]) begin
        grant_index = grant_index | 2'(k);
      end
    end
  end

  // CHANNEL REGISTER
  always_ff @(posedge clk) begin
    if (reset) begin
      channel_valid <= 1'b0;
    end else if (take) begin
      channel_valid <= 1'b1;
    end else if (channel_clear) begin
      channel_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      channel_die <= {grant_index, CHANNEL};
      channel_op <= die_cmd_op[grant_index*2 +: 2];
      channel_page <= die_cmd_page[grant_index*PAGE_BITS +: PAGE_BITS];
      channel_mask <= die_cmd_mask[grant_index*4 +: 4];
      channel_prefetch <= die_cmd_prefetch[grant_index];
      channel_priority <= die_cmd_priority[grant_index*4 +: 4];
    end
  end

  // CREDITS
  always_ff @(posedge clk) begin
    if (reset) begin
      credits <= 3'(CMD_CREDITS);
    end else begin
      credits <= credits - {2'b00, take} + {2'b00, credit_port} + {2'b00, channel_refund};
    end
  end

endmodule
