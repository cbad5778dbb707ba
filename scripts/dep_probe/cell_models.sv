// Kit cell models for the probe build

module ICGx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule

module DFFASRHQNx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic D,
  input  logic RESETN,
  input  logic SETN,
  output logic QN
);

  logic state;

  always_ff @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!SETN) begin
      state <= 1'b1;
    end else if (!RESETN) begin
      state <= 1'b0;
    end else begin
      state <= D;
    end
  end

  assign QN = ~state;

endmodule
