// Lane schedule strobes

module mlsd_partition_schedule
  import mlsd_partition_pkg::*;
#(
  parameter int LANE_MULTIPLIERS = 2
) (
  input  logic                                     clk,
  input  logic                                     reset_n,
  input  logic [5:0]                               upcoming_cycle,
  input  logic                                     upcoming_busy,
  input  logic                                     upcoming_busy_previous,
  output logic [1:0]                               square_enable,
  output logic                                     compare_enable,
  output logic                                     exchange_enable,
  output logic                                     exchange_early,
  output logic                                     gain_early,
  output logic                                     divisor_enable,
  output logic                                     normalize_enable,
  output logic                                     traceback_start,
  output logic [LANES-1:0]                         reciprocal_select,
  output logic [LANES-1:0]                         reciprocal_capture,
  output logic [LANE_MULTIPLIERS-1:0][SOURCES-1:0] select_a,
  output logic [LANE_MULTIPLIERS-1:0][SOURCES-1:0] select_b,
  output logic [MAX_COMBINERS-1:0]                 combine_negate_early,
  output logic [ENTRIES-1:0]                       entry_write,
  output logic [TAP_TERMS-1:0]                     tap_prepare_early,
  output logic [TAP_TERMS-1:0]                     tap_write_early,
  output logic [COVARIANCE_TERMS-1:0]              covariance_prepare_early,
  output logic [COVARIANCE_TERMS-1:0]              covariance_update_early
);

  localparam int SYMBOL_CYCLES = symbol_cycles(LANE_MULTIPLIERS);
  localparam int PHASES = 2 * SYMBOL_CYCLES;
  localparam int COMPARE = compare_cycle(LANE_MULTIPLIERS);
  localparam int EXCHANGE = exchange_cycle(LANE_MULTIPLIERS);
  localparam int GAIN = gain_cycle(LANE_MULTIPLIERS);
  localparam int DIVISOR = divisor_cycle(LANE_MULTIPLIERS);
  localparam int NORMALIZE = normalize_cycle(LANE_MULTIPLIERS);
  localparam int TRACEBACK = traceback_start_cycle(LANE_MULTIPLIERS);

  function automatic logic [OPERATIONS-1:0] operation_mask(input int multiplier, input int source, input bit side_b);
    logic [OPERATIONS-1:0] mask;
    mask = '0;
    for (int operation = 0; operation < OPERATIONS; operation++)
      mask[operation] = issue_multiplier(LANE_MULTIPLIERS, operation) == multiplier
                        && (side_b ? operand_b(operation) : operand_a(operation)) == source;
    return mask;
  endfunction

  function automatic logic [PAIRS-1:0] pair_mask(input int combiner, input bit negative_only);
    logic [PAIRS-1:0] mask;
    mask = '0;
    for (int pair = FIRST_ENTRY_PAIR; pair < PAIRS; pair++)
      mask[pair] = pair_combiner(LANE_MULTIPLIERS, pair) == combiner && (!negative_only || pair_negative(pair));
    return mask;
  endfunction

  // Symbol cycle of the next clock, for the symbol in the slot and for the tail of the one before
  logic [PHASES-1:0] phase;

  always_comb begin
    for (int cycle = 0; cycle < PHASES; cycle++) begin
      if (cycle < SYMBOL_CYCLES)
        phase[cycle] = upcoming_cycle == 6'(cycle) && upcoming_busy;
      else
        phase[cycle] = upcoming_cycle == 6'(cycle - SYMBOL_CYCLES) && upcoming_busy_previous;
    end
  end

  // Decode the events of the next cycle
  logic [OPERATIONS-1:0] issue_next;
  logic [PAIRS-1:0] complete_next;
  logic [ENTRIES-1:0] entry_write_next;
  logic [TAP_TERMS-1:0] tap_prepare_next;
  logic [TAP_TERMS-1:0] tap_write_next;
  logic [COVARIANCE_TERMS-1:0] covariance_prepare_next;
  logic [COVARIANCE_TERMS-1:0] covariance_update_next;
  logic [LANES-1:0] reciprocal_select_next;
  logic [LANES-1:0] reciprocal_capture_next;
  logic [LANE_MULTIPLIERS-1:0][SOURCES-1:0] select_a_next;
  logic [LANE_MULTIPLIERS-1:0][SOURCES-1:0] select_b_next;
  logic [PAIRS-1:0] complete_early_next;
  logic [MAX_COMBINERS-1:0] combine_negate_next;

  for (genvar operation = 0; operation < OPERATIONS; operation++) begin : g_operation
    localparam int CYCLE = issue_cycle(LANE_MULTIPLIERS, operation);
    assign issue_next[operation] = phase[CYCLE];
  end

  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair
    localparam int CYCLE = pair_complete_cycle(LANE_MULTIPLIERS, pair);
    assign complete_next[pair] = phase[CYCLE];
    assign complete_early_next[pair] = phase[CYCLE-1];
  end

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    localparam int CYCLE = entry_write_cycle(LANE_MULTIPLIERS, entry);
    assign entry_write_next[entry] = phase[CYCLE];
  end

  // The lanes register the tap and covariance strobes once more, so these run a cycle ahead
  for (genvar term = 0; term < TAP_TERMS; term++) begin : g_tap
    localparam int CYCLE = tap_write_cycle(LANE_MULTIPLIERS, term);
    assign tap_prepare_next[term] = phase[CYCLE-3];
    assign tap_write_next[term] = phase[CYCLE-1];
  end

  for (genvar term = 0; term < COVARIANCE_TERMS; term++) begin : g_covariance
    localparam int CYCLE = covariance_update_cycle(LANE_MULTIPLIERS, term);
    assign covariance_prepare_next[term] = phase[CYCLE-3];
    assign covariance_update_next[term] = phase[CYCLE-1];
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    localparam int ENTER = reciprocal_enter_cycle(LANE_MULTIPLIERS, lane);
    localparam int READY = reciprocal_ready_cycle(LANE_MULTIPLIERS, lane);
    assign reciprocal_select_next[lane] = phase[ENTER];
    assign reciprocal_capture_next[lane] = phase[READY];
  end

  for (genvar multiplier = 0; multiplier < LANE_MULTIPLIERS; multiplier++) begin : g_multiplier
    for (genvar source = 0; source < SOURCES; source++) begin : g_source
      localparam logic [OPERATIONS-1:0] MASK_A = operation_mask(multiplier, source, 1'b0);
      localparam logic [OPERATIONS-1:0] MASK_B = operation_mask(multiplier, source, 1'b1);
      assign select_a_next[multiplier][source] = |(issue_next & MASK_A);
      assign select_b_next[multiplier][source] = |(issue_next & MASK_B);
    end
  end

  for (genvar combiner = 0; combiner < MAX_COMBINERS; combiner++) begin : g_combiner
    localparam logic [PAIRS-1:0] NEGATIVE_MASK = pair_mask(combiner, 1'b1);
    assign combine_negate_next[combiner] = |(complete_early_next & NEGATIVE_MASK);
  end

  // Register the strobes
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      square_enable <= '0;
      compare_enable <= 1'b0;
      exchange_enable <= 1'b0;
      exchange_early <= 1'b0;
      gain_early <= 1'b0;
      divisor_enable <= 1'b0;
      normalize_enable <= 1'b0;
      traceback_start <= 1'b0;
      reciprocal_select <= '0;
      reciprocal_capture <= '0;
      select_a <= '0;
      select_b <= '0;
      combine_negate_early <= '0;
      entry_write <= '0;
      tap_prepare_early <= '0;
      tap_write_early <= '0;
      covariance_prepare_early <= '0;
      covariance_update_early <= '0;
    end else begin
      square_enable <= complete_next[1:0];
      compare_enable <= phase[COMPARE];
      exchange_enable <= phase[EXCHANGE];
      exchange_early <= phase[EXCHANGE-1];
      gain_early <= phase[GAIN-1];
      divisor_enable <= phase[DIVISOR];
      normalize_enable <= phase[NORMALIZE];
      traceback_start <= phase[TRACEBACK];
      reciprocal_select <= reciprocal_select_next;
      reciprocal_capture <= reciprocal_capture_next;
      select_a <= select_a_next;
      select_b <= select_b_next;
      combine_negate_early <= combine_negate_next;
      entry_write <= entry_write_next;
      tap_prepare_early <= tap_prepare_next;
      tap_write_early <= tap_write_next;
      covariance_prepare_early <= covariance_prepare_next;
      covariance_update_early <= covariance_update_next;
    end
  end

endmodule
