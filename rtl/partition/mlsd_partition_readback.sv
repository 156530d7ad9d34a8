// Channel estimate readback

module mlsd_partition_readback
  import mlsd_partition_pkg::*;
#(
  parameter int LANE_MULTIPLIERS = 2
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic [5:0]  slot_cycle,
  input  logic        request,
  input  logic [3:0]  request_channel,
  output logic        busy,
  output logic        read_enable,
  output logic [7:0]  read_address,
  input  logic [31:0] read_word,
  output logic        done,
  output logic [95:0] taps
);

  localparam int SYMBOL_CYCLES = symbol_cycles(LANE_MULTIPLIERS);
  localparam int LAST_START_CYCLE = SYMBOL_CYCLES + COVARIANCE_MOVE_CYCLE + 1 - READBACK_PORT_CYCLES;

  logic pending;
  logic active;
  logic [3:0] step;
  logic [3:0] channel;
  logic [LANES-1:0][15:0] metrics;
  logic [1:0] best;
  logic start;

  // Start only where all ten port cycles fit between the loads and the next stores
  assign start = pending && !active && slot_cycle >= 6'(READBACK_FIRST_CYCLE) && slot_cycle <= 6'(LAST_START_CYCLE);
  assign busy = pending || active;

  // Four path metrics, then the three taps of the best state
  always_comb begin
    read_enable = 1'b0;
    read_address = {channel, 4'd0};
    if (start) begin
      read_enable = 1'b1;
      read_address = {channel, 2'd0, 2'd3};
    end else if (active && step <= 4'd3) begin
      read_enable = 1'b1;
      read_address = {channel, step[1:0], 2'd3};
    end else if (active && step >= 4'd7 && step <= 4'd9) begin
      read_enable = 1'b1;
      read_address = {channel, best, 2'(step - 4'd7)};
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      pending <= 1'b0;
      active <= 1'b0;
      step <= '0;
      done <= 1'b0;
    end else begin
      done <= active && step == 4'd11;
      if (request) pending <= 1'b1;
      if (start) begin
        pending <= 1'b0;
        active <= 1'b1;
        step <= 4'd1;
      end else if (active) begin
        step <= step + 4'd1;
        if (step == 4'd11) active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (request) channel <= request_channel;
    if (active && step >= 4'd2 && step <= 4'd5) metrics[step[1:0] - 2'd2] <= read_word[15:0];
    if (active && step == 4'd6) best <= tournament(metrics);
    for (int word = 0; word < 3; word++)
      if (active && step == 4'(9 + word)) taps[32*word +: 32] <= read_word;
  end

endmodule
