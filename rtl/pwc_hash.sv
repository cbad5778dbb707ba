// Group address hash

module pwc_hash (
  input  logic [38:0] vsid,
  input  logic [18:0] page,
  input  logic [63:7] origin,
  input  logic [5:0]  size,
  output logic [63:7] primary,
  output logic [63:7] secondary
);

  logic [38:0] hash;
  logic [38:0] mask;

  assign hash = vsid ^ {20'b0, page};

  // Low size bits of the mask, all of them from 39 up
  always_comb begin
    for (int position = 0; position < 39; position++) begin
      mask[position] = 6'(position) < size;
    end
  end

  assign primary = origin | {18'b0, hash & mask};
  assign secondary = origin | {18'b0, ~hash & mask};

endmodule
