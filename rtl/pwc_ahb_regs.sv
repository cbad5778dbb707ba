// AHB-Lite configuration registers

module pwc_ahb_regs (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        scan_en,

  // AHB-Lite slave
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic [31:0] hrdata,
  output logic        hresp,

  // register values to the configuration transfer
  output logic        reg_enable,
  output logic [63:7] reg_origin,
  output logic [5:0]  reg_size,
  output logic        reg_write,

  // status, already on hclk
  input  logic        status_idle,
  input  logic        status_core_reset,
  input  logic        status_busy,

  // counter read
  output logic        count_start,
  output logic [1:0]  count_select,
  input  logic        count_done,
  input  logic        count_error,
  input  logic [31:0] count_value
);

  // Word addresses
  localparam logic [9:0] WORD_CTRL = 10'h000;
  localparam logic [9:0] WORD_STATUS = 10'h001;
  localparam logic [9:0] WORD_ORIGIN_LOW = 10'h002;
  localparam logic [9:0] WORD_ORIGIN_HIGH = 10'h003;
  localparam logic [9:0] WORD_SIZE = 10'h004;
  localparam logic [7:0] WORD_COUNTERS = 8'h02;

  // Read selects
  localparam logic [2:0] READ_NONE = 3'd0;
  localparam logic [2:0] READ_CTRL = 3'd1;
  localparam logic [2:0] READ_STATUS = 3'd2;
  localparam logic [2:0] READ_ORIGIN_LOW = 3'd3;
  localparam logic [2:0] READ_ORIGIN_HIGH = 3'd4;
  localparam logic [2:0] READ_SIZE = 3'd5;
  localparam logic [2:0] READ_COUNTER = 3'd6;

  // Address phase decode
  logic       unused_byte_lane;
  logic [9:0] word;
  logic       transfer;
  logic       size_legal;
  logic       counter_word;
  logic [2:0] read_decode;

  assign unused_byte_lane = |haddr[1:0];
  assign word = haddr[11:2];
  assign transfer = hsel & hready & (htrans == 2'b10 || htrans == 2'b11);
  assign size_legal = hsize == 3'b010;
  assign counter_word = word[9:2] == WORD_COUNTERS;

  always_comb begin
    case (word)
      WORD_CTRL: read_decode = READ_CTRL;
      WORD_STATUS: read_decode = READ_STATUS;
      WORD_ORIGIN_LOW: read_decode = READ_ORIGIN_LOW;
      WORD_ORIGIN_HIGH: read_decode = READ_ORIGIN_HIGH;
      WORD_SIZE: read_decode = READ_SIZE;
      default: read_decode = READ_NONE;
    endcase
  end

  // Data phase state
  logic       wait_count;
  logic       error_first;
  logic       ready_state;
  logic       response_state;
  logic [2:0] read_select;
  logic       write_ctrl;
  logic       write_origin_low;
  logic       write_origin_high;
  logic       write_size;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      wait_count <= 1'b0;
      error_first <= 1'b0;
      ready_state <= 1'b1;
      response_state <= 1'b0;
      read_select <= READ_NONE;
      write_ctrl <= 1'b0;
      write_origin_low <= 1'b0;
      write_origin_high <= 1'b0;
      write_size <= 1'b0;
      count_start <= 1'b0;
      count_select <= 2'd0;
    end else begin
      count_start <= 1'b0;
      write_ctrl <= 1'b0;
      write_origin_low <= 1'b0;
      write_origin_high <= 1'b0;
      write_size <= 1'b0;

      if (error_first) begin
        // Second cycle of ERROR
        error_first <= 1'b0;
        ready_state <= 1'b1;
      end else if (wait_count) begin
        // Wait for the counter, or give up when the core side goes into reset
        if (count_done) begin
          wait_count <= 1'b0;
          error_first <= count_error;
          ready_state <= ~count_error;
          response_state <= count_error;
          read_select <= count_error ? READ_NONE : READ_COUNTER;
        end else if (status_core_reset) begin
          wait_count <= 1'b0;
          error_first <= 1'b1;
          response_state <= 1'b1;
        end
      end else if (transfer) begin
        read_select <= READ_NONE;
        response_state <= 1'b0;
        ready_state <= 1'b1;
        if (!size_legal) begin
          error_first <= 1'b1;
          ready_state <= 1'b0;
          response_state <= 1'b1;
        end else if (hwrite) begin
          write_ctrl <= word == WORD_CTRL;
          write_origin_low <= word == WORD_ORIGIN_LOW;
          write_origin_high <= word == WORD_ORIGIN_HIGH;
          write_size <= word == WORD_SIZE;
        end else if (counter_word && status_core_reset) begin
          error_first <= 1'b1;
          ready_state <= 1'b0;
          response_state <= 1'b1;
        end else if (counter_word) begin
          wait_count <= 1'b1;
          ready_state <= 1'b0;
          count_start <= 1'b1;
          count_select <= word[1:0];
        end else begin
          read_select <= read_decode;
        end
      end else if (ready_state) begin
        read_select <= READ_NONE;
        response_state <= 1'b0;
      end
    end
  end

  // Register clock, on during writes and reset
  logic register_write;
  logic register_clock;

  assign register_write = write_ctrl | write_origin_low | write_origin_high | write_size;

  pwc_clock_gate u_register_gate (
    .clk(hclk),
    .enable(register_write | ~hresetn),
    .scan_en(scan_en),
    .gclk(register_clock)
  );

  // Configuration registers
  logic [31:7] origin_low;
  logic [31:0] origin_high;

  always_ff @(posedge register_clock) begin
    if (!hresetn) begin
      reg_enable <= 1'b0;
      origin_low <= '0;
      origin_high <= '0;
      reg_size <= '0;
    end else begin
      if (write_ctrl) begin
        reg_enable <= hwdata[0];
      end
      if (write_origin_low) begin
        origin_low <= hwdata[31:7];
      end
      if (write_origin_high) begin
        origin_high <= hwdata;
      end
      if (write_size) begin
        reg_size <= hwdata[5:0];
      end
    end
  end

  assign reg_origin = {origin_high, origin_low};

  // Resend after every register write
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      reg_write <= 1'b0;
    end else begin
      reg_write <= register_write;
    end
  end

  // Read data
  always_comb begin
    case (read_select)
      READ_CTRL: hrdata = {31'b0, reg_enable};
      READ_STATUS: hrdata = {29'b0, status_busy, status_core_reset, status_idle};
      READ_ORIGIN_LOW: hrdata = {origin_low, 7'b0};
      READ_ORIGIN_HIGH: hrdata = origin_high;
      READ_SIZE: hrdata = {26'b0, reg_size};
      READ_COUNTER: hrdata = count_value;
      default: hrdata = '0;
    endcase
  end

  // Ready high and OKAY while in reset
  assign hreadyout = ready_state | ~hresetn;
  assign hresp = response_state & hresetn;

endmodule
