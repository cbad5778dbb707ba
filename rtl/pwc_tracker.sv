// Walk tracker

module pwc_tracker #(
  parameter int TRACKER_DEPTH = 32
) (
  input  logic         clk,
  input  logic         rst_sync_n,
  input  logic         scan_en,

  // request port
  input  logic         req_valid,
  output logic         req_ready,
  input  logic [127:0] req_data,

  // configuration and slot state
  input  logic         cfg_enable,
  input  logic [63:7]  cfg_origin,
  input  logic [5:0]   cfg_size,
  input  logic         cfg_hold,
  input  logic         flush_busy,
  input  logic         slot_reserved,
  output logic         walks_empty,
  output logic         count_lookup,

  // L1 lookup
  output logic         lookup_valid,
  output logic [5:0]   lookup_walk,
  output logic         lookup_secondary,
  output logic [63:7]  lookup_group,
  output logic [56:0]  lookup_avpn,
  output logic [5:0]   lookup_id,
  output logic [5:0]   lookup_l2_group,

  // re-issue offer
  output logic         reissue_valid,
  input  logic         reissue_taken,

  // tag stage outcome
  input  logic         tag_done_valid,
  input  logic [5:0]   tag_done_walk,
  input  logic         tag_done_miss,

  // select stage outcome
  input  logic         select_done_valid,
  input  logic [5:0]   select_done_walk,
  input  logic         select_done_killed,
  input  logic         select_done_respond,

  // rerun flags, padded to 64 walks
  output logic [63:0]  rerun,

  // snoop port copy
  input  logic         snp_valid,
  input  logic         snp_ready,
  input  logic [63:0]  snp_addr,

  // read request port
  output logic         rd_valid,
  input  logic         rd_ready,
  output logic [5:0]   rd_id,
  output logic [63:0]  rd_addr,

  // fill port control
  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic [5:0]   fill_id,
  output logic [3:0]   fill_load,
  output logic         fill_request,
  output logic [5:0]   fill_walk,
  output logic [63:7]  fill_group,
  input  logic         fill_taken,
  input  logic         fill_done_valid,
  input  logic         fill_written
);

  localparam int DEPTH = TRACKER_DEPTH;
  localparam int INDEX_WIDTH = $clog2(DEPTH);

  // Walk phases
  localparam logic [2:0] PHASE_IDLE = 3'd0;
  localparam logic [2:0] PHASE_LOOKUP = 3'd1;
  localparam logic [2:0] PHASE_REISSUE = 3'd2;
  localparam logic [2:0] PHASE_READ_REQUEST = 3'd3;
  localparam logic [2:0] PHASE_READ_WAIT = 3'd4;
  localparam logic [2:0] PHASE_FILLING = 3'd5;

  // Walk state
  logic [2:0]  phase [DEPTH];
  logic        secondary [DEPTH];
  logic        rerun_flag [DEPTH];
  logic        address_valid [DEPTH];
  logic [38:0] walk_hash [DEPTH];
  logic [56:0] walk_avpn [DEPTH];
  logic [5:0]  walk_id [DEPTH];
  logic [5:0]  walk_l2_group [DEPTH];

  logic [2:0]  phase_next [DEPTH];
  logic        secondary_next [DEPTH];
  logic        rerun_next [DEPTH];

  // Free list of walk indices
  logic [5:0]  free_list [DEPTH];
  logic [5:0]  free_head;
  logic [5:0]  free_tail;
  logic [6:0]  free_count;
  logic [6:0]  free_count_next;
  logic        allocate;
  logic        release_walk;
  logic [5:0]  allocate_walk;

  assign allocate = req_valid & req_ready;
  assign release_walk = select_done_valid & select_done_respond & ~select_done_killed;
  assign allocate_walk = free_list[free_head[INDEX_WIDTH-1:0]];

  always_comb begin
    free_count_next = free_count;
    if (allocate && !release_walk) begin
      free_count_next = free_count - 7'd1;
    end
    if (release_walk && !allocate) begin
      free_count_next = free_count + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      free_head <= '0;
      free_tail <= '0;
      free_count <= 7'(DEPTH);
      for (int walk = 0; walk < DEPTH; walk++) begin
        free_list[walk] <= 6'(walk);
      end
    end else begin
      free_count <= free_count_next;
      if (allocate) begin
        free_head <= (free_head == 6'(DEPTH - 1)) ? 6'd0 : free_head + 6'd1;
      end
      if (release_walk) begin
        free_list[free_tail[INDEX_WIDTH-1:0]] <= select_done_walk;
        free_tail <= (free_tail == 6'(DEPTH - 1)) ? 6'd0 : free_tail + 6'd1;
      end
    end
  end

  // Request ready and walk count status
  logic req_ready_register;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      req_ready_register <= 1'b0;
      walks_empty <= 1'b1;
      count_lookup <= 1'b0;
    end else begin
      req_ready_register <= cfg_enable & ~cfg_hold & ~flush_busy & ~slot_reserved & (free_count_next != 7'd0);
      walks_empty <= free_count_next == 7'(DEPTH);
      count_lookup <= allocate;
    end
  end

  assign req_ready = req_ready_register & rst_sync_n;

  // L0 request register
  logic         l0_valid;
  logic [5:0]   l0_walk;
  logic [5:0]   l0_id;
  logic [5:0]   l0_l2_group;
  logic [56:0]  l0_avpn;
  logic [38:0]  l0_vsid;
  logic [18:0]  l0_page;
  logic         l0_clock;

  pwc_clock_gate u_l0_gate (
    .clk(clk),
    .enable(allocate | ~rst_sync_n),
    .scan_en(scan_en),
    .gclk(l0_clock)
  );

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      l0_valid <= 1'b0;
    end else begin
      l0_valid <= allocate;
    end
  end

  always_ff @(posedge l0_clock) begin
    l0_walk <= allocate_walk;
    l0_id <= req_data[5:0];
    l0_l2_group <= req_data[11:6];
    l0_avpn <= req_data[69:13];
    l0_vsid <= req_data[108:70];
    l0_page <= req_data[127:109];
  end

  // Primary group of the L0 request
  logic [63:7] hash_primary;
  logic [63:7] hash_secondary;

  pwc_hash u_request_hash (
    .vsid(l0_vsid),
    .page(l0_page),
    .origin(cfg_origin),
    .size(cfg_size),
    .primary(hash_primary),
    .secondary(hash_secondary)
  );

  // Re-issue stages up to L0
  logic         reissue_offer_valid;
  logic [5:0]   reissue_offer_walk;
  logic [2:0]   reissue_stage_valid;
  logic [5:0]   reissue_stage_walk [3];

  assign reissue_valid = reissue_offer_valid;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      reissue_stage_valid <= '0;
      for (int stage = 0; stage < 3; stage++) begin
        reissue_stage_walk[stage] <= '0;
      end
    end else begin
      reissue_stage_valid <= {reissue_stage_valid[1:0], reissue_offer_valid & reissue_taken};
      reissue_stage_walk[0] <= reissue_offer_walk;
      reissue_stage_walk[1] <= reissue_stage_walk[0];
      reissue_stage_walk[2] <= reissue_stage_walk[1];
    end
  end

  // Address port shared by re-issues, read requests and fills
  logic        read_offer_valid;
  logic [5:0]  read_offer_walk;
  logic        fill_group_valid;
  logic        fill_group_needed;
  logic [5:0]  reissue_walk;
  logic        port_reissue;
  logic        port_read;
  logic [5:0]  port_walk;
  logic [38:0] port_hash;
  logic [63:7] port_primary;
  logic [63:7] port_secondary;
  logic [63:7] port_group;
  logic        fill_group_load;

  assign reissue_walk = reissue_stage_walk[2];
  assign port_reissue = reissue_stage_valid[2];

  always_comb begin
    port_walk = fill_walk;
    if (port_reissue) begin
      port_walk = reissue_walk;
    end else if (port_read) begin
      port_walk = read_offer_walk;
    end
  end

  assign port_hash = walk_hash[port_walk[INDEX_WIDTH-1:0]];

  // A walk keeps the primary group's hash bits, and both groups follow from them.
  pwc_hash u_port_hash (
    .vsid(port_hash),
    .page(19'b0),
    .origin(cfg_origin),
    .size(cfg_size),
    .primary(port_primary),
    .secondary(port_secondary)
  );

  assign port_group = secondary[port_walk[INDEX_WIDTH-1:0]] ? port_secondary : port_primary;

  // L1 lookup register
  logic        l1_clock;
  logic        l1_load;

  assign l1_load = l0_valid | port_reissue;

  pwc_clock_gate u_l1_gate (
    .clk(clk),
    .enable(l1_load | ~rst_sync_n),
    .scan_en(scan_en),
    .gclk(l1_clock)
  );

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= l1_load;
    end
  end

  always_ff @(posedge l1_clock) begin
    if (l0_valid) begin
      lookup_walk <= l0_walk;
      lookup_secondary <= 1'b0;
      lookup_group <= hash_primary;
      lookup_avpn <= l0_avpn;
      lookup_id <= l0_id;
      lookup_l2_group <= l0_l2_group;
    end else begin
      lookup_walk <= reissue_walk;
      lookup_secondary <= secondary[reissue_walk[INDEX_WIDTH-1:0]];
      lookup_group <= port_group;
      lookup_avpn <= walk_avpn[reissue_walk[INDEX_WIDTH-1:0]];
      lookup_id <= walk_id[reissue_walk[INDEX_WIDTH-1:0]];
      lookup_l2_group <= walk_l2_group[reissue_walk[INDEX_WIDTH-1:0]];
    end
  end

  // Walk data, one clock gate per walk
  for (genvar walk = 0; walk < DEPTH; walk++) begin : g_walk_data
    logic walk_load;
    logic walk_clock;

    assign walk_load = l0_valid & (l0_walk == 6'(walk));

    pwc_clock_gate u_walk_gate (
      .clk(clk),
      .enable(walk_load | ~rst_sync_n),
      .scan_en(scan_en),
      .gclk(walk_clock)
    );

    logic [38:0] hash_stored;
    logic [56:0] avpn_stored;
    logic [5:0]  id_stored;
    logic [5:0]  l2_group_stored;

    always_ff @(posedge walk_clock) begin
      hash_stored <= hash_primary[45:7];
      avpn_stored <= l0_avpn;
      id_stored <= l0_id;
      l2_group_stored <= l0_l2_group;
    end

    assign walk_hash[walk] = hash_stored;
    assign walk_avpn[walk] = avpn_stored;
    assign walk_id[walk] = id_stored;
    assign walk_l2_group[walk] = l2_group_stored;
  end

  // Table origin, and the origin with every hash bit set
  logic [63:7] table_origin;
  logic [63:7] table_span;

  pwc_hash u_bound_hash (
    .vsid('1),
    .page(19'b0),
    .origin(cfg_origin),
    .size(cfg_size),
    .primary(table_span),
    .secondary(table_origin)
  );

  // Snoop copy beside the walks, kept apart from the snoop unit's register
  (* keep *) logic        snoop_copy_valid;
  (* keep *) logic [45:7] snoop_copy_bits;
  logic                   snoop_accept;
  logic                   snoop_in_table;
  logic [38:0]            hash_care;

  assign snoop_accept = snp_valid & snp_ready;
  assign snoop_in_table = ((table_origin & ~snp_addr[63:7]) == '0) & ((snp_addr[63:7] & ~table_span) == '0);

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      snoop_copy_valid <= 1'b0;
      snoop_copy_bits <= '0;
      hash_care <= '0;
    end else begin
      snoop_copy_valid <= snoop_accept & snoop_in_table;
      if (snoop_accept) begin
        snoop_copy_bits <= snp_addr[45:7];
      end
      hash_care <= table_span[45:7] & ~table_origin[45:7];
    end
  end

  // Snoop compare with both groups of every walk, on the hash bits that the origin leaves free
  logic [DEPTH-1:0] match_primary;
  logic [DEPTH-1:0] match_secondary;

  always_comb begin
    for (int walk = 0; walk < DEPTH; walk++) begin
      logic [38:0] difference;
      difference = (walk_hash[walk] ^ snoop_copy_bits) & hash_care;
      match_primary[walk] = snoop_copy_valid & address_valid[walk] & (difference == '0);
      match_secondary[walk] = snoop_copy_valid & address_valid[walk] & (difference == hash_care);
    end
  end

  // Read request offer and output register

  // The port's choice must not wait for rd_ready, which arrives late in the cycle.
  // The port takes a request where it is free or rd_ready takes the one it holds, read_accept. The
  // output registers' next values are formed without rd_ready, and read_accept chooses them last, as
  // it chooses each walk's next state and the next read offer below: on release 1.3's layout at 1.111
  // ns, rd_ready reached these registers through 9 to 14 levels of logic and missed setup by up to
  // 33.7 ps at SS (run 33).
  // The select takes only the walk index's INDEX_WIDTH bits, since the offers' upper bits are 0, so
  // that synthesis still finds rd_id's upper bits constant through the kept select.
  localparam int READ_PORT_WIDTH = 1 + INDEX_WIDTH + 57;

  logic                       read_accept;
  logic [READ_PORT_WIDTH-1:0] rd_next;
  logic [READ_PORT_WIDTH-1:0] rd_held;
  logic [READ_PORT_WIDTH-1:0] rd_chosen;

  assign port_read = read_offer_valid & (phase[read_offer_walk[INDEX_WIDTH-1:0]] == PHASE_READ_REQUEST) & ~port_reissue & ~fill_group_needed;
  assign read_accept = ~rd_valid | rd_ready;
  assign rd_next = port_read ? {1'b1, read_offer_walk[INDEX_WIDTH-1:0], port_group} : {1'b0, rd_id[INDEX_WIDTH-1:0], rd_addr[63:7]};
  assign rd_held = {rd_valid, rd_id[INDEX_WIDTH-1:0], rd_addr[63:7]};

  pwc_late_select #(.WIDTH(READ_PORT_WIDTH)) u_read_port_select (
    .choose(read_accept),
    .chosen(rd_next),
    .other(rd_held),
    .out(rd_chosen)
  );

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      rd_valid <= 1'b0;
      rd_id <= '0;
      rd_addr <= '0;
    end else begin
      rd_valid <= rd_chosen[READ_PORT_WIDTH-1];
      rd_id <= 6'(rd_chosen[57 +: INDEX_WIDTH]);
      rd_addr <= {rd_chosen[56:0], 7'b0};
    end
  end

  // Fill beats
  logic       fill_accept;
  logic [1:0] fill_beat;
  logic       fill_keep;
  logic       fill_first;
  logic       fill_full;
  logic       fill_reserved;
  logic       fill_first_keep;
  logic       fill_first_discard;
  logic       fill_ready_register;

  // Beats always load the free fill stages. The fill is kept or dropped in the cycle after its first beat,
  // from the registered fill_id, so that the late fill port stays out of the walk state.
  assign fill_accept = fill_valid & fill_ready;
  assign fill_first_keep = fill_first & (phase[fill_walk[INDEX_WIDTH-1:0]] == PHASE_READ_WAIT) & ~rerun_flag[fill_walk[INDEX_WIDTH-1:0]];
  assign fill_first_discard = fill_first & (phase[fill_walk[INDEX_WIDTH-1:0]] == PHASE_READ_WAIT) & rerun_flag[fill_walk[INDEX_WIDTH-1:0]];

  always_comb begin
    for (int beat = 0; beat < 4; beat++) begin
      fill_load[beat] = fill_accept & (fill_beat == 2'(beat));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      fill_beat <= '0;
      fill_first <= 1'b0;
      fill_keep <= 1'b0;
      fill_full <= 1'b0;
      fill_reserved <= 1'b0;
      fill_walk <= '0;
      fill_ready_register <= 1'b0;
    end else begin
      fill_first <= fill_accept & (fill_beat == 2'd0);
      if (fill_accept) begin
        fill_beat <= fill_beat + 2'd1;
        if (fill_beat == 2'd0) begin
          fill_keep <= 1'b0;
          fill_walk <= fill_id;
        end
        if (fill_beat == 2'd3 && fill_keep) begin
          fill_full <= 1'b1;
        end
      end
      if (fill_first) begin
        fill_keep <= fill_first_keep;
      end
      if (fill_taken) begin
        fill_reserved <= 1'b1;
      end
      if (fill_written) begin
        fill_full <= 1'b0;
        fill_reserved <= 1'b0;
        fill_keep <= 1'b0;
      end
      fill_ready_register <= ~((fill_full & ~fill_written) | (fill_accept & (fill_beat == 2'd3) & fill_keep));
    end
  end

  assign fill_ready = fill_ready_register & rst_sync_n;
  assign fill_request = fill_full & ~fill_reserved & fill_group_valid;

  // Group address of the fill, taken when the port is free
  assign fill_group_needed = fill_keep & ~fill_group_valid & ((fill_beat != 2'd0) | fill_full);
  assign fill_group_load = fill_group_needed & ~port_reissue;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      fill_group <= '0;
      fill_group_valid <= 1'b0;
    end else begin
      if (fill_group_load) begin
        fill_group <= port_group;
        fill_group_valid <= 1'b1;
      end
      if (fill_written || fill_first) begin
        fill_group_valid <= 1'b0;
      end
    end
  end

  // Next state of every walk
  // Each walk's next phase, secondary flag, rerun flag and whether it goes idle are formed twice, with
  // and without the read port's load of its request, and the late read_accept chooses between the two
  // for the walk that the port offers.
  function automatic logic [5:0] walk_next(input int walk, input logic read_taken);
    logic [2:0] event_phase;
    logic       event_secondary;
    logic       event_rerun;

    event_phase = phase[walk];
    event_secondary = secondary[walk];
    event_rerun = rerun_flag[walk];

    // Events of the walk's own progress
    if (allocate && allocate_walk == 6'(walk)) begin
      event_phase = PHASE_LOOKUP;
      event_secondary = 1'b0;
      event_rerun = 1'b0;
    end
    if (reissue_offer_valid && reissue_taken && reissue_offer_walk == 6'(walk)) begin
      event_phase = PHASE_LOOKUP;
    end
    if (tag_done_valid && tag_done_miss && tag_done_walk == 6'(walk)) begin
      event_phase = rerun_flag[walk] ? PHASE_REISSUE : PHASE_READ_REQUEST;
      event_rerun = 1'b0;
    end
    // A snoop after the kill decision still restarts the walk from its group
    if (select_done_valid && select_done_walk == 6'(walk)) begin
      event_rerun = 1'b0;
      if (select_done_respond) begin
        event_phase = PHASE_IDLE;
      end else if (select_done_killed || rerun_flag[walk]) begin
        event_phase = PHASE_REISSUE;
      end else begin
        event_phase = PHASE_REISSUE;
        event_secondary = 1'b1;
      end
    end
    if (read_taken) begin
      event_phase = PHASE_READ_WAIT;
    end
    if (fill_first && fill_walk == 6'(walk)) begin
      if (fill_first_keep) begin
        event_phase = PHASE_FILLING;
      end
      if (fill_first_discard) begin
        event_phase = PHASE_REISSUE;
        event_rerun = 1'b0;
      end
    end
    if (fill_done_valid && fill_walk == 6'(walk)) begin
      event_phase = PHASE_REISSUE;
      event_rerun = 1'b0;
    end

    // Snoop on a group searched or being searched
    if (event_phase == PHASE_LOOKUP || event_phase == PHASE_READ_WAIT || event_phase == PHASE_FILLING) begin
      if (match_primary[walk]) begin
        event_rerun = 1'b1;
        event_secondary = 1'b0;
      end else if (match_secondary[walk] && event_secondary) begin
        event_rerun = 1'b1;
      end
    end else if (event_phase == PHASE_READ_REQUEST) begin
      if (match_primary[walk] && event_secondary) begin
        event_phase = PHASE_REISSUE;
        event_secondary = 1'b0;
      end
    end else if (event_phase == PHASE_REISSUE) begin
      if (match_primary[walk]) begin
        event_secondary = 1'b0;
      end
    end

    return {event_phase, event_secondary, event_rerun, event_phase == PHASE_IDLE};
  endfunction

  logic [DEPTH-1:0] walk_read_taken;
  logic [5:0]       walk_quiet [DEPTH];
  logic [5:0]       walk_read [DEPTH];
  logic [5:0]       walk_chosen [DEPTH];
  logic [DEPTH-1:0] idle_next;

  always_comb begin
    for (int walk = 0; walk < DEPTH; walk++) begin
      walk_quiet[walk] = walk_next(walk, 1'b0);
      walk_read[walk] = walk_next(walk, 1'b1);
      walk_read_taken[walk] = port_read & (read_offer_walk == 6'(walk)) & read_accept;
    end
  end

  for (genvar walk = 0; walk < DEPTH; walk++) begin : g_walk_next
    pwc_late_select #(.WIDTH(6)) u_walk_select (
      .choose(walk_read_taken[walk]),
      .chosen(walk_read[walk]),
      .other(walk_quiet[walk]),
      .out(walk_chosen[walk])
    );

    assign phase_next[walk] = walk_chosen[walk][5:3];
    assign secondary_next[walk] = walk_chosen[walk][2];
    assign rerun_next[walk] = walk_chosen[walk][1];
    assign idle_next[walk] = walk_chosen[walk][0];
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      for (int walk = 0; walk < DEPTH; walk++) begin
        phase[walk] <= PHASE_IDLE;
        secondary[walk] <= 1'b0;
        rerun_flag[walk] <= 1'b0;
        address_valid[walk] <= 1'b0;
      end
    end else begin
      for (int walk = 0; walk < DEPTH; walk++) begin
        phase[walk] <= phase_next[walk];
        secondary[walk] <= secondary_next[walk];
        rerun_flag[walk] <= rerun_next[walk];
        if (allocate && allocate_walk == 6'(walk)) begin
          address_valid[walk] <= 1'b0;
        end else if (l0_valid && l0_walk == 6'(walk)) begin
          address_valid[walk] <= 1'b1;
        end else if (idle_next[walk]) begin
          address_valid[walk] <= 1'b0;
        end
      end
    end
  end

  // Padded rerun flags
  always_comb begin
    rerun = '0;
    for (int walk = 0; walk < DEPTH; walk++) begin
      rerun[walk] = rerun_flag[walk];
    end
  end

  // Offers, lowest waiting walk first
  // The next read offer is found both with and without the walk that the port offers now, and
  // read_accept chooses between them last.
  logic [5:0] reissue_first;
  logic       reissue_any;
  logic [5:0] read_first;
  logic       read_any;
  logic [6:0] read_first_all;
  logic [6:0] read_first_others;
  logic [INDEX_WIDTH:0] read_first_chosen;

  logic [DEPTH-1:0] read_waiting;

  // Hold a walk's read until the last beat of a fill under its index has been taken, because the
  // fabric may keep its reads by rd_id. A walk that discards its fill at the first beat is rerun at
  // once, and it or a new walk on its index can reach the read port before the beats end.
  always_comb begin
    for (int walk = 0; walk < DEPTH; walk++) begin
      read_waiting[walk] = (phase[walk] == PHASE_READ_REQUEST) & ~((fill_beat != 2'd0) & (fill_walk == 6'(walk)));
    end
  end

  always_comb begin
    reissue_first = '0;
    reissue_any = 1'b0;
    read_first_all = '0;
    read_first_others = '0;
    for (int walk = DEPTH - 1; walk >= 0; walk--) begin
      if (phase[walk] == PHASE_REISSUE && !(reissue_taken && reissue_offer_walk == 6'(walk))) begin
        reissue_first = 6'(walk);
        reissue_any = 1'b1;
      end
      if (read_waiting[walk]) begin
        read_first_all = {1'b1, 6'(walk)};
      end
      if (read_waiting[walk] && !(port_read && read_offer_walk == 6'(walk))) begin
        read_first_others = {1'b1, 6'(walk)};
      end
    end
  end

  // The walk index's upper bits are 0 and stay out of the select, as in the read port's select above.
  pwc_late_select #(.WIDTH(INDEX_WIDTH + 1)) u_read_offer_select (
    .choose(read_accept),
    .chosen({read_first_others[6], read_first_others[INDEX_WIDTH-1:0]}),
    .other({read_first_all[6], read_first_all[INDEX_WIDTH-1:0]}),
    .out(read_first_chosen)
  );

  assign read_any = read_first_chosen[INDEX_WIDTH];
  assign read_first = 6'(read_first_chosen[INDEX_WIDTH-1:0]);

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      reissue_offer_valid <= 1'b0;
      reissue_offer_walk <= '0;
      read_offer_valid <= 1'b0;
      read_offer_walk <= '0;
    end else begin
      reissue_offer_valid <= reissue_any;
      reissue_offer_walk <= reissue_first;
      read_offer_valid <= read_any;
      read_offer_walk <= read_first;
    end
  end

  // Checks of the fill and slot protocol
  always_ff @(posedge clk) begin
    if (rst_sync_n) begin
      assert (!(l0_valid && reissue_stage_valid[2]));
      assert (!(fill_accept && fill_full));
      assert (!(port_read && fill_beat != 2'd0 && fill_walk == read_offer_walk));
    end
  end

endmodule
