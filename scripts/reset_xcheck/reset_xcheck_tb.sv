// Reset X-check testbench

`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam real CORE_PERIOD = 1.176;
  localparam real BUS_PERIOD = 2.5;
  localparam int CORE_RESET_CYCLES = 4;
  localparam int BUS_RESET_CYCLES = 1;
  localparam int CHECK_CYCLES = 400;
  localparam int SHOWN = 10;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic checking = 1'b0;
  int unknowns = 0;
  int samples = 0;
  bit core_first;

  wire req_ready;
  wire rsp_valid;
  wire sd_valid;
  wire snp_ready;
  wire fill_ready;
  wire rd_valid;
  wire hreadyout;
  wire hresp;

  // Handshake inputs are idle and data inputs unknown, so no output may depend on the data.
  pwc dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .req_valid(1'b0),
    .req_ready(req_ready),
    .req_data('x),
    .rsp_valid(rsp_valid),
    .rsp_data(),
    .sd_valid(sd_valid),
    .sd_mask(),
    .snp_valid(1'b0),
    .snp_ready(snp_ready),
    .snp_addr('x),
    .fill_valid(1'b0),
    .fill_ready(fill_ready),
    .fill_id('x),
    .fill_data('x),
    .rd_valid(rd_valid),
    .rd_ready(1'b0),
    .rd_id(),
    .rd_addr(),
    .hsel(1'b0),
    .haddr('x),
    .htrans(2'b00),
    .hwrite(1'bx),
    .hsize('x),
    .hwdata('x),
    .hready(1'b1),
    .hreadyout(hreadyout),
    .hrdata(),
    .hresp(hresp),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in('x),
    .scan_out()
  );

  // run the clocks out of phase
  always #(CORE_PERIOD / 2) clk = ~clk;
  initial begin
    #0.37;
    forever #(BUS_PERIOD / 2) hclk = ~hclk;
  end

  // look for unknown control outputs of the core side
  always @(negedge clk) begin
    if (checking) begin
      samples++;
      if ((^{req_ready, rsp_valid, sd_valid, snp_ready, fill_ready, rd_valid}) === 1'bx) begin
        unknowns++;
        if (unknowns <= SHOWN) begin
          $display("reset_xcheck: %.3f ns unknown req_ready %b rsp_valid %b sd_valid %b snp_ready %b fill_ready %b rd_valid %b",
                   $realtime, req_ready, rsp_valid, sd_valid, snp_ready, fill_ready, rd_valid);
        end
      end
    end
  end

  // look for unknown control outputs of the AHB-Lite side
  always @(negedge hclk) begin
    if (checking) begin
      samples++;
      if ((^{hreadyout, hresp}) === 1'bx) begin
        unknowns++;
        if (unknowns <= SHOWN) begin
          $display("reset_xcheck: %.3f ns unknown hreadyout %b hresp %b", $realtime, hreadyout, hresp);
        end
      end
    end
  end

  initial begin
    core_first = $test$plusargs("core_first");

    // hold both resets from the start, each at its minimum length, and release them in the chosen order
    if (core_first) begin
      $display("reset_xcheck: rst_n released first, then hresetn");
      repeat (CORE_RESET_CYCLES) @(posedge clk);
      #0.1 rst_n = 1'b1;
      repeat (BUS_RESET_CYCLES + 3) @(posedge hclk);
      #0.1 hresetn = 1'b1;
    end else begin
      $display("reset_xcheck: hresetn released first, then rst_n");
      repeat (BUS_RESET_CYCLES) @(posedge hclk);
      #0.1 hresetn = 1'b1;
      repeat (CORE_RESET_CYCLES) @(posedge clk);
      #0.1 rst_n = 1'b1;
    end
    $display("reset_xcheck: %.3f ns both resets released", $realtime);

    // check every cycle once both resets have acted
    checking = 1'b1;
    repeat (CHECK_CYCLES) @(posedge clk);
    $display("reset_xcheck: %0d samples, %0d unknown", samples, unknowns);
    if (samples == 0) begin
      $display("CHECK reset_xcheck FAIL no sample taken");
    end else if (unknowns > 0) begin
      $display("CHECK reset_xcheck FAIL %0d of %0d samples with an unknown control output", unknowns, samples);
    end else begin
      $display("CHECK reset_xcheck PASS");
    end
    $finish;
  end

endmodule
