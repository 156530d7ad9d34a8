// Matched filter

module mlsd_matched_filter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [95:0] coefficients,
  input  logic        read_valid,
  input  logic        read_swap,
  input  logic        read_zero_early,
  input  logic        read_zero_late,
  input  logic [1:0]  read_pair,
  input  logic [5:0]  read_channel,
  input  logic        read_restart,
  input  logic [47:0] read_word_0,
  input  logic [47:0] read_word_1,
  output logic        observation_valid,
  output logic [5:0]  observation_channel,
  output logic        observation_restart,
  output logic [15:0] observation_i,
  output logic [15:0] observation_q
);

  // Stage 2 holds the read words and presents the multiplier operands, stage 5 the
  // products, stage 6 the pair sums and stage 7 the finished sum.
  logic [7:3] stage_valid;
  logic [6:3] stage_first;
  logic [7:3] stage_last;
  logic [5:0] stage_channel [3:7];
  logic [7:3] stage_restart;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[6:3], read_valid};
    end
  end

  always_ff @(posedge clk) begin
    stage_first <= {stage_first[5:3], read_pair == 2'd0};
    stage_last <= {stage_last[6:3], read_pair == 2'd3};
    stage_restart <= {stage_restart[6:3], read_restart};
    stage_channel[3] <= read_channel;
    for (int stage = 4; stage <= 7; stage++) begin
      stage_channel[stage] <= stage_channel[stage - 1];
    end
  end

  // gate the datapath clock while no pair is in flight
  logic filter_enable;
  logic filter_clk;

  assign filter_enable = read_valid || (|stage_valid[6:3]);

  mlsd_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (filter_enable),
    .test_enable(scan_en),
    .gated_clk  (filter_clk)
  );

  // order the pair and clear positions older than the restart
  logic [47:0] early_word;
  logic [47:0] late_word;
  logic [23:0] early_first;
  logic [23:0] early_second;
  logic [23:0] late_first;
  logic [23:0] late_second;

  assign early_word = read_swap ? read_word_1 : read_word_0;
  assign late_word = read_swap ? read_word_0 : read_word_1;
  assign early_first = read_zero_early ? 24'd0 : early_word[23:0];
  assign early_second = read_zero_early ? 24'd0 : early_word[47:24];
  assign late_first = read_zero_late ? 24'd0 : late_word[23:0];
  assign late_second = read_zero_late ? 24'd0 : late_word[47:24];

  // Pre-add the samples that share a coefficient. Coefficient c[2j] takes the first
  // sample of the early position and the second of the late one, c[2j+1] the others.
  // The multipliers register their operands.
  logic signed [12:0] outer_i;
  logic signed [12:0] outer_q;
  logic signed [12:0] inner_i;
  logic signed [12:0] inner_q;
  logic signed [11:0] outer_coefficient;
  logic signed [11:0] inner_coefficient;

  assign outer_i = 13'(signed'(early_first[11:0])) + 13'(signed'(late_second[11:0]));
  assign outer_q = 13'(signed'(early_first[23:12])) + 13'(signed'(late_second[23:12]));
  assign inner_i = 13'(signed'(early_second[11:0])) + 13'(signed'(late_first[11:0]));
  assign inner_q = 13'(signed'(early_second[23:12])) + 13'(signed'(late_first[23:12]));
  assign outer_coefficient = coefficients[24*read_pair +: 12];
  assign inner_coefficient = coefficients[24*read_pair + 12 +: 12];

  // products
  logic signed [24:0] outer_product_i;
  logic signed [24:0] outer_product_q;
  logic signed [24:0] inner_product_i;
  logic signed [24:0] inner_product_q;

  mlsd_multiplier #(
    .A_WIDTH(13),
    .B_WIDTH(12)
  ) u_outer_i (
    .clk    (filter_clk),
    .a      (outer_i),
    .b      (outer_coefficient),
    .product(outer_product_i)
  );

  mlsd_multiplier #(
    .A_WIDTH(13),
    .B_WIDTH(12)
  ) u_outer_q (
    .clk    (filter_clk),
    .a      (outer_q),
    .b      (outer_coefficient),
    .product(outer_product_q)
  );

  mlsd_multiplier #(
    .A_WIDTH(13),
    .B_WIDTH(12)
  ) u_inner_i (
    .clk    (filter_clk),
    .a      (inner_i),
    .b      (inner_coefficient),
    .product(inner_product_i)
  );

  mlsd_multiplier #(
    .A_WIDTH(13),
    .B_WIDTH(12)
  ) u_inner_q (
    .clk    (filter_clk),
    .a      (inner_q),
    .b      (inner_coefficient),
    .product(inner_product_q)
  );

  // accumulate four pairs
  logic signed [25:0] pair_sum_i;
  logic signed [25:0] pair_sum_q;
  logic signed [27:0] sum_i;
  logic signed [27:0] sum_q;

  always_ff @(posedge filter_clk) begin
    pair_sum_i <= 26'(outer_product_i) + 26'(inner_product_i);
    pair_sum_q <= 26'(outer_product_q) + 26'(inner_product_q);
  end

  always_ff @(posedge filter_clk) begin
    if (stage_first[6]) begin
      sum_i <= 28'(pair_sum_i);
      sum_q <= 28'(pair_sum_q);
    end else begin
      sum_i <= sum_i + 28'(pair_sum_i);
      sum_q <= sum_q + 28'(pair_sum_q);
    end
  end

  // The sum of 16 products stays below 2^26 in magnitude, so sum >>> 13 always
  // fits in 16 bits and the saturation needs no logic.
  assign observation_valid = stage_valid[7] && stage_last[7];
  assign observation_channel = stage_channel[7];
  assign observation_restart = stage_restart[7];
  assign observation_i = {sum_i[27], sum_i[27:13]};
  assign observation_q = {sum_q[27], sum_q[27:13]};

endmodule
