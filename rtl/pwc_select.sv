// First match and response register

module pwc_select (
  input  logic          clk,
  input  logic          rst_sync_n,
  input  logic          scan_en,

  // L4 lookup
  input  logic          l4_valid,
  input  logic [5:0]    l4_walk,
  input  logic          l4_secondary,
  input  logic [5:0]    l4_id,
  input  logic [5:0]    l4_l2_group,
  input  logic [7:0]    l4_row,

  // L5 entries and entry_matches
  input  logic [1023:0] entries,
  input  logic [7:0]    entry_matches,
  input  logic [63:0]   rerun,

  // response port
  output logic          rsp_valid,
  output logic [159:0]  rsp_data,

  // outcome to the tracker
  output logic          done_valid,
  output logic [5:0]    done_walk,
  output logic          done_killed,
  output logic          done_respond,

  // responses for the dependency unit
  output logic          l5_found,
  output logic          l5_live,
  output logic [7:0]    l5_row,
  output logic [5:0]    l5_l2_group,
  output logic          l6_found,
  output logic [7:0]    l6_row,
  output logic [5:0]    l6_l2_group,
  output logic          count_hit
);

  // L5 register
  logic       l5_valid;
  logic [5:0] l5_walk;
  logic       l5_secondary;
  logic [5:0] l5_id;
  logic       l5_clock;

  pwc_clock_gate u_l5_gate (
    .clk(clk),
    .enable(l4_valid | ~rst_sync_n),
    .scan_en(scan_en),
    .gclk(l5_clock)
  );

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      l5_valid <= 1'b0;
    end else begin
      l5_valid <= l4_valid;
    end
  end

  always_ff @(posedge l5_clock) begin
    l5_walk <= l4_walk;
    l5_secondary <= l4_secondary;
    l5_id <= l4_id;
    l5_l2_group <= l4_l2_group;
    l5_row <= l4_row;
  end

  // First match, walks rerun by a snoop are dropped
  logic         kill;
  logic         found;
  logic         respond;
  logic [2:0]   first;
  logic [127:0] first_entry;

  assign kill = rerun[l5_walk];
  assign found = |entry_matches;
  assign respond = l5_valid & ~kill & (found | l5_secondary);
  assign l5_found = l5_valid & ~kill & found;
  assign l5_live = l5_valid & ~kill;

  always_comb begin
    first = '0;
    for (int index = 7; index >= 0; index--) begin
      if (entry_matches[index]) begin
        first = 3'(index);
      end
    end
    first_entry = '0;
    for (int index = 0; index < 8; index++) begin
      if (entry_matches[index] && first == 3'(index)) begin
        first_entry = entries[128*index +: 128];
      end
    end
  end

  // L6 response register at the west edge
  logic l6_clock;

  pwc_clock_gate u_l6_gate (
    .clk(clk),
    .enable(respond | ~rst_sync_n),
    .scan_en(scan_en),
    .gclk(l6_clock)
  );

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      rsp_valid <= 1'b0;
      done_valid <= 1'b0;
      done_walk <= '0;
      done_killed <= 1'b0;
      done_respond <= 1'b0;
      l6_found <= 1'b0;
      l6_row <= '0;
      l6_l2_group <= '0;
      count_hit <= 1'b0;
    end else begin
      rsp_valid <= respond;
      done_valid <= l5_valid;
      done_walk <= l5_walk;
      done_killed <= kill;
      done_respond <= respond;
      l6_found <= l5_found;
      l6_row <= l5_row;
      l6_l2_group <= l5_l2_group;
      count_hit <= l5_found;
    end
  end

  always_ff @(posedge l6_clock) begin
    rsp_data <= {21'b0, first, l5_secondary, found, l5_id, first_entry};
  end

endmodule
