// Snoop probe of the duplicate tags

module pwc_snoop (
  input  logic         clk,
  input  logic         rst_sync_n,
  input  logic         scan_en,

  // snoop port
  input  logic         snp_valid,
  input  logic         snp_ready,
  input  logic [63:0]  snp_addr,

  // probe of the duplicate tag macro
  output logic         probe_valid,
  output logic [5:0]   probe_set,
  input  logic [255:0] duplicate_rdata,
  output logic         snoop_busy,

  // write of the tag rows at the next edge
  input  logic         update_write,
  input  logic [5:0]   update_set,
  input  logic [255:0] update_row,

  // hit to the invalidate and the shootdown
  output logic         s2_hit,
  output logic [5:0]   s2_set,
  output logic [1:0]   s2_way,
  output logic [50:0]  s2_tag,
  output logic [255:0] s2_row,
  output logic         count_snoop_hit
);

  // S0 register
  logic        snoop_accept;
  logic        s0_valid;
  logic [63:7] s0_group;
  logic        s0_clock;

  assign snoop_accept = snp_valid & snp_ready;

  pwc_clock_gate u_s0_gate (
    .clk(clk),
    .enable(snoop_accept | ~rst_sync_n),
    .scan_en(scan_en),
    .gclk(s0_clock)
  );

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      s0_valid <= 1'b0;
    end else begin
      s0_valid <= snoop_accept;
    end
  end

  always_ff @(posedge s0_clock) begin
    s0_group <= snp_addr[63:7];
  end

  assign probe_valid = s0_valid;
  assign probe_set = s0_group[12:7];

  // S1 register, held while the duplicate row is read
  logic        s1_valid;
  logic [5:0]  s1_set;
  logic [50:0] s1_tag;
  logic        s1_clock;

  pwc_clock_gate u_s1_gate (
    .clk(clk),
    .enable(s0_valid | ~rst_sync_n),
    .scan_en(scan_en),
    .gclk(s1_clock)
  );

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= s0_valid;
    end
  end

  always_ff @(posedge s1_clock) begin
    s1_set <= s0_group[12:7];
    s1_tag <= s0_group[63:13];
  end

  // Way compare
  logic [3:0] way_hit;
  logic       hit;
  logic [1:0] way;

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      way_hit[index] = duplicate_rdata[64*index + 51] & (duplicate_rdata[64*index +: 51] == s1_tag);
    end
    hit = s1_valid & (|way_hit);
    way = {way_hit[3] | way_hit[2], way_hit[3] | way_hit[1]};
  end

  // S2 register, row kept newest for the invalidate
  logic s2_clock;

  pwc_clock_gate u_s2_gate (
    .clk(clk),
    .enable(s1_valid | ~rst_sync_n),
    .scan_en(scan_en),
    .gclk(s2_clock)
  );

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      s2_hit <= 1'b0;
      count_snoop_hit <= 1'b0;
    end else begin
      s2_hit <= hit;
      count_snoop_hit <= hit;
    end
  end

  always_ff @(posedge s2_clock) begin
    s2_set <= s1_set;
    s2_way <= way;
    s2_tag <= s1_tag;
    s2_row <= (update_write && update_set == s1_set) ? update_row : duplicate_rdata;
  end

  assign snoop_busy = s0_valid | s1_valid | s2_hit;

endmodule
