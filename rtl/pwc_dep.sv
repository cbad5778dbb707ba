// Dependency updates and shootdown mask

module pwc_dep (
  input  logic        clk,
  input  logic        rst_sync_n,
  input  logic        scan_en,

  // snoop hit or eviction, one edge ahead of its shootdown read
  input  logic        s2_hit,
  input  logic [5:0]  s2_set,
  input  logic [1:0]  s2_way,
  input  logic        evict_valid,
  input  logic        clear_valid,
  input  logic [7:0]  clear_row,

  // responses in L4, L5 and L6
  input  logic [7:0]  l4_row,
  input  logic        l5_live,
  input  logic [7:0]  l5_matches,
  input  logic [7:0]  l5_row,
  input  logic [5:0]  l5_l2_group,
  input  logic        l6_found,
  input  logic [7:0]  l6_row,
  input  logic [5:0]  l6_l2_group,

  // invalidation of all rows on enable
  input  logic        flush_clear,
  input  logic        flush_shootdown,

  // dependency macro
  output logic        dep_ce,
  output logic        dep_we,
  output logic [7:0]  dep_addr,
  output logic [63:0] dep_wdata,
  input  logic [63:0] dep_rdata,

  // shootdown port
  output logic        sd_valid,
  output logic [63:0] sd_mask
);

  // Pending groups of each row
  localparam int DEP_ROW_SLOTS = 2;
  localparam int DEP_SPARE_SLOTS = 2;
  localparam int ROWS = 256;

  logic [DEP_ROW_SLOTS-1:0] slot_valid [ROWS];
  logic [5:0]               slot_group [ROWS][DEP_ROW_SLOTS];
  logic [5:0]               push_groups [DEP_ROW_SLOTS];
  logic [ROWS-1:0]          imprecise;
  logic [ROWS-1:0]          spent;
  logic [ROWS-1:0]          row_pending;

  always_comb begin
    for (int row = 0; row < ROWS; row++) begin
      row_pending[row] = |slot_valid[row];
    end
  end

  // Shootdown read one edge ahead
  logic       sd_request;
  logic [7:0] sd_request_row;

  assign sd_request = s2_hit | evict_valid;
  assign sd_request_row = s2_hit ? {s2_set, s2_way} : clear_row;

  // Drain candidates, full rows first
  // A full row is taken out of turn, since its next new group needs a spare slot. After
  // DRAIN_SKIP_LIMIT drains out of turn the next one goes to the row in turn, so no pending
  // row waits more than DRAIN_WAIT_BOUND drain starts. A full row that is also the row in
  // turn counts as in turn, decided beside the row's choice rather than ahead of it.
  localparam int DRAIN_SKIP_LIMIT = 3;
  localparam int DRAIN_WAIT_BOUND = 257 * (DRAIN_SKIP_LIMIT + 1);

  logic [ROWS-1:0] row_full;

  always_comb begin
    for (int row = 0; row < ROWS; row++) begin
      row_full[row] = &slot_valid[row];
    end
  end

  // The turn, held decoded
  // turn_rows marks the positions at or after the turn's position in a block of 16, turn_block is the
  // turn's block and turn_after marks the blocks after it. The three change together, to the row after
  // the one drained, at each drain in turn. Held so, the turn reaches the choice of the candidate
  // through no compare. Held as a row number, it led the path with 27 levels of logic to the candidate
  // register, which missed setup at 1.111 ns by 46.3 ps at SS on release 1.3's layout (run 33).
  logic [15:0] turn_rows;
  logic [15:0] turn_block;
  logic [15:0] turn_after;

  // Find the first row of a set at or after the turn, in two levels of 16
  // The turn's block comes first of the blocks ahead of the turn, so the choice lies in it exactly when
  // it holds a row at or after the turn, and only then are the rows before the turn left out.
  function automatic logic [8:0] first_row(input logic [ROWS-1:0] rows, input logic [15:0] at_rows,
                                           input logic [15:0] at_block, input logic [15:0] after_blocks);
    logic [15:0] block_rows;
    logic [15:0] block_ahead;
    logic        turn_hit;
    logic [3:0]  block;
    logic        found;
    logic [15:0] chosen_rows;
    logic [3:0]  position;

    for (int index = 0; index < 16; index++) begin
      block_rows[index] = |rows[16*index +: 16];
      block_ahead[index] = (after_blocks[index] & block_rows[index])
                         | (at_block[index] & |(rows[16*index +: 16] & at_rows));
    end
    turn_hit = |(block_ahead & at_block);
    block = '0;
    found = 1'b0;
    for (int index = 15; index >= 0; index--) begin
      if (block_rows[index]) begin
        block = 4'(index);
        found = 1'b1;
      end
    end
    for (int index = 15; index >= 0; index--) begin
      if (block_ahead[index]) begin
        block = 4'(index);
      end
    end
    chosen_rows = rows[16*block +: 16];
    if (turn_hit) begin
      chosen_rows = chosen_rows & at_rows;
    end
    position = '0;
    for (int index = 15; index >= 0; index--) begin
      if (chosen_rows[index]) begin
        position = 4'(index);
      end
    end
    return {found, block, position};
  endfunction

  logic [1:0] drain_skips;
  logic [8:0] turn_choice;
  logic [8:0] full_choice;
  logic       take_full;
  logic       candidate_valid;
  logic [7:0] candidate_row;
  logic       candidate_in_turn;

  assign turn_choice = first_row(row_pending, turn_rows, turn_block, turn_after);
  assign full_choice = first_row(row_full, turn_rows, turn_block, turn_after);
  assign take_full = full_choice[8] & (drain_skips != 2'(DRAIN_SKIP_LIMIT));

  // Drain state
  logic        drain_start;
  logic        drain_read;
  logic [7:0]  drain_row;
  logic [DEP_ROW_SLOTS-1:0] drain_slot_valid;
  logic [5:0]  drain_slot_group [DEP_ROW_SLOTS];
  logic [63:0] drain_merge;
  logic [63:0] drain_spare_bits;
  logic        drain_pending;
  logic [63:0] drain_data;
  logic [63:0] drain_value;
  logic        clear_pending;
  logic [7:0]  clear_pending_row;

  assign drain_value = dep_rdata | drain_merge | drain_spare_bits;
  assign drain_start = candidate_valid & row_pending[candidate_row] & ~sd_request & ~clear_pending & ~clear_valid & ~drain_read & ~drain_pending & ~flush_clear;

  // Merge of the pending groups of one row
  // The drain and the S3 register take the row's slots as they are, valid bits and groups, and
  // decode them to a mask after the edge, so the decode to 64 bits is off the path through the
  // 256-way row select.
  logic [7:0]               merge_row;
  logic [DEP_ROW_SLOTS-1:0] merge_valid;
  logic [5:0]               merge_groups [DEP_ROW_SLOTS];
  logic                     merge_remove;

  // The snoop hit comes last, since it is the latest of the three choices.
  assign merge_row = s2_hit ? {s2_set, s2_way} : (evict_valid ? clear_row : candidate_row);
  assign merge_valid = slot_valid[merge_row];
  assign merge_remove = sd_request | drain_start;

  always_comb begin
    for (int slot = 0; slot < DEP_ROW_SLOTS; slot++) begin
      merge_groups[slot] = slot_group[merge_row][slot];
    end
  end

  // Groups that the drain took, as a mask
  always_comb begin
    drain_merge = '0;
    for (int slot = 0; slot < DEP_ROW_SLOTS; slot++) begin
      if (drain_slot_valid[slot]) begin
        drain_merge[drain_slot_group[slot]] = 1'b1;
      end
    end
  end

  // Shootdown stages
  logic        s3_valid;
  logic [7:0]  s3_row;
  logic [DEP_ROW_SLOTS-1:0] s3_slot_valid;
  logic [5:0]  s3_slot_group [DEP_ROW_SLOTS];
  logic        s3_l6_hit;
  logic [5:0]  s3_l6_group;
  logic [63:0] s3_merge;
  logic        s3_imprecise;
  logic        s3_cleared;
  logic [63:0] s3_drain_bits;
  logic [DEP_SPARE_SLOTS-1:0] s3_spare_valid;
  logic [5:0]  s3_spare_group [DEP_SPARE_SLOTS];
  logic        s4_valid;
  logic [7:0]  s4_row;
  logic [63:0] s4_mask;

  // Drain write cancelled when the shootdown reads its row
  logic drain_read_cancel;
  logic drain_pending_cancel;

  assign drain_read_cancel = drain_read & sd_request & (drain_row == sd_request_row);
  assign drain_pending_cancel = drain_pending & sd_request & (drain_row == sd_request_row);

  // Response pushes, those a shootdown already covers are dropped
  logic                     push_covered;
  logic [DEP_ROW_SLOTS-1:0] push_valid;
  logic                     push_duplicate;
  logic                     push_free;
  logic [DEP_ROW_SLOTS-1:0] push_slot;
  logic                     push_insert;
  logic                     push_overflow;

  assign push_covered = (sd_request & (sd_request_row == l6_row)) | (s3_valid & (s3_row == l6_row)) | (s4_valid & (s4_row == l6_row));

  // Pending slots and imprecise flag of the L6 row, read one cycle ahead from the L5 row
  // This cycle's updates to that row are passed through, so no L6 decision waits on a
  // 256-way row select. The updates keep the order of the registers' own: a merge or a
  // clear empties the row, then a push fills it; an overflow sets the flag, then a
  // shootdown read or a clear resets it.
  logic [DEP_ROW_SLOTS-1:0] l6_slot_valid;
  logic                     l6_imprecise;
  logic [DEP_ROW_SLOTS-1:0] l5_slot_next;
  logic                     l5_imprecise_next;

  always_comb begin
    l5_slot_next = slot_valid[l5_row];
    if (merge_remove && merge_row == l5_row) begin
      l5_slot_next = '0;
    end
    if (clear_valid && clear_row == l5_row) begin
      l5_slot_next = '0;
    end
    if (push_insert && l6_row == l5_row) begin
      l5_slot_next = (merge_remove && merge_row == l6_row) ? push_slot : (push_valid | push_slot);
    end
    l5_imprecise_next = imprecise[l5_row];
    if (push_overflow && l6_row == l5_row) begin
      l5_imprecise_next = 1'b1;
    end
    if (sd_request && sd_request_row == l5_row) begin
      l5_imprecise_next = 1'b0;
    end
    if (clear_valid && clear_row == l5_row) begin
      l5_imprecise_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n || flush_clear) begin
      l6_slot_valid <= '0;
      l6_imprecise <= 1'b0;
    end else begin
      l6_slot_valid <= l5_slot_next;
      l6_imprecise <= l5_imprecise_next;
    end
  end

  assign push_valid = l6_slot_valid;

  // Groups of the L6 row, read in two steps
  // The L4 row's four ways are read first, then the L5 row's way, so neither step waits on a
  // 256-way row select. Each step passes through this cycle's response, which loads its row's
  // groups. The read row follows the L4 row on every edge; whenever a response reaches L6, it
  // equals the L5 row that the response had (assertion below).
  logic [7:0] l5_read_row;
  logic [5:0] way_group [4][64][DEP_ROW_SLOTS];
  logic [5:0] l5_way_groups [4][DEP_ROW_SLOTS];
  logic [5:0] l6_groups [DEP_ROW_SLOTS];

  for (genvar way = 0; way < 4; way++) begin : g_way
    for (genvar set = 0; set < 64; set++) begin : g_set
      for (genvar slot = 0; slot < DEP_ROW_SLOTS; slot++) begin : g_slot
        assign way_group[way][set][slot] = slot_group[4*set + way][slot];
      end
    end
  end

  always_ff @(posedge clk) begin
    l5_read_row <= l4_row;
    for (int way = 0; way < 4; way++) begin
      for (int slot = 0; slot < DEP_ROW_SLOTS; slot++) begin
        if (l6_found && l6_row == {l4_row[7:2], 2'(way)}) begin
          l5_way_groups[way][slot] <= push_groups[slot];
        end else begin
          l5_way_groups[way][slot] <= way_group[way][l4_row[7:2]][slot];
        end
      end
    end
    for (int slot = 0; slot < DEP_ROW_SLOTS; slot++) begin
      if (l6_found && l6_row == l5_read_row) begin
        l6_groups[slot] <= push_groups[slot];
      end else begin
        l6_groups[slot] <= l5_way_groups[l5_read_row[1:0]][slot];
      end
    end
  end

  always_comb begin
    push_duplicate = 1'b0;
    push_free = 1'b0;
    push_slot = '0;
    for (int slot = DEP_ROW_SLOTS - 1; slot >= 0; slot--) begin
      if (push_valid[slot] && l6_groups[slot] == l6_l2_group) begin
        push_duplicate = 1'b1;
      end
      if (!push_valid[slot]) begin
        push_free = 1'b1;
        push_slot = '0;
        push_slot[slot] = 1'b1;
      end
    end
  end

  // Spare slots, shared by all rows
  // A new group for a full row waits in a spare slot instead of flagging the row. The drain
  // takes its row's spare slots at its read, one edge after the row's own slots, so a group
  // that reaches the row at the drain's start is kept too. Every spare slot's row is full
  // or in that read (assertion below).
  logic [DEP_SPARE_SLOTS-1:0] spare_valid;
  logic [7:0]                 spare_row [DEP_SPARE_SLOTS];
  logic [5:0]                 spare_group [DEP_SPARE_SLOTS];
  logic                       spare_duplicate;
  logic                       spare_free;
  logic [DEP_SPARE_SLOTS-1:0] spare_slot;
  logic                       spare_insert;
  logic [DEP_SPARE_SLOTS-1:0] spare_read_hit;
  logic [DEP_SPARE_SLOTS-1:0] spare_drain_hit;
  logic [DEP_SPARE_SLOTS-1:0] spare_clear_hit;
  logic                       push_new;

  always_comb begin
    spare_duplicate = 1'b0;
    spare_free = 1'b0;
    spare_slot = '0;
    for (int spare = DEP_SPARE_SLOTS - 1; spare >= 0; spare--) begin
      if (spare_valid[spare] && spare_row[spare] == l6_row && spare_group[spare] == l6_l2_group) begin
        spare_duplicate = 1'b1;
      end
      if (!spare_valid[spare]) begin
        spare_free = 1'b1;
        spare_slot = '0;
        spare_slot[spare] = 1'b1;
      end
    end
  end

  assign push_new = l6_found & ~push_covered & ~l6_imprecise & ~push_duplicate & ~flush_clear;
  assign push_insert = push_new & push_free;
  assign spare_insert = push_new & ~push_free & ~spare_duplicate & spare_free;
  assign push_overflow = push_new & ~push_free & ~spare_duplicate & ~spare_free;

  // Take the spare slots of the row that a shootdown reads, a drain reads or a fill clears
  always_comb begin
    for (int spare = 0; spare < DEP_SPARE_SLOTS; spare++) begin
      spare_read_hit[spare] = spare_valid[spare] &
                              (s2_hit ? spare_row[spare] == {s2_set, s2_way} : evict_valid & spare_row[spare] == clear_row);
      spare_drain_hit[spare] = spare_valid[spare] & drain_read & (spare_row[spare] == drain_row);
      spare_clear_hit[spare] = spare_valid[spare] & clear_valid & (spare_row[spare] == clear_row);
    end
  end

  always_comb begin
    drain_spare_bits = '0;
    for (int spare = 0; spare < DEP_SPARE_SLOTS; spare++) begin
      if (spare_drain_hit[spare]) begin
        drain_spare_bits[spare_group[spare]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n || flush_clear) begin
      spare_valid <= '0;
    end else begin
      spare_valid <= (spare_valid & ~(spare_read_hit | spare_drain_hit | spare_clear_hit)) | (spare_insert ? spare_slot : '0);
    end
  end

  always_ff @(posedge clk) begin
    for (int spare = 0; spare < DEP_SPARE_SLOTS; spare++) begin
      if (spare_insert && spare_slot[spare]) begin
        spare_row[spare] <= l6_row;
        spare_group[spare] <= l6_l2_group;
      end
    end
  end

  // Pending slots
  always_ff @(posedge clk) begin
    if (!rst_sync_n || flush_clear) begin
      for (int row = 0; row < ROWS; row++) begin
        slot_valid[row] <= '0;
      end
    end else begin
      if (merge_remove) begin
        slot_valid[merge_row] <= '0;
      end
      if (clear_valid) begin
        slot_valid[clear_row] <= '0;
      end
      if (push_insert) begin
        slot_valid[l6_row] <= (merge_remove && merge_row == l6_row) ? push_slot : (push_valid | push_slot);
      end
    end
  end

  // Groups of each row, written through the row's clock gate on every response to that row
  // The written groups leave out the push decision, which is too late for the 3,072 group
  // inputs: a response writes its group into the free slot that a push would take, and the
  // row's own groups back into the others. A free slot's group is read only once a push
  // has made the slot valid, and that push writes the slot's group in the same edge.
  always_comb begin
    for (int slot = 0; slot < DEP_ROW_SLOTS; slot++) begin
      push_groups[slot] = push_slot[slot] ? l6_l2_group : l6_groups[slot];
    end
  end

  for (genvar row = 0; row < ROWS; row++) begin : g_row
    logic row_load;
    logic row_clock;

    assign row_load = l6_found & (l6_row == 8'(row));

    pwc_clock_gate u_row_gate (
      .clk(clk),
      .enable(row_load | ~rst_sync_n),
      .scan_en(scan_en),
      .gclk(row_clock)
    );

    for (genvar slot = 0; slot < DEP_ROW_SLOTS; slot++) begin : g_slot
      logic [5:0] group_stored;

      always_ff @(posedge row_clock) begin
        group_stored <= push_groups[slot];
      end

      assign slot_group[row][slot] = group_stored;
    end
  end

  // The row after the candidate, decoded as the turn is held
  logic [7:0]  next_turn;
  logic [15:0] next_turn_rows;
  logic [15:0] next_turn_block;
  logic [15:0] next_turn_after;

  assign next_turn = candidate_row + 8'd1;

  always_comb begin
    for (int index = 0; index < 16; index++) begin
      next_turn_rows[index] = 4'(index) >= next_turn[3:0];
      next_turn_block[index] = 4'(index) == next_turn[7:4];
      next_turn_after[index] = 4'(index) > next_turn[7:4];
    end
  end

  // Candidate register
  // At reset the turn is row 0.
  always_ff @(posedge clk) begin
    if (!rst_sync_n || flush_clear) begin
      candidate_valid <= 1'b0;
      candidate_row <= '0;
      candidate_in_turn <= 1'b1;
      turn_rows <= '1;
      turn_block <= 16'h0001;
      turn_after <= 16'hfffe;
      drain_skips <= '0;
    end else begin
      candidate_valid <= turn_choice[8] & ~drain_start;
      candidate_row <= take_full ? full_choice[7:0] : turn_choice[7:0];
      candidate_in_turn <= ~take_full | (full_choice[7:0] == turn_choice[7:0]);
      if (drain_start && candidate_in_turn) begin
        turn_rows <= next_turn_rows;
        turn_block <= next_turn_block;
        turn_after <= next_turn_after;
        drain_skips <= '0;
      end
      if (drain_start && !candidate_in_turn) begin
        drain_skips <= drain_skips + 2'd1;
      end
    end
  end

  // Imprecise flags, one per row
  always_ff @(posedge clk) begin
    if (!rst_sync_n || flush_clear) begin
      imprecise <= '0;
    end else begin
      if (push_overflow) begin
        imprecise[l6_row] <= 1'b1;
      end
      if (sd_request) begin
        imprecise[sd_request_row] <= 1'b0;
      end
      if (clear_valid) begin
        imprecise[clear_row] <= 1'b0;
      end
    end
  end

  // Rows whose bits a snoop shootdown has sent, until a fill clears the row.
  // A fill that chose the line as victim before the invalidate was written must not send them again.
  always_ff @(posedge clk) begin
    if (!rst_sync_n || flush_clear) begin
      spent <= '0;
    end else begin
      if (s2_hit) begin
        spent[sd_request_row] <= 1'b1;
      end
      if (clear_valid) begin
        spent[clear_row] <= 1'b0;
      end
    end
  end

  // Dependency macro port, shootdown reads first, then clears, then the drain
  logic drain_write_now;
  logic pending_write_now;
  logic clear_write_now;

  assign clear_write_now = clear_pending & ~sd_request;
  assign drain_write_now = drain_read & ~sd_request & ~clear_pending;
  assign pending_write_now = drain_pending & ~sd_request & ~clear_pending;

  always_comb begin
    dep_ce = 1'b0;
    dep_we = 1'b0;
    dep_addr = candidate_row;
    dep_wdata = '0;
    if (sd_request) begin
      dep_ce = 1'b1;
      dep_addr = sd_request_row;
    end else if (clear_pending) begin
      dep_ce = 1'b1;
      dep_we = 1'b1;
      dep_addr = clear_pending_row;
    end else if (drain_read) begin
      dep_ce = 1'b1;
      dep_we = 1'b1;
      dep_addr = drain_row;
      dep_wdata = drain_value;
    end else if (drain_pending) begin
      dep_ce = 1'b1;
      dep_we = 1'b1;
      dep_addr = drain_row;
      dep_wdata = drain_data;
    end else if (drain_start) begin
      dep_ce = 1'b1;
    end
  end

  // Drain and clear control
  always_ff @(posedge clk) begin
    if (!rst_sync_n || flush_clear) begin
      drain_read <= 1'b0;
      drain_row <= '0;
      drain_slot_valid <= '0;
      for (int slot = 0; slot < DEP_ROW_SLOTS; slot++) begin
        drain_slot_group[slot] <= '0;
      end
      drain_pending <= 1'b0;
      drain_data <= '0;
      clear_pending <= 1'b0;
      clear_pending_row <= '0;
    end else begin
      drain_read <= drain_start;
      if (drain_start) begin
        drain_row <= candidate_row;
        drain_slot_valid <= merge_valid;
        for (int slot = 0; slot < DEP_ROW_SLOTS; slot++) begin
          drain_slot_group[slot] <= merge_groups[slot];
        end
      end
      if (drain_read && !drain_write_now && !drain_read_cancel) begin
        drain_pending <= 1'b1;
        drain_data <= drain_value;
      end
      if (pending_write_now || drain_pending_cancel) begin
        drain_pending <= 1'b0;
      end
      if (clear_valid) begin
        clear_pending <= 1'b1;
        clear_pending_row <= clear_row;
      end else if (clear_write_now) begin
        clear_pending <= 1'b0;
      end
    end
  end

  // Responses taken by a shootdown read
  // Two reads of one row can come within two cycles (the victim read of an eviction, then the snoop
  // of the line filled into the row), and each takes the row's L5 and L6 responses by row. A response
  // that one read takes is therefore marked from L5 to L6 and taken by no other read, and where both
  // could take an L6 response in one cycle the older read does. The mark leaves out the late matches,
  // since it is read only with the L6 found flag.
  logic l6_taken;
  logic l6_taken_now;

  assign l6_taken_now = s3_valid & (l6_row == s3_row);

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      l6_taken <= 1'b0;
    end else begin
      l6_taken <= s3_valid & (l5_row == s3_row);
    end
  end

  // S3 register of the row read
  // A row whose fill clear still waits, or whose bits a snoop shootdown already sent, reads as zero.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      s3_valid <= 1'b0;
      s3_row <= '0;
      s3_slot_valid <= '0;
      for (int slot = 0; slot < DEP_ROW_SLOTS; slot++) begin
        s3_slot_group[slot] <= '0;
      end
      s3_l6_hit <= 1'b0;
      s3_l6_group <= '0;
      s3_imprecise <= 1'b0;
      s3_cleared <= 1'b0;
      s3_drain_bits <= '0;
      s3_spare_valid <= '0;
      for (int spare = 0; spare < DEP_SPARE_SLOTS; spare++) begin
        s3_spare_group[spare] <= '0;
      end
    end else begin
      s3_valid <= sd_request;
      s3_row <= sd_request_row;
      s3_slot_valid <= merge_valid;
      for (int slot = 0; slot < DEP_ROW_SLOTS; slot++) begin
        s3_slot_group[slot] <= merge_groups[slot];
      end
      s3_l6_hit <= l6_found & ~l6_taken & ~l6_taken_now & (l6_row == sd_request_row);
      s3_l6_group <= l6_l2_group;
      s3_imprecise <= imprecise[sd_request_row];
      s3_cleared <= (clear_pending & (clear_pending_row == sd_request_row)) | spent[sd_request_row];
      s3_spare_valid <= spare_read_hit;
      for (int spare = 0; spare < DEP_SPARE_SLOTS; spare++) begin
        s3_spare_group[spare] <= spare_group[spare];
      end
      s3_drain_bits <= '0;
      if (drain_read_cancel) begin
        s3_drain_bits <= drain_value;
      end
      if (drain_pending_cancel) begin
        s3_drain_bits <= drain_data;
      end
    end
  end

  // Groups of the S3 row, as a mask, with the group of a response that reached L6 at the read
  always_comb begin
    s3_merge = '0;
    for (int slot = 0; slot < DEP_ROW_SLOTS; slot++) begin
      if (s3_slot_valid[slot]) begin
        s3_merge[s3_slot_group[slot]] = 1'b1;
      end
    end
    for (int spare = 0; spare < DEP_SPARE_SLOTS; spare++) begin
      if (s3_spare_valid[spare]) begin
        s3_merge[s3_spare_group[spare]] = 1'b1;
      end
    end
    if (s3_l6_hit) begin
      s3_merge[s3_l6_group] = 1'b1;
    end
  end

  // S4, the mask with responses still in the pipeline
  // The entry compares' matches arrive last, from across the die, so the L5 response's bit is
  // registered as its group and one hit flag, which its found flag, taken here from the matches,
  // gates. The S4 mask is formed from these registers.
  logic [63:0] early_bits;
  logic [63:0] s4_early;
  logic        s4_late_hit;
  logic [5:0]  s4_late_group;
  logic        l5_found_here;

  always_comb begin
    early_bits = s3_cleared ? '0 : dep_rdata;
    early_bits = early_bits | s3_merge | s3_drain_bits;
    if (l6_found && !l6_taken && l6_row == s3_row) begin
      early_bits[l6_l2_group] = 1'b1;
    end
  end

  assign l5_found_here = l5_live & (|l5_matches);

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      s4_valid <= 1'b0;
      s4_row <= '0;
      s4_early <= '0;
      s4_late_hit <= 1'b0;
      s4_late_group <= '0;
    end else begin
      s4_valid <= s3_valid;
      s4_row <= s3_row;
      s4_early <= !s3_valid ? '0 : s3_imprecise ? '1 : early_bits;
      s4_late_hit <= s3_valid & ~s3_imprecise & (l5_row == s3_row) & l5_found_here;
      s4_late_group <= l5_l2_group;
    end
  end

  always_comb begin
    s4_mask = s4_early;
    if (s4_late_hit) begin
      s4_mask[s4_late_group] = 1'b1;
    end
  end

  // S5, the shootdown port, with the all-groups shootdown of an enable
  logic flush_shootdown_pending;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      flush_shootdown_pending <= 1'b0;
      sd_valid <= 1'b0;
      sd_mask <= '0;
    end else begin
      flush_shootdown_pending <= flush_shootdown;
      sd_valid <= (|s4_mask) | flush_shootdown_pending;
      sd_mask <= flush_shootdown_pending ? '1 : s4_mask;
    end
  end

  // Count the drain starts that each pending row has waited, for the assertion below
  // Synthesis drops these counters, since only the assertion reads them.
  logic [10:0] row_wait [ROWS];

  always_ff @(posedge clk) begin
    for (int row = 0; row < ROWS; row++) begin
      if (!rst_sync_n || flush_clear || !row_pending[row] || (merge_remove && merge_row == 8'(row)) ||
          (clear_valid && clear_row == 8'(row))) begin
        row_wait[row] <= '0;
      end else if (drain_start) begin
        row_wait[row] <= row_wait[row] + 11'd1;
      end
    end
  end

  // Shootdown reads never meet, a live L5 response's row is the row that the L6 groups are read for,
  // and no row waits more than DRAIN_WAIT_BOUND drain starts
  always_ff @(posedge clk) begin
    if (rst_sync_n) begin
      assert (!(s2_hit && evict_valid));
      assert (!l5_live || l5_read_row == l5_row);
      for (int row = 0; row < ROWS; row++) begin
        assert (row_wait[row] < 11'(DRAIN_WAIT_BOUND));
      end
      for (int spare = 0; spare < DEP_SPARE_SLOTS; spare++) begin
        assert (!spare_valid[spare] || row_full[spare_row[spare]] || (drain_read && drain_row == spare_row[spare]));
      end
    end
  end

endmodule
