// Visit crossbar with credit flow control

module xbar
  import bfs_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic test_enable,

  // Sources: walkers, then the ingress
  input  logic [NUM_SOURCES-1:0] in_valid,
  input  logic [NUM_SOURCES-1:0][PORT_BITS-1:0] in_destination,
  input  message_t [NUM_SOURCES-1:0] in_message,
  output logic [NUM_SOURCES-1:0] in_ready,

  // Bank queues, written straight from the output registers
  output logic [NUM_BANKS-1:0] bank_push,
  output message_t [NUM_BANKS-1:0] bank_message,
  input  logic [NUM_BANKS-1:0] bank_credit,

  // Network egress
  output logic egress_push,
  output message_t egress_message,
  input  logic egress_credit
);

  logic [NUM_SOURCES-1:0][NUM_OUTPUTS-1:0] source_request;
  logic [NUM_SOURCES-1:0][NUM_OUTPUTS-1:0] source_offer;
  logic [NUM_SOURCES-1:0][NUM_OUTPUTS-1:0] source_accept;
  logic [NUM_SOURCES-1:0][NUM_OUTPUTS-1:0] source_reserve_request;
  logic [NUM_SOURCES-1:0][NUM_OUTPUTS-1:0] source_reserve_offer;
  logic [NUM_SOURCES-1:0][NUM_OUTPUTS-1:0] source_reserve_accept;
  message_t [NUM_SOURCES-1:0] source_read;

  logic [NUM_OUTPUTS-1:0][NUM_SOURCES-1:0] output_request;
  logic [NUM_OUTPUTS-1:0][NUM_SOURCES-1:0] output_grant;
  logic [NUM_OUTPUTS-1:0][NUM_SOURCES-1:0] output_accept;
  logic [NUM_OUTPUTS-1:0][NUM_SOURCES-1:0] output_reserve_request;
  logic [NUM_OUTPUTS-1:0][NUM_SOURCES-1:0] output_reserve_grant;
  logic [NUM_OUTPUTS-1:0][NUM_SOURCES-1:0] output_reserve_accept;
  logic [NUM_OUTPUTS-1:0] output_plenty;
  logic [NUM_OUTPUTS-1:0] output_reserved;
  logic [NUM_OUTPUTS-1:0] output_available;
  logic [NUM_OUTPUTS-1:0] output_push;
  message_t [NUM_OUTPUTS-1:0] output_message;
  logic [NUM_OUTPUTS-1:0] output_credit;

  // Transpose between inputs and outputs
  always_comb begin
    for (int o = 0; o < NUM_OUTPUTS; o++) begin
      for (int i = 0; i < NUM_SOURCES; i++) begin
        output_request[o][i] = source_request[i][o];
        output_accept[o][i] = source_accept[i][o];
        source_offer[i][o] = output_grant[o][i];
        output_reserve_request[o][i] = source_reserve_request[i][o];
        output_reserve_accept[o][i] = source_reserve_accept[i][o];
        source_reserve_offer[i][o] = output_reserve_grant[o][i];
      end
    end
  end

  // Input buffers
  for (genvar i = 0; i < NUM_SOURCES; i++) begin : g_input
    xbar_input u_input (
      .clk              (clk),
      .reset            (reset),
      .test_enable      (test_enable),
      .in_valid         (in_valid[i]),
      .in_destination   (in_destination[i]),
      .in_message       (in_message[i]),
      .in_ready         (in_ready[i]),
      .output_available (output_available),
      .request          (source_request[i]),
      .offer            (source_offer[i]),
      .accept           (source_accept[i]),
      .output_plenty    (output_plenty),
      .output_reserved  (output_reserved),
      .reserve_request  (source_reserve_request[i]),
      .reserve_offer    (source_reserve_offer[i]),
      .reserve_accept   (source_reserve_accept[i]),
      .read_message     (source_read[i])
    );
  end

  // Output ports
  for (genvar o = 0; o < NUM_OUTPUTS; o++) begin : g_output
    xbar_output #(
      .CREDITS ((o == EGRESS_OUTPUT) ? EGRESS_CREDITS : QUEUE_ENTRIES)
    ) u_output (
      .clk            (clk),
      .reset          (reset),
      .test_enable    (test_enable),
      .request        (output_request[o]),
      .grant          (output_grant[o]),
      .accept         (output_accept[o]),
      .available      (output_available[o]),
      .reserve_request (output_reserve_request[o]),
      .reserve_grant  (output_reserve_grant[o]),
      .reserve_accept (output_reserve_accept[o]),
      .plenty         (output_plenty[o]),
      .reserved       (output_reserved[o]),
      .source_message (source_read),
      .push           (output_push[o]),
      .message        (output_message[o]),
      .credit         (output_credit[o])
    );
  end

  assign output_credit = {egress_credit, bank_credit};
  assign bank_push = output_push[NUM_BANKS-1:0];
  assign bank_message = output_message[NUM_BANKS-1:0];
  assign egress_push = output_push[EGRESS_OUTPUT];
  assign egress_message = output_message[EGRESS_OUTPUT];

endmodule
