module txdfe
  import txdfe_pkg::*;
(
  input  logic                             core_clk,
  input  logic                             core_rst_n,
  input  logic [CHAINS*2*SAMPLE_WIDTH-1:0] s_axis_tdata,
  input  logic                             s_axis_tvalid,
  input  logic                             s_axis_tlast,
  output logic                             s_axis_tready,
  output logic [CHAINS*2*CODE_WIDTH-1:0]   dac_code,
  input  logic [SYNC_WIDTH-1:0]            sync_in,
  output logic [SYNC_WIDTH-1:0]            sync_out,
  input  logic                             ahb_hclk,
  /* verilator lint_off SYNCASYNCNET */
  input  logic                             ahb_hresetn,
  /* verilator lint_on SYNCASYNCNET */
  input  logic                             ahb_hsel,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]                      ahb_haddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0]                       ahb_htrans,
  input  logic                             ahb_hwrite,
  input  logic [2:0]                       ahb_hsize,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]                       ahb_hburst,
  input  logic [3:0]                       ahb_hprot,
  input  logic [31:0]                      ahb_hwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                             ahb_hready,
  output logic [31:0]                      ahb_hrdata,
  output logic                             ahb_hreadyout,
  output logic                             ahb_hresp,
  input  logic                             scan_en,
  input  logic                             test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0]           scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0]           scan_out
);

  localparam int SLOT = 2 * SAMPLE_WIDTH;
  localparam int CODES = 2 * CODE_WIDTH;

  // resets
  logic              core_synced_n;
  logic              top_rst_n;
  logic [CHAINS-1:0] tile_rst_n;
  logic              fabric_ready;
  logic              core_ready;

  txdfe_reset u_reset (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .ahb_hclk(ahb_hclk),
    .ahb_hresetn(ahb_hresetn),
    .test_mode(test_mode),
    .core_synced_n(core_synced_n),
    .top_rst_n(top_rst_n),
    .tile_rst_n(tile_rst_n),
    .fabric_ready(fabric_ready),
    .core_ready(core_ready)
  );

  // sync bus
  logic [CHAINS-1:0]          tx_enable;
  logic                       frame_strobe;
  logic [TIMESTAMP_WIDTH-1:0] timestamp;

  txdfe_sync_bus u_sync_bus (
    .clk(core_clk),
    .rst_n(top_rst_n),
    .sync_in(sync_in),
    .sync_out(sync_out),
    .tx_enable(tx_enable),
    .frame_strobe(frame_strobe),
    .timestamp(timestamp)
  );

  // stream input
  logic [1:0]              start_level;
  logic                    underflow_event;
  logic [CHAINS-1:0]       tile_valid;
  logic [CHAINS*SLOT-1:0]  tile_data;

  txdfe_feeder u_feeder (
    .clk(core_clk),
    .rst_n(top_rst_n),
    .core_synced_n(core_synced_n),
    .scan_en(scan_en),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tready(s_axis_tready),
    .start_level(start_level),
    .underflow(underflow_event),
    .tile_valid(tile_valid),
    .tile_data(tile_data)
  );

  // control interface, fabric end
  logic        request;
  logic [15:2] request_address;
  logic        request_write;
  logic [23:0] request_data;
  logic        acknowledge;
  logic        response_error;
  logic [31:0] response_data;

  txdfe_ahb_slave u_ahb_slave (
    .clk(ahb_hclk),
    .rst_n(ahb_hresetn),
    .core_ready(core_ready),
    .hsel(ahb_hsel),
    .haddr(ahb_haddr[15:2]),
    .htrans(ahb_htrans),
    .hwrite(ahb_hwrite),
    .hsize(ahb_hsize),
    .hwdata(ahb_hwdata[23:0]),
    .hready(ahb_hready),
    .hrdata(ahb_hrdata),
    .hreadyout(ahb_hreadyout),
    .hresp(ahb_hresp),
    .request(request),
    .request_address(request_address),
    .request_write(request_write),
    .request_data(request_data),
    .acknowledge(acknowledge),
    .response_error(response_error),
    .response_data(response_data)
  );

  // control interface, core end
  logic                      table_write;
  logic [2:0]                table_tile;
  logic [CFG_ADDR_WIDTH-1:0] table_address;
  logic [CFG_DATA_WIDTH-1:0] table_data;
  logic                      swap_issue;
  logic [CHAINS-1:0]         swap_mask;
  logic [CHAINS-1:0]         capture_enable;
  logic                      capture_running;
  logic                      memory_write_valid;
  logic [10:0]               memory_write_address;
  logic                      memory_read_valid;
  logic [11:0]               memory_read_address;
  logic [31:0]               memory_read_data;

  txdfe_control u_control (
    .clk(core_clk),
    .rst_n(top_rst_n),
    .fabric_ready(fabric_ready),
    .request(request),
    .request_address(request_address),
    .request_write(request_write),
    .request_data(request_data),
    .acknowledge(acknowledge),
    .response_error(response_error),
    .response_data(response_data),
    .start_level(start_level),
    .underflow_event(underflow_event),
    .frame_strobe(frame_strobe),
    .timestamp(timestamp),
    .table_write(table_write),
    .table_tile(table_tile),
    .table_address(table_address),
    .table_data(table_data),
    .swap_issue(swap_issue),
    .swap_mask(swap_mask),
    .capture_enable(capture_enable),
    .capture_running(capture_running),
    .memory_write_valid(memory_write_valid),
    .memory_write_address(memory_write_address),
    .memory_read_valid(memory_read_valid),
    .memory_read_address(memory_read_address),
    .memory_read_data(memory_read_data)
  );

  // table broadcast
  logic [CHAINS-1:0]         cfg_write;
  logic [CFG_ADDR_WIDTH-1:0] cfg_addr;
  logic [CFG_DATA_WIDTH-1:0] cfg_data;
  logic [CHAINS-1:0]         cfg_swap;

  txdfe_config_broadcast u_config_broadcast (
    .clk(core_clk),
    .rst_n(top_rst_n),
    .scan_en(scan_en),
    .table_write(table_write),
    .table_tile(table_tile),
    .table_address(table_address),
    .table_data(table_data),
    .swap_issue(swap_issue),
    .swap_mask(swap_mask),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .cfg_swap(cfg_swap)
  );

  // tiles
  logic [CHAINS*CAPTURE_WIDTH-1:0] capture_words;
  logic [CHAINS*CODES-1:0]         tile_codes;

  for (genvar k = 0; k < CHAINS; k++) begin : g_tile
    txdfe_tile u_tile (
      .clk(core_clk),
      .rst_n(tile_rst_n[k]),
      .in_valid(tile_valid[k]),
      .in_data(tile_data[SLOT*k +: SLOT]),
      .cfg_write(cfg_write[k]),
      .cfg_addr(cfg_addr),
      .cfg_data(cfg_data),
      .cfg_swap(cfg_swap[k]),
      .tx_enable(tx_enable[k]),
      .cap_enable(capture_enable[k]),
      .cap_data(capture_words[CAPTURE_WIDTH*k +: CAPTURE_WIDTH]),
      .dac_code(tile_codes[CODES*k +: CODES]),
      .scan_en(scan_en),
      .test_mode(test_mode),
      .scan_in(scan_in[TILE_SCAN_CHAINS*k +: TILE_SCAN_CHAINS]),
      .scan_out(scan_out[TILE_SCAN_CHAINS*k +: TILE_SCAN_CHAINS])
    );
  end

  // the fabric chain is stitched after synthesis
  assign scan_out[SCAN_CHAINS-1] = 1'b0;

  // capture path
  logic [CAPTURE_WIDTH-1:0] capture_word;

  txdfe_capture_tree u_capture_tree (
    .clk(core_clk),
    .enable(capture_running),
    .scan_en(scan_en),
    .tile_words(capture_words),
    .word(capture_word)
  );

  txdfe_capture_memory u_capture_memory (
    .clk(core_clk),
    .rst_n(top_rst_n),
    .write_valid(memory_write_valid),
    .write_address(memory_write_address),
    .write_data(capture_word),
    .read_valid(memory_read_valid),
    .read_address(memory_read_address),
    .read_data(memory_read_data)
  );

  // DAC output registers
  txdfe_dac_output u_dac_output (
    .clk(core_clk),
    .rst_n(top_rst_n),
    .tile_codes(tile_codes),
    .dac_code(dac_code)
  );

endmodule
