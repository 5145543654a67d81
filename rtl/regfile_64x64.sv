// Two-port state register file wrapper

module regfile_64x64 (
  input  logic clk,
  input  logic read_enable,
  input  logic [5:0] read_address,
  output logic [63:0] read_data,
  input  logic write_enable,
  input  logic [5:0] write_address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask,
  input  logic test_mode,
  input  logic test_read_enable,
  input  logic [5:0] test_read_address,
  input  logic test_write_enable,
  input  logic [5:0] test_write_address,
  input  logic [63:0] test_write_data
);

  logic macro_read_enable;
  logic [5:0] macro_read_address;
  logic macro_write_enable;
  logic [5:0] macro_write_address;
  logic [63:0] macro_write_data;
  logic [63:0] macro_write_mask;

  // Select the memory test port, which writes whole words
  assign macro_read_enable = test_mode ? test_read_enable : read_enable;
  assign macro_read_address = test_mode ? test_read_address : read_address;
  assign macro_write_enable = test_mode ? test_write_enable : write_enable;
  assign macro_write_address = test_mode ? test_write_address : write_address;
  assign macro_write_data = test_mode ? test_write_data : write_data;
  assign macro_write_mask = test_mode ? {64{1'b1}} : write_mask;

  fakeregfile_64x64 u_macro (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (macro_read_enable),
    .raddr_in  (macro_read_address),
    .rdata_out (read_data),
    .wen_in    (macro_write_enable),
    .waddr_in  (macro_write_address),
    .wdata_in  (macro_write_data),
    .wmask_in  (macro_write_mask)
  );

endmodule
