module txdfe_complex_multiplier
  import txdfe_pkg::*;
(
  input  logic [2*GAIN_WIDTH-1:0] gain,
  input  logic [2*SAMPLE_WIDTH-1:0] sample,
  output logic [GAIN_WIDTH+SAMPLE_WIDTH:0] sum_i,
  output logic [GAIN_WIDTH+SAMPLE_WIDTH:0] carry_i,
  output logic [GAIN_WIDTH+SAMPLE_WIDTH:0] sum_q,
  output logic [GAIN_WIDTH+SAMPLE_WIDTH:0] carry_q
);

  logic [GAIN_WIDTH-1:0] gain_i;
  logic [GAIN_WIDTH-1:0] gain_q;
  logic [SAMPLE_WIDTH-1:0] sample_i;
  logic [SAMPLE_WIDTH-1:0] sample_q;

  assign gain_i = gain[GAIN_WIDTH-1:0];
  assign gain_q = gain[2*GAIN_WIDTH-1:GAIN_WIDTH];
  assign sample_i = sample[SAMPLE_WIDTH-1:0];
  assign sample_q = sample[2*SAMPLE_WIDTH-1:SAMPLE_WIDTH];

  // gi*xi - gq*xq
  txdfe_product_pair #(
    .SUBTRACT(1'b1)
  ) real_part (
    .gain_a(gain_i),
    .sample_a(sample_i),
    .gain_b(gain_q),
    .sample_b(sample_q),
    .sum(sum_i),
    .carry(carry_i)
  );

  // gi*xq + gq*xi
  txdfe_product_pair #(
    .SUBTRACT(1'b0)
  ) imaginary_part (
    .gain_a(gain_i),
    .sample_a(sample_q),
    .gain_b(gain_q),
    .sample_b(sample_i),
    .sum(sum_q),
    .carry(carry_q)
  );

endmodule
