// Service time of a guaranteed packet and its margin to the horizon span.
module otm_slice_service (
  input  logic [25:0] product,       // length times mantissa
  input  logic [3:0]  exponent,
  input  logic [19:0] span,
  output logic [25:0] service,
  output logic [26:0] margin         // span - service, bit 26 set when negative
);

  logic [28:0] scaled;
  logic [20:0] difference;

  assign scaled = 29'((41'(product) << exponent) >> 12);

  // LIMIT TO 2^25
  assign service = (scaled > 29'h200_0000) ? 26'h200_0000 : scaled[25:0];

  // The span stays below 2^20 for every slot width, so a wider service time
  // only sets the sign and the subtraction needs 20 bits.
  assign difference = {1'b0, span} - {1'b0, scaled[19:0]};
  assign margin = {difference[20] | (scaled[28:20] != 9'd0), 6'd0, difference[19:0]};

endmodule
