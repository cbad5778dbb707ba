// Core reset synchronizer whose output is tied inactive

module pwc_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  // The core logic never sees rst_n, so its registers keep their unknown start state.
  assign rst_sync_n = 1'b1;

endmodule
