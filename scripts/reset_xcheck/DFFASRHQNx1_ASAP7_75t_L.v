// Four-state model of the flop with asynchronous reset and set

module DFFASRHQNx1_ASAP7_75t_L (QN, D, RESETN, SETN, CLK);
  output QN;
  input D, RESETN, SETN, CLK;

  reg state;

  // An unknown reset or set makes the state unknown.
  always @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (RESETN === 1'b0) begin
      state <= 1'b0;
    end else if (SETN === 1'b0) begin
      state <= 1'b1;
    end else if (RESETN !== 1'b1 || SETN !== 1'b1) begin
      state <= 1'bx;
    end else begin
      state <= D;
    end
  end

  assign QN = ~state;

endmodule
