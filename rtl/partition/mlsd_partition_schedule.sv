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

  // Register the cycle once, one flop a cycle, and decode every strobe from it
  logic [PHASES-1:0] phase_q;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n)
      phase_q <= '0;
    else
      phase_q <= phase;
  end

  // Decode the events of this cycle
  logic [OPERATIONS-1:0] issue;
  logic [PAIRS-1:0] complete;
  logic [PAIRS-1:0] complete_early;

  for (genvar operation = 0; operation < OPERATIONS; operation++) begin : g_operation
    localparam int CYCLE = issue_cycle(LANE_MULTIPLIERS, operation);
    assign issue[operation] = phase_q[CYCLE];
  end

  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair
    localparam int CYCLE = pair_complete_cycle(LANE_MULTIPLIERS, pair);
    assign complete[pair] = phase_q[CYCLE];
    assign complete_early[pair] = phase_q[CYCLE-1];
  end

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    localparam int CYCLE = entry_write_cycle(LANE_MULTIPLIERS, entry);
    assign entry_write[entry] = phase_q[CYCLE];
  end

  // The lanes register the tap and covariance strobes once more, so these run a cycle ahead
  for (genvar term = 0; term < TAP_TERMS; term++) begin : g_tap
    localparam int CYCLE = tap_write_cycle(LANE_MULTIPLIERS, term);
    assign tap_prepare_early[term] = phase_q[CYCLE-3];
    assign tap_write_early[term] = phase_q[CYCLE-1];
  end

  for (genvar term = 0; term < COVARIANCE_TERMS; term++) begin : g_covariance
    localparam int CYCLE = covariance_update_cycle(LANE_MULTIPLIERS, term);
    assign covariance_prepare_early[term] = phase_q[CYCLE-3];
    assign covariance_update_early[term] = phase_q[CYCLE-1];
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    localparam int ENTER = reciprocal_enter_cycle(LANE_MULTIPLIERS, lane);
    localparam int READY = reciprocal_ready_cycle(LANE_MULTIPLIERS, lane);
    assign reciprocal_select[lane] = phase_q[ENTER];
    assign reciprocal_capture[lane] = phase_q[READY];
  end

  for (genvar multiplier = 0; multiplier < LANE_MULTIPLIERS; multiplier++) begin : g_multiplier
    for (genvar source = 0; source < SOURCES; source++) begin : g_source
      localparam logic [OPERATIONS-1:0] MASK_A = operation_mask(multiplier, source, 1'b0);
      localparam logic [OPERATIONS-1:0] MASK_B = operation_mask(multiplier, source, 1'b1);
      assign select_a[multiplier][source] = |(issue & MASK_A);
      assign select_b[multiplier][source] = |(issue & MASK_B);
    end
  end

  for (genvar combiner = 0; combiner < MAX_COMBINERS; combiner++) begin : g_combiner
    localparam logic [PAIRS-1:0] NEGATIVE_MASK = pair_mask(combiner, 1'b1);
    assign combine_negate_early[combiner] = |(complete_early & NEGATIVE_MASK);
  end

  assign square_enable = complete[1:0];
  assign compare_enable = phase_q[COMPARE];
  assign exchange_enable = phase_q[EXCHANGE];
  assign exchange_early = phase_q[EXCHANGE-1];
  assign gain_early = phase_q[GAIN-1];
  assign divisor_enable = phase_q[DIVISOR];
  assign normalize_enable = phase_q[NORMALIZE];
  assign traceback_start = phase_q[TRACEBACK];

endmodule
