// Scan shift testbench

`timescale 1ns/10ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam real PERIOD = 10.0;

  int longest;
  int cycles;
  int scan_flops;
  logic tester_clock;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] pattern [];
  logic [CHAINS-1:0] seen [];

  // hold every functional input low
  pwc dut (
    .clk(tester_clock),
    .hclk(tester_clock),
    .rst_n(1'b1),
    .hresetn(1'b1),
    .req_valid(1'b0),
    .req_data('0),
    .snp_valid(1'b0),
    .snp_addr('0),
    .fill_valid(1'b0),
    .fill_id('0),
    .fill_data('0),
    .rd_ready(1'b0),
    .hsel(1'b0),
    .haddr('0),
    .htrans('0),
    .hwrite(1'b0),
    .hsize('0),
    .hwdata('0),
    .hready(1'b1),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .req_ready(),
    .rsp_valid(),
    .rsp_data(),
    .sd_valid(),
    .sd_mask(),
    .snp_ready(),
    .fill_ready(),
    .rd_valid(),
    .rd_id(),
    .rd_addr(),
    .hreadyout(),
    .hrdata(),
    .hresp()
  );

  initial begin
    int failures;
    int total;
    logic [31:0] state;
    logic [CHAINS-1:0] bits;

    // size the run from the longest chain to look for
    if (!$value$plusargs("longest=%d", longest) || !$value$plusargs("scan_flops=%d", scan_flops)) begin
      $display("CHECK scan_shift FAIL the testbench needs +longest and +scan_flops");
      $finish;
    end
    cycles = longest + 256;
    pattern = new[cycles];
    seen = new[cycles];
    state = 32'h1234_5678;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        bits[chain] = state[7];
      end
      pattern[cycle] = bits;
    end
    $display("scan_shift: shifting %0d cycles to find chains of up to %0d flops", cycles, longest);

    // shift the pattern in and note each scan output after every edge
    tester_clock = 1'b0;
    scan_in = pattern[0];
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #(PERIOD / 2) tester_clock = 1'b1;
      #(PERIOD / 4) seen[cycle] = scan_out;
      #(PERIOD / 4) tester_clock = 1'b0;
      if (cycle + 1 < cycles) begin
        scan_in = pattern[cycle + 1];
      end
      if (cycle % 500 == 499) begin
        $display("scan_shift: %0d cycles shifted", cycle + 1);
      end
    end

    // find the length of each chain
    // After edge n the last flop holds the bit shifted in at edge n - length + 1, inverted once per
    // flop because the scan flops have only an inverting output.
    failures = 0;
    total = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int found;
      found = 0;
      for (int length = 1; length <= longest && found == 0; length++) begin
        bit match;
        match = 1'b1;
        for (int cycle = length - 1; cycle < cycles; cycle++) begin
          bits = pattern[cycle - length + 1] ^ seen[cycle];
          if (bits[chain] !== length[0]) begin
            match = 1'b0;
            break;
          end
        end
        if (match) begin
          found = length;
        end
      end
      if (found == 0) begin
        $display("scan_shift: chain %0d FAIL, the pattern reaches scan_out[%0d] after no length up to %0d", chain, chain, longest);
        failures++;
      end else begin
        $display("scan_shift: chain %0d passes the pattern after %0d flops", chain, found);
        total += found;
      end
    end

    // every scan flop must lie on a chain
    $display("scan_shift: %0d flops on the chains, %0d scan flops in the netlist", total, scan_flops);
    if (failures > 0) begin
      $display("CHECK scan_shift FAIL %0d of %0d chains pass no pattern", failures, CHAINS);
    end else if (total != scan_flops) begin
      $display("CHECK scan_shift FAIL the chains hold %0d flops, the netlist %0d scan flops", total, scan_flops);
    end else begin
      $display("CHECK scan_shift PASS");
    end
    $finish;
  end

endmodule
