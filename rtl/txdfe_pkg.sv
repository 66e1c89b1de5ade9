package txdfe_pkg;

  // sizing
  parameter int TAPS = 3;
  parameter int CHAINS = 8;

  // sample and code words
  parameter int SAMPLE_WIDTH = 16;
  parameter int CODE_WIDTH = 5;
  parameter logic [4:0] IDLE_CODE = 5'd16;

  // predistorter
  parameter int GAIN_ENTRIES = 16;
  parameter int GAIN_WIDTH = 12;
  parameter int GAIN_FRACTION = 10;
  parameter int INDEX_WIDTH = 4;

  // modulator
  parameter int LEVEL_ENTRIES = 32;
  parameter int LEVEL_WIDTH = 8;
  parameter int LEVEL_SHIFT = 3;
  parameter int STEP_SHIFT = 12;
  parameter int RESIDUE_WIDTH = 14;
  parameter int LOOP_WIDTH = 19;

  // configuration bus to the tiles
  parameter int CFG_ADDR_WIDTH = 7;
  parameter int CFG_DATA_WIDTH = 24;

  // capture
  parameter int CAPTURE_WIDTH = 64;
  parameter int CAPTURE_SAMPLES = 2048;
  parameter int SRAM_COUNT = 8;
  parameter int SRAM_DEPTH = 256;
  parameter int SRAM_ADDR_WIDTH = 8;

  // stream
  parameter int FIFO_DEPTH = 4;
  parameter int SYNC_WIDTH = 24;
  parameter int TIMESTAMP_WIDTH = 15;

  // scan
  parameter int TILE_SCAN_CHAINS = 2;
  parameter int SCAN_CHAINS = 17;

  // register map (byte addresses)
  parameter logic [15:0] ADDR_ID = 16'h0000;
  parameter logic [15:0] ADDR_CONFIG = 16'h0004;
  parameter logic [15:0] ADDR_STREAM = 16'h0008;
  parameter logic [15:0] ADDR_STATUS = 16'h000C;
  parameter logic [15:0] ADDR_SWAP = 16'h0010;
  parameter logic [15:0] ADDR_CAPTURE = 16'h0014;
  parameter logic [15:0] ADDR_CAPTURE_TIME = 16'h0018;
  parameter logic [3:0] REGION_GAIN = 4'h1;
  parameter logic [3:0] REGION_LEVEL = 4'h2;
  parameter logic [1:0] REGION_CAPTURE = 2'b10;

  parameter logic [31:0] ID_VALUE = 32'h5458_4446;

endpackage
