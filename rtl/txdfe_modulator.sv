module txdfe_modulator
  import txdfe_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic enable,
  input  logic [SAMPLE_WIDTH-1:0] sample,
  input  logic [LEVEL_WIDTH-1:0] level [LEVEL_ENTRIES],
  output logic [CODE_WIDTH-1:0] code
);

  localparam int HIGH_WIDTH = LOOP_WIDTH - STEP_SHIFT;
  localparam int LOW_RESIDUE = STEP_SHIFT - 2;
  localparam int FINE_WIDTH = STEP_SHIFT - LEVEL_SHIFT + 1;
  localparam int MAX_CODE = 2 ** CODE_WIDTH - 1;
  localparam logic signed [LOOP_WIDTH-1:0] OFFSET = LOOP_WIDTH'((1 << (STEP_SHIFT - 1)) + (int'(IDLE_CODE) << STEP_SHIFT));
  localparam logic signed [RESIDUE_WIDTH-1:0] RESIDUE_MAX = {1'b0, {(RESIDUE_WIDTH-1){1'b1}}};
  localparam logic signed [RESIDUE_WIDTH-1:0] RESIDUE_MIN = {1'b1, {(RESIDUE_WIDTH-1){1'b0}}};

  function automatic logic [CODE_WIDTH-1:0] code_of(input logic signed [HIGH_WIDTH-1:0] value);
    if (value < 0) begin
      return '0;
    end else if (int'(value) > MAX_CODE) begin
      return '1;
    end else begin
      return value[CODE_WIDTH-1:0];
    end
  endfunction

  // overload in steps, limited to -4 to 3 because any larger count
  // saturates the residue anyway
  function automatic logic signed [2:0] excess_of(input logic signed [HIGH_WIDTH-1:0] value);
    if (value < -4) begin
      return -3'sd4;
    end else if (value < 0) begin
      return 3'(value);
    end else if (int'(value) > MAX_CODE + 3) begin
      return 3'sd3;
    end else if (int'(value) > MAX_CODE) begin
      return 3'(value - MAX_CODE);
    end else begin
      return '0;
    end
  endfunction

  // the shaped register holds u(n) - 6e(n-2) + 4e(n-3) - e(n-4) plus the
  // rounding and code offsets, which leaves only 4e(n-1) inside the loop
  logic signed [LOOP_WIDTH-1:0] shaped;
  logic signed [RESIDUE_WIDTH-1:0] residue [3];

  // older error terms
  logic signed [LOOP_WIDTH-1:0] newest;
  logic signed [LOOP_WIDTH-1:0] middle;
  logic signed [LOOP_WIDTH-1:0] oldest;
  logic signed [LOOP_WIDTH-1:0] older;

  assign newest = enable ? LOOP_WIDTH'(residue[0]) : '0;
  assign middle = enable ? LOOP_WIDTH'(residue[1]) : '0;
  assign oldest = enable ? LOOP_WIDTH'(residue[2]) : '0;
  assign older = (middle <<< 2) - (newest <<< 3) + (newest <<< 1) - oldest;

  always_ff @(posedge clk) begin
    shaped <= LOOP_WIDTH'($signed(sample)) + OFFSET + older;
  end

  // loop, split at the step boundary
  logic [STEP_SHIFT:0] low;
  logic step_carry;
  logic signed [HIGH_WIDTH-1:0] high [2];
  logic [CODE_WIDTH-1:0] candidate_code [2];
  logic signed [2:0] candidate_excess [2];
  logic [LEVEL_WIDTH-1:0] candidate_level [2];

  assign low = {1'b0, shaped[STEP_SHIFT-1:0]} + {1'b0, residue[0][LOW_RESIDUE-1:0], 2'b00};
  assign step_carry = low[STEP_SHIFT];
  assign high[0] = $signed(shaped[LOOP_WIDTH-1:STEP_SHIFT]) + HIGH_WIDTH'($signed(residue[0][RESIDUE_WIDTH-1:LOW_RESIDUE]));
  assign high[1] = $signed(shaped[LOOP_WIDTH-1:STEP_SHIFT]) + HIGH_WIDTH'($signed(residue[0][RESIDUE_WIDTH-1:LOW_RESIDUE])) + HIGH_WIDTH'(1);

  // both candidate codes read the table while the low half adds. The reads
  // are one-hot AND-OR to keep synthesis from sharing them into a single
  // read behind the carry select.
  always_comb begin
    for (int candidate = 0; candidate < 2; candidate++) begin
      candidate_code[candidate] = code_of(high[candidate]);
      candidate_excess[candidate] = excess_of(high[candidate]);
      candidate_level[candidate] = '0;
      for (int entry = 0; entry < LEVEL_ENTRIES; entry++) begin
        candidate_level[candidate] |= level[entry] & {LEVEL_WIDTH{candidate_code[candidate] == CODE_WIDTH'(entry)}};
      end
    end
  end

  // select on the low carry
  logic [CODE_WIDTH-1:0] next_code;
  logic [LEVEL_WIDTH-1:0] next_level;
  logic signed [2:0] excess;

  assign next_code = step_carry ? candidate_code[1] : candidate_code[0];
  assign next_level = step_carry ? candidate_level[1] : candidate_level[0];
  assign excess = step_carry ? candidate_excess[1] : candidate_excess[0];

  // residue inside one step, z - 2048 - 8t(c)
  logic signed [FINE_WIDTH-1:0] fine;
  logic signed [STEP_SHIFT:0] error;

  assign fine = FINE_WIDTH'($signed({~low[STEP_SHIFT-1], low[STEP_SHIFT-2:LEVEL_SHIFT]})) - FINE_WIDTH'($signed(next_level));
  assign error = {fine, low[LEVEL_SHIFT-1:0]};

  // add the overload steps and saturate
  logic signed [3:0] steps;
  logic signed [RESIDUE_WIDTH-1:0] next_residue;

  assign steps = 4'(excess) - 4'(error[STEP_SHIFT]);

  always_comb begin
    if (steps > 1) begin
      next_residue = RESIDUE_MAX;
    end else if (steps < -2) begin
      next_residue = RESIDUE_MIN;
    end else begin
      next_residue = {steps[1:0], error[STEP_SHIFT-1:0]};
    end
  end

  // code and residues, cleared while the transmit enable is low
  always_ff @(posedge clk) begin
    if (!rst_n || !enable) begin
      code <= IDLE_CODE;
      residue[0] <= '0;
      residue[1] <= '0;
      residue[2] <= '0;
    end else begin
      code <= next_code;
      residue[0] <= next_residue;
      residue[1] <= residue[0];
      residue[2] <= residue[1];
    end
  end

endmodule
