// Testbench reporting and random numbers

package bench_util;

  // Drive the tile's inputs this long after a rising edge, so that no simulator can order them before the edge
  localparam realtime DRIVE_DELAY = 0.05;

  int error_count = 0;
  int error_limit = 20;
  longint unsigned random_state = 64'h2545F4914F6CDD1D;

  // Report a failed check, and end the run once the limit is reached
  function automatic void fail(input string message);
    error_count++;
    $display("BENCH FAIL %0.3f ns: %s", $realtime, message);
    if (error_count >= error_limit) begin
      $display("BENCH FAIL stopping after %0d errors", error_count);
      $finish;
    end
  endfunction

  function automatic void note(input string message);
    $display("%0.3f ns: %s", $realtime, message);
  endfunction

  // Seed the generator. The bench keeps its own so that every simulator draws the same sequence.
  function automatic void seed_random(input int unsigned seed);
    random_state = 64'h2545F4914F6CDD1D ^ (longint'(seed) * 64'h9E3779B97F4A7C15);
    if (random_state == 0) begin
      random_state = 1;
    end
  endfunction

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[47:16];
  endfunction

  // Draw from 0 to limit-1
  function automatic int unsigned random_below(input int unsigned limit);
    if (limit == 0) begin
      return 0;
    end
    return random_word() % limit;
  endfunction

  function automatic bit random_percent(input int unsigned percent);
    return random_below(100) < percent;
  endfunction

endpackage
