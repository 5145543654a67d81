// Parent and depth memory wrapper

module sram_2048x39 (
  input  logic clk,
  input  logic chip_enable,
  input  logic write_enable,
  input  logic [10:0] address,
  input  logic [38:0] write_data,
  output logic [38:0] read_data,
  input  logic test_mode,
  input  logic test_chip_enable,
  input  logic test_write_enable,
  input  logic [10:0] test_address,
  input  logic [38:0] test_write_data
);

  logic macro_chip_enable;
  logic macro_write_enable;
  logic [10:0] macro_address;
  logic [38:0] macro_write_data;

  // Select the memory test port
  assign macro_chip_enable = test_mode ? test_chip_enable : chip_enable;
  assign macro_write_enable = test_mode ? test_write_enable : write_enable;
  assign macro_address = test_mode ? test_address : address;
  assign macro_write_data = test_mode ? test_write_data : write_data;

  fakeram7_2048x39 u_macro (
    .clk     (clk),
    .ce_in   (macro_chip_enable),
    .we_in   (macro_write_enable),
    .addr_in (macro_address),
    .wd_in   (macro_write_data),
    .rd_out  (read_data)
  );

endmodule
