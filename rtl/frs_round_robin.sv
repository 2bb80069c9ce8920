// Round-robin arbiter whose priority moves past the last grant taken.
module frs_round_robin #(
  parameter int WIDTH = 4
) (
  input  logic             clk,
  input  logic             reset,
  input  logic [WIDTH-1:0] request,
  input  logic             advance,  // the grant is used this cycle
  output logic [WIDTH-1:0] grant     // one-hot, zero when no request
);

  localparam logic [WIDTH-1:0] LOWEST = {{(WIDTH-1){1'b0}}, 1'b1};

  logic [WIDTH-1:0] priority_mask;   // positions above the last grant
  logic [WIDTH-1:0] masked_request;
  logic [WIDTH-1:0] masked_grant;
  logic [WIDTH-1:0] plain_grant;
  logic [WIDTH-1:0] grant_shifted;

  assign masked_request = request & priority_mask;
  assign masked_grant = masked_request & (~masked_request + LOWEST);
  assign plain_grant = request & (~request + LOWEST);
  assign grant = (masked_request != '0) ? masked_grant : plain_grant;
  assign grant_shifted = grant << 1;

  always_ff @(posedge clk) begin
    if (reset) begin
      priority_mask <= '1;
    end else if (advance && (grant != '0)) begin
      priority_mask <= ~(grant_shifted - LOWEST);
    end
  end

endmodule
