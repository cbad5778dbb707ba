// Array slots, tag lookup and tag updates

module pwc_array_pipe (
  input  logic         clk,
  input  logic         rst_sync_n,
  input  logic         scan_en,

  // L1 lookup from the tracker
  input  logic         lookup_valid,
  input  logic [5:0]   lookup_walk,
  input  logic         lookup_secondary,
  input  logic [63:7]  lookup_group,
  input  logic [56:0]  lookup_avpn,
  input  logic [5:0]   lookup_id,
  input  logic [5:0]   lookup_l2_group,

  // slot requests
  input  logic         reissue_valid,
  output logic         reissue_taken,
  input  logic         fill_request,
  input  logic [5:0]   fill_walk,
  input  logic [63:7]  fill_group,
  output logic         fill_taken,
  output logic         fill_done_valid,
  output logic         fill_written,
  output logic         count_fill,
  input  logic [63:0]  rerun,

  // snoop unit
  input  logic         probe_valid,
  input  logic [5:0]   probe_set,
  input  logic         snoop_busy,
  input  logic         s2_hit,
  input  logic [5:0]   s2_set,
  input  logic [1:0]   s2_way,
  input  logic [50:0]  s2_tag,
  input  logic [255:0] s2_row,
  output logic         update_write,
  output logic [5:0]   update_set,
  output logic [255:0] update_row,

  // readies and invalidation of all rows
  output logic         slot_reserved,
  output logic         snp_ready,
  input  logic         cfg_flush_start,
  output logic         flush_busy,
  output logic         flush_shootdown,

  // tag macro
  output logic         tag_ce,
  output logic         tag_we,
  output logic [5:0]   tag_addr,
  output logic [255:0] tag_wdata,
  input  logic [255:0] tag_rdata,

  // duplicate tag macro
  output logic         duplicate_ce,
  output logic         duplicate_we,
  output logic [5:0]   duplicate_addr,
  output logic [255:0] duplicate_wdata,
  input  logic [255:0] duplicate_rdata,

  // data macros, write data from the fill stages
  output logic         data_ce,
  output logic         data_we,
  output logic [7:0]   data_addr,

  // tag stage outcome
  output logic         tag_done_valid,
  output logic [5:0]   tag_done_walk,
  output logic         tag_done_miss,

  // L4 lookup
  output logic         l4_valid,
  output logic [5:0]   l4_walk,
  output logic         l4_secondary,
  output logic [56:0]  l4_avpn,
  output logic [5:0]   l4_id,
  output logic [5:0]   l4_l2_group,
  output logic [7:0]   l4_row,

  // dependency unit
  output logic         evict_valid,
  output logic         clear_valid,
  output logic [7:0]   clear_row
);

  // Invalidation of all rows
  localparam logic [1:0] FLUSH_IDLE = 2'd0;
  localparam logic [1:0] FLUSH_WAIT = 2'd1;
  localparam logic [1:0] FLUSH_SWEEP = 2'd2;

  logic [1:0] flush_state;
  logic [5:0] flush_row;
  logic       flush_write;
  logic       valid_since;

  // Slot stages ahead of L1
  logic         reserve_invalidate;
  logic         reserve_fill;
  logic         reserve_reissue;
  logic [5:0]   reserve_set;
  logic [1:0]   reserve_way;
  logic [50:0]  reserve_tag;
  logic [255:0] reserve_row;

  logic         grant_invalidate;
  logic         grant_fill;
  logic [5:0]   grant_set;
  logic [1:0]   grant_way;
  logic [50:0]  grant_tag;
  logic [255:0] grant_row;

  logic         l0_invalidate;
  logic         l0_fill;
  logic [5:0]   l0_set;
  logic [1:0]   l0_way;
  logic [50:0]  l0_tag;
  logic [255:0] l0_row;

  // L1 update register
  logic         l1_update_valid;
  logic         l1_update_write;
  logic         l1_update_fill;
  logic [5:0]   l1_update_set;
  logic [1:0]   l1_update_way;
  logic         l1_update_evict;
  logic [255:0] l1_update_row;

  // Write of the update at the next edge, a fill only while its walk was not rerun
  logic l1_fill_rerun;

  assign l1_fill_rerun = rerun[fill_walk];
  assign update_write = l1_update_valid & l1_update_write & ~(l1_update_fill & l1_fill_rerun);
  assign update_set = l1_update_set;
  assign update_row = l1_update_row;

  // Slot arbitration, invalidates first
  logic flushing;
  logic grant_update;
  logic arbitrate_invalidate;
  logic arbitrate_fill;
  logic arbitrate_reissue;

  assign flushing = flush_state != FLUSH_IDLE;
  assign grant_update = grant_invalidate | grant_fill;
  assign arbitrate_invalidate = s2_hit & ~flushing;
  assign arbitrate_fill = ~arbitrate_invalidate & fill_request & ~grant_update & ~flushing;
  assign arbitrate_reissue = ~arbitrate_invalidate & ~arbitrate_fill & reissue_valid & ~flushing;
  assign reissue_taken = arbitrate_reissue;
  assign fill_taken = arbitrate_fill;

  // Take a row from a write to the same set at this edge
  function automatic logic [255:0] newest_row(input logic [255:0] row, input logic [5:0] set, input logic write,
                                              input logic [5:0] write_set, input logic [255:0] write_row);
    newest_row = (write && set == write_set) ? write_row : row;
  endfunction

  // Control of the slot stages
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      reserve_invalidate <= 1'b0;
      reserve_fill <= 1'b0;
      reserve_reissue <= 1'b0;
      grant_invalidate <= 1'b0;
      grant_fill <= 1'b0;
      l0_invalidate <= 1'b0;
      l0_fill <= 1'b0;
    end else begin
      reserve_invalidate <= arbitrate_invalidate;
      reserve_fill <= arbitrate_fill;
      reserve_reissue <= arbitrate_reissue;
      grant_invalidate <= reserve_invalidate;
      grant_fill <= reserve_fill;
      l0_invalidate <= grant_invalidate;
      l0_fill <= grant_fill;
    end
  end

  assign slot_reserved = reserve_invalidate | reserve_fill | reserve_reissue;

  // Invalidate rows, kept newest while they wait
  logic invalidate_clock;

  pwc_clock_gate u_invalidate_gate (
    .clk(clk),
    .enable(s2_hit | reserve_invalidate | grant_invalidate | ~rst_sync_n),
    .scan_en(scan_en),
    .gclk(invalidate_clock)
  );

  always_ff @(posedge invalidate_clock) begin
    reserve_set <= s2_set;
    reserve_way <= s2_way;
    reserve_tag <= s2_tag;
    reserve_row <= newest_row(s2_row, s2_set, update_write, update_set, update_row);
    grant_set <= reserve_set;
    grant_way <= reserve_way;
    grant_tag <= reserve_tag;
    grant_row <= newest_row(reserve_row, reserve_set, update_write, update_set, update_row);
    l0_set <= grant_set;
    l0_way <= grant_way;
    l0_tag <= grant_tag;
    l0_row <= newest_row(grant_row, grant_set, update_write, update_set, update_row);
  end

  // Invalidate at L1, only while the way still holds the snooped line
  logic [255:0] invalidate_base;
  logic [51:0]  invalidate_entry;
  logic         invalidate_holds;
  logic [255:0] invalidate_row;

  assign invalidate_base = newest_row(l0_row, l0_set, update_write, update_set, update_row);
  assign invalidate_entry = invalidate_base[64*l0_way +: 52];
  assign invalidate_holds = invalidate_entry[51] & (invalidate_entry[50:0] == l0_tag);

  // Clear the way through constant part-selects. A part-select written at a variable offset becomes a shift
  // with a negative offset in the Yosys netlist, which Verilator reads as offset zero.
  always_comb begin
    invalidate_row = invalidate_base;
    for (int way = 0; way < 4; way++) begin
      if (l0_way == 2'(way)) begin
        invalidate_row[64*way +: 64] = '0;
      end
    end
  end

  // Victim choice for a fill from the duplicate row read at its L0 edge
  logic [5:0]   fill_set;
  logic [50:0]  fill_tag;
  logic [255:0] fill_base;
  logic [3:0]   fill_way_valid;
  logic [3:0]   fill_way_match;
  logic         fill_present;
  logic [1:0]   fill_victim;
  logic [1:0]   replace_way;
  logic [255:0] fill_row;

  assign fill_set = fill_group[12:7];
  assign fill_tag = fill_group[63:13];
  assign fill_base = newest_row(duplicate_rdata, fill_set, update_write, update_set, update_row);

  always_comb begin
    for (int way = 0; way < 4; way++) begin
      fill_way_valid[way] = fill_base[64*way + 51];
      fill_way_match[way] = fill_base[64*way + 51] & (fill_base[64*way +: 51] == fill_tag);
    end
    fill_present = |fill_way_match;
    fill_victim = replace_way;
    for (int way = 3; way >= 0; way--) begin
      if (!fill_way_valid[way]) begin
        fill_victim = 2'(way);
      end
    end
    fill_row = fill_base;
    for (int way = 0; way < 4; way++) begin
      if (fill_victim == 2'(way)) begin
        fill_row[64*way +: 64] = {12'b0, 1'b1, fill_tag};
      end
    end
  end

  // L1 update register
  logic l1_update_clock;

  pwc_clock_gate u_l1_update_gate (
    .clk(clk),
    .enable(l0_invalidate | l0_fill | ~rst_sync_n),
    .scan_en(scan_en),
    .gclk(l1_update_clock)
  );

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      l1_update_valid <= 1'b0;
      l1_update_write <= 1'b0;
      l1_update_fill <= 1'b0;
      replace_way <= '0;
    end else begin
      l1_update_valid <= l0_invalidate | l0_fill;
      l1_update_write <= l0_fill ? ~fill_present : invalidate_holds;
      l1_update_fill <= l0_fill;
      if (l0_fill) begin
        replace_way <= replace_way + 2'd1;
      end
    end
  end

  always_ff @(posedge l1_update_clock) begin
    if (l0_fill) begin
      l1_update_set <= fill_set;
      l1_update_way <= fill_victim;
      l1_update_evict <= fill_way_valid[fill_victim];
      l1_update_row <= fill_row;
    end else begin
      l1_update_set <= l0_set;
      l1_update_way <= l0_way;
      l1_update_evict <= 1'b0;
      l1_update_row <= invalidate_row;
    end
  end

  // Fill after its tag write
  logic       l2_fill_valid;
  logic       l2_fill_write;
  logic       l2_fill_evict;
  logic [7:0] l2_fill_row;
  logic       l3_fill_valid;
  logic       l3_fill_write;
  logic       l3_fill_evict;
  logic [7:0] l3_fill_row;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      l2_fill_valid <= 1'b0;
      l2_fill_write <= 1'b0;
      l2_fill_evict <= 1'b0;
      l2_fill_row <= '0;
      l3_fill_valid <= 1'b0;
      l3_fill_write <= 1'b0;
      l3_fill_evict <= 1'b0;
      l3_fill_row <= '0;
      count_fill <= 1'b0;
    end else begin
      l2_fill_valid <= l1_update_valid & l1_update_fill;
      l2_fill_write <= l1_update_fill & update_write;
      l2_fill_evict <= l1_update_fill & update_write & l1_update_evict;
      l2_fill_row <= {l1_update_set, l1_update_way};
      l3_fill_valid <= l2_fill_valid;
      l3_fill_write <= l2_fill_write;
      l3_fill_evict <= l2_fill_evict;
      l3_fill_row <= l2_fill_row;
      count_fill <= l2_fill_write;
    end
  end

  assign fill_done_valid = l2_fill_valid;
  assign fill_written = l3_fill_valid;
  assign evict_valid = l3_fill_evict;
  assign clear_valid = l3_fill_write;
  assign clear_row = l3_fill_row;

  // Tag macro port
  always_comb begin
    tag_ce = 1'b0;
    tag_we = 1'b0;
    tag_addr = lookup_group[12:7];
    tag_wdata = l1_update_row;
    if (flush_write) begin
      tag_ce = 1'b1;
      tag_we = 1'b1;
      tag_addr = flush_row;
      tag_wdata = '0;
    end else if (l1_update_valid) begin
      tag_ce = update_write;
      tag_we = 1'b1;
      tag_addr = l1_update_set;
    end else if (lookup_valid) begin
      tag_ce = 1'b1;
    end
  end

  // Duplicate tag macro port
  always_comb begin
    duplicate_ce = 1'b0;
    duplicate_we = 1'b0;
    duplicate_addr = probe_set;
    duplicate_wdata = l1_update_row;
    if (flush_write) begin
      duplicate_ce = 1'b1;
      duplicate_we = 1'b1;
      duplicate_addr = flush_row;
      duplicate_wdata = '0;
    end else if (l1_update_valid) begin
      duplicate_ce = update_write;
      duplicate_we = 1'b1;
      duplicate_addr = l1_update_set;
    end else if (grant_fill) begin
      duplicate_ce = 1'b1;
      duplicate_addr = fill_set;
    end else if (probe_valid) begin
      duplicate_ce = 1'b1;
    end
  end

  // L2 lookup register
  logic        l2_valid;
  logic [5:0]  l2_walk;
  logic        l2_secondary;
  logic [50:0] l2_tag;
  logic [5:0]  l2_set;
  logic [56:0] l2_avpn;
  logic [5:0]  l2_id;
  logic [5:0]  l2_l2_group;
  logic        l2_clock;

  pwc_clock_gate u_l2_gate (
    .clk(clk),
    .enable(lookup_valid | ~rst_sync_n),
    .scan_en(scan_en),
    .gclk(l2_clock)
  );

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      l2_valid <= 1'b0;
    end else begin
      l2_valid <= lookup_valid;
    end
  end

  always_ff @(posedge l2_clock) begin
    l2_walk <= lookup_walk;
    l2_secondary <= lookup_secondary;
    l2_tag <= lookup_group[63:13];
    l2_set <= lookup_group[12:7];
    l2_avpn <= lookup_avpn;
    l2_id <= lookup_id;
    l2_l2_group <= lookup_l2_group;
  end

  // Way compare at L3
  logic [3:0] way_hit;
  logic       tag_hit;
  logic [1:0] hit_way;
  logic       pending_invalidate;

  always_comb begin
    for (int way = 0; way < 4; way++) begin
      way_hit[way] = tag_rdata[64*way + 51] & (tag_rdata[64*way +: 51] == l2_tag);
    end
    tag_hit = |way_hit;
    hit_way = {way_hit[3] | way_hit[2], way_hit[3] | way_hit[1]};
  end

  // A line that a snoop will invalidate counts as a miss
  always_comb begin
    pending_invalidate = 1'b0;
    if (s2_hit && s2_set == l2_set && s2_way == hit_way) begin
      pending_invalidate = 1'b1;
    end
    if (reserve_invalidate && reserve_set == l2_set && reserve_way == hit_way) begin
      pending_invalidate = 1'b1;
    end
    if (grant_invalidate && grant_set == l2_set && grant_way == hit_way) begin
      pending_invalidate = 1'b1;
    end
    if (l0_invalidate && l0_set == l2_set && l0_way == hit_way) begin
      pending_invalidate = 1'b1;
    end
    if (l1_update_valid && !l1_update_fill && l1_update_set == l2_set && l1_update_way == hit_way) begin
      pending_invalidate = 1'b1;
    end
  end

  // L3 lookup register
  logic        l3_valid;
  logic        l3_hit;
  logic [5:0]  l3_walk;
  logic        l3_secondary;
  logic [5:0]  l3_set;
  logic [1:0]  l3_way;
  logic [56:0] l3_avpn;
  logic [5:0]  l3_id;
  logic [5:0]  l3_l2_group;
  logic        l3_clock;

  pwc_clock_gate u_l3_gate (
    .clk(clk),
    .enable(l2_valid | ~rst_sync_n),
    .scan_en(scan_en),
    .gclk(l3_clock)
  );

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      l3_valid <= 1'b0;
      l3_hit <= 1'b0;
    end else begin
      l3_valid <= l2_valid;
      l3_hit <= l2_valid & tag_hit & ~pending_invalidate;
    end
  end

  always_ff @(posedge l3_clock) begin
    l3_walk <= l2_walk;
    l3_secondary <= l2_secondary;
    l3_set <= l2_set;
    l3_way <= hit_way;
    l3_avpn <= l2_avpn;
    l3_id <= l2_id;
    l3_l2_group <= l2_l2_group;
  end

  assign tag_done_valid = l3_valid;
  assign tag_done_walk = l3_walk;
  assign tag_done_miss = ~l3_hit;

  // Data macro port
  always_comb begin
    data_ce = l3_hit | l3_fill_write;
    data_we = l3_fill_write;
    data_addr = l3_fill_write ? l3_fill_row : {l3_set, l3_way};
  end

  // L4 lookup register
  logic l4_clock;

  pwc_clock_gate u_l4_gate (
    .clk(clk),
    .enable(l3_hit | ~rst_sync_n),
    .scan_en(scan_en),
    .gclk(l4_clock)
  );

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      l4_valid <= 1'b0;
    end else begin
      l4_valid <= l3_hit;
    end
  end

  always_ff @(posedge l4_clock) begin
    l4_walk <= l3_walk;
    l4_secondary <= l3_secondary;
    l4_avpn <= l3_avpn;
    l4_id <= l3_id;
    l4_l2_group <= l3_l2_group;
    l4_row <= {l3_set, l3_way};
  end

  // Invalidation of all rows after reset and on enable
  logic pipe_quiet;

  assign pipe_quiet = ~snoop_busy & ~s2_hit & ~reserve_invalidate & ~grant_invalidate & ~l0_invalidate & ~l1_update_valid;
  assign flush_write = flush_state == FLUSH_SWEEP;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      flush_state <= FLUSH_WAIT;
      flush_row <= '0;
      flush_shootdown <= 1'b0;
      valid_since <= 1'b0;
    end else begin
      flush_shootdown <= 1'b0;
      if (cfg_flush_start) begin
        flush_state <= FLUSH_WAIT;
        flush_row <= '0;
        flush_shootdown <= valid_since;
        valid_since <= 1'b0;
      end else if (flush_state == FLUSH_WAIT && pipe_quiet) begin
        flush_state <= FLUSH_SWEEP;
      end else if (flush_state == FLUSH_SWEEP) begin
        flush_row <= flush_row + 6'd1;
        if (flush_row == 6'd63) begin
          flush_state <= FLUSH_IDLE;
        end
      end
      if (l2_fill_write) begin
        valid_since <= 1'b1;
      end
    end
  end

  assign flush_busy = flushing | cfg_flush_start;

  // Snoop ready, low for each probe that a fill or invalidate takes
  logic snp_ready_register;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      snp_ready_register <= 1'b0;
    end else begin
      snp_ready_register <= ~arbitrate_fill & ~grant_update & ~flushing & ~cfg_flush_start;
    end
  end

  assign snp_ready = snp_ready_register & rst_sync_n;

  // Checks of the slot schedule
  always_ff @(posedge clk) begin
    if (rst_sync_n) begin
      assert (!(lookup_valid && (l1_update_valid || flush_write)));
      assert (!(probe_valid && (l1_update_valid || grant_fill || flush_write)));
    end
  end

endmodule
