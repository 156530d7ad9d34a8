// Four-state reset check

`timescale 1ns/1ps

module xcheck_tb;

  parameter int PINS = 0;

  localparam real CLK_PERIOD = 7.142;
  localparam real REG_CLK_PERIOD = 28.571;
  localparam int RESET_CYCLES = 2;
  localparam int HANDSHAKE_LIMIT = 100;
  localparam int READBACK_LIMIT = 200;
  localparam int WORD_LIMIT = 1500;

  int idle_cycles = 300;
  int drain_cycles = 100;
  int seed = 1;
  int errors = 0;
  int cycle = -RESET_CYCLES;

  task automatic fail(input string message);
    errors++;
    $display("error at cycle %0d: %s", cycle, message);
  endtask

  // clocks, reg_clk at an offset phase
  logic clk = 1'b0;
  logic reg_clk = 1'b0;

  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #3.0;
    forever #(REG_CLK_PERIOD / 2) reg_clk = ~reg_clk;
  end

  // Count clk cycles from the release of rst_n
  always @(posedge clk) cycle++;

  // unknown-value watch
`ifdef XCHECK_TOP
  localparam int OUTPUTS = 3;
  string level = "mlsd";
`else
  localparam int OUTPUTS = 4;
  string level = "mlsd_partition";
`endif
  localparam int WATCHED = OUTPUTS + PINS;

  string watch_name [WATCHED];
  int sample_count [WATCHED];
  int unknown_count [WATCHED];
  int first_unknown [WATCHED];

  task automatic watch(input int index, input string name, input logic value);
    watch_name[index] = name;
    sample_count[index]++;
    if ($isunknown(value)) begin
      if (unknown_count[index] == 0) begin
        first_unknown[index] = cycle;
        $display("unknown at cycle %0d: %s = %b", cycle, name, value);
      end
      unknown_count[index]++;
    end
  endtask

  // stimulus state
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  int words_taken = 0;
  logic traffic_on = 1'b0;

`ifdef XCHECK_TOP
  // top level
  logic reg_rst_n = 1'b0;
  logic sample_valid = 1'bx;
  logic sample_ready;
  logic [31:0] sample_data = 'x;
  logic bits_valid;
  logic bits_ready = 1'bx;
  logic [15:0] bits_data;
  logic [5:0] bits_channel;
  logic csr_req = 1'bx;
  logic csr_ack;
  logic csr_write = 1'bx;
  logic [7:0] csr_addr = 'x;
  logic [31:0] csr_wdata = 'x;
  logic [31:0] csr_rdata;
  logic [19:0] scan_in = 'x;
  logic [19:0] scan_out;

  mlsd dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .reg_clk     (reg_clk),
    .reg_rst_n   (reg_rst_n),
    .sample_valid(sample_valid),
    .sample_ready(sample_ready),
    .sample_data (sample_data),
    .bits_valid  (bits_valid),
    .bits_ready  (bits_ready),
    .bits_data   (bits_data),
    .bits_channel(bits_channel),
    .csr_req     (csr_req),
    .csr_ack     (csr_ack),
    .csr_write   (csr_write),
    .csr_addr    (csr_addr),
    .csr_wdata   (csr_wdata),
    .csr_rdata   (csr_rdata),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  always @(negedge clk) begin
    watch(0, "sample_ready", sample_ready);
    watch(1, "bits_valid", bits_valid);
  end

  always @(negedge reg_clk) watch(2, "csr_ack", csr_ack);

  // Release each reset after its minimum length, with the control inputs at 0 from then on
  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    sample_valid = 1'b0;
    bits_ready = 1'b0;
  end

  initial begin
    repeat (RESET_CYCLES) @(posedge reg_clk);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    csr_req = 1'b0;
  end

  // register access, four-phase
  task automatic csr_access(input logic write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    int waited;

    @(negedge reg_clk);
    csr_write = write;
    csr_addr = address;
    csr_wdata = write ? data : 'x;
    csr_req = 1'b1;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (csr_ack !== 1'b1 && waited < HANDSHAKE_LIMIT);
    if (csr_ack !== 1'b1) fail($sformatf("no acknowledge for address 0x%02h", address));
    read_data = csr_rdata;

    csr_req = 1'b0;
    csr_write = 1'bx;
    csr_addr = 'x;
    csr_wdata = 'x;
    waited = 0;
    while (csr_ack !== 1'b0 && waited < HANDSHAKE_LIMIT) begin
      @(negedge reg_clk);
      waited++;
    end
    if (csr_ack !== 1'b0) fail($sformatf("acknowledge stuck for address 0x%02h", address));
  endtask

  task automatic csr_expect(input logic [7:0] address, input logic [31:0] expected);
    logic [31:0] value;

    csr_access(1'b0, address, 'x, value);
    $display("cycle %0d: read 0x%02h = 0x%08h", cycle, address, value);
    if (value !== expected) fail($sformatf("read 0x%02h gave 0x%08h, expected 0x%08h", address, value, expected));
  endtask

  // sample link
  task automatic send_sample(input logic restart, input logic second, input logic [5:0] channel);
    int waited;

    sample_valid = 1'b1;
    sample_data = {restart, second, channel, 12'($urandom_range(4095)), 12'($urandom_range(4095))};
    waited = 0;
    while (sample_ready !== 1'b1 && waited < HANDSHAKE_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (sample_ready !== 1'b1) fail("sample_ready not seen high");
    @(negedge clk);
    sample_valid = 1'b0;
    sample_data = 'x;
  endtask

  task automatic send_symbol(input int channel, input int symbol);
    send_sample(symbol == 0, 1'b0, 6'(channel));
    send_sample(1'b0, 1'b1, 6'(channel));
  endtask

  // register accesses, then a readback of channel 0 while its symbols arrive
  task automatic run_registers();
    logic [31:0] value;
    int reads;

    csr_expect(8'h00, 32'h4D4C5344);
    csr_access(1'b1, 8'h03, 32'd1500, value);
    csr_expect(8'h03, 32'd1500);

    repeat (400) @(negedge clk);
    csr_access(1'b1, 8'h10, 32'd0, value);
    reads = 0;
    do begin
      csr_access(1'b0, 8'h10, 'x, value);
      reads++;
    end while (value[31] === 1'b1 && reads < 20);
    $display("cycle %0d: READBACK_CONTROL = 0x%08h after %0d reads", cycle, value, reads);
    if (value[31] !== 1'b0) fail("readback did not finish");
    for (logic [7:0] address = 8'h11; address <= 8'h13; address++) begin
      csr_access(1'b0, address, 'x, value);
      $display("cycle %0d: read 0x%02h = 0x%08h", cycle, address, value);
    end
  endtask

  // Channel 0 gets the 32 symbols of one word, channels 1 to 3 a few each
  task automatic run_samples();
    $display("cycle %0d: sending samples", cycle);
    @(negedge clk);
    for (int symbol = 0; symbol < 32; symbol++) begin
      send_symbol(0, symbol);
      if (symbol < 4) begin
        for (int channel = 1; channel < 4; channel++) send_symbol(channel, symbol);
      end
    end
    $display("cycle %0d: samples sent", cycle);
  endtask

  task automatic run_traffic();
    fork
      run_registers();
      run_samples();
    join
  endtask

  // Drive bits_ready at random and count words, which move at the next rising edge
  always @(negedge clk) begin
    if (traffic_on) bits_ready = $urandom_range(1);
    if (bits_valid === 1'b1 && bits_ready === 1'b1) words_taken++;
  end

`else
  // partition
  logic obs_valid = 1'bx;
  logic obs_ready;
  logic [3:0] obs_channel = 'x;
  logic obs_restart = 1'bx;
  logic [15:0] obs_i = 'x;
  logic [15:0] obs_q = 'x;
  logic dec_valid;
  logic dec_ready = 1'bx;
  logic [3:0] dec_channel;
  logic [15:0] dec_bits;
  logic [15:0] cfg_noise_variance = 'x;
  logic [15:0] cfg_process_noise = 'x;
  logic [14:0] cfg_initial_variance = 'x;
  logic [15:0] cfg_initial_tap_i = 'x;
  logic [15:0] cfg_initial_tap_q = 'x;
  logic readback_valid = 1'bx;
  logic readback_ready;
  logic [3:0] readback_channel = 'x;
  logic readback_done;
  logic [95:0] readback_taps;
  logic [3:0] scan_in = 'x;
  logic [3:0] scan_out;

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
    .cfg_noise_variance  (cfg_noise_variance),
    .cfg_process_noise   (cfg_process_noise),
    .cfg_initial_variance(cfg_initial_variance),
    .cfg_initial_tap_i   (cfg_initial_tap_i),
    .cfg_initial_tap_q   (cfg_initial_tap_q),
    .readback_valid      (readback_valid),
    .readback_ready      (readback_ready),
    .readback_channel    (readback_channel),
    .readback_done       (readback_done),
    .readback_taps       (readback_taps)
  );

  always @(negedge clk) begin
    watch(0, "obs_ready", obs_ready);
    watch(1, "dec_valid", dec_valid);
    watch(2, "readback_ready", readback_ready);
    watch(3, "readback_done", readback_done);
  end

  // Release the reset after its minimum length, with the control inputs at 0 from then on
  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    obs_valid = 1'b0;
    dec_ready = 1'b0;
    readback_valid = 1'b0;
  end

  // observation link
  task automatic send_observation(input int channel, input logic restart);
    int waited;

    obs_valid = 1'b1;
    obs_channel = 4'(channel);
    obs_restart = restart;
    obs_i = 16'($urandom_range(2047)) - 16'd1024;
    obs_q = 16'($urandom_range(2047)) - 16'd1024;
    waited = 0;
    while (obs_ready !== 1'b1 && waited < HANDSHAKE_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (obs_ready !== 1'b1) fail("obs_ready not seen high");
    @(negedge clk);
    obs_valid = 1'b0;
    obs_channel = 'x;
    obs_restart = 1'bx;
    obs_i = 'x;
    obs_q = 'x;
  endtask

  task automatic request_readback(input int channel);
    int waited;

    @(negedge clk);
    readback_valid = 1'b1;
    readback_channel = 4'(channel);
    waited = 0;
    while (readback_ready !== 1'b1 && waited < HANDSHAKE_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (readback_ready !== 1'b1) fail("readback_ready not seen high");
    @(negedge clk);
    readback_valid = 1'b0;
    readback_channel = 'x;
    waited = 0;
    while (readback_done !== 1'b1 && waited < READBACK_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (readback_done !== 1'b1) fail("readback_done did not rise");
    else $display("cycle %0d: readback of channel %0d done, taps 0x%024h", cycle, channel, readback_taps);
  endtask

  // traffic with defined values
  task automatic run_traffic();
    @(negedge clk);
    cfg_noise_variance = 16'd2048;
    cfg_process_noise = 16'd2;
    cfg_initial_variance = 15'd64;
    cfg_initial_tap_i = 16'h0400;
    cfg_initial_tap_q = 16'h0000;
    repeat (4) @(negedge clk);

    // Channel 3 gets the 32 symbols of one word, channel 9 a few
    $display("cycle %0d: sending observations", cycle);
    for (int symbol = 0; symbol < 32; symbol++) begin
      send_observation(3, symbol == 0);
      if (symbol < 4) send_observation(9, symbol == 0);
      if (symbol == 12) request_readback(3);
    end
    $display("cycle %0d: observations sent", cycle);
  endtask

  // Drive dec_ready at random and count words, which move at the next rising edge
  always @(negedge clk) begin
    if (traffic_on) dec_ready = $urandom_range(1);
    if (dec_valid === 1'b1 && dec_ready === 1'b1) words_taken++;
  end
`endif

  // internal control pins, listed from the netlist by the run script
`ifdef XCHECK_PINS
  `include "xcheck_pins.svh"
`endif

  // run
  initial begin
    int waited;

    void'($value$plusargs("idle_cycles=%d", idle_cycles));
    void'($value$plusargs("drain_cycles=%d", drain_cycles));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    if (PINS == 0) fail("no internal pins to watch");
    $display("%s: resets held for %0d cycles, inputs unknown, scan_en and test_mode at 0", level, RESET_CYCLES);

    wait (cycle == 0);
    $display("cycle 0: rst_n released, %0d idle cycles with data inputs unknown", idle_cycles);
    repeat (idle_cycles) @(negedge clk);

    $display("cycle %0d: traffic with defined values", cycle);
    traffic_on = 1'b1;
    run_traffic();
    waited = 0;
    while (words_taken == 0 && waited < WORD_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    $display("cycle %0d: %0d words taken", cycle, words_taken);
    if (words_taken == 0) fail("no decided word came out");
    repeat (drain_cycles) @(negedge clk);
    finish_run();
  end

  task automatic finish_run();
    int unknown_pins;
    int pin_samples;

    $display("%-16s %8s %8s %s", "output", "samples", "unknown", "first unknown at cycle");
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown_count[index] == 0)
        $display("%-16s %8d %8d -", watch_name[index], sample_count[index], 0);
      else
        $display("%-16s %8d %8d %0d", watch_name[index], sample_count[index], unknown_count[index], first_unknown[index]);
      if (sample_count[index] == 0) fail($sformatf("output %0d never sampled", index));
      if (unknown_count[index] != 0) errors++;
    end

    unknown_pins = 0;
    pin_samples = 0;
    for (int index = OUTPUTS; index < WATCHED; index++) begin
      pin_samples += sample_count[index];
      if (unknown_count[index] != 0) begin
        unknown_pins++;
        $display("internal pin %s unknown in %0d of %0d samples, first at cycle %0d",
                 watch_name[index], unknown_count[index], sample_count[index], first_unknown[index]);
      end
    end
    $display("internal pins: %0d watched, %0d samples, %0d with an unknown value", PINS, pin_samples, unknown_pins);
    errors += unknown_pins;

    if (errors == 0) begin
      $display("PASS xcheck %s", level);
      $finish;
    end else begin
      $display("FAIL xcheck %s: %0d errors", level, errors);
      $fatal(1);
    end
  endtask

endmodule
