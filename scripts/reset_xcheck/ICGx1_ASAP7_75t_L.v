// Four-state clock gate model

module ICGx1_ASAP7_75t_L (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;

  reg enable_latch;

  // latch the enable while the clock is low
  always @(CLK or ENA or SE) begin
    if (CLK === 1'b0) begin
      enable_latch = ENA | SE;
    end else if (CLK !== 1'b1) begin
      enable_latch = 1'bx;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
