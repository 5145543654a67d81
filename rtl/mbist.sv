// March C- controller for all macros

module mbist
  import bfs_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic mbist_enable,

  output logic active,
  output mbist_command_t record_command,
  output mbist_command_t state_command,
  output mbist_command_t queue_command,

  input  logic [MBIST_MACROS-1:0] macro_fail,
  output logic done,
  output logic fail,
  output logic [MBIST_MACROS-1:0] fail_bits
);

  // Cycles from the last command to the last fail bit here, with margin
  localparam int DRAIN_CYCLES = 8;

  logic started;
  logic run;
  logic [2:0] finished;
  logic [$clog2(DRAIN_CYCLES+1)-1:0] drain;

  // Start once when core reset ends
  always_ff @(posedge clk) begin
    if (reset) begin
      started <= 1'b0;
      run <= 1'b0;
    end else begin
      started <= started || mbist_enable;
      run <= mbist_enable && !started;
    end
  end

  march_sequencer #(
    .ADDRESS_BITS (RECORD_ADDRESS_BITS)
  ) u_record_sequencer (
    .clk      (clk),
    .reset    (reset),
    .run      (run),
    .command  (record_command),
    .finished (finished[0])
  );

  march_sequencer #(
    .ADDRESS_BITS (STATE_ADDRESS_BITS)
  ) u_state_sequencer (
    .clk      (clk),
    .reset    (reset),
    .run      (run),
    .command  (state_command),
    .finished (finished[1])
  );

  march_sequencer #(
    .ADDRESS_BITS (QUEUE_ADDRESS_BITS)
  ) u_queue_sequencer (
    .clk      (clk),
    .reset    (reset),
    .run      (run),
    .command  (queue_command),
    .finished (finished[2])
  );

  // Collect the collars' fail bits
  always_ff @(posedge clk) begin
    if (reset) begin
      fail_bits <= '0;
      fail <= 1'b0;
    end else begin
      fail_bits <= fail_bits | macro_fail;
      fail <= |fail_bits;
    end
  end

  // Finish after the compare pipeline drains.
  // Done rises several cycles after fail settles, so the ring clock never sees done without fail.
  always_ff @(posedge clk) begin
    if (reset) begin
      active <= 1'b0;
      done <= 1'b0;
      drain <= '0;
    end else if (run) begin
      active <= 1'b1;
    end else if (active && &finished) begin
      drain <= drain + 1'b1;
      if (drain == $bits(drain)'(DRAIN_CYCLES)) begin
        active <= 1'b0;
        done <= 1'b1;
      end
    end
  end

endmodule
