// Crossbar output port

module xbar_output
  import bfs_pkg::*;
#(
  parameter int CREDITS = QUEUE_ENTRIES
) (
  input  logic clk,
  input  logic reset,
  input  logic test_enable,

  // Allocation for the next slot
  input  logic [NUM_SOURCES-1:0] request,
  output logic [NUM_SOURCES-1:0] grant,
  input  logic [NUM_SOURCES-1:0] accept,
  output logic available,

  // Reservation for the slot after
  input  logic [NUM_SOURCES-1:0] reserve_request,
  output logic [NUM_SOURCES-1:0] reserve_grant,
  input  logic [NUM_SOURCES-1:0] reserve_accept,
  output logic plenty,
  output logic reserved,

  // Switch
  input  message_t [NUM_SOURCES-1:0] source_message,

  // Destination queue
  output logic push,
  output message_t message,
  input  logic credit
);

  localparam int COUNT_BITS = $clog2(CREDITS + 1);

  logic spend;
  logic blocked;
  logic [COUNT_BITS-1:0] count;
  logic [NUM_SOURCES-1:0] selected;
  logic message_clock;
  message_t switched;

  // Offer to one requesting source, moving on only when it accepts
  round_robin_arbiter #(
    .WIDTH (NUM_SOURCES)
  ) u_arbiter (
    .clk     (clk),
    .reset   (reset),
    .request (reserved ? '0 : request),
    .advance (spend && !reserved),
    .grant   (grant)
  );

  assign spend = |accept;

  // Offer the slot after an accepted grant to every other requesting source first
  assert property (@(posedge clk) disable iff (reset)
    (|(grant & accept) && !reserved) |=> !(|(grant & $past(grant)) && |(request & ~$past(grant))))
    else $error("xbar_output: a source was offered the output again before another requesting source");

  // Offer no reservation while the current one holds off a normal request.
  // Without this, one source fed every cycle keeps the output reserved and starves the others.
  assign blocked = reserved && |request;

  // Offer the slot after to one source
  round_robin_arbiter #(
    .WIDTH (NUM_SOURCES)
  ) u_reserve_arbiter (
    .clk     (clk),
    .reset   (reset),
    .request (blocked ? '0 : reserve_request),
    .advance (|reserve_accept),
    .grant   (reserve_grant)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      reserved <= 1'b0;
    end else begin
      reserved <= |reserve_accept;
    end
  end

  // Count credits
  always_ff @(posedge clk) begin
    if (reset) begin
      count <= COUNT_BITS'(CREDITS);
    end else if (spend && !credit) begin
      count <= count - 1'b1;
    end else if (credit && !spend) begin
      count <= count + 1'b1;
    end
  end

  // Keep the credit flags in registers, because they gate every request in the allocation stage
  always_ff @(posedge clk) begin
    if (reset) begin
      available <= 1'b1;
      plenty <= 1'b1;
    end else if (spend && !credit) begin
      available <= count != COUNT_BITS'(1);
      plenty <= count > COUNT_BITS'(2);
    end else if (credit && !spend) begin
      available <= 1'b1;
      plenty <= count != '0;
    end
  end

  // Register the grant
  always_ff @(posedge clk) begin
    if (reset) begin
      selected <= '0;
    end else begin
      selected <= accept;
    end
  end

  // Switch the granted entry
  always_comb begin
    switched = '0;
    for (int i = 0; i < NUM_SOURCES; i++) begin
      if (selected[i]) begin
        switched = switched | source_message[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      push <= 1'b0;
    end else begin
      push <= |selected;
    end
  end

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (|selected),
    .test_enable (test_enable),
    .gated_clk   (message_clock)
  );

  always_ff @(posedge message_clock) begin
    message <= switched;
  end

endmodule
