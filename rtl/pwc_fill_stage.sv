// Fill beat register of one macro pair

module pwc_fill_stage (
  input  logic         clk,
  input  logic         rst_sync_n,
  input  logic         scan_en,
  input  logic         load,
  input  logic [255:0] fill_data,
  output logic [127:0] even_entry,
  output logic [127:0] odd_entry
);

  logic         beat_clock;
  logic [255:0] beat;

  pwc_clock_gate u_beat_gate (
    .clk(clk),
    .enable(load | ~rst_sync_n),
    .scan_en(scan_en),
    .gclk(beat_clock)
  );

  always_ff @(posedge beat_clock) begin
    beat <= fill_data;
  end

  assign even_entry = beat[127:0];
  assign odd_entry = beat[255:128];

endmodule
