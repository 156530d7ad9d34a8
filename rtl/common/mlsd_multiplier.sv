// Pipelined signed multiplier

module mlsd_multiplier #(
  parameter int A_WIDTH = 16,
  parameter int B_WIDTH = 16,
  parameter logic [A_WIDTH-1:0] A_ONES = '0,
  parameter logic [B_WIDTH-1:0] B_ONES = '0
) (
  input  logic                              clk,
  input  logic signed [A_WIDTH-1:0]         a,
  input  logic signed [B_WIDTH-1:0]         b,
  output logic signed [A_WIDTH+B_WIDTH-1:0] product
);

  localparam int WIDTH = A_WIDTH + B_WIDTH;
  localparam int B_EVEN = B_WIDTH + B_WIDTH % 2;
  localparam int GROUPS = B_EVEN / 2;
  localparam int PARTIAL = A_WIDTH + 1;
  localparam int ROWS = GROUPS + 2;

  function automatic int rows_after(input int levels);
    int count;
    count = ROWS;
    for (int level = 0; level < levels; level++)
      count = 2 * (count / 3) + count % 3;
    return count;
  endfunction

  function automatic int tree_levels();
    int levels;
    levels = 0;
    while (rows_after(levels) > 2)
      levels++;
    return levels;
  endfunction

  // Minus the sign weight of every Booth row, whose sign bit is stored inverted
  function automatic logic [WIDTH-1:0] correction();
    logic [WIDTH-1:0] total;
    total = '0;
    for (int group = 0; group < GROUPS; group++)
      total = total - (WIDTH'(1) << (PARTIAL - 1 + 2 * group));
    return total;
  endfunction

  localparam int LEVELS = tree_levels();
  localparam logic [WIDTH-1:0] CORRECTION = correction();

  typedef struct packed {
    logic [ROWS-1:0][WIDTH-1:0] known;
    logic [ROWS-1:0][WIDTH-1:0] value;
  } row_constants_t;

  // Follow the constant bits of the rows through the tree that the generate loop below
  // builds. A bit is known when every pair of operands gives it the same value.
  function automatic row_constants_t final_constants();
    row_constants_t rows;
    row_constants_t next;
    int count;
    int triples;

    // Mark the partial products and negate bits variable
    rows.known = '1;
    rows.value = '0;
    for (int group = 0; group < GROUPS; group++) begin
      rows.known[group] = ~(WIDTH'({PARTIAL{1'b1}}) << (2 * group));
      rows.known[GROUPS][2*group] = 1'b0;
    end
    rows.value[GROUPS+1] = CORRECTION;

    // Reduce as the carry-save levels do
    count = ROWS;
    for (int level = 1; level <= LEVELS; level++) begin
      triples = count / 3;
      next.known = '1;
      next.value = '0;
      for (int group = 0; group < triples; group++) begin
        logic [WIDTH-1:0] first_known = rows.known[3*group];
        logic [WIDTH-1:0] second_known = rows.known[3*group+1];
        logic [WIDTH-1:0] third_known = rows.known[3*group+2];
        logic [WIDTH-1:0] first = rows.value[3*group];
        logic [WIDTH-1:0] second = rows.value[3*group+1];
        logic [WIDTH-1:0] third = rows.value[3*group+2];
        logic [WIDTH-1:0] sum_known = first_known & second_known & third_known;
        logic [WIDTH-1:0] carry_known = (first_known & second_known & ~(first ^ second))
                                        | (first_known & third_known & ~(first ^ third))
                                        | (second_known & third_known & ~(second ^ third));
        logic [WIDTH-1:0] carry = (first & second) | (first & third) | (second & third);

        next.known[2*group] = sum_known;
        next.value[2*group] = (first ^ second ^ third) & sum_known;
        next.known[2*group+1] = (carry_known << 1) | WIDTH'(1);
        next.value[2*group+1] = (carry & carry_known) << 1;
      end
      for (int rest = 0; rest < count % 3; rest++) begin
        next.known[2*triples+rest] = rows.known[3*triples+rest];
        next.value[2*triples+rest] = rows.value[3*triples+rest];
      end
      rows = next;
      count = 2 * triples + count % 3;
    end
    return rows;
  endfunction

  localparam row_constants_t CONSTANTS = final_constants();
  localparam logic [WIDTH-1:0] SUM_KNOWN = CONSTANTS.known[0];
  localparam logic [WIDTH-1:0] SUM_VALUE = CONSTANTS.value[0];
  localparam logic [WIDTH-1:0] CARRY_KNOWN = CONSTANTS.known[1];
  localparam logic [WIDTH-1:0] CARRY_VALUE = CONSTANTS.value[1];

  logic signed [A_WIDTH-1:0] a_stage;
  logic signed [B_WIDTH-1:0] b_stage;

  // Capture operands, but tie the bits that the caller declares always one. A register
  // there would start from an unknown value that synthesis, which removes it, does not keep.
  for (genvar index = 0; index < A_WIDTH; index++) begin : g_a_bit
    if (A_ONES[index]) begin : g_one
      assign a_stage[index] = 1'b1;
    end else begin : g_stored
      always_ff @(posedge clk) begin
        a_stage[index] <= a[index];
      end
    end
  end

  for (genvar index = 0; index < B_WIDTH; index++) begin : g_b_bit
    if (B_ONES[index]) begin : g_one
      assign b_stage[index] = 1'b1;
    end else begin : g_stored
      always_ff @(posedge clk) begin
        b_stage[index] <= b[index];
      end
    end
  end

  // Form the partial products, then reduce them to two rows with carry-save adders
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    wire [WIDTH-1:0] rows [ROWS];

    if (level == 0) begin : g_partial
      logic [B_EVEN:0] digits;
      logic [WIDTH-1:0] negate_row;

      assign digits = {{(B_EVEN - B_WIDTH){b_stage[B_WIDTH-1]}}, b_stage, 1'b0};

      // Radix-4 Booth rows with the sign bit inverted, and the +1 of every negated row
      for (genvar group = 0; group < GROUPS; group++) begin : g_group
        wire negate = digits[2*group+2];
        wire single = digits[2*group+1] ^ digits[2*group];
        wire double = (digits[2*group+2] & ~digits[2*group+1] & ~digits[2*group])
                      | (~digits[2*group+2] & digits[2*group+1] & digits[2*group]);
        wire [PARTIAL-1:0] selected = ({PARTIAL{single}} & {a_stage[A_WIDTH-1], a_stage})
                                      | ({PARTIAL{double}} & {a_stage, 1'b0});
        wire [PARTIAL-1:0] flipped = selected ^ {PARTIAL{negate}};

        assign rows[group] = WIDTH'({~flipped[PARTIAL-1], flipped[PARTIAL-2:0]}) << (2 * group);
        assign negate_row[2*group] = negate;
        assign negate_row[2*group+1] = 1'b0;
      end

      if (WIDTH > 2 * GROUPS) begin : g_negate_top
        assign negate_row[WIDTH-1:2*GROUPS] = '0;
      end

      assign rows[GROUPS] = negate_row;
      assign rows[GROUPS+1] = CORRECTION;
    end else begin : g_reduce
      localparam int COUNT = rows_after(level - 1);
      localparam int TRIPLES = COUNT / 3;

      for (genvar group = 0; group < TRIPLES; group++) begin : g_group
        wire [WIDTH-1:0] first = g_level[level-1].rows[3*group];
        wire [WIDTH-1:0] second = g_level[level-1].rows[3*group+1];
        wire [WIDTH-1:0] third = g_level[level-1].rows[3*group+2];

        assign rows[2*group] = first ^ second ^ third;
        assign rows[2*group+1] = ((first & second) | (first & third) | (second & third)) << 1;
      end

      for (genvar rest = 0; rest < COUNT % 3; rest++) begin : g_rest
        assign rows[2*TRIPLES+rest] = g_level[level-1].rows[3*TRIPLES+rest];
      end

      for (genvar unused = 2 * TRIPLES + COUNT % 3; unused < ROWS; unused++) begin : g_unused
        assign rows[unused] = '0;
      end
    end
  end

  // Add the low third of the two rows already in the reduction stage, where the few rows
  // that reach those bits leave time, and keep only its sum and carry out
  localparam int LOW = WIDTH / 3;
  localparam int HIGH = WIDTH - LOW;

  logic [LOW:0] low_total;
  logic [HIGH-1:0] sum_stage;
  logic [HIGH-1:0] carry_stage;
  logic [LOW-1:0] low_stage;
  logic low_carry;

  assign low_total = {1'b0, g_level[LEVELS].rows[0][LOW-1:0]} + {1'b0, g_level[LEVELS].rows[1][LOW-1:0]};

  // Register only the bits of the two rows that can vary. At some widths the sign
  // correction leaves a column constant, and a register there would keep a free start
  // value that synthesis does not.
  for (genvar column = LOW; column < WIDTH; column++) begin : g_column
    if (SUM_KNOWN[column]) begin : g_sum_constant
      assign sum_stage[column-LOW] = SUM_VALUE[column];
    end else begin : g_sum
      always_ff @(posedge clk) begin
        sum_stage[column-LOW] <= g_level[LEVELS].rows[0][column];
      end
    end

    if (CARRY_KNOWN[column]) begin : g_carry_constant
      assign carry_stage[column-LOW] = CARRY_VALUE[column];
    end else begin : g_carry
      always_ff @(posedge clk) begin
        carry_stage[column-LOW] <= g_level[LEVELS].rows[1][column];
      end
    end
  end

  always_ff @(posedge clk) begin
    low_stage <= low_total[LOW-1:0];
    low_carry <= low_total[LOW];
  end

  always_ff @(posedge clk) begin
    product <= signed'({sum_stage + carry_stage + HIGH'(low_carry), low_stage});
  end

endmodule
