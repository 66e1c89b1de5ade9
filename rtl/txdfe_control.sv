module txdfe_control
  import txdfe_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       fabric_ready,
  input  logic                       request,
  input  logic [15:2]                request_address,
  input  logic                       request_write,
  input  logic [23:0]                request_data,
  output logic                       acknowledge,
  output logic                       response_error,
  output logic [31:0]                response_data,
  output logic [1:0]                 start_level,
  input  logic                       underflow_event,
  input  logic                       frame_strobe,
  input  logic [TIMESTAMP_WIDTH-1:0] timestamp,
  output logic                       table_write,
  output logic [2:0]                 table_tile,
  output logic [CFG_ADDR_WIDTH-1:0]  table_address,
  output logic [CFG_DATA_WIDTH-1:0]  table_data,
  output logic                       swap_issue,
  output logic [CHAINS-1:0]          swap_mask,
  output logic [CHAINS-1:0]          capture_enable,
  output logic                       capture_running,
  output logic                       memory_write_valid,
  output logic [10:0]                memory_write_address,
  output logic                       memory_read_valid,
  output logic [11:0]                memory_read_address,
  input  logic [31:0]                memory_read_data
);

  typedef enum logic [2:0] {
    IDLE,
    EXECUTE,
    MEMORY,
    RETURN,
    DONE
  } state_t;

  state_t state;

  // request from the fabric, executed only on a rising edge seen after reset
  logic request_synced;
  logic request_previous;
  logic request_rise;

  txdfe_sync #(.RESET_VALUE(1'b1)) u_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(request),
    .q(request_synced)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      request_previous <= 1'b1;
    else
      request_previous <= request_synced;
  end

  assign request_rise = request_synced & !request_previous;

  // fields taken once the synchronized request has risen
  logic [15:2] address;
  logic        write;
  logic [23:0] data;

  always_ff @(posedge clk) begin
    if (state == IDLE && request_rise) begin
      address <= request_address;
      write <= request_write;
      data <= request_data;
    end
  end

  // decode
  logic select_id;
  logic select_config;
  logic select_stream;
  logic select_status;
  logic select_swap;
  logic select_capture;
  logic select_time;
  logic select_gain;
  logic select_level;
  logic select_memory;
  logic mapped;

  assign select_id = {address, 2'b00} == ADDR_ID;
  assign select_config = {address, 2'b00} == ADDR_CONFIG;
  assign select_stream = {address, 2'b00} == ADDR_STREAM;
  assign select_status = {address, 2'b00} == ADDR_STATUS;
  assign select_swap = {address, 2'b00} == ADDR_SWAP;
  assign select_capture = {address, 2'b00} == ADDR_CAPTURE;
  assign select_time = {address, 2'b00} == ADDR_CAPTURE_TIME;
  assign select_gain = address[15:12] == REGION_GAIN && !address[11] && {30'b0, address[7:6]} < TAPS;
  assign select_level = address[15:12] == REGION_LEVEL && !address[11];
  assign select_memory = address[15:14] == REGION_CAPTURE;
  assign mapped = select_id | select_config | select_stream | select_status | select_swap | select_capture | select_time | select_gain | select_level | select_memory;

  // swap and capture state
  logic                       swap_waiting;
  logic                       swap_trigger;
  logic [1:0]                 swap_travel;
  logic                       swap_pending;
  logic                       swap_cancellable;
  logic [CHAINS-1:0]          active_bank;
  logic [2:0]                 capture_chain;
  logic                       capture_trigger;
  logic                       capture_armed;
  logic                       capture_done;
  logic                       capture_busy;
  logic                       capture_disarmable;
  logic                       capture_start;
  logic [11:0]                capture_count;
  logic [TIMESTAMP_WIDTH-1:0] capture_time;
  logic                       underflow;

  assign swap_pending = swap_waiting | (|swap_travel);
  assign capture_busy = capture_armed | capture_running;

  // a strobe seen in the cycle of a cancel or disarm wins over it
  assign swap_cancellable = swap_waiting & swap_trigger & !frame_strobe;
  assign capture_disarmable = capture_armed & capture_trigger & !frame_strobe;

  // errors
  logic read_error;
  logic write_error;
  logic access_error;
  logic commit;

  assign read_error = !mapped | select_gain | select_level | (select_memory & capture_busy);
  assign write_error = !mapped | select_id | select_config | select_time | select_memory
    | (select_gain & swap_pending)
    | (select_swap & (data[9] ? !swap_cancellable : swap_pending))
    | (select_capture & (data[5] ? !capture_disarmable : capture_busy));
  assign access_error = write ? write_error : read_error;
  assign commit = state == EXECUTE && write && !access_error;

  // access sequence, with the acknowledge held until the request falls
  logic memory_read;

  assign memory_read = state == EXECUTE && !write && select_memory && !capture_busy;

  always_ff @(posedge clk) begin
    if (!rst_n || !fabric_ready) begin
      state <= IDLE;
      acknowledge <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (request_rise)
            state <= EXECUTE;
        end

        EXECUTE: begin
          if (memory_read) begin
            state <= MEMORY;
          end else begin
            state <= DONE;
            acknowledge <= 1'b1;
          end
        end

        MEMORY: begin
          state <= RETURN;
        end

        RETURN: begin
          state <= DONE;
          acknowledge <= 1'b1;
        end

        DONE: begin
          if (!request_synced) begin
            state <= IDLE;
            acknowledge <= 1'b0;
          end
        end

        default: begin
          state <= IDLE;
          acknowledge <= 1'b0;
        end
      endcase
    end
  end

  // response
  logic [31:0] register_value;

  assign register_value = ({32{select_id}} & ID_VALUE)
    | ({32{select_config}} & {30'b0, TAPS[1:0]})
    | ({32{select_stream}} & {30'b0, start_level})
    | ({32{select_status}} & {16'b0, active_bank, 3'b0, capture_done, capture_running, capture_armed, swap_pending, underflow})
    | ({32{select_swap}} & {15'b0, swap_pending, 7'b0, swap_trigger, swap_mask})
    | ({32{select_capture}} & {25'b0, capture_done, capture_running, capture_armed, capture_trigger, capture_chain})
    | ({32{select_time}} & {{(32-TIMESTAMP_WIDTH){1'b0}}, capture_time});

  always_ff @(posedge clk) begin
    if (state == EXECUTE) begin
      response_error <= access_error;
      response_data <= (write || access_error) ? 32'b0 : register_value;
    end else if (state == RETURN) begin
      response_data <= memory_read_data;
    end
  end

  // stream start level and underflow
  always_ff @(posedge clk) begin
    if (!rst_n)
      start_level <= 2'd1;
    else if (commit && select_stream)
      start_level <= (data[1:0] == 2'd0) ? 2'd1 : data[1:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      underflow <= 1'b0;
    else if (underflow_event)
      underflow <= 1'b1;
    else if (commit && select_status && data[0])
      underflow <= 1'b0;
  end

  // table writes to the broadcast register
  assign table_write = commit & (select_gain | select_level);
  assign table_tile = address[10:8];
  assign table_address = {select_level, address[7:2]};
  assign table_data = data[CFG_DATA_WIDTH-1:0];

  // bank swap
  logic swap_command;
  logic swap_cancel;

  assign swap_command = commit & select_swap & !data[9];
  assign swap_cancel = commit & select_swap & data[9];
  assign swap_issue = swap_waiting & (!swap_trigger | frame_strobe);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      swap_mask <= '0;
      swap_trigger <= 1'b0;
      swap_waiting <= 1'b0;
      swap_travel <= 2'b00;
      active_bank <= '0;
    end else begin
      if (swap_command) begin
        swap_mask <= data[CHAINS-1:0];
        swap_trigger <= data[8];
      end

      if (swap_command)
        swap_waiting <= 1'b1;
      else if (swap_issue || swap_cancel)
        swap_waiting <= 1'b0;

      // the tile registers the strobe and exchanges its banks one edge later
      swap_travel <= {swap_travel[0], swap_issue};

      if (swap_travel[1])
        active_bank <= active_bank ^ swap_mask;
    end
  end

  // capture
  logic capture_arm;
  logic capture_disarm;

  assign capture_arm = commit & select_capture & !data[5] & data[4];
  assign capture_disarm = commit & select_capture & data[5];
  assign capture_start = capture_armed & (!capture_trigger | frame_strobe);

  // the count starts at minus four because the tile's enable and capture registers and the three tree levels
  // lie between the start and the memory registers, which then take sample m while the count is m
  localparam logic [11:0] COUNT_START = 12'hFFC;
  localparam logic [11:0] COUNT_LAST_ENABLE = 12'(CAPTURE_SAMPLES - 1) + COUNT_START;
  localparam logic [11:0] COUNT_END = 12'(CAPTURE_SAMPLES);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_chain <= 3'd0;
      capture_trigger <= 1'b0;
      capture_armed <= 1'b0;
      capture_running <= 1'b0;
      capture_done <= 1'b0;
      capture_count <= 12'd0;
      capture_enable <= '0;
      capture_time <= '0;
    end else begin
      if (commit && select_capture && !data[5]) begin
        capture_chain <= data[2:0];
        capture_trigger <= data[3];
      end

      if (capture_arm)
        capture_armed <= 1'b1;
      else if (capture_start || capture_disarm)
        capture_armed <= 1'b0;

      if (capture_start)
        capture_running <= 1'b1;
      else if (capture_count == COUNT_END)
        capture_running <= 1'b0;

      if (capture_arm)
        capture_done <= 1'b0;
      else if (capture_running && capture_count == COUNT_END)
        capture_done <= 1'b1;

      if (capture_start)
        capture_count <= COUNT_START;
      else if (capture_running)
        capture_count <= capture_count + 12'd1;

      if (capture_start)
        capture_enable <= CHAINS'(1) << capture_chain;
      else if (capture_count == COUNT_LAST_ENABLE)
        capture_enable <= '0;

      if (capture_start)
        capture_time <= timestamp;
    end
  end

  // capture memory
  assign memory_write_valid = capture_running & !capture_count[11];
  assign memory_write_address = capture_count[10:0];
  assign memory_read_valid = memory_read;
  assign memory_read_address = address[13:2];

endmodule
