// Top-level testbench of the page-table walk cache

`timescale 1ns/1ps

module pwc_tb;

  import pwc_bench_pkg::*;

  // run options
  string test_name;
  int seed;
  real period_ns;
  real hclk_period_ns;
  real hclk_offset_ns;
  real hclk_shift_ns;

  // design ports
  logic clk;
  logic rst_n;
  logic hclk;
  logic hresetn;
  logic req_valid;
  logic req_ready;
  logic [127:0] req_data;
  logic rsp_valid;
  logic [159:0] rsp_data;
  logic sd_valid;
  logic [63:0] sd_mask;
  logic snp_valid;
  logic snp_ready;
  logic [63:0] snp_addr;
  logic fill_valid;
  logic fill_ready;
  logic [5:0] fill_id;
  logic [255:0] fill_data;
  logic rd_valid;
  logic rd_ready;
  logic [5:0] rd_id;
  logic [63:0] rd_addr;
  logic hsel;
  logic [11:0] haddr;
  logic [1:0] htrans;
  logic hwrite;
  logic [2:0] hsize;
  logic [31:0] hwdata;
  logic hready;
  logic hreadyout;
  logic [31:0] hrdata;
  logic hresp;
  logic scan_en;
  logic test_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  pwc dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_data(req_data),
    .rsp_valid(rsp_valid),
    .rsp_data(rsp_data),
    .sd_valid(sd_valid),
    .sd_mask(sd_mask),
    .snp_valid(snp_valid),
    .snp_ready(snp_ready),
    .snp_addr(snp_addr),
    .fill_valid(fill_valid),
    .fill_ready(fill_ready),
    .fill_id(fill_id),
    .fill_data(fill_data),
    .rd_valid(rd_valid),
    .rd_ready(rd_ready),
    .rd_id(rd_id),
    .rd_addr(rd_addr),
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
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // bus ready from this slave, or low while another slave's data phase waits
  int other_wait;
  assign hready = hreadyout && other_wait == 0;

  pwc_ref model;

  // cycle counts
  longint cycle;
  int reset_edges;
  int hreset_edges;

  // requester
  translation_t request_translation[$];
  bit [5:0] request_group[$];
  bit request_presenting;
  int request_cap;
  bit expect_no_accept;
  longint last_accept_cycle;

  // snooper
  bit [63:0] snoop_queue[$];
  bit snoop_presenting;
  longint last_snoop_cycle;

  // fabric
  typedef struct {
    bit [5:0] id;
    group_t line;
    line_t content;
    longint due;
    longint taken;
  } fabric_read_t;
  fabric_read_t fabric_reads[$];
  fabric_read_t fill_current;
  bit fill_active;
  int fill_beat;
  bit fabric_hold;
  bit fabric_newest_first;
  bit fabric_keeps_reads;
  int rd_ready_percent;
  int fill_gap_percent;
  int fabric_latency_min;
  int fabric_latency_max;
  bit read_holding;
  bit [5:0] read_held_id;
  bit [63:0] read_held_addr;
  int fill_idle_cycles;
  int fill_idle_left;

  // reads outstanding by rd_id, up to the last beat of their fill
  bit read_id_open[64];
  longint core_reset_edge;
  int read_id_overlaps;

  // waits of walks for the read port
  bit read_watch;
  bit read_waiting[64];
  group_t read_wait_group[64];
  longint read_wait_accept[64];
  int read_wait_others[64];
  int read_wait_bound;
  int read_wait_others_max;
  int read_wait_cycles_max;
  int read_wait_walks;

  // readiness history
  int snp_ready_low_run;
  longint req_ready_rise;
  longint snp_ready_rise;
  bit req_ready_previous;
  bit snp_ready_previous;

  // throughput window
  bit window_open;
  int lookup_stalls;
  int snoop_stalls;
  int window_cycles;
  int lookup_ready_low;
  int snoop_ready_low;
  int request_idle;
  int snoop_idle;

  // AHB-Lite master
  typedef struct {
    bit write;
    bit [11:0] address;
    bit [31:0] data;
    bit [2:0] size;
    bit deselect;
    int wait_states;
    int tag;
  } ahb_op_t;
  ahb_op_t ahb_queue[$];
  ahb_op_t ahb_address_op;
  ahb_op_t ahb_data_op;
  bit ahb_address_valid;
  bit ahb_data_valid;
  bit ahb_error_first;
  bit ahb_address_other;
  int ahb_other_wait_states;
  int ahb_next_tag;
  longint hcycle;
  longint ahb_address_edge[int];
  bit ahb_done[int];
  bit ahb_error[int];
  bit ahb_aborted[int];
  bit [31:0] ahb_rdata[int];

  // register mirror of the AHB-Lite side
  config_t registers;

  // traffic pools
  translation_t pool[$];
  bit [5:0] pool_group[$];
  int pool_weight[$];
  group_t hot_lines[$];
  int snoop_percent;
  int snoop_hot_percent;
  bit random_groups;
  config_t main_config;

  // transfer trace for debugging a failure
  bit trace;
  int total_accepted;

  // case bookkeeping
  int case_errors;
  string case_name;

  // wait for a clk edge, then act after every process of that edge
  task automatic step(int count = 1);
    repeat (count) @(posedge clk);
    #0.01;
  endtask

  task automatic hstep(int count = 1);
    repeat (count) @(posedge hclk);
    #0.01;
  endtask

  function automatic void fail(string message);
    model.fail(message);
  endfunction

  // progress line
  function automatic void note(string message);
    $display("[%0d] %s", cycle, message);
  endfunction

  // fill beat k of a line
  function automatic bit [255:0] beat_data(line_t content, int k);
    return {content[2 * k + 1], content[2 * k]};
  endfunction

  // clear the bench side of the core domain, whose partners share rst_n
  function automatic void core_partners_reset();
    model.core_reset();
    request_presenting = 1'b0;
    snoop_presenting = 1'b0;
    if (!fabric_keeps_reads) fabric_reads.delete();
    fill_active = 1'b0;
    fill_beat = 0;
    fill_idle_left = 0;
    read_holding = 1'b0;
    snp_ready_low_run = 0;
    for (int i = 0; i < 64; i++) begin
      read_id_open[i] = 1'b0;
      read_waiting[i] = 1'b0;
    end
    core_reset_edge = cycle;
  endfunction

  // pick a free request id, -1 if none
  function automatic int free_id();
    int start;
    int id;
    start = int'(model.below(64));
    for (int i = 0; i < 64; i++) begin
      id = (start + i) % 64;
      if (!model.walk_active[id]) return id;
    end
    return -1;
  endfunction

  // choose a read whose fill may start
  function automatic int eligible_read();
    int choices[$];
    bit blocked;
    for (int i = 0; i < fabric_reads.size(); i++) begin
      if (fabric_reads[i].due > cycle) continue;
      blocked = 1'b0;
      for (int j = 0; j < i; j++) begin
        if (fabric_reads[j].id == fabric_reads[i].id) blocked = 1'b1;
      end
      if (!blocked) choices.push_back(i);
    end
    if (choices.size() == 0) return -1;
    if (fabric_newest_first) return choices[choices.size() - 1];
    return choices[model.below(choices.size())];
  endfunction

  // start the read wait of an accepted walk, on its primary group
  function automatic void read_wait_start(bit [127:0] data, longint at);
    request_t r;
    translation_t t;
    r = data;
    t = '{vsid: r.vsid, page: r.page, avpn: r.avpn};
    read_waiting[r.id] = 1'b1;
    read_wait_group[r.id] = primary_group(model.current_config(), t);
    read_wait_accept[r.id] = at;
    read_wait_others[r.id] = 0;
  endfunction

  // end the wait of the walk whose group the fabric took, and count the read against every other waiting walk
  // A walk is counted from READ_WAIT_START edges after its acceptance, since its tag miss is known at its L3 edge.
  localparam int READ_WAIT_START = 8;

  function automatic void read_wait_served(group_t line);
    for (int id = 0; id < 64; id++) begin
      if (!read_waiting[id]) continue;
      if (read_wait_group[id] == line) begin
        read_waiting[id] = 1'b0;
        read_wait_walks++;
        if (read_wait_others[id] > read_wait_others_max) read_wait_others_max = read_wait_others[id];
        if (int'(cycle - read_wait_accept[id]) > read_wait_cycles_max) read_wait_cycles_max = int'(cycle - read_wait_accept[id]);
      end else if (cycle >= read_wait_accept[id] + READ_WAIT_START) begin
        read_wait_others[id]++;
        if (read_wait_others[id] == read_wait_bound + 1) begin
          fail($sformatf("walk id %0d accepted at %0d waits for its read of %h while %0d reads went to other walks, bound %0d",
                         id, read_wait_accept[id], read_wait_group[id], read_wait_others[id], read_wait_bound));
        end
      end
    end
  endfunction

  // core clock edge, monitors before the next inputs
  always @(posedge clk) begin
    if (model != null) clock_edge();
  end

  // scan enable static in functional runs
  // The constraints give scan_en paths the tester's period on the strength of this assertion.
  always @(posedge clk) begin
    if (model != null && scan_en !== 1'b0) fail("scan_en rose in a functional run");
  end

  function automatic void clock_edge();
    bit request_taken;
    bit snoop_taken;
    int index;
    int id;
    fabric_read_t read;
    cycle++;
    model.now = cycle;

    // readies low at once in core reset, outputs cleared one edge later
    if (!rst_n) begin
      reset_edges++;
      if (reset_edges == 1) core_partners_reset();
      if (req_ready || snp_ready || fill_ready) begin
        fail($sformatf("ready high during rst_n (req %0d snp %0d fill %0d)", req_ready, snp_ready, fill_ready));
      end
      if (reset_edges >= 2 && (rsp_valid || sd_valid || rd_valid)) begin
        fail($sformatf("output valid during rst_n (rsp %0d sd %0d rd %0d)", rsp_valid, sd_valid, rd_valid));
      end
      req_valid <= 1'b0;
      snp_valid <= 1'b0;
      fill_valid <= 1'b0;
      rd_ready <= 1'b0;
      req_ready_previous = 1'b0;
      snp_ready_previous = 1'b0;
      return;
    end
    reset_edges = 0;

    // outputs loaded at the previous edge
    if (rsp_valid) begin
      if (trace) note($sformatf("trace response %h", rsp_data));
      void'(model.walk_response(rsp_data, cycle - 1));
      read_waiting[rsp_data[133:128]] = 1'b0;
    end
    if (sd_valid) begin
      if (trace) note($sformatf("trace shootdown %h", sd_mask));
      model.shootdown(sd_mask, cycle - 1);
    end
    model.deadlines(cycle - 1);

    // read request held until taken
    if (read_holding && (!rd_valid || rd_id != read_held_id || rd_addr != read_held_addr)) begin
      fail("rd_valid, rd_id or rd_addr changed before rd_ready");
    end

    // one read a rd_id until the edge that takes the last beat of its fill
    // A read seen here was loaded at the previous edge or earlier, and the book holds the beats taken up to then.
    if (rd_valid && !read_holding && read_id_open[rd_id]) begin
      read_id_overlaps++;
      fail($sformatf("read with rd_id %0d for %h loaded before the last beat of the fill under that rd_id", rd_id, rd_addr));
    end
    read_holding = rd_valid && !rd_ready;
    read_held_id = rd_id;
    read_held_addr = rd_addr;

    // transfers at this edge
    if (rd_valid && rd_ready) begin
      if (rd_addr[6:0] != 0) fail($sformatf("rd_addr %h not aligned to 128 bytes", rd_addr));
      if (trace) note($sformatf("trace read id %0d address %h", rd_id, rd_addr));
      read.id = rd_id;
      read.line = rd_addr[63:7];
      read.content = model.read_accepted(rd_addr[63:7], cycle);
      read.due = cycle + fabric_latency_min + model.below(fabric_latency_max - fabric_latency_min + 1);
      read.taken = cycle;
      fabric_reads.push_back(read);
      read_id_open[rd_id] = 1'b1;
      if (read_watch) read_wait_served(rd_addr[63:7]);
    end
    if (fill_valid && fill_ready) begin
      fill_beat++;
      fill_idle_left = fill_idle_cycles;
      if (fill_beat == 4) begin
        if (trace) note($sformatf("trace fill done id %0d group %h", fill_current.id, fill_current.line));
        model.fill_done(fill_current.line, cycle);
        if (fill_current.taken > core_reset_edge) read_id_open[fill_current.id] = 1'b0;
      end
    end
    snoop_taken = snp_valid && snp_ready;
    if (snoop_taken) begin
      if (trace) note($sformatf("trace snoop %h", snp_addr));
      model.snoop_accepted(snp_addr, cycle);
      snoop_presenting = 1'b0;
      last_snoop_cycle = cycle;
    end
    request_taken = req_valid && req_ready;
    if (request_taken) begin
      if (expect_no_accept) fail("request accepted while the block is disabled");
      if (trace) note($sformatf("trace request %h", req_data));
      total_accepted++;
      model.walk_accepted(req_data, cycle);
      if (read_watch) read_wait_start(req_data, cycle);
      request_presenting = 1'b0;
      last_accept_cycle = cycle;
    end

    // throughput window
    if (window_open) begin
      window_cycles++;
      if (req_valid && !req_ready && model.outstanding < FREE_WALK_LIMIT) lookup_stalls++;
      if (snp_valid && !snp_ready) snoop_stalls++;
      if (!req_ready && model.outstanding < FREE_WALK_LIMIT) lookup_ready_low++;
      if (!snp_ready) snoop_ready_low++;
      if (!req_valid) request_idle++;
      if (!snp_valid) snoop_idle++;
    end

    // ready rises and the enable invalidation
    if (req_ready && !req_ready_previous) req_ready_rise = cycle;
    if (snp_ready && !snp_ready_previous) snp_ready_rise = cycle;
    req_ready_previous = req_ready;
    snp_ready_previous = snp_ready;
    if (!snp_ready) begin
      snp_ready_low_run++;
    end else begin
      if (snp_ready_low_run >= INVALIDATION_CYCLES - 4) model.flush_close();
      snp_ready_low_run = 0;
    end

    // next request
    if (!request_presenting) begin
      id = free_id();
      if (request_translation.size() > 0 && id >= 0 &&
          model.outstanding < request_cap) begin
        req_data <= pack_request(6'(id), request_group.pop_front(), request_translation.pop_front());
        req_valid <= 1'b1;
        request_presenting = 1'b1;
      end else begin
        req_valid <= 1'b0;
        req_data <= {model.random64(), model.random64()};
      end
    end

    // next snoop
    if (!snoop_presenting) begin
      if (snoop_queue.size() > 0) begin
        snp_addr <= snoop_queue.pop_front();
        snp_valid <= 1'b1;
        snoop_presenting = 1'b1;
      end else begin
        snp_valid <= 1'b0;
        snp_addr <= model.random64();
      end
    end

    // fabric read ready
    rd_ready <= model.chance(rd_ready_percent);

    // four fill beats in order with gaps
    if (fill_active) begin
      if (fill_beat == 4) begin
        fill_active = 1'b0;
        fill_valid <= 1'b0;
      end else if (fill_valid && !fill_ready) begin
        fill_valid <= 1'b1;
      end else if (fill_idle_cycles >= 0 ? fill_idle_left > 0 : model.chance(fill_gap_percent)) begin
        if (fill_idle_left > 0) fill_idle_left--;
        fill_valid <= 1'b0;
        fill_id <= 6'(model.random64());
        fill_data <= {4{model.random64()}};
      end else begin
        fill_valid <= 1'b1;
        fill_id <= fill_current.id;
        fill_data <= beat_data(fill_current.content, fill_beat);
      end
    end
    if (!fill_active) begin
      index = fabric_hold ? -1 : eligible_read();
      if (index >= 0) begin
        fill_current = fabric_reads[index];
        fabric_reads.delete(index);
        fill_active = 1'b1;
        fill_beat = 0;
        fill_valid <= 1'b1;
        fill_id <= fill_current.id;
        fill_data <= beat_data(fill_current.content, 0);
      end else begin
        fill_valid <= 1'b0;
        fill_id <= 6'(model.random64());
        fill_data <= {4{model.random64()}};
      end
    end
  endfunction

  // AHB-Lite master and slave protocol checks
  always @(posedge hclk) begin
    if (model != null) hclock_edge();
  end

  function automatic void hclock_edge();
    ahb_op_t op;
    hcycle++;
    if (!hresetn) begin
      hreset_edges++;
      if (hreset_edges >= 2 && (!hreadyout || hresp)) fail("hreadyout low or hresp high during hresetn");
      if (ahb_address_valid) begin
        ahb_aborted[ahb_address_op.tag] = 1'b1;
        ahb_done[ahb_address_op.tag] = 1'b1;
      end
      if (ahb_data_valid) begin
        ahb_aborted[ahb_data_op.tag] = 1'b1;
        ahb_done[ahb_data_op.tag] = 1'b1;
      end
      ahb_address_valid = 1'b0;
      ahb_data_valid = 1'b0;
      ahb_address_other = 1'b0;
      other_wait <= 0;
      ahb_error_first = 1'b0;
      htrans <= 2'b00;
      hsel <= 1'b0;
      return;
    end
    if (hreset_edges > 0) begin
      if (!hreadyout || hresp) fail("hreadyout low or hresp high in the first cycle after hresetn");
      hreset_edges = 0;
    end

    // slave response rules
    if (!ahb_data_valid && (!hreadyout || hresp)) begin
      fail($sformatf("slave answered hreadyout %0d hresp %0d with no transfer in its data phase", hreadyout, hresp));
    end
    if (ahb_error_first && !(hresp && hreadyout)) fail("ERROR response not completed in its second cycle");
    if (hresp && hreadyout && !ahb_error_first) fail("ERROR response of one cycle");
    ahb_error_first = hresp && !hreadyout;
    if (other_wait > 0) begin
      other_wait <= other_wait - 1;
      return;
    end
    if (!hready) return;

    // data phase ends, address phase moves on
    if (ahb_data_valid) begin
      ahb_done[ahb_data_op.tag] = 1'b1;
      ahb_error[ahb_data_op.tag] = hresp;
      ahb_rdata[ahb_data_op.tag] = hrdata;
    end
    ahb_data_valid = ahb_address_valid;
    ahb_data_op = ahb_address_op;
    if (ahb_data_valid && ahb_data_op.write) hwdata <= ahb_data_op.data;
    else hwdata <= 32'(model.random64());
    if (ahb_queue.size() > 0) begin
      op = ahb_queue.pop_front();
      ahb_address_op = op;
      ahb_address_edge[op.tag] = hcycle + 1;
      ahb_address_valid = !op.deselect;
      if (op.deselect) begin
        ahb_done[op.tag] = 1'b1;
        ahb_error[op.tag] = 1'b0;
        ahb_rdata[op.tag] = 0;
      end
      if (ahb_address_other) other_wait <= ahb_other_wait_states;
      ahb_address_other = op.deselect;
      ahb_other_wait_states = op.wait_states;
      hsel <= !op.deselect;
      htrans <= 2'b10;
      haddr <= op.address;
      hwrite <= op.write;
      hsize <= op.size;
    end else begin
      if (ahb_address_other) other_wait <= ahb_other_wait_states;
      ahb_address_other = 1'b0;
      ahb_address_valid = 1'b0;
      hsel <= model.chance(50);
      htrans <= 2'b00;
      haddr <= 12'(model.random64());
      hwrite <= model.chance(50);
      hsize <= 3'd2;
    end
  endfunction

  // queue an AHB-Lite transfer and return its tag
  function automatic int ahb_post(bit write, bit [11:0] address, bit [31:0] data, bit [2:0] size = 3'd2,
                                  bit deselect = 1'b0, int wait_states = 0);
    ahb_op_t op;
    op.write = write;
    op.address = address;
    op.data = data;
    op.size = size;
    op.deselect = deselect;
    op.wait_states = wait_states;
    op.tag = ahb_next_tag++;
    ahb_queue.push_back(op);
    return op.tag;
  endfunction

  task automatic ahb_wait(int tag, output bit [31:0] rdata, output bit error, output bit aborted);
    int waited;
    waited = 0;
    while (!ahb_done.exists(tag)) begin
      hstep();
      waited++;
      if (waited > 2000) begin
        fail($sformatf("AHB-Lite transfer to %h never completed", tag));
        break;
      end
    end
    rdata = ahb_rdata.exists(tag) ? ahb_rdata[tag] : 32'h0;
    error = ahb_error.exists(tag) ? ahb_error[tag] : 1'b0;
    aborted = ahb_aborted.exists(tag);
  endtask

  // mirror a register write that took effect
  function automatic void mirror_write(bit [11:0] address, bit [31:0] data);
    bit was_enabled;
    was_enabled = registers.enable;
    case (address & 12'hFFC)
      REG_CTRL: registers.enable = data[0];
      REG_ORIGIN_LO: registers.origin[24:0] = data[31:7];
      REG_ORIGIN_HI: registers.origin[56:25] = data;
      REG_SIZE: registers.size = data[5:0];
      default: return;
    endcase
    model.add_snapshot(registers);
    if (registers.enable && !was_enabled) model.flush_open();
  endfunction

  function automatic void mirror_reset();
    registers = '0;
    model.add_snapshot(registers);
  endfunction

  task automatic reg_write(bit [11:0] address, bit [31:0] data);
    bit [31:0] rdata;
    bit error;
    bit aborted;
    ahb_wait(ahb_post(1'b1, address, data), rdata, error, aborted);
    if (aborted) return;
    if (error) fail($sformatf("write to %h got ERROR", address));
    mirror_write(address, data);
  endtask

  task automatic reg_read(bit [11:0] address, output bit [31:0] data, output bit error);
    bit aborted;
    ahb_wait(ahb_post(1'b0, address, 0), data, error, aborted);
  endtask

  function automatic bit [31:0] expected_register(bit [11:0] address);
    case (address & 12'hFFC)
      REG_CTRL: return {31'b0, registers.enable};
      REG_ORIGIN_LO: return {registers.origin[24:0], 7'b0};
      REG_ORIGIN_HI: return registers.origin[56:25];
      REG_SIZE: return {26'b0, registers.size};
      default: return 32'h0;
    endcase
  endfunction

  task automatic check_register(bit [11:0] address);
    bit [31:0] data;
    bit error;
    reg_read(address, data, error);
    if (error) fail($sformatf("read of %h got ERROR", address));
    else if (data != expected_register(address)) begin
      fail($sformatf("register %h reads %h, expected %h", address, data, expected_register(address)));
    end
  endtask

  task automatic read_status(output bit [31:0] status);
    bit error;
    reg_read(REG_STATUS, status, error);
    if (error) fail("STATUS read got ERROR");
  endtask

  // write the whole configuration, enable last
  task automatic program_config(config_t c);
    reg_write(REG_ORIGIN_LO, {c.origin[24:0], 7'b0});
    reg_write(REG_ORIGIN_HI, c.origin[56:25]);
    reg_write(REG_SIZE, {26'b0, c.size});
    reg_write(REG_CTRL, {31'b0, c.enable});
  endtask

  // wait for a level at a clk edge
  task automatic wait_req_ready(int limit, string what);
    int waited;
    waited = 0;
    while (!req_ready) begin
      step();
      waited++;
      if (waited > limit) begin
        fail($sformatf("req_ready did not rise within %0d cycles (%s)", limit, what));
        return;
      end
    end
  endtask

  task automatic wait_snp_ready(int limit, string what);
    int waited;
    waited = 0;
    while (!snp_ready) begin
      step();
      waited++;
      if (waited > limit) begin
        fail($sformatf("snp_ready did not rise within %0d cycles (%s)", limit, what));
        return;
      end
    end
  endtask

  // wait until every walk answered and the fabric is quiet
  task automatic drain(int limit = 4000);
    int waited;
    waited = 0;
    while (request_translation.size() > 0 || request_presenting || snoop_queue.size() > 0 ||
           snoop_presenting || model.outstanding > 0 || fabric_reads.size() > 0 || fill_active || rd_valid) begin
      step();
      waited++;
      if (waited > limit) begin
        fail($sformatf("drain: %0d walks still outstanding after %0d cycles", model.outstanding, limit));
        return;
      end
    end
    step(12);
  endtask

  // poll STATUS until no transfer is outstanding, then take the newest configuration as applied
  task automatic settle_config();
    bit [31:0] status;
    int polls;
    drain();
    polls = 0;
    do begin
      read_status(status);
      polls++;
    end while (status[2] && polls < 200);
    if (status[2]) fail("STATUS.busy stayed set");
    step(24);
    model.fence();
  endtask

  task automatic wait_idle(int limit = 400);
    bit [31:0] status;
    int polls;
    polls = 0;
    do begin
      read_status(status);
      polls++;
    end while (!status[0] && polls < limit);
    if (!status[0]) fail("STATUS.idle never set after disable");
    else if (model.outstanding != 0) fail($sformatf("STATUS.idle set with %0d walks unanswered", model.outstanding));
  endtask

  // resets
  task automatic core_reset(real length_ns);
    real offset;
    @(posedge clk);
    offset = period_ns * (0.1 + 0.8 * real'(model.below(1000)) / 1000.0);
    #(offset);
    rst_n = 1'b0;
    #(length_ns);
    rst_n = 1'b1;
  endtask

  task automatic fabric_reset(int cycles);
    @(posedge hclk);
    #0.05;
    hresetn = 1'b0;
    repeat (cycles) @(posedge hclk);
    #0.05;
    hresetn = 1'b1;
    mirror_reset();
  endtask

  // power-up with both resets
  // Drop rst_n just after time zero, so that its assertion is an event for the reset synchronizer.
  task automatic power_up(bit minimum);
    fork
      begin
        #0.2;
        rst_n = 1'b0;
        #(minimum ? 4.0 * period_ns : 10.0 * period_ns);
        rst_n = 1'b1;
      end
      begin
        repeat (minimum ? 1 : 3) @(posedge hclk);
        #0.05;
        hresetn = 1'b1;
      end
    join
    mirror_reset();
    model.fence();
  endtask

  // enable with a configuration and wait for the walk port
  task automatic bring_up(config_t c);
    c.enable = 1'b1;
    program_config(c);
    wait_req_ready(1000, "bring-up");
    settle_config();
  endtask

  // a configuration whose origin is aligned to its size
  function automatic config_t make_config(int size);
    config_t c;
    c.enable = 1'b1;
    c.size = 6'(size);
    c.origin = {model.random64(), model.random64()};
    c.origin = c.origin & ~{18'b0, table_mask(6'(size))};
    return c;
  endfunction

  // requests and snoops
  function automatic void request(translation_t t, bit [5:0] l2_group);
    request_translation.push_back(t);
    request_group.push_back(l2_group);
  endfunction

  function automatic void snoop(group_t g);
    snoop_queue.push_back({g, 7'(model.random64())});
  endfunction

  // lines of eight translations, slot i holding translation i
  function automatic void make_line(config_t c, bit [38:0] index, ref translation_t list[$]);
    translation_t t;
    list.delete();
    for (int i = 0; i < 8; i++) begin
      t = model.new_translation(c, index);
      model.install(c, t, 1'b0, i);
      list.push_back(t);
    end
  endfunction

  // working set of line pairs that are each other's secondary group
  task automatic build_pool(config_t c, int first_set, int sets, int lines_per_set, int cold_per_set, bit all_groups);
    translation_t t;
    translation_t u;
    bit [38:0] index;
    bit [38:0] mask;
    int group;
    pool.delete();
    pool_group.delete();
    pool_weight.delete();
    hot_lines.delete();
    mask = table_mask(c.size);
    for (int s = first_set; s < first_set + sets; s++) begin
      for (int k = 0; k < lines_per_set + cold_per_set; k++) begin
        index = ({model.random64()} << 6 | 39'(s)) & mask;
        if (k == 0) index = (39'(k + 1 + 8 * (s - first_set)) << 6 | 39'(s)) & mask;
        model.clear_group(c.origin | {18'b0, index});
        model.clear_group(c.origin | {18'b0, ~index & mask});
        // primary hits at slots 1 to 4 and 7, a decoy ahead of them, a duplicate behind
        for (int slot = 1; slot <= 7; slot++) begin
          if (slot == 5 || slot == 6) continue;
          t = model.new_translation(c, index);
          model.install(c, t, 1'b0, slot);
          if (slot == 1) model.install_decoy(c, t, 1'b0, 0, int'(model.below(3)));
          if (slot == 2) model.install(c, t, 1'b0, 5);
          pool.push_back(t);
          group = all_groups ? int'(model.below(64)) : (s * 7 + slot) % 64;
          pool_group.push_back(6'(group));
          pool_weight.push_back(k < lines_per_set ? 20 : 1);
        end
        // secondary hit whose primary group is the complement
        u = model.new_translation(c, ~index & mask);
        model.install(c, u, 1'b1, 6);
        pool.push_back(u);
        pool_group.push_back(6'(model.below(64)));
        pool_weight.push_back(k < lines_per_set ? 6 : 1);
        // a translation that is nowhere
        t = model.new_translation(c, index);
        pool.push_back(t);
        pool_group.push_back(6'(model.below(64)));
        pool_weight.push_back(k < lines_per_set ? 2 : 1);
        if (k < lines_per_set) begin
          hot_lines.push_back(c.origin | {18'b0, index});
          hot_lines.push_back(c.origin | {18'b0, ~index & mask});
        end
      end
    end
  endtask

  function automatic int pick_pool();
    int total;
    int draw;
    total = 0;
    foreach (pool_weight[i]) total += pool_weight[i];
    draw = int'(model.below(total));
    foreach (pool_weight[i]) begin
      if (draw < pool_weight[i]) return i;
      draw -= pool_weight[i];
    end
    return 0;
  endfunction

  // random traffic for a number of cycles
  task automatic traffic(int cycles);
    int i;
    bit [63:0] address;
    for (int n = 0; n < cycles; n++) begin
      if (request_translation.size() < 2) begin
        i = pick_pool();
        request(pool[i], random_groups ? 6'(model.below(64)) : pool_group[i]);
      end
      if (snoop_queue.size() < 2 && model.chance(snoop_percent)) begin
        if (model.chance(snoop_hot_percent) && hot_lines.size() > 0) begin
          snoop(hot_lines[model.below(hot_lines.size())]);
        end else if (model.chance(50)) begin
          snoop(main_config.origin | {18'b0, 39'(model.random64()) & table_mask(main_config.size)});
        end else begin
          snoop_queue.push_back(model.random64());
        end
      end
      step();
    end
  endtask

  // snoop every line that still owes set groups, so lost bits show
  task automatic sweep();
    group_t owing[$];
    drain();
    model.owing_lines(owing);
    note($sformatf("sweep: snooping %0d lines that owe set groups", owing.size()));
    foreach (owing[i]) snoop(owing[i]);
    drain();
  endtask

  // directed case framing
  task automatic case_begin(string name);
    case_name = name;
    case_errors = model.errors;
    note($sformatf("CASE %s start", name));
  endtask

  task automatic case_end();
    if (model.errors == case_errors) $display("CASE %s PASS", case_name);
    else $display("CASE %s FAIL", case_name);
  endtask

  // AHB-Lite write in the first cycle after hresetn, read back in the next
  task automatic fabric_reset_access(int cycles, bit [11:0] address, bit [31:0] data);
    ahb_op_t op;
    int read_tag;
    bit [31:0] rdata;
    bit error;
    bit aborted;
    @(posedge hclk);
    #0.05;
    hresetn = 1'b0;
    repeat (cycles) @(posedge hclk);
    #0.05;
    hresetn = 1'b1;
    mirror_reset();
    op.write = 1'b1;
    op.address = address;
    op.data = data;
    op.size = 3'd2;
    op.deselect = 1'b0;
    op.tag = ahb_next_tag++;
    ahb_address_op = op;
    ahb_address_valid = 1'b1;
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = address;
    hwrite = 1'b1;
    hsize = 3'd2;
    read_tag = ahb_post(1'b0, address, 0);
    ahb_wait(op.tag, rdata, error, aborted);
    if (error || aborted) fail("write in the first cycle after hresetn did not complete OKAY");
    else mirror_write(address, data);
    ahb_wait(read_tag, rdata, error, aborted);
    if (error || aborted) fail("read in the second cycle after hresetn did not complete OKAY");
    else if (rdata != expected_register(address)) begin
      fail($sformatf("first access after hresetn: %h reads %h, expected %h", address, rdata, expected_register(address)));
    end
  endtask

  // one set for directed cases
  // Lines 0 to 3 fill the four ways and line 4 evicts one of them.
  translation_t set_translation[6][8];
  group_t set_line[6];

  function automatic void make_set(config_t c, int set, int base);
    translation_t list[$];
    bit [38:0] index;
    for (int k = 0; k < 6; k++) begin
      index = (39'(base + k) << 6) | 39'(set);
      make_line(c, index, list);
      for (int i = 0; i < 8; i++) set_translation[k][i] = list[i];
      set_line[k] = c.origin | {18'b0, index};
    end
  endfunction

  function automatic int reads_of(group_t g);
    int count;
    count = 0;
    foreach (model.log_read_line[i]) begin
      if (model.log_read_line[i] == g) count++;
    end
    return count;
  endfunction

  task automatic wait_reads(int count, int limit = 200);
    int waited;
    waited = 0;
    while (fabric_reads.size() < count) begin
      step();
      waited++;
      if (waited > limit) begin
        fail($sformatf("only %0d of %0d reads reached the fabric", fabric_reads.size(), count));
        return;
      end
    end
  endtask

  // wait until every held read is due, so that a release starts its fill at the next edge
  task automatic wait_due();
    bit waiting;
    do begin
      waiting = 1'b0;
      foreach (fabric_reads[i]) if (fabric_reads[i].due > cycle) waiting = 1'b1;
      if (waiting) step();
    end while (waiting);
  endtask

  // fill the set with lines 0 to 3, each answering once
  task automatic prime_set(int first_group);
    for (int k = 0; k < 4; k++) request(set_translation[k][0], 6'(first_group + k));
    drain();
  endtask

  // invalidate every line of the set so that it can be used again
  task automatic clear_set();
    for (int k = 0; k < 6; k++) snoop(set_line[k]);
    drain();
  endtask

  function automatic void fast_fabric();
    fill_gap_percent = 0;
    rd_ready_percent = 100;
    fabric_latency_min = 2;
    fabric_latency_max = 5;
  endfunction

  // a hit on the victim in each cycle around the fill's tag write, and the order of response and shootdown
  task automatic case_r1_victim_hit();
    int offsets[int];
    bit [63:0] owned;
    int victims;
    int victim;
    longint shootdown_at;
    bit [63:0] mask;
    bit found_eviction;
    case_begin("r1_victim_hit");
    fast_fabric();
    for (int scenario = 0; scenario < 8; scenario++) begin
      make_set(main_config, 8 + scenario, 1);
      model.clear_logs();
      prime_set(0);
      fabric_hold = 1'b1;
      request(set_translation[4][0], 6'd4);
      wait_reads(1);
      wait_due();
      for (int i = 0; i < 16; i++) request(set_translation[(i + scenario) % 4][1 + i / 4], 6'(8 + i));
      step(2 + (scenario / 4) * 3);
      fabric_hold = 1'b0;
      drain();
      step(20);
      found_eviction = 1'b0;
      foreach (model.log_shootdown_edge[j]) begin
        shootdown_at = model.log_shootdown_edge[j];
        mask = model.log_shootdown_mask[j];
        if (mask == '1) begin
          note("r1: all-64 shootdown, victim not identified");
          found_eviction = 1'b1;
          continue;
        end
        victims = 0;
        victim = -1;
        for (int k = 0; k < 4; k++) begin
          owned = 0;
          foreach (model.log_response_edge[i]) begin
            if (model.log_response_line[i] == set_line[k] && model.log_response_edge[i] <= shootdown_at) begin
              owned |= 64'(1) << model.log_response_group[i];
            end
          end
          if ((owned & mask) != 0) begin
            victims++;
            victim = k;
            if (owned != mask) begin
              fail($sformatf("r1: eviction shootdown at %0d has mask %h, the victim's responses up to then give %h",
                             shootdown_at, mask, owned));
            end
          end
        end
        if (victims != 1) begin
          fail($sformatf("r1: shootdown at %0d with mask %h belongs to %0d lines of the set", shootdown_at, mask, victims));
          continue;
        end
        found_eviction = 1'b1;
        foreach (model.log_response_edge[i]) begin
          if (model.log_response_line[i] != set_line[victim]) continue;
          if (model.log_response_edge[i] <= shootdown_at) begin
            if (shootdown_at - model.log_response_edge[i] < 16) offsets[int'(shootdown_at - model.log_response_edge[i])] = 1;
          end else begin
            bit reread;
            reread = 1'b0;
            foreach (model.log_read_edge[r]) begin
              if (model.log_read_line[r] == set_line[victim] && model.log_read_edge[r] > shootdown_at - 8 &&
                  model.log_read_edge[r] < model.log_response_edge[i]) reread = 1'b1;
            end
            if (!reread) begin
              fail($sformatf("r1: response at %0d used the victim line after its eviction shootdown at %0d",
                             model.log_response_edge[i], shootdown_at));
            end
          end
        end
      end
      if (!found_eviction) fail($sformatf("r1 scenario %0d: the fill evicted no line with a shootdown", scenario));
      clear_set();
    end
    begin
      string text;
      text = "";
      foreach (offsets[o]) text = {text, $sformatf(" %0d", o)};
      note($sformatf("r1: victim hits answered this many cycles before their eviction shootdown:%s", text));
    end
    case_end();
  endtask

  // snoop to a line while a fill writes the same set, and the new line survives
  task automatic case_r3_snoop_fill_same_way();
    int scenario;
    int read_count;
    case_begin("r3_snoop_fill_same_way");
    fast_fabric();
    scenario = 0;
    for (int j = 0; j < 4; j++) begin
      for (int d = -2; d <= 8; d++) begin
        make_set(main_config, 16 + scenario % 5, 1 + 6 * (scenario / 5));
        model.clear_logs();
        prime_set(0);
        fabric_hold = 1'b1;
        request(set_translation[4][0], 6'd4);
        wait_reads(1);
      wait_due();
        if (d < 0) begin
          snoop(set_line[j]);
          step(-d);
          fabric_hold = 1'b0;
        end else begin
          fabric_hold = 1'b0;
          step(d);
          snoop(set_line[j]);
        end
        drain();
        read_count = reads_of(set_line[4]);
        request(set_translation[4][1], 6'd5);
        drain();
        if (reads_of(set_line[4]) != read_count) begin
          fail($sformatf("r3: snoop to line %0d at offset %0d dropped the line filled after its probe", j, d));
        end
        clear_set();
        scenario++;
      end
    end
    case_end();
  endtask

  // snoops to the secondary group of walks that hit in their primary group
  task automatic case_r4_snoop_secondary();
    translation_t list[$];
    translation_t secondary_list[$];
    bit [38:0] index;
    group_t secondary;
    int measured;
    case_begin("r4_snoop_secondary");
    index = (39'd3 << 6) | 39'd50;
    make_line(main_config, index, list);
    make_line(main_config, ~index & table_mask(main_config.size), secondary_list);
    secondary = main_config.origin | {18'b0, ~index & table_mask(main_config.size)};
    request(list[0], 6'd1);
    request(secondary_list[0], 6'd2);
    drain();
    measured = model.primary_hits_measured;
    for (int i = 0; i < 40; i++) begin
      request(list[1 + i % 7], 6'(i));
      if (i % 10 == 5) request(secondary_list[1 + i % 7], 6'(i));
      snoop(secondary);
      step();
    end
    drain();
    if (model.primary_hits_measured - measured < 30) begin
      fail($sformatf("r4: only %0d primary hits measured", model.primary_hits_measured - measured));
    end
    case_end();
  endtask

  // enable after a disable sends one all-64 shootdown, and later snoops find no stale copy
  task automatic case_r9_enable_shootdown();
    int flushes;
    int read_count;
    case_begin("r9_enable_shootdown");
    make_set(main_config, 51, 1);
    prime_set(20);
    reg_write(REG_CTRL, 0);
    wait_idle();
    expect_no_accept = 1'b1;
    snoop(main_config.origin | {18'b0, 39'd77});
    begin
      int waited;
      waited = 0;
      while (snoop_queue.size() > 0 || snoop_presenting) begin
        step();
        waited++;
        if (waited > 100) begin
          fail("r9: snoop not served while disabled");
          break;
        end
      end
    end
    step(20);
    expect_no_accept = 1'b0;
    flushes = model.flushes;
    reg_write(REG_CTRL, 1);
    wait_req_ready(1000, "enable");
    settle_config();
    if (model.flushes == flushes) fail("r9: enable did not invalidate the tags");
    model.clear_logs();
    for (int k = 0; k < 4; k++) snoop(set_line[k]);
    drain();
    for (int k = 0; k < 4; k++) request(set_translation[k][1], 6'(24 + k));
    drain();
    for (int k = 0; k < 4; k++) begin
      if (reads_of(set_line[k]) != 1) fail($sformatf("r9: line %0d was still cached after enable", k));
    end
    clear_set();
    case_end();
  endtask

  // disable with walks waiting for fills, every walk answers before idle
  task automatic case_r10_disable_with_fills();
    bit [31:0] status;
    translation_t extra;
    case_begin("r10_disable_with_fills");
    make_set(main_config, 52, 1);
    for (int k = 0; k < 4; k++) request(set_translation[k][0], 6'(k));
    fabric_hold = 1'b1;
    for (int k = 0; k < 4; k++) request(set_translation[k][0], 6'(k));
    make_set(main_config, 53, 1);
    for (int k = 0; k < 4; k++) request(set_translation[k][0], 6'(k + 4));
    wait_reads(8);
    reg_write(REG_CTRL, 0);
    step(40);
    read_status(status);
    if (status[0]) fail("r10: STATUS.idle set while walks wait for fills");
    expect_no_accept = 1'b1;
    extra = set_translation[0][1];
    request(extra, 6'd9);
    fabric_hold = 1'b0;
    wait_idle();
    step(30);
    if (model.outstanding != 0) fail("r10: walks unanswered after idle");
    expect_no_accept = 1'b0;
    reg_write(REG_CTRL, 1);
    wait_req_ready(1000, "enable after r10");
    settle_config();
    clear_set();
    make_set(main_config, 52, 1);
    clear_set();
    case_end();
  endtask

  // snoop hit and eviction in the same cycles, merged or apart
  task automatic case_r11_snoop_and_eviction();
    translation_t other[$];
    group_t other_line;
    bit [38:0] index;
    int merged;
    case_begin("r11_snoop_and_eviction");
    fast_fabric();
    merged = model.merged_shootdowns;
    for (int d = -2; d <= 12; d++) begin
      make_set(main_config, 21 + (d + 2) % 4, 1 + 6 * ((d + 2) / 4));
      index = (39'(d + 3) << 6) | 39'd40;
      make_line(main_config, index, other);
      other_line = main_config.origin | {18'b0, index};
      prime_set(0);
      request(other[0], 6'd30);
      request(other[1], 6'd31);
      drain();
      fabric_hold = 1'b1;
      request(set_translation[4][0], 6'd4);
      wait_reads(1);
      wait_due();
      if (d < 0) begin
        snoop(other_line);
        step(-d);
        fabric_hold = 1'b0;
      end else begin
        fabric_hold = 1'b0;
        step(d);
        snoop(other_line);
      end
      drain();
      clear_set();
    end
    note($sformatf("r11: %0d merged shootdowns", model.merged_shootdowns - merged));
    case_end();
  endtask

  // two walks on one group each read it, and the second fill writes nothing
  task automatic case_two_walks_one_group();
    bit [31:0] fills_start;
    bit [31:0] fills_end;
    bit error;
    case_begin("two_walks_one_group");
    fast_fabric();
    for (int order = 0; order < 2; order++) begin
      make_set(main_config, 54 + order, 1);
      model.clear_logs();
      fabric_newest_first = order == 1;
      reg_read(REG_FILL_COUNT, fills_start, error);
      fabric_hold = 1'b1;
      request(set_translation[0][0], 6'd1);
      request(set_translation[0][1], 6'd2);
      wait_reads(2);
      wait_due();
      fabric_hold = 1'b0;
      drain();
      reg_read(REG_FILL_COUNT, fills_end, error);
      if (reads_of(set_line[0]) != 2) fail($sformatf("two walks on one group made %0d reads", reads_of(set_line[0])));
      if (fills_end - fills_start != 1) fail($sformatf("two fills of one group counted %0d line writes", fills_end - fills_start));
      request(set_translation[0][2], 6'd3);
      drain();
      if (reads_of(set_line[0]) != 2) fail("the group was not cached after its fill");
      fabric_newest_first = 1'b0;
      clear_set();
    end
    case_end();
  endtask

  // snoop to the group of a walk at every offset, line cached and not
  task automatic case_snoop_walk_same_group();
    case_begin("snoop_walk_same_group");
    fast_fabric();
    make_set(main_config, 56, 1);
    for (int d = -3; d <= 12; d++) begin
      request(set_translation[0][0], 6'd1);
      drain();
      if (d < 0) begin
        snoop(set_line[0]);
        step(-d);
        request(set_translation[0][1 + (d + 3) % 7], 6'(d + 3));
      end else begin
        request(set_translation[0][1 + (d + 3) % 7], 6'(d + 3));
        step(d);
        snoop(set_line[0]);
      end
      drain();
    end
    fabric_latency_min = 6;
    fabric_latency_max = 6;
    for (int d = 0; d <= 24; d += 2) begin
      request(set_translation[1][d % 8], 6'(d));
      step(d);
      snoop(set_line[1]);
      drain();
    end
    fast_fabric();

    // a walk on its way to the secondary group when a store makes its entry appear in the primary group
    for (int d = 0; d <= 12; d++) begin
      translation_t t;
      translation_t list[$];
      group_t primary;
      group_t secondary;
      make_line(main_config, (39'(20 + d) << 6) | 39'd56, list);
      t = model.new_translation(main_config, (39'(20 + d) << 6) | 39'd56);
      primary = primary_group(main_config, t);
      secondary = secondary_group(main_config, t);
      model.install_decoy(main_config, t, 1'b0, 2, 0);
      model.install(main_config, t, 1'b1, 3);
      request(list[0], 6'd40);
      request(t, 6'd41);
      drain();
      model.plan_store(primary, 2, make_entry(1'b1, 1'b0, t.avpn, model.random64()));
      request(t, 6'(d));
      step(d);
      snoop(primary);
      drain();
      snoop(secondary);
      drain();
    end
    clear_set();
    case_end();
  endtask

  // invalidate against the newest row, every line of the set snooped around the fill
  task automatic case_model_check_newest_row();
    int read_count;
    case_begin("model_check_newest_row");
    fast_fabric();
    for (int d = -2; d <= 6; d++) begin
      make_set(main_config, 57 + (d + 2) % 3, 1 + 6 * ((d + 2) / 3));
      prime_set(0);
      fabric_hold = 1'b1;
      request(set_translation[4][0], 6'd4);
      wait_reads(1);
      wait_due();
      if (d < 0) begin
        for (int k = 0; k < 4; k++) snoop(set_line[k]);
        step(-d);
        fabric_hold = 1'b0;
      end else begin
        fabric_hold = 1'b0;
        step(d);
        for (int k = 0; k < 4; k++) snoop(set_line[k]);
      end
      drain();
      read_count = reads_of(set_line[4]);
      request(set_translation[4][1], 6'd5);
      drain();
      if (reads_of(set_line[4]) != read_count) fail($sformatf("offset %0d: the line filled among the snoops was dropped", d));
      clear_set();
    end
    case_end();
  endtask

  // hits still in the lookup pipeline when a snoop reads the row
  task automatic case_model_capture_pipeline();
    case_begin("model_capture_pipeline");
    fast_fabric();
    make_set(main_config, 60, 1);
    for (int k = 0; k <= 10; k++) begin
      request(set_translation[0][0], 6'd63);
      drain();
      for (int i = 0; i < 8; i++) request(set_translation[0][i], 6'(i * 7 + k));
      step(k);
      snoop(set_line[0]);
      drain();
    end
    clear_set();
    case_end();
  endtask

  // snoop hit on a new line whose row clear waits
  // Keep the dependency macro busy with snoop hits on other lines while the new line arrives, so that its clear waits.
  task automatic case_model_clear_bypass();
    translation_t busy_translation[12];
    group_t busy_line[12];
    translation_t list[$];
    bit [38:0] index;
    case_begin("model_clear_bypass");
    fast_fabric();
    for (int d = 2; d <= 11; d++) begin
      make_set(main_config, 61, 1 + 6 * d);
      if (d % 2 == 0) begin
        prime_set(0);
        for (int k = 0; k < 4; k++) begin
          for (int i = 1; i < 8; i++) request(set_translation[k][i], 6'(8 * k + i));
        end
      end else begin
        make_set(main_config, 44 + d / 2, 1);
      end
      for (int b = 0; b < 12; b++) begin
        index = (39'(1 + d) << 6) | 39'(32 + b);
        make_line(main_config, index, list);
        busy_translation[b] = list[0];
        busy_line[b] = main_config.origin | {18'b0, index};
        request(busy_translation[b], 6'(48 + b));
      end
      drain();
      fabric_hold = 1'b1;
      request(set_translation[4][0], 6'd40);
      wait_reads(1);
      wait_due();
      fabric_hold = 1'b0;
      for (int b = 0; b < 12; b++) begin
        if (b == d) snoop(set_line[4]);
        snoop(busy_line[b]);
      end
      drain();
      clear_set();
      foreach (busy_line[b]) snoop(busy_line[b]);
      drain();
    end
    case_end();
  endtask

  // response already sent when its line is snooped
  task automatic case_model_cover_sent_responses();
    case_begin("model_cover_sent_responses");
    fast_fabric();
    make_set(main_config, 62, 1);
    for (int k = -2; k <= 9; k++) begin
      request(set_translation[1][0], 6'd62);
      drain();
      if (k < 0) begin
        snoop(set_line[1]);
        step(-k);
        request(set_translation[1][1 + (k + 2) % 7], 6'(k + 2));
      end else begin
        request(set_translation[1][1 + (k + 2) % 7], 6'(k + 2));
        step(k);
        snoop(set_line[1]);
      end
      drain();
    end
    clear_set();
    case_end();
  endtask

  // enable after a disable, then a store to a line cached before
  task automatic case_model_enable_shootdown();
    int flushes;
    case_begin("model_enable_shootdown");
    make_set(main_config, 63, 1);
    request(set_translation[0][0], 6'd17);
    drain();
    reg_write(REG_CTRL, 0);
    wait_idle();
    flushes = model.flushes;
    reg_write(REG_CTRL, 1);
    wait_req_ready(1000, "enable");
    settle_config();
    if (model.flushes == flushes) fail("enable did not invalidate the tags");
    snoop(set_line[0]);
    drain();
    clear_set();
    case_end();
  endtask

  // snoop hit on the victim a few cycles before the fill's tag write, with or without its eviction shootdown
  task automatic case_model_skip_snooped_victim();
    int read_count;
    int scenario;
    case_begin("model_skip_snooped_victim");
    fast_fabric();
    scenario = 0;
    for (int d = 0; d <= 6; d++) begin
      for (int j = 0; j < 4; j++) begin
        make_set(main_config, 16 + scenario % 5, 1 + 6 * (scenario / 5));
        prime_set(8 * j);
        for (int k = 0; k < 4; k++) request(set_translation[k][1], 6'(8 * j + 4 + k));
        drain();
        fabric_hold = 1'b1;
        request(set_translation[4][0], 6'd60);
        wait_reads(1);
        wait_due();
        fabric_hold = 1'b0;
        step(d);
        snoop(set_line[j]);
        drain();
        read_count = reads_of(set_line[4]);
        request(set_translation[4][1], 6'd61);
        drain();
        if (reads_of(set_line[4]) != read_count) fail($sformatf("offset %0d: the new line was dropped", d));
        clear_set();
        scenario++;
      end
    end
    case_end();
  endtask

  // a walk on a group with the top table bits set
  // Bit 2 of the hash is set in the group under test, so that every mask bit below the top one shows. Small tables
  // reuse groups, so both groups are snooped out before their entries change.
  task automatic top_translation(config_t c, bit secondary, output translation_t t);
    bit [38:0] mask;
    bit [38:0] index;
    mask = table_mask(c.size);
    index = (39'(model.random64()) | (39'(1) << (c.size - 1)) | 39'd4) & mask;
    if (secondary) index = ~index & mask;
    t = model.new_translation(c, index);
    snoop(primary_group(c, t));
    snoop(secondary_group(c, t));
    drain();
    model.clear_group(primary_group(c, t));
    model.clear_group(secondary_group(c, t));
    model.install(c, t, secondary, int'(model.below(8)));
  endtask

  // hold the fabric, let the walk's read be accepted, snoop a group before the fill
  task automatic snoop_before_fill(translation_t t, group_t g, bit [5:0] l2_group);
    fabric_hold = 1'b1;
    request(t, l2_group);
    wait_reads(1);
    snoop(g);
    step(4);
    fabric_hold = 1'b0;
    drain();
  endtask

  // snoops rerun walks for every table size with the top table bits set
  task automatic case_hash_size_snoop();
    config_t c;
    translation_t t;
    group_t primary;
    group_t secondary;
    case_begin("hash_size_snoop");
    fast_fabric();
    for (int size = 3; size <= 18; size++) begin
      c = make_config(size);
      bring_up(c);

      // primary group snooped while its read waits
      top_translation(c, 1'b0, t);
      primary = primary_group(c, t);
      snoop_before_fill(t, primary, 6'(size));

      // secondary group snooped while its read waits
      top_translation(c, 1'b1, t);
      primary = primary_group(c, t);
      secondary = secondary_group(c, t);
      request(t, 6'(size));
      drain();
      snoop(secondary);
      drain();
      snoop_before_fill(t, secondary, 6'(size + 1));

      // secondary group snooped while the primary read waits
      snoop(primary);
      drain();
      snoop_before_fill(t, secondary, 6'(size + 2));
    end
    bring_up(main_config);
    case_end();
  endtask

  // updates of a row before and after a long idle gap reach the shootdown exactly
  // Run this first after reset, with one line at a time in rows 64 and up, because the drain must find its own way
  // to a row that no earlier update touched.
  task automatic case_dependency_drain_gap();
    translation_t list[$];
    group_t line;
    bit [63:0] expected;
    bit [63:0] seen;
    int set;
    case_begin("dependency_drain_gap");
    fast_fabric();
    for (int block = 4; block < 16; block++) begin
      set = 4 * block + block % 4;
      make_line(main_config, (39'(block + 3) << 6) | 39'(set), list);
      line = main_config.origin | {18'b0, (39'(block + 3) << 6) | 39'(set)};

      // two set groups, an idle gap, two more
      expected = 0;
      for (int round = 0; round < 2; round++) begin
        for (int i = 0; i < 2; i++) begin
          request(list[2 * round + i], 6'(block + 15 * (2 * round + i)));
          expected |= 64'(1) << (block + 15 * (2 * round + i));
        end
        drain();
        if (round == 0) step(600);
      end

      // snoop the line and compare its mask
      model.clear_logs();
      snoop(line);
      drain();
      seen = 0;
      foreach (model.log_shootdown_mask[i]) seen |= model.log_shootdown_mask[i];
      if (model.log_shootdown_mask.size() != 1 || seen != expected) begin
        fail($sformatf("set %0d: %0d shootdowns with mask %h, expected one with %h",
                       set, model.log_shootdown_mask.size(), seen, expected));
      end
    end
    case_end();
  endtask

  // a snoop of a finished walk's group never reruns the next walk in its tracker slot
  task automatic case_tracker_slot_reuse();
    translation_t hit_line[$];
    translation_t others[8];
    int caps[7] = '{1, 1, 2, 3, 4, 4, 4};
    int counts[7] = '{1, 3, 2, 3, 4, 6, 36};
    int slot;
    case_begin("tracker_slot_reuse");
    fast_fabric();
    make_line(main_config, (39'd77 << 6) | 39'd50, hit_line);
    request(hit_line[0], 6'd0);
    drain();
    for (int k = 0; k < 8; k++) begin
      others[k] = model.new_translation(main_config, (39'(k + 90) << 6) | 39'(20 + k));
      model.install(main_config, others[k], 1'b0, k);
    end
    slot = 1;
    for (int offset = -3; offset <= 2; offset++) begin
      for (int p = 0; p < 7; p++) begin
        for (int j = 0; j < counts[p] && j < 8; j++) begin
          // finish walks on the old groups with few in flight
          request_cap = caps[p];
          for (int k = 0; k < counts[p]; k++) request(others[k % 8], 6'(k));
          drain();
          request_cap = 12;

          // snoop one old group around the cycle that the cached group's request is accepted
          if (offset < 0) begin
            snoop(primary_group(main_config, others[j]));
            step(-offset);
            request(hit_line[slot], 6'(40 + j));
          end else begin
            request(hit_line[slot], 6'(40 + j));
            step(offset);
            snoop(primary_group(main_config, others[j]));
          end
          slot = slot % 7 + 1;
          drain();
        end
      end
    end
    case_end();
  endtask

  // snoop a line and expect exactly one shootdown with exactly these set groups
  task automatic expect_shootdown(group_t line, bit [63:0] expected, string what);
    bit [63:0] seen;
    model.clear_logs();
    snoop(line);
    drain();
    seen = 0;
    foreach (model.log_shootdown_mask[i]) seen |= model.log_shootdown_mask[i];
    if (model.log_shootdown_mask.size() != 1 || seen != expected) begin
      fail($sformatf("%s: %0d shootdowns with mask %h, expected one with %h",
                     what, model.log_shootdown_mask.size(), seen, expected));
    end
  endtask

  // rows drain soon after their updates and in turn, so two slots a row never overflow here
  // The drain pointer has to wrap to reach each spaced line. Three busy rows take a response almost every cycle, each
  // row only two groups so that it never runs out of slots. The waiting row, later in the same odd-numbered block of
  // sixteen rows, must still get its turn before its third group arrives.
  task automatic case_dependency_drain_turn();
    translation_t list[$];
    translation_t busy[$];
    translation_t waiting[$];
    group_t line;
    group_t busy_line[3];
    group_t waiting_line;
    bit [63:0] expected;
    case_begin("dependency_drain_turn");
    fast_fabric();

    // two groups, a pause, a third and a fourth, each line in a block below the last
    note("dependency_drain_turn: spaced updates of one row");
    for (int k = 0; k < 4; k++) begin
      make_line(main_config, (39'(k + 40) << 6) | 39'(58 - 16 * k), list);
      line = main_config.origin | {18'b0, (39'(k + 40) << 6) | 39'(58 - 16 * k)};
      expected = 0;
      for (int i = 0; i < 4; i++) begin
        request(list[i], 6'(3 * k + 7 * i));
        expected |= 64'(1) << (3 * k + 7 * i);
        if (i >= 1) begin
          drain();
          step(20 + 10 * k);
        end
      end
      drain();
      expect_shootdown(line, expected, $sformatf("spaced updates, line %0d", k));
    end

    // three busy rows ahead of a waiting row in one block
    note("dependency_drain_turn: busy rows ahead of a waiting row");
    for (int b = 0; b < 3; b++) begin
      make_line(main_config, (39'(50 + b) << 6) | 39'd4, list);
      foreach (list[i]) busy.push_back(list[i]);
      busy_line[b] = main_config.origin | {18'b0, (39'(50 + b) << 6) | 39'd4};
      request(list[0], 6'(8 + 2 * b));
      drain();
    end
    make_line(main_config, (39'd50 << 6) | 39'd5, waiting);
    waiting_line = main_config.origin | {18'b0, (39'd50 << 6) | 39'd5};
    request(waiting[0], 6'd1);
    drain();
    expected = 64'(1) << 1;
    request_cap = 16;
    for (int i = 0; i <= 4; i++) begin
      if (i > 0) begin
        request(waiting[i], 6'(1 + i));
        expected |= 64'(1) << (1 + i);
      end
      for (int j = 0; j < 24; j++) request(busy[8 * (j % 3) + (i + j) % 8], 6'(8 + 2 * (j % 3) + (j / 3) % 2));
    end
    drain();
    request_cap = 12;
    expect_shootdown(waiting_line, expected, "waiting row");
    for (int b = 0; b < 3; b++) snoop(busy_line[b]);
    drain();
    case_end();
  endtask

  // pending groups of two rows stay apart while their responses alternate
  // Set 32 is empty here, so its line takes way 0 and row 128. Pairs of responses come eight cycles apart, slow
  // enough for the drain, so that no row runs out of slots and every mask is exact.
  task automatic case_dependency_row_groups();
    translation_t first[$];
    translation_t second[$];
    group_t first_line;
    group_t second_line;
    bit [63:0] first_expected;
    bit [63:0] second_expected;
    case_begin("dependency_row_groups");
    fast_fabric();
    for (int round = 0; round < 2; round++) begin
      make_line(main_config, (39'(60 + round) << 6) | 39'd32, first);
      make_line(main_config, (39'(60 + round) << 6) | 39'd33, second);
      first_line = main_config.origin | {18'b0, (39'(60 + round) << 6) | 39'd32};
      second_line = main_config.origin | {18'b0, (39'(60 + round) << 6) | 39'd33};
      request(first[0], 6'd0);
      request(second[0], 6'd1);
      drain();
      first_expected = 64'(1) << 0;
      second_expected = 64'(1) << 1;
      for (int i = 1; i < 8; i++) begin
        request(first[i], 6'(2 * i + 16 * round));
        request(second[i], 6'(2 * i + 1 + 16 * round));
        first_expected |= 64'(1) << (2 * i + 16 * round);
        second_expected |= 64'(1) << (2 * i + 1 + 16 * round);
        step(8);
      end
      drain();
      expect_shootdown(first_line, first_expected, "row of the first line");
      expect_shootdown(second_line, second_expected, "row of the second line");
    end
    case_end();
  endtask

  // a shootdown read of a row whose drain holds its write-back behind another shootdown read
  task automatic case_dependency_cancel_pending();
    case_begin("dependency_cancel_pending");
    fast_fabric();
    for (int d = 0; d <= 12; d++) begin
      make_set(main_config, 6, 1 + 6 * d);
      request(set_translation[0][0], 6'(d));
      request(set_translation[1][0], 6'(d + 20));
      drain();
      request(set_translation[1][1 + d % 7], 6'(d + 40));
      step(d);
      snoop(set_line[0]);
      snoop(set_line[1]);
      drain();
    end
    case_end();
  endtask

  // set groups of a line's found responses in the logs that left after one edge and up to another
  function automatic bit [63:0] logged_bits(group_t line, longint after_edge, longint upto_edge);
    bit [63:0] bits;
    bits = 0;
    foreach (model.log_response_edge[i]) begin
      if (model.log_response_line[i] == line && model.log_response_edge[i] > after_edge &&
          model.log_response_edge[i] <= upto_edge) begin
        bits |= 64'(1) << model.log_response_group[i];
      end
    end
    return bits;
  endfunction

  // acceptance edge of the n-th logged snoop to a line, -1 if there is none
  function automatic longint logged_snoop(group_t line, int n);
    int seen;
    seen = 0;
    foreach (model.log_snoop_edge[i]) begin
      if (model.log_snoop_line[i] != line) continue;
      if (seen == n) return model.log_snoop_edge[i];
      seen++;
    end
    return -1;
  endfunction

  // print the logged transfers of a line, for the diagnosis of a failed case
  function automatic void show_logs(group_t line);
    foreach (model.log_snoop_edge[i]) begin
      if (model.log_snoop_line[i] == line) note($sformatf("  snoop accepted at %0d", model.log_snoop_edge[i]));
    end
    foreach (model.log_response_edge[i]) begin
      if (model.log_response_line[i] == line) begin
        note($sformatf("  response at %0d for set group %0d", model.log_response_edge[i], model.log_response_group[i]));
      end
    end
    foreach (model.log_read_edge[i]) begin
      if (model.log_read_line[i] == line) note($sformatf("  read accepted at %0d", model.log_read_edge[i]));
    end
    foreach (model.log_shootdown_edge[i]) begin
      note($sformatf("  shootdown at %0d with mask %h", model.log_shootdown_edge[i], model.log_shootdown_mask[i]));
    end
  endfunction

  // snoop out every line that a set may hold, so that fills take its ways in order
  task automatic empty_set(int set);
    for (int i = 0; i < model.set_lines[set].size(); i++) snoop(model.set_lines[set][i]);
    drain();
  endtask

  // a second snoop to a line in each cycle before the first one's invalidate writes the tag rows
  // The line under test takes each way of set 49 in turn, so that rows 196 to 199 are all tried. Two responses
  // of the line are in flight at the first snoop, at a different stage in each scenario, and at most two groups
  // of a row wait at once, so that no row goes imprecise and every mask is exact.
  task automatic case_r22_two_snoops_one_line();
    int scenario;
    int offsets[int];
    group_t line;
    bit [63:0] owed;
    bit [63:0] first_expected;
    bit [63:0] second_expected;
    bit [63:0] groups[5];
    longint first_edge;
    longint second_edge;
    bit first_seen;
    bit second_seen;
    int scenario_errors;
    case_begin("r22_two_snoops_one_line");
    fast_fabric();
    make_set(main_config, 49, 40);
    empty_set(49);

    // lines 0 to 3 into ways 0 to 3
    for (int w = 0; w < 4; w++) begin
      request(set_translation[w][0], 6'(w));
      drain();
    end
    scenario = 0;
    for (int d = 1; d <= 8; d++) begin
      for (int w = 0; w < 4; w++) begin
        line = set_line[w];
        for (int i = 0; i < 5; i++) groups[i] = 6'((11 * scenario + 9 * i) % 64);

        // two groups in the macro row, then two responses in flight at the first snoop
        request(set_translation[w][0], groups[0]);
        drain();
        request(set_translation[w][1], groups[1]);
        request(set_translation[w][2], groups[2]);
        drain();
        owed = model.owes(line);
        model.clear_logs();
        scenario_errors = model.errors;
        request(set_translation[w][3 + scenario % 3], groups[3]);
        request(set_translation[w][6 + scenario % 2], groups[4]);
        step(2 + scenario % 4);
        snoop(line);
        step(d);
        snoop(line);
        drain();
        step(12);

        // one shootdown five cycles after the first snoop with every owed group, none for the second
        // Later shootdowns are evictions in set 14, where walks go on to their secondary group when the store of a
        // snoop made their entry invalid. The reference model checks those.
        first_edge = logged_snoop(line, 0);
        second_edge = logged_snoop(line, 1);
        if (first_edge < 0 || second_edge < 0) begin
          fail($sformatf("r22 scenario %0d: snoops not accepted", scenario));
          scenario++;
          continue;
        end
        offsets[int'(second_edge - first_edge)] = 1;
        first_expected = owed | logged_bits(line, -1, first_edge + SNOOP_SHOOTDOWN_LATENCY);
        second_expected = logged_bits(line, first_edge + SNOOP_SHOOTDOWN_LATENCY, second_edge + SNOOP_SHOOTDOWN_LATENCY);
        first_seen = 1'b0;
        second_seen = 1'b0;
        foreach (model.log_shootdown_edge[i]) begin
          if (model.log_shootdown_edge[i] == first_edge + SNOOP_SHOOTDOWN_LATENCY) begin
            first_seen = 1'b1;
            if (model.log_shootdown_mask[i] != first_expected) begin
              fail($sformatf("r22 way %0d offset %0d: first shootdown mask %h, expected %h", w,
                             second_edge - first_edge, model.log_shootdown_mask[i], first_expected));
            end
          end else if (model.log_shootdown_edge[i] == second_edge + SNOOP_SHOOTDOWN_LATENCY) begin
            second_seen = 1'b1;
            if (model.log_shootdown_mask[i] != second_expected) begin
              fail($sformatf("r22 way %0d offset %0d: second shootdown mask %h, expected %h", w,
                             second_edge - first_edge, model.log_shootdown_mask[i], second_expected));
            end
          end else if (model.log_shootdown_edge[i] < second_edge + SNOOP_SHOOTDOWN_LATENCY) begin
            fail($sformatf("r22 way %0d offset %0d: shootdown at %0d with mask %h, none expected", w,
                           second_edge - first_edge, model.log_shootdown_edge[i], model.log_shootdown_mask[i]));
          end
        end
        if (!first_seen && first_expected != 0) fail($sformatf("r22 way %0d: no shootdown for the first snoop", w));
        if (!second_seen && second_expected != 0) fail($sformatf("r22 way %0d: no shootdown for the second snoop", w));
        if (model.errors != scenario_errors) begin
          note($sformatf("r22 scenario %0d: owed %h before the logs", scenario, owed));
          show_logs(line);
        end
        scenario++;
      end
    end

    // the second snoop met the line before its tag write at every offset that snp_ready allows
    begin
      string text;
      text = "";
      foreach (offsets[o]) text = {text, $sformatf(" %0d", o)};
      note($sformatf("r22: second snoops accepted this many cycles after the first:%s", text));
    end
    for (int o = 1; o <= 5; o++) begin
      if (!offsets.exists(o)) fail($sformatf("r22: no second snoop accepted %0d cycles after the first", o));
    end
    empty_set(49);
    case_end();
  endtask

  // lookups of one row one, two and three cycles apart, with other rows between, and each line's exact mask
  // At two apart the later lookup reads its set's four ways while the earlier response writes one of them. The drain
  // takes a row at most every second cycle, so some rows keep the earlier group pending until the later one writes.
  // Each line's first group is written back before the stream, so a row read too early holds that older group.
  task automatic case_dependency_read_ahead();
    translation_t list[$];
    translation_t line_translation[16][8];
    group_t line[16];
    bit [63:0] expected[16];
    int order[$];
    int lookup_number[$];
    int spacing_seen[int];
    int first_of[16];
    longint accepted[$];
    int chunk;
    int line_index;
    int accepted_before;
    int waited;
    int round;
    case_begin("dependency_read_ahead");
    fast_fabric();
    for (int set = 44; set < 48; set++) empty_set(set);
    round = 0;
    for (int descending = 0; descending < 2; descending++) begin
      for (int spacing = 1; spacing <= 3; spacing++) begin
        if (descending) note($sformatf("dependency_read_ahead: lookups %0d apart, rows descending", spacing));
        else note($sformatf("dependency_read_ahead: lookups %0d apart, rows ascending", spacing));

        // write the lines again, since the last round's snoops stored to them
        for (int i = 0; i < 16; i++) begin
          make_line(main_config, (39'(24 + i % 4) << 6) | 39'(44 + i / 4), list);
          for (int k = 0; k < 8; k++) line_translation[i][k] = list[k];
          line[i] = main_config.origin | {18'b0, (39'(24 + i % 4) << 6) | 39'(44 + i / 4)};
        end

        // fill every line with its first group and let the drain write it back
        for (int i = 0; i < 16; i++) begin
          request(line_translation[i][0], 6'(5 * i + 3 * round));
          expected[i] = 64'(1) << ((5 * i + 3 * round) % 64);
        end
        drain();
        step(64);

        // order the stream, the first lookup of each line in a chunk, then the second
        order.delete();
        lookup_number.delete();
        for (int start = 0; start < 16; start += spacing) begin
          chunk = (16 - start < spacing) ? 16 - start : spacing;
          for (int pass = 1; pass <= 2; pass++) begin
            for (int j = 0; j < chunk; j++) begin
              line_index = descending ? 15 - (start + j) : start + j;
              order.push_back(line_index);
              lookup_number.push_back(pass);
            end
          end
        end

        // send the stream and note each acceptance edge
        accepted_before = total_accepted;
        foreach (order[n]) begin
          request(line_translation[order[n]][lookup_number[n]], 6'(5 * order[n] + 3 * round + lookup_number[n]));
          expected[order[n]] |= 64'(1) << ((5 * order[n] + 3 * round + lookup_number[n]) % 64);
        end
        accepted.delete();
        waited = 0;
        while (total_accepted - accepted_before < order.size() && waited < 200) begin
          step();
          waited++;
          if (last_accept_cycle == cycle) accepted.push_back(cycle);
        end
        drain();

        // check that the stream went one lookup a cycle
        if (accepted.size() != order.size()) begin
          fail($sformatf("read ahead: %0d of %0d lookups accepted", accepted.size(), order.size()));
        end else begin
          foreach (order[n]) begin
            if (lookup_number[n] == 1) first_of[order[n]] = n;
            if (lookup_number[n] == 2) spacing_seen[int'(accepted[n] - accepted[first_of[order[n]]])] = 1;
          end
          if (accepted[accepted.size() - 1] - accepted[0] != order.size() - 1) begin
            fail($sformatf("read ahead: %0d lookups took %0d cycles", order.size(),
                           accepted[accepted.size() - 1] - accepted[0] + 1));
          end
        end

        // snoop every line and compare its mask
        for (int i = 0; i < 16; i++) begin
          expect_shootdown(line[i], expected[i], $sformatf("read ahead %0d apart, line %0d", spacing, i));
        end
        round++;
      end
    end

    // require pairs one, two and three cycles apart
    for (int s = 1; s <= 3; s++) begin
      if (!spacing_seen.exists(s)) fail($sformatf("read ahead: no pair of lookups %0d cycles apart", s));
    end
    case_end();
  endtask

  // lines of the spare-slot cases, each in a way of an emptied set
  translation_t dep_translation[24][8];
  group_t dep_line[24];

  // make line n in a set and cache it with one set group
  task automatic cache_dep_line(int n, int set, int tag, bit [5:0] l2_group);
    translation_t list[$];
    bit [38:0] index;
    index = (39'(tag) << 6) | 39'(set);
    make_line(main_config, index, list);
    foreach (list[i]) dep_translation[n][i] = list[i];
    dep_line[n] = main_config.origin | {18'b0, index};
    request(dep_translation[n][0], l2_group);
    drain();
  endtask

  // snoop a line and expect exactly the groups that it owes, or no shootdown when it owes none
  task automatic expect_owed(group_t line, string what);
    bit [63:0] owed;
    owed = model.owes(line);
    if (owed != 0) begin
      expect_shootdown(line, owed, what);
    end else begin
      model.clear_logs();
      snoop(line);
      drain();
      if (model.log_shootdown_mask.size() != 0) begin
        fail($sformatf("%s: shootdown with mask %h from a line that owes nothing", what, model.log_shootdown_mask[0]));
      end
    end
  endtask

  // snoop lines 0 to count-1 of the case together, and expect from each snoop exactly the groups that its line owes
  task automatic expect_owed_lines(int count, string what);
    bit [63:0] owed[24];
    longint snoop_edge;
    bit found;
    for (int n = 0; n < count; n++) owed[n] = model.owes(dep_line[n]);
    model.clear_logs();
    for (int n = 0; n < count; n++) snoop(dep_line[n]);
    drain();
    for (int n = 0; n < count; n++) begin
      snoop_edge = logged_snoop(dep_line[n], 0);
      if (snoop_edge < 0) begin
        fail($sformatf("%s, line %0d: snoop not accepted", what, n));
        continue;
      end
      found = 1'b0;
      foreach (model.log_shootdown_edge[i]) begin
        if (model.log_shootdown_edge[i] != snoop_edge + SNOOP_SHOOTDOWN_LATENCY) continue;
        found = 1'b1;
        if (model.log_shootdown_mask[i] != owed[n]) begin
          fail($sformatf("%s, line %0d: mask %h, expected %h", what, n, model.log_shootdown_mask[i], owed[n]));
        end
      end
      if (!found && owed[n] != 0) fail($sformatf("%s, line %0d: no shootdown, expected %h", what, n, owed[n]));
    end
  endtask

  // leave a single pending group on a line's row, so that the drain takes it in turn and its pointer moves past it
  task automatic point_drain_after(int n, bit [5:0] l2_group);
    request(dep_translation[n][1], l2_group);
    drain();
    step(16);
  endtask

  // a row given more groups than its own slots and both spare slots still goes imprecise
  // Line 0 is drained alone first, so that its row comes last for the drain and the full rows of lines 1 to 3 go
  // ahead of it. Snoop hits on lines 4 and 5, two cycles apart, take the macro from a later offset in each scenario.
  // Where the drain reaches the row only after its fifth new group, the row must go imprecise and its shootdown must
  // carry all 64 set groups, and at least one scenario must get there.
  task automatic case_dependency_spare_overflow();
    int imprecise_seen;
    bit [63:0] owed;
    bit [63:0] seen;
    case_begin("dependency_spare_overflow");
    fast_fabric();
    request_cap = 16;
    for (int set = 52; set < 55; set++) empty_set(set);
    imprecise_seen = 0;
    for (int d = 0; d < 12; d++) begin
      // cache the lines again, since the last scenario snooped them
      cache_dep_line(0, 52, d, 6'd60);
      for (int k = 1; k < 4; k++) cache_dep_line(k, 53, d + 16 * k, 6'(k));
      cache_dep_line(4, 54, d, 6'd4);
      cache_dep_line(5, 54, d + 16, 6'd5);
      point_drain_after(0, 6'd61);

      // full rows of lines 1 to 3, then eight new groups to line 0, and a snoop hit on another line
      for (int k = 1; k < 4; k++) begin
        request(dep_translation[k][1], 6'(10 + k));
        request(dep_translation[k][2], 6'(20 + k));
      end
      for (int i = 0; i < 8; i++) request(dep_translation[0][i], 6'(30 + i));
      step(d);
      snoop(dep_line[4]);
      step(2);
      snoop(dep_line[5]);
      drain();

      // all 64 set groups, or exactly the owed ones
      owed = model.owes(dep_line[0]);
      model.clear_logs();
      snoop(dep_line[0]);
      drain();
      seen = 0;
      foreach (model.log_shootdown_mask[i]) seen |= model.log_shootdown_mask[i];
      if (model.log_shootdown_mask.size() != 1) begin
        fail($sformatf("spare overflow offset %0d: %0d shootdowns for the line, expected one", d, model.log_shootdown_mask.size()));
      end else if (seen == '1) begin
        imprecise_seen++;
        note($sformatf("dependency_spare_overflow: offset %0d, imprecise, the line owed %0d set groups", d, $countones(owed)));
      end else if (seen != owed) begin
        fail($sformatf("spare overflow offset %0d: mask %h, expected all ones or %h", d, seen, owed));
      end
      for (int k = 1; k < 4; k++) expect_owed(dep_line[k], $sformatf("spare overflow offset %0d, full row %0d", d, k));
    end
    note($sformatf("dependency_spare_overflow: %0d of 12 scenarios imprecise", imprecise_seen));
    if (imprecise_seen == 0) fail("spare overflow: no shootdown of the overfilled line carried all 64 set groups");
    request_cap = 12;
    case_end();
  endtask

  // a row that fills while the drain works through single groups ahead of it is taken out of turn
  // Line 0 of a group of five sets moves the drain's pointer to just past its row, lines 1 to 12 then leave one group
  // each in the next twelve rows, and line 13 gets new groups in the row after them. In turn, the drain would reach
  // line 13 only after twelve others. In the first round it gets four groups at once, which overflow two slots
  // alone. In the others it gets eight, one every second cycle, which overflow the spare slots too unless the drain
  // takes the full row out of turn. The rows under test are 160 (sets 36 to 40), 205 (sets 47 to 51, behind line 14
  // in way 0) and 64 (sets 12 to 16), so that the row selects of several blocks of sixteen rows are used.
  task automatic case_dependency_full_first();
    int first_sets[4] = '{36, 36, 47, 12};
    bit [63:0] expected;
    int first;
    case_begin("dependency_full_first");
    fast_fabric();
    request_cap = 16;
    for (int round = 0; round < 4; round++) begin
      first = first_sets[round];
      note($sformatf("dependency_full_first: round %0d, sets %0d to %0d", round, first, first + 4));
      for (int set = first; set < first + 5; set++) empty_set(set);
      for (int n = 0; n < 13; n++) cache_dep_line(n, first + (n + 3) / 4, 2 + n + 15 * round, 6'(n));
      if (round == 2) cache_dep_line(14, first + 4, 16 + 15 * round, 6'd14);
      cache_dep_line(13, first + 4, 15 + 15 * round, 6'd13);
      point_drain_after(0, 6'd50);
      for (int n = 1; n < 13; n++) request(dep_translation[n][1], 6'(10 + n));
      if (round == 0) begin
        for (int i = 1; i < 5; i++) request(dep_translation[13][i], 6'(30 + i));
      end else begin
        step(12);
        for (int i = 0; i < 8; i++) begin
          request(dep_translation[13][i], 6'(40 + i));
          step(2);
        end
      end
      drain();
      expected = model.owes(dep_line[13]);
      expect_shootdown(dep_line[13], expected, $sformatf("full row first, round %0d", round));
      expect_owed_lines(round == 2 ? 15 : 13, $sformatf("full row first, round %0d", round));
    end
    request_cap = 12;
    case_end();
  endtask

  // a row with one group waits in turn while full rows keep coming
  // Sixteen lines take rows 32 to 47. Fifteen of them get two new groups each in ascending row order, one lookup a
  // cycle for 2,400 cycles, so that the drain takes each row as it fills. Line 8 (row 40) gets one group in the first
  // pass, in place of the second one of row 39, and then none, so that the stream has no gap. The design's own
  // assertion bounds the row's wait in drain starts, and the bench checks every mask.
  task automatic case_dependency_wait_bound();
    int rounds;
    longint start;
    case_begin("dependency_wait_bound");
    fast_fabric();
    request_cap = 16;
    for (int set = 8; set < 12; set++) empty_set(set);
    for (int n = 0; n < 16; n++) cache_dep_line(n, 8 + n / 4, 40 + n, 6'(n));
    rounds = 80;
    start = cycle;
    note($sformatf("dependency_wait_bound: %0d passes of 30 lookups over rows 32 to 47", rounds));
    for (int round = 0; round < rounds; round++) begin
      for (int n = 0; n < 16; n++) begin
        if (n == 8) continue;
        request(dep_translation[n][(2 * round) % 8], 6'((2 * round + n) % 64));
        if (round == 0 && n == 7) request(dep_translation[8][1], 6'd40);
        else request(dep_translation[n][(2 * round + 1) % 8], 6'((2 * round + n + 1) % 64));
      end
    end
    drain(8000);
    note($sformatf("dependency_wait_bound: %0d lookups in %0d cycles", 30 * rounds, cycle - start));
    expect_owed_lines(16, "wait bound");
    request_cap = 12;
    case_end();
  endtask

  // a full row is drained ahead of a single-group row that comes first in turn, and the turn looks ahead by blocks
  // Line 3 gets eight or twelve new groups back to back, and line 1 one group at an offset in that burst. A snoop hit
  // on a line of set 30 then holds the drain off for a cycle, so that line 3's row fills with both spare slots taken
  // before its drain. In the first part line 1 takes row 173, which comes before line 3's row 177 in turn once the
  // drain's pointer has passed 177, so the full row must still go first. In the second part the pointer stands in
  // block 0 past its last pending row, line 3 takes row 20 in block 1 and line 1 row 36 in block 2, so the row in
  // turn is row 20. In every scenario one drain of line 1's row ahead of line 3's flags line 3's row on its fifth
  // new group, so each mask must be exact.
  task automatic case_dependency_drain_order();
    int sets[2][4] = '{'{43, 43, 44, 44}, '{2, 9, 44, 5}};
    int burst[7] = '{8, 8, 12, 12, 8, 8, 8};
    int single_at[7] = '{1, 1, 4, 4, -1, 0, 1};
    int snoop_at[7] = '{7, 8, 10, 11, 5, 6, 6};
    int part;
    bit [63:0] owed;
    case_begin("dependency_drain_order");
    fast_fabric();
    request_cap = 16;
    for (int scenario = 0; scenario < 7; scenario++) begin
      part = scenario < 4 ? 0 : 1;
      note($sformatf("dependency_drain_order: part %0d, burst of %0d, single group at %0d, snoop hit at %0d", part,
                     burst[scenario], single_at[scenario], snoop_at[scenario]));

      // cache the lines again, since the last scenario snooped them
      for (int k = 0; k < 4; k++) empty_set(sets[part][k]);
      empty_set(30);
      for (int k = 0; k < 4; k++) cache_dep_line(k, sets[part][k], 3 + k + 8 * scenario, 6'(k));
      cache_dep_line(4, 30, 7 + 8 * scenario, 6'd4);
      point_drain_after(0, 6'd9);

      // the burst with line 1's group in it, then the snoop hit
      if (single_at[scenario] < 0) begin
        request(dep_translation[1][1], 6'd20);
        step(-single_at[scenario]);
      end
      for (int i = 0; i < burst[scenario]; i++) begin
        if (i == single_at[scenario]) request(dep_translation[1][1], 6'd20);
        request(dep_translation[3][i % 8], 6'(30 + i));
      end
      step(snoop_at[scenario]);
      snoop(dep_line[4]);
      drain();

      // exact masks, line 3 first
      owed = model.owes(dep_line[3]);
      expect_shootdown(dep_line[3], owed, $sformatf("drain order, scenario %0d, line 3", scenario));
      expect_owed_lines(3, $sformatf("drain order, scenario %0d", scenario));
    end
    request_cap = 12;
    case_end();
  endtask

  // queue snoops at offsets in cycles from now, in ascending order
  task automatic snoop_schedule(int offsets[$], group_t lines[$]);
    int now_offset;
    now_offset = 0;
    foreach (offsets[i]) begin
      if (offsets[i] > now_offset) step(offsets[i] - now_offset);
      if (offsets[i] > now_offset) now_offset = offsets[i];
      snoop(lines[i]);
    end
  endtask

  // a shootdown read against the spare slots, the drain's read and its held write, swept over a burst of lookups
  // Line 0 is drained alone first, so that its row comes last for the drain. It then gets new groups at once, so its
  // row fills and groups wait in the spare slots until the drain's read. Variant 0 has nothing else. In variant 1
  // lines 1 and 2 fill their rows first, so the drain comes later. In variant 2 a snoop hit on line 3 goes one cycle
  // ahead of the snoop of line 0, so that the drain's write can wait behind its read. In these three the snoop of
  // line 0 goes in at each offset of the burst. In variant 3 the rows of lines 4 to 6 fill first and snoop hits on
  // lines 9 and 10 take the macro, and the snoop of line 0 again goes in at each offset. In variant 4 lines 1 and 2
  // get three groups each behind three full rows while snoop hits on lines 3, 9, 10 and 11 start at each offset,
  // so line 0 may find no free spare slot and go imprecise, which only that variant allows. Every mask is checked
  // against the owed groups and the responses that left up to the shootdown.
  task automatic case_dependency_spare_snoop();
    int sets[12] = '{56, 59, 59, 60, 57, 57, 57, 57, 58, 60, 60, 60};
    int offsets[$];
    group_t lines[$];
    group_t line;
    bit [63:0] owed;
    bit [63:0] expected;
    longint first_edge;
    bit seen;
    int base;
    int imprecise_seen;
    int scenario_errors;
    int snoop_offset;
    translation_t list[$];
    bit [38:0] index;
    case_begin("dependency_spare_snoop");
    fast_fabric();
    request_cap = 16;
    for (int set = 56; set < 61; set++) empty_set(set);
    imprecise_seen = 0;
    base = 0;
    for (int variant = 0; variant < 5; variant++) begin
      note($sformatf("dependency_spare_snoop: variant %0d", variant));
      for (int d = 0; d < 12; d++) begin
        // cache the lines again, since the last scenario snooped them
        for (int n = 0; n < 12; n++) begin
          index = (39'(base + 2 * n) << 6) | 39'(sets[n]);
          make_line(main_config, index, list);
          foreach (list[i]) dep_translation[n][i] = list[i];
          dep_line[n] = main_config.origin | {18'b0, index};
          request(dep_translation[n][0], 6'(n));
        end
        drain();
        base = (base + 1) % 30;
        line = dep_line[0];
        point_drain_after(0, 6'd62);
        owed = model.owes(line);
        model.clear_logs();
        scenario_errors = model.errors;

        // rows ahead of line 0, then its burst
        if (variant == 1) begin
          for (int k = 1; k < 3; k++) begin
            request(dep_translation[k][1], 6'(10 + k));
            request(dep_translation[k][2], 6'(20 + k));
          end
        end
        if (variant >= 3) begin
          for (int k = 4; k < 7; k++) begin
            request(dep_translation[k][1], 6'(10 + k));
            request(dep_translation[k][2], 6'(20 + k));
          end
        end
        if (variant == 4) begin
          for (int k = 1; k < 3; k++) begin
            for (int i = 1; i < 4; i++) request(dep_translation[k][i], 6'(10 * i + k));
          end
        end
        for (int i = 1; i < (variant == 4 ? 4 : 5); i++) request(dep_translation[0][i], 6'(40 + i + d));

        // snoops in offset order
        offsets.delete();
        lines.delete();
        snoop_offset = d;
        if (variant == 3) begin
          offsets = '{6, 8};
          lines = '{dep_line[9], dep_line[10]};
        end
        if (variant == 4) begin
          offsets = '{d, d + 2, d + 4, d + 6};
          lines = '{dep_line[3], dep_line[9], dep_line[10], dep_line[11]};
          snoop_offset = 40;
        end
        if (variant == 2) begin
          offsets.push_back(d);
          lines.push_back(dep_line[3]);
        end
        for (int i = 0; i <= offsets.size(); i++) begin
          if (i == offsets.size() || offsets[i] > snoop_offset) begin
            offsets.insert(i, snoop_offset);
            lines.insert(i, line);
            break;
          end
        end
        snoop_schedule(offsets, lines);
        drain();

        // the shootdown five cycles after the snoop with the owed groups and every response up to it
        first_edge = logged_snoop(line, 0);
        if (first_edge < 0) begin
          fail($sformatf("spare snoop variant %0d offset %0d: snoop not accepted", variant, d));
          continue;
        end
        expected = owed | logged_bits(line, -1, first_edge + SNOOP_SHOOTDOWN_LATENCY);
        seen = 1'b0;
        foreach (model.log_shootdown_edge[i]) begin
          if (model.log_shootdown_edge[i] != first_edge + SNOOP_SHOOTDOWN_LATENCY) continue;
          seen = 1'b1;
          if (variant == 4 && model.log_shootdown_mask[i] == '1) begin
            imprecise_seen++;
          end else if (model.log_shootdown_mask[i] != expected) begin
            fail($sformatf("spare snoop variant %0d offset %0d: mask %h, expected %h", variant, d,
                           model.log_shootdown_mask[i], expected));
          end
        end
        if (!seen && expected != 0) fail($sformatf("spare snoop variant %0d offset %0d: no shootdown for the snoop", variant, d));
        if (model.errors != scenario_errors) begin
          note($sformatf("spare snoop variant %0d offset %0d: owed %h before the burst", variant, d, owed));
          show_logs(line);
        end
        expect_owed_lines(12, $sformatf("spare snoop variant %0d offset %0d", variant, d));
      end
    end
    note($sformatf("dependency_spare_snoop: %0d imprecise shootdowns in variant 4", imprecise_seen));
    request_cap = 12;
    case_end();
  endtask

  // an eviction's read of a victim row whose groups wait in its own and the spare slots, swept over a burst
  // Lines 0 to 3 of set 61 fill its ways and line 4's fill, held at the fabric, evicts one of them. Sixteen lookups
  // give each of the four lines four new groups, one line after the other, and the fill is let go at each offset of
  // the burst, so that the victim's read meets its row full, its spare slots, the drain's read or write, and
  // responses in flight. The eviction's mask must be exactly the victim's owed groups and its responses up to the
  // shootdown, and a mask of all 64 set groups is allowed only where the spare slots ran out.
  task automatic case_dependency_spare_eviction();
    bit [63:0] owed[4];
    bit [63:0] candidate;
    bit [63:0] mask;
    longint shootdown_at;
    int victims;
    int evictions;
    int imprecise_seen;
    case_begin("dependency_spare_eviction");
    fast_fabric();
    request_cap = 20;
    evictions = 0;
    imprecise_seen = 0;
    for (int d = 0; d < 16; d++) begin
      make_set(main_config, 61, 1 + 3 * d);
      empty_set(61);
      prime_set(0);
      for (int k = 0; k < 4; k++) owed[k] = model.owes(set_line[k]);
      model.clear_logs();
      fabric_hold = 1'b1;
      request(set_translation[4][0], 6'd4);
      wait_reads(1);
      wait_due();
      for (int i = 0; i < 16; i++) request(set_translation[i / 4][1 + i % 4], 6'(8 + i + d));
      step(d);
      fabric_hold = 1'b0;
      drain();

      // each shootdown belongs to exactly one line of the set, with exactly its bits
      foreach (model.log_shootdown_edge[j]) begin
        shootdown_at = model.log_shootdown_edge[j];
        mask = model.log_shootdown_mask[j];
        if (mask == '1) begin
          imprecise_seen++;
          continue;
        end
        victims = 0;
        for (int k = 0; k < 4; k++) begin
          candidate = owed[k] | logged_bits(set_line[k], -1, shootdown_at);
          if ((candidate & mask) == 0) continue;
          victims++;
          if (candidate != mask) begin
            fail($sformatf("spare eviction offset %0d: shootdown at %0d has mask %h, line %0d owed %h", d, shootdown_at,
                           mask, k, candidate));
          end
        end
        if (victims != 1) begin
          fail($sformatf("spare eviction offset %0d: shootdown at %0d with mask %h belongs to %0d lines", d, shootdown_at,
                         mask, victims));
        end
        evictions++;
      end
      clear_set();
    end
    note($sformatf("dependency_spare_eviction: %0d eviction shootdowns checked, %0d with all 64 set groups", evictions,
                   imprecise_seen));
    if (evictions == 0) fail("spare eviction: no eviction shootdown");
    request_cap = 12;
    case_end();
  endtask

  // snoop storm set-up and the bound on the walks after it
  localparam int STORM_FABRIC_LATENCY = 6;
  localparam int STORM_WALKS = 12;

  // a found response on the port whose entry came from a line, judged by the walk's own groups
  function automatic bit from_line(bit [159:0] data, group_t line);
    response_t rsp;
    translation_t t;
    rsp = data;
    if (!rsp.found || !model.walk_active[rsp.id]) return 1'b0;
    t = model.walk_translation[rsp.id];
    if (rsp.secondary) return secondary_group(main_config, t) == line;
    return primary_group(main_config, t) == line;
  endfunction

  function automatic int storm_bound(int walks);
    int first_beat;
    first_beat = STORM_FABRIC_LATENCY + 1;
    return 3 * first_beat + 63 + 41 * (walks - 1);
  endfunction

  // a storm of snoops to one group, then every walk answers within the bound of the interface
  // Walks on the group search it as their primary group, or as their secondary group after a primary group with no
  // match. Walks on four other lines run beside them. Requests and snoops stop together, and the storm is repeated
  // with four lengths so that it ends in different states of the walks. The first storm pauses for twelve cycles and
  // then goes on for a few more, so that it ends while walks wait for the reads that they sent in the pause. Every
  // second round starts with the walks' secondary group uncached, so that a walk may need two fills after the storm.
  task automatic case_snoop_storm();
    translation_t storm_list[$];
    translation_t primary_list[$];
    translation_t list[$];
    translation_t traffic_list[$];
    bit [5:0] traffic_group[$];
    translation_t second_walk;
    bit [38:0] index;
    group_t storm_line;
    int lengths[4] = '{32, 23, 120, 400};
    int next;
    int walks;
    int reads;
    int reruns;
    int bound;
    int longest_gap;
    longint first_edge;
    longint last_edge;
    longint previous_edge;
    longint finish_edge;
    longint took;
    longint storm_answers[$];
    case_begin("snoop_storm");
    fabric_latency_min = STORM_FABRIC_LATENCY;
    fabric_latency_max = STORM_FABRIC_LATENCY;
    fill_gap_percent = 0;
    rd_ready_percent = 100;

    // the storm line, a secondary walk onto it and four other lines
    index = (39'd45 << 6) | 39'd29;
    storm_line = main_config.origin | {18'b0, index};
    make_line(main_config, index, storm_list);
    make_line(main_config, ~index & table_mask(main_config.size), primary_list);
    second_walk = model.new_translation(main_config, ~index & table_mask(main_config.size));
    model.install(main_config, second_walk, 1'b1, 7);
    for (int i = 1; i < 7; i++) begin
      traffic_list.push_back(storm_list[i]);
      traffic_group.push_back(6'(i));
    end
    traffic_list.push_back(second_walk);
    traffic_group.push_back(6'd7);
    for (int k = 0; k < 4; k++) begin
      make_line(main_config, (39'd45 << 6) | 39'(36 + k), list);
      request(list[0], 6'(8 + k));
      for (int i = 1; i < 8; i++) begin
        traffic_list.push_back(list[i]);
        traffic_group.push_back(6'(8 + 8 * k + i));
      end
    end
    request(primary_list[0], 6'd40);
    drain();

    for (int round = 0; round < 4; round++) begin
      note($sformatf("snoop_storm: %0d cycles of snoops to group %h", lengths[round], storm_line));
      request(storm_list[0], 6'd41);
      if (round % 2 == 1) snoop(main_config.origin | {18'b0, ~index & table_mask(main_config.size)});
      drain();
      model.clear_logs();
      storm_answers.delete();
      reruns = model.reruns;
      request_cap = STORM_WALKS;
      next = round;

      // a snoop to the line in every cycle that snp_ready allows, walks on the line and beside it
      // The storm starts while three walks on the line are in the lookup pipeline.
      for (int i = 0; i < 3; i++) request(traffic_list[(round + i) % 6], 6'(48 + i));
      step(3 + round);
      for (int n = 0; n < lengths[round]; n++) begin
        if (snoop_queue.size() < 2 && !(round == 0 && n >= 14 && n < 26)) snoop(storm_line);
        if (request_translation.size() == 0) begin
          request(traffic_list[next % traffic_list.size()], traffic_group[next % traffic_list.size()]);
          next += 3;
        end
        step();
        if (rsp_valid && from_line(rsp_data, storm_line)) storm_answers.push_back(cycle);
      end
      request_translation.delete();
      request_group.delete();
      while (snoop_presenting || snoop_queue.size() > 0 || request_presenting) step();
      walks = model.outstanding;
      first_edge = logged_snoop(storm_line, 0);
      last_edge = -1;
      longest_gap = 0;
      previous_edge = first_edge;
      foreach (model.log_snoop_edge[i]) begin
        if (model.log_snoop_line[i] != storm_line) continue;
        if (int'(model.log_snoop_edge[i] - previous_edge) > longest_gap) longest_gap = int'(model.log_snoop_edge[i] - previous_edge);
        previous_edge = model.log_snoop_edge[i];
        last_edge = model.log_snoop_edge[i];
      end

      // every walk answers within the bound after the last snoop
      // A response is seen one edge after the edge that loads it.
      bound = storm_bound(walks);
      while (model.outstanding > 0 && cycle < last_edge + bound + 20) step();
      finish_edge = cycle - 1;
      took = finish_edge - last_edge;
      if (model.outstanding > 0) begin
        fail($sformatf("snoop_storm: %0d walks unanswered %0d cycles after the last snoop", model.outstanding,
                       cycle - last_edge));
      end else if (took > bound) begin
        fail($sformatf("snoop_storm: the last walk answered %0d cycles after the last snoop, bound %0d for %0d walks",
                       took, bound, walks));
      end

      // during the storm no walk answered from the line
      foreach (storm_answers[i]) begin
        if (storm_answers[i] >= first_edge + STALE_GUARD && storm_answers[i] <= last_edge + STALE_GUARD - 1) begin
          fail($sformatf("snoop_storm: a walk answered from the storm line at %0d, during the storm (%0d to %0d)",
                         storm_answers[i], first_edge, last_edge));
        end
      end
      reads = 0;
      foreach (model.log_read_edge[i]) begin
        if (model.log_read_line[i] == storm_line && model.log_read_edge[i] <= last_edge) reads++;
      end
      note($sformatf("snoop_storm: snoops %0d to %0d, at most %0d apart, %0d reads of the line, %0d reruns",
                     first_edge, last_edge, longest_gap, reads, model.reruns - reruns));
      note($sformatf("snoop_storm: %0d walks in flight at the last snoop, the last answered %0d cycles later, bound %0d",
                     walks, took, bound));
      request_cap = 12;
    end

    // leave the lines uncached
    snoop(storm_line);
    snoop(main_config.origin | {18'b0, ~index & table_mask(main_config.size)});
    for (int k = 0; k < 4; k++) snoop(main_config.origin | {18'b0, (39'd45 << 6) | 39'(36 + k)});
    drain();
    fast_fabric();
    case_end();
  endtask


  // a table of its own for the port cases below, so that none of its groups is cached by an earlier case
  config_t fresh_config;
  int fresh_index;

  // a translation in the next unused group, a primary hit once that group is filled
  function automatic translation_t fresh_translation();
    translation_t t;
    fresh_index++;
    t = model.new_translation(fresh_config, 39'(fresh_index));
    model.install(fresh_config, t, 1'b0, fresh_index % 8);
    return t;
  endfunction

  // walks taken while the fabric takes no read, counted until req_ready has stayed low for a long while
  int tracker_walks;

  task automatic case_tracker_walks();
    int taken;
    int quiet;
    int waited;
    case_begin("tracker_walks");
    fast_fabric();
    rd_ready_percent = 0;
    request_cap = 64;
    taken = total_accepted;
    quiet = 0;
    waited = 0;
    while (quiet < 400 && waited < 4000) begin
      if (request_translation.size() < 2) request(fresh_translation(), 6'(model.below(64)));
      step();
      waited++;
      if (last_accept_cycle == cycle) quiet = 0;
      else quiet++;
    end
    tracker_walks = total_accepted - taken;
    note($sformatf("tracker_walks: %0d walks taken with every read stalled, none in the last %0d cycles", tracker_walks, quiet));
    $display("FIGURE tracker_walks %0d", tracker_walks);
    if (quiet < 400) fail("tracker_walks: requests were still taken after 4000 cycles with every read stalled");
    if (tracker_walks < 16 || tracker_walks > 48) fail($sformatf("tracker_walks: %0d walks, outside 16 to 48", tracker_walks));

    // let the reads go
    request_translation.delete();
    request_group.delete();
    rd_ready_percent = 100;
    drain();
    request_cap = 12;
    case_end();
  endtask

  // a slow read port, with no snoop, and a bound on each walk's wait for its read
  // The fabric raises rd_ready in 4% of cycles, so a walk's wait in cycles is the gap between rd_ready pulses times
  // the walks served before it, which has no fixed bound. The bound is on the reads served to other walks instead.
  // A read offer that goes round the walk indices from the last one served passes each other index at most once
  // before it reaches a waiting walk, depth - 1 reads, and one more read can be in rd_valid or in the offer already
  // when the walk starts to wait, so the bound is the depth + 1, with the depth as tracker_walks measured it.
  task automatic case_slow_read_port();
    case_begin("slow_read_port");
    fast_fabric();
    rd_ready_percent = 4;
    fabric_latency_min = 3;
    fabric_latency_max = 3;
    request_cap = 64;
    read_wait_bound = (tracker_walks >= 16 ? tracker_walks : TRACKER_DEPTH) + 1;
    read_wait_others_max = 0;
    read_wait_cycles_max = 0;
    read_wait_walks = 0;
    read_watch = 1'b1;
    note($sformatf("slow_read_port: a request every cycle for 3000 cycles, rd_ready in 4%% of cycles, bound %0d reads",
                   read_wait_bound));
    for (int n = 0; n < 3000; n++) begin
      if (request_translation.size() < 2) request(fresh_translation(), 6'(model.below(64)));
      step();
    end
    request_translation.delete();
    request_group.delete();
    drain(8000);
    read_watch = 1'b0;
    note($sformatf("slow_read_port: %0d walks read, at most %0d reads to other walks and %0d cycles from acceptance to the read",
                   read_wait_walks, read_wait_others_max, read_wait_cycles_max));
    if (read_wait_walks < 60) fail($sformatf("slow_read_port: only %0d walks read", read_wait_walks));
    fast_fabric();
    request_cap = 12;
    case_end();
  endtask

  // a walk rerun while its read is out reads again only after the last beat of the discarded fill
  // The fabric leaves 0 to 6 idle cycles between beats, and the snoop comes 2 to 6 cycles after the read.
  // The port monitor in clock_edge checks every read against the fills under its rd_id.
  task automatic case_discarded_fill_gaps();
    translation_t t;
    group_t line;
    int overlaps;
    int overlapping;
    case_begin("discarded_fill_gaps");
    overlapping = 0;
    fast_fabric();
    fabric_latency_min = 19;
    fabric_latency_max = 19;
    overlaps = read_id_overlaps;
    for (int idle = 0; idle <= 6; idle++) begin
      for (int offset = 0; offset < 3; offset++) begin
        fill_idle_cycles = idle;
        t = fresh_translation();
        line = primary_group(fresh_config, t);
        model.clear_logs();
        request(t, 6'(8 * offset + idle));
        wait_reads(1);
        step(2 * offset);
        snoop(line);
        drain();
        if (read_id_overlaps != overlaps) begin
          note($sformatf("discarded_fill_gaps: %0d idle cycles, snoop offset %0d: read loaded before the last beat", idle, offset));
          overlaps = read_id_overlaps;
          overlapping++;
        end
        if (reads_of(line) != 2) begin
          fail($sformatf("discarded_fill_gaps: %0d idle cycles, snoop offset %0d: %0d reads of the group, expected 2",
                         idle, offset, reads_of(line)));
        end
      end
    end
    note($sformatf("discarded_fill_gaps: %0d of 21 scenarios loaded a read before the last beat of a fill under its rd_id",
                   overlapping));
    fill_idle_cycles = -1;
    fast_fabric();
    case_end();
  endtask

  // the port cases on a table of their own, then back to the main table
  task automatic port_cases();
    fresh_config = make_config(16);
    fresh_index = 0;
    bring_up(fresh_config);
    case_tracker_walks();
    case_discarded_fill_gaps();
    case_slow_read_port();
    bring_up(main_config);
  endtask

  localparam int NEW_LINE_SET = 26;

  // mask of the logged shootdown at an edge, zero if none
  function automatic bit [63:0] mask_at(longint edge_number);
    foreach (model.log_shootdown_edge[i]) if (model.log_shootdown_edge[i] == edge_number) return model.log_shootdown_mask[i];
    return 0;
  endfunction

  // a snoop hit on a line just filled carries none of the bits of the line that it evicted
  // Lines 0 to 3 take ways 0 to 3 of an emptied set in turn, and line 4, held at the fabric, evicts the way that
  // the replacement counter names. The counter steps once for every kept fill, so the victim is predicted from the
  // last scenario's, which the shootdown masks name, and the hit with set group 13 goes to that line, which owes
  // group 27. The fill's tag write at edge T is 4 edges before the eviction's shootdown, the hit's tag read 2 edges
  // after its acceptance. Where the tag read is at T-1 and the snoop of line 4 is accepted at T or T+1, the response
  // must load at its fixed latency, the eviction's shootdown must hold 27 and 13, and the snoop must send no
  // shootdown, since line 4 has sent no response. Every other shootdown must belong to exactly one line.
  task automatic case_snoop_new_line();
    int hit_offsets[$] = '{4, 5, 6};
    int snoop_offsets[$] = '{7, 8, 9, 10};
    bit [63:0] owed[4];
    bit [63:0] candidate;
    bit [63:0] mask;
    bit [63:0] new_bits;
    longint shootdown_at;
    longint snoop_at;
    longint eviction_at;
    longint accept_at;
    longint response_at;
    int target;
    int victim;
    int victims;
    int replace_guess;
    int critical[2];
    int scenario;
    int reads_after;
    case_begin("snoop_new_line");
    fast_fabric();
    replace_guess = 0;
    critical = '{0, 0};
    scenario = 0;
    foreach (hit_offsets[h]) begin
      foreach (snoop_offsets[n]) begin
        make_set(main_config, NEW_LINE_SET, 1 + 6 * (scenario % 8));
        empty_set(NEW_LINE_SET);

        // lines 0 to 3 into ways 0 to 3, the predicted victim with group 27
        target = replace_guess;
        for (int k = 0; k < 4; k++) begin
          request(set_translation[k][0], k == target ? 6'd27 : 6'(20 + k));
          drain();
        end
        for (int k = 0; k < 4; k++) owed[k] = model.owes(set_line[k]);
        model.clear_logs();

        // line 4's read held, then its fill, the hit and the snoop at their offsets
        fabric_hold = 1'b1;
        request(set_translation[4][0], 6'd40);
        wait_reads(1);
        wait_due();
        accept_at = -1;
        for (int c = 0; c <= 12; c++) begin
          if (c == 0) fabric_hold = 1'b0;
          if (c == hit_offsets[h]) request(set_translation[target][1], 6'd13);
          if (c == snoop_offsets[n]) snoop(set_line[4]);
          step();
          if (c > hit_offsets[h] && accept_at < 0 && last_accept_cycle == cycle) accept_at = cycle;
        end
        drain();

        // the eviction, the hit's acceptance and the snoop's edge from the logs
        snoop_at = logged_snoop(set_line[4], 0);
        new_bits = logged_bits(set_line[4], -1, snoop_at + SNOOP_SHOOTDOWN_LATENCY);
        response_at = -1;
        foreach (model.log_response_edge[i]) begin
          if (model.log_response_line[i] == set_line[target] && model.log_response_group[i] == 13) begin
            response_at = model.log_response_edge[i];
          end
        end
        victim = -1;
        eviction_at = -1;
        foreach (model.log_shootdown_edge[j]) begin
          shootdown_at = model.log_shootdown_edge[j];
          mask = model.log_shootdown_mask[j];
          if (shootdown_at == snoop_at + SNOOP_SHOOTDOWN_LATENCY) begin
            if (mask != new_bits) begin
              fail($sformatf("snoop_new_line: snoop of the new line at %0d sent mask %h at %0d, expected %h", snoop_at,
                             mask, shootdown_at, new_bits));
            end
            continue;
          end
          victims = 0;
          for (int k = 0; k < 4; k++) begin
            candidate = owed[k] | logged_bits(set_line[k], -1, shootdown_at);
            if ((candidate & mask) == 0) continue;
            victims++;
            if (victim < 0) begin
              victim = k;
              eviction_at = shootdown_at;
            end
            if (candidate != mask) begin
              fail($sformatf("snoop_new_line: shootdown at %0d has mask %h, line %0d owed %h", shootdown_at, mask, k,
                             candidate));
            end
          end
          if (victims != 1) begin
            fail($sformatf("snoop_new_line: shootdown at %0d with mask %h belongs to %0d lines", shootdown_at, mask, victims));
          end
        end
        if (new_bits == 0 && snoop_at >= 0) begin
          foreach (model.log_shootdown_edge[j]) begin
            if (model.log_shootdown_edge[j] == snoop_at + SNOOP_SHOOTDOWN_LATENCY) begin
              fail($sformatf("snoop_new_line: sd_valid at %0d for the snoop of the new line, which sent no response",
                             model.log_shootdown_edge[j]));
            end
          end
        end

        // the case of the hit's tag read at T-1 and the snoop at T or T+1
        note($sformatf("snoop_new_line: hit at +%0d, snoop at +%0d: victim line %0d (predicted %0d), hit accepted at T + %0d, snoop at T + %0d",
                       hit_offsets[h], snoop_offsets[n], victim, target, accept_at - (eviction_at - 4),
                       snoop_at - (eviction_at - 4)));
        if (victim == target && accept_at == eviction_at - 7 && snoop_at >= eviction_at - 4 && snoop_at <= eviction_at - 3) begin
          critical[snoop_at - (eviction_at - 4)]++;
          if (response_at != accept_at + PRIMARY_HIT_LATENCY) begin
            fail($sformatf("snoop_new_line: hit on the victim accepted at %0d answered at %0d, expected %0d", accept_at,
                           response_at, accept_at + PRIMARY_HIT_LATENCY));
          end
          if ((mask_at(eviction_at) & 64'h0800_2000) != 64'h0800_2000) begin
            fail($sformatf("snoop_new_line: eviction shootdown at %0d lacks group 27 or 13", eviction_at));
          end
        end

        // the next victim follows this one by every kept fill after its tag write
        reads_after = 0;
        foreach (model.log_read_edge[i]) if (model.log_read_edge[i] > eviction_at - 4) reads_after++;
        replace_guess = ((victim >= 0 ? victim : target) + 1 + reads_after) % 4;
        clear_set();
        scenario++;
      end
    end
    note($sformatf("snoop_new_line: %0d scenarios with the snoop at T, %0d at T+1", critical[0], critical[1]));
    if (critical[0] == 0 || critical[1] == 0) fail("snoop_new_line: the hit's tag read at T-1 with the snoop at T and at T+1 was not reached");
    empty_set(NEW_LINE_SET);
    case_end();
  endtask

  task automatic test_directed();
    power_up(1'b0);
    main_config = make_config(12);
    bring_up(main_config);
    case_dependency_drain_gap();
    case_dependency_drain_turn();
    case_dependency_row_groups();
    case_r1_victim_hit();
    case_r3_snoop_fill_same_way();
    case_r4_snoop_secondary();
    case_r11_snoop_and_eviction();
    case_dependency_cancel_pending();
    case_two_walks_one_group();
    case_snoop_walk_same_group();
    case_model_check_newest_row();
    case_model_capture_pipeline();
    case_model_clear_bypass();
    case_model_cover_sent_responses();
    case_model_skip_snooped_victim();
    case_r10_disable_with_fills();
    case_r9_enable_shootdown();
    case_model_enable_shootdown();
    case_tracker_slot_reuse();
    case_hash_size_snoop();
    case_r22_two_snoops_one_line();
    case_snoop_storm();
    case_dependency_read_ahead();
    case_dependency_full_first();
    case_dependency_spare_overflow();
    case_dependency_spare_snoop();
    case_dependency_spare_eviction();
    case_dependency_wait_bound();
    case_dependency_drain_order();
    case_snoop_new_line();
    port_cases();
    sweep();
  endtask

  // groups that the shootdown masks carried, and those that imprecise masks dropped for nothing
  // A dropped group is one of the 64 that an imprecise mask sent but the line did not owe.
  function automatic void report_masks();
    int imprecise;
    int dropped;
    real precise_mean;
    real owed_mean;
    imprecise = model.imprecise_shootdowns;
    dropped = 64 * imprecise - model.imprecise_owed_groups;
    precise_mean = model.precise_masks > 0 ? real'(model.precise_mask_groups) / real'(model.precise_masks) : 0.0;
    owed_mean = imprecise > 0 ? real'(model.imprecise_owed_groups) / real'(imprecise) : 0.0;
    note($sformatf("masks: %0d shootdowns, %0d precise carrying %0.2f set groups on average",
                   model.shootdowns, model.precise_masks, precise_mean));
    note($sformatf("masks: %0d imprecise, owing %0.2f set groups on average, %0d groups dropped needlessly",
                   imprecise, owed_mean, dropped));
    $display("FIGURE shootdowns %0d", model.shootdowns);
    $display("FIGURE precise_mask_groups_mean %0.2f", precise_mean);
    $display("FIGURE imprecise_owed_groups_mean %0.2f", owed_mean);
    $display("FIGURE groups_dropped_needlessly %0d", dropped);
  endfunction

  // sustained traffic and the workload figures
  task automatic test_workload();
    int fills;
    int hits_definite;
    int hits_maybe;
    int secondaries;
    int reruns;
    int imprecise;
    int lookup_events;
    int snoop_events;
    int lookup_shortfall;
    int snoop_shortfall;
    power_up(1'b0);
    main_config = make_config(12);
    build_pool(main_config, 0, 64, 2, 1, 1'b0);
    foreach (pool_weight[i]) if (pool_weight[i] == 20) pool_weight[i] = 80;
    bring_up(main_config);
    fabric_latency_min = 4;
    fabric_latency_max = 16;
    fill_gap_percent = 10;
    rd_ready_percent = 90;
    snoop_percent = 40;
    snoop_hot_percent = 6;
    request_cap = 12;
    note("workload: warm-up");
    traffic(790);
    note("workload: measuring window");
    // Count events from ten cycles before the window, because an event takes its slot a few cycles after the
    // transfer that the model counts.
    fills = model.fills_total;
    hits_definite = model.snoop_hits_definite;
    hits_maybe = model.snoop_hits_maybe;
    secondaries = model.secondary_walks;
    reruns = model.reruns;
    traffic(10);
    window_open = 1'b1;
    traffic(3000);
    window_open = 1'b0;
    fills = model.fills_total - fills;
    hits_definite = model.snoop_hits_definite - hits_definite;
    hits_maybe = model.snoop_hits_maybe - hits_maybe;
    secondaries = model.secondary_walks - secondaries;
    reruns = model.reruns - reruns;
    // The block is opaque, so the shortfall is the window's cycles with the ready low (and a walk free) less an
    // upper bound of the slot-taking events that the reference model counts. Lookup slots are two per fill (its write
    // and its walk's replay), one per snoop to a line that was or may have been cached (its invalidate), one per
    // walk that searched its secondary group, and one per walk in flight on a snooped group (its rerun). Snoop
    // probes are two per fill and one per such snoop. Ready-low cycles are counted whether or not a request waited,
    // which bounds the offered-cycle figure from above when the event count is exact.
    lookup_events = 2 * fills + hits_definite + hits_maybe + secondaries + reruns;
    snoop_events = 2 * fills + hits_definite + hits_maybe;
    lookup_shortfall = lookup_ready_low > lookup_events ? lookup_ready_low - lookup_events : 0;
    snoop_shortfall = snoop_ready_low > snoop_events ? snoop_ready_low - snoop_events : 0;
    note($sformatf("window %0d cycles: %0d lookup stalls against %0d events (%0d fills, %0d+%0d snoop hits, %0d secondary, %0d reruns)",
                   window_cycles, lookup_stalls, lookup_events, fills, hits_definite, hits_maybe, secondaries, reruns));
    note($sformatf("window: %0d snoop stalls against %0d probe events", snoop_stalls, snoop_events));
    note($sformatf("window: req_ready low %0d cycles, snp_ready low %0d, no request offered %0d, no snoop offered %0d",
                   lookup_ready_low, snoop_ready_low, request_idle, snoop_idle));
    note("workload: drain and sweep");
    sweep();
    if (model.primary_hits_measured == 0) fail("workload measured no primary hit");
    note($sformatf("workload: %0d primary hits timed, %0d merged shootdowns", model.primary_hits_measured,
                   model.merged_shootdowns));
    $display("FIGURE hit_latency_max %0d", model.hit_latency_max);
    $display("FIGURE shootdown_latency_max %0d", model.shootdown_latency_max);
    $display("FIGURE lookup_shortfall %0d", lookup_shortfall);
    $display("FIGURE snoop_shortfall %0d", snoop_shortfall);
    $display("FIGURE imprecise_shootdowns %0d", model.imprecise_shootdowns);
    report_masks();
    if (lookup_shortfall > 0) fail($sformatf("req_ready low %0d cycles more than fills, invalidates, secondary lookups and replays explain", lookup_shortfall));
    if (snoop_shortfall > 0) fail($sformatf("snp_ready low %0d cycles more than fills and invalidates explain", snoop_shortfall));
  endtask

  // every hit the first use of an entry, so that dependency updates run at full rate
  task automatic test_first_use();
    translation_t list[$];
    translation_t lines[128][8];
    group_t line_group[128];
    bit [38:0] index;
    int stalls;
    power_up(1'b0);
    main_config = make_config(12);
    for (int l = 0; l < 128; l++) begin
      index = (39'(l / 64 + 1) << 6) | 39'(l % 64);
      make_line(main_config, index, list);
      for (int i = 0; i < 8; i++) lines[l][i] = list[i];
      line_group[l] = main_config.origin | {18'b0, index};
    end
    bring_up(main_config);
    fast_fabric();
    note("first_use: caching 128 lines");
    for (int l = 0; l < 128; l++) request(lines[l][0], 6'((l * 8) % 64));
    drain();
    note("first_use: a hit every cycle, each the first use of an entry");
    for (int k = 1; k < 8; k++) begin
      for (int l = 0; l < 128; l++) request(lines[l][k], 6'((l * 8 + k) % 64));
    end
    window_open = 1'b1;
    drain();
    window_open = 1'b0;
    note($sformatf("first_use: %0d cycles with a request refused", lookup_stalls));
    note("first_use: snooping every line");
    for (int l = 0; l < 128; l++) snoop(line_group[l]);
    drain();
    $display("FIGURE imprecise_shootdowns %0d", model.imprecise_shootdowns);
  endtask

  // many walks to few lines, with snoops checking every bit
  task automatic test_few_lines();
    power_up(1'b0);
    main_config = make_config(10);
    build_pool(main_config, 5, 2, 2, 0, 1'b1);
    bring_up(main_config);
    random_groups = 1'b1;
    snoop_percent = 6;
    snoop_hot_percent = 60;
    request_cap = 12;
    note("few_lines: traffic");
    traffic(3000);
    sweep();
  endtask

  // random mixed traffic with a disable and a configuration change in the middle
  task automatic test_random();
    config_t second;
    power_up(1'b0);
    main_config = make_config(seed == 1 ? 9 + int'(model.below(20)) : 3 + int'(model.below(6)));
    note($sformatf("random: table size %0d origin %h", main_config.size, main_config.origin));
    build_pool(main_config, int'(model.below(16)), 16 + int'(model.below(32)), 1 + int'(model.below(2)),
               int'(model.below(3)), model.chance(50));
    bring_up(main_config);
    rd_ready_percent = 30 + int'(model.below(71));
    fill_gap_percent = int'(model.below(50));
    fabric_latency_min = 1 + int'(model.below(8));
    fabric_latency_max = fabric_latency_min + int'(model.below(40));
    snoop_percent = 10 + int'(model.below(50));
    snoop_hot_percent = 5 + int'(model.below(30));
    request_cap = 4 + int'(model.below(9));
    note("random: traffic");
    traffic(1500);
    note("random: disable with walks in flight");
    reg_write(REG_CTRL, 0);
    traffic(60);
    wait_idle();
    expect_no_accept = 1'b1;
    traffic(40);
    expect_no_accept = 1'b0;
    reg_write(REG_CTRL, 1);
    wait_req_ready(1000, "enable");
    note("random: configuration change with walks in flight");
    second = main_config;
    second.origin = main_config.origin ^ (57'(1) << (main_config.size + 1));
    foreach (pool[i]) model.install(second, pool[i], 1'b0, int'(model.below(8)));
    fork
      traffic(400);
      begin
        step(50);
        reg_write(REG_ORIGIN_HI, second.origin[56:25]);
        reg_write(REG_ORIGIN_LO, {second.origin[24:0], 7'b0});
      end
    join
    settle_config();
    main_config = second;
    traffic(1000);
    sweep();
  endtask

  // a write of a register's own value with no transfer outstanding, and a STATUS read in its data phase
  // Both are queued before the next hclk edge, so their address phases are back to back.
  task automatic status_in_write_data_phase(bit [11:0] address);
    bit [31:0] data;
    bit [31:0] status;
    bit error;
    bit aborted;
    int polls;
    int write_tag;
    int read_tag;
    polls = 0;
    do begin
      read_status(status);
      polls++;
    end while (status[2] && polls < 200);
    if (status[2]) fail("STATUS.busy stayed set");
    data = expected_register(address);
    write_tag = ahb_post(1'b1, address, data);
    read_tag = ahb_post(1'b0, REG_STATUS, 0);
    ahb_wait(write_tag, status, error, aborted);
    if (error) fail($sformatf("write to %h got ERROR", address));
    mirror_write(address, data);
    ahb_wait(read_tag, status, error, aborted);
    if (ahb_address_edge[read_tag] != ahb_address_edge[write_tag] + 1) begin
      fail($sformatf("STATUS read's address phase %0d hclk edges after the write's, expected 1",
                     ahb_address_edge[read_tag] - ahb_address_edge[write_tag]));
    end
    if (error || !status[2]) begin
      fail($sformatf("STATUS read in the data phase of a write to %h returns %h, busy 0", address, status));
    end
  endtask

  // registers, errors, counters, configuration changes and disable with walks in flight
  task automatic test_config();
    bit [31:0] data;
    bit [31:0] status;
    bit error;
    bit aborted;
    bit busy_seen;
    int tags[$];
    int tag;
    int write_tag;
    bit [11:0] unmapped[8];
    config_t second;
    power_up(1'b0);
    step(300);
    note("config: reset values");
    check_register(REG_CTRL);
    check_register(REG_ORIGIN_LO);
    check_register(REG_ORIGIN_HI);
    check_register(REG_SIZE);
    read_status(status);
    if (status != 32'h1) fail($sformatf("STATUS after power-up is %h, expected idle only", status));

    note("config: read and write");
    reg_write(REG_ORIGIN_LO, 32'hFFFF_FFFF);
    check_register(REG_ORIGIN_LO);
    reg_write(REG_ORIGIN_HI, 32'hA5C3_5A3C);
    check_register(REG_ORIGIN_HI);
    reg_write(REG_SIZE, 32'hFFFF_FFFF);
    check_register(REG_SIZE);
    reg_write(REG_CTRL, 32'hFFFF_FFFE);
    check_register(REG_CTRL);
    reg_write(REG_SIZE | 12'h3, 32'h0000_0011);
    check_register(REG_SIZE);
    check_register(REG_SIZE | 12'h2);

    note("config: unmapped and read-only addresses");
    unmapped = '{12'h014, 12'h018, 12'h01C, 12'h030, 12'h034, 12'h100, 12'h7FC, 12'hFFC};
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], 32'hFFFF_FFFF);
      reg_read(unmapped[i], data, error);
      if (error || data != 0) fail($sformatf("unmapped %h reads %h error %0d", unmapped[i], data, error));
    end
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    reg_write(REG_LOOKUP_COUNT, 32'h1234);
    reg_write(REG_HIT_COUNT, 32'h1234);
    reg_read(REG_LOOKUP_COUNT, data, error);
    if (error || data != 0) fail($sformatf("LOOKUP_COUNT reads %h error %0d after a write to it", data, error));
    check_register(REG_CTRL);
    check_register(REG_ORIGIN_LO);
    check_register(REG_ORIGIN_HI);
    check_register(REG_SIZE);

    note("config: transfers of other sizes get ERROR and write nothing");
    for (int size = 0; size < 8; size++) begin
      if (size == 2) continue;
      ahb_wait(ahb_post(1'b1, REG_SIZE, 32'h5, 3'(size)), data, error, aborted);
      if (!error) fail($sformatf("write of size %0d got OKAY", size));
      ahb_wait(ahb_post(1'b0, REG_ORIGIN_HI, 0, 3'(size)), data, error, aborted);
      if (!error) fail($sformatf("read of size %0d got OKAY", size));
    end
    check_register(REG_SIZE);
    ahb_wait(ahb_post(1'b1, REG_SIZE, 32'h7, 3'd2, 1'b1), data, error, aborted);
    check_register(REG_SIZE);

    note("config: address phases held while another slave inserts wait states");
    for (int waits = 1; waits <= 3; waits++) begin
      void'(ahb_post(1'b1, REG_SIZE, 32'h9, 3'd2, 1'b1, waits));
      write_tag = ahb_post(1'b1, REG_ORIGIN_HI, 32'h2468_ACE0 + 32'(waits));
      void'(ahb_post(1'b0, REG_SIZE, 0, 3'd2, 1'b1, waits));
      tag = ahb_post(1'b0, REG_ORIGIN_HI, 0);
      ahb_wait(write_tag, data, error, aborted);
      if (error) fail("write behind another slave's wait states got ERROR");
      mirror_write(REG_ORIGIN_HI, 32'h2468_ACE0 + 32'(waits));
      ahb_wait(tag, data, error, aborted);
      if (data != 32'h2468_ACE0 + 32'(waits)) fail($sformatf("read behind another slave's wait states gives %h", data));
      check_register(REG_SIZE);
    end

    note("config: pipelined write and read, busy while the transfer runs");
    write_tag = ahb_post(1'b1, REG_ORIGIN_HI, 32'h1357_9BDF);
    tag = ahb_post(1'b0, REG_ORIGIN_HI, 0);
    tags.delete();
    for (int i = 0; i < 8; i++) tags.push_back(ahb_post(1'b0, REG_STATUS, 0));
    ahb_wait(write_tag, data, error, aborted);
    if (error) fail("pipelined write got ERROR");
    mirror_write(REG_ORIGIN_HI, 32'h1357_9BDF);
    ahb_wait(tag, data, error, aborted);
    if (data != 32'h1357_9BDF) fail($sformatf("read right after a write gives %h", data));
    busy_seen = 1'b0;
    foreach (tags[i]) begin
      ahb_wait(tags[i], data, error, aborted);
      if (data[2]) busy_seen = 1'b1;
    end
    if (!busy_seen) fail("STATUS.busy never set while a write was sent to the core");

    note("config: STATUS read in the data phase of each register write");
    status_in_write_data_phase(REG_CTRL);
    status_in_write_data_phase(REG_ORIGIN_LO);
    status_in_write_data_phase(REG_ORIGIN_HI);
    status_in_write_data_phase(REG_SIZE);

    note("config: table size 45 acts as 39");
    main_config = make_config(39);
    main_config.size = 6'd45;
    build_pool(main_config, 0, 8, 1, 0, 1'b0);
    bring_up(main_config);
    fast_fabric();
    traffic(300);
    drain();

    note("config: counters");
    reg_read(REG_LOOKUP_COUNT, data, error);
    if (error || data != 32'(model.accepted)) fail($sformatf("LOOKUP_COUNT %0d, %0d requests accepted", data, model.accepted));
    reg_read(REG_HIT_COUNT, data, error);
    if (error || data != 32'(model.found_responses)) fail($sformatf("HIT_COUNT %0d, %0d found responses", data, model.found_responses));
    reg_read(REG_FILL_COUNT, data, error);
    if (error || data < 32'(model.fill_writes_min) || data > 32'(model.fills_total)) begin
      fail($sformatf("FILL_COUNT %0d outside %0d to %0d", data, model.fill_writes_min, model.fills_total));
    end
    reg_read(REG_SNOOP_HIT_COUNT, data, error);
    if (error || data < 32'(model.snoop_hits_definite) || data > 32'(model.snoop_hits_definite + model.snoop_hits_maybe)) begin
      fail($sformatf("SNOOP_HIT_COUNT %0d outside %0d to %0d", data, model.snoop_hits_definite,
                     model.snoop_hits_definite + model.snoop_hits_maybe));
    end

    note("config: snoop hits counted exactly");
    make_set(main_config, 40, 1);
    prime_set(0);
    reg_read(REG_SNOOP_HIT_COUNT, data, error);
    for (int k = 0; k < 6; k++) snoop(set_line[k]);
    drain();
    begin
      bit [31:0] hits;
      reg_read(REG_SNOOP_HIT_COUNT, hits, error);
      if (error || hits - data != 4) fail($sformatf("four snoop hits and two misses counted %0d hits", hits - data));
    end

    note("config: configuration change with walks in flight");
    second = make_config(12);
    build_pool(second, 0, 16, 2, 0, 1'b0);
    foreach (pool[i]) model.install(main_config, pool[i], 1'b0, int'(model.below(8)));
    fork
      traffic(400);
      begin
        step(60);
        reg_write(REG_ORIGIN_LO, {second.origin[24:0], 7'b0});
        reg_write(REG_ORIGIN_HI, second.origin[56:25]);
        reg_write(REG_SIZE, {26'b0, second.size});
      end
    join
    settle_config();
    main_config = second;
    traffic(300);

    note("config: disable and enable with walks in flight");
    fabric_latency_min = 30;
    fabric_latency_max = 60;
    fork
      traffic(200);
      begin
        step(100);
        reg_write(REG_CTRL, 0);
      end
    join
    wait_idle();
    expect_no_accept = 1'b1;
    traffic(40);
    expect_no_accept = 1'b0;
    reg_write(REG_CTRL, 1);
    wait_req_ready(1000, "enable");
    fast_fabric();
    traffic(200);
    drain();

    note("config: counter read while the core side is in reset");
    fork
      core_reset(100.0 * period_ns);
      begin
        int polls;
        step(4);
        polls = 0;
        do begin
          read_status(status);
          polls++;
        end while (!status[1] && polls < 20);
        if (!status[1]) fail("STATUS.core_reset not set during rst_n");
        reg_read(REG_LOOKUP_COUNT, data, error);
        if (!error) fail("counter read during the core reset got OKAY");
      end
    join
    wait_req_ready(1000, "enable after rst_n");
    read_status(status);
    if (status[1]) fail("STATUS.core_reset still set after the core came back");
    reg_read(REG_LOOKUP_COUNT, data, error);
    if (error || data != 32'(model.accepted)) fail($sformatf("LOOKUP_COUNT %0d after rst_n, %0d accepted since", data, model.accepted));
    check_register(REG_CTRL);
    settle_config();

    note("config: counter read cut short by rst_n");
    for (int k = 0; k < 8; k++) begin
      bit [31:0] count_before;
      count_before = 32'(model.accepted);
      tag = ahb_post(1'b0, REG_LOOKUP_COUNT, 0);
      fork
        ahb_wait(tag, data, error, aborted);
        begin
          while (!(ahb_data_valid && ahb_data_op.tag == tag)) hstep();
          repeat (k) @(posedge hclk);
          core_reset(4.0 * period_ns);
        end
      join
      if (k < 2 && !error) fail($sformatf("counter read with rst_n %0d hclk cycles into its wait got OKAY", k));
      if (!error && data != count_before) fail($sformatf("counter read cut short by rst_n reads %0d, expected %0d", data, count_before));
      note($sformatf("config: rst_n %0d hclk cycles into a counter read, ERROR response %0d", k, error));
      wait_req_ready(1000, "enable after a counter read cut short by rst_n");
      settle_config();
    end
    traffic(200);
    sweep();
  endtask

  // first transfers after a core reset
  longint first_request_after_reset;
  longint first_snoop_after_reset;
  longint request_rise_after_reset;
  longint snoop_rise_after_reset;

  always @(posedge clk) begin
    #0.005;
    if (!rst_n) begin
      first_request_after_reset = 0;
      first_snoop_after_reset = 0;
      request_rise_after_reset = 0;
      snoop_rise_after_reset = 0;
    end else begin
      if (first_request_after_reset == 0 && last_accept_cycle == cycle) first_request_after_reset = cycle;
      if (first_snoop_after_reset == 0 && last_snoop_cycle == cycle) first_snoop_after_reset = cycle;
      if (request_rise_after_reset == 0 && req_ready_rise == cycle) request_rise_after_reset = cycle;
      if (snoop_rise_after_reset == 0 && snp_ready_rise == cycle) snoop_rise_after_reset = cycle;
    end
  end

  task automatic check_first_cycle(string what);
    if (request_rise_after_reset == 0 || first_request_after_reset != request_rise_after_reset) begin
      fail($sformatf("%s: req_ready rose at %0d, first request taken at %0d", what, request_rise_after_reset,
                     first_request_after_reset));
    end
    if (snoop_rise_after_reset == 0 || first_snoop_after_reset != snoop_rise_after_reset) begin
      fail($sformatf("%s: snp_ready rose at %0d, first snoop taken at %0d", what, snoop_rise_after_reset,
                     first_snoop_after_reset));
    end
  endtask

  // offer a request and a snoop that wait for the readies
  function automatic void offer_first();
    request(pool[pick_pool()], 6'(model.below(64)));
    snoop(hot_lines[model.below(hot_lines.size())]);
  endfunction

  task automatic test_reset_core();
    config_t other;
    config_t target;
    power_up(1'b0);
    main_config = make_config(12);
    build_pool(main_config, 0, 32, 2, 0, 1'b0);
    other = main_config;
    other.size = 6'd11;
    foreach (pool[i]) model.install(other, pool[i], 1'b0, int'(model.below(8)));
    bring_up(main_config);

    note("reset_core: rst_n alone in mid-traffic at its minimum length");
    for (int round = 0; round < 3; round++) begin
      traffic(150 + int'(model.below(150)));
      core_reset(4.0 * period_ns);
      offer_first();
      wait_req_ready(1000, "after rst_n");
      step(2);
      check_first_cycle("rst_n in mid-traffic");
      check_register(REG_CTRL);
      settle_config();
      traffic(100);
    end

    note("reset_core: after rst_n the block can be disabled, configured and enabled again");
    core_reset(4.0 * period_ns);
    wait_req_ready(1000, "after rst_n");
    reg_write(REG_CTRL, 0);
    wait_idle();
    reg_write(REG_ORIGIN_HI, other.origin[56:25] ^ 32'h1);
    check_register(REG_ORIGIN_HI);
    program_config(main_config);
    wait_req_ready(1000, "enable after rst_n");
    check_register(REG_ORIGIN_LO);
    check_register(REG_ORIGIN_HI);
    check_register(REG_SIZE);
    check_register(REG_CTRL);
    settle_config();
    traffic(100);

    note("reset_core: rst_n in each clk cycle of a configuration transfer");
    for (int k = 0; k < 24; k++) begin
      target = (k % 2 == 0) ? other : main_config;
      reg_write(REG_SIZE, {26'b0, target.size});
      step(k);
      core_reset(4.0 * period_ns);
      offer_first();
      wait_req_ready(1000, $sformatf("rst_n %0d cycles after a write", k));
      step(2);
      check_first_cycle($sformatf("rst_n %0d cycles after a write", k));
      check_register(REG_SIZE);
      check_register(REG_CTRL);
      settle_config();
      traffic(60);
    end

    note("reset_core: rst_n in test mode, where the synchronized reset follows the pin");
    test_mode = 1'b1;
    for (int round = 0; round < 2; round++) begin
      traffic(100 + int'(model.below(100)));
      core_reset(4.0 * period_ns);
      offer_first();
      wait_req_ready(1000, "after rst_n in test mode");
      step(2);
      check_first_cycle("rst_n in test mode");
      check_register(REG_CTRL);
      settle_config();
    end
    traffic(100);
    test_mode = 1'b0;
    drain();

    note("reset_core: fills that answer reads from before rst_n are ignored");
    begin
      translation_t stray[$];
      translation_t list[$];
      bit [31:0] fills;
      bit error;
      int read_count;
      fast_fabric();
      for (int k = 0; k < 4; k++) begin
        make_line(main_config, (39'(k + 30) << 6) | 39'(k + 8), list);
        stray.push_back(list[0]);
      end
      fabric_hold = 1'b1;
      foreach (stray[i]) request(stray[i], 6'(i));
      wait_reads(stray.size());
      fabric_keeps_reads = 1'b1;
      core_reset(4.0 * period_ns);
      wait_req_ready(1000, "after rst_n with reads outstanding");
      fabric_keeps_reads = 1'b0;
      fabric_hold = 1'b0;
      drain();
      reg_read(REG_FILL_COUNT, fills, error);
      if (error || fills != 0) fail($sformatf("fills of reads from before rst_n wrote %0d lines", fills));
      read_count = model.log_read_line.size();
      foreach (stray[i]) request(stray[i], 6'(i));
      drain();
      if (model.log_read_line.size() - read_count != stray.size()) begin
        fail($sformatf("%0d reads for %0d groups that fills from before rst_n must not have cached",
                       model.log_read_line.size() - read_count, stray.size()));
      end
    end
    sweep();
  endtask

  // hresetn in each hclk cycle of a transfer, at four phases of hclk against clk
  // The phase is moved by stretching one hclk cycle, because with equal periods it would never change. The
  // acknowledge of a request cut short comes back latest when the request rose one hclk cycle before hresetn.
  task automatic transfer_reset_phases();
    realtime clk_edge;
    for (int phase = 0; phase < 4; phase++) begin
      @(posedge clk);
      clk_edge = $realtime;
      @(posedge hclk);
      note($sformatf("reset_fabric: hresetn across a transfer, hclk edges %0.3f ns after clk edges", $realtime - clk_edge));
      for (int k = 0; k < 6; k++) begin
        reg_write(REG_ORIGIN_HI, 32'(model.random64()));
        repeat (k) @(posedge hclk);
        fabric_reset(1);
        wait_idle();
        check_register(REG_CTRL);
        check_register(REG_ORIGIN_HI);
        expect_no_accept = 1'b1;
        step(20);
        expect_no_accept = 1'b0;
        bring_up(main_config);
        traffic(30);
      end
      hclk_shift_ns = hclk_period_ns / 4.0;
      hstep();
    end
  endtask

  task automatic test_reset_fabric();
    config_t zero;
    translation_t zero_list[$];
    translation_t t;
    translation_t hits[$];
    longint accepted_start;
    power_up(1'b0);
    main_config = make_config(12);
    build_pool(main_config, 0, 32, 2, 0, 1'b0);
    bring_up(main_config);

    note("reset_fabric: hresetn alone in mid-traffic, an access in its first cycle");
    for (int round = 0; round < 2; round++) begin
      traffic(150 + int'(model.below(100)));
      fork
        traffic(200);
        fabric_reset_access(1, REG_ORIGIN_LO, {main_config.origin[24:0], 7'b0});
      join
      wait_idle();
      expect_no_accept = 1'b1;
      traffic(40);
      expect_no_accept = 1'b0;
      bring_up(main_config);
      traffic(100);
    end

    note("reset_fabric: hresetn while requests are accepted every cycle");
    foreach (pool[i]) if (pool_weight[i] == 20) hits.push_back(pool[i]);
    foreach (hits[i]) request(hits[i], 6'(i));
    drain();
    settle_config();
    accepted_start = model.accepted;
    fork
      for (int n = 0; n < 300; n++) begin
        if (request_translation.size() < 3) request(hits[model.below(hits.size())], 6'(model.below(64)));
        step();
      end
      begin
        step(100);
        note($sformatf("reset_fabric: %0d requests taken in the last 100 cycles", model.accepted - accepted_start));
        fabric_reset(1);
      end
    join
    wait_idle();
    bring_up(main_config);

    note("reset_fabric: hresetn in each hclk cycle of a transfer");
    zero = '0;
    zero.enable = 1'b1;
    model.clear_group(0);
    for (int i = 0; i < 6; i++) begin
      t = model.new_translation(zero, 0);
      model.install(zero, t, i >= 4, i);
      zero_list.push_back(t);
    end
    zero_list.push_back(model.new_translation(zero, 0));
    for (int k = 0; k < 12; k++) begin
      fork
        traffic(120);
        begin
          step(20);
          reg_write(REG_ORIGIN_HI, 32'(model.random64()));
          repeat (k) @(posedge hclk);
          fabric_reset(1);
        end
      join
      wait_idle();
      check_register(REG_CTRL);
      check_register(REG_ORIGIN_LO);
      check_register(REG_ORIGIN_HI);
      check_register(REG_SIZE);
      expect_no_accept = 1'b1;
      step(30);
      expect_no_accept = 1'b0;
      reg_write(REG_CTRL, 1);
      wait_req_ready(1000, "enable with reset values");
      settle_config();
      foreach (zero_list[i]) request(zero_list[i], 6'(i));
      drain();
      bring_up(main_config);
    end
    transfer_reset_phases();
    sweep();
  endtask

  task automatic test_reset_both();
    real core_delay;
    real fabric_delay;
    power_up(1'b1);
    main_config = make_config(12);
    build_pool(main_config, 0, 32, 2, 1, 1'b0);
    bring_up(main_config);
    for (int round = 0; round < 3; round++) begin
      note($sformatf("reset_both: round %0d", round));
      fork
        traffic(150 + int'(model.below(200)));
        begin
          step(20 + int'(model.below(100)));
          reg_write(REG_SIZE, {26'b0, main_config.size});
          check_register(REG_ORIGIN_LO);
        end
      join
      core_delay = real'(model.below(3000)) / 1000.0;
      fabric_delay = real'(model.below(3000)) / 1000.0;
      fork
        begin
          #(core_delay);
          core_reset(4.0 * period_ns);
        end
        begin
          #(fabric_delay);
          fabric_reset_access(1, REG_ORIGIN_LO, {main_config.origin[24:0], 7'b0});
        end
      join
      offer_first();
      wait_snp_ready(1000, "after both resets");
      wait_idle();
      program_config(main_config);
      wait_req_ready(1000, "enable after both resets");
      step(2);
      check_first_cycle("both resets");
      settle_config();
      traffic(150);
    end
    sweep();
  endtask

  // run
  initial begin
    int watchdog_ns;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.176;
    trace = $test$plusargs("trace");
    total_accepted = 0;
    if (!$value$plusargs("hclk_period_ns=%f", hclk_period_ns)) hclk_period_ns = 2.5;
    hclk_offset_ns = 0.313 + 0.0917 * real'(seed % 13);
    hclk_shift_ns = 0.0;
    model = new(64'(seed) * 64'h2545_F491_4F6C_DD1D + 64'(test_name.len()));
    model.trace = trace;
    cycle = 0;
    reset_edges = 0;
    hreset_edges = 0;
    request_presenting = 1'b0;
    request_cap = 12;
    expect_no_accept = 1'b0;
    last_accept_cycle = 0;
    snoop_presenting = 1'b0;
    last_snoop_cycle = 0;
    fill_active = 1'b0;
    fill_beat = 0;
    fabric_hold = 1'b0;
    fabric_newest_first = 1'b0;
    fabric_keeps_reads = 1'b0;
    rd_ready_percent = 70;
    fill_gap_percent = 20;
    fabric_latency_min = 4;
    fabric_latency_max = 24;
    read_holding = 1'b0;
    fill_idle_cycles = -1;
    fill_idle_left = 0;
    core_reset_edge = 0;
    read_id_overlaps = 0;
    read_watch = 1'b0;
    read_wait_bound = 0;
    read_wait_others_max = 0;
    read_wait_cycles_max = 0;
    read_wait_walks = 0;
    tracker_walks = 0;
    fresh_index = 0;
    hcycle = 0;
    read_held_id = 0;
    read_held_addr = 0;
    snp_ready_low_run = 0;
    req_ready_rise = 0;
    snp_ready_rise = 0;
    req_ready_previous = 1'b0;
    snp_ready_previous = 1'b0;
    window_open = 1'b0;
    lookup_stalls = 0;
    snoop_stalls = 0;
    window_cycles = 0;
    lookup_ready_low = 0;
    snoop_ready_low = 0;
    request_idle = 0;
    snoop_idle = 0;
    ahb_address_valid = 1'b0;
    ahb_data_valid = 1'b0;
    ahb_error_first = 1'b0;
    ahb_address_other = 1'b0;
    ahb_other_wait_states = 0;
    other_wait = 0;
    ahb_next_tag = 0;
    registers = '0;
    snoop_percent = 30;
    snoop_hot_percent = 10;
    random_groups = 1'b0;
    case_errors = 0;
    case_name = "";
    main_config = '0;

    // inputs idle
    clk = 1'b0;
    hclk = 1'b0;
    rst_n = 1'b1;
    hresetn = 1'b0;
    req_valid = 1'b0;
    req_data = '0;
    snp_valid = 1'b0;
    snp_addr = '0;
    fill_valid = 1'b0;
    fill_id = '0;
    fill_data = '0;
    rd_ready = 1'b0;
    hsel = 1'b0;
    haddr = '0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'd2;
    hwdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    $display("pwc_tb: test %s seed %0d clk %0.3f ns hclk %0.3f ns offset %0.3f ns",
             test_name, seed, period_ns, hclk_period_ns, hclk_offset_ns);

    fork
      forever begin
        #(period_ns / 2.0);
        clk = ~clk;
      end
      begin
        #(hclk_offset_ns);
        forever begin
          #(hclk_period_ns / 2.0);
          if (hclk_shift_ns > 0.0) begin
            #(hclk_shift_ns);
            hclk_shift_ns = 0.0;
          end
          hclk = ~hclk;
        end
      end
    join_none

    // watchdog
    watchdog_ns = 200000;
    fork
      begin
        #(watchdog_ns * 1.0);
        $display("[%0d] ERROR watchdog: run did not finish", cycle);
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    case (test_name)
      "workload": test_workload();
      "first_use": test_first_use();
      "few_lines": test_few_lines();
      "directed": test_directed();
      "reset_core": test_reset_core();
      "reset_fabric": test_reset_fabric();
      "reset_both": test_reset_both();
      "config": test_config();
      "random": test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    $display("pwc_tb: %0d core cycles, %0d walks, %0d shootdowns (%0d imprecise, %0d merged, %0d repeating a line's bits), %0d errors",
             cycle, total_accepted, model.shootdowns, model.imprecise_shootdowns, model.merged_shootdowns,
             model.repeated_shootdowns, model.errors);
    if (model.errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
