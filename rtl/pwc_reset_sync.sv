// Core reset synchronizer

module pwc_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic first_stage_n;
  logic released;

  // Kit cells keep both stages as plain asynchronous flops outside the scan chains.
  DFFASRHQNx1_ASAP7_75t_L u_first (
    .CLK(clk),
    .D(1'b1),
    .RESETN(rst_n),
    .SETN(1'b1),
    .QN(first_stage_n)
  );

  DFFASRHQNx1_ASAP7_75t_L u_second (
    .CLK(clk),
    .D(first_stage_n),
    .RESETN(1'b1),
    .SETN(rst_n),
    .QN(released)
  );

  // Bypass in test mode
  assign rst_sync_n = test_mode ? rst_n : released;

endmodule
