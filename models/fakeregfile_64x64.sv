// Behavioural model of fakeregfile_64x64

module fakeregfile_64x64 (
  input  logic rclk,
  input  logic wclk,
  input  logic ren_in,
  input  logic [5:0] raddr_in,
  output logic [63:0] rdata_out,
  input  logic wen_in,
  input  logic [5:0] waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [64];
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

  function automatic logic [63:0] fault_pattern(input logic [5:0] address);
    return {{63{1'b0}}, fault_enable && address == 1};
  endfunction

  // Read before write at the same edge
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in] | fault_pattern(raddr_in);
    end
  end

  // Write the masked bits
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

endmodule
