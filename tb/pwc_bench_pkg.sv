// Testbench types and helpers

package pwc_bench_pkg;

  // port timing from the interface specification
  localparam int PRIMARY_HIT_LATENCY = 6;
  localparam int HIT_LATENCY_LIMIT = 8;
  localparam int SNOOP_SHOOTDOWN_LATENCY = 5;
  localparam int SHOOTDOWN_LATENCY_LIMIT = 6;
  localparam int STALE_GUARD = 2;

  // bench sizing
  localparam int TRACKER_DEPTH = 32;
  localparam int FREE_WALK_LIMIT = 16;
  localparam int EVICTION_WINDOW = 40;
  localparam int INVALIDATION_CYCLES = 64;

  // register offsets
  localparam bit [11:0] REG_CTRL = 12'h000;
  localparam bit [11:0] REG_STATUS = 12'h004;
  localparam bit [11:0] REG_ORIGIN_LO = 12'h008;
  localparam bit [11:0] REG_ORIGIN_HI = 12'h00C;
  localparam bit [11:0] REG_SIZE = 12'h010;
  localparam bit [11:0] REG_LOOKUP_COUNT = 12'h020;
  localparam bit [11:0] REG_HIT_COUNT = 12'h024;
  localparam bit [11:0] REG_FILL_COUNT = 12'h028;
  localparam bit [11:0] REG_SNOOP_HIT_COUNT = 12'h02C;

  // residency of a line as the ports imply
  localparam int ABSENT = 0;
  localparam int MAYBE = 1;
  localparam int RESIDENT = 2;

  typedef bit [56:0] group_t;
  typedef bit [7:0][127:0] line_t;

  typedef struct packed {
    bit enable;
    bit [56:0] origin;
    bit [5:0] size;
  } config_t;

  typedef struct packed {
    bit [38:0] vsid;
    bit [18:0] page;
    bit [56:0] avpn;
  } translation_t;

  typedef struct packed {
    bit [18:0] page;
    bit [38:0] vsid;
    bit [56:0] avpn;
    bit reserved;
    bit [5:0] l2_group;
    bit [5:0] id;
  } request_t;

  typedef struct packed {
    bit [20:0] zero;
    bit [2:0] index;
    bit secondary;
    bit found;
    bit [5:0] id;
    bit [127:0] entry;
  } response_t;

  // hash and group addresses
  function automatic bit [38:0] table_mask(bit [5:0] size);
    int unsigned clamped;
    clamped = (size > 39) ? 39 : size;
    return (39'(1) << clamped) - 39'(1);
  endfunction

  function automatic bit [38:0] hash_of(translation_t t);
    return t.vsid ^ {20'b0, t.page};
  endfunction

  function automatic group_t primary_group(config_t c, translation_t t);
    return c.origin | {18'b0, hash_of(t) & table_mask(c.size)};
  endfunction

  function automatic group_t secondary_group(config_t c, translation_t t);
    return c.origin | {18'b0, ~hash_of(t) & table_mask(c.size)};
  endfunction

  function automatic int set_of(group_t g);
    return int'(g[5:0]);
  endfunction

  // entry fields
  function automatic bit [127:0] make_entry(bit valid, bit h, bit [56:0] avpn, bit [63:0] rpn);
    return {rpn, avpn, 5'b0, h, valid};
  endfunction

  function automatic int matching_slot(line_t content, bit [56:0] avpn, bit h);
    for (int i = 0; i < 8; i++) begin
      if (content[i][0] && content[i][1] == h && content[i][63:7] == avpn) begin
        return i;
      end
    end
    return -1;
  endfunction

  function automatic bit [127:0] pack_request(bit [5:0] id, bit [5:0] l2_group, translation_t t);
    request_t r;
    r.id = id;
    r.l2_group = l2_group;
    r.reserved = 1'b0;
    r.avpn = t.avpn;
    r.vsid = t.vsid;
    r.page = t.page;
    return r;
  endfunction

endpackage
