module txdfe_carry_save_tree #(
  parameter int ROWS = 3,
  parameter int WIDTH = 8
) (
  input  logic [WIDTH-1:0] row [ROWS],
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  localparam int GROUPS = ROWS / 3;
  localparam int REMAINDER = ROWS % 3;
  localparam int NEXT_ROWS = 2 * GROUPS + REMAINDER;

  if (ROWS == 1) begin : single
    assign sum = row[0];
    assign carry = '0;
  end else if (ROWS == 2) begin : pair
    assign sum = row[0];
    assign carry = row[1];
  end else begin : level
    logic [WIDTH-1:0] next_row [NEXT_ROWS];

    // one rank of 3:2 compressors, carries dropped above the word
    for (genvar group = 0; group < GROUPS; group++) begin : compressor
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;
      assign a = row[3*group];
      assign b = row[3*group+1];
      assign c = row[3*group+2];
      assign next_row[2*group] = a ^ b ^ c;
      assign next_row[2*group+1] = ((a & b) | (a & c) | (b & c)) << 1;
    end

    for (genvar index = 0; index < REMAINDER; index++) begin : passed
      assign next_row[2*GROUPS+index] = row[3*GROUPS+index];
    end

    txdfe_carry_save_tree #(
      .ROWS(NEXT_ROWS),
      .WIDTH(WIDTH)
    ) next_level (
      .row(next_row),
      .sum(sum),
      .carry(carry)
    );
  end

endmodule
