// Crossbar fairness under reservations

module xbar_fairness_tb;

  import bfs_pkg::*;

  localparam int WAIT_BOUND = 3 * NUM_SOURCES * NUM_OUTPUTS;
  localparam int DRAIN_CYCLES = 3000;
  localparam int ERRORS_SHOWN = 10;
  localparam int PHASE_CYCLES = 500;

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

  typedef struct {
    int start;
    int destination;
  } planned_t;

  // Traffic of the scenario, set while the crossbar is in reset
  string scenario_name;
  planned_t plan [NUM_SOURCES][$];
  int feed_destination [NUM_SOURCES];
  int traffic_stop;
  bit random_traffic;
  int credit_delay_min;
  int credit_delay_max;

  // What the bench sent and what reached the queues
  message_t expected [NUM_SOURCES][NUM_OUTPUTS][$];
  int sequence_number [NUM_SOURCES][NUM_OUTPUTS];
  int credit_due [NUM_OUTPUTS][$];
  int last_due [NUM_OUTPUTS];
  int cycle;
  int sent;
  int delivered;

  // Cumulative counts after each of the last four edges
  int sent_history [4][NUM_SOURCES][NUM_OUTPUTS];
  int pushed_history [4][NUM_SOURCES][NUM_OUTPUTS];
  int output_pushed_history [4][NUM_OUTPUTS];
  int credited_history [4][NUM_OUTPUTS];

  // Waits of the oldest visit of each source and output
  int wait_cycles [NUM_SOURCES][NUM_OUTPUTS];
  int longest_wait [NUM_SOURCES][NUM_OUTPUTS];
  bit over_bound [NUM_SOURCES][NUM_OUTPUTS];

  int errors = 0;
  int scenario_errors;
  int total_sent = 0;
  int overall_longest = 0;

  function automatic int credits_of(input int output_port);
    return (output_port == EGRESS_OUTPUT) ? EGRESS_CREDITS : QUEUE_ENTRIES;
  endfunction

  function automatic message_t make_visit(input int source, input int output_port, input int number);
    message_t message;
    message = '0;
    message.source = PORT_BITS'(source);
    message.vertex = {TILE_BITS'(source), BANK_BITS'(output_port), INDEX_BITS'(number)};
    message.parent = {PORT_BITS'(source), PORT_BITS'(output_port), 12'(number)};
    return message;
  endfunction

  function automatic void report_error(input string text);
    if (scenario_errors < ERRORS_SHOWN) begin
      $error("xbar fairness: %s: %s", scenario_name, text);
    end
    scenario_errors++;
    errors++;
  endfunction

  // Pick the next visit of a source, if it has one
  function automatic int next_destination(input int source);
    if (plan[source].size() > 0 && plan[source][0].start <= cycle) begin
      return plan[source].pop_front().destination;
    end
    if (cycle >= traffic_stop) begin
      return -1;
    end
    if (feed_destination[source] >= 0) begin
      return feed_destination[source];
    end
    if (random_traffic) begin
      return random_destination(source);
    end
    return -1;
  endfunction

  // Random traffic changes every phase: its load, its two hot outputs, the credit delay,
  // and in half the phases one source that feeds a hot output every cycle, as in a lock-out.
  int hot [2];
  int hot_phase;
  int load;
  int burst_destination [NUM_SOURCES];

  function automatic void choose_phase();
    int burst_source;
    hot_phase = cycle / PHASE_CYCLES;
    hot[0] = $urandom_range(NUM_OUTPUTS - 1);
    hot[1] = $urandom_range(NUM_OUTPUTS - 1);
    load = ($urandom_range(2) == 0) ? 10 : ($urandom_range(1) == 0) ? 40 : 80;
    credit_delay_max = ($urandom_range(2) == 0) ? 4 : ($urandom_range(1) == 0) ? 16 : 48;
    burst_source = ($urandom_range(1) == 0) ? $urandom_range(NUM_SOURCES - 1) : -1;
    for (int s = 0; s < NUM_SOURCES; s++) begin
      burst_destination[s] = (s == burst_source) ? hot[0] : -1;
    end
  endfunction

  function automatic int random_destination(input int source);
    if (burst_destination[source] >= 0) begin
      return burst_destination[source];
    end
    if ($urandom_range(99) >= load) begin
      return -1;
    end
    if ($urandom_range(99) < 60) begin
      return hot[$urandom_range(1)];
    end
    return $urandom_range(NUM_OUTPUTS - 1);
  endfunction

  // Observe the ports at each edge, then drive the next cycle
  always @(posedge clk) begin
    logic push;
    message_t message;
    int source;
    int now;
    int earlier;
    int ready_credit;
    int destination;
    int due;
    logic [NUM_OUTPUTS-1:0] credit;
    logic [NUM_SOURCES-1:0][NUM_OUTPUTS-1:0] accepted;

    if (!reset) begin
      cycle++;
      now = cycle & 3;
      accepted = '0;
      sent_history[now] = sent_history[(cycle - 1) & 3];
      pushed_history[now] = pushed_history[(cycle - 1) & 3];
      output_pushed_history[now] = output_pushed_history[(cycle - 1) & 3];
      credited_history[now] = credited_history[(cycle - 1) & 3];

      // Record the visits taken at this edge
      for (int s = 0; s < NUM_SOURCES; s++) begin
        if (in_valid[s] === 1'b1 && in_ready[s] === 1'b1) begin
          expected[s][in_destination[s]].push_back(in_message[s]);
          sent_history[now][s][in_destination[s]]++;
          sent++;
        end
      end

      // Match every queue write with the oldest visit of its source and output
      for (int o = 0; o < NUM_OUTPUTS; o++) begin
        push = (o == EGRESS_OUTPUT) ? egress_push : bank_push[o];
        message = (o == EGRESS_OUTPUT) ? egress_message : bank_message[o];
        if (push !== 1'b0) begin
          source = int'(message.source);
          if (push !== 1'b1 || source >= NUM_SOURCES) begin
            report_error($sformatf("output %0d pushed %h with push %b at cycle %0d", o, message, push, cycle));
          end
          else if (expected[source][o].size() == 0) begin
            report_error($sformatf("output %0d pushed %h from source %0d, which has nothing outstanding, at cycle %0d",
                                   o, message, source, cycle));
          end
          else if (message !== expected[source][o][0]) begin
            report_error($sformatf("output %0d pushed %h from source %0d at cycle %0d, expected %h",
                                   o, message, source, cycle, expected[source][o][0]));
          end
          else begin
            void'(expected[source][o].pop_front());
            pushed_history[now][source][o]++;
            output_pushed_history[now][o]++;
            accepted[source][o] = 1'b1;
            delivered++;
          end
          due = cycle + credit_delay_min;
          if (credit_delay_max > credit_delay_min) begin
            due += $urandom_range(credit_delay_max - credit_delay_min);
          end
          last_due[o] = (due > last_due[o]) ? due : last_due[o] + 1;
          credit_due[o].push_back(last_due[o]);
        end
      end

      // Count the credits the crossbar takes at this edge
      for (int o = 0; o < NUM_OUTPUTS; o++) begin
        if ((o == EGRESS_OUTPUT) ? egress_credit : bank_credit[o]) begin
          credited_history[now][o]++;
        end
      end

      // Judge the cycle that began three edges ago, whose accepts reach the queues at this edge.
      // A list holds what was taken up to its start and not accepted before it, and the output's
      // credit count has lost every earlier accept and gained every credit up to its start.
      if (cycle >= 3) begin
        earlier = (cycle - 3) & 3;
        for (int s = 0; s < NUM_SOURCES; s++) begin
          for (int o = 0; o < NUM_OUTPUTS; o++) begin
            ready_credit = credits_of(o) - output_pushed_history[(cycle - 1) & 3][o] + credited_history[earlier][o];
            if (accepted[s][o]) begin
              if (wait_cycles[s][o] > longest_wait[s][o]) begin
                longest_wait[s][o] = wait_cycles[s][o];
              end
              wait_cycles[s][o] = 0;
            end
            else if (sent_history[earlier][s][o] > pushed_history[(cycle - 1) & 3][s][o] && ready_credit > 0) begin
              wait_cycles[s][o]++;
              if (wait_cycles[s][o] > WAIT_BOUND && !over_bound[s][o]) begin
                over_bound[s][o] = 1'b1;
                report_error($sformatf("source %0d waited over %0d cycles for output %0d at cycle %0d",
                                       s, WAIT_BOUND, o, cycle - 3));
              end
            end
          end
        end
      end

      // Return credits as the queues drain
      for (int o = 0; o < NUM_OUTPUTS; o++) begin
        credit[o] = credit_due[o].size() > 0 && credit_due[o][0] <= cycle + 1;
        if (credit[o]) begin
          void'(credit_due[o].pop_front());
        end
      end
      bank_credit <= credit[NUM_BANKS-1:0];
      egress_credit <= credit[EGRESS_OUTPUT];

      // Offer the next visits, holding any that were not taken
      if (random_traffic && cycle / PHASE_CYCLES != hot_phase) begin
        choose_phase();
      end
      for (int s = 0; s < NUM_SOURCES; s++) begin
        if (in_valid[s] !== 1'b1 || in_ready[s] === 1'b1) begin
          destination = next_destination(s);
          if (destination >= 0) begin
            in_valid[s] <= 1'b1;
            in_destination[s] <= PORT_BITS'(destination);
            in_message[s] <= make_visit(s, destination, sequence_number[s][destination]);
            sequence_number[s][destination]++;
          end
          else begin
            in_valid[s] <= 1'b0;
            in_message[s] <= '0;
          end
        end
      end
    end
  end

  // Clear the bench and hold the crossbar in reset
  task automatic start_scenario(input string name, input int stop, input int delay_min, input int delay_max);
    @(negedge clk);
    reset = 1'b1;
    in_valid = '0;
    in_message = '0;
    bank_credit = '0;
    egress_credit = 1'b0;
    scenario_name = name;
    traffic_stop = stop;
    random_traffic = 1'b0;
    credit_delay_min = delay_min;
    credit_delay_max = delay_max;
    cycle = 0;
    sent = 0;
    delivered = 0;
    scenario_errors = 0;
    hot_phase = -1;
    load = 0;
    for (int s = 0; s < NUM_SOURCES; s++) begin
      burst_destination[s] = -1;
      plan[s].delete();
      feed_destination[s] = -1;
      for (int o = 0; o < NUM_OUTPUTS; o++) begin
        expected[s][o].delete();
        sequence_number[s][o] = 0;
        wait_cycles[s][o] = 0;
        longest_wait[s][o] = 0;
        over_bound[s][o] = 1'b0;
      end
    end
    for (int o = 0; o < NUM_OUTPUTS; o++) begin
      credit_due[o].delete();
      last_due[o] = 0;
    end
    for (int h = 0; h < 4; h++) begin
      for (int o = 0; o < NUM_OUTPUTS; o++) begin
        output_pushed_history[h][o] = 0;
        credited_history[h][o] = 0;
        for (int s = 0; s < NUM_SOURCES; s++) begin
          sent_history[h][s][o] = 0;
          pushed_history[h][s][o] = 0;
        end
      end
    end
  endtask

  // Plan single visits of a source from a given cycle on
  task automatic add_visits(input int source, input int destination, input int start, input int count);
    planned_t entry;
    entry.start = start;
    entry.destination = destination;
    repeat (count) plan[source].push_back(entry);
  endtask

  // Run the traffic, drain the crossbar and check what is left
  task automatic finish_scenario();
    int longest;
    int longest_source;
    int longest_output;
    repeat (3) @(negedge clk);
    reset = 1'b0;
    wait (cycle >= traffic_stop);
    while (cycle < traffic_stop + DRAIN_CYCLES && (in_valid != '0 || delivered < sent)) begin
      @(negedge clk);
    end
    repeat (4) @(negedge clk);

    for (int s = 0; s < NUM_SOURCES; s++) begin
      if (plan[s].size() > 0) begin
        report_error($sformatf("source %0d still had %0d visits to offer at cycle %0d", s, plan[s].size(), cycle));
      end
      for (int o = 0; o < NUM_OUTPUTS; o++) begin
        if (expected[s][o].size() > 0) begin
          report_error($sformatf("%0d visits of source %0d never reached output %0d, the oldest waited %0d cycles",
                                 expected[s][o].size(), s, o, wait_cycles[s][o]));
        end
      end
    end

    longest = -1;
    longest_source = 0;
    longest_output = 0;
    for (int s = 0; s < NUM_SOURCES; s++) begin
      for (int o = 0; o < NUM_OUTPUTS; o++) begin
        if (wait_cycles[s][o] > longest_wait[s][o]) begin
          longest_wait[s][o] = wait_cycles[s][o];
        end
        if (longest_wait[s][o] > longest) begin
          longest = longest_wait[s][o];
          longest_source = s;
          longest_output = o;
        end
      end
    end
    if (longest > overall_longest) begin
      overall_longest = longest;
    end
    total_sent += sent;
    $display("xbar fairness: %s: %0d visits, %0d delivered, longest wait %0d cycles (source %0d, output %0d), %0d errors",
             scenario_name, sent, delivered, longest, longest_source, longest_output, scenario_errors);
  endtask

  initial begin
    // Output lock-out: source 0 feeds bank 0 after a collision with source 2, source 1 has one visit
    start_scenario("output lock-out", 1000, 3, 3);
    feed_destination[0] = 0;
    add_visits(2, 0, 10, 10);
    add_visits(1, 0, 30, 1);
    finish_scenario();

    // Input lock-out: source 0 feeds bank 1 and has one visit for idle bank 2
    start_scenario("input lock-out", 1000, 3, 3);
    feed_destination[0] = 1;
    add_visits(2, 1, 10, 10);
    add_visits(0, 2, 30, 1);
    finish_scenario();

    // Control: the same feed without a collision
    start_scenario("control", 1000, 3, 3);
    feed_destination[0] = 0;
    add_visits(1, 0, 30, 1);
    finish_scenario();

    // Single visits of four sources to an output that source 0 keeps crowded
    start_scenario("crowded output", 1000, 3, 3);
    feed_destination[0] = 3;
    add_visits(4, 3, 10, 10);
    for (int round = 0; round < 4; round++) begin
      for (int s = 1; s < NUM_SOURCES; s++) begin
        add_visits(s, 3, 30 + 200 * round + s, 1);
      end
    end
    finish_scenario();

    // Random traffic over every source and output, with credits back after a random delay
    start_scenario("random", 6000, 1, 4);
    random_traffic = 1'b1;
    finish_scenario();
    for (int s = 0; s < NUM_SOURCES; s++) begin
      $display("xbar fairness: random: source %0d, longest wait at outputs 0 to 8: %0d %0d %0d %0d %0d %0d %0d %0d %0d",
               s, longest_wait[s][0], longest_wait[s][1], longest_wait[s][2], longest_wait[s][3],
               longest_wait[s][4], longest_wait[s][5], longest_wait[s][6], longest_wait[s][7], longest_wait[s][8]);
    end

    if (errors == 0) begin
      $display("xbar fairness: PASS, %0d visits in 5 scenarios, longest wait %0d cycles against a bound of %0d",
               total_sent, overall_longest, WAIT_BOUND);
    end
    else begin
      $display("xbar fairness: FAIL, %0d errors over %0d visits, longest wait %0d cycles against a bound of %0d",
               errors, total_sent, overall_longest, WAIT_BOUND);
    end
    $finish;
  end

endmodule
