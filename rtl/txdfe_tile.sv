module txdfe_tile
  import txdfe_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic in_valid,
  input  logic [2*SAMPLE_WIDTH-1:0] in_data,
  input  logic cfg_write,
  input  logic [CFG_ADDR_WIDTH-1:0] cfg_addr,
  input  logic [CFG_DATA_WIDTH-1:0] cfg_data,
  input  logic cfg_swap,
  input  logic tx_enable,
  input  logic cap_enable,
  output logic [CAPTURE_WIDTH-1:0] cap_data,
  output logic [2*CODE_WIDTH-1:0] dac_code,
  input  logic scan_en,
  input  logic test_mode,
  input  logic [TILE_SCAN_CHAINS-1:0] scan_in,
  output logic [TILE_SCAN_CHAINS-1:0] scan_out
);

  // configuration and enable inputs
  logic config_write;
  logic config_swap;
  logic [CFG_ADDR_WIDTH-1:0] config_address;
  logic [CFG_DATA_WIDTH-1:0] config_data;
  logic transmit_enable;
  logic capture_enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_write <= 1'b0;
      config_swap <= 1'b0;
      transmit_enable <= 1'b0;
      capture_enable <= 1'b0;
    end else begin
      config_write <= cfg_write;
      config_swap <= cfg_swap;
      transmit_enable <= tx_enable;
      capture_enable <= cap_enable;
    end
  end

  always_ff @(posedge clk) begin
    config_address <= cfg_addr;
    config_data <= cfg_data;
  end

  // predistorter and gain tables
  logic [INDEX_WIDTH-1:0] gain_index [TAPS];
  logic [2*GAIN_WIDTH-1:0] gain [TAPS];
  logic [2*SAMPLE_WIDTH-1:0] predistorted;
  logic [2*SAMPLE_WIDTH-1:0] delayed_sample;
  logic live;

  txdfe_gain_table gain_table (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .write(config_write),
    .swap(config_swap),
    .address(config_address),
    .data(config_data),
    .index(gain_index),
    .gain(gain)
  );

  txdfe_predistorter predistorter (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_data(in_data),
    .gain_index(gain_index),
    .gain(gain),
    .out_data(predistorted),
    .out_sample(delayed_sample),
    .out_live(live)
  );

  // capture word
  always_ff @(posedge clk) begin
    cap_data <= capture_enable ? {predistorted, delayed_sample} : '0;
  end

  // modulators, I in rail 0 and Q in rail 1
  for (genvar rail = 0; rail < 2; rail++) begin : rail_modulator
    logic level_write;
    logic [LEVEL_WIDTH-1:0] level [LEVEL_ENTRIES];
    logic [SAMPLE_WIDTH-1:0] sample;

    assign level_write = config_write && config_address[6] && config_address[5] == 1'(rail);

    txdfe_level_table level_table (
      .clk(clk),
      .scan_en(scan_en),
      .write(level_write),
      .address(config_address[CODE_WIDTH-1:0]),
      .data(config_data[LEVEL_WIDTH-1:0]),
      .level(level)
    );

    assign sample = live ? predistorted[rail*SAMPLE_WIDTH+:SAMPLE_WIDTH] : '0;

    txdfe_modulator modulator (
      .clk(clk),
      .rst_n(rst_n),
      .enable(transmit_enable),
      .sample(sample),
      .level(level),
      .code(dac_code[rail*CODE_WIDTH+:CODE_WIDTH])
    );
  end

  assign scan_out = '0;

endmodule
