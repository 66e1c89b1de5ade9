module txdfe_config_broadcast
  import txdfe_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      table_write,
  input  logic [2:0]                table_tile,
  input  logic [CFG_ADDR_WIDTH-1:0] table_address,
  input  logic [CFG_DATA_WIDTH-1:0] table_data,
  input  logic                      swap_issue,
  input  logic [CHAINS-1:0]         swap_mask,
  output logic [CHAINS-1:0]         cfg_write,
  output logic [CFG_ADDR_WIDTH-1:0] cfg_addr,
  output logic [CFG_DATA_WIDTH-1:0] cfg_data,
  output logic [CHAINS-1:0]         cfg_swap
);

  // strobes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_write <= '0;
      cfg_swap <= '0;
    end else begin
      cfg_write <= {CHAINS{table_write}} & (CHAINS'(1) << table_tile);
      cfg_swap <= {CHAINS{swap_issue}} & swap_mask;
    end
  end

  // address and data, loaded with each write
  logic table_clk;

  txdfe_clock_gate u_gate (
    .clk(clk),
    .enable(table_write),
    .scan_en(scan_en),
    .gated_clk(table_clk)
  );

  always_ff @(posedge table_clk) begin
    cfg_addr <= table_address;
    cfg_data <= table_data;
  end

endmodule
