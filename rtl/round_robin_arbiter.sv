// Round-robin arbiter

module round_robin_arbiter #(
  parameter int WIDTH = 9
) (
  input  logic clk,
  input  logic reset,
  input  logic [WIDTH-1:0] request,
  input  logic advance,
  output logic [WIDTH-1:0] grant
);

  logic [WIDTH-1:0] priority_mask;
  logic [WIDTH-1:0] masked_request;
  logic [WIDTH-1:0] masked_below;
  logic [WIDTH-1:0] request_below;
  logic [WIDTH-1:0] grant_below;

  assign masked_request = request & priority_mask;

  // Mark positions with a set bit below them
  function automatic logic [WIDTH-1:0] set_below(input logic [WIDTH-1:0] bits);
    logic seen;
    seen = 1'b0;
    for (int k = 0; k < WIDTH; k++) begin
      set_below[k] = seen;
      seen = seen | bits[k];
    end
  endfunction

  assign masked_below = set_below(masked_request);
  assign request_below = set_below(request);
  assign grant_below = set_below(grant);

  // Pick the first requester at or above the pointer, else the first overall
  always_comb begin
    if (|masked_request) begin
      grant = masked_request & ~masked_below;
    end else begin
      grant = request & ~request_below;
    end
  end

  // Move the pointer past the winner
  always_ff @(posedge clk) begin
    if (reset) begin
      priority_mask <= '1;
    end else if (advance) begin
      priority_mask <= grant_below;
    end
  end

endmodule
