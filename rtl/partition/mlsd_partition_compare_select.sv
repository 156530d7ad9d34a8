// Add-compare-select across the lanes

module mlsd_partition_compare_select
  import mlsd_partition_pkg::*;
(
  input  logic [LANES-1:0][1:0][15:0] candidates,
  output logic [LANES-1:0]            decisions,
  output logic [LANES-1:0][15:0]      metrics
);

  // Pick the predecessor 2 s'[0] + d for branch bit s'[1]
  for (genvar state = 0; state < LANES; state++) begin : g_state
    localparam int BRANCH = state / 2;
    localparam int FIRST = 2 * (state % 2);

    logic [15:0] first;
    logic [15:0] second;
    logic [15:0] difference;

    assign first = candidates[FIRST][BRANCH];
    assign second = candidates[FIRST+1][BRANCH];
    assign difference = second - first;
    assign decisions[state] = difference[15];
    assign metrics[state] = difference[15] ? second : first;
  end

endmodule
