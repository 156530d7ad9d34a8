// Mossbunker-MLSD top level

module mlsd (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        sample_valid,
  output logic        sample_ready,
  input  logic [31:0] sample_data,
  output logic        bits_valid,
  input  logic        bits_ready,
  output logic [15:0] bits_data,
  output logic [5:0]  bits_channel,
  input  logic        csr_req,
  output logic        csr_ack,
  input  logic        csr_write,
  input  logic [7:0]  csr_addr,
  input  logic [31:0] csr_wdata,
  output logic [31:0] csr_rdata,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out
);

  // resets
  logic core_rst_n;
  logic register_rst_n;
  logic core_rst_n_reg_clk;

  mlsd_reset_synchronizer u_core_reset (
    .clk         (clk),
    .test_mode   (test_mode),
    .rst_n       (rst_n),
    .synced_rst_n(core_rst_n)
  );

  mlsd_reset_synchronizer u_register_reset (
    .clk         (reg_clk),
    .test_mode   (test_mode),
    .rst_n       (reg_rst_n),
    .synced_rst_n(register_rst_n)
  );

  // rst_n released on reg_clk, for the register front end
  mlsd_reset_synchronizer u_core_reset_reg_clk (
    .clk         (reg_clk),
    .test_mode   (test_mode),
    .rst_n       (rst_n),
    .synced_rst_n(core_rst_n_reg_clk)
  );

  // register port
  logic         request;
  logic         held_write;
  logic [7:0]   held_address;
  logic [31:0]  held_write_data;
  logic         acknowledge;
  logic [31:0]  register_read_data;
  logic [63:0]  channel_enable;
  logic [95:0]  coefficients;
  logic [15:0]  noise_variance;
  logic [15:0]  process_noise;
  logic [14:0]  initial_variance;
  logic [15:0]  initial_tap_i;
  logic [15:0]  initial_tap_q;
  logic [3:0]   readback_valid;
  logic [3:0]   readback_ready;
  logic [3:0]   readback_channel;
  logic [3:0]   readback_done;
  logic [383:0] readback_taps;

  mlsd_register_front_end u_register_front_end (
    .reg_clk        (reg_clk),
    .reg_rst_n      (register_rst_n),
    .core_rst_n     (core_rst_n_reg_clk),
    .csr_req        (csr_req),
    .csr_ack        (csr_ack),
    .csr_write      (csr_write),
    .csr_addr       (csr_addr),
    .csr_wdata      (csr_wdata),
    .csr_rdata      (csr_rdata),
    .request        (request),
    .held_write     (held_write),
    .held_address   (held_address),
    .held_write_data(held_write_data),
    .acknowledge    (acknowledge),
    .read_data      (register_read_data)
  );

  mlsd_register_file u_register_file (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .request         (request),
    .held_write      (held_write),
    .held_address    (held_address),
    .held_write_data (held_write_data),
    .acknowledge     (acknowledge),
    .read_data       (register_read_data),
    .channel_enable  (channel_enable),
    .coefficients    (coefficients),
    .noise_variance  (noise_variance),
    .process_noise   (process_noise),
    .initial_variance(initial_variance),
    .initial_tap_i   (initial_tap_i),
    .initial_tap_q   (initial_tap_q),
    .readback_valid  (readback_valid),
    .readback_ready  (readback_ready),
    .readback_channel(readback_channel),
    .readback_done   (readback_done),
    .readback_taps   (readback_taps)
  );

  // sample input
  logic        sample_head_valid;
  logic [31:0] sample_head;
  logic        sample_pop;

  mlsd_sample_input u_sample_input (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .sample_valid  (sample_valid),
    .sample_ready  (sample_ready),
    .sample_data   (sample_data),
    .channel_enable(channel_enable),
    .head_valid    (sample_head_valid),
    .head_data     (sample_head),
    .pop           (sample_pop)
  );

  // history
  logic [3:0]  partition_space;
  logic [3:0]  observation_issue;
  logic        read_valid;
  logic        read_swap;
  logic        read_zero_early;
  logic        read_zero_late;
  logic [1:0]  read_pair;
  logic [5:0]  read_channel;
  logic        read_restart;
  logic [47:0] read_word_0;
  logic [47:0] read_word_1;

  mlsd_history u_history (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .sample_valid     (sample_head_valid),
    .sample_data      (sample_head),
    .sample_pop       (sample_pop),
    .partition_space  (partition_space),
    .observation_issue(observation_issue),
    .read_valid       (read_valid),
    .read_swap        (read_swap),
    .read_zero_early  (read_zero_early),
    .read_zero_late   (read_zero_late),
    .read_pair        (read_pair),
    .read_channel     (read_channel),
    .read_restart     (read_restart),
    .read_word_0      (read_word_0),
    .read_word_1      (read_word_1)
  );

  // matched filter
  logic        observation_valid;
  logic [5:0]  observation_channel;
  logic        observation_restart;
  logic [15:0] observation_i;
  logic [15:0] observation_q;

  mlsd_matched_filter u_matched_filter (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .coefficients       (coefficients),
    .read_valid         (read_valid),
    .read_swap          (read_swap),
    .read_zero_early    (read_zero_early),
    .read_zero_late     (read_zero_late),
    .read_pair          (read_pair),
    .read_channel       (read_channel),
    .read_restart       (read_restart),
    .read_word_0        (read_word_0),
    .read_word_1        (read_word_1),
    .observation_valid  (observation_valid),
    .observation_channel(observation_channel),
    .observation_restart(observation_restart),
    .observation_i      (observation_i),
    .observation_q      (observation_q)
  );

  // dispatch
  logic [3:0]  obs_valid;
  logic [3:0]  obs_ready;
  logic [15:0] obs_channel;
  logic [3:0]  obs_restart;
  logic [63:0] obs_i;
  logic [63:0] obs_q;

  mlsd_dispatch u_dispatch (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .observation_issue  (observation_issue),
    .partition_space    (partition_space),
    .observation_valid  (observation_valid),
    .observation_channel(observation_channel),
    .observation_restart(observation_restart),
    .observation_i      (observation_i),
    .observation_q      (observation_q),
    .obs_valid          (obs_valid),
    .obs_ready          (obs_ready),
    .obs_channel        (obs_channel),
    .obs_restart        (obs_restart),
    .obs_i              (obs_i),
    .obs_q              (obs_q)
  );

  // partitions
  logic [3:0]  dec_valid;
  logic [3:0]  dec_ready;
  logic [15:0] dec_channel;
  logic [63:0] dec_bits;

  mlsd_partition u_partition_0 (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in[3:0]),
    .scan_out            (scan_out[3:0]),
    .obs_valid           (obs_valid[0]),
    .obs_ready           (obs_ready[0]),
    .obs_channel         (obs_channel[3:0]),
    .obs_restart         (obs_restart[0]),
    .obs_i               (obs_i[15:0]),
    .obs_q               (obs_q[15:0]),
    .dec_valid           (dec_valid[0]),
    .dec_ready           (dec_ready[0]),
    .dec_channel         (dec_channel[3:0]),
    .dec_bits            (dec_bits[15:0]),
    .cfg_noise_variance  (noise_variance),
    .cfg_process_noise   (process_noise),
    .cfg_initial_variance(initial_variance),
    .cfg_initial_tap_i   (initial_tap_i),
    .cfg_initial_tap_q   (initial_tap_q),
    .readback_valid      (readback_valid[0]),
    .readback_ready      (readback_ready[0]),
    .readback_channel    (readback_channel),
    .readback_done       (readback_done[0]),
    .readback_taps       (readback_taps[95:0])
  );

  mlsd_partition u_partition_1 (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in[7:4]),
    .scan_out            (scan_out[7:4]),
    .obs_valid           (obs_valid[1]),
    .obs_ready           (obs_ready[1]),
    .obs_channel         (obs_channel[7:4]),
    .obs_restart         (obs_restart[1]),
    .obs_i               (obs_i[31:16]),
    .obs_q               (obs_q[31:16]),
    .dec_valid           (dec_valid[1]),
    .dec_ready           (dec_ready[1]),
    .dec_channel         (dec_channel[7:4]),
    .dec_bits            (dec_bits[31:16]),
    .cfg_noise_variance  (noise_variance),
    .cfg_process_noise   (process_noise),
    .cfg_initial_variance(initial_variance),
    .cfg_initial_tap_i   (initial_tap_i),
    .cfg_initial_tap_q   (initial_tap_q),
    .readback_valid      (readback_valid[1]),
    .readback_ready      (readback_ready[1]),
    .readback_channel    (readback_channel),
    .readback_done       (readback_done[1]),
    .readback_taps       (readback_taps[191:96])
  );

  mlsd_partition u_partition_2 (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in[11:8]),
    .scan_out            (scan_out[11:8]),
    .obs_valid           (obs_valid[2]),
    .obs_ready           (obs_ready[2]),
    .obs_channel         (obs_channel[11:8]),
    .obs_restart         (obs_restart[2]),
    .obs_i               (obs_i[47:32]),
    .obs_q               (obs_q[47:32]),
    .dec_valid           (dec_valid[2]),
    .dec_ready           (dec_ready[2]),
    .dec_channel         (dec_channel[11:8]),
    .dec_bits            (dec_bits[47:32]),
    .cfg_noise_variance  (noise_variance),
    .cfg_process_noise   (process_noise),
    .cfg_initial_variance(initial_variance),
    .cfg_initial_tap_i   (initial_tap_i),
    .cfg_initial_tap_q   (initial_tap_q),
    .readback_valid      (readback_valid[2]),
    .readback_ready      (readback_ready[2]),
    .readback_channel    (readback_channel),
    .readback_done       (readback_done[2]),
    .readback_taps       (readback_taps[287:192])
  );

  mlsd_partition u_partition_3 (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in[15:12]),
    .scan_out            (scan_out[15:12]),
    .obs_valid           (obs_valid[3]),
    .obs_ready           (obs_ready[3]),
    .obs_channel         (obs_channel[15:12]),
    .obs_restart         (obs_restart[3]),
    .obs_i               (obs_i[63:48]),
    .obs_q               (obs_q[63:48]),
    .dec_valid           (dec_valid[3]),
    .dec_ready           (dec_ready[3]),
    .dec_channel         (dec_channel[15:12]),
    .dec_bits            (dec_bits[63:48]),
    .cfg_noise_variance  (noise_variance),
    .cfg_process_noise   (process_noise),
    .cfg_initial_variance(initial_variance),
    .cfg_initial_tap_i   (initial_tap_i),
    .cfg_initial_tap_q   (initial_tap_q),
    .readback_valid      (readback_valid[3]),
    .readback_ready      (readback_ready[3]),
    .readback_channel    (readback_channel),
    .readback_done       (readback_done[3]),
    .readback_taps       (readback_taps[383:288])
  );

  // Take each partition's decided words into a register slice at the top, so that the
  // path across the strip to the merge's grant starts from a top-level register.
  logic [3:0]  decided_valid;
  logic [3:0]  decided_ready;
  logic [15:0] decided_channel;
  logic [63:0] decided_bits;

  for (genvar p = 0; p < 4; p++) begin : g_decided
    logic [19:0] word;

    mlsd_skid_buffer #(
      .WIDTH(20)
    ) u_slice (
      .clk      (clk),
      .rst_n    (core_rst_n),
      .in_valid (dec_valid[p]),
      .in_ready (dec_ready[p]),
      .in_data  ({dec_channel[4*p +: 4], dec_bits[16*p +: 16]}),
      .out_valid(decided_valid[p]),
      .out_ready(decided_ready[p]),
      .out_data (word)
    );

    assign decided_channel[4*p +: 4] = word[19:16];
    assign decided_bits[16*p +: 16] = word[15:0];
  end

  // merge and output
  mlsd_merge u_merge (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .dec_valid   (decided_valid),
    .dec_ready   (decided_ready),
    .dec_channel (decided_channel),
    .dec_bits    (decided_bits),
    .bits_valid  (bits_valid),
    .bits_ready  (bits_ready),
    .bits_data   (bits_data),
    .bits_channel(bits_channel)
  );

  // The top's own chains are stitched in the flow.
  assign scan_out[19:16] = 4'd0;

endmodule
