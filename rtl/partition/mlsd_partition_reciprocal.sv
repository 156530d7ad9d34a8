// Shared reciprocal unit

module mlsd_partition_reciprocal
  import mlsd_partition_pkg::*;
(
  input  logic                   clk,
  input  logic [LANES-1:0]       select,
  input  logic [LANES-1:0][16:0] divisors,
  output logic [14:0]            reciprocal
);

  localparam logic [63:0][14:0] SEED_TABLE = seed_table();

  logic [16:0] divisor;
  logic [4:0] leading;
  logic [15:0] mantissa;
  logic [14:0] seed;
  logic [2:0][14:0] seed_stage;
  logic signed [32:0] estimate;
  logic [16:0] correction;
  logic signed [33:0] refined;

  // Take the lane's S and find its leading one
  always_ff @(posedge clk) begin
    logic [16:0] selected;
    logic [4:0] position_found;
    selected = '0;
    for (int lane = 0; lane < LANES; lane++)
      if (select[lane]) selected = selected | divisors[lane];
    position_found = '0;
    for (int position = 0; position < 17; position++)
      if (selected[position]) position_found = 5'(position);
    divisor <= selected;
    leading <= position_found;
  end

  // Normalize S into [2^15, 2^16) and look up the seed ahead of the multiplier's input register
  assign mantissa = leading[4] ? divisor[16:1] : divisor[15:0] << (4'd15 - leading[3:0]);
  assign seed = SEED_TABLE[mantissa[14:9]];

  // Stage only the low 14 bits, because every seed lies in [2^14, 2^15)
  for (genvar stage = 0; stage < 3; stage++) begin : g_seed_top
    assign seed_stage[stage][14] = 1'b1;
  end

  always_ff @(posedge clk) begin
    seed_stage[0][13:0] <= seed[13:0];
    seed_stage[1][13:0] <= seed_stage[0][13:0];
    seed_stage[2][13:0] <= seed_stage[1][13:0];
  end

  // t = m r0
  mlsd_multiplier #(
    .A_WIDTH(17),
    .B_WIDTH(16),
    .B_ONES (16'h4000)
  ) u_estimate (
    .clk    (clk),
    .a      ({1'b0, mantissa}),
    .b      ({1'b0, seed}),
    .product(estimate)
  );

  // u = max(2^31 - t, 0) >> 15
  always_comb begin
    logic signed [33:0] remainder;
    remainder = 34'sh080000000 - 34'(estimate);
    correction = remainder[33] ? 17'd0 : remainder[31:15];
  end

  // r = min((r0 u) >> 15, 32767)
  mlsd_multiplier #(
    .A_WIDTH(16),
    .B_WIDTH(18),
    .A_ONES (16'h4000)
  ) u_refine (
    .clk    (clk),
    .a      ({1'b0, seed_stage[2]}),
    .b      ({1'b0, correction}),
    .product(refined)
  );

  assign reciprocal = (|refined[33:30]) ? 15'h7fff : refined[29:15];

endmodule
