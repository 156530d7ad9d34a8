// Partition port testbench

module mlsd_partition_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import mlsd_bench_pkg::*;

  // Command codes
  localparam logic [7:0] OP_OBSERVATIONS = 8'h01;
  localparam logic [7:0] OP_IDLE = 8'h02;
  localparam logic [7:0] OP_BITS = 8'h03;
  localparam logic [7:0] OP_NOTE = 8'h04;
  localparam logic [7:0] OP_READBACK = 8'h14;
  localparam logic [7:0] OP_CONFIG = 8'h16;
  localparam logic [7:0] OP_END = 8'h3F;

  // Vector memories
  localparam int COMMAND_DEPTH = 1024;
  localparam int OBSERVATION_DEPTH = 8192;
  localparam int WORD_DEPTH = 4096;
  localparam int TAP_DEPTH = 4096;
  localparam int CHANNELS = 16;

  logic [63:0] commands [COMMAND_DEPTH];
  logic [39:0] observations [OBSERVATION_DEPTH];
  logic [31:0] words [WORD_DEPTH];
  logic [31:0] taps [TAP_DEPTH];

  // Limits in cycles
  localparam int READBACK_LIMIT = 200;
  localparam int QUIET_CYCLES = 300;

  // Inputs change this long after a rising edge and outputs are read at the falling edge.
  // Read at the rising edge, the partition's registers race the bench's processes.
  localparam real DRIVE_DELAY = 0.2;

  // Ports
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [3:0] scan_in = '0;
  logic [3:0] scan_out;
  logic obs_valid = 1'b0;
  logic obs_ready;
  logic [3:0] obs_channel = '0;
  logic obs_restart = 1'b0;
  logic [15:0] obs_i = '0;
  logic [15:0] obs_q = '0;
  logic dec_valid;
  logic dec_ready = 1'b1;
  logic [3:0] dec_channel;
  logic [15:0] dec_bits;
  logic [15:0] noise_variance = 16'd2048;
  logic [15:0] process_noise = 16'd2;
  logic [14:0] initial_variance = 15'd64;
  logic [31:0] initial_tap = 32'h0000_0400;
  logic readback_valid = 1'b0;
  logic readback_ready;
  logic [3:0] readback_channel = '0;
  logic readback_done;
  logic [95:0] readback_taps;

  mlsd_partition dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in),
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

  // Run settings
  string test_name = "partition_readback";
  int seed = 1;
  real clk_period = 7.142;
  bit clocks_running = 1'b0;
  bit checks_on = 1'b0;

  // Error reporting
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    if (errors >= 20) begin
      $display("BENCH FAIL stopping after %0d errors", errors);
      $finish;
    end
  endtask

  // Random numbers
  logic [63:0] main_random = 64'h1;
  logic [63:0] bits_random = 64'h3;
  logic [63:0] scan_random = 64'h4;

  // Clock on absolute edge times
  longint clk_cycles = 0;
  longint run_start_cycle = 0;

  initial begin : main_clock
    longint edge_index = 1;
    real next_edge;
    wait (clocks_running);
    forever begin
      next_edge = real'(edge_index) * clk_period / 2.0;
      if (next_edge > $realtime) #(next_edge - $realtime);
      clk = ~clk;
      edge_index++;
    end
  end

  always @(posedge clk) clk_cycles++;

  // Vector loading
  int command_count = 0;
  longint watchdog_cycles = 0;
  int observation_count = 0;
  int readback_count = 0;

  task automatic load_vectors();
    string folder = $sformatf("tests/cases/%s", test_name);
    for (int i = 0; i < COMMAND_DEPTH; i++) commands[i] = '0;
    for (int i = 0; i < OBSERVATION_DEPTH; i++) observations[i] = '0;
    for (int i = 0; i < WORD_DEPTH; i++) words[i] = '0;
    for (int i = 0; i < TAP_DEPTH; i++) taps[i] = '0;
    $readmemh({folder, "/commands.hex"}, commands);
    $readmemh({folder, "/observations.hex"}, observations);
    $readmemh({folder, "/words.hex"}, words);
    $readmemh({folder, "/taps.hex"}, taps);
    if (commands[0][63:32] != 32'h434D4453 || observations[0][31:0] != 32'h4F425356 ||
        words[0] != 32'h57524453 || words[1] != 32'(CHANNELS) || taps[0] != 32'h54415053) begin
      $display("BENCH FAIL vectors for test '%s' missing or unreadable in %s", test_name, folder);
      $finish;
    end
    command_count = int'(commands[0][31:0]);
    watchdog_cycles = longint'(commands[1][31:0]);
    observation_count = int'(observations[1]);
    readback_count = int'(taps[1]);
    if (command_count + 2 > COMMAND_DEPTH || observation_count + 2 > OBSERVATION_DEPTH ||
        2 + 3 * readback_count > TAP_DEPTH) begin
      $display("BENCH FAIL vectors for test '%s' exceed the bench's memories", test_name);
      $finish;
    end
    $display("loaded %s: %0d commands, %0d observations, %0d readbacks, watchdog %0d cycles",
             folder, command_count, observation_count, readback_count, watchdog_cycles);
  endtask

  // Expected words of each channel
  int word_next [CHANNELS];
  int word_end [CHANNELS];
  longint words_taken = 0;

  task automatic expect_words();
    for (int c = 0; c < CHANNELS; c++) begin
      word_next[c] = int'(words[2 + 2 * c]);
      word_end[c] = word_next[c] + int'(words[3 + 2 * c]);
      if (word_end[c] > WORD_DEPTH) fail($sformatf("word table of channel %0d out of range", c));
    end
  endtask

  function automatic int words_missing();
    int missing = 0;
    for (int c = 0; c < CHANNELS; c++) missing += word_end[c] - word_next[c];
    return missing;
  endfunction

  // Take decided words where valid and ready meet
  always @(negedge clk) begin
    if (checks_on && rst_n && dec_valid && dec_ready) take_word(int'(dec_channel), dec_bits);
  end

  task automatic take_word(input int channel, input logic [15:0] data);
    int index = word_next[channel];
    int base = int'(words[2 + 2 * channel]);
    if (index >= word_end[channel]) begin
      fail($sformatf("extra word on channel %0d: %04h after %0d expected words", channel, data,
                     word_end[channel] - base));
    end else begin
      if (words[index][15:0] != data)
        fail($sformatf("channel %0d word %0d: expected %04h, got %04h", channel, index - base,
                       words[index][15:0], data));
      word_next[channel] = index + 1;
    end
    words_taken++;
  endtask

  // Output backpressure
  int bits_max_low = 0;
  int bits_max_high = 1;
  int bits_stretch = 0;

  always @(posedge clk) begin
    #(DRIVE_DELAY);
    if (bits_max_low == 0) begin
      dec_ready = 1'b1;
      bits_stretch = 0;
    end else if (bits_stretch > 0) begin
      bits_stretch--;
    end else if (dec_ready) begin
      dec_ready = 1'b0;
      bits_stretch = random_range(bits_random, 0, bits_max_low - 1);
    end else begin
      dec_ready = 1'b1;
      bits_stretch = random_range(bits_random, 0, bits_max_high - 1);
    end
  end

  // Scan inputs toggle; the partition must ignore them in functional mode
  always @(posedge clk) begin
    #(DRIVE_DELAY);
    scan_in = 4'(next_random(scan_random));
  end

  // Observation driver
  int observation_next = 0;
  real observation_drive_time = -1.0;

  task automatic send_observations(input int count, input int gap_percent, input int max_gap);
    logic [39:0] entry;
    if ($realtime != observation_drive_time) begin
      @(posedge clk);
      #(DRIVE_DELAY);
    end
    for (int i = 0; i < count; i++) begin
      if (observation_next >= observation_count) begin
        fail("observation list exhausted");
        break;
      end
      if (gap_percent != 0 && random_range(main_random, 0, 99) < gap_percent) begin
        obs_valid = 1'b0;
        repeat (random_range(main_random, 1, max_gap)) @(posedge clk);
        #(DRIVE_DELAY);
      end
      entry = observations[2 + observation_next];
      obs_valid = 1'b1;
      {obs_channel, obs_restart, obs_q, obs_i} = entry[36:0];
      do @(negedge clk); while (!obs_ready);
      @(posedge clk);
      #(DRIVE_DELAY);
      observation_next++;
    end
    obs_valid = 1'b0;
    observation_drive_time = $realtime;
  endtask

  // Readback results in the order that the partition finishes them
  logic [95:0] results [$];
  longint result_cycles [$];
  int requests_taken = 0;
  int results_seen = 0;

  always @(negedge clk) begin
    if (checks_on && rst_n && readback_done) begin
      results_seen++;
      if (results_seen > requests_taken)
        fail($sformatf("readback_done without a request, taps %024h", readback_taps));
      results.push_back(readback_taps);
      result_cycles.push_back(clk_cycles);
    end
  end

  // Offer one request and hold it until it is taken
  task automatic offer_readback(input int channel, output longint taken_cycle);
    readback_valid = 1'b1;
    readback_channel = 4'(channel);
    do @(negedge clk); while (!readback_ready);
    @(posedge clk);
    taken_cycle = clk_cycles;
    requests_taken++;
    #(DRIVE_DELAY);
    readback_valid = 1'b0;
    readback_channel = 4'(next_random(main_random));
  endtask

  // Compare one finished readback with the model's taps of the channel
  int readback_index = 0;

  task automatic check_result(input int channel, input longint taken_cycle);
    logic [95:0] expected;
    logic [95:0] actual;
    longint done_cycle;
    while (results.size() == 0 && clk_cycles - taken_cycle <= READBACK_LIMIT) @(posedge clk);
    if (results.size() == 0) begin
      fail($sformatf("readback of channel %0d not done within %0d cycles of its request", channel,
                     READBACK_LIMIT));
      readback_index++;
      return;
    end
    actual = results.pop_front();
    done_cycle = result_cycles.pop_front();
    expected = {taps[4 + 3 * readback_index], taps[3 + 3 * readback_index], taps[2 + 3 * readback_index]};
    readback_index++;
    if (actual != expected)
      fail($sformatf("readback of channel %0d: expected %024h, got %024h", channel, expected, actual));
    else
      $display("readback of channel %0d matches the model, done %0d cycles after its request",
               channel, done_cycle - taken_cycle);
  endtask

  task automatic run_readback(input logic [63:0] command);
    int first = int'(command[3:0]);
    int second = int'(command[11:8]);
    bit has_second = command[16];
    int delay = int'(command[31:24]);
    longint first_taken;
    longint second_taken;

    // offer the first request at a random point of the slot
    @(posedge clk);
    repeat (random_range(main_random, 0, 31)) @(posedge clk);
    #(DRIVE_DELAY);
    offer_readback(first, first_taken);

    // offer the second while the first may still be in progress
    if (has_second) begin
      fork
        begin
          repeat (delay) @(posedge clk);
          if (delay != 0) #(DRIVE_DELAY);
          offer_readback(second, second_taken);
        end
        check_result(first, first_taken);
      join
      check_result(second, second_taken);
      $display("readback pair: channel %0d then %0d, second offered %0d cycles after the first was taken",
               first, second, delay);
    end else begin
      check_result(first, first_taken);
    end
  endtask

  // Wait until every expected word has left
  task automatic drain(input longint timeout);
    longint start = clk_cycles;
    while (words_missing() != 0) begin
      @(posedge clk);
      if (clk_cycles - start > timeout) begin
        for (int c = 0; c < CHANNELS; c++)
          if (word_next[c] != word_end[c])
            fail($sformatf("channel %0d: %0d words missing after %0d cycles", c, word_end[c] - word_next[c],
                           timeout));
        return;
      end
    end
  endtask

  // Watchdog
  initial begin : watchdog
    wait (checks_on);
    while (clk_cycles - run_start_cycle < watchdog_cycles) @(posedge clk);
    $display("BENCH FAIL watchdog: run not finished after %0d clk cycles", watchdog_cycles);
    $finish;
  end

  // Command interpreter
  initial begin : main
    int index;
    int used;
    logic [63:0] command;

    // read the run settings
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", clk_period));
    main_random = mix_seed(test_name, seed, 1);
    bits_random = mix_seed(test_name, seed, 3);
    scan_random = mix_seed(test_name, seed, 4);
    $display("run: test %s, seed %0d, clk %0.3f ns", test_name, seed, clk_period);
    load_vectors();
    expect_words();

    // reset from a real falling edge
    clocks_running = 1'b1;
    #1;
    rst_n = 1'b0;
    repeat (2) @(posedge clk);

    // pulse scan_en while the reset is low
    // The pulse opens every clock gate, so the logic behind the gates sees the reset as well.
    #(DRIVE_DELAY);
    scan_en = 1'b1;
    repeat (4) @(posedge clk);
    #(DRIVE_DELAY);
    scan_en = 1'b0;
    repeat (6) @(posedge clk);
    #(DRIVE_DELAY);
    rst_n = 1'b1;
    checks_on = 1'b1;
    @(posedge clk);
    run_start_cycle = clk_cycles;

    // run the commands
    index = 2;
    while (index < command_count + 2) begin
      command = commands[index];
      used = 1;
      case (command[63:56])
        OP_OBSERVATIONS: send_observations(int'(command[31:0]), int'(command[39:32]), int'(command[47:40]));
        OP_IDLE: repeat (int'(command[31:0])) @(posedge clk);
        OP_BITS: begin
          bits_max_low = int'(command[31:0]);
          bits_max_high = (command[63:32] == 0) ? 1 : int'(command[55:32]);
          $display("dec_ready: %s", (bits_max_low == 0) ? "high" :
                   $sformatf("random, low up to %0d and high up to %0d cycles", bits_max_low, bits_max_high));
        end
        OP_NOTE: $display("step: %s at cycle %0d, %0d words checked",
                          note_text(command[55:0]), clk_cycles - run_start_cycle, words_taken);
        OP_CONFIG: begin
          noise_variance = command[15:0];
          process_noise = command[31:16];
          initial_variance = command[46:32];
          initial_tap = commands[index + 1][31:0];
          used = 2;
        end
        OP_READBACK: run_readback(command);
        OP_END: begin
          drain(longint'(command[31:0]));
          repeat (QUIET_CYCLES) @(posedge clk);
          break;
        end
        default: begin
          fail($sformatf("unknown command %016h at index %0d", command, index));
          break;
        end
      endcase
      index += used;
    end
    if (index >= command_count + 2) fail("command list ended without an end command");

    // report
    if (observation_next != observation_count)
      fail($sformatf("%0d of %0d observations sent", observation_next, observation_count));
    if (readback_index != readback_count)
      fail($sformatf("%0d of %0d readbacks checked", readback_index, readback_count));
    if (results.size() != 0) fail($sformatf("%0d readback results left over", results.size()));
    $display("%0d cycles, %0d words checked, %0d observations sent, %0d readbacks checked",
             clk_cycles - run_start_cycle, words_taken, observation_next, readback_index);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL with %0d errors", errors);
    $finish;
  end

endmodule
