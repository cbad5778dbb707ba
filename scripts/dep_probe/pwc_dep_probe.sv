// Dependency drain probe

module pwc_dep_probe (
  input logic       clk,
  input logic       rst_sync_n,
  input logic       flush_clear,
  input logic       l6_found,
  input logic       push_insert,
  input logic       push_overflow,
  input logic       push_duplicate,
  input logic       push_covered,
  input logic       l6_imprecise,
  input logic [7:0] l6_row,
  input logic       drain_start,
  input logic [1:0] merge_valid,
  input logic       candidate_valid,
  input logic [7:0] candidate_row,
  input logic       sd_request,
  input logic       clear_valid,
  input logic       clear_pending,
  input logic       drain_read,
  input logic       drain_pending,
  input logic       clear_write_now,
  input logic       drain_write_now,
  input logic       pending_write_now,
  input logic [255:0] row_pending,
  input logic [1:0] slot_valid [256]
);

  longint cycles, window_cycles;
  longint found, inserts, overflows, duplicates, covered, flagged;
  longint rows_one_sum, rows_two_sum, rows_one_max, rows_two_max;
  longint drains, merge_count [3];
  longint port_sd, port_clear, port_drain_write, port_drain_read, port_idle;
  longint blocked_sd, blocked_clear, blocked_drain, no_candidate;
  longint full_waits, full_wait_sum, full_wait_max;
  longint pend_waits, pend_wait_sum, pend_wait_max;
  longint overflow_wait_sum, overflow_wait_max;
  longint full_wait_hist [8];
  longint full_since [256];
  longint pend_since [256];
  logic [1:0] prev_valid [256];

  // Start every count at zero
  initial begin
    cycles = 0; window_cycles = 0; found = 0; inserts = 0; overflows = 0; duplicates = 0; covered = 0; flagged = 0;
    rows_one_sum = 0; rows_two_sum = 0; rows_one_max = 0; rows_two_max = 0; drains = 0;
    port_sd = 0; port_clear = 0; port_drain_write = 0; port_drain_read = 0; port_idle = 0;
    blocked_sd = 0; blocked_clear = 0; blocked_drain = 0; no_candidate = 0;
    full_waits = 0; full_wait_sum = 0; full_wait_max = 0; pend_waits = 0; pend_wait_sum = 0; pend_wait_max = 0;
    overflow_wait_sum = 0; overflow_wait_max = 0;
    foreach (merge_count[i]) merge_count[i] = 0;
    foreach (full_wait_hist[i]) full_wait_hist[i] = 0;
    foreach (prev_valid[i]) prev_valid[i] = 0;
  end

  // Count in the bench's measuring window only
  always @(posedge clk) begin
    if (rst_sync_n && !flush_clear && pwc_tb.window_open) begin
      int one, two;
      longint wait_cycles;
      cycles++;
      found += l6_found;
      inserts += push_insert;
      overflows += push_overflow;
      duplicates += l6_found & push_duplicate & ~push_covered & ~l6_imprecise;
      covered += l6_found & push_covered;
      flagged += l6_found & l6_imprecise & ~push_covered;
      one = 0; two = 0;
      for (int row = 0; row < 256; row++) begin
        if ($countones(slot_valid[row]) == 1) one++;
        if ($countones(slot_valid[row]) == 2) two++;
      end
      rows_one_sum += one; rows_two_sum += two;
      if (one > rows_one_max) rows_one_max = one;
      if (two > rows_two_max) rows_two_max = two;
      if (drain_start) begin
        drains++;
        merge_count[$countones(merge_valid)]++;
      end
      if (sd_request) port_sd++;
      else if (clear_write_now) port_clear++;
      else if (drain_write_now || pending_write_now) port_drain_write++;
      else if (drain_start) port_drain_read++;
      else port_idle++;
      if (!drain_start) begin
        if (!(candidate_valid && row_pending[candidate_row]) && |row_pending) no_candidate++;
        else if (candidate_valid && row_pending[candidate_row]) begin
          if (sd_request) blocked_sd++;
          else if (clear_pending || clear_valid) blocked_clear++;
          else blocked_drain++;
        end
      end
      for (int row = 0; row < 256; row++) begin
        if (slot_valid[row] == 2'b11 && prev_valid[row] != 2'b11) full_since[row] = cycles;
        if (slot_valid[row] != 2'b11 && prev_valid[row] == 2'b11) begin
          wait_cycles = cycles - full_since[row];
          full_waits++; full_wait_sum += wait_cycles;
          if (wait_cycles > full_wait_max) full_wait_max = wait_cycles;
          full_wait_hist[wait_cycles < 4 ? 0 : wait_cycles < 8 ? 1 : wait_cycles < 16 ? 2 : wait_cycles < 32 ? 3 :
                         wait_cycles < 64 ? 4 : wait_cycles < 128 ? 5 : wait_cycles < 256 ? 6 : 7]++;
        end
        if (slot_valid[row] != 0 && prev_valid[row] == 0) pend_since[row] = cycles;
        if (slot_valid[row] == 0 && prev_valid[row] != 0) begin
          wait_cycles = cycles - pend_since[row];
          pend_waits++; pend_wait_sum += wait_cycles;
          if (wait_cycles > pend_wait_max) pend_wait_max = wait_cycles;
        end
        prev_valid[row] = slot_valid[row];
      end
    end
  end

  // Time each overflow from the cycle its row filled
  always @(posedge clk) begin
    if (rst_sync_n && !flush_clear && pwc_tb.window_open && push_overflow) begin
      longint wait_cycles;
      wait_cycles = cycles - full_since[l6_row];
      overflow_wait_sum += wait_cycles;
      if (wait_cycles > overflow_wait_max) overflow_wait_max = wait_cycles;
    end
  end

  // Print the figures
  final begin
    $display("PROBE window cycles %0d", cycles);
    $display("PROBE found responses %0d (%.3f a cycle): pushed %0d, duplicate %0d, covered by a shootdown %0d, row already flagged %0d, overflow %0d, the rest (spare slots) %0d",
             found, real'(found) / cycles, inserts, duplicates, covered, flagged, overflows,
             found - inserts - duplicates - covered - flagged - overflows);
    $display("PROBE rows with one slot: mean %.1f max %0d; with two: mean %.1f max %0d",
             real'(rows_one_sum) / cycles, rows_one_max, real'(rows_two_sum) / cycles, rows_two_max);
    $display("PROBE drains %0d (%.3f a cycle), merging 0/1/2 groups: %0d %0d %0d", drains, real'(drains) / cycles,
             merge_count[0], merge_count[1], merge_count[2]);
    $display("PROBE macro cycles: shootdown read %0d, row clear %0d, drain write %0d, drain read %0d, idle %0d",
             port_sd, port_clear, port_drain_write, port_drain_read, port_idle);
    $display("PROBE cycles with a row pending and no drain start: no live candidate %0d, shootdown read %0d, row clear %0d, drain in progress %0d",
             no_candidate, blocked_sd, blocked_clear, blocked_drain);
    $display("PROBE full row waits %0d: mean %.1f max %0d; <4 %0d, <8 %0d, <16 %0d, <32 %0d, <64 %0d, <128 %0d, <256 %0d, more %0d",
             full_waits, full_waits ? real'(full_wait_sum) / full_waits : 0.0, full_wait_max,
             full_wait_hist[0], full_wait_hist[1], full_wait_hist[2], full_wait_hist[3], full_wait_hist[4],
             full_wait_hist[5], full_wait_hist[6], full_wait_hist[7]);
    $display("PROBE pending row waits %0d: mean %.1f max %0d", pend_waits, pend_waits ? real'(pend_wait_sum) / pend_waits : 0.0,
             pend_wait_max);
    $display("PROBE overflows %0d: mean wait since the row filled %.1f max %0d", overflows,
             overflows ? real'(overflow_wait_sum) / overflows : 0.0, overflow_wait_max);
  end

endmodule

bind pwc_dep pwc_dep_probe u_probe (.*);
