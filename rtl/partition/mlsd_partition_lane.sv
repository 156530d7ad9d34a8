// Survivor lane

module mlsd_partition_lane
  import mlsd_partition_pkg::*;
#(
  parameter int LANE_MULTIPLIERS = 2,
  parameter int STATE = 0
) (
  input  logic                                          clk,
  input  logic                                          reset_n,
  input  logic signed [15:0]                            observation_i,
  input  logic signed [15:0]                            observation_q,
  input  logic                                          parity,
  input  logic [15:0]                                   noise_floor,
  input  logic signed [15:0]                            process_noise,
  input  logic [14:0]                                   initial_variance,
  input  logic [15:0]                                   initial_tap_i,
  input  logic [15:0]                                   initial_tap_q,
  input  logic                                          innovation_enable,
  input  logic [1:0]                                    square_enable,
  input  logic                                          compare_enable,
  input  logic                                          exchange_enable,
  input  logic                                          gain_enable,
  input  logic                                          divisor_enable,
  input  logic                                          normalize_enable,
  input  logic                                          reciprocal_capture,
  input  logic [LANE_MULTIPLIERS-1:0][SOURCES-1:0]      select_a,
  input  logic [LANE_MULTIPLIERS-1:0][SOURCES-1:0]      select_b,
  input  logic [MAX_COMBINERS-1:0]                      combine_enable,
  input  logic [MAX_COMBINERS-1:0]                      combine_negate,
  input  logic [ENTRIES-1:0]                            entry_write,
  input  logic [TAP_TERMS-1:0]                          tap_write,
  input  logic [COVARIANCE_TERMS-1:0]                   covariance_update,
  output logic [1:0][15:0]                              candidates,
  output logic [15:0]                                   metric,
  output logic                                          decision,
  input  logic                                          decision_in,
  input  logic [15:0]                                   metric_in,
  output logic [TAP_TERMS-1:0][15:0]                    taps_out,
  output logic [COVARIANCE_TERMS-1:0][15:0]             covariance_out,
  output logic [1:0][15:0]                              branch_i_out,
  output logic [1:0][15:0]                              branch_q_out,
  input  logic [1:0][TAP_TERMS-1:0][15:0]               predecessor_taps,
  input  logic [1:0][COVARIANCE_TERMS-1:0][15:0]        predecessor_covariance,
  input  logic [1:0][15:0]                              predecessor_innovation_i,
  input  logic [1:0][15:0]                              predecessor_innovation_q,
  output logic [16:0]                                   divisor,
  input  logic [14:0]                                   reciprocal,
  input  logic                                          load_initial,
  input  logic                                          load_copy,
  input  logic [3:0]                                    load_write,
  input  logic [31:0]                                   load_tap_word,
  input  logic [31:0]                                   load_covariance_word,
  input  logic                                          move_taps,
  input  logic                                          move_covariance,
  input  logic                                          capture_taps,
  input  logic                                          capture_covariance,
  input  logic [1:0]                                    store_word,
  output logic [31:0]                                   store_tap_word,
  output logic [31:0]                                   store_covariance_word
);

  localparam int MULTIPLIERS = LANE_MULTIPLIERS;
  localparam int COMBINERS = combiners(LANE_MULTIPLIERS);
  localparam logic BRANCH_BIT = STATE[1];
  localparam logic OLDER_BIT = STATE[0];
  localparam logic [TAP_TERMS-1:0][1:0] TAP_MULTIPLIER = tap_multipliers(LANE_MULTIPLIERS);
  localparam logic [COVARIANCE_TERMS-1:0][1:0] COVARIANCE_MULTIPLIER = covariance_multipliers(LANE_MULTIPLIERS);
  localparam logic [ENTRIES-1:0] ENTRY_COMBINER = entry_combiners(LANE_MULTIPLIERS);
  localparam bit SQUARE_HOLDS = combiner_holds(LANE_MULTIPLIERS, 0);
  localparam int SQUARE_FIRST = combiner_first(LANE_MULTIPLIERS, 0);
  localparam int SQUARE_SECOND = combiner_second(LANE_MULTIPLIERS, 0);

  function automatic logic [15:0] saturate(input logic signed [33:0] value);
    if (value > 34'sd32767) return 16'h7fff;
    if (value < -34'sd32768) return 16'h8000;
    return value[15:0];
  endfunction

  // Multiply by j^power, real and imaginary parts
  function automatic logic signed [17:0] rotate_real(input logic signed [16:0] real_part, input logic signed [16:0] imag_part, input logic [1:0] power);
    case (power)
      2'd0: return 18'(real_part);
      2'd1: return -18'(imag_part);
      2'd2: return -18'(real_part);
      default: return 18'(imag_part);
    endcase
  endfunction

  function automatic logic signed [17:0] rotate_imag(input logic signed [16:0] real_part, input logic signed [16:0] imag_part, input logic [1:0] power);
    case (power)
      2'd0: return 18'(imag_part);
      2'd1: return 18'(real_part);
      2'd2: return -18'(imag_part);
      default: return -18'(real_part);
    endcase
  endfunction

  // Working set
  logic [TAP_TERMS-1:0][15:0] taps;
  logic [15:0] path_metric;
  logic [COVARIANCE_TERMS-1:0][15:0] covariance;

  // Load and store buffers
  logic [3:0][31:0] load_tap;
  logic [3:0][31:0] load_covariance;
  logic [3:0][31:0] store_tap;
  logic [3:0][31:0] store_covariance;

  // Symbol datapath
  logic [1:0][15:0] branch_i;
  logic [1:0][15:0] branch_q;
  logic [1:0][15:0] candidate;
  logic decision_q;
  logic [5:0][15:0] gain;
  logic [16:0] divisor_q;
  logic [4:0] shift;
  logic [14:0] reciprocal_q;
  logic [GAIN_ENTRIES-1:0][15:0] gain_innovation;
  logic [COVARIANCE_TERMS-1:0][15:0] gain_gain;
  logic [COMBINERS-1:0][32:0] accumulator;
  logic [COMBINERS-1:0][15:0] scaled;
  logic [MULTIPLIERS-1:0][15:0] multiplicand;
  logic [MULTIPLIERS-1:0][15:0] multiplier_operand;
  logic [MULTIPLIERS-1:0][31:0] product;
  logic [MULTIPLIERS-1:0][31:0] held;
  logic [MULTIPLIERS-1:0][15:0] tap_delta;
  logic [MULTIPLIERS-1:0][15:0] tap_result;
  logic [MULTIPLIERS-1:0][15:0] covariance_result;
  logic [SOURCES-1:0][15:0] source_value;
  logic [1:0] unit_branch;
  logic [1:0] unit_older;
  logic [1:0] unit_decision;

  assign unit_branch = {BRANCH_BIT, parity};
  assign unit_older = {OLDER_BIT, ~parity};
  assign unit_decision = {decision_q, parity};

  assign candidates = candidate;
  assign metric = path_metric;
  assign decision = decision_q;
  assign taps_out = taps;
  assign covariance_out = covariance;
  assign branch_i_out = branch_i;
  assign branch_q_out = branch_q;
  assign divisor = divisor_q;
  assign store_tap_word = store_tap[store_word];
  assign store_covariance_word = store_covariance[store_word];

  // Predict the observation for both branch bits
  logic [1:0][15:0] innovation_i;
  logic [1:0][15:0] innovation_q;

  always_comb begin
    logic signed [19:0] tail_i;
    logic signed [19:0] tail_q;
    logic signed [19:0] head_i;
    logic signed [19:0] head_q;
    tail_i = 20'(rotate_real(17'(signed'(taps[2])), 17'(signed'(taps[3])), {BRANCH_BIT, ~parity}))
           + 20'(rotate_real(17'(signed'(taps[4])), 17'(signed'(taps[5])), {OLDER_BIT, parity}));
    tail_q = 20'(rotate_imag(17'(signed'(taps[2])), 17'(signed'(taps[3])), {BRANCH_BIT, ~parity}))
           + 20'(rotate_imag(17'(signed'(taps[4])), 17'(signed'(taps[5])), {OLDER_BIT, parity}));
    head_i = 20'(rotate_real(17'(signed'(taps[0])), 17'(signed'(taps[1])), {1'b0, parity}));
    head_q = 20'(rotate_imag(17'(signed'(taps[0])), 17'(signed'(taps[1])), {1'b0, parity}));
    innovation_i[0] = saturate(34'(observation_i) - 34'(tail_i) - 34'(head_i));
    innovation_q[0] = saturate(34'(observation_q) - 34'(tail_q) - 34'(head_q));
    innovation_i[1] = saturate(34'(observation_i) - 34'(tail_i) + 34'(head_i));
    innovation_q[1] = saturate(34'(observation_q) - 34'(tail_q) + 34'(head_q));
  end

  // Form branch metric and candidate from the two squares
  logic [31:0] square_first;
  logic [31:0] square_second;
  logic [15:0] candidate_next;

  assign square_first = SQUARE_HOLDS ? held[SQUARE_FIRST] : product[SQUARE_FIRST];
  assign square_second = product[SQUARE_SECOND];

  always_comb begin
    logic [23:0] low_sum;
    logic [25:0] unsaturated;
    logic overflow;
    low_sum = {1'b0, square_first[22:0]} + {1'b0, square_second[22:0]};
    overflow = (|square_first[31:23]) | (|square_second[31:23]) | low_sum[23];
    unsaturated = square_first[25:0] + square_second[25:0] + {path_metric, 10'd0};
    candidate_next = overflow ? path_metric + 16'd8191 : unsaturated[25:10];
  end

  // Form P v for the regressor of this state
  logic [5:0][15:0] gain_next;

  always_comb begin
    logic [2:0][1:0] conjugate;
    logic signed [16:0] entry_real;
    logic signed [16:0] entry_imag;
    logic signed [19:0] sum_i;
    logic signed [19:0] sum_q;
    conjugate[0] = -unit_branch;
    conjugate[1] = -unit_older;
    conjugate[2] = -unit_decision;
    for (int row = 0; row < TAPS; row++) begin
      sum_i = '0;
      sum_q = '0;
      for (int column = 0; column < TAPS; column++) begin
        if (row == column) begin
          entry_real = 17'(signed'(covariance[row]));
          entry_imag = '0;
        end else begin
          entry_real = 17'(signed'(covariance[2 * (row + column) + 1]));
          entry_imag = 17'(signed'(covariance[2 * (row + column) + 2]));
          if (row > column) entry_imag = -entry_imag;
        end
        sum_i = sum_i + 20'(rotate_real(entry_real, entry_imag, conjugate[column]));
        sum_q = sum_q + 20'(rotate_imag(entry_real, entry_imag, conjugate[column]));
      end
      gain_next[2*row] = saturate(34'(sum_i));
      gain_next[2*row+1] = saturate(34'(sum_q));
    end
  end

  // Form S from the gains
  logic [16:0] divisor_next;

  always_comb begin
    logic signed [19:0] raw;
    raw = 20'(rotate_real(17'(signed'(gain[0])), 17'(signed'(gain[1])), unit_branch))
        + 20'(rotate_real(17'(signed'(gain[2])), 17'(signed'(gain[3])), unit_older))
        + 20'(rotate_real(17'(signed'(gain[4])), 17'(signed'(gain[5])), unit_decision));
    divisor_next = (raw[19] ? 17'd0 : raw[16:0]) + 17'(noise_floor);
  end

  // Find the leading one of S
  logic [4:0] shift_next;

  always_comb begin
    shift_next = '0;
    for (int position = 0; position < 17; position++)
      if (divisor_q[position]) shift_next = 5'(position);
  end

  // Gather operand sources
  logic [15:0] reciprocal_operand;

  assign reciprocal_operand = {1'b0, reciprocal_capture ? reciprocal : reciprocal_q};

  always_comb begin
    source_value[SOURCE_INNOVATION_I] = branch_i[0];
    source_value[SOURCE_INNOVATION_Q] = branch_q[0];
    source_value[SOURCE_BRANCH_I] = branch_i[1];
    source_value[SOURCE_BRANCH_Q] = branch_q[1];
    for (int term = 0; term < 6; term++)
      source_value[SOURCE_GAIN + term] = gain[term];
    for (int term = 0; term < GAIN_ENTRIES; term++)
      source_value[SOURCE_GAIN_INNOVATION + term] = gain_innovation[term];
    for (int term = 0; term < COVARIANCE_TERMS; term++)
      source_value[SOURCE_GAIN_GAIN + term] = gain_gain[term];
    source_value[SOURCE_RECIPROCAL] = reciprocal_operand;
  end

  // Multipliers with their operand selection
  for (genvar multiplier = 0; multiplier < MULTIPLIERS; multiplier++) begin : g_multiplier
    logic [SOURCES-1:0][15:0] terms_a;
    logic [SOURCES-1:0][15:0] terms_b;

    for (genvar source = 0; source < SOURCES; source++) begin : g_source
      localparam bit USES_A = uses_source(LANE_MULTIPLIERS, multiplier, source, 1'b0);
      localparam bit USES_B = uses_source(LANE_MULTIPLIERS, multiplier, source, 1'b1);

      if (USES_A) begin : g_a
        assign terms_a[source] = select_a[multiplier][source] ? source_value[source] : 16'd0;
      end else begin : g_no_a
        assign terms_a[source] = 16'd0;
      end
      if (USES_B) begin : g_b
        assign terms_b[source] = select_b[multiplier][source] ? source_value[source] : 16'd0;
      end else begin : g_no_b
        assign terms_b[source] = 16'd0;
      end
    end

    always_comb begin
      multiplicand[multiplier] = '0;
      multiplier_operand[multiplier] = '0;
      for (int source = 0; source < SOURCES; source++) begin
        multiplicand[multiplier] = multiplicand[multiplier] | terms_a[source];
        multiplier_operand[multiplier] = multiplier_operand[multiplier] | terms_b[source];
      end
    end

    mlsd_multiplier #(
      .A_WIDTH(16),
      .B_WIDTH(16)
    ) u_multiplier (
      .clk    (clk),
      .a      (multiplicand[multiplier]),
      .b      (multiplier_operand[multiplier]),
      .product(product[multiplier])
    );

    localparam bit HOLDS = multiplier_holds(LANE_MULTIPLIERS, multiplier);

    if (HOLDS) begin : g_held
      always_ff @(posedge clk) begin
        held[multiplier] <= product[multiplier];
      end
    end else begin : g_not_held
      assign held[multiplier] = '0;
    end

    // Keep the scaled tap product for the add in the next cycle
    always_ff @(posedge clk) begin
      tap_delta[multiplier] <= product[multiplier][30:15];
    end

    // Update one tap from this multiplier
    always_comb begin
      logic [15:0] current;
      current = '0;
      for (int term = 0; term < TAP_TERMS; term++)
        if (TAP_MULTIPLIER[term] == 2'(multiplier) && tap_write[term])
          current = current | taps[term];
      tap_result[multiplier] = saturate(34'(signed'(current)) + 34'(signed'(tap_delta[multiplier])));
    end

    // Update one covariance entry from this multiplier
    always_comb begin
      logic [15:0] current;
      logic diagonal;
      logic signed [17:0] total;
      current = '0;
      diagonal = 1'b0;
      for (int term = 0; term < COVARIANCE_TERMS; term++)
        if (COVARIANCE_MULTIPLIER[term] == 2'(multiplier) && covariance_update[term]) begin
          current = current | covariance[term];
          diagonal = diagonal | (term < TAPS);
        end
      total = 18'(signed'(current)) - 18'(signed'(product[multiplier][30:15])) + (diagonal ? 18'(process_noise) : 18'sd0);
      if (diagonal)
        covariance_result[multiplier] = total[17] ? 16'd0 : (total > 18'sd32767 ? 16'h7fff : total[15:0]);
      else
        covariance_result[multiplier] = saturate(34'(total));
    end
  end

  // Pair combiners and their shift by n
  for (genvar combiner = 0; combiner < COMBINERS; combiner++) begin : g_combiner
    logic signed [32:0] first;
    logic signed [32:0] second;
    logic signed [32:0] shifted;

    localparam bit HOLDS = combiner_holds(LANE_MULTIPLIERS, combiner);
    localparam int FIRST = combiner_first(LANE_MULTIPLIERS, combiner);
    localparam int SECOND = combiner_second(LANE_MULTIPLIERS, combiner);

    assign first = 33'(signed'(HOLDS ? held[FIRST] : product[FIRST]));
    assign second = 33'(signed'(product[SECOND]));

    always_ff @(posedge clk) begin
      if (combine_enable[combiner]) begin
        accumulator[combiner] <= combine_negate[combiner] ? first - second : first + second;
      end
    end

    assign shifted = signed'(accumulator[combiner]) >>> shift;
    assign scaled[combiner] = saturate(34'(shifted));
  end

  // Symbol registers
  always_ff @(posedge clk) begin
    if (innovation_enable) begin
      branch_i <= innovation_i;
      branch_q <= innovation_q;
    end else if (exchange_enable) begin
      branch_i[0] <= decision_q ? predecessor_innovation_i[1] : predecessor_innovation_i[0];
      branch_q[0] <= decision_q ? predecessor_innovation_q[1] : predecessor_innovation_q[0];
    end
    for (int branch = 0; branch < 2; branch++)
      if (square_enable[branch]) candidate[branch] <= candidate_next;
    if (compare_enable) decision_q <= decision_in;
    if (gain_enable) gain <= gain_next;
    if (divisor_enable) divisor_q <= divisor_next;
    if (normalize_enable) shift <= shift_next;
    if (reciprocal_capture) reciprocal_q <= reciprocal;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (entry_write[entry]) begin
        if (entry < GAIN_ENTRIES)
          gain_innovation[entry] <= scaled[ENTRY_COMBINER[entry]];
        else
          gain_gain[entry - GAIN_ENTRIES] <= scaled[ENTRY_COMBINER[entry]];
      end
    end
  end

  // Working set
  always_ff @(posedge clk) begin
    if (compare_enable)
      path_metric <= metric_in;
    else if (move_taps)
      path_metric <= load_tap[3][15:0];
    for (int term = 0; term < TAP_TERMS; term++) begin
      if (exchange_enable)
        taps[term] <= decision_q ? predecessor_taps[1][term] : predecessor_taps[0][term];
      else if (tap_write[term])
        taps[term] <= tap_result[TAP_MULTIPLIER[term]];
      else if (move_taps)
        taps[term] <= load_tap[term / 2][16 * (term % 2) +: 16];
    end
    for (int term = 0; term < COVARIANCE_TERMS; term++) begin
      if (exchange_enable)
        covariance[term] <= decision_q ? predecessor_covariance[1][term] : predecessor_covariance[0][term];
      else if (covariance_update[term])
        covariance[term] <= covariance_result[COVARIANCE_MULTIPLIER[term]];
      else if (move_covariance)
        covariance[term] <= (term == 0) ? load_tap[3][31:16] : load_covariance[(term - 1) / 2][16 * ((term - 1) % 2) +: 16];
    end
  end

  // Load buffer
  always_ff @(posedge clk) begin
    if (load_initial) begin
      load_tap[0] <= '0;
      load_tap[1] <= {initial_tap_q, initial_tap_i};
      load_tap[2] <= '0;
      load_tap[3] <= {1'b0, initial_variance, 16'd0};
      load_covariance[0] <= {1'b0, initial_variance, 1'b0, initial_variance};
      load_covariance[1] <= '0;
      load_covariance[2] <= '0;
      load_covariance[3] <= '0;
    end else if (load_copy) begin
      load_tap <= store_tap;
      load_covariance <= store_covariance;
    end else begin
      for (int word = 0; word < 4; word++) begin
        if (load_write[word]) begin
          load_tap[word] <= load_tap_word;
          load_covariance[word] <= load_covariance_word;
        end
      end
    end
  end

  // Store buffer
  always_ff @(posedge clk) begin
    if (capture_taps) begin
      for (int word = 0; word < 3; word++)
        store_tap[word] <= {taps[2*word+1], taps[2*word]};
      store_tap[3][15:0] <= path_metric;
    end
    if (capture_covariance) begin
      store_tap[3][31:16] <= covariance[0];
      for (int word = 0; word < 4; word++)
        store_covariance[word] <= {covariance[2*word+2], covariance[2*word+1]};
    end
  end

  // Track pending tap and covariance writes of the last symbol
  logic [TAP_TERMS-1:0] taps_pending;
  logic [COVARIANCE_TERMS-1:0] covariance_pending;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      taps_pending <= '0;
      covariance_pending <= '0;
    end else begin
      if (exchange_enable) begin
        taps_pending <= '1;
        covariance_pending <= '1;
      end else begin
        taps_pending <= taps_pending & ~tap_write;
        covariance_pending <= covariance_pending & ~covariance_update;
      end
    end
  end

  // R4: bypassed taps are written before the next symbol reads them
  always_ff @(posedge clk) begin
    if (reset_n && (innovation_enable || move_taps)) begin
      taps_written: assert (taps_pending == '0);
    end
  end

  // R7: every covariance update lands before the next exchange reads it
  always_ff @(posedge clk) begin
    if (reset_n && (exchange_enable || move_covariance)) begin
      covariance_written: assert (covariance_pending == '0);
    end
  end

endmodule
