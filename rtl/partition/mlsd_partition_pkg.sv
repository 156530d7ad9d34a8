// Partition schedule package

package mlsd_partition_pkg;

  localparam int LANES = 4;
  localparam int LOCAL_CHANNELS = 16;
  localparam int TAPS = 3;

  // Product operations of one lane, pairs first
  localparam int OPERATIONS = 49;
  localparam int PAIRS = 17;
  localparam int ENTRIES = 15;
  localparam int FIRST_ENTRY_PAIR = 2;
  localparam int GAIN_ENTRIES = 6;
  localparam int TAP_TERMS = 6;
  localparam int COVARIANCE_TERMS = 9;
  localparam int FIRST_TAP_OPERATION = 34;
  localparam int FIRST_COVARIANCE_OPERATION = 40;
  localparam int MAX_COMBINERS = 2;

  // Operand sources
  localparam int SOURCE_INNOVATION_I = 0;
  localparam int SOURCE_INNOVATION_Q = 1;
  localparam int SOURCE_BRANCH_I = 2;
  localparam int SOURCE_BRANCH_Q = 3;
  localparam int SOURCE_GAIN = 4;
  localparam int SOURCE_GAIN_INNOVATION = 10;
  localparam int SOURCE_GAIN_GAIN = 16;
  localparam int SOURCE_RECIPROCAL = 25;
  localparam int SOURCES = 26;

  // State sources at the decision point
  localparam logic [1:0] SOURCE_LOAD = 2'd0;
  localparam logic [1:0] SOURCE_INITIAL = 2'd1;
  localparam logic [1:0] SOURCE_LOOP = 2'd2;
  localparam logic [1:0] SOURCE_COPY = 2'd3;

  localparam int DECISION_CYCLE = 7;
  localparam int STORE_FIRST_CYCLE = 6;
  localparam int LOAD_FIRST_CYCLE = 8;
  localparam int COVARIANCE_MOVE_CYCLE = 5;
  localparam int READBACK_FIRST_CYCLE = 24;
  localparam int READBACK_PORT_CYCLES = 10;
  localparam int RECIPROCAL_LATENCY = 7;

  function automatic int symbol_cycles(input int multipliers);
    if (multipliers == 1) return 64;
    if (multipliers == 3) return 28;
    return 32;
  endfunction

  function automatic int squares_done(input int multipliers);
    return (multipliers == 1) ? 7 : 5;
  endfunction

  function automatic int compare_cycle(input int multipliers);
    return squares_done(multipliers) + 1;
  endfunction

  function automatic int exchange_cycle(input int multipliers);
    return squares_done(multipliers) + 2;
  endfunction

  function automatic int gain_cycle(input int multipliers);
    return exchange_cycle(multipliers) + 1;
  endfunction

  function automatic int divisor_cycle(input int multipliers);
    return exchange_cycle(multipliers) + 2;
  endfunction

  function automatic int normalize_cycle(input int multipliers);
    return exchange_cycle(multipliers) + 3;
  endfunction

  function automatic int reciprocal_enter_cycle(input int multipliers, input int lane);
    return normalize_cycle(multipliers) + lane;
  endfunction

  function automatic int reciprocal_ready_cycle(input int multipliers, input int lane);
    return reciprocal_enter_cycle(multipliers, lane) + RECIPROCAL_LATENCY;
  endfunction

  function automatic int traceback_start_cycle(input int multipliers);
    return exchange_cycle(multipliers) + 1;
  endfunction

  // Issue cycle of every product, counted from cycle 0 of its symbol
  function automatic int issue_cycle(input int multipliers, input int operation);
    int entry;
    entry = operation / 2 - FIRST_ENTRY_PAIR;
    if (multipliers == 1) begin
      if (operation < 4) return 1 + operation;
      if (operation < FIRST_TAP_OPERATION) begin
        if (entry < 6) return 11 + operation - 4;
        if (entry < 8) return 23 + operation - 16;
        return 33 + operation - 20;
      end
      if (operation < FIRST_COVARIANCE_OPERATION) return 27 + operation - FIRST_TAP_OPERATION;
      return 47 + operation - FIRST_COVARIANCE_OPERATION;
    end
    if (multipliers == 3) begin
      if (operation < 4) return 1 + operation / 2;
      if (operation < FIRST_TAP_OPERATION) begin
        if (entry < 10) return 10 + entry;
        return 10 + 2 * (entry - 10) + operation % 2;
      end
      if (operation < FIRST_COVARIANCE_OPERATION) return 20 + (operation - FIRST_TAP_OPERATION) / 3;
      case (operation - FIRST_COVARIANCE_OPERATION)
        0, 1, 4: return 22;
        2, 5, 6: return 23;
        default: return 24;
      endcase
    end
    if (operation < 4) return 1 + operation / 2;
    if (operation < FIRST_TAP_OPERATION) return (entry < 10) ? 10 + entry : 13 + entry;
    if (operation < FIRST_COVARIANCE_OPERATION) return 20 + (operation - FIRST_TAP_OPERATION) / 2;
    return 28 + (operation - FIRST_COVARIANCE_OPERATION) / 2;
  endfunction

  function automatic int issue_multiplier(input int multipliers, input int operation);
    int entry;
    entry = operation / 2 - FIRST_ENTRY_PAIR;
    if (multipliers == 1) return 0;
    if (multipliers == 3) begin
      if (operation < FIRST_TAP_OPERATION) return (entry >= 10) ? 2 : operation % 2;
      if (operation < FIRST_COVARIANCE_OPERATION) return (operation - FIRST_TAP_OPERATION) % 3;
      case (operation - FIRST_COVARIANCE_OPERATION)
        0, 2, 3: return 0;
        1, 5, 7: return 1;
        default: return 2;
      endcase
    end
    if (operation < FIRST_TAP_OPERATION) return operation % 2;
    if (operation < FIRST_COVARIANCE_OPERATION) return (operation - FIRST_TAP_OPERATION) % 2;
    return (operation - FIRST_COVARIANCE_OPERATION) % 2;
  endfunction

  // Operands
  function automatic int gain_source(input int tap, input bit quadrature);
    return SOURCE_GAIN + 2 * tap + int'(quadrature);
  endfunction

  // Off-diagonal entries 3 to 8 are 01, 02 and 12, real part first
  function automatic int gain_pair_row(input int entry);
    return (entry < 7) ? 0 : 1;
  endfunction

  function automatic int gain_pair_column(input int entry);
    return (entry < 5) ? 1 : 2;
  endfunction

  function automatic int operand_a(input int operation);
    int pair;
    int entry;
    bit second;
    pair = operation / 2;
    second = operation % 2 == 1;
    if (pair < FIRST_ENTRY_PAIR) return 2 * pair + int'(second);
    if (pair < FIRST_ENTRY_PAIR + GAIN_ENTRIES) return gain_source((pair - FIRST_ENTRY_PAIR) / 2, second);
    if (operation < FIRST_TAP_OPERATION) begin
      entry = pair - FIRST_ENTRY_PAIR - GAIN_ENTRIES;
      if (entry < 3) return gain_source(entry, second);
      if (entry % 2 == 1) return gain_source(gain_pair_row(entry), second);
      return gain_source(gain_pair_row(entry), !second);
    end
    if (operation < FIRST_COVARIANCE_OPERATION) return SOURCE_GAIN_INNOVATION + operation - FIRST_TAP_OPERATION;
    return SOURCE_GAIN_GAIN + operation - FIRST_COVARIANCE_OPERATION;
  endfunction

  function automatic int operand_b(input int operation);
    int pair;
    int entry;
    bit second;
    pair = operation / 2;
    second = operation % 2 == 1;
    if (pair < FIRST_ENTRY_PAIR) return 2 * pair + int'(second);
    if (pair < FIRST_ENTRY_PAIR + GAIN_ENTRIES) begin
      entry = pair - FIRST_ENTRY_PAIR;
      return (entry % 2 == 0) ? SOURCE_INNOVATION_I + int'(second) : SOURCE_INNOVATION_Q - int'(second);
    end
    if (operation < FIRST_TAP_OPERATION) begin
      entry = pair - FIRST_ENTRY_PAIR - GAIN_ENTRIES;
      if (entry < 3) return gain_source(entry, second);
      return gain_source(gain_pair_column(entry), second);
    end
    return SOURCE_RECIPROCAL;
  endfunction

  // Second product of a pair is subtracted
  function automatic bit pair_negative(input int pair);
    int entry;
    entry = pair - FIRST_ENTRY_PAIR;
    if (entry < 0) return 1'b0;
    if (entry < GAIN_ENTRIES) return entry % 2 == 0;
    entry = entry - GAIN_ENTRIES;
    return entry >= 3 && entry % 2 == 0;
  endfunction

  // Pair combiners take the first product from a multiplier or its held copy
  function automatic int combiners(input int multipliers);
    return (multipliers == 3) ? 2 : 1;
  endfunction

  function automatic int pair_combiner(input int multipliers, input int pair);
    if (multipliers == 3 && pair >= FIRST_ENTRY_PAIR + 10) return 1;
    return 0;
  endfunction

  function automatic bit combiner_holds(input int multipliers, input int combiner);
    return multipliers == 1 || (multipliers == 3 && combiner == 1);
  endfunction

  function automatic int combiner_first(input int multipliers, input int combiner);
    return (multipliers == 3 && combiner == 1) ? 2 : 0;
  endfunction

  function automatic int combiner_second(input int multipliers, input int combiner);
    if (multipliers == 1) return 0;
    return (multipliers == 3 && combiner == 1) ? 2 : 1;
  endfunction

  function automatic bit multiplier_holds(input int multipliers, input int multiplier);
    for (int combiner = 0; combiner < combiners(multipliers); combiner++)
      if (combiner_holds(multipliers, combiner) && combiner_first(multipliers, combiner) == multiplier) return 1'b1;
    return 1'b0;
  endfunction

  // Derived event cycles
  function automatic int pair_complete_cycle(input int multipliers, input int pair);
    return issue_cycle(multipliers, 2 * pair + 1) + 3;
  endfunction

  function automatic int entry_write_cycle(input int multipliers, input int entry);
    return pair_complete_cycle(multipliers, FIRST_ENTRY_PAIR + entry) + 1;
  endfunction

  function automatic int tap_write_cycle(input int multipliers, input int term);
    return issue_cycle(multipliers, FIRST_TAP_OPERATION + term) + 4;
  endfunction

  // Tap and covariance entries are read from the working set two cycles before they are
  // written back, and the updated value is registered a cycle before the write.
  function automatic int covariance_update_cycle(input int multipliers, input int term);
    return issue_cycle(multipliers, FIRST_COVARIANCE_OPERATION + term) + 4;
  endfunction

  function automatic int taps_ready_cycle(input int multipliers);
    int last;
    last = 0;
    for (int term = 0; term < TAP_TERMS; term++)
      if (tap_write_cycle(multipliers, term) > last) last = tap_write_cycle(multipliers, term);
    return last + 1;
  endfunction

  function automatic int covariance_final_cycle(input int multipliers);
    int last;
    last = 0;
    for (int term = 0; term < COVARIANCE_TERMS; term++)
      if (covariance_update_cycle(multipliers, term) > last) last = covariance_update_cycle(multipliers, term);
    return last + 1;
  endfunction

  // Multiplier input sources that a schedule uses
  function automatic bit uses_source(input int multipliers, input int multiplier, input int source, input bit side_b);
    for (int operation = 0; operation < OPERATIONS; operation++)
      if (issue_multiplier(multipliers, operation) == multiplier
          && (side_b ? operand_b(operation) : operand_a(operation)) == source) return 1'b1;
    return 1'b0;
  endfunction

  // Constant tables for the datapath
  function automatic logic [TAP_TERMS-1:0][1:0] tap_multipliers(input int multipliers);
    logic [TAP_TERMS-1:0][1:0] table_values;
    for (int term = 0; term < TAP_TERMS; term++)
      table_values[term] = 2'(issue_multiplier(multipliers, FIRST_TAP_OPERATION + term));
    return table_values;
  endfunction

  function automatic logic [COVARIANCE_TERMS-1:0][1:0] covariance_multipliers(input int multipliers);
    logic [COVARIANCE_TERMS-1:0][1:0] table_values;
    for (int term = 0; term < COVARIANCE_TERMS; term++)
      table_values[term] = 2'(issue_multiplier(multipliers, FIRST_COVARIANCE_OPERATION + term));
    return table_values;
  endfunction

  function automatic logic [ENTRIES-1:0] entry_combiners(input int multipliers);
    logic [ENTRIES-1:0] table_values;
    for (int entry = 0; entry < ENTRIES; entry++)
      table_values[entry] = 1'(pair_combiner(multipliers, FIRST_ENTRY_PAIR + entry));
    return table_values;
  endfunction

  // Reciprocal seed table
  function automatic logic [63:0][14:0] seed_table();
    logic [63:0][14:0] table_values;
    for (int index = 0; index < 64; index++)
      table_values[index] = 15'((64'd1 << 30) / (64'd32768 + 64'd512 * 64'(index) + 64'd256));
    return table_values;
  endfunction

  // Modulo metric order and best-state tournament
  function automatic logic metric_less(input logic [15:0] first, input logic [15:0] second);
    logic [15:0] difference;
    difference = first - second;
    return difference[15];
  endfunction

  // All six orders are formed in parallel and combined with plain gates, so that synthesis
  // does not share one subtractor behind a multiplexer.
  function automatic logic [1:0] tournament(input logic [3:0][15:0] metrics);
    logic low_winner;
    logic high_winner;
    logic high_beats_low;
    logic [3:0] high_less;
    low_winner = metric_less(metrics[1], metrics[0]);
    high_winner = metric_less(metrics[3], metrics[2]);
    high_less[0] = metric_less(metrics[2], metrics[0]);
    high_less[1] = metric_less(metrics[2], metrics[1]);
    high_less[2] = metric_less(metrics[3], metrics[0]);
    high_less[3] = metric_less(metrics[3], metrics[1]);
    high_beats_low = (!high_winner && !low_winner && high_less[0]) | (!high_winner && low_winner && high_less[1])
                   | (high_winner && !low_winner && high_less[2]) | (high_winner && low_winner && high_less[3]);
    return {high_beats_low, (high_beats_low && high_winner) || (!high_beats_low && low_winner)};
  endfunction

endpackage
