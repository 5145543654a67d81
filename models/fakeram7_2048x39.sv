// Behavioural model of fakeram7_2048x39

module fakeram7_2048x39 (
  input  logic clk,
  input  logic ce_in,
  input  logic we_in,
  input  logic [10:0] addr_in,
  input  logic [38:0] wd_in,
  output logic [38:0] rd_out
);

  logic [38:0] memory [2048];
  logic fault_enable;

  // Make bit 0 of word 1 stuck at one in the instance that +memory_fault names
  initial begin
    string path;
    string target;
    path = $sformatf("%m");
    fault_enable = 1'b0;
    if ($value$plusargs("memory_fault=%s", target)) begin
      for (int start = 0; start + target.len() <= path.len(); start++) begin
        if (path.substr(start, start + target.len() - 1) == target) begin
          fault_enable = 1'b1;
        end
      end
    end
  end

  function automatic logic [38:0] fault_pattern(input logic [10:0] address);
    return {{38{1'b0}}, fault_enable && address == 1};
  endfunction

  // Write the whole word, or read it
  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end
    if (ce_in && !we_in) begin
      rd_out <= memory[addr_in] | fault_pattern(addr_in);
    end
  end

endmodule
