// Sequence detector partition

module mlsd_partition
  import mlsd_partition_pkg::*;
#(
  parameter int LANE_MULTIPLIERS = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,
  input  logic        obs_valid,
  output logic        obs_ready,
  input  logic [3:0]  obs_channel,
  input  logic        obs_restart,
  input  logic [15:0] obs_i,
  input  logic [15:0] obs_q,
  output logic        dec_valid,
  input  logic        dec_ready,
  output logic [3:0]  dec_channel,
  output logic [15:0] dec_bits,
  input  logic [15:0] cfg_noise_variance,
  input  logic [15:0] cfg_process_noise,
  input  logic [14:0] cfg_initial_variance,
  input  logic [15:0] cfg_initial_tap_i,
  input  logic [15:0] cfg_initial_tap_q,
  input  logic        readback_valid,
  output logic        readback_ready,
  input  logic [3:0]  readback_channel,
  output logic        readback_done,
  output logic [95:0] readback_taps
);

  localparam int OUTPUT_DEPTH = 4;

  // Scan chains are stitched in the flow
  assign scan_out = '0;

  // Retime the reset once more before the reset tree
  logic reset_retimed;
  logic reset_n;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) reset_retimed <= 1'b0;
    else reset_retimed <= 1'b1;
  end

  assign reset_n = test_mode ? rst_n : reset_retimed;

  // Input registers
  logic obs_valid_registered;
  logic [36:0] obs_registered;
  logic dec_ready_registered;
  logic readback_valid_registered;
  logic [3:0] readback_channel_registered;
  logic [15:0] noise_variance;
  logic [15:0] process_noise;
  logic [14:0] initial_variance;
  logic [15:0] initial_tap_i;
  logic [15:0] initial_tap_q;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      obs_valid_registered <= 1'b0;
      dec_ready_registered <= 1'b0;
      readback_valid_registered <= 1'b0;
    end else begin
      obs_valid_registered <= obs_valid;
      dec_ready_registered <= dec_ready;
      readback_valid_registered <= readback_valid;
    end
  end

  always_ff @(posedge clk) begin
    obs_registered <= {obs_channel, obs_restart, obs_q, obs_i};
    readback_channel_registered <= readback_channel;
    noise_variance <= cfg_noise_variance;
    process_noise <= cfg_process_noise;
    initial_variance <= cfg_initial_variance;
    initial_tap_i <= cfg_initial_tap_i;
    initial_tap_q <= cfg_initial_tap_q;
  end

  // R acts as at least 1
  logic [15:0] noise_floor;

  always_ff @(posedge clk) begin
    noise_floor <= (noise_variance[15] || noise_variance == 16'd0) ? 16'd1 : noise_variance;
  end

  // Observation queue
  logic head_valid;
  logic [36:0] head;
  logic head_pop;

  mlsd_partition_observation_queue #(
    .DEPTH(4),
    .WIDTH(37)
  ) u_observation_queue (
    .clk             (clk),
    .reset_n         (reset_n),
    .valid_registered(obs_valid_registered),
    .data_registered (obs_registered),
    .ready           (obs_ready),
    .pop             (head_pop),
    .head_valid      (head_valid),
    .head            (head)
  );

  // Sequencer
  logic word_taken;
  logic [5:0] slot_cycle;
  logic [5:0] upcoming_cycle;
  logic upcoming_busy;
  logic upcoming_busy_previous;
  logic busy;
  logic busy_previous;
  logic next_busy;
  logic [15:0] observation_i;
  logic [15:0] observation_q;
  logic [3:0] channel;
  logic [6:0] symbol_index;
  logic release_word;
  logic load_initial;
  logic [1:0] load_word;
  logic symbol_start;
  logic next_parity;
  logic [LANES-1:0][3:0] load_write_early;
  logic move_taps_early;
  logic move_covariance_early;
  logic capture_taps_early;
  logic capture_covariance_early;
  logic [1:0] store_lane;
  logic [1:0] store_word_early;
  logic state_write_enable;
  logic [7:0] state_write_address;
  logic load_read_enable;
  logic [7:0] load_read_address;

  mlsd_partition_sequencer #(
    .LANE_MULTIPLIERS(LANE_MULTIPLIERS),
    .OUTPUT_DEPTH    (OUTPUT_DEPTH)
  ) u_sequencer (
    .clk                   (clk),
    .reset_n               (reset_n),
    .head_valid            (head_valid),
    .head_channel          (head[36:33]),
    .head_restart          (head[32]),
    .head_i                (head[15:0]),
    .head_q                (head[31:16]),
    .head_pop              (head_pop),
    .word_taken            (word_taken),
    .slot_cycle            (slot_cycle),
    .upcoming_cycle        (upcoming_cycle),
    .upcoming_busy         (upcoming_busy),
    .upcoming_busy_previous(upcoming_busy_previous),
    .busy                  (busy),
    .busy_previous         (busy_previous),
    .next_busy             (next_busy),
    .observation_i         (observation_i),
    .observation_q         (observation_q),
    .channel               (channel),
    .symbol_index          (symbol_index),
    .release_word          (release_word),
    .load_initial          (load_initial),
    .load_word             (load_word),
    .symbol_start          (symbol_start),
    .next_parity           (next_parity),
    .load_write_early      (load_write_early),
    .move_taps_early       (move_taps_early),
    .move_covariance_early (move_covariance_early),
    .capture_taps_early    (capture_taps_early),
    .capture_covariance_early(capture_covariance_early),
    .store_lane            (store_lane),
    .store_word_early      (store_word_early),
    .state_write_enable    (state_write_enable),
    .state_write_address   (state_write_address),
    .state_read_enable     (load_read_enable),
    .state_read_address    (load_read_address)
  );

  // Lane schedule
  logic [1:0] square_enable;
  logic compare_enable;
  logic exchange_enable;
  logic exchange_early;
  logic gain_early;
  logic divisor_enable;
  logic normalize_enable;
  logic traceback_start;
  logic [LANES-1:0] reciprocal_select;
  logic [LANES-1:0] reciprocal_capture;
  logic [LANE_MULTIPLIERS-1:0][SOURCES-1:0] select_a;
  logic [LANE_MULTIPLIERS-1:0][SOURCES-1:0] select_b;
  logic [MAX_COMBINERS-1:0] combine_negate_early;
  logic [ENTRIES-1:0] entry_write;
  logic [TAP_TERMS-1:0] tap_prepare_early;
  logic [TAP_TERMS-1:0] tap_write_early;
  logic [COVARIANCE_TERMS-1:0] covariance_prepare_early;
  logic [COVARIANCE_TERMS-1:0] covariance_update_early;

  mlsd_partition_schedule #(
    .LANE_MULTIPLIERS(LANE_MULTIPLIERS)
  ) u_schedule (
    .clk                   (clk),
    .reset_n               (reset_n),
    .upcoming_cycle        (upcoming_cycle),
    .upcoming_busy         (upcoming_busy),
    .upcoming_busy_previous(upcoming_busy_previous),
    .square_enable         (square_enable),
    .compare_enable        (compare_enable),
    .exchange_enable       (exchange_enable),
    .exchange_early        (exchange_early),
    .gain_early            (gain_early),
    .divisor_enable        (divisor_enable),
    .normalize_enable      (normalize_enable),
    .traceback_start       (traceback_start),
    .reciprocal_select     (reciprocal_select),
    .reciprocal_capture    (reciprocal_capture),
    .select_a              (select_a),
    .select_b              (select_b),
    .combine_negate_early  (combine_negate_early),
    .entry_write           (entry_write),
    .tap_prepare_early     (tap_prepare_early),
    .tap_write_early       (tap_write_early),
    .covariance_prepare_early(covariance_prepare_early),
    .covariance_update_early(covariance_update_early)
  );

  // Clock gates
  logic [LANES-1:0] lane_gated_clk;
  logic reciprocal_clk;
  logic traceback_clk;
  logic lane_enable;

  assign lane_enable = busy || busy_previous || next_busy;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_gate
    mlsd_clock_gate u_gate (
      .clk        (clk),
      .enable     (lane_enable),
      .test_enable(scan_en),
      .gated_clk  (lane_gated_clk[lane])
    );
  end

  mlsd_clock_gate u_reciprocal_gate (
    .clk        (clk),
    .enable     (busy),
    .test_enable(scan_en),
    .gated_clk  (reciprocal_clk)
  );

  mlsd_clock_gate u_traceback_gate (
    .clk        (clk),
    .enable     (busy && release_word),
    .test_enable(scan_en),
    .gated_clk  (traceback_clk)
  );

  // State memory read words, straight from the macros
  logic [31:0] tap_read_data;
  logic [31:0] covariance_read_data;
  logic [31:0] tap_read_word;
  logic [31:0] covariance_read_word;

  always_ff @(posedge clk) begin
    tap_read_word <= tap_read_data;
    covariance_read_word <= covariance_read_data;
  end

  // Initial values enter the transfer buffers in place of the read words
  logic [31:0] load_tap_word;
  logic [31:0] load_covariance_word;

  always_comb begin
    load_tap_word = tap_read_word;
    load_covariance_word = covariance_read_word;
    if (load_initial) begin
      case (load_word)
        2'd1: load_tap_word = {initial_tap_q, initial_tap_i};
        2'd3: load_tap_word = {1'b0, initial_variance, 16'd0};
        default: load_tap_word = '0;
      endcase
      load_covariance_word = (load_word == 2'd0) ? {1'b0, initial_variance, 1'b0, initial_variance} : 32'd0;
    end
  end

  // Lanes
  logic [LANES-1:0][1:0][15:0] candidates;
  logic [LANES-1:0][15:0] metrics;
  logic [LANES-1:0] decisions;
  logic [LANES-1:0] selected_decisions;
  logic [LANES-1:0][15:0] selected_metrics;
  logic [LANES-1:0][TAP_TERMS-1:0][15:0] lane_taps;
  logic [LANES-1:0][COVARIANCE_TERMS-1:0][15:0] lane_covariance;
  logic [LANES-1:0][1:0][15:0] lane_branch_i;
  logic [LANES-1:0][1:0][15:0] lane_branch_q;
  logic [LANES-1:0][16:0] divisors;
  logic [14:0] reciprocal;
  logic [LANES-1:0][31:0] store_tap_words;
  logic [LANES-1:0][31:0] store_covariance_words;
  logic [LANES-1:0][TAP_TERMS-1:0] lane_tap_write;
  logic [LANES-1:0][COVARIANCE_TERMS-1:0] lane_covariance_update;
  logic [TAP_TERMS-1:0] tap_write;
  logic [COVARIANCE_TERMS-1:0] covariance_update;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    localparam int FIRST = 2 * (lane % 2);
    localparam int BRANCH = lane / 2;

    mlsd_partition_lane #(
      .LANE_MULTIPLIERS(LANE_MULTIPLIERS),
      .STATE           (lane)
    ) u_lane (
      .clk                     (lane_gated_clk[lane]),
      .reset_n                 (reset_n),
      .observation_i           (observation_i),
      .observation_q           (observation_q),
      .symbol_start            (symbol_start),
      .next_parity             (next_parity),
      .noise_floor             (noise_floor),
      .process_noise           (process_noise),
      .square_enable           (square_enable),
      .compare_enable          (compare_enable),
      .exchange_early          (exchange_early),
      .gain_early              (gain_early),
      .divisor_enable          (divisor_enable),
      .normalize_enable        (normalize_enable),
      .reciprocal_capture      (reciprocal_capture[lane]),
      .select_a                (select_a),
      .select_b                (select_b),
      .combine_negate_early    (combine_negate_early),
      .entry_write             (entry_write),
      .tap_prepare_early       (tap_prepare_early),
      .tap_write_early         (tap_write_early),
      .covariance_prepare_early(covariance_prepare_early),
      .covariance_update_early (covariance_update_early),
      .tap_write               (lane_tap_write[lane]),
      .covariance_update       (lane_covariance_update[lane]),
      .candidates              (candidates[lane]),
      .metric                  (metrics[lane]),
      .decision                (decisions[lane]),
      .decision_in             (selected_decisions[lane]),
      .metric_in               (selected_metrics[lane]),
      .taps_out                (lane_taps[lane]),
      .covariance_out          (lane_covariance[lane]),
      .branch_i_out            (lane_branch_i[lane]),
      .branch_q_out            (lane_branch_q[lane]),
      .predecessor_taps        ({lane_taps[FIRST+1], lane_taps[FIRST]}),
      .predecessor_covariance  ({lane_covariance[FIRST+1], lane_covariance[FIRST]}),
      .predecessor_innovation_i({lane_branch_i[FIRST+1][BRANCH], lane_branch_i[FIRST][BRANCH]}),
      .predecessor_innovation_q({lane_branch_q[FIRST+1][BRANCH], lane_branch_q[FIRST][BRANCH]}),
      .divisor                 (divisors[lane]),
      .reciprocal              (reciprocal),
      .load_write_early        (load_write_early[lane]),
      .load_tap_word           (load_tap_word),
      .load_covariance_word    (load_covariance_word),
      .move_taps_early         (move_taps_early),
      .move_covariance_early   (move_covariance_early),
      .capture_taps_early      (capture_taps_early),
      .capture_covariance_early(capture_covariance_early),
      .store_word_early        (store_word_early),
      .store_tap_word          (store_tap_words[lane]),
      .store_covariance_word   (store_covariance_words[lane])
    );
  end

  // Lane 0's tap and covariance write strobes, which the partition bench watches
  assign tap_write = lane_tap_write[0];
  assign covariance_update = lane_covariance_update[0];

  mlsd_partition_compare_select u_compare_select (
    .candidates(candidates),
    .decisions (selected_decisions),
    .metrics   (selected_metrics)
  );

  mlsd_partition_reciprocal u_reciprocal (
    .clk       (reciprocal_clk),
    .select    (reciprocal_select),
    .divisors  (divisors),
    .reciprocal(reciprocal)
  );

  // Tap memory with stores on port A, loads and readback on port B
  logic readback_read_enable;
  logic [7:0] readback_read_address;

  mlsd_sram_2p u_tap_memory (
    .clk          (clk),
    .reset_n      (rst_n),
    .write_enable (state_write_enable),
    .write_address(state_write_address),
    .write_data   (store_tap_words[store_lane]),
    .write_mask   ('1),
    .read_enable  (load_read_enable || readback_read_enable),
    .read_address (load_read_enable ? load_read_address : readback_read_address),
    .read_data    (tap_read_data)
  );

  mlsd_sram_2p u_covariance_memory (
    .clk          (clk),
    .reset_n      (rst_n),
    .write_enable (state_write_enable),
    .write_address(state_write_address),
    .write_data   (store_covariance_words[store_lane]),
    .write_mask   ('1),
    .read_enable  (load_read_enable),
    .read_address (load_read_address),
    .read_data    (covariance_read_data)
  );

  // Decision memory with the nibble of symbol k at {channel, k[6:3]}, bits 4 k[2:0]
  logic decision_read_enable;
  logic [7:0] decision_read_address;
  logic [31:0] decision_read_data;
  logic [31:0] decision_read_word;
  logic [31:0] decision_mask;

  assign decision_mask = 32'hf << {symbol_index[2:0], 2'b00};

  mlsd_sram_2p u_decision_memory (
    .clk          (clk),
    .reset_n      (rst_n),
    .write_enable (exchange_enable),
    .write_address({channel, symbol_index[6:3]}),
    .write_data   ({8{decisions}}),
    .write_mask   (decision_mask),
    .read_enable  (decision_read_enable),
    .read_address (decision_read_address),
    .read_data    (decision_read_data)
  );

  // Keep every read word register on the clock branch of its macro
  always_ff @(posedge clk) begin
    decision_read_word <= decision_read_data;
  end

  // Traceback and decided words
  logic traceback_done;
  logic [3:0] traceback_channel;
  logic [15:0] traceback_bits;

  mlsd_partition_traceback u_traceback (
    .clk         (traceback_clk),
    .reset_n     (reset_n),
    .start       (traceback_start && release_word),
    .channel     (channel),
    .newest_word (symbol_index[6:3]),
    .metrics     (metrics),
    .read_enable (decision_read_enable),
    .read_address(decision_read_address),
    .read_word   (decision_read_word),
    .done        (traceback_done),
    .done_channel(traceback_channel),
    .bits        (traceback_bits)
  );

  mlsd_partition_output_queue #(
    .DEPTH(OUTPUT_DEPTH)
  ) u_output_queue (
    .clk             (clk),
    .reset_n         (reset_n),
    .push            (traceback_done),
    .push_channel    (traceback_channel),
    .push_bits       (traceback_bits),
    .ready_registered(dec_ready_registered),
    .taken           (word_taken),
    .dec_valid       (dec_valid),
    .dec_channel     (dec_channel),
    .dec_bits        (dec_bits)
  );

  // Readback requests, one at a time
  logic readback_ready_delayed;
  logic readback_request;
  logic readback_busy;

  assign readback_request = readback_valid_registered && readback_ready_delayed;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      readback_ready <= 1'b0;
      readback_ready_delayed <= 1'b0;
    end else begin
      readback_ready_delayed <= readback_ready;
      readback_ready <= !readback_ready && !readback_busy && !readback_request;
    end
  end

  mlsd_partition_readback #(
    .LANE_MULTIPLIERS(LANE_MULTIPLIERS)
  ) u_readback (
    .clk            (clk),
    .reset_n        (reset_n),
    .slot_cycle     (slot_cycle),
    .request        (readback_request),
    .request_channel(readback_channel_registered),
    .busy           (readback_busy),
    .read_enable    (readback_read_enable),
    .read_address   (readback_read_address),
    .read_word      (tap_read_word),
    .done           (readback_done),
    .taps           (readback_taps)
  );

endmodule
