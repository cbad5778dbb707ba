// Simulation model of the data macro

module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  localparam int ROWS = 256;
  localparam int WORDS = 2;

  logic [127:0] memory [ROWS];
  logic [63:0]  seed;
  logic [63:0]  noise;
  logic [63:0]  noise_next;
  logic [127:0] garbage;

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
