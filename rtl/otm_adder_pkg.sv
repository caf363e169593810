// Prefix adders of log depth, shared by the class state, the calendar and the walk.
package otm_adder_pkg;

  // A plain + on these sums was built as a ripple chain that missed after placement.
  function automatic logic [32:0] sum32(input logic [31:0] a, input logic [31:0] b, input logic carry_in);
    logic [31:0] generates;
    logic [31:0] propagates;
    generates     = a & b;
    propagates    = a ^ b;
    generates[0]  = generates[0] | (propagates[0] & carry_in);
    for (int d = 1; d < 32; d = 2 * d) begin
      generates  = generates | (propagates & (generates << d));
      propagates = propagates & (propagates << d);
    end
    sum32 = {generates[31], a ^ b ^ {generates[30:0], carry_in}};
  endfunction

  // a < b, from the carry of a + ~b + 1 alone
  function automatic logic below32(input logic [31:0] a, input logic [31:0] b);
    logic [31:0] generates;
    logic [31:0] propagates;
    generates     = a & ~b;
    propagates    = a ^ ~b;
    generates[0]  = generates[0] | propagates[0];
    for (int d = 1; d < 32; d = 2 * d) begin
      generates  = generates | (propagates & (generates << d));
      propagates = propagates & (propagates << d);
    end
    below32 = !generates[31];
  endfunction

  function automatic logic [32:0] sum_of_three(input logic [31:0] a, input logic [31:0] b, input logic [31:0] c,
                                               input logic carry_in);
    sum_of_three = sum32(a ^ b ^ c, ((a & b) | (a & c) | (b & c)) << 1, carry_in);
  endfunction

endpackage
