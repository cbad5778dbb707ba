// Configuration and counter crossing

module pwc_cfg_sync (
  // fabric side
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        reg_enable,
  input  logic [63:7] reg_origin,
  input  logic [5:0]  reg_size,
  input  logic        reg_write,
  output logic        status_idle,
  output logic        status_core_reset,
  output logic        status_busy,
  input  logic        count_start,
  input  logic [1:0]  count_select,
  output logic        count_done,
  output logic        count_error,
  output logic [31:0] count_value,

  // core side
  input  logic        clk,
  input  logic        rst_sync_n,
  input  logic        walks_empty,
  input  logic        flush_busy,
  input  logic        count_lookup,
  input  logic        count_hit,
  input  logic        count_fill,
  input  logic        count_snoop_hit,
  output logic        cfg_enable,
  output logic [63:7] cfg_origin,
  output logic [5:0]  cfg_size,
  output logic        cfg_hold,
  output logic        cfg_flush_start
);

  localparam logic [2:0] SETTLE_CYCLES = 3'd7;
  localparam logic [5:0] SIZE_LIMIT = 6'd39;

  // Handshake and status signals between the clocks
  logic        config_request;
  logic        config_request_sync;
  logic        config_ack;
  logic        config_ack_sync;
  logic        count_request;
  logic        count_request_sync;
  logic        count_ack;
  logic        count_ack_sync;
  logic        config_needed;
  logic        config_needed_sync;
  logic        core_idle;
  logic        core_idle_sync;

  // Held data between the clocks
  logic        held_enable;
  logic [63:7] held_origin;
  logic [5:0]  held_size;
  logic [1:0]  held_select;
  logic [31:0] result_value;
  logic        result_error;

  // Fabric side

  // Synchronizers of foreign signals have no reset, since a reset would show a false low for two
  // cycles after it ends. Their inputs are reset on the side they come from.
  pwc_sync #(.WIDTH(4)) u_fabric_sync (
    .clk(hclk),
    .rst_n(1'b1),
    .d({config_ack, count_ack, config_needed, core_idle}),
    .q({config_ack_sync, count_ack_sync, config_needed_sync, core_idle_sync})
  );

  assign status_idle = core_idle_sync;
  assign status_core_reset = config_needed_sync;

  // Settle after reset
  // An acknowledge that the core side raised for a request cut short by hresetn can still be on its way back,
  // so no request starts until it would have arrived. Seven hclk cycles cover it for a clk period up to twice the hclk period.
  logic [2:0] settle_count;
  logic       settled;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      settle_count <= SETTLE_CYCLES;
    end else if (!settled) begin
      settle_count <= settle_count - 3'd1;
    end
  end

  assign settled = settle_count == 3'd0;

  // Configuration send
  logic config_free;
  logic config_start;
  logic config_pending;

  assign config_free = ~config_request & ~config_ack_sync;
  assign config_start = config_pending & config_free & settled;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      config_pending <= 1'b1;
    end else if (config_start) begin
      config_pending <= 1'b0;
    end else if (reg_write || (config_needed_sync && config_free)) begin
      config_pending <= 1'b1;
    end
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      config_request <= 1'b0;
    end else if (config_start) begin
      config_request <= 1'b1;
    end else if (config_ack_sync) begin
      config_request <= 1'b0;
    end
  end

  // Held copy, loaded only with no transfer outstanding
  always_ff @(posedge hclk) begin
    if (config_start) begin
      held_enable <= reg_enable;
      held_origin <= reg_origin;
      held_size <= reg_size > SIZE_LIMIT ? SIZE_LIMIT : reg_size;
    end
  end

  // Count a write still in its data phase, which sets the send-pending flag one edge later
  assign status_busy = reg_write | config_pending | config_request | config_ack_sync;

  // Counter read
  // A read that the slave gave up on (core reset) still finishes its handshake, but delivers nothing.
  logic count_wanted;
  logic count_owned;
  logic count_free;
  logic count_launch;
  logic count_deliver;

  assign count_free = ~count_request & ~count_ack_sync;
  assign count_launch = count_wanted & ~count_owned & count_free & settled;
  assign count_deliver = count_request & count_ack_sync & count_owned & count_wanted;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      count_wanted <= 1'b0;
      count_owned <= 1'b0;
    end else if (count_start) begin
      count_wanted <= 1'b1;
    end else if (count_deliver || status_core_reset) begin
      count_wanted <= 1'b0;
      count_owned <= 1'b0;
    end else if (count_launch) begin
      count_owned <= 1'b1;
    end
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      count_request <= 1'b0;
    end else if (count_launch) begin
      count_request <= 1'b1;
    end else if (count_ack_sync) begin
      count_request <= 1'b0;
    end
  end

  always_ff @(posedge hclk) begin
    if (count_launch) begin
      held_select <= count_select;
    end
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      count_done <= 1'b0;
    end else begin
      count_done <= count_deliver;
    end
  end

  always_ff @(posedge hclk) begin
    if (count_deliver) begin
      count_value <= result_value;
      count_error <= result_error;
    end
  end

  // Core side

  pwc_sync #(.WIDTH(2)) u_core_sync (
    .clk(clk),
    .rst_n(1'b1),
    .d({config_request, count_request}),
    .q({config_request_sync, count_request_sync})
  );

  // Answer every request once
  // The acknowledge is the synchronized request one cycle later and has no reset, so a core reset never
  // answers a request twice or leaves one unanswered. What a capture does on the core side is held in reset.
  logic config_capture;

  assign config_capture = config_request_sync & ~config_ack;

  always_ff @(posedge clk) begin
    config_ack <= config_request_sync;
  end

  // Ask for the register set until one arrives
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      config_needed <= 1'b1;
    end else if (config_capture) begin
      config_needed <= 1'b0;
    end
  end

  // Pending change
  logic        pending_valid;
  logic        pending_enable;
  logic [63:7] pending_origin;
  logic [5:0]  pending_size;

  always_ff @(posedge clk) begin
    if (config_capture) begin
      pending_enable <= held_enable;
      pending_origin <= held_origin;
      pending_size <= held_size;
    end
  end

  // Apply a disable at once, the rest with no walk in flight
  logic enable_rise;
  logic table_change;
  logic apply;

  assign enable_rise = pending_enable & ~cfg_enable;
  assign table_change = (pending_origin != cfg_origin) | (pending_size != cfg_size);
  assign apply = pending_valid & (~(enable_rise | table_change) | (walks_empty & ~(enable_rise & flush_busy)));

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      pending_valid <= 1'b0;
    end else if (config_capture) begin
      pending_valid <= 1'b1;
    end else if (apply) begin
      pending_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      cfg_enable <= 1'b0;
      cfg_origin <= '0;
      cfg_size <= '0;
      cfg_flush_start <= 1'b0;
    end else begin
      cfg_flush_start <= apply & enable_rise;
      if (apply) begin
        cfg_enable <= pending_enable;
        cfg_origin <= pending_origin;
        cfg_size <= pending_size;
      end else if (pending_valid && !pending_enable) begin
        cfg_enable <= 1'b0;
      end
    end
  end

  assign cfg_hold = pending_valid & (enable_rise | table_change);

  // Idle status
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      core_idle <= 1'b1;
    end else begin
      core_idle <= ~cfg_enable & walks_empty & ~pending_valid;
    end
  end

  // Counters
  logic [31:0] lookup_total;
  logic [31:0] hit_total;
  logic [31:0] fill_total;
  logic [31:0] snoop_hit_total;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      lookup_total <= '0;
      hit_total <= '0;
      fill_total <= '0;
      snoop_hit_total <= '0;
    end else begin
      lookup_total <= lookup_total + 32'(count_lookup);
      hit_total <= hit_total + 32'(count_hit);
      fill_total <= fill_total + 32'(count_fill);
      snoop_hit_total <= snoop_hit_total + 32'(count_snoop_hit);
    end
  end

  // Counter read answer, an ERROR until the registers have arrived
  logic        count_capture;
  logic [31:0] selected_total;

  assign count_capture = count_request_sync & ~count_ack;

  always_ff @(posedge clk) begin
    count_ack <= count_request_sync;
  end

  always_comb begin
    case (held_select)
      2'd0: selected_total = lookup_total;
      2'd1: selected_total = hit_total;
      2'd2: selected_total = fill_total;
      default: selected_total = snoop_hit_total;
    endcase
  end

  always_ff @(posedge clk) begin
    if (count_capture) begin
      result_value <= selected_total;
      result_error <= config_needed;
    end
  end

endmodule
