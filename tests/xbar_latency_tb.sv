// Crossbar latency without contention

module xbar_latency_tb;

  import bfs_pkg::*;

  logic clk = 1'b0;
  logic reset = 1'b1;
  logic [NUM_SOURCES-1:0] in_valid = '0;
  logic [NUM_SOURCES-1:0][PORT_BITS-1:0] in_destination = '0;
  message_t [NUM_SOURCES-1:0] in_message = '0;
  logic [NUM_SOURCES-1:0] in_ready;
  logic [NUM_BANKS-1:0] bank_push;
  message_t [NUM_BANKS-1:0] bank_message;
  logic [NUM_BANKS-1:0] bank_credit = '0;
  logic egress_push;
  message_t egress_message;
  logic egress_credit = 1'b0;

  xbar dut (
    .clk            (clk),
    .reset          (reset),
    .test_enable    (1'b0),
    .in_valid       (in_valid),
    .in_destination (in_destination),
    .in_message     (in_message),
    .in_ready       (in_ready),
    .bank_push      (bank_push),
    .bank_message   (bank_message),
    .bank_credit    (bank_credit),
    .egress_push    (egress_push),
    .egress_message (egress_message),
    .egress_credit  (egress_credit)
  );

  always #0.5 clk = !clk;

  int errors = 0;
  int paths = 0;
  logic [NUM_OUTPUTS-1:0] push_seen;
  message_t message_seen [NUM_OUTPUTS];

  // Sample the outputs as the queue would, and give each credit back a cycle later
  always @(posedge clk) begin
    for (int o = 0; o < NUM_BANKS; o++) begin
      push_seen[o] = bank_push[o] === 1'b1;
      message_seen[o] = bank_message[o];
    end
    push_seen[EGRESS_OUTPUT] = egress_push === 1'b1;
    message_seen[EGRESS_OUTPUT] = egress_message;
  end

  always @(posedge clk) begin
    bank_credit <= bank_push;
    egress_credit <= egress_push;
  end

  // Send one visit from a source to an output and time its arrival
  task automatic check_path(input int source, input int output_port);
    message_t message;
    int edge_number;
    message = '0;
    message.parity = 1'(source);
    message.source = PORT_BITS'(source);
    message.vertex = VERTEX_BITS'(source * 16 + output_port + 20'h5A000);
    message.parent = VERTEX_BITS'(20'hC3000 + paths);

    // Present the visit right after edge 0
    @(posedge clk);
    in_valid[source] <= 1'b1;
    in_destination[source] <= PORT_BITS'(output_port);
    in_message[source] <= message;

    // Taken at edge 1
    @(posedge clk);
    if (in_ready[source] !== 1'b1) begin
      $error("xbar latency: source %0d not ready for output %0d without contention", source, output_port);
      errors++;
      while (in_ready[source] !== 1'b1) begin
        @(posedge clk);
      end
    end
    in_valid[source] <= 1'b0;
    in_message[source] <= '0;

    // Expect the push on the output register after edge 3, seen by the queue at edge 4
    for (edge_number = 2; edge_number <= 8; edge_number++) begin
      @(posedge clk);
      #0.1;
      for (int o = 0; o < NUM_OUTPUTS; o++) begin
        if (push_seen[o] && (o != output_port || edge_number != 4 || message_seen[o] != message)) begin
          $error("xbar latency: source %0d to output %0d: output %0d pushed %h at edge %0d",
                 source, output_port, o, message_seen[o], edge_number);
          errors++;
        end
      end
      if (edge_number == 4 && !push_seen[output_port]) begin
        $error("xbar latency: source %0d to output %0d: nothing pushed at edge 4", source, output_port);
        errors++;
      end
    end
    paths++;
  endtask

  initial begin
    repeat (6) @(posedge clk);
    reset <= 1'b0;
    repeat (4) @(posedge clk);
    for (int source = 0; source < NUM_SOURCES; source++) begin
      for (int output_port = 0; output_port < NUM_OUTPUTS; output_port++) begin
        check_path(source, output_port);
      end
      $display("xbar latency: source %0d done, %0d errors so far", source, errors);
    end
    if (errors == 0) begin
      $display("xbar latency: PASS, %0d paths at four cycles", paths);
    end
    else begin
      $display("xbar latency: FAIL, %0d errors over %0d paths", errors, paths);
    end
    $finish;
  end

endmodule
