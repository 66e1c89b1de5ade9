module txdfe_gain_table
  import txdfe_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic write,
  input  logic swap,
  input  logic [CFG_ADDR_WIDTH-1:0] address,
  input  logic [CFG_DATA_WIDTH-1:0] data,
  input  logic [INDEX_WIDTH-1:0] index [TAPS],
  output logic [2*GAIN_WIDTH-1:0] gain [TAPS]
);

  localparam int BANKS = 2;

  logic active_bank;
  logic [2*GAIN_WIDTH-1:0] stored [TAPS][BANKS][GAIN_ENTRIES];

  // bank select
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_bank <= 1'b0;
    end else if (swap) begin
      active_bank <= !active_bank;
    end
  end

  // entries, written only in the shadow bank
  for (genvar tap = 0; tap < TAPS; tap++) begin : tap_table
    for (genvar bank = 0; bank < BANKS; bank++) begin : bank_table
      for (genvar entry = 0; entry < GAIN_ENTRIES; entry++) begin : entry_register
        logic enable;
        logic gated_clk;
        logic [2*GAIN_WIDTH-1:0] value;

        assign enable = write
                     && !address[6]
                     && address[5:4] == 2'(tap)
                     && address[3:0] == 4'(entry)
                     && active_bank != 1'(bank);

        txdfe_clock_gate gate (
          .clk(clk),
          .enable(enable),
          .scan_en(scan_en),
          .gated_clk(gated_clk)
        );

        always_ff @(posedge gated_clk) begin
          value <= data[2*GAIN_WIDTH-1:0];
        end

        assign stored[tap][bank][entry] = value;
      end
    end

    assign gain[tap] = stored[tap][active_bank][index[tap]];
  end

endmodule
