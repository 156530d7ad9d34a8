// Partition unit bench

`timescale 1ns / 1ps

module partition_tb
  import mlsd_partition_pkg::*;
#(
  parameter int LANE_MULTIPLIERS = 2
);

  localparam int SYMBOL_CYCLES = symbol_cycles(LANE_MULTIPLIERS);
  localparam int MAX_OBSERVATIONS = 4096;
  localparam int MAX_WORDS = 1024;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic obs_valid = 1'b0;
  logic obs_ready;
  logic [3:0] obs_channel = '0;
  logic obs_restart = 1'b0;
  logic [15:0] obs_i = '0;
  logic [15:0] obs_q = '0;
  logic dec_valid;
  logic dec_ready = 1'b0;
  logic [3:0] dec_channel;
  logic [15:0] dec_bits;
  logic [15:0] noise_variance;
  logic [15:0] process_noise;
  logic [14:0] initial_variance;
  logic [31:0] initial_tap;
  logic readback_valid = 1'b0;
  logic readback_ready;
  logic [3:0] readback_channel = '0;
  logic readback_done;
  logic [95:0] readback_taps;
  logic [3:0] scan_out;

  always #3.571 clk = ~clk;

  mlsd_partition #(
    .LANE_MULTIPLIERS(LANE_MULTIPLIERS)
  ) dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (1'b0),
    .test_mode           (1'b0),
    .scan_in             (4'd0),
    .scan_out            (scan_out),
    .obs_valid           (obs_valid),
    .obs_ready           (obs_ready),
    .obs_channel         (obs_channel),
    .obs_restart         (obs_restart),
    .obs_i               (obs_i),
    .obs_q               (obs_q),
    .dec_valid           (dec_valid),
    .dec_ready           (dec_ready),
    .dec_channel         (dec_channel),
    .dec_bits            (dec_bits),
    .cfg_noise_variance  (noise_variance),
    .cfg_process_noise   (process_noise),
    .cfg_initial_variance(initial_variance),
    .cfg_initial_tap_i   (initial_tap[15:0]),
    .cfg_initial_tap_q   (initial_tap[31:16]),
    .readback_valid      (readback_valid),
    .readback_ready      (readback_ready),
    .readback_channel    (readback_channel),
    .readback_done       (readback_done),
    .readback_taps       (readback_taps)
  );

  // Vectors and options
  logic [39:0] observations [MAX_OBSERVATIONS];
  logic [19:0] decided [MAX_WORDS];
  logic [103:0] final_taps [16];
  logic [95:0] history [MAX_OBSERVATIONS];
  string prefix;
  int observation_count;
  int word_count;
  int channel_count;
  int history_count;
  int gap;
  int ready_percent;
  int stall;
  int midway_readback;
  int errors = 0;
  longint cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // Check the schedule tables against the timing rules
  function automatic int check_schedule();
    int failures;
    int exchange;
    int available;
    int source;
    int first;
    int second;
    int combiner;
    bit gain_split;
    failures = 0;
    exchange = exchange_cycle(LANE_MULTIPLIERS);
    gain_split = issue_cycle(LANE_MULTIPLIERS, 2 * FIRST_ENTRY_PAIR) > gain_cycle(LANE_MULTIPLIERS) + 1;
    for (int operation = 0; operation < OPERATIONS; operation++) begin
      for (int other = operation + 1; other < OPERATIONS; other++)
        if (issue_multiplier(LANE_MULTIPLIERS, operation) == issue_multiplier(LANE_MULTIPLIERS, other)
            && issue_cycle(LANE_MULTIPLIERS, operation) % SYMBOL_CYCLES == issue_cycle(LANE_MULTIPLIERS, other) % SYMBOL_CYCLES) begin
          $display("schedule: operations %0d and %0d share a multiplier cycle", operation, other);
          failures++;
        end
      for (int side = 0; side < 2; side++) begin
        source = side == 0 ? operand_a(operation) : operand_b(operation);
        // Branch 1 is formed a cycle after branch 0, and half of the gains a cycle late when the schedule allows it
        if (source < SOURCE_GAIN) available = (operation < 4) ? ((source >= SOURCE_BRANCH_I) ? 2 : 1) : exchange + 1;
        else if (source < SOURCE_GAIN_INNOVATION) available = gain_cycle(LANE_MULTIPLIERS) + (gain_split ? 2 : 1);
        else if (source < SOURCE_RECIPROCAL) available = entry_write_cycle(LANE_MULTIPLIERS, source - SOURCE_GAIN_INNOVATION) + 1;
        else available = reciprocal_ready_cycle(LANE_MULTIPLIERS, LANES - 1);
        if (issue_cycle(LANE_MULTIPLIERS, operation) < available) begin
          $display("schedule: operation %0d issues at %0d before its operand is ready at %0d",
                   operation, issue_cycle(LANE_MULTIPLIERS, operation), available);
          failures++;
        end
      end
    end
    for (int pair = 0; pair < PAIRS; pair++) begin
      first = 2 * pair;
      second = 2 * pair + 1;
      combiner = pair_combiner(LANE_MULTIPLIERS, pair);
      if (issue_multiplier(LANE_MULTIPLIERS, first) != combiner_first(LANE_MULTIPLIERS, combiner)
          || issue_multiplier(LANE_MULTIPLIERS, second) != combiner_second(LANE_MULTIPLIERS, combiner)
          || issue_cycle(LANE_MULTIPLIERS, second) - issue_cycle(LANE_MULTIPLIERS, first)
             != int'(combiner_holds(LANE_MULTIPLIERS, combiner))) begin
        $display("schedule: pair %0d does not match combiner %0d", pair, combiner);
        failures++;
      end
      if (pair >= FIRST_ENTRY_PAIR && pair_complete_cycle(LANE_MULTIPLIERS, pair) <= normalize_cycle(LANE_MULTIPLIERS)) begin
        $display("schedule: pair %0d is shifted before n is known", pair);
        failures++;
      end
      for (int other = pair + 1; other < PAIRS; other++)
        if (pair_combiner(LANE_MULTIPLIERS, other) == combiner
            && pair_complete_cycle(LANE_MULTIPLIERS, other) == pair_complete_cycle(LANE_MULTIPLIERS, pair)) begin
          $display("schedule: pairs %0d and %0d complete together on one combiner", pair, other);
          failures++;
        end
    end
    if (pair_complete_cycle(LANE_MULTIPLIERS, 1) != squares_done(LANE_MULTIPLIERS)
        || pair_complete_cycle(LANE_MULTIPLIERS, 0) > squares_done(LANE_MULTIPLIERS)) begin
      $display("schedule: squared errors are not done at cycle %0d", squares_done(LANE_MULTIPLIERS));
      failures++;
    end
    if (taps_ready_cycle(LANE_MULTIPLIERS) > SYMBOL_CYCLES) begin
      $display("schedule: taps are ready at %0d, after the next symbol starts", taps_ready_cycle(LANE_MULTIPLIERS));
      failures++;
    end
    if (covariance_final_cycle(LANE_MULTIPLIERS) > SYMBOL_CYCLES + COVARIANCE_MOVE_CYCLE) begin
      $display("schedule: covariance is final at %0d, after the load moves it", covariance_final_cycle(LANE_MULTIPLIERS));
      failures++;
    end
    return failures;
  endfunction

  // Drive observations
  int sent = 0;
  int cooldown = 0;
  int channel_sent [16];

  initial for (int channel = 0; channel < 16; channel++) channel_sent[channel] = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (obs_valid && obs_ready) begin
        channel_sent[obs_channel] = channel_sent[obs_channel] + 1;
        sent = sent + 1;
        cooldown = gap >= 0 ? gap : $urandom_range(-gap, 0);
      end
      if (cooldown > 0) begin
        cooldown = cooldown - 1;
        obs_valid <= 1'b0;
      end else if (sent < observation_count) begin
        obs_valid <= 1'b1;
        {obs_restart, obs_channel, obs_q, obs_i} <= observations[sent][36:0];
      end else begin
        obs_valid <= 1'b0;
      end
    end
  end

  // Drive the output ready
  always @(posedge clk) begin
    if (!rst_n || cycle < longint'(stall) + 20) dec_ready <= 1'b0;
    else dec_ready <= $urandom_range(99, 0) < ready_percent;
  end

  // Check decided words in channel order
  int received = 0;
  int expected_index [16];
  int queue_full_cycles = 0;

  function automatic int next_word(int channel, int start);
    for (int index = start; index < word_count; index++)
      if (decided[index][19:16] == 4'(channel)) return index;
    return -1;
  endfunction

  always @(posedge clk) begin
    if (rst_n && dec_valid && dec_ready) begin
      int index;
      index = next_word(dec_channel, expected_index[dec_channel]);
      if (index < 0) begin
        $display("FAIL word %0d: channel %0d bits %04x not expected", received, dec_channel, dec_bits);
        errors++;
      end else begin
        if (decided[index][15:0] != dec_bits) begin
          $display("FAIL word %0d: channel %0d bits %04x, model %04x", received, dec_channel, dec_bits, decided[index][15:0]);
          errors++;
        end
        expected_index[dec_channel] = index + 1;
      end
      received++;
    end
    if (rst_n && dut.u_observation_queue.count == 3'd4) queue_full_cycles++;
  end

  // Measure the survivor loop
  longint symbol_start = -1;
  longint last_tap_write = -1;
  longint last_covariance_update = -1;
  int loop_cycles = -1;
  int covariance_cycles = -1;
  int symbols = 0;
  int loop_mismatch = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (dut.g_lane[0].u_lane.innovation_enable) begin
        if (symbol_start >= 0 && last_tap_write > symbol_start) begin
          if (loop_cycles >= 0 && loop_cycles != int'(last_tap_write + 1 - symbol_start)) loop_mismatch++;
          loop_cycles = int'(last_tap_write + 1 - symbol_start);
        end
        symbol_start = cycle;
        symbols++;
      end
      if (|dut.tap_write) last_tap_write = cycle;
      if (|dut.covariance_update) begin
        last_covariance_update = cycle;
        if (int'(cycle - symbol_start) + 1 > covariance_cycles && cycle - symbol_start < SYMBOL_CYCLES + 8)
          covariance_cycles = int'(cycle - symbol_start) + 1;
      end
    end
  end

  // Count how each symbol got its state, and idle slots
  int source_count [4] = '{0, 0, 0, 0};
  int idle_slots = 0;

  always @(posedge clk) begin
    if (rst_n && dut.u_sequencer.decision_point) begin
      if (dut.u_sequencer.take) source_count[dut.u_sequencer.head_source]++;
      else idle_slots++;
    end
  end

  // Request a readback and wait for its taps, sampling the handshake between edges
  task automatic readback(input int channel, output logic [95:0] taps);
    int waited;
    @(negedge clk);
    readback_valid = 1'b1;
    readback_channel = 4'(channel);
    while (!readback_ready) @(negedge clk);
    @(negedge clk);
    readback_valid = 1'b0;
    waited = 0;
    while (!readback_done && waited < 40 * SYMBOL_CYCLES) begin
      @(negedge clk);
      waited++;
    end
    if (!readback_done) begin
      $display("FAIL readback of channel %0d never finished", channel);
      errors++;
    end
    taps = readback_taps;
  endtask

  int midway_done = 0;

  initial begin
    logic [95:0] taps;
    int limit;
    int matched;
    int history_seen;

    if (!$value$plusargs("vectors=%s", prefix)) prefix = "build/partition/vectors/alone";
    if (!$value$plusargs("observations=%d", observation_count)) observation_count = 0;
    if (!$value$plusargs("words=%d", word_count)) word_count = 0;
    if (!$value$plusargs("channels=%d", channel_count)) channel_count = 0;
    if (!$value$plusargs("history=%d", history_count)) history_count = 0;
    if (!$value$plusargs("gap=%d", gap)) gap = 0;
    if (!$value$plusargs("ready_percent=%d", ready_percent)) ready_percent = 100;
    if (!$value$plusargs("stall=%d", stall)) stall = 0;
    if (!$value$plusargs("midway_readback=%d", midway_readback)) midway_readback = 0;
    if (!$value$plusargs("noise_variance=%d", noise_variance)) noise_variance = 16'd328;
    if (!$value$plusargs("process_noise=%d", process_noise)) process_noise = 16'd2;
    if (!$value$plusargs("initial_variance=%d", initial_variance)) initial_variance = 15'd2048;
    if (!$value$plusargs("initial_tap=%d", initial_tap)) initial_tap = 32'h400;
    for (int channel = 0; channel < 16; channel++) expected_index[channel] = 0;

    $display("partition bench: LANE_MULTIPLIERS=%0d SYMBOL_CYCLES=%0d vectors %s", LANE_MULTIPLIERS, SYMBOL_CYCLES, prefix);
    $display("schedule: E=%0d exchange=%0d taps ready=%0d covariance final=%0d next exchange=%0d",
             squares_done(LANE_MULTIPLIERS), exchange_cycle(LANE_MULTIPLIERS), taps_ready_cycle(LANE_MULTIPLIERS),
             covariance_final_cycle(LANE_MULTIPLIERS), SYMBOL_CYCLES + exchange_cycle(LANE_MULTIPLIERS));
    errors += check_schedule();
    if (observation_count == 0) begin
      $display("FAIL no observations given");
      errors++;
    end
    $readmemh({prefix, "_observations.hex"}, observations, 0, observation_count - 1);
    if (word_count > 0) $readmemh({prefix, "_decided.hex"}, decided, 0, word_count - 1);
    $readmemh({prefix, "_final_taps.hex"}, final_taps, 0, channel_count - 1);
    if (history_count > 0) $readmemh({prefix, "_history.hex"}, history, 0, history_count - 1);

    // Reset
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    limit = observation_count * SYMBOL_CYCLES * 2 + stall + 40 * SYMBOL_CYCLES + 20000;

    // Offer everything and collect the words
    while ((sent < observation_count || received < word_count) && cycle < longint'(limit)) begin
      @(posedge clk);
      if (cycle % 20000 == 0)
        $display("progress: cycle %0d, %0d of %0d observations taken, %0d of %0d words", cycle, sent, observation_count, received, word_count);
      if (midway_readback != 0 && midway_done == 0 && sent >= observation_count / 2) begin
        history_seen = channel_sent[0];
        readback(0, taps);
        matched = 0;
        for (int index = (history_seen > 16 ? history_seen - 16 : 0); index < history_seen; index++)
          if (history[index] == taps) matched = 1;
        $display("midway readback of channel 0 after %0d of its symbols: %024x %s", history_seen, taps, matched ? "matches a recent state" : "MISMATCH");
        if (!matched) errors++;
        midway_done = 1;
      end
    end
    if (sent < observation_count || received < word_count) begin
      $display("FAIL timeout at cycle %0d: %0d of %0d observations, %0d of %0d words", cycle, sent, observation_count, received, word_count);
      errors++;
    end

    // Let the last symbols and their stores finish, then read every channel back
    while (symbols < observation_count && cycle < longint'(limit)) @(posedge clk);
    repeat (3 * SYMBOL_CYCLES) @(posedge clk);
    for (int index = 0; index < channel_count; index++) begin
      readback(int'(final_taps[index][99:96]), taps);
      if (taps != final_taps[index][95:0]) begin
        $display("FAIL readback channel %0d: %024x, model %024x", final_taps[index][99:96], taps, final_taps[index][95:0]);
        errors++;
      end
    end
    $display("readback: %0d channels checked", channel_count);

    repeat (3 * SYMBOL_CYCLES) @(posedge clk);
    if (dec_valid || received != word_count) begin
      $display("FAIL extra or missing words: %0d received, %0d expected", received, word_count);
      errors++;
    end
    $display("symbols processed: %0d in %0d cycles, observation queue full for %0d cycles", symbols, cycle, queue_full_cycles);
    $display("state sources: %0d loaded, %0d initial, %0d from the working set, %0d copied; %0d idle slots",
             source_count[SOURCE_LOAD], source_count[SOURCE_INITIAL], source_count[SOURCE_LOOP], source_count[SOURCE_COPY], idle_slots);
    $display("survivor loop: observation in the lanes to updated taps %0d cycles (table %0d), %0d symbols differ",
             loop_cycles, taps_ready_cycle(LANE_MULTIPLIERS), loop_mismatch);
    $display("covariance final at cycle %0d of the symbol", covariance_cycles);
    if (loop_cycles != taps_ready_cycle(LANE_MULTIPLIERS) || loop_mismatch != 0) errors++;
    if (errors == 0) $display("PASS %s LANE_MULTIPLIERS=%0d: %0d words bit-exact", prefix, LANE_MULTIPLIERS, received);
    else $display("FAIL %s LANE_MULTIPLIERS=%0d: %0d errors", prefix, LANE_MULTIPLIERS, errors);
    $finish;
  end

endmodule
