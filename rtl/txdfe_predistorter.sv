module txdfe_predistorter
  import txdfe_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic in_valid,
  input  logic [2*SAMPLE_WIDTH-1:0] in_data,
  output logic [INDEX_WIDTH-1:0] gain_index [TAPS],
  input  logic [2*GAIN_WIDTH-1:0] gain [TAPS],
  output logic [2*SAMPLE_WIDTH-1:0] out_data,
  output logic [2*SAMPLE_WIDTH-1:0] out_sample,
  output logic out_live
);

  localparam int TERM_WIDTH = GAIN_WIDTH + SAMPLE_WIDTH + 1;
  localparam int SUM_WIDTH = TERM_WIDTH + 2;
  localparam int DEPTH = 6;
  localparam int PRODUCT_STAGE = 2;
  localparam logic signed [SUM_WIDTH-1:0] ROUNDING = SUM_WIDTH'(1 << (GAIN_FRACTION - 1));
  localparam logic signed [SUM_WIDTH-GAIN_FRACTION-1:0] SAMPLE_MAX = (SUM_WIDTH-GAIN_FRACTION)'(2 ** (SAMPLE_WIDTH - 1) - 1);
  localparam logic signed [SUM_WIDTH-GAIN_FRACTION-1:0] SAMPLE_MIN = -(SUM_WIDTH-GAIN_FRACTION)'(2 ** (SAMPLE_WIDTH - 1));

  // input register and sample history. A sample taken during reset is zero,
  // to keep samples from before the reset out of later outputs.
  logic [2*SAMPLE_WIDTH-1:0] history [DEPTH];
  logic [DEPTH-1:0] live;

  always_ff @(posedge clk) begin
    history[0] <= (in_valid && rst_n) ? in_data : '0;
    for (int stage = 1; stage < DEPTH; stage++) begin
      history[stage] <= history[stage-1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      live <= '0;
    end else begin
      live <= {live[DEPTH-2:0], 1'b1};
    end
  end

  // index, then one index register per tap
  logic [INDEX_WIDTH-1:0] next_index;

  txdfe_index index_unit (
    .sample(history[0]),
    .index(next_index)
  );

  always_ff @(posedge clk) begin
    gain_index[0] <= next_index;
    for (int tap = 1; tap < TAPS; tap++) begin
      gain_index[tap] <= gain_index[tap-1];
    end
  end

  // gain read
  logic [2*GAIN_WIDTH-1:0] gain_register [TAPS];

  always_ff @(posedge clk) begin
    gain_register <= gain;
  end

  // products in carry-save form, then resolved per tap
  logic [TERM_WIDTH-1:0] sum_i [TAPS];
  logic [TERM_WIDTH-1:0] carry_i [TAPS];
  logic [TERM_WIDTH-1:0] sum_q [TAPS];
  logic [TERM_WIDTH-1:0] carry_q [TAPS];
  logic [TERM_WIDTH-1:0] term_i [TAPS];
  logic [TERM_WIDTH-1:0] term_q [TAPS];

  for (genvar tap = 0; tap < TAPS; tap++) begin : tap_product
    logic [TERM_WIDTH-1:0] next_sum_i;
    logic [TERM_WIDTH-1:0] next_carry_i;
    logic [TERM_WIDTH-1:0] next_sum_q;
    logic [TERM_WIDTH-1:0] next_carry_q;

    txdfe_complex_multiplier multiplier (
      .gain(gain_register[tap]),
      .sample(history[PRODUCT_STAGE+tap]),
      .sum_i(next_sum_i),
      .carry_i(next_carry_i),
      .sum_q(next_sum_q),
      .carry_q(next_carry_q)
    );

    always_ff @(posedge clk) begin
      sum_i[tap] <= next_sum_i;
      carry_i[tap] <= next_carry_i;
      sum_q[tap] <= next_sum_q;
      carry_q[tap] <= next_carry_q;
    end

    always_ff @(posedge clk) begin
      term_i[tap] <= sum_i[tap] + carry_i[tap];
      term_q[tap] <= sum_q[tap] + carry_q[tap];
    end
  end

  // tap sum, round half-up, saturate
  logic signed [SUM_WIDTH-1:0] total_i;
  logic signed [SUM_WIDTH-1:0] total_q;
  logic signed [SUM_WIDTH-GAIN_FRACTION-1:0] rounded_i;
  logic signed [SUM_WIDTH-GAIN_FRACTION-1:0] rounded_q;
  logic [SAMPLE_WIDTH-1:0] output_i;
  logic [SAMPLE_WIDTH-1:0] output_q;

  always_comb begin
    total_i = ROUNDING;
    total_q = ROUNDING;
    for (int tap = 0; tap < TAPS; tap++) begin
      total_i += SUM_WIDTH'($signed(term_i[tap]));
      total_q += SUM_WIDTH'($signed(term_q[tap]));
    end
  end

  assign rounded_i = total_i[SUM_WIDTH-1:GAIN_FRACTION];
  assign rounded_q = total_q[SUM_WIDTH-1:GAIN_FRACTION];

  always_comb begin
    output_i = rounded_i[SAMPLE_WIDTH-1:0];
    if (rounded_i > SAMPLE_MAX) begin
      output_i = SAMPLE_MAX[SAMPLE_WIDTH-1:0];
    end else if (rounded_i < SAMPLE_MIN) begin
      output_i = SAMPLE_MIN[SAMPLE_WIDTH-1:0];
    end
    output_q = rounded_q[SAMPLE_WIDTH-1:0];
    if (rounded_q > SAMPLE_MAX) begin
      output_q = SAMPLE_MAX[SAMPLE_WIDTH-1:0];
    end else if (rounded_q < SAMPLE_MIN) begin
      output_q = SAMPLE_MIN[SAMPLE_WIDTH-1:0];
    end
  end

  always_ff @(posedge clk) begin
    out_data <= {output_q, output_i};
  end

  assign out_sample = history[DEPTH-1];
  assign out_live = live[DEPTH-1];

endmodule
