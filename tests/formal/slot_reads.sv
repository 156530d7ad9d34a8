// Slot register reads

module slot_reads
  import mlsd_partition_pkg::*;
#(
  parameter bit LATE_READER = 1'b0
) (
  input logic        clk,
  input logic        reset_n,
  input logic        head_valid,
  input logic [3:0]  head_channel,
  input logic        head_restart,
  input logic [15:0] head_i,
  input logic [15:0] head_q,
  input logic        word_taken
);

  localparam int SYMBOL_CYCLES = symbol_cycles(2);

  // Sequencer and schedule with free queue inputs
  logic [5:0] slot_cycle;
  logic [5:0] upcoming_cycle;
  logic upcoming_busy;
  logic upcoming_busy_previous;
  logic next_busy;
  logic [15:0] observation_i;
  logic [15:0] observation_q;
  logic symbol_start;
  logic next_parity;
  logic gain_early;

  mlsd_partition_sequencer #(
    .LANE_MULTIPLIERS(2)
  ) u_sequencer (
    .clk                     (clk),
    .reset_n                 (reset_n),
    .head_valid              (head_valid),
    .head_channel            (head_channel),
    .head_restart            (head_restart),
    .head_i                  (head_i),
    .head_q                  (head_q),
    .head_pop                (),
    .word_taken              (word_taken),
    .slot_cycle              (slot_cycle),
    .upcoming_cycle          (upcoming_cycle),
    .upcoming_busy           (upcoming_busy),
    .upcoming_busy_previous  (upcoming_busy_previous),
    .busy                    (),
    .busy_previous           (),
    .next_busy               (next_busy),
    .observation_i           (observation_i),
    .observation_q           (observation_q),
    .channel                 (),
    .symbol_index            (),
    .release_word            (),
    .load_initial            (),
    .load_word               (),
    .symbol_start            (symbol_start),
    .next_parity             (next_parity),
    .load_write_early        (),
    .move_taps_early         (),
    .move_covariance_early   (),
    .capture_taps_early      (),
    .capture_covariance_early(),
    .store_lane              (),
    .store_word_early        (),
    .state_write_enable      (),
    .state_write_address     (),
    .state_read_enable       (),
    .state_read_address      ()
  );

  mlsd_partition_schedule #(
    .LANE_MULTIPLIERS(2)
  ) u_schedule (
    .clk                     (clk),
    .reset_n                 (reset_n),
    .upcoming_cycle          (upcoming_cycle),
    .upcoming_busy           (upcoming_busy),
    .upcoming_busy_previous  (upcoming_busy_previous),
    .square_enable           (),
    .compare_enable          (),
    .exchange_enable         (),
    .exchange_early          (),
    .gain_early              (gain_early),
    .divisor_enable          (),
    .normalize_enable        (),
    .traceback_start         (),
    .reciprocal_select       (),
    .reciprocal_capture      (),
    .select_a                (),
    .select_b                (),
    .combine_negate_early    (),
    .entry_write             (),
    .tap_prepare_early       (),
    .tap_write_early         (),
    .covariance_prepare_early(),
    .covariance_update_early ()
  );

  // Lane strobes that enable the readers, as the lane registers them
  logic innovation_enable;
  logic innovation_second;
  logic gain_enable;
  logic gain_late;
  logic parity;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      innovation_enable <= 1'b0;
      innovation_second <= 1'b0;
      gain_enable <= 1'b0;
      gain_late <= 1'b0;
    end else begin
      innovation_enable <= symbol_start;
      innovation_second <= innovation_enable;
      gain_enable <= gain_early;
      gain_late <= gain_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (symbol_start) parity <= next_parity;
  end

  // Copies loaded in every cycle but the one that loads the originals
  logic [15:0] observation_i_copy;
  logic [15:0] observation_q_copy;
  logic parity_copy;

  always_ff @(posedge clk) begin
    if (!(slot_cycle == 6'(SYMBOL_CYCLES - 1) && next_busy)) begin
      observation_i_copy <= u_sequencer.next_i;
      observation_q_copy <= u_sequencer.next_q;
    end
    if (!symbol_start) parity_copy <= next_parity;
  end

  // Start from a reset
  logic started = 1'b0;

  always_ff @(posedge clk) started <= 1'b1;

  always_comb begin
    if (!started) assume (!reset_n);
  end

  // Compare wherever a lane reads the registers
  logic observation_read;
  logic parity_read;

  assign observation_read = innovation_enable || innovation_second || (LATE_READER && gain_late);
  assign parity_read = gain_early || gain_enable || (LATE_READER && gain_late);

  always_comb begin
    if (started && reset_n) begin
      if (observation_read)
        observation_agrees: assert (observation_i_copy == observation_i && observation_q_copy == observation_q);
      if (parity_read)
        parity_agrees: assert (parity_copy == parity);
    end
  end

endmodule
