// Simulation model of the tag macro

module fakeram7_64x256 (
  output logic [255:0] rd_out,
  input  logic [5:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  localparam int ROWS = 64;
  localparam int WORDS = 4;

  logic [255:0] memory [ROWS];
  logic [63:0]  seed;
  logic [63:0]  noise;
  logic [63:0]  noise_next;
  logic [255:0] garbage;

  // Step a 64-bit xorshift generator
  function automatic logic [63:0] scramble(input logic [63:0] value);
    logic [63:0] result;
    result = value ^ (value << 13);
    result = result ^ (result >> 7);
    result = result ^ (result << 17);
    return result;
  endfunction

  // Start with pseudo-random content and output
  initial begin
    seed = 64'h9e37_79b9_7f4a_7c15;
    for (int row = 0; row < ROWS; row++) begin
      for (int word = 0; word < WORDS; word++) begin
        seed = scramble(seed);
        memory[row][word*64 +: 64] = seed;
      end
    end
    noise = scramble(seed);
    rd_out = memory[0] ^ {WORDS{noise}};
  end

  // Next noise words
  always_comb begin
    noise_next = noise;
    for (int word = 0; word < WORDS; word++) begin
      noise_next = scramble(noise_next);
      garbage[word*64 +: 64] = noise_next;
    end
  end

  // Read the old row on a write, and drive noise after a cycle without a read
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end else begin
      rd_out <= garbage;
      noise <= noise_next;
    end
  end

endmodule
