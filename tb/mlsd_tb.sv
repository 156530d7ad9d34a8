// Mossbunker-MLSD top-level testbench

module mlsd_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import mlsd_bench_pkg::*;

  // Command codes
  localparam logic [7:0] OP_SAMPLES = 8'h01;
  localparam logic [7:0] OP_IDLE = 8'h02;
  localparam logic [7:0] OP_BITS = 8'h03;
  localparam logic [7:0] OP_NOTE = 8'h04;
  localparam logic [7:0] OP_TEST_MODE = 8'h05;
  localparam logic [7:0] OP_WRITE = 8'h10;
  localparam logic [7:0] OP_READ = 8'h11;
  localparam logic [7:0] OP_READ_EITHER = 8'h12;
  localparam logic [7:0] OP_TAPS_KEPT = 8'h13;
  localparam logic [7:0] OP_READBACK = 8'h14;
  localparam logic [7:0] OP_WAIT = 8'h15;
  localparam logic [7:0] OP_RESET = 8'h20;
  localparam logic [7:0] OP_REGRST_WRITE = 8'h21;
  localparam logic [7:0] OP_RST_WRITE = 8'h22;
  localparam logic [7:0] OP_RST_READ = 8'h23;
  localparam logic [7:0] OP_DRAIN = 8'h30;
  localparam logic [7:0] OP_MEASURE = 8'h31;
  localparam logic [7:0] OP_READY_WATCH = 8'h32;
  localparam logic [7:0] OP_END = 8'h3F;

  // Register addresses
  localparam logic [7:0] ADDRESS_READBACK_CONTROL = 8'h10;
  localparam logic [7:0] ADDRESS_READBACK_TAP_0 = 8'h11;

  // Vector memories
  localparam int COMMAND_DEPTH = 16384;
  localparam int SAMPLE_DEPTH = 32768;
  localparam int WORD_DEPTH = 16384;
  localparam int TAP_DEPTH = 32768;
  localparam int CHANNELS = 64;

  logic [63:0] commands [COMMAND_DEPTH];
  logic [31:0] samples [SAMPLE_DEPTH];
  logic [31:0] words [WORD_DEPTH];
  logic [31:0] taps [TAP_DEPTH];

  // Limits in cycles
  localparam int ACK_TIMEOUT = 100;
  localparam int READBACK_LIMIT = 200;
  localparam int QUIET_CYCLES = 300;

  // Inputs change this long after a clock edge; Verilator runs a non-blocking
  // assignment in an initial block as a blocking one, which would race the design.
  localparam real DRIVE_DELAY = 0.2;

  // Ports
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b1;
  logic reg_rst_n = 1'b1;
  logic sample_valid = 1'b0;
  logic [31:0] sample_data = '0;
  logic sample_ready;
  logic bits_valid;
  logic bits_ready = 1'b1;
  logic [15:0] bits_data;
  logic [5:0] bits_channel;
  logic csr_req = 1'b0;
  logic csr_ack;
  logic csr_write = 1'b0;
  logic [7:0] csr_addr = '0;
  logic [31:0] csr_wdata = '0;
  logic [31:0] csr_rdata;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [19:0] scan_in = '0;
  logic [19:0] scan_out;

  mlsd dut (
    .clk(clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .sample_valid(sample_valid),
    .sample_ready(sample_ready),
    .sample_data(sample_data),
    .bits_valid(bits_valid),
    .bits_ready(bits_ready),
    .bits_data(bits_data),
    .bits_channel(bits_channel),
    .csr_req(csr_req),
    .csr_ack(csr_ack),
    .csr_write(csr_write),
    .csr_addr(csr_addr),
    .csr_wdata(csr_wdata),
    .csr_rdata(csr_rdata),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run settings
  string test_name = "workload";
  int seed = 1;
  real clk_period = 7.142;
  real reg_period = 28.571;
  real reg_phase = 0.0;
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
  logic [63:0] host_random = 64'h2;
  logic [63:0] bits_random = 64'h3;
  logic [63:0] scan_random = 64'h4;

  // Cycle counters
  longint clk_cycles = 0;
  longint run_start_cycle = 0;

  // Clocks on absolute edge times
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

  initial begin : register_clock
    longint edge_index = 0;
    real next_edge;
    wait (clocks_running);
    forever begin
      next_edge = reg_phase + real'(edge_index) * reg_period / 2.0;
      if (next_edge > $realtime) #(next_edge - $realtime);
      reg_clk = ~reg_clk;
      edge_index++;
    end
  end

  // Find a time at least 0.4 ns away from every rising clock edge
  function automatic real next_safe_time(input real earliest);
    real moment = earliest;
    real since_clk;
    real since_reg;
    for (int i = 0; i < 400; i++) begin
      since_clk = moment - clk_period / 2.0;
      since_reg = moment - reg_phase;
      since_clk = since_clk - clk_period * $floor(since_clk / clk_period);
      since_reg = since_reg - reg_period * $floor(since_reg / reg_period);
      if (since_clk > 0.4 && since_clk < clk_period - 0.4 &&
          since_reg > 0.4 && since_reg < reg_period - 0.4)
        return moment;
      moment += 0.1;
    end
    return moment;
  endfunction

  task automatic go_to_safe_time();
    real target = next_safe_time($realtime);
    if (target > $realtime) #(target - $realtime);
  endtask

  // Vector loading
  int command_count = 0;
  longint watchdog_cycles = 0;
  int sample_count = 0;
  int segment_count = 0;

  task automatic load_vectors();
    string folder = $sformatf("tests/cases/%s", test_name);
    for (int i = 0; i < COMMAND_DEPTH; i++) commands[i] = '0;
    for (int i = 0; i < SAMPLE_DEPTH; i++) samples[i] = '0;
    for (int i = 0; i < WORD_DEPTH; i++) words[i] = '0;
    for (int i = 0; i < TAP_DEPTH; i++) taps[i] = '0;
    $readmemh({folder, "/commands.hex"}, commands);
    $readmemh({folder, "/samples.hex"}, samples);
    $readmemh({folder, "/words.hex"}, words);
    $readmemh({folder, "/taps.hex"}, taps);
    if (commands[0][63:32] != 32'h434D4453 || samples[0] != 32'h534D504C ||
        words[0] != 32'h57524453 || taps[0] != 32'h54415053) begin
      $display("BENCH FAIL vectors for test '%s' missing or unreadable in %s", test_name, folder);
      $finish;
    end
    command_count = int'(commands[0][31:0]);
    watchdog_cycles = longint'(commands[1][31:0]);
    sample_count = int'(samples[1]);
    segment_count = int'(words[1]);
    if (command_count + 2 > COMMAND_DEPTH || sample_count + 2 > SAMPLE_DEPTH ||
        segment_count < 1 || 2 + 2 * CHANNELS * segment_count > WORD_DEPTH) begin
      $display("BENCH FAIL vectors for test '%s' exceed the bench's memories", test_name);
      $finish;
    end
    $display("loaded %s: %0d commands, %0d samples, %0d reset segments, watchdog %0d cycles",
             folder, command_count, sample_count, segment_count, watchdog_cycles);
  endtask

  // Expected words of the current reset segment
  int segment = 0;
  int word_next [CHANNELS];
  int word_end [CHANNELS];
  longint words_taken = 0;

  task automatic enter_segment(input int index);
    segment = index;
    if (index >= segment_count) begin
      fail($sformatf("reset segment %0d has no expected words", index));
      return;
    end
    for (int c = 0; c < CHANNELS; c++) begin
      word_next[c] = int'(words[2 + 2 * (index * CHANNELS + c)]);
      word_end[c] = word_next[c] + int'(words[3 + 2 * (index * CHANNELS + c)]);
      if (word_end[c] > WORD_DEPTH) fail($sformatf("word table of channel %0d out of range", c));
    end
  endtask

  function automatic int words_missing();
    int missing = 0;
    for (int c = 0; c < CHANNELS; c++) missing += word_end[c] - word_next[c];
    return missing;
  endfunction

  // Measurement state
  int measure_start_words = -1;
  int measure_end_words = -1;
  int measure_figure = 0;
  real measure_start_time = 0.0;
  real measure_end_time = 0.0;
  bit measure_started = 1'b0;
  bit measure_done = 1'b0;
  bit ready_watch = 1'b0;
  int ready_low_run = 0;
  int ready_low_max = 0;

  // Output port monitor
  bit bits_held = 1'b0;
  logic [15:0] held_data = '0;
  logic [5:0] held_channel = '0;
  int since_release = 0;

  always @(posedge clk) begin
    clk_cycles++;
    if (checks_on) begin
      if (!rst_n) begin
        if (sample_ready) fail("sample_ready high while rst_n is low");
        if (bits_valid) fail("bits_valid high while rst_n is low");
      end else begin
        if (since_release < 2 && sample_ready && !test_mode)
          fail($sformatf("sample_ready high in cycle %0d after the rst_n release", since_release));
        if (bits_held && (!bits_valid || bits_data != held_data || bits_channel != held_channel))
          fail($sformatf("stalled word changed: was channel %0d %04h, now valid %0b channel %0d %04h",
                         held_channel, held_data, bits_valid, bits_channel, bits_data));
        if (bits_valid && bits_ready) take_word(int'(bits_channel), bits_data);
      end
      if (ready_watch) begin
        ready_low_run = sample_ready ? 0 : ready_low_run + 1;
        if (ready_low_run > ready_low_max) ready_low_max = ready_low_run;
      end
    end
    bits_held = rst_n && bits_valid && !bits_ready;
    held_data = bits_data;
    held_channel = bits_channel;
    since_release = rst_n ? ((since_release < 1000) ? since_release + 1 : since_release) : 0;
  end

  task automatic take_word(input int channel, input logic [15:0] data);
    int index = word_next[channel];
    int base = int'(words[2 + 2 * (segment * CHANNELS + channel)]);
    if (index >= word_end[channel]) begin
      fail($sformatf("extra word on channel %0d: %04h after %0d expected words of segment %0d",
                     channel, data, word_end[channel] - base, segment));
    end else begin
      if (words[index][15:0] != data)
        fail($sformatf("channel %0d word %0d of segment %0d: expected %04h, got %04h",
                       channel, index - base, segment, words[index][15:0], data));
      word_next[channel] = index + 1;
    end
    words_taken++;
    if (measure_start_words >= 0 && !measure_started && words_taken == longint'(measure_start_words)) begin
      measure_started = 1'b1;
      measure_start_time = $realtime;
    end
    if (measure_started && !measure_done && words_taken == longint'(measure_end_words)) begin
      measure_done = 1'b1;
      measure_end_time = $realtime;
    end
  endtask

  // Output backpressure
  int bits_first_low = 0;
  int bits_max_low = 0;
  int bits_max_high = 1;
  int bits_stretch = 0;

  always @(posedge clk) begin
    if (bits_first_low > 0) begin
      bits_ready <= 1'b0;
      bits_first_low--;
      bits_stretch = 0;
    end else if (bits_max_low == 0) begin
      bits_ready <= 1'b1;
      bits_stretch = 0;
    end else if (bits_stretch > 0) begin
      bits_stretch--;
    end else if (bits_ready) begin
      bits_ready <= 1'b0;
      bits_stretch = random_range(bits_random, 0, bits_max_low - 1);
    end else begin
      bits_ready <= 1'b1;
      bits_stretch = random_range(bits_random, 0, bits_max_high - 1);
    end
  end

  // Scan inputs toggle; the block must ignore them in functional mode
  always @(posedge clk) scan_in <= 20'(next_random(scan_random));

  // Register port host
  typedef struct {
    logic [7:0] op;
    logic [7:0] address;
    logic [31:0] data;
    logic [31:0] other;
    logic [31:0] mask;
    int channel;
    int second_channel;
    bit second_write;
    int bound;
    int floor;
    int second_bound;
    int second_floor;
    int delay;
    int length;
    logic [7:0] next_address;
    logic [31:0] next_data;
  } csr_op_t;

  csr_op_t csr_queue[$];
  bit host_busy = 1'b0;
  int background = 0;
  longint last_request_cycle = 0;
  longint last_ack_cycle = 0;
  longint ack_rises = 0;
  bit have_readback = 1'b0;
  logic [31:0] kept_taps [3];
  int tap_floor [CHANNELS];

  // Run one four-phase access; returns early when reg_rst_n cuts it off. A prompt host
  // lowers csr_req at the first edge that shows csr_ack high and returns straight after
  // the edge at which csr_ack falls, so that an immediate next request rises as early
  // as the handshake allows.
  task automatic csr_access(input bit write, input logic [7:0] address, input logic [31:0] wdata,
                            input bit immediate, output logic [31:0] rdata, output bit aborted,
                            input bit prompt = 1'b0);
    int waited = 0;
    int hold;
    logic [31:0] junk;
    aborted = 1'b0;
    rdata = '0;
    while (!reg_rst_n) @(posedge reg_clk);
    if (!immediate) repeat (random_range(host_random, 1, 3)) @(posedge reg_clk);

    // request
    #(DRIVE_DELAY);
    if (!reg_rst_n) begin
      aborted = 1'b1;
      return;
    end
    csr_write = write;
    csr_addr = address;
    csr_wdata = wdata;
    csr_req = 1'b1;
    last_request_cycle = clk_cycles;

    // wait for the acknowledge
    do begin
      @(posedge reg_clk);
      if (!reg_rst_n) begin
        aborted = 1'b1;
        return;
      end
      if (rst_n) waited++;
      if (waited > ACK_TIMEOUT) begin
        fail($sformatf("no csr_ack within %0d reg_clk cycles, %s of address %02h",
                       ACK_TIMEOUT, write ? "write" : "read", address));
        #(DRIVE_DELAY);
        csr_req = 1'b0;
        aborted = 1'b1;
        return;
      end
    end while (!csr_ack);
    rdata = csr_rdata;
    last_ack_cycle = clk_cycles;

    // hold the request a little and check that the answer stays put
    hold = prompt ? 0 : random_range(host_random, 0, 2);
    repeat (hold) begin
      @(posedge reg_clk);
      if (!reg_rst_n) begin
        aborted = 1'b1;
        return;
      end
      if (!csr_ack) fail($sformatf("csr_ack fell while csr_req was high, address %02h", address));
    end
    #(DRIVE_DELAY);
    if (!reg_rst_n) begin
      aborted = 1'b1;
      return;
    end
    csr_req = 1'b0;

    // wait for the acknowledge to drop
    waited = 0;
    do begin
      @(posedge reg_clk);
      if (prompt) #(DRIVE_DELAY);
      if (!reg_rst_n) begin
        aborted = 1'b1;
        return;
      end
      waited++;
      if (waited > ACK_TIMEOUT) begin
        fail($sformatf("csr_ack still high %0d reg_clk cycles after csr_req fell", ACK_TIMEOUT));
        break;
      end
    end while (csr_ack);

    // drive junk on the idle bus
    if (!prompt) #(DRIVE_DELAY);
    junk = next_random(host_random);
    csr_write = junk[0];
    csr_addr = junk[15:8];
    csr_wdata = next_random(host_random);
  endtask

  task automatic csr_read_check(input logic [7:0] address, input logic [31:0] expected,
                                input logic [31:0] mask, input bit immediate);
    logic [31:0] value;
    bit aborted;
    csr_access(1'b0, address, '0, immediate, value, aborted);
    if (aborted) fail($sformatf("read of address %02h cut off", address));
    else if ((value & mask) != (expected & mask))
      fail($sformatf("read of address %02h: expected %08h (mask %08h), got %08h",
                     address, expected, mask, value));
  endtask

  // Look for the three taps in one finished symbol of a channel
  task automatic check_taps(input int channel, input logic [31:0] value [3], input int bound,
                            input int floor);
    int base = int'(taps[2 + 2 * channel]);
    int count = int'(taps[3 + 2 * channel]);
    int low = (tap_floor[channel] > floor) ? tap_floor[channel] : floor;
    int high = (bound < count) ? bound : count;
    int found = -1;
    for (int i = low; i < high && found < 0; i++) begin
      if (taps[base + 3 * i] == value[0] && taps[base + 3 * i + 1] == value[1] &&
          taps[base + 3 * i + 2] == value[2])
        found = i;
    end
    if (found < 0) begin
      fail($sformatf("readback of channel %0d gave %08h %08h %08h, no finished symbol %0d to %0d has them",
                     channel, value[0], value[1], value[2], low, high - 1));
    end else begin
      $display("readback of channel %0d matches symbol %0d (allowed %0d to %0d)",
               channel, found, low, high - 1);
      tap_floor[channel] = found;
    end
  endtask

  task automatic run_readback(input csr_op_t op);
    logic [31:0] value;
    logic [31:0] tap_value [3];
    bit aborted;
    longint write_ack;
    int order [3];
    int pick;
    int swap;
    int channel;
    int bound;
    int floor;

    // start the readback, maybe with a second write while busy
    csr_access(1'b1, ADDRESS_READBACK_CONTROL, 32'(op.channel), 1'b0, value, aborted);
    write_ack = last_ack_cycle;
    if (!aborted && op.second_write)
      csr_access(1'b1, ADDRESS_READBACK_CONTROL, 32'(op.second_channel), 1'b1, value, aborted);
    if (aborted) begin
      fail($sformatf("readback of channel %0d cut off", op.channel));
      return;
    end

    // poll the busy flag
    do begin
      csr_access(1'b0, ADDRESS_READBACK_CONTROL, '0, 1'b1, value, aborted);
      if (aborted) begin
        fail("readback poll cut off");
        return;
      end
      if (value[31] && last_request_cycle > write_ack + READBACK_LIMIT) begin
        fail($sformatf("READBACK_CONTROL busy more than %0d clk cycles after the write", READBACK_LIMIT));
        return;
      end
    end while (value[31]);
    if (value[30:6] != '0) fail($sformatf("READBACK_CONTROL unlisted bits set: %08h", value));
    channel = int'(value[5:0]);
    if (channel == op.channel) begin
      bound = op.bound;
      floor = op.floor;
    end else if (op.second_write && channel == op.second_channel) begin
      bound = op.second_bound;
      floor = op.second_floor;
    end else begin
      fail($sformatf("READBACK_CONTROL reads channel %0d after a readback of channel %0d", channel, op.channel));
      return;
    end

    // read the taps in a random order
    order = '{0, 1, 2};
    for (int i = 2; i > 0; i--) begin
      pick = random_range(host_random, 0, i);
      swap = order[i];
      order[i] = order[pick];
      order[pick] = swap;
    end
    foreach (order[i]) begin
      csr_access(1'b0, ADDRESS_READBACK_TAP_0 + 8'(order[i]), '0, 1'b1, tap_value[order[i]], aborted);
      if (aborted) begin
        fail("readback tap read cut off");
        return;
      end
    end
    check_taps(channel, tap_value, bound, floor);
    kept_taps = tap_value;
    have_readback = 1'b1;
  endtask

  // Write, cut by reg_rst_n a set number of clk cycles after the request, then read back
  task automatic run_regrst_write(input csr_op_t op);
    logic [31:0] value;
    bit aborted;
    bit request_seen = 1'b0;
    fork
      csr_access(1'b1, op.address, op.data, 1'b0, value, aborted);
      begin
        wait (csr_req);
        repeat (op.delay) @(posedge clk);
        go_to_safe_time();
        reg_rst_n = 1'b0;
        csr_req = 1'b0;
        #(2.0 * reg_period);
        reg_rst_n = 1'b1;
      end
    join
    @(posedge reg_clk);
    csr_access(1'b0, op.address, '0, 1'b1, value, aborted);
    if (aborted) fail($sformatf("read after reg_rst_n of address %02h cut off", op.address));
    else if ((value & op.mask) != (op.data & op.mask) && (value & op.mask) != (op.other & op.mask))
      fail($sformatf("address %02h after reg_rst_n %0d cycles into its write: expected %08h or %08h, got %08h",
                     op.address, op.delay, op.other & op.mask, op.data & op.mask, value));
    else
      $display("reg_rst_n %0d clk cycles into a write of address %02h left %s value",
               op.delay, op.address, ((value & op.mask) == (op.data & op.mask)) ? "the new" : "the old");
  endtask

  // Access with rst_n pulsed a set number of clk cycles after its request rises, then at
  // once a read of another register
  task automatic run_rst_access(input csr_op_t op);
    bit write = (op.op == OP_RST_WRITE);
    bit answered = 1'b0;
    bit held = 1'b0;
    bit aborted;
    logic [31:0] value;
    logic [31:0] next_value;
    logic [31:0] result;
    logic [31:0] expected;
    string kind = write ? "write" : "read";
    string order;
    string verb = write ? "holds" : "returned";
    longint rises_before = ack_rises;

    // pulse rst_n at a random point of the chosen clk cycle
    fork
      csr_access(write, op.address, op.data, 1'b0, value, aborted, 1'b1);
      begin
        wait (csr_req);
        #((real'(op.delay) + real'(random_range(host_random, 0, 999)) / 1000.0) * clk_period);
        go_to_safe_time();
        answered = csr_ack || !csr_req;
        rst_n = 1'b0;
        bits_held = 1'b0;
        enter_segment(segment + 1);
        #(real'(op.length) * clk_period);
        go_to_safe_time();
        held = csr_req;
        rst_n = 1'b1;
      end
    join
    order = !answered ? "after it" : held ? "before it, csr_req high past it" : "before it";
    if (aborted) begin
      fail($sformatf("%s of address %02h cut off with rst_n %0d clk cycles in", kind, op.address, op.delay));
      return;
    end

    // next read as soon as csr_ack is seen low
    // A late acknowledge of the access, run again after the reset, would answer it with
    // old read data.
    csr_access(1'b0, op.next_address, '0, 1'b1, next_value, aborted);
    if (aborted) begin
      fail($sformatf("read of address %02h after rst_n cut off", op.next_address));
      return;
    end
    if (next_value != op.next_data)
      fail($sformatf("rst_n for %0d clk cycles, %0d into a %s of address %02h acknowledged %s: next read of address %02h expected %08h, got %08h",
                     op.length, op.delay, kind, op.address, order, op.next_address, op.next_data, next_value));

    // one acknowledge each for the access and the next read
    if (ack_rises - rises_before != 2)
      fail($sformatf("rst_n for %0d clk cycles, %0d into a %s of address %02h acknowledged %s: csr_ack rose %0d times over it and the next read",
                     op.length, op.delay, kind, op.address, order, ack_rises - rises_before));

    // read a write back
    result = value;
    if (write) begin
      csr_access(1'b0, op.address, '0, 1'b1, result, aborted);
      if (aborted) begin
        fail($sformatf("read back after rst_n of address %02h cut off", op.address));
        return;
      end
    end

    // An access acknowledged before the reset was carried out before it and never again,
    // so a write is lost to the reset and a read returns the value before it. One that
    // the reset cut off is carried out after it.
    expected = (write != answered) ? op.data : op.other;
    if (result == expected)
      $display("rst_n for %0d clk cycles, %0d into a %s of address %02h: acknowledged %s, %s %08h, then %02h read %08h",
               op.length, op.delay, kind, op.address, order, verb, result, op.next_address, next_value);
    else
      fail($sformatf("rst_n for %0d clk cycles, %0d into a %s of address %02h acknowledged %s: expected %08h, got %08h",
                     op.length, op.delay, kind, op.address, order, expected, result));
  endtask

  task automatic run_csr_op(input csr_op_t op, input bit immediate);
    logic [31:0] value;
    bit aborted;
    case (op.op)
      OP_WRITE: begin
        csr_access(1'b1, op.address, op.data, immediate, value, aborted);
        if (aborted) fail($sformatf("write of address %02h cut off", op.address));
      end
      OP_READ: csr_read_check(op.address, op.data, op.mask, immediate);
      OP_READ_EITHER: begin
        csr_access(1'b0, op.address, '0, immediate, value, aborted);
        if (aborted) fail($sformatf("read of address %02h cut off", op.address));
        else if ((value & op.mask) != (op.data & op.mask) && (value & op.mask) != (op.other & op.mask))
          fail($sformatf("read of address %02h: expected %08h or %08h, got %08h",
                         op.address, op.data & op.mask, op.other & op.mask, value));
      end
      OP_TAPS_KEPT: begin
        for (int i = 0; i < 3; i++) begin
          if (have_readback) csr_read_check(ADDRESS_READBACK_TAP_0 + 8'(i), kept_taps[i], '1, immediate);
          else csr_access(1'b0, ADDRESS_READBACK_TAP_0 + 8'(i), '0, immediate, value, aborted);
        end
      end
      OP_READBACK: run_readback(op);
      OP_REGRST_WRITE: run_regrst_write(op);
      OP_RST_WRITE, OP_RST_READ: run_rst_access(op);
      default: fail($sformatf("unknown register command %02h", op.op));
    endcase
  endtask

  initial begin : register_host
    csr_op_t op;
    wait (checks_on);
    forever begin
      while (csr_queue.size() == 0 || background != 0) @(posedge reg_clk);
      host_busy = 1'b1;
      op = csr_queue.pop_front();
      run_csr_op(op, 1'b0);
      host_busy = 1'b0;
    end
  end

  task automatic wait_register_idle();
    while (csr_queue.size() != 0 || host_busy || background != 0) @(posedge clk);
  endtask

  // Register port monitor
  bit ack_before = 1'b0;
  logic [31:0] rdata_before = '0;

  always @(posedge reg_clk) begin
    if (checks_on) begin
      if (!reg_rst_n && csr_ack) fail("csr_ack high while reg_rst_n is low");
      if (csr_ack && !ack_before && !csr_req) fail("csr_ack rose without a request");
      if (csr_ack && ack_before && csr_rdata != rdata_before)
        fail($sformatf("csr_rdata changed from %08h to %08h while csr_ack was high", rdata_before, csr_rdata));
    end
    ack_before = csr_ack;
    rdata_before = csr_rdata;
  end

  // Check csr_ack as it rises; the reg_clk monitor sees a rise only one edge later.
  always @(posedge csr_ack) begin
    ack_rises++;
    if (checks_on && !rst_n) fail("csr_ack rose while rst_n was low");
  end

  // Decode a register command starting at a command index
  function automatic csr_op_t decode_csr(input int index, output int used);
    logic [63:0] command = commands[index];
    logic [63:0] extra = commands[index + 1];
    logic [63:0] third = commands[index + 2];
    csr_op_t op;
    op.op = command[63:56];
    op.address = command[39:32];
    op.data = command[31:0];
    op.other = '0;
    op.mask = '1;
    op.channel = int'(command[5:0]);
    op.second_channel = int'(command[13:8]);
    op.second_write = command[16];
    op.bound = 0;
    op.floor = 0;
    op.second_bound = 0;
    op.second_floor = 0;
    op.delay = int'(command[47:40]);
    op.length = 0;
    op.next_address = '0;
    op.next_data = '0;
    used = 1;
    case (op.op)
      OP_READ: begin
        op.mask = extra[31:0];
        used = 2;
      end
      OP_READ_EITHER, OP_REGRST_WRITE: begin
        op.other = extra[31:0];
        op.mask = extra[63:32];
        used = 2;
      end
      OP_RST_WRITE, OP_RST_READ: begin
        op.other = extra[31:0];
        op.length = int'(extra[39:32]);
        op.next_address = third[39:32];
        op.next_data = third[31:0];
        used = 3;
      end
      OP_READBACK: begin
        op.bound = int'(extra[31:0]);
        op.floor = int'(extra[63:32]);
        used = 2;
        if (op.second_write) begin
          op.second_bound = int'(third[31:0]);
          op.second_floor = int'(third[63:32]);
          used = 3;
        end
      end
      default: ;
    endcase
    return op;
  endfunction

  // Sample driver
  int sample_next = 0;
  longint samples_sent = 0;

  real sample_drive_time = -1.0;

  task automatic send_samples(input int count, input int gap_percent, input int max_gap);
    if ($realtime != sample_drive_time) begin
      @(posedge clk);
      #(DRIVE_DELAY);
    end
    for (int i = 0; i < count; i++) begin
      if (sample_next >= sample_count) begin
        fail("sample list exhausted");
        break;
      end
      if (gap_percent != 0 && random_range(main_random, 0, 99) < gap_percent) begin
        sample_valid = 1'b0;
        repeat (random_range(main_random, 1, max_gap)) @(posedge clk);
        #(DRIVE_DELAY);
      end
      sample_valid = 1'b1;
      sample_data = samples[2 + sample_next];
      do @(posedge clk); while (!sample_ready || !rst_n);
      #(DRIVE_DELAY);
      sample_next++;
      samples_sent++;
      if (samples_sent % 4096 == 0)
        $display("progress: %0d samples sent, %0d words checked, cycle %0d",
                 samples_sent, words_taken, clk_cycles - run_start_cycle);
    end
    sample_valid = 1'b0;
    sample_drive_time = $realtime;
  endtask

  // Resets with an optional access during or just after them
  task automatic apply_reset(input logic [63:0] command, input int index, output int used);
    bit hit_clk = command[0];
    bit hit_reg = command[1];
    int clk_length = int'(command[15:8]);
    int reg_length = int'(command[23:16]);
    bit access_during = command[24];
    bit access_after = command[25];
    bit concurrent = command[26];
    csr_op_t access;
    real reg_release;
    used = 1;
    if (access_during || access_after) access = decode_csr(index + 1, used);
    if (access_during || access_after) used++;

    // start at a random time away from the clock edges
    wait_register_idle();
    @(posedge clk);
    repeat (random_range(main_random, 0, 7)) @(posedge clk);
    #(random_range(main_random, 0, 1000) * clk_period / 1000.0);
    go_to_safe_time();
    $display("reset: %s%s%s for %0d clk and %0d reg_clk cycles at cycle %0d",
             hit_clk ? "rst_n" : "", (hit_clk && hit_reg) ? " and " : "", hit_reg ? "reg_rst_n" : "",
             clk_length, reg_length, clk_cycles - run_start_cycle);

    // assert
    if (hit_clk) begin
      rst_n = 1'b0;
      bits_held = 1'b0;
      enter_segment(segment + 1);
      if (commands[index + used][63:56] == OP_SAMPLES && sample_next < sample_count) begin
        sample_valid = 1'b1;
        sample_data = samples[2 + sample_next];
      end
    end
    if (hit_reg) begin
      reg_rst_n = 1'b0;
      csr_req = 1'b0;
    end
    reg_release = $realtime + real'(reg_length) * reg_period;

    // release reg_rst_n on its own
    if (hit_reg) begin
      background++;
      fork
        begin
          #(reg_release - $realtime);
          reg_rst_n = 1'b1;
          background--;
        end
      join_none
    end

    // access raised while the reset is low, or in the first reg_clk cycle after it
    if (access_during || access_after) begin
      background++;
      fork
        begin
          if (access_after) begin
            #0.001;
            wait (rst_n && reg_rst_n);
          end
          @(posedge reg_clk);
          run_csr_op(access, 1'b1);
          background--;
        end
      join_none
    end

    // release rst_n and hand back control in the first cycle after it
    if (hit_clk) begin
      #(real'(clk_length) * clk_period);
      rst_n = 1'b1;
      @(posedge clk);
    end else if (!concurrent) begin
      wait (reg_rst_n);
    end
  endtask

  // Wait until every expected word of the segment has left
  task automatic drain(input longint timeout);
    longint start = clk_cycles;
    while (words_missing() != 0) begin
      @(posedge clk);
      if (clk_cycles - start > timeout) begin
        for (int c = 0; c < CHANNELS; c++)
          if (word_next[c] != word_end[c])
            fail($sformatf("channel %0d: %0d words of segment %0d missing after %0d cycles",
                           c, word_end[c] - word_next[c], segment, timeout));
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
    csr_op_t op;
    real figure;
    string figure_name;

    // read the run settings
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", clk_period));
    void'($value$plusargs("reg_period_ns=%f", reg_period));
    main_random = mix_seed(test_name, seed, 1);
    host_random = mix_seed(test_name, seed, 2);
    bits_random = mix_seed(test_name, seed, 3);
    scan_random = mix_seed(test_name, seed, 4);
    reg_phase = real'(random_range(main_random, 500, 28000)) / 1000.0;
    $display("run: test %s, seed %0d, clk %0.3f ns, reg_clk %0.3f ns with phase %0.3f ns",
             test_name, seed, clk_period, reg_period, reg_phase);
    load_vectors();
    for (int c = 0; c < CHANNELS; c++) tap_floor[c] = 0;
    kept_taps = '{default: '0};

    // reset both domains from a real falling edge
    clocks_running = 1'b1;
    #1;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (2) @(posedge clk);
    enter_segment(0);
    checks_on = 1'b1;

    // pulse scan_en while both resets are low
    // Any input may take any value in reset. The pulse also opens every clock gate, so the
    // logic behind the gates sees the reset as well.
    go_to_safe_time();
    scan_en = 1'b1;
    repeat (4) @(posedge clk);
    go_to_safe_time();
    scan_en = 1'b0;
    repeat (6) @(posedge clk);
    go_to_safe_time();
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    @(posedge clk);
    run_start_cycle = clk_cycles;

    // run the commands
    index = 2;
    while (index < command_count + 2) begin
      command = commands[index];
      used = 1;
      case (command[63:56])
        OP_SAMPLES: send_samples(int'(command[31:0]), int'(command[39:32]), int'(command[47:40]));
        OP_IDLE: repeat (int'(command[31:0])) @(posedge clk);
        OP_BITS: begin
          bits_first_low = int'(command[31:0]);
          bits_max_low = int'(commands[index + 1][31:0]);
          bits_max_high = (commands[index + 1][63:32] == 0) ? 1 : int'(commands[index + 1][63:32]);
          used = 2;
          $display("bits_ready: low for %0d cycles, then %s", bits_first_low, (bits_max_low == 0) ? "high" :
                   $sformatf("random, low up to %0d and high up to %0d cycles", bits_max_low, bits_max_high));
        end
        OP_NOTE: $display("step: %s at cycle %0d, %0d words checked",
                          note_text(command[55:0]), clk_cycles - run_start_cycle, words_taken);
        OP_WRITE, OP_READ, OP_READ_EITHER, OP_TAPS_KEPT, OP_READBACK, OP_REGRST_WRITE, OP_RST_WRITE,
        OP_RST_READ: begin
          op = decode_csr(index, used);
          csr_queue.push_back(op);
          if (!command[48]) wait_register_idle();
        end
        OP_WAIT: wait_register_idle();
        OP_TEST_MODE: begin
          go_to_safe_time();
          test_mode = command[0];
          $display("test_mode %0b at cycle %0d", test_mode, clk_cycles - run_start_cycle);
        end
        OP_RESET: apply_reset(command, index, used);
        OP_DRAIN: begin
          drain(longint'(command[31:0]));
          $display("drained: %0d words checked at cycle %0d", words_taken, clk_cycles - run_start_cycle);
        end
        OP_MEASURE: begin
          measure_start_words = int'(command[15:0]);
          measure_end_words = int'(command[31:16]);
          measure_figure = int'(command[39:32]);
        end
        OP_READY_WATCH: begin
          ready_watch = command[0];
          ready_low_run = 0;
          if (!ready_watch) begin
            $display("longest stretch of sample_ready low: %0d cycles", ready_low_max);
            if (ready_low_max < int'(command[31:8]))
              fail($sformatf("sample_ready was low for at most %0d cycles, at least %0d expected",
                             ready_low_max, command[31:8]));
          end
        end
        OP_END: begin
          wait_register_idle();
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

    // report figures
    if (sample_next != sample_count) fail($sformatf("%0d of %0d samples sent", sample_next, sample_count));
    if (measure_start_words >= 0) begin
      if (!measure_done) begin
        fail($sformatf("measurement window of words %0d to %0d not reached", measure_start_words, measure_end_words));
      end else begin
        figure = real'(16 * (measure_end_words - measure_start_words)) / ((measure_end_time - measure_start_time) / 1000.0);
        figure_name = (measure_figure == 1) ? "msym_per_s_frame" : "msym_per_s";
        $display("FIGURE %s %0.3f", figure_name, figure);
      end
    end
    if (measure_figure == 1) $display("FIGURE ready_low_max %0d", ready_low_max);
    $display("FIGURE cycles %0d", clk_cycles - run_start_cycle);
    $display("%0d words checked, %0d samples sent", words_taken, samples_sent);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL with %0d errors", errors);
    $finish;
  end

endmodule
