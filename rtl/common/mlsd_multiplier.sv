// Pipelined signed multiplier

module mlsd_multiplier #(
  parameter int A_WIDTH = 16,
  parameter int B_WIDTH = 16
) (
  input  logic                              clk,
  input  logic signed [A_WIDTH-1:0]         a,
  input  logic signed [B_WIDTH-1:0]         b,
  output logic signed [A_WIDTH+B_WIDTH-1:0] product
);

  localparam int WIDTH = A_WIDTH + B_WIDTH;
  localparam int ROWS = B_WIDTH + 1;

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

  localparam int LEVELS = tree_levels();

  // Baugh-Wooley sign correction
  localparam logic [WIDTH-1:0] CORRECTION = (WIDTH'(1) << (A_WIDTH - 1)) + (WIDTH'(1) << (B_WIDTH - 1)) + (WIDTH'(1) << (WIDTH - 1));

  logic signed [A_WIDTH-1:0] a_stage;
  logic signed [B_WIDTH-1:0] b_stage;
  logic [WIDTH-1:0] sum_stage;
  logic [WIDTH-1:0] carry_stage;

  // Capture operands
  always_ff @(posedge clk) begin
    a_stage <= a;
    b_stage <= b;
  end

  // Form the partial products, then reduce them to two rows with carry-save adders
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    wire [WIDTH-1:0] rows [ROWS];

    if (level == 0) begin : g_partial
      for (genvar row = 0; row < B_WIDTH; row++) begin : g_row
        wire [A_WIDTH-1:0] bits;

        for (genvar column = 0; column < A_WIDTH; column++) begin : g_bit
          if ((column == A_WIDTH - 1) != (row == B_WIDTH - 1)) begin : g_inverted
            assign bits[column] = ~(a_stage[column] & b_stage[row]);
          end else begin : g_plain
            assign bits[column] = a_stage[column] & b_stage[row];
          end
        end

        assign rows[row] = WIDTH'(bits) << row;
      end

      assign rows[B_WIDTH] = CORRECTION;
    end else begin : g_reduce
      localparam int COUNT = rows_after(level - 1);
      localparam int GROUPS = COUNT / 3;

      for (genvar group = 0; group < GROUPS; group++) begin : g_group
        wire [WIDTH-1:0] first = g_level[level-1].rows[3*group];
        wire [WIDTH-1:0] second = g_level[level-1].rows[3*group+1];
        wire [WIDTH-1:0] third = g_level[level-1].rows[3*group+2];

        assign rows[2*group] = first ^ second ^ third;
        assign rows[2*group+1] = ((first & second) | (first & third) | (second & third)) << 1;
      end

      for (genvar rest = 0; rest < COUNT % 3; rest++) begin : g_rest
        assign rows[2*GROUPS+rest] = g_level[level-1].rows[3*GROUPS+rest];
      end

      for (genvar unused = 2 * GROUPS + COUNT % 3; unused < ROWS; unused++) begin : g_unused
        assign rows[unused] = '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    sum_stage <= g_level[LEVELS].rows[0];
    carry_stage <= g_level[LEVELS].rows[1];
  end

  // Add the two rows
  always_ff @(posedge clk) begin
    product <= $signed(sum_stage + carry_stage);
  end

endmodule
