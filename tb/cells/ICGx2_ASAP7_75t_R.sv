module ICGx2_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);
  reg latched;
  always_latch if (!CLK) latched = ENA | SE;
  assign GCLK = CLK & latched;
endmodule
