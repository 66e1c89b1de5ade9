module txdfe_capture_memory
  import txdfe_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     write_valid,
  input  logic [10:0]              write_address,
  input  logic [CAPTURE_WIDTH-1:0] write_data,
  input  logic                     read_valid,
  input  logic [11:0]              read_address,
  output logic [31:0]              read_data
);

  // memory input registers, shared by capture writes and firmware reads
  logic [SRAM_COUNT-1:0]      select;
  logic                       write_enable;
  logic [SRAM_ADDR_WIDTH-1:0] address;
  logic [2:0]                 read_bank;
  logic                       read_half;

  always_ff @(posedge clk) begin
    if (!rst_n)
      select <= '0;
    else if (write_valid)
      select <= SRAM_COUNT'(1) << write_address[10:8];
    else if (read_valid)
      select <= SRAM_COUNT'(1) << read_address[11:9];
    else
      select <= '0;
  end

  always_ff @(posedge clk) begin
    write_enable <= write_valid;
    address <= write_valid ? write_address[7:0] : read_address[8:1];
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      read_bank <= read_address[11:9];
      read_half <= read_address[0];
    end
  end

  // macros
  logic [CAPTURE_WIDTH-1:0] read_word [SRAM_COUNT];

  for (genvar n = 0; n < SRAM_COUNT; n++) begin : g_sram
    fakeram_256x64 u_sram (
      .clk(clk),
      .ce_in(select[n]),
      .we_in(write_enable),
      .addr_in(address),
      .wd_in(write_data),
      .rd_out(read_word[n])
    );
  end

  // the word is valid for one cycle after the read
  assign read_data = read_half ? read_word[read_bank][63:32] : read_word[read_bank][31:0];

endmodule
