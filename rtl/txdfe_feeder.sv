module txdfe_feeder
  import txdfe_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           core_synced_n,
  input  logic                           scan_en,
  input  logic [CHAINS*2*SAMPLE_WIDTH-1:0] s_axis_tdata,
  input  logic                           s_axis_tvalid,
  input  logic                           s_axis_tlast,
  output logic                           s_axis_tready,
  input  logic [1:0]                     start_level,
  output logic                           underflow,
  output logic [CHAINS-1:0]              tile_valid,
  output logic [CHAINS*2*SAMPLE_WIDTH-1:0] tile_data
);

  localparam int SLOT = 2 * SAMPLE_WIDTH;

  // the start rule keeps at most three entries stored, so the FIFOs never fill and TREADY only follows reset
  always_ff @(posedge clk) begin
    s_axis_tready <= rst_n & core_synced_n;
  end

  // input register at the pins
  logic [CHAINS*SLOT-1:0] beat_data;
  logic                   beat_last;
  logic                   beat_valid;

  always_ff @(posedge clk) begin
    beat_data <= s_axis_tdata;
    beat_last <= s_axis_tlast;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      beat_valid <= 1'b0;
    else
      beat_valid <= s_axis_tvalid & s_axis_tready;
  end

  // shared FIFO control
  logic [1:0]            write_pointer;
  logic [1:0]            read_pointer;
  logic [1:0]            count;
  logic [FIFO_DEPTH-1:0] entry_write;
  logic [FIFO_DEPTH-1:0] entry_last;
  logic [1:0]            entry_age [FIFO_DEPTH];
  logic                  run;
  logic                  empty;
  logic                  oldest_due;
  logic                  start;
  logic                  pop_cycle;
  logic                  pop;
  logic                  read_valid;

  assign empty = count == 2'd0;
  assign oldest_due = !empty & (entry_age[read_pointer] >= start_level - 2'd1);
  assign start = !run & ((count >= start_level) | oldest_due | (|entry_last));
  assign pop_cycle = run | start;
  assign pop = pop_cycle & !empty;

  for (genvar j = 0; j < FIFO_DEPTH; j++) begin : g_control
    assign entry_write[j] = beat_valid & (write_pointer == j);

    // wait of each entry in cycles, saturated at the largest start level less one
    always_ff @(posedge clk) begin
      if (!rst_n)
        entry_age[j] <= 2'd0;
      else if (entry_write[j])
        entry_age[j] <= 2'd0;
      else if (!entry_age[j][1])
        entry_age[j] <= entry_age[j] + 2'd1;
    end

    always_ff @(posedge clk) begin
      if (!rst_n)
        entry_last[j] <= 1'b0;
      else if (entry_write[j])
        entry_last[j] <= beat_last;
      else if (pop && read_pointer == j)
        entry_last[j] <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      count <= 2'd0;
      run <= 1'b0;
      read_valid <= 1'b0;
      underflow <= 1'b0;
    end else begin
      write_pointer <= write_pointer + {1'b0, beat_valid};
      read_pointer <= read_pointer + {1'b0, pop};
      count <= count + {1'b0, beat_valid} - {1'b0, pop};
      run <= pop_cycle & !(pop & entry_last[read_pointer]);
      read_valid <= pop;
      underflow <= pop_cycle & empty;
    end
  end

  // entries, read register and transport register of each chain
  for (genvar k = 0; k < CHAINS; k++) begin : g_chain
    logic [SLOT-1:0] entry [FIFO_DEPTH];
    logic            read_clk;
    logic [SLOT-1:0] read_data;
    logic [SLOT-1:0] transport_data;
    logic            transport_valid;

    for (genvar j = 0; j < FIFO_DEPTH; j++) begin : g_entry
      logic            entry_clk;
      logic [SLOT-1:0] stored;

      txdfe_clock_gate u_gate (
        .clk(clk),
        .enable(entry_write[j]),
        .scan_en(scan_en),
        .gated_clk(entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        stored <= beat_data[SLOT*k +: SLOT];
      end

      assign entry[j] = stored;
    end

    // the read register holds its sample between pops, and the tile takes a zero sample while the valid flag is low
    txdfe_clock_gate u_read_gate (
      .clk(clk),
      .enable(pop),
      .scan_en(scan_en),
      .gated_clk(read_clk)
    );

    always_ff @(posedge read_clk) begin
      read_data <= entry[read_pointer];
    end

    always_ff @(posedge clk) begin
      transport_data <= read_data;
    end

    (* keep *) always_ff @(posedge clk) begin
      if (!rst_n)
        transport_valid <= 1'b0;
      else
        transport_valid <= read_valid;
    end

    assign tile_data[SLOT*k +: SLOT] = transport_data;
    assign tile_valid[k] = transport_valid;
  end

endmodule
