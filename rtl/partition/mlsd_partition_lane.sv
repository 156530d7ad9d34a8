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
  input  logic                                          symbol_start,
  input  logic                                          next_parity,
  input  logic [15:0]                                   noise_floor,
  input  logic signed [15:0]                            process_noise,
  input  logic [1:0]                                    square_enable,
  input  logic                                          compare_enable,
  input  logic                                          exchange_early,
  input  logic                                          gain_early,
  input  logic                                          divisor_enable,
  input  logic                                          normalize_enable,
  input  logic                                          reciprocal_capture,
  input  logic [LANE_MULTIPLIERS-1:0][SOURCES-1:0]      select_a,
  input  logic [LANE_MULTIPLIERS-1:0][SOURCES-1:0]      select_b,
  input  logic [MAX_COMBINERS-1:0]                      combine_negate_early,
  input  logic [ENTRIES-1:0]                            entry_write,
  input  logic [TAP_TERMS-1:0]                          tap_prepare_early,
  input  logic [TAP_TERMS-1:0]                          tap_write_early,
  input  logic [COVARIANCE_TERMS-1:0]                   covariance_prepare_early,
  input  logic [COVARIANCE_TERMS-1:0]                   covariance_update_early,
  output logic [TAP_TERMS-1:0]                          tap_write,
  output logic [COVARIANCE_TERMS-1:0]                   covariance_update,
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
  input  logic [3:0]                                    load_write_early,
  input  logic [31:0]                                   load_tap_word,
  input  logic [31:0]                                   load_covariance_word,
  input  logic                                          move_taps_early,
  input  logic                                          move_covariance_early,
  input  logic                                          capture_taps_early,
  input  logic                                          capture_covariance_early,
  input  logic [1:0]                                    store_word_early,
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

  // Limit to 16 bits by testing the bits above bit 15
  function automatic logic [15:0] saturate(input logic [33:0] value);
    if (!value[33] && |value[32:15]) return 16'h7fff;
    if (value[33] && !(&value[32:15])) return 16'h8000;
    return value[15:0];
  endfunction

  // Keep the sign and the low 16 bits of a 19-bit sum, for a limit applied after the register
  function automatic logic [16:0] unlimited(input logic [18:0] value);
    return {value[18], value[15:0]};
  endfunction

  function automatic logic overflows(input logic [18:0] value);
    return value[17:15] != {3{value[18]}};
  endfunction

  // Limit a registered sum to 16 bits, a byte at a time under its own copy of the overflow flag
  function automatic logic [15:0] limit(input logic [16:0] value, input logic [1:0] overflow);
    logic [15:0] extreme;
    extreme = {value[16], {15{!value[16]}}};
    return {overflow[1] ? extreme[15:8] : value[15:8], overflow[0] ? extreme[7:0] : value[7:0]};
  endfunction

  // Sign-extend a term and invert it when it is subtracted, the caller adding the invert bit
  function automatic logic [18:0] flip(input logic [15:0] value, input logic negate);
    return {{3{value[15]}}, value} ^ {19{negate}};
  endfunction

  // Pick one of two values a byte at a time, each byte under its own copy of the select
  function automatic logic [15:0] pick(input logic [1:0] select, input logic [15:0] chosen, input logic [15:0] other);
    return {select[1] ? chosen[15:8] : other[15:8], select[0] ? chosen[7:0] : other[7:0]};
  endfunction

  // Sign-extend and invert in three slices, each under its own copy of the sign
  function automatic logic [18:0] flip_sliced(input logic [15:0] value, input logic [2:0] negate);
    return {{3{value[15]}}, value} ^ {{5{negate[2]}}, {7{negate[1]}}, {7{negate[0]}}};
  endfunction

  // Add three rows without carry propagation, with one more bit in the free low bit of the carry row
  function automatic logic [1:0][18:0] compress(input logic [18:0] first, input logic [18:0] second, input logic [18:0] third,
                                                input logic carry_in);
    logic [1:0][18:0] rows;
    rows[0] = first ^ second ^ third;
    rows[1] = {((first[17:0] & second[17:0]) | (first[17:0] & third[17:0]) | (second[17:0] & third[17:0])), carry_in};
    return rows;
  endfunction

  // Add two rows and one carry bit in a single adder
  function automatic logic [18:0] resolve(input logic [1:0][18:0] rows, input logic carry_in);
    logic [19:0] total;
    total = {rows[0], 1'b1} + {rows[1], carry_in};
    return total[19:1];
  endfunction

  // Working set
  logic [TAP_TERMS-1:0][15:0] taps;
  logic [15:0] path_metric;
  logic [COVARIANCE_TERMS-1:0][15:0] covariance;

  // Transfer buffer, stored from and then refilled behind the store, word by word
  logic [3:0][31:0] transfer_tap;
  logic [3:0][31:0] transfer_covariance;

  // Symbol datapath
  logic [1:0][15:0] branch_i;
  logic [1:0][15:0] branch_q;
  logic [1:0][16:0] branch_i_sum;
  logic [1:0][16:0] branch_q_sum;
  logic [1:0][1:0] branch_i_overflow;
  logic [1:0][1:0] branch_q_overflow;
  logic [1:0][15:0] candidate;
  logic decision_q;
  logic [5:0][15:0] gain;
  logic [5:0][16:0] gain_sum;
  logic [5:0][1:0] gain_overflow;
  logic [16:0] divisor_q;
  logic [1:0] divisor_negative;
  logic [15:0] divisor_floor;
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
  logic [MULTIPLIERS-1:0][15:0] tap_result;
  logic [MULTIPLIERS-1:0][15:0] covariance_result;
  logic [SOURCES-1:0][15:0] source_value;
  logic [1:0] unit_branch;
  logic [1:0] unit_older;
  logic [1:0] unit_decision;
  logic innovation_enable;
  logic exchange_enable;
  logic gain_enable;
  logic [3:0] load_write;
  logic move_taps;
  logic move_covariance;
  logic capture_taps;
  logic capture_covariance;
  logic [1:0] store_word;
  logic [TAP_TERMS-1:0] tap_prepare;
  logic [COVARIANCE_TERMS-1:0] covariance_prepare;

  // Register the wide controls in every lane, from strobes that arrive a cycle early, so that
  // no control net with hundreds of loads crosses the partition
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      innovation_enable <= 1'b0;
      tap_prepare <= '0;
      tap_write <= '0;
      covariance_prepare <= '0;
      covariance_update <= '0;
      exchange_enable <= 1'b0;
      gain_enable <= 1'b0;
      load_write <= '0;
      move_taps <= 1'b0;
      move_covariance <= 1'b0;
      capture_taps <= 1'b0;
      capture_covariance <= 1'b0;
    end else begin
      innovation_enable <= symbol_start;
      tap_prepare <= tap_prepare_early;
      tap_write <= tap_write_early;
      covariance_prepare <= covariance_prepare_early;
      covariance_update <= covariance_update_early;
      exchange_enable <= exchange_early;
      gain_enable <= gain_early;
      load_write <= load_write_early;
      move_taps <= move_taps_early;
      move_covariance <= move_covariance_early;
      capture_taps <= capture_taps_early;
      capture_covariance <= capture_covariance_early;
    end
  end

  always_ff @(posedge clk) begin
    store_word <= store_word_early;
  end

  logic parity;
  logic innovation_second;

  // Keep the symbol parity for the registered selects of the later steps
  always_ff @(posedge clk) begin
    if (symbol_start) parity <= next_parity;
  end

  // Mark the second innovation cycle, which forms branch 1
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) innovation_second <= 1'b0;
    else innovation_second <= innovation_enable;
  end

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
  assign branch_i = {limit(branch_i_sum[1], branch_i_overflow[1]), limit(branch_i_sum[0], branch_i_overflow[0])};
  assign branch_q = {limit(branch_q_sum[1], branch_q_overflow[1]), limit(branch_q_sum[0], branch_q_overflow[0])};
  assign store_tap_word = transfer_tap[store_word];
  assign store_covariance_word = transfer_covariance[store_word];

  // Predict the observation, for branch bit 0 in cycle 0 and for branch bit 1 in cycle 1
  logic [18:0] innovation_i;
  logic [18:0] innovation_q;

  // Multiplying by j^p takes the real part from I (p even) or Q (p odd), negated for p = 1, 2,
  // and the imaginary part from Q (p even) or I (p odd), negated for p = 2, 3. The rotations
  // and signs are registered at the symbol start, in copies that drive at most eight bits each,
  // and the sign of the head turns over for the second branch.
  logic [1:0][1:0] rotate_near;
  logic [1:0][1:0] rotate_far;
  logic [1:0][1:0] rotate_head;
  logic [1:0][2:0] negate_head;
  logic [2:0] negate_near;
  logic [2:0] negate_far;

  for (genvar half = 0; half < 2; half++) begin : g_innovation_half
    for (genvar copy = 0; copy < 2; copy++) begin : g_rotate
      (* keep *) always_ff @(posedge clk) begin
        if (symbol_start) rotate_near[half][copy] <= ~next_parity;
      end

      (* keep *) always_ff @(posedge clk) begin
        if (symbol_start) rotate_far[half][copy] <= next_parity;
      end

      (* keep *) always_ff @(posedge clk) begin
        if (symbol_start) rotate_head[half][copy] <= next_parity;
      end
    end

    for (genvar copy = 0; copy < 3; copy++) begin : g_negate
      (* keep *) always_ff @(posedge clk) begin
        if (symbol_start) negate_head[half][copy] <= (half == 0) ? ~next_parity : 1'b1;
        else if (innovation_enable) negate_head[half][copy] <= ~negate_head[half][copy];
      end
    end
  end

  for (genvar copy = 0; copy < 3; copy++) begin : g_negate
    (* keep *) always_ff @(posedge clk) begin
      if (symbol_start) negate_near[copy] <= ~(BRANCH_BIT ^ ~next_parity);
    end

    (* keep *) always_ff @(posedge clk) begin
      if (symbol_start) negate_far[copy] <= ~(OLDER_BIT ^ next_parity);
    end
  end

  always_comb begin
    logic [1:0][18:0] base_i;
    logic [1:0][18:0] base_q;
    logic [15:0] head_i;
    logic [15:0] head_q;
    head_i = pick(rotate_head[0], taps[1], taps[0]);
    head_q = pick(rotate_head[1], taps[0], taps[1]);
    base_i = compress(19'(signed'(observation_i)), flip_sliced(pick(rotate_near[0], taps[3], taps[2]), negate_near),
                      flip_sliced(pick(rotate_far[0], taps[5], taps[4]), negate_far), negate_near[0]);
    base_q = compress(19'(signed'(observation_q)), flip(pick(rotate_near[1], taps[2], taps[3]), !BRANCH_BIT),
                      flip(pick(rotate_far[1], taps[4], taps[5]), !OLDER_BIT), !BRANCH_BIT);
    innovation_i = resolve(compress(base_i[0], base_i[1], flip_sliced(head_i, negate_head[0]), negate_far[0]), negate_head[0][0]);
    innovation_q = resolve(compress(base_q[0], base_q[1], flip_sliced(head_q, negate_head[1]), !OLDER_BIT), negate_head[1][0]);
  end

  // Register each innovation with its overflow flag and limit it where it is read, so that
  // the late flag drives four registers and not the 16 bits of every destination. The flag is
  // kept in copies that drive eight bits each.
  for (genvar copy = 0; copy < 2; copy++) begin : g_branch_overflow
    (* keep *) always_ff @(posedge clk) begin
      if (innovation_second) begin
        branch_i_overflow[1][copy] <= overflows(innovation_i);
        branch_q_overflow[1][copy] <= overflows(innovation_q);
      end
      if (innovation_enable) begin
        branch_i_overflow[0][copy] <= overflows(innovation_i);
        branch_q_overflow[0][copy] <= overflows(innovation_q);
      end else if (exchange_enable) begin
        branch_i_overflow[0][copy] <= 1'b0;
        branch_q_overflow[0][copy] <= 1'b0;
      end
    end
  end

  // Form branch metric and candidate from the two squares
  logic [31:0] square_first;
  logic [31:0] square_second;
  logic [15:0] candidate_next;

  assign square_first = SQUARE_HOLDS ? held[SQUARE_FIRST] : product[SQUARE_FIRST];
  assign square_second = product[SQUARE_SECOND];

  // Add the path metric above the ten dropped bits in the same sum as the squares, and take
  // the limited metric from a separate add only when the squares overflow
  always_comb begin
    logic [23:0] low_sum;
    logic [25:0] total;
    logic overflow;
    low_sum = {1'b0, square_first[22:0]} + {1'b0, square_second[22:0]};
    overflow = (|square_first[31:23]) | (|square_second[31:23]) | low_sum[23];
    total = {path_metric, 10'd0} + 26'(square_first[22:0]) + 26'(square_second[22:0]);
    candidate_next = overflow ? path_metric + 16'h1fff : total[25:10];
  end

  // Form the three components that S reads in the gain cycle and the other three in the next
  // cycle, when the first products of the schedule still wait for them. A schedule whose first
  // product follows at once forms all six in the gain cycle.
  localparam bit GAIN_SPLIT = issue_cycle(LANE_MULTIPLIERS, 2 * FIRST_ENTRY_PAIR) > gain_cycle(LANE_MULTIPLIERS) + 1;
  localparam int GAIN_UNITS = GAIN_SPLIT ? TAPS : 2 * TAPS;

  function automatic int unit_row(input int unit);
    return GAIN_SPLIT ? unit : unit / 2;
  endfunction

  logic [2:0][1:0] conjugate;

  assign conjugate[0] = -unit_branch;
  assign conjugate[1] = -unit_older;
  assign conjugate[2] = -unit_decision;

  // Register the part, sign and quadrature of every term a cycle ahead, in copies that drive
  // at most eight bits each, so that placement needs no buffer tree on these paths. Keep stops
  // synthesis from merging the equal copies back into one net.
  logic [GAIN_UNITS-1:0] gain_quadrature;
  logic [GAIN_UNITS-1:0][TAPS-1:0][1:0] gain_imaginary;
  logic [GAIN_UNITS-1:0][TAPS-1:0][2:0] gain_negate;
  logic gain_select;

  assign gain_select = gain_early || (GAIN_SPLIT && gain_enable);

  for (genvar unit = 0; unit < GAIN_UNITS; unit++) begin : g_gain_unit
    localparam int ROW = unit_row(unit);

    logic quadrature;

    if (GAIN_SPLIT) begin : g_split
      assign quadrature = ((unit == 1) ? ~parity : parity) ^ gain_enable;
    end else begin : g_whole
      assign quadrature = 1'(unit % 2);
    end

    (* keep *) always_ff @(posedge clk) begin
      if (gain_select) gain_quadrature[unit] <= quadrature;
    end

    for (genvar column = 0; column < TAPS; column++) begin : g_column
      logic negate;

      assign negate = quadrature ? conjugate[column][1] ^ (!conjugate[column][0] && ROW > column)
                                 : conjugate[column][1] ^ conjugate[column][0] ^ (conjugate[column][0] && ROW > column);

      for (genvar copy = 0; copy < 2; copy++) begin : g_imaginary
        (* keep *) always_ff @(posedge clk) begin
          if (gain_select) gain_imaginary[unit][column][copy] <= conjugate[column][0] ^ quadrature;
        end
      end

      for (genvar copy = 0; copy < 3; copy++) begin : g_negate
        (* keep *) always_ff @(posedge clk) begin
          if (gain_select) gain_negate[unit][column][copy] <= negate;
        end
      end
    end
  end

  // Form one component of P v from the registered selects
  logic [GAIN_UNITS-1:0][18:0] gain_result;

  always_comb begin
    logic [15:0] real_part;
    logic [15:0] imag_part;
    logic [2:0][18:0] terms;
    logic [1:0][18:0] rows;
    int row;
    for (int unit = 0; unit < GAIN_UNITS; unit++) begin
      row = unit_row(unit);
      for (int column = 0; column < TAPS; column++) begin
        real_part = (row == column) ? covariance[row] : covariance[2 * (row + column) + 1];
        imag_part = (row == column) ? 16'd0 : covariance[2 * (row + column) + 2];
        terms[column] = flip_sliced(pick(gain_imaginary[unit][column], imag_part, real_part), gain_negate[unit][column]);
      end
      rows = compress(terms[0], terms[1], terms[2], gain_negate[unit][0][0]);
      rows = compress(rows[0], rows[1], 19'(gain_negate[unit][2][0]), 1'b0);
      gain_result[unit] = resolve(rows, gain_negate[unit][1][0]);
    end
  end

  logic gain_second;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) gain_second <= 1'b0;
    else gain_second <= GAIN_SPLIT && gain_enable;
  end

  // Register each component with its overflow flag and limit it where it is read, as for the
  // innovations. Each copy of the flag drives eight bits.
  for (genvar term = 0; term < 6; term++) begin : g_gain_term
    for (genvar copy = 0; copy < 2; copy++) begin : g_overflow
      (* keep *) always_ff @(posedge clk) begin
        for (int unit = 0; unit < GAIN_UNITS; unit++)
          if ((gain_enable || gain_second) && 2 * unit_row(unit) + int'(gain_quadrature[unit]) == term)
            gain_overflow[term][copy] <= overflows(gain_result[unit]);
      end
    end

    assign gain[term] = limit(gain_sum[term], gain_overflow[term]);
  end

  // Form S from the gains, with the part and sign of every term registered in copies as above
  logic [16:0] divisor_next;
  logic divisor_negative_next;
  logic [2:0][1:0] divisor_quadrature;
  logic [2:0][2:0] divisor_negate;

  for (genvar tap = 0; tap < TAPS; tap++) begin : g_divisor_term
    logic [1:0] power;

    assign power = (tap == 0) ? {BRANCH_BIT, parity} : (tap == 1) ? {OLDER_BIT, ~parity} : {decision_q, parity};

    for (genvar copy = 0; copy < 2; copy++) begin : g_quadrature
      (* keep *) always_ff @(posedge clk) begin
        if (gain_enable) divisor_quadrature[tap][copy] <= power[0];
      end
    end

    for (genvar copy = 0; copy < 3; copy++) begin : g_negate
      (* keep *) always_ff @(posedge clk) begin
        if (gain_enable) divisor_negate[tap][copy] <= power[1] ^ power[0];
      end
    end
  end

  always_comb begin
    logic [2:0][18:0] terms;
    logic [1:0][18:0] rows;
    logic [1:0][18:0] with_noise;
    logic [18:0] raw;
    logic [18:0] total;
    for (int tap = 0; tap < TAPS; tap++)
      terms[tap] = flip_sliced(pick(divisor_quadrature[tap], gain[2*tap+1], gain[2*tap]), divisor_negate[tap]);
    rows = compress(terms[0], terms[1], terms[2], divisor_negate[0][0]);
    rows = compress(rows[0], rows[1], 19'(divisor_negate[2][0]), 1'b0);
    with_noise = compress(rows[0], rows[1], 19'(noise_floor), 1'b0);

    // Add R to the sum, and note whether the sum alone is negative
    raw = resolve(rows, divisor_negate[1][0]);
    total = resolve(with_noise, divisor_negate[1][0]);
    divisor_next = total[16:0];
    divisor_negative_next = raw[18];
  end

  // Pick R alone for a negative sum after the register, so that the late sign drives two
  // registers and not the 17 bits of S. R is registered beside S, as the select took it before.
  for (genvar copy = 0; copy < 2; copy++) begin : g_divisor_negative
    (* keep *) always_ff @(posedge clk) begin
      if (divisor_enable) divisor_negative[copy] <= divisor_negative_next;
    end
  end

  always_ff @(posedge clk) begin
    if (divisor_enable) divisor_floor <= noise_floor;
  end

  assign divisor = {divisor_negative[1] ? 9'(divisor_floor[15:8]) : divisor_q[16:8],
                    divisor_negative[0] ? divisor_floor[7:0] : divisor_q[7:0]};

  // Find the leading one of S
  logic [4:0] shift_next;

  always_comb begin
    shift_next = '0;
    for (int position = 0; position < 17; position++)
      if (divisor[position]) shift_next = 5'(position);
  end

  // The last five ww entries reuse the registers of the we entries that the tap products have
  // read by then, when the schedule writes them late enough
  localparam int REUSED_FIRST = COVARIANCE_TERMS - GAIN_ENTRIES + 1;

  function automatic bit entries_reused();
    for (int term = REUSED_FIRST; term < COVARIANCE_TERMS; term++)
      if (entry_write_cycle(LANE_MULTIPLIERS, GAIN_ENTRIES + term)
          <= issue_cycle(LANE_MULTIPLIERS, FIRST_TAP_OPERATION + term - REUSED_FIRST)) return 1'b0;
    return 1'b1;
  endfunction

  localparam bit REUSE_ENTRIES = entries_reused();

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
      source_value[SOURCE_GAIN_GAIN + term] = (REUSE_ENTRIES && term >= REUSED_FIRST)
                                              ? gain_innovation[term - REUSED_FIRST] : gain_gain[term];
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

    // Select the tap a cycle before its product arrives
    logic [15:0] tap_base;

    always_ff @(posedge clk) begin
      logic [15:0] current;
      current = '0;
      for (int term = 0; term < TAP_TERMS; term++)
        if (TAP_MULTIPLIER[term] == 2'(multiplier) && tap_prepare[term])
          current = current | taps[term];
      tap_base <= current;
    end

    // Update the tap from the product and register it for the write in the next cycle
    always_ff @(posedge clk) begin
      tap_result[multiplier] <= saturate(34'(signed'(tap_base)) + 34'(signed'(product[multiplier][30:15])));
    end

    // Select the entry a cycle before its product arrives
    logic [15:0] covariance_base;
    logic covariance_diagonal;

    always_ff @(posedge clk) begin
      logic [15:0] current;
      logic diagonal;
      current = '0;
      diagonal = 1'b0;
      for (int term = 0; term < COVARIANCE_TERMS; term++)
        if (COVARIANCE_MULTIPLIER[term] == 2'(multiplier) && covariance_prepare[term]) begin
          current = current | covariance[term];
          diagonal = diagonal | (term < TAPS);
        end
      covariance_base <= current;
      covariance_diagonal <= diagonal;
    end

    // Add q to a diagonal entry and subtract the product in one sum, and register the result
    // for the write in the next cycle
    always_ff @(posedge clk) begin
      logic [15:0] noise;
      logic [18:0] total;
      noise = covariance_diagonal ? process_noise : 16'd0;
      total = resolve(compress(flip(covariance_base, 1'b0), flip(noise, 1'b0), flip(product[multiplier][30:15], 1'b1), 1'b1),
                      1'b0);
      if (covariance_diagonal)
        covariance_result[multiplier] <= total[18] ? 16'd0 : (|total[17:15] ? 16'h7fff : total[15:0]);
      else
        covariance_result[multiplier] <= saturate(34'(signed'(total)));
    end
  end

  // Pair combiners and their shift by n
  for (genvar combiner = 0; combiner < COMBINERS; combiner++) begin : g_combiner
    logic signed [32:0] first;
    logic signed [32:0] second;
    logic signed [32:0] shifted;
    logic [33:0] sum_with_carry;

    localparam bit HOLDS = combiner_holds(LANE_MULTIPLIERS, combiner);
    localparam int FIRST = combiner_first(LANE_MULTIPLIERS, combiner);
    localparam int SECOND = combiner_second(LANE_MULTIPLIERS, combiner);

    // Register the sign in five copies, one for each seven-bit slice
    logic [4:0] negate;
    logic [32:0] negate_bits;

    for (genvar copy = 0; copy < 5; copy++) begin : g_copy
      (* keep *) always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) negate[copy] <= 1'b0;
        else negate[copy] <= combine_negate_early[combiner];
      end
    end

    assign negate_bits = {{5{negate[4]}}, {7{negate[3]}}, {7{negate[2]}}, {7{negate[1]}}, {7{negate[0]}}};
    assign first = 33'(signed'(HOLDS ? held[FIRST] : product[FIRST]));
    assign second = 33'(signed'(product[SECOND]));
    assign sum_with_carry = {first, 1'b1} + {second ^ negate_bits, negate[0]};

    // Add in every cycle without an enable, since each entry is written from the sum of the
    // cycle before it and nothing reads the sum later
    always_ff @(posedge clk) begin
      accumulator[combiner] <= sum_with_carry[33:1];
    end

    assign shifted = signed'(accumulator[combiner]) >>> shift;
    assign scaled[combiner] = saturate(34'(shifted));
  end

  // Symbol registers
  always_ff @(posedge clk) begin
    if (innovation_second) begin
      branch_i_sum[1] <= unlimited(innovation_i);
      branch_q_sum[1] <= unlimited(innovation_q);
    end
    if (innovation_enable) begin
      branch_i_sum[0] <= unlimited(innovation_i);
      branch_q_sum[0] <= unlimited(innovation_q);
    end else if (exchange_enable) begin
      branch_i_sum[0] <= 17'(signed'(decision_q ? predecessor_innovation_i[1] : predecessor_innovation_i[0]));
      branch_q_sum[0] <= 17'(signed'(decision_q ? predecessor_innovation_q[1] : predecessor_innovation_q[0]));
    end
    for (int branch = 0; branch < 2; branch++)
      if (square_enable[branch]) candidate[branch] <= candidate_next;
    if (compare_enable) decision_q <= decision_in;
    for (int unit = 0; unit < GAIN_UNITS; unit++)
      if (gain_enable || gain_second) gain_sum[2*unit_row(unit)+int'(gain_quadrature[unit])] <= unlimited(gain_result[unit]);
    if (divisor_enable) divisor_q <= divisor_next;
    if (normalize_enable) shift <= shift_next;
    if (reciprocal_capture) reciprocal_q <= reciprocal;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (entry_write[entry]) begin
        if (entry < GAIN_ENTRIES)
          gain_innovation[entry] <= scaled[ENTRY_COMBINER[entry]];
        else if (REUSE_ENTRIES && entry - GAIN_ENTRIES >= REUSED_FIRST)
          gain_innovation[entry - GAIN_ENTRIES - REUSED_FIRST] <= scaled[ENTRY_COMBINER[entry]];
        else
          gain_gain[entry - GAIN_ENTRIES] <= scaled[ENTRY_COMBINER[entry]];
      end
    end
  end

  // Register the exchange choice for every entry, in copies that drive sixteen bits each, so
  // that no select net reaches all 240 bits of the working set
  logic [TAP_TERMS-1:0][1:0] tap_exchange;
  logic [COVARIANCE_TERMS-1:0][1:0] covariance_exchange;

  for (genvar term = 0; term < TAP_TERMS; term++) begin : g_tap_exchange
    (* keep *) always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) tap_exchange[term] <= '0;
      else tap_exchange[term] <= {exchange_early & decision_in, exchange_early & ~decision_in};
    end
  end

  for (genvar term = 0; term < COVARIANCE_TERMS; term++) begin : g_covariance_exchange
    (* keep *) always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) covariance_exchange[term] <= '0;
      else covariance_exchange[term] <= {exchange_early & decision_in, exchange_early & ~decision_in};
    end
  end

  // Working set, each register written from one of its sources at a time
  always_ff @(posedge clk) begin
    if (compare_enable || move_taps)
      path_metric <= ({16{compare_enable}} & metric_in) | ({16{move_taps}} & transfer_tap[3][15:0]);
    for (int term = 0; term < TAP_TERMS; term++) begin
      if (exchange_enable || tap_write[term] || move_taps)
        taps[term] <= ({16{tap_exchange[term][1]}} & predecessor_taps[1][term])
                    | ({16{tap_exchange[term][0]}} & predecessor_taps[0][term])
                    | ({16{tap_write[term]}} & tap_result[TAP_MULTIPLIER[term]])
                    | ({16{move_taps}} & transfer_tap[term / 2][16 * (term % 2) +: 16]);
    end
    for (int term = 0; term < COVARIANCE_TERMS; term++) begin
      if (exchange_enable || covariance_update[term] || move_covariance)
        covariance[term] <= ({16{covariance_exchange[term][1]}} & predecessor_covariance[1][term])
                          | ({16{covariance_exchange[term][0]}} & predecessor_covariance[0][term])
                          | ({16{covariance_update[term]}} & covariance_result[COVARIANCE_MULTIPLIER[term]])
                          | ({16{move_covariance}} & ((term == 0) ? transfer_tap[3][31:16] : transfer_covariance[(term - 1) / 2][16 * ((term - 1) % 2) +: 16]));
    end
  end

  // Swap with the working set at the move edges; a load writes word i four cycles after the store has read it
  always_ff @(posedge clk) begin
    for (int word = 0; word < 4; word++) begin
      if (load_write[word]) begin
        transfer_tap[word] <= load_tap_word;
        transfer_covariance[word] <= load_covariance_word;
      end
    end
    if (capture_taps) begin
      for (int word = 0; word < 3; word++)
        transfer_tap[word] <= {taps[2*word+1], taps[2*word]};
      transfer_tap[3][15:0] <= path_metric;
    end
    if (capture_covariance) begin
      transfer_tap[3][31:16] <= covariance[0];
      for (int word = 0; word < 4; word++)
        transfer_covariance[word] <= {covariance[2*word+2], covariance[2*word+1]};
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

  // Check only once a reset has been seen, since a simulation may start in any state.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n) reset_seen <= 1'b1;
  end

  // Check that bypassed taps are written before the next symbol reads them
  always_ff @(posedge clk) begin
    if (reset_seen && (innovation_enable || move_taps)) begin
      taps_written: assert (taps_pending == '0);
    end
  end

  // Check that every covariance update lands before the next exchange reads it
  always_ff @(posedge clk) begin
    if (reset_seen && (exchange_enable || move_covariance)) begin
      covariance_written: assert (covariance_pending == '0);
    end
  end

endmodule
