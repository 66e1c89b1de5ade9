module txdfe_index
  import txdfe_pkg::*;
(
  input  logic [2*SAMPLE_WIDTH-1:0] sample,
  output logic [INDEX_WIDTH-1:0] index
);

  localparam int MAGNITUDE_WIDTH = 8;
  localparam int POWER_WIDTH = 2 * MAGNITUDE_WIDTH + 1;
  localparam int INDEX_SHIFT = 12;
  localparam int SQUARE_ROWS = 5;
  localparam int TOP = SAMPLE_WIDTH - 2;

  logic [MAGNITUDE_WIDTH-1:0] magnitude [2];
  logic [POWER_WIDTH-1:0] square_row [2][MAGNITUDE_WIDTH];
  logic [POWER_WIDTH-1:0] row [2*SQUARE_ROWS];
  logic [POWER_WIDTH-1:0] sum;
  logic [POWER_WIDTH-1:0] carry;
  logic [POWER_WIDTH-1:0] power;

  // one's complement magnitude of the top bits
  assign magnitude[0] = sample[SAMPLE_WIDTH-1] ? ~sample[TOP-:MAGNITUDE_WIDTH] : sample[TOP-:MAGNITUDE_WIDTH];
  assign magnitude[1] = sample[2*SAMPLE_WIDTH-1] ? ~sample[SAMPLE_WIDTH+TOP-:MAGNITUDE_WIDTH] : sample[SAMPLE_WIDTH+TOP-:MAGNITUDE_WIDTH];

  // squares as rows of bit products, m[i]*m[j] twice for i < j
  always_comb begin
    for (int rail = 0; rail < 2; rail++) begin
      for (int i = 0; i < MAGNITUDE_WIDTH; i++) begin
        square_row[rail][i] = '0;
        square_row[rail][i][2*i] = magnitude[rail][i];
        for (int j = i + 1; j < MAGNITUDE_WIDTH; j++) begin
          square_row[rail][i][i+j+1] = magnitude[rail][i] & magnitude[rail][j];
        end
      end
    end
  end

  // row i spans bits 2i to i+8 and row i+5 starts at bit 2i+10, so the two
  // are merged by OR into five rows a square
  always_comb begin
    for (int rail = 0; rail < 2; rail++) begin
      for (int i = 0; i < SQUARE_ROWS; i++) begin
        row[rail*SQUARE_ROWS+i] = square_row[rail][i];
        if (i + SQUARE_ROWS < MAGNITUDE_WIDTH) begin
          row[rail*SQUARE_ROWS+i] = square_row[rail][i] | square_row[rail][i+SQUARE_ROWS];
        end
      end
    end
  end

  txdfe_carry_save_tree #(
    .ROWS(2*SQUARE_ROWS),
    .WIDTH(POWER_WIDTH)
  ) tree (
    .row(row),
    .sum(sum),
    .carry(carry)
  );

  assign power = sum + carry;
  assign index = power[POWER_WIDTH-1] ? '1 : power[INDEX_SHIFT+:INDEX_WIDTH];

endmodule
