// Page-table group cache

module pwc #(
  parameter int TRACKER_DEPTH = 32
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,

  // walk requests and responses
  input  logic         req_valid,
  output logic         req_ready,
  input  logic [127:0] req_data,
  output logic         rsp_valid,
  output logic [159:0] rsp_data,

  // shootdown
  output logic         sd_valid,
  output logic [63:0]  sd_mask,

  // snoop
  input  logic         snp_valid,
  output logic         snp_ready,
  input  logic [63:0]  snp_addr,

  // fill
  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic [5:0]   fill_id,
  input  logic [255:0] fill_data,

  // line read request
  output logic         rd_valid,
  input  logic         rd_ready,
  output logic [5:0]   rd_id,
  output logic [63:0]  rd_addr,

  // AHB-Lite slave
  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic [31:0]  hrdata,
  output logic         hresp,

  // test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Chains are stitched after placement
  assign scan_out = '0;

  // Core reset
  logic rst_sync_n;

  pwc_reset_sync u_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_sync_n(rst_sync_n)
  );

  // Configuration registers and their crossing
  logic        reg_enable;
  logic [63:7] reg_origin;
  logic [5:0]  reg_size;
  logic        reg_write;
  logic        status_idle;
  logic        status_core_reset;
  logic        status_busy;
  logic        count_start;
  logic [1:0]  count_select;
  logic        count_done;
  logic        count_error;
  logic [31:0] count_value;

  pwc_ahb_regs u_ahb_regs (
    .hclk(hclk),
    .hresetn(hresetn),
    .scan_en(scan_en),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hreadyout(hreadyout),
    .hrdata(hrdata),
    .hresp(hresp),
    .reg_enable(reg_enable),
    .reg_origin(reg_origin),
    .reg_size(reg_size),
    .reg_write(reg_write),
    .status_idle(status_idle),
    .status_core_reset(status_core_reset),
    .status_busy(status_busy),
    .count_start(count_start),
    .count_select(count_select),
    .count_done(count_done),
    .count_error(count_error),
    .count_value(count_value)
  );

  logic        walks_empty;
  logic        flush_busy;
  logic        count_lookup;
  logic        count_hit;
  logic        count_fill;
  logic        count_snoop_hit;
  logic        cfg_enable;
  logic [63:7] cfg_origin;
  logic [5:0]  cfg_size;
  logic        cfg_hold;
  logic        cfg_flush_start;

  pwc_cfg_sync u_cfg_sync (
    .hclk(hclk),
    .hresetn(hresetn),
    .reg_enable(reg_enable),
    .reg_origin(reg_origin),
    .reg_size(reg_size),
    .reg_write(reg_write),
    .status_idle(status_idle),
    .status_core_reset(status_core_reset),
    .status_busy(status_busy),
    .count_start(count_start),
    .count_select(count_select),
    .count_done(count_done),
    .count_error(count_error),
    .count_value(count_value),
    .clk(clk),
    .rst_sync_n(rst_sync_n),
    .walks_empty(walks_empty),
    .flush_busy(flush_busy),
    .count_lookup(count_lookup),
    .count_hit(count_hit),
    .count_fill(count_fill),
    .count_snoop_hit(count_snoop_hit),
    .cfg_enable(cfg_enable),
    .cfg_origin(cfg_origin),
    .cfg_size(cfg_size),
    .cfg_hold(cfg_hold),
    .cfg_flush_start(cfg_flush_start)
  );

  // Tracker
  logic         slot_reserved;
  logic         lookup_valid;
  logic [5:0]   lookup_walk;
  logic         lookup_secondary;
  logic [63:7]  lookup_group;
  logic [56:0]  lookup_avpn;
  logic [5:0]   lookup_id;
  logic [5:0]   lookup_l2_group;
  logic         reissue_valid;
  logic         reissue_taken;
  logic         tag_done_valid;
  logic [5:0]   tag_done_walk;
  logic         tag_done_miss;
  logic         done_valid;
  logic [5:0]   done_walk;
  logic         done_killed;
  logic         done_respond;
  logic [63:0]  rerun;
  logic [3:0]   fill_load;
  logic         fill_request;
  logic [5:0]   fill_walk;
  logic [63:7]  fill_group;
  logic         fill_taken;
  logic         fill_done_valid;
  logic         fill_written;

  pwc_tracker #(
    .TRACKER_DEPTH(TRACKER_DEPTH)
  ) u_tracker (
    .clk(clk),
    .rst_sync_n(rst_sync_n),
    .scan_en(scan_en),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_data(req_data),
    .cfg_enable(cfg_enable),
    .cfg_origin(cfg_origin),
    .cfg_size(cfg_size),
    .cfg_hold(cfg_hold),
    .flush_busy(flush_busy),
    .slot_reserved(slot_reserved),
    .walks_empty(walks_empty),
    .count_lookup(count_lookup),
    .lookup_valid(lookup_valid),
    .lookup_walk(lookup_walk),
    .lookup_secondary(lookup_secondary),
    .lookup_group(lookup_group),
    .lookup_avpn(lookup_avpn),
    .lookup_id(lookup_id),
    .lookup_l2_group(lookup_l2_group),
    .reissue_valid(reissue_valid),
    .reissue_taken(reissue_taken),
    .tag_done_valid(tag_done_valid),
    .tag_done_walk(tag_done_walk),
    .tag_done_miss(tag_done_miss),
    .select_done_valid(done_valid),
    .select_done_walk(done_walk),
    .select_done_killed(done_killed),
    .select_done_respond(done_respond),
    .rerun(rerun),
    .snp_valid(snp_valid),
    .snp_ready(snp_ready),
    .snp_addr(snp_addr),
    .rd_valid(rd_valid),
    .rd_ready(rd_ready),
    .rd_id(rd_id),
    .rd_addr(rd_addr),
    .fill_valid(fill_valid),
    .fill_ready(fill_ready),
    .fill_id(fill_id),
    .fill_load(fill_load),
    .fill_request(fill_request),
    .fill_walk(fill_walk),
    .fill_group(fill_group),
    .fill_taken(fill_taken),
    .fill_done_valid(fill_done_valid),
    .fill_written(fill_written)
  );

  // Snoop unit
  logic         probe_valid;
  logic [5:0]   probe_set;
  logic         snoop_busy;
  logic [255:0] duplicate_rdata;
  logic         update_write;
  logic [5:0]   update_set;
  logic [255:0] update_row;
  logic         s2_hit;
  logic [5:0]   s2_set;
  logic [1:0]   s2_way;
  logic [50:0]  s2_tag;
  logic [255:0] s2_row;

  pwc_snoop u_snoop (
    .clk(clk),
    .rst_sync_n(rst_sync_n),
    .scan_en(scan_en),
    .snp_valid(snp_valid),
    .snp_ready(snp_ready),
    .snp_addr(snp_addr),
    .probe_valid(probe_valid),
    .probe_set(probe_set),
    .duplicate_rdata(duplicate_rdata),
    .snoop_busy(snoop_busy),
    .update_write(update_write),
    .update_set(update_set),
    .update_row(update_row),
    .s2_hit(s2_hit),
    .s2_set(s2_set),
    .s2_way(s2_way),
    .s2_tag(s2_tag),
    .s2_row(s2_row),
    .count_snoop_hit(count_snoop_hit)
  );

  // Array pipeline
  logic         flush_shootdown;
  logic         tag_ce;
  logic         tag_we;
  logic [5:0]   tag_addr;
  logic [255:0] tag_wdata;
  logic [255:0] tag_rdata;
  logic         duplicate_ce;
  logic         duplicate_we;
  logic [5:0]   duplicate_addr;
  logic [255:0] duplicate_wdata;
  logic         data_ce;
  logic         data_we;
  logic [7:0]   data_addr;
  logic         l4_valid;
  logic [5:0]   l4_walk;
  logic         l4_secondary;
  logic [56:0]  l4_avpn;
  logic [5:0]   l4_id;
  logic [5:0]   l4_l2_group;
  logic [7:0]   l4_row;
  logic         evict_valid;
  logic         clear_valid;
  logic [7:0]   clear_row;

  pwc_array_pipe u_array_pipe (
    .clk(clk),
    .rst_sync_n(rst_sync_n),
    .scan_en(scan_en),
    .lookup_valid(lookup_valid),
    .lookup_walk(lookup_walk),
    .lookup_secondary(lookup_secondary),
    .lookup_group(lookup_group),
    .lookup_avpn(lookup_avpn),
    .lookup_id(lookup_id),
    .lookup_l2_group(lookup_l2_group),
    .reissue_valid(reissue_valid),
    .reissue_taken(reissue_taken),
    .fill_request(fill_request),
    .fill_walk(fill_walk),
    .fill_group(fill_group),
    .fill_taken(fill_taken),
    .fill_done_valid(fill_done_valid),
    .fill_written(fill_written),
    .count_fill(count_fill),
    .rerun(rerun),
    .probe_valid(probe_valid),
    .probe_set(probe_set),
    .snoop_busy(snoop_busy),
    .s2_hit(s2_hit),
    .s2_set(s2_set),
    .s2_way(s2_way),
    .s2_tag(s2_tag),
    .s2_row(s2_row),
    .update_write(update_write),
    .update_set(update_set),
    .update_row(update_row),
    .slot_reserved(slot_reserved),
    .snp_ready(snp_ready),
    .cfg_flush_start(cfg_flush_start),
    .flush_busy(flush_busy),
    .flush_shootdown(flush_shootdown),
    .tag_ce(tag_ce),
    .tag_we(tag_we),
    .tag_addr(tag_addr),
    .tag_wdata(tag_wdata),
    .tag_rdata(tag_rdata),
    .duplicate_ce(duplicate_ce),
    .duplicate_we(duplicate_we),
    .duplicate_addr(duplicate_addr),
    .duplicate_wdata(duplicate_wdata),
    .duplicate_rdata(duplicate_rdata),
    .data_ce(data_ce),
    .data_we(data_we),
    .data_addr(data_addr),
    .tag_done_valid(tag_done_valid),
    .tag_done_walk(tag_done_walk),
    .tag_done_miss(tag_done_miss),
    .l4_valid(l4_valid),
    .l4_walk(l4_walk),
    .l4_secondary(l4_secondary),
    .l4_avpn(l4_avpn),
    .l4_id(l4_id),
    .l4_l2_group(l4_l2_group),
    .l4_row(l4_row),
    .evict_valid(evict_valid),
    .clear_valid(clear_valid),
    .clear_row(clear_row)
  );

  // Tag and duplicate tag macros
  pwc_sram_tag u_tag (
    .clk(clk),
    .ce(tag_ce),
    .we(tag_we),
    .addr(tag_addr),
    .wdata(tag_wdata),
    .rdata(tag_rdata)
  );

  pwc_sram_tag u_duplicate_tag (
    .clk(clk),
    .ce(duplicate_ce),
    .we(duplicate_we),
    .addr(duplicate_addr),
    .wdata(duplicate_wdata),
    .rdata(duplicate_rdata)
  );

  // Data macros with their fill stages and entry compares
  logic [1023:0] fill_entries;
  logic [1023:0] entries;
  logic [7:0]    entry_matches;

  for (genvar pair = 0; pair < 4; pair++) begin : g_pair
    pwc_fill_stage u_fill_stage (
      .clk(clk),
      .rst_sync_n(rst_sync_n),
      .scan_en(scan_en),
      .load(fill_load[pair]),
      .fill_data(fill_data),
      .even_entry(fill_entries[256*pair +: 128]),
      .odd_entry(fill_entries[256*pair + 128 +: 128])
    );
  end

  for (genvar index = 0; index < 8; index++) begin : g_entry
    logic [127:0] data_rdata;

    pwc_sram_data u_data (
      .clk(clk),
      .ce(data_ce),
      .we(data_we),
      .addr(data_addr),
      .wdata(fill_entries[128*index +: 128]),
      .rdata(data_rdata)
    );

    pwc_entry_match u_entry_match (
      .clk(clk),
      .rst_sync_n(rst_sync_n),
      .scan_en(scan_en),
      .lookup_valid(l4_valid),
      .lookup_secondary(l4_secondary),
      .lookup_avpn(l4_avpn),
      .rdata(data_rdata),
      .entry(entries[128*index +: 128]),
      .match(entry_matches[index])
    );
  end

  // First match and response
  logic       l5_found;
  logic       l5_live;
  logic [7:0] l5_row;
  logic [5:0] l5_l2_group;
  logic       l6_found;
  logic [7:0] l6_row;
  logic [5:0] l6_l2_group;

  pwc_select u_select (
    .clk(clk),
    .rst_sync_n(rst_sync_n),
    .scan_en(scan_en),
    .l4_valid(l4_valid),
    .l4_walk(l4_walk),
    .l4_secondary(l4_secondary),
    .l4_id(l4_id),
    .l4_l2_group(l4_l2_group),
    .l4_row(l4_row),
    .entries(entries),
    .entry_matches(entry_matches),
    .rerun(rerun),
    .rsp_valid(rsp_valid),
    .rsp_data(rsp_data),
    .done_valid(done_valid),
    .done_walk(done_walk),
    .done_killed(done_killed),
    .done_respond(done_respond),
    .l5_found(l5_found),
    .l5_live(l5_live),
    .l5_row(l5_row),
    .l5_l2_group(l5_l2_group),
    .l6_found(l6_found),
    .l6_row(l6_row),
    .l6_l2_group(l6_l2_group),
    .count_hit(count_hit)
  );

  // Dependency unit and macro
  logic        dep_ce;
  logic        dep_we;
  logic [7:0]  dep_addr;
  logic [63:0] dep_wdata;
  logic [63:0] dep_rdata;

  pwc_dep u_dep (
    .clk(clk),
    .rst_sync_n(rst_sync_n),
    .scan_en(scan_en),
    .s2_hit(s2_hit),
    .s2_set(s2_set),
    .s2_way(s2_way),
    .evict_valid(evict_valid),
    .clear_valid(clear_valid),
    .clear_row(clear_row),
    .l4_row(l4_row),
    .l5_live(l5_live),
    .l5_matches(entry_matches),
    .l5_row(l5_row),
    .l5_l2_group(l5_l2_group),
    .l6_found(l6_found),
    .l6_row(l6_row),
    .l6_l2_group(l6_l2_group),
    .flush_clear(cfg_flush_start),
    .flush_shootdown(flush_shootdown),
    .dep_ce(dep_ce),
    .dep_we(dep_we),
    .dep_addr(dep_addr),
    .dep_wdata(dep_wdata),
    .dep_rdata(dep_rdata),
    .sd_valid(sd_valid),
    .sd_mask(sd_mask)
  );

  pwc_sram_dep u_dep_macro (
    .clk(clk),
    .ce(dep_ce),
    .we(dep_we),
    .addr(dep_addr),
    .wdata(dep_wdata),
    .rdata(dep_rdata)
  );

endmodule
