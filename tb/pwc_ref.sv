// Reference model of the page-table walk cache

import pwc_bench_pkg::*;

class pwc_ref;

  // reporting
  longint now;
  int errors;
  int error_limit;
  bit trace;

  // random source
  bit [63:0] random_state;

  // page table versions, keyed by {group, version}
  line_t version_content[bit [72:0]];
  longint version_start[bit [72:0]];
  int version_count[group_t];
  group_t planned_group[$];
  int planned_slot[$];
  bit [127:0] planned_entry[$];

  // configuration snapshots taken at every register change
  config_t snapshots[$];
  int fence_index;

  // walks by request id
  bit walk_active[64];
  translation_t walk_translation[64];
  bit [5:0] walk_l2_group[64];
  longint walk_accept[64];
  int walk_config_low[64];
  int walk_config_high[64];
  int outstanding;

  // line history
  longint last_read[group_t];
  longint last_snoop[group_t];
  longint last_snoop_hit[group_t];
  longint set_last_fill[64];
  bit [63:0] pending_bits[group_t];
  bit [63:0] carried_bits[group_t];
  bit [63:0] doubtful_bits[group_t];
  int residency[group_t];
  bit line_known[group_t];
  group_t set_lines[64][$];
  bit read_open[group_t];

  // snoops awaiting their deadlines
  group_t snoop_line[$];
  longint snoop_prior[$];
  longint snoop_edge[$];
  bit [63:0] snoop_watch[$];

  // L2 TLB copies as the earliest response edge per set group and line
  longint l2_copy[64][group_t];

  // enable invalidation
  bit flush_window;
  bit flush_seen;
  int responses_since_flush;
  int fills_since_flush;

  // logs for directed cases
  longint log_response_edge[$];
  group_t log_response_line[$];
  bit [5:0] log_response_group[$];
  longint log_shootdown_edge[$];
  bit [63:0] log_shootdown_mask[$];
  longint log_read_edge[$];
  group_t log_read_line[$];
  longint log_snoop_edge[$];
  group_t log_snoop_line[$];

  // figures and counts
  int hit_latency_max;
  int primary_hits_measured;
  int shootdown_latency_max;
  int imprecise_shootdowns;
  int merged_shootdowns;
  int repeated_shootdowns;
  int shootdowns;
  int precise_masks;
  int precise_mask_groups;
  int imprecise_owed_groups;
  int flushes;
  int accepted;
  int responses;
  int found_responses;
  int fills_total;
  int fill_writes_min;
  int snoops_accepted;
  int snoop_hits_definite;
  int snoop_hits_maybe;
  int secondary_walks;
  int reruns;
  bit need_fill_write[group_t];

  function new(bit [63:0] seed);
    random_state = seed ^ 64'h9E37_79B9_7F4A_7C15;
    if (random_state == 0) random_state = 64'h1;
    now = 0;
    errors = 0;
    error_limit = 20;
    trace = 1'b0;
    fence_index = 0;
    outstanding = 0;
    for (int i = 0; i < 64; i++) begin
      walk_active[i] = 1'b0;
      set_last_fill[i] = -1000;
    end
    flush_window = 1'b0;
    flush_seen = 1'b0;
    responses_since_flush = 0;
    fills_since_flush = 0;
    hit_latency_max = 0;
    primary_hits_measured = 0;
    shootdown_latency_max = 0;
    imprecise_shootdowns = 0;
    merged_shootdowns = 0;
    repeated_shootdowns = 0;
    shootdowns = 0;
    precise_masks = 0;
    precise_mask_groups = 0;
    imprecise_owed_groups = 0;
    flushes = 0;
    clear_counts();
  endfunction

  // report a fault
  function void fail(string message);
    errors++;
    $display("[%0d] ERROR %s", now, message);
    if (errors >= error_limit) begin
      $display("too many errors, stopping");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // draw random numbers
  function bit [63:0] random64();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function int unsigned below(int unsigned limit);
    if (limit == 0) return 0;
    return int'(random64() % 64'(limit));
  endfunction

  function bit chance(int unsigned percent);
    return below(100) < percent;
  endfunction

  // clear the counts that the core reset clears
  function void clear_counts();
    accepted = 0;
    responses = 0;
    found_responses = 0;
    fills_total = 0;
    fill_writes_min = 0;
    snoops_accepted = 0;
    snoop_hits_definite = 0;
    snoop_hits_maybe = 0;
    secondary_walks = 0;
    reruns = 0;
  endfunction

  // page table access
  function bit [72:0] version_key(group_t g, int v);
    return {g, 16'(v)};
  endfunction

  function void ensure(group_t g);
    line_t junk;
    if (version_count.exists(g)) return;
    // fill a group nobody wrote with entries that match no request
    for (int i = 0; i < 8; i++) begin
      junk[i] = {random64(), random64()};
      junk[i][63] = 1'b0;
    end
    version_content[version_key(g, 0)] = junk;
    version_start[version_key(g, 0)] = -1000000;
    version_count[g] = 1;
  endfunction

  function line_t latest(group_t g);
    ensure(g);
    return version_content[version_key(g, version_count[g] - 1)];
  endfunction

  // change the newest version in place, for set-up before any walk reads it
  function void write_entry(group_t g, int slot, bit [127:0] entry);
    line_t content;
    content = latest(g);
    content[slot] = entry;
    version_content[version_key(g, version_count[g] - 1)] = content;
  endfunction

  function void clear_group(group_t g);
    for (int i = 0; i < 8; i++) begin
      write_entry(g, i, {random64(), random64() & ~64'h8000_0000_0000_0001});
    end
  endfunction

  // entry that the next store to a group writes, for directed cases
  function void plan_store(group_t g, int slot, bit [127:0] entry);
    planned_group.push_back(g);
    planned_slot.push_back(slot);
    planned_entry.push_back(entry);
  endfunction

  // store to a group
  // Give every entry new translation data and sometimes flip one valid bit, so that old and new content differ.
  function void store(group_t g, longint at);
    line_t content;
    int slot;
    content = latest(g);
    for (int i = 0; i < 8; i++) begin
      content[i][127:64] = random64();
    end
    if (chance(25)) begin
      slot = int'(below(8));
      content[slot][0] = ~content[slot][0];
    end
    for (int i = 0; i < planned_group.size(); i++) begin
      if (planned_group[i] == g) begin
        content[planned_slot[i]] = planned_entry[i];
        planned_group.delete(i);
        planned_slot.delete(i);
        planned_entry.delete(i);
        break;
      end
    end
    version_content[version_key(g, version_count[g])] = content;
    version_start[version_key(g, version_count[g])] = at;
    version_count[g]++;
  endfunction

  // translations
  function translation_t new_translation(config_t c, bit [38:0] index);
    translation_t t;
    bit [38:0] hash;
    t.vsid = 39'(random64());
    t.page = 19'(random64());
    hash = t.vsid ^ {20'b0, t.page};
    t.vsid = t.vsid ^ ((hash ^ index) & table_mask(c.size));
    t.avpn = 57'(random64());
    t.avpn[56] = 1'b1;
    return t;
  endfunction

  function void install(config_t c, translation_t t, bit secondary, int slot);
    group_t g;
    g = secondary ? secondary_group(c, t) : primary_group(c, t);
    write_entry(g, slot, make_entry(1'b1, secondary, t.avpn, random64()));
  endfunction

  // entries that must not match
  function void install_decoy(config_t c, translation_t t, bit secondary, int slot, int kind);
    group_t g;
    bit [56:0] avpn;
    int flip;
    g = secondary ? secondary_group(c, t) : primary_group(c, t);
    avpn = t.avpn;
    case (kind)
      0: write_entry(g, slot, make_entry(1'b0, secondary, avpn, random64()));
      1: write_entry(g, slot, make_entry(1'b1, ~secondary, avpn, random64()));
      default: begin
        flip = int'(below(56));
        avpn[flip] ^= 1'b1;
        write_entry(g, slot, make_entry(1'b1, secondary, avpn, random64()));
      end
    endcase
  endfunction

  // configuration snapshots
  function void add_snapshot(config_t c);
    snapshots.push_back(c);
  endfunction

  function void fence();
    fence_index = snapshots.size() - 1;
  endfunction

  function config_t current_config();
    return snapshots[snapshots.size() - 1];
  endfunction

  // line bookkeeping
  function void know_line(group_t g);
    if (line_known.exists(g)) return;
    line_known[g] = 1'b1;
    pending_bits[g] = 0;
    carried_bits[g] = 0;
    doubtful_bits[g] = 0;
    residency[g] = ABSENT;
    last_read[g] = -1000;
    last_snoop[g] = -1000;
    last_snoop_hit[g] = -1000;
    read_open[g] = 1'b0;
    need_fill_write[g] = 0;
    set_lines[set_of(g)].push_back(g);
  endfunction

  // walk acceptance
  function void walk_accepted(bit [127:0] data, longint at);
    request_t r;
    r = data;
    if (walk_active[r.id]) begin
      fail($sformatf("bench issued id %0d twice", r.id));
    end
    walk_active[r.id] = 1'b1;
    walk_translation[r.id] = '{vsid: r.vsid, page: r.page, avpn: r.avpn};
    walk_l2_group[r.id] = r.l2_group;
    walk_accept[r.id] = at;
    walk_config_low[r.id] = fence_index;
    walk_config_high[r.id] = snapshots.size() - 1;
    outstanding++;
    accepted++;
    // a walk hashed while a snoop to its group is still in the pipeline may be rerun by it
    foreach (snoop_edge[i]) begin
      if (snoop_edge[i] >= at - 4 &&
          (primary_group(current_config(), walk_translation[r.id]) == snoop_line[i] ||
           secondary_group(current_config(), walk_translation[r.id]) == snoop_line[i])) begin
        reruns++;
        break;
      end
    end
  endfunction

  // versions that a response at this edge may be built from
  function void acceptable_versions(group_t g, longint at, ref int list[$]);
    int n;
    ensure(g);
    n = version_count[g];
    list.delete();
    for (int v = 0; v < n; v++) begin
      if (version_start[version_key(g, v)] >= at) continue;
      if (v == n - 1 || version_start[version_key(g, v + 1)] >= at - (STALE_GUARD - 1)) begin
        list.push_back(v);
      end
    end
  endfunction

  // check one response against the page table
  function int walk_response(bit [159:0] data, longint at);
    response_t rsp;
    translation_t t;
    config_t c;
    group_t p;
    group_t s;
    group_t source;
    group_t matched_primary;
    group_t matched_secondary;
    int primary_versions[$];
    int secondary_versions[$];
    int slot;
    bit matched;
    bit expected_found;
    bit expected_secondary;
    bit [2:0] expected_index;
    bit [127:0] expected_entry;
    string expected_text;
    rsp = data;
    responses++;
    if (!walk_active[rsp.id]) begin
      fail($sformatf("response for id %0d, which has no walk outstanding", rsp.id));
      return -1;
    end
    if (rsp.zero != 0) fail($sformatf("id %0d: response bits 159:139 are %0h, not zero", rsp.id, rsp.zero));
    t = walk_translation[rsp.id];
    matched = 1'b0;
    expected_text = "";
    for (int ci = walk_config_low[rsp.id]; ci <= walk_config_high[rsp.id] && !matched; ci++) begin
      c = snapshots[ci];
      if (!c.enable) continue;
      p = primary_group(c, t);
      s = secondary_group(c, t);
      acceptable_versions(p, at, primary_versions);
      acceptable_versions(s, at, secondary_versions);
      foreach (primary_versions[i]) begin
        if (matched) break;
        slot = matching_slot(version_content[version_key(p, primary_versions[i])], t.avpn, 1'b0);
        if (slot >= 0) begin
          expected_found = 1'b1;
          expected_secondary = 1'b0;
          expected_index = 3'(slot);
          expected_entry = version_content[version_key(p, primary_versions[i])][slot];
          if (rsp.found == expected_found && rsp.secondary == expected_secondary &&
              rsp.index == expected_index && rsp.entry == expected_entry) begin
            matched = 1'b1;
            source = p;
          end
          expected_text = $sformatf("found primary index %0d entry %h (group %h version %0d)",
                                    slot, expected_entry, p, primary_versions[i]);
        end else begin
          foreach (secondary_versions[j]) begin
            if (matched) break;
            slot = matching_slot(version_content[version_key(s, secondary_versions[j])], t.avpn, 1'b1);
            expected_found = slot >= 0;
            expected_secondary = 1'b1;
            expected_index = (slot >= 0) ? 3'(slot) : 3'd0;
            expected_entry = (slot >= 0) ? version_content[version_key(s, secondary_versions[j])][slot] : '0;
            if (rsp.found == expected_found && rsp.secondary == expected_secondary &&
                rsp.index == expected_index && rsp.entry == expected_entry) begin
              matched = 1'b1;
              source = s;
            end
            expected_text = expected_found ?
                $sformatf("found secondary index %0d entry %h (group %h version %0d)",
                          slot, expected_entry, s, secondary_versions[j]) :
                $sformatf("not found (groups %h, %h)", p, s);
          end
        end
      end
      if (matched) begin
        matched_primary = p;
        matched_secondary = s;
      end
    end
    if (!matched) begin
      fail($sformatf("id %0d accepted at %0d: response found %0d secondary %0d index %0d entry %h; expected %s",
                     rsp.id, walk_accept[rsp.id], rsp.found, rsp.secondary, rsp.index, rsp.entry,
                     expected_text));
    end else begin
      record_response(rsp, matched_primary, matched_secondary, source, at);
    end
    walk_active[rsp.id] = 1'b0;
    outstanding--;
    return rsp.id;
  endfunction

  // residency, dependency bits, L2 TLB copy and latency of a checked response
  function void record_response(response_t rsp, group_t p, group_t s, group_t source, longint at);
    bit [5:0] l2_group;
    int latency;
    l2_group = walk_l2_group[rsp.id];
    know_line(p);
    know_line(s);
    residency[p] = RESIDENT;
    if (rsp.secondary) begin
      residency[s] = RESIDENT;
      secondary_walks++;
    end
    responses_since_flush++;
    if (need_fill_write[p] != 0) begin
      fill_writes_min++;
      need_fill_write[p] = 0;
    end
    if (rsp.secondary && need_fill_write[s] != 0) begin
      fill_writes_min++;
      need_fill_write[s] = 0;
    end
    if (rsp.found) begin
      if (trace) $display("[%0d] trace id %0d found in group %h for set group %0d", now, rsp.id, source, l2_group);
      found_responses++;
      pending_bits[source] |= 64'(1) << l2_group;
      if (!l2_copy[l2_group].exists(source)) l2_copy[l2_group][source] = at;
      log_response_edge.push_back(at);
      log_response_line.push_back(source);
      log_response_group.push_back(l2_group);
    end
    // primary hit that no miss or snoop touched
    if (rsp.found && !rsp.secondary && last_read[p] < walk_accept[rsp.id] &&
        last_snoop[p] < walk_accept[rsp.id] - 8) begin
      latency = int'(at - walk_accept[rsp.id]);
      primary_hits_measured++;
      if (latency > hit_latency_max) hit_latency_max = latency;
      if (latency != PRIMARY_HIT_LATENCY) begin
        fail($sformatf("id %0d: primary hit took %0d cycles, the specification gives %0d",
                       rsp.id, latency, PRIMARY_HIT_LATENCY));
      end
    end
  endfunction

  // line snapshot for a read the fabric accepted
  function line_t read_accepted(group_t g, longint at);
    know_line(g);
    if (residency[g] == ABSENT && !read_open[g]) begin
      carried_bits[g] = 0;
      doubtful_bits[g] = 0;
    end
    last_read[g] = at;
    read_open[g] = 1'b1;
    need_fill_write[g] = 1;
    log_read_edge.push_back(at);
    log_read_line.push_back(g);
    return latest(g);
  endfunction

  // last beat of a fill accepted
  function void fill_done(group_t g, longint at);
    int set;
    int present;
    know_line(g);
    set = set_of(g);
    fills_total++;
    fills_since_flush++;
    set_last_fill[set] = at;
    read_open[g] = 1'b0;
    if (residency[g] == ABSENT) residency[g] = MAYBE;
    present = 0;
    foreach (set_lines[set][i]) begin
      if (residency[set_lines[set][i]] != ABSENT) present++;
    end
    if (present > 4) begin
      foreach (set_lines[set][i]) begin
        if (set_lines[set][i] != g && residency[set_lines[set][i]] == RESIDENT) begin
          residency[set_lines[set][i]] = MAYBE;
        end
      end
    end
  endfunction

  // snoop accepted with the bench's store at this edge
  function void snoop_accepted(bit [63:0] address, longint at);
    group_t g;
    g = address[63:7];
    know_line(g);
    store(g, at);
    snoops_accepted++;
    // a snoop soon after a hit on the same line may hit again before the first invalidate lands
    if (residency[g] == RESIDENT) snoop_hits_definite++;
    if (residency[g] == MAYBE || (residency[g] == ABSENT && last_snoop_hit[g] >= at - 8)) snoop_hits_maybe++;
    if (residency[g] != ABSENT || last_snoop_hit[g] >= at - 8) last_snoop_hit[g] = at;
    residency[g] = ABSENT;
    for (int id = 0; id < 64; id++) begin
      if (walk_active[id]) begin
        for (int ci = walk_config_low[id]; ci <= walk_config_high[id]; ci++) begin
          if (primary_group(snapshots[ci], walk_translation[id]) == g ||
              secondary_group(snapshots[ci], walk_translation[id]) == g) begin
            reruns++;
            break;
          end
        end
      end
    end
    snoop_prior.push_back(last_snoop[g]);
    last_snoop[g] = at;
    snoop_line.push_back(g);
    snoop_edge.push_back(at);
    snoop_watch.push_back(pending_bits[g]);
    log_snoop_edge.push_back(at);
    log_snoop_line.push_back(g);
  endfunction

  // a shootdown leaves the block
  // A line's shootdown may carry only the set groups that the line still owes. Bits that an eviction shootdown took
  // from several possible victims at once stay allowed for each of them, because the ports do not name the victim.
  function void shootdown(bit [63:0] mask, longint at);
    bit [63:0] allowed;
    bit [63:0] repeated;
    bit [63:0] owed;
    bit from_snoop;
    bit from_eviction;
    group_t snooped;
    group_t candidates[$];
    group_t owners[$];
    shootdowns++;
    log_shootdown_edge.push_back(at);
    log_shootdown_mask.push_back(mask);
    if (mask == 0) fail("shootdown with an empty mask");
    allowed = 0;
    repeated = 0;
    from_snoop = 1'b0;
    from_eviction = 1'b0;
    foreach (snoop_edge[i]) begin
      if (snoop_edge[i] == at - SNOOP_SHOOTDOWN_LATENCY) begin
        snooped = snoop_line[i];
        from_snoop = 1'b1;
        allowed |= owes(snooped);
        if (snoop_prior[i] >= snoop_edge[i] - 8) repeated = carried_bits[snooped];
      end
    end
    for (int set = 0; set < 64; set++) begin
      if (set_last_fill[set] < at && set_last_fill[set] >= at - EVICTION_WINDOW) begin
        foreach (set_lines[set][i]) begin
          if (owes(set_lines[set][i]) != 0) begin
            candidates.push_back(set_lines[set][i]);
            allowed |= owes(set_lines[set][i]);
            from_eviction = 1'b1;
          end
        end
      end
    end
    if (flush_window && mask == '1 && fills_since_flush > 0 && !flush_seen) begin
      flush_seen = 1'b1;
      allowed = '1;
    end
    // a second snoop to a line whose first invalidate still waits must not send the first one's bits again
    if ((mask & ~allowed & repeated) != 0 && mask != '1) begin
      repeated_shootdowns++;
      fail($sformatf("shootdown mask %h repeats bits %h that the last shootdown of group %h carried",
                     mask, mask & ~allowed & repeated, snooped));
      allowed |= repeated;
    end
    if ((mask & ~allowed) != 0) begin
      if (mask == '1 && (from_snoop || from_eviction)) begin
        imprecise_shootdowns++;
        imprecise_owed_groups += $countones(allowed);
      end else begin
        fail($sformatf("shootdown mask %h holds bits %h that no snooped or evicted line owes (%s)",
                       mask, mask & ~allowed, describe_sources(from_snoop, snooped, candidates)));
      end
    end
    if (mask != '1) begin
      precise_masks++;
      precise_mask_groups += $countones(mask);
    end
    if (from_snoop && from_eviction) begin
      owed = 0;
      foreach (candidates[i]) begin
        if (candidates[i] != snooped) owed |= owes(candidates[i]);
      end
      if ((mask & owes(snooped)) != 0 && (mask & owed) != 0) merged_shootdowns++;
    end

    // carry the bits of the lines this shootdown belongs to
    // The snooped line's bits are its own. Residual bits name the victim only when one candidate owes them, and
    // every other candidate's bits in the mask become doubtful, since the ports do not name the victim.
    if (flush_seen && allowed == '1 && mask == '1) begin
      foreach (pending_bits[g]) carry(g, mask);
    end else begin
      owed = from_snoop ? owes(snooped) | repeated : 0;
      if (from_snoop) carry(snooped, mask);
      foreach (candidates[i]) begin
        if (candidates[i] != snooped && (owes(candidates[i]) & mask & ~owed) != 0) owners.push_back(candidates[i]);
      end
      if (mask != '1 && owners.size() == 1) carry(owners[0], mask);
      foreach (candidates[i]) begin
        if (candidates[i] != snooped && !(mask != '1 && owners.size() == 1 && candidates[i] == owners[0])) begin
          doubt(candidates[i], mask);
        end
      end
    end

    // the L2 TLB clears every set group of the mask
    for (int b = 0; b < 64; b++) begin
      if (mask[b]) l2_copy[b].delete();
    end
    foreach (snoop_watch[i]) begin
      if (snoop_watch[i] != 0 && at >= snoop_edge[i]) begin
        snoop_watch[i] &= ~mask;
        if (snoop_watch[i] == 0 && int'(at - snoop_edge[i]) > shootdown_latency_max) begin
          shootdown_latency_max = int'(at - snoop_edge[i]);
        end
      end
    end
  endfunction

  // bits a line may still send
  function bit [63:0] owes(group_t g);
    return pending_bits[g] | doubtful_bits[g];
  endfunction

  function void carry(group_t g, bit [63:0] mask);
    if (trace && (owes(g) & mask) != 0) $display("[%0d] trace group %h sent %h", now, g, owes(g) & mask);
    carried_bits[g] |= owes(g) & mask;
    pending_bits[g] &= ~mask;
    doubtful_bits[g] &= ~mask;
  endfunction

  function void doubt(group_t g, bit [63:0] mask);
    if (trace && (pending_bits[g] & mask) != 0) $display("[%0d] trace group %h may have sent %h", now, g, pending_bits[g] & mask);
    doubtful_bits[g] |= pending_bits[g] & mask;
    pending_bits[g] &= ~mask;
  endfunction

  function string describe_sources(bit from_snoop, group_t snooped, group_t candidates[$]);
    string text;
    text = from_snoop ? $sformatf("snooped group %h owes %h, sent %h", snooped, owes(snooped), carried_bits[snooped]) :
                        "no snoop due";
    foreach (candidates[i]) begin
      text = {text, $sformatf(", possible victim %h owes %h", candidates[i], owes(candidates[i]))};
    end
    return text;
  endfunction

  // deadlines of snoops at the end of an edge's outputs
  function void deadlines(longint at);
    group_t g;
    while (snoop_edge.size() > 0 && snoop_edge[0] + SHOOTDOWN_LATENCY_LIMIT <= at) begin
      g = snoop_line[0];
      if (snoop_watch[0] != 0) begin
        fail($sformatf("snoop at %0d to group %h: set groups %h not shot down within %0d cycles",
                       snoop_edge[0], g, snoop_watch[0], SHOOTDOWN_LATENCY_LIMIT));
        shootdown_latency_max = SHOOTDOWN_LATENCY_LIMIT + 1;
      end
      for (int b = 0; b < 64; b++) begin
        if (l2_copy[b].exists(g) && l2_copy[b][g] <= snoop_edge[0] + (STALE_GUARD - 1)) begin
          fail($sformatf("snoop at %0d to group %h: L2 TLB set group %0d still holds a translation from the old line (response at %0d)",
                         snoop_edge[0], g, b, l2_copy[b][g]));
          l2_copy[b].delete(g);
        end
      end
      void'(snoop_line.pop_front());
      void'(snoop_prior.pop_front());
      void'(snoop_edge.pop_front());
      void'(snoop_watch.pop_front());
    end
    // line's own shootdown carries every bit it owes
    foreach (snoop_edge[i]) begin
      if (snoop_edge[i] + SNOOP_SHOOTDOWN_LATENCY == at) begin
        g = snoop_line[i];
        if (pending_bits[g] != 0) begin
          fail($sformatf("snoop at %0d to group %h: shootdown at %0d lacks set groups %h of responses from that line",
                         snoop_edge[i], g, at, pending_bits[g]));
          pending_bits[g] = 0;
        end
      end
    end
  endfunction

  // enable invalidation seen at the ports
  // Every line is gone afterwards, and the all-64 shootdown was owed if any line answered since the last one.
  function void flush_open();
    flush_window = 1'b1;
    flush_seen = 1'b0;
  endfunction

  function void flush_close();
    if (responses_since_flush > 0 && !flush_seen) begin
      fail("enable invalidated valid lines without the all-64 shootdown");
    end
    flush_window = 1'b0;
    flush_seen = 1'b0;
    flushes++;
    forget_lines();
  endfunction

  function void forget_lines();
    foreach (residency[g]) begin
      residency[g] = ABSENT;
      carried_bits[g] = 0;
      doubtful_bits[g] = 0;
      read_open[g] = 1'b0;
      need_fill_write[g] = 0;
    end
    responses_since_flush = 0;
    fills_since_flush = 0;
  endfunction

  // core reset drops walks, L2 TLB copies and counts
  function void core_reset();
    for (int i = 0; i < 64; i++) walk_active[i] = 1'b0;
    outstanding = 0;
    for (int b = 0; b < 64; b++) l2_copy[b].delete();
    foreach (pending_bits[g]) pending_bits[g] = 0;
    forget_lines();
    snoop_line.delete();
    snoop_prior.delete();
    snoop_edge.delete();
    snoop_watch.delete();
    flush_window = 1'b0;
    flush_seen = 1'b0;
    clear_counts();
  endfunction

  function void clear_logs();
    log_response_edge.delete();
    log_response_line.delete();
    log_response_group.delete();
    log_shootdown_edge.delete();
    log_shootdown_mask.delete();
    log_read_edge.delete();
    log_read_line.delete();
    log_snoop_edge.delete();
    log_snoop_line.delete();
  endfunction

  // lines that still owe set groups, for the closing snoop sweep
  function void owing_lines(ref group_t list[$]);
    list.delete();
    foreach (pending_bits[g]) begin
      if (pending_bits[g] != 0) list.push_back(g);
    end
  endfunction

endclass
