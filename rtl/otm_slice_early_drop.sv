// Early-drop decision for best-effort packets, as exact cross products.
module otm_slice_early_drop (
  input  logic        clk,

  // Stage 3
  input  logic [12:0] pclass,
  input  logic [15:0] rclass,
  input  logic [12:0] nclass,
  input  logic [11:0] random,

  // Stage 6
  input  logic [15:0] rate,

  // Stage 7
  input  logic [2:0]  c1_shift,
  output logic        drop
);

  // CLASS OPERANDS
  logic [11:0] probability;
  logic [12:0] probability_rest;
  logic [11:0] random_4;
  logic [12:0] random_rest;
  logic [15:0] rclass_4;
  logic [12:0] nclass_4;
  logic        keep_4;
  logic        force_4;

  always_ff @(posedge clk) begin
    probability <= pclass[11:0];
    probability_rest <= 13'd4096 - 13'(pclass[11:0]);
    random_4 <= random;
    random_rest <= 13'd4096 - 13'(random);
    rclass_4 <= rclass;
    nclass_4 <= nclass;
    keep_4 <= pclass == 13'd0;
    force_4 <= pclass[12];
  end

  // CLASS PRODUCTS
  logic [24:0] p_flows;              // P*N
  logic [25:0] u_flows;              // (4096-u)*N
  logic [27:0] u_average;            // u*R
  logic [28:0] p_average;            // (4096-P)*R
  logic        keep_5;
  logic        force_5;
  logic [24:0] p_flows_6;
  logic [25:0] u_flows_6;
  logic [27:0] u_average_6;
  logic [28:0] p_average_6;
  logic        keep_6;
  logic        force_6;

  always_ff @(posedge clk) begin
    p_flows <= probability * nclass_4;
    u_flows <= random_rest * nclass_4;
    u_average <= random_4 * rclass_4;
    p_average <= probability_rest * rclass_4;
    keep_5 <= keep_4;
    force_5 <= force_4;
  end

  always_ff @(posedge clk) begin
    p_flows_6 <= p_flows;
    u_flows_6 <= u_flows;
    u_average_6 <= u_average;
    p_average_6 <= p_average;
    keep_6 <= keep_5;
    force_6 <= force_5;
  end

  // RATE PRODUCTS
  logic [40:0] p_load;               // r*P*N
  logic [41:0] u_load;               // r*(4096-u)*N
  logic [27:0] u_average_7;
  logic [28:0] p_average_7;
  logic        keep_7;
  logic        force_7;

  always_ff @(posedge clk) begin
    p_load <= rate * p_flows_6;
    u_load <= rate * u_flows_6;
    u_average_7 <= u_average_6;
    p_average_7 <= p_average_6;
    keep_7 <= keep_6;
    force_7 <= force_6;
  end

  // COMPARE
  // With M = (r*N) << c: P*(R+M) < 4096*R becomes P*M < (4096-P)*R, and the
  // second branch uses (4096-u)*M on the right, so no product needs r*N alone.
  logic [47:0] p_load_shifted;
  logic [48:0] u_load_shifted;
  logic        light;

  assign p_load_shifted = 48'(p_load) << c1_shift;
  assign u_load_shifted = 49'(u_load) << c1_shift;
  assign light = p_load_shifted < 48'(p_average_7);

  always_comb begin
    if (keep_7) begin
      drop = 1'b0;
    end else if (force_7) begin
      drop = 1'b1;
    end else if (light) begin
      drop = 48'(u_average_7) < p_load_shifted;
    end else begin
      drop = 49'(p_average_7) < u_load_shifted;
    end
  end

endmodule
