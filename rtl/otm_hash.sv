// Keyed Toeplitz hash of the 5-tuple, bits 25:0 only.
module otm_hash (
  input  logic [103:0] tuple,
  input  logic [135:0] key,
  output logic [25:0]  hash
);

  // Tuple bit d meets key bits d+1 and up, so output bit j is the parity of
  // tuple & key[d+j+1]. Bits 31:26 of the hash are never used.
  always_comb
    for (int j = 0; j < 26; j++)
      hash[j] = ^(tuple & key[j+1 +: 104]);

endmodule
