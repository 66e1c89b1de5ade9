module txdfe_ahb_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_ready,
  input  logic        hsel,
  input  logic [15:2] haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [23:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic        request,
  output logic [15:2] request_address,
  output logic        request_write,
  output logic [23:0] request_data,
  input  logic        acknowledge,
  input  logic        response_error,
  input  logic [31:0] response_data
);

  typedef enum logic [1:0] {
    IDLE,
    DATA,
    HANDSHAKE,
    ERROR
  } state_t;

  state_t state;
  logic   acknowledge_synced;
  logic   address_phase;

  // a stale acknowledge from before a fabric reset must be seen low before the next request
  txdfe_sync #(.RESET_VALUE(1'b1)) u_acknowledge_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(acknowledge),
    .q(acknowledge_synced)
  );

  assign address_phase = hsel & hready & htrans[1];

  // transfer fields, held while the request is up
  always_ff @(posedge clk) begin
    if (state == IDLE && address_phase) begin
      request_address <= haddr;
      request_write <= hwrite;
    end
  end

  always_ff @(posedge clk) begin
    if (state == DATA)
      request_data <= hwdata;
  end

  // transfer state, four-phase request and response
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      request <= 1'b0;
      hreadyout <= 1'b1;
      hresp <= 1'b0;
      hrdata <= '0;
    end else begin
      case (state)
        IDLE: begin
          hresp <= 1'b0;
          hrdata <= '0;
          if (address_phase) begin
            hreadyout <= 1'b0;
            if (hsize != 3'b010 || !core_ready) begin
              hresp <= 1'b1;
              state <= ERROR;
            end else begin
              state <= DATA;
            end
          end
        end

        DATA: begin
          state <= HANDSHAKE;
        end

        HANDSHAKE: begin
          if (!core_ready) begin
            request <= 1'b0;
            hresp <= 1'b1;
            state <= ERROR;
          end else if (!request) begin
            request <= !acknowledge_synced;
          end else if (acknowledge_synced) begin
            request <= 1'b0;
            if (response_error) begin
              hresp <= 1'b1;
              state <= ERROR;
            end else begin
              hreadyout <= 1'b1;
              hrdata <= response_data;
              state <= IDLE;
            end
          end
        end

        ERROR: begin
          hreadyout <= 1'b1;
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
