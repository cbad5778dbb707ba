// Entry compare beside one data macro

module pwc_entry_match (
  input  logic         clk,
  input  logic         rst_sync_n,
  input  logic         scan_en,

  // L4 lookup and the macro's row
  input  logic         lookup_valid,
  input  logic         lookup_secondary,
  input  logic [56:0]  lookup_avpn,
  input  logic [127:0] rdata,

  // L5 register
  output logic [127:0] entry,
  output logic         match
);

  logic entry_match;
  logic entry_clock;

  // Valid, hash bit and abbreviated page number
  assign entry_match = rdata[0] & (rdata[1] == lookup_secondary) & (rdata[63:7] == lookup_avpn);

  pwc_clock_gate u_entry_gate (
    .clk(clk),
    .enable(lookup_valid | ~rst_sync_n),
    .scan_en(scan_en),
    .gclk(entry_clock)
  );

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      match <= 1'b0;
    end else begin
      match <= lookup_valid & entry_match;
    end
  end

  always_ff @(posedge entry_clock) begin
    entry <= rdata;
  end

endmodule
