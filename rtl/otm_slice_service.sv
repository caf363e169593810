// Service time of a guaranteed packet from its length and reciprocal rate.
module otm_slice_service (
  input  logic [13:0] length,
  input  logic [15:0] recip,         // exponent 15:12, mantissa 11:0
  output logic [25:0] service
);

  logic [25:0] product;
  logic [28:0] scaled;

  assign product = length * recip[11:0];
  assign scaled = 29'((41'(product) << recip[15:12]) >> 12);

  // LIMIT TO 2^25
  assign service = (scaled > 29'h200_0000) ? 26'h200_0000 : scaled[25:0];

endmodule
