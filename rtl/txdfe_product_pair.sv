module txdfe_product_pair
  import txdfe_pkg::*;
#(
  parameter bit SUBTRACT = 1'b0
) (
  input  logic [GAIN_WIDTH-1:0] gain_a,
  input  logic [SAMPLE_WIDTH-1:0] sample_a,
  input  logic [GAIN_WIDTH-1:0] gain_b,
  input  logic [SAMPLE_WIDTH-1:0] sample_b,
  output logic [GAIN_WIDTH+SAMPLE_WIDTH:0] sum,
  output logic [GAIN_WIDTH+SAMPLE_WIDTH:0] carry
);

  localparam int WIDTH = GAIN_WIDTH + SAMPLE_WIDTH + 1;
  localparam int DIGITS = GAIN_WIDTH / 2;
  localparam int PARTIAL_WIDTH = SAMPLE_WIDTH + 2;
  localparam int ROWS = 2 * DIGITS + 1;

  // each partial product carries its sign as an inverted top bit, and the
  // -2^k this leaves in every row is added back as one constant
  function automatic logic [WIDTH-1:0] sign_constant();
    logic [WIDTH-1:0] total;
    total = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      total = total - (WIDTH'(2) << (PARTIAL_WIDTH - 1 + 2 * digit));
    end
    return total;
  endfunction

  localparam logic [WIDTH-1:0] SIGN_CONSTANT = sign_constant();

  logic [GAIN_WIDTH-1:0] gain [2];
  logic [SAMPLE_WIDTH-1:0] sample [2];
  logic [DIGITS-1:0] negative [2];
  logic [PARTIAL_WIDTH-1:0] partial [2][DIGITS];
  logic [WIDTH-1:0] row [ROWS];

  assign gain[0] = gain_a;
  assign gain[1] = gain_b;
  assign sample[0] = sample_a;
  assign sample[1] = sample_b;

  // radix-4 booth partial products
  always_comb begin
    for (int product = 0; product < 2; product++) begin
      for (int digit = 0; digit < DIGITS; digit++) begin
        logic [2:0] triplet;
        logic one;
        logic two;
        logic [PARTIAL_WIDTH-1:0] multiple;
        triplet[2] = gain[product][2*digit+1];
        triplet[1] = gain[product][2*digit];
        triplet[0] = (digit == 0) ? 1'b0 : gain[product][2*digit-1];
        one = triplet[1] ^ triplet[0];
        two = (triplet == 3'b100) || (triplet == 3'b011);
        negative[product][digit] = triplet[2] ^ (SUBTRACT && product == 1);
        multiple = '0;
        if (one) begin
          multiple = PARTIAL_WIDTH'($signed(sample[product]));
        end else if (two) begin
          multiple = PARTIAL_WIDTH'($signed(sample[product])) << 1;
        end
        partial[product][digit] = multiple ^ {PARTIAL_WIDTH{negative[product][digit]}};
      end
    end
  end

  // rows, each negation bit in the free low bits of the next row
  always_comb begin
    for (int product = 0; product < 2; product++) begin
      for (int digit = 0; digit < DIGITS; digit++) begin
        logic [PARTIAL_WIDTH-1:0] biased;
        biased = partial[product][digit] ^ (PARTIAL_WIDTH'(1) << (PARTIAL_WIDTH - 1));
        row[product*DIGITS+digit] = WIDTH'(biased) << (2 * digit);
        if (digit > 0) begin
          row[product*DIGITS+digit][2*digit-2] = negative[product][digit-1];
        end
      end
    end
    row[ROWS-1] = SIGN_CONSTANT;
    row[ROWS-1][2*DIGITS-2] = negative[0][DIGITS-1] ^ negative[1][DIGITS-1];
    row[ROWS-1][2*DIGITS-1] = negative[0][DIGITS-1] & negative[1][DIGITS-1];
  end

  txdfe_carry_save_tree #(
    .ROWS(ROWS),
    .WIDTH(WIDTH)
  ) tree (
    .row(row),
    .sum(sum),
    .carry(carry)
  );

endmodule
