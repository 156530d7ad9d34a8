// Top-level unit testbench

`timescale 1ns / 1ps

module tb_mlsd_top;

  logic        clk = 1'b0;
  logic        reg_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        reg_rst_n = 1'b0;
  logic        sample_valid = 1'b0;
  logic        sample_ready;
  logic [31:0] sample_data = '0;
  logic        bits_valid;
  logic        bits_ready = 1'b0;
  logic [15:0] bits_data;
  logic [5:0]  bits_channel;
  logic        csr_req = 1'b0;
  logic        csr_ack;
  logic        csr_write = 1'b0;
  logic [7:0]  csr_addr = '0;
  logic [31:0] csr_wdata = '0;
  logic [31:0] csr_rdata;
  logic [19:0] scan_out;

  always #3.571 clk = !clk;
  always #14.286 reg_clk = !reg_clk;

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
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (20'd0),
    .scan_out    (scan_out)
  );

  int errors = 0;
  int observations_seen = 0;
  int words_seen = 0;
  int ready_low_cycles = 0;
  int ready_probability = 100;
  int gap_probability = 0;

  logic [47:0] expected_observations [64][$];
  logic [15:0] expected_words [64][$];

  task automatic fail(input string message);
    errors++;
    $display("ERROR at %0t ns: %s", $time, message);
    if (errors > 20) begin
      $display("FAIL: too many errors");
      $finish;
    end
  endtask

  // load the expectations
  task automatic load_expectations(input string directory);
    int file;
    int channel;
    int restart;
    int value_i;
    int value_q;
    int bits;
    int total;

    file = $fopen({directory, "/observations.txt"}, "r");
    if (file == 0) begin
      $display("FAIL: cannot open %s/observations.txt", directory);
      $finish;
    end
    total = 0;
    while ($fscanf(file, "%h %h %h %h", channel, restart, value_i, value_q) == 4) begin
      expected_observations[channel].push_back({15'd0, restart[0], value_i[15:0], value_q[15:0]});
      total++;
    end
    $fclose(file);
    $display("loaded %0d expected observations", total);

    file = $fopen({directory, "/words.txt"}, "r");
    if (file == 0) begin
      $display("FAIL: cannot open %s/words.txt", directory);
      $finish;
    end
    total = 0;
    while ($fscanf(file, "%h %h", channel, bits) == 2) begin
      expected_words[channel].push_back(bits[15:0]);
      total++;
    end
    $fclose(file);
    $display("loaded %0d expected decided words", total);
  endtask

  // check observations at the partition ports
  always @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (rst_n && dut.obs_valid[p] && dut.obs_ready[p]) begin
        automatic int channel = {dut.obs_channel[4*p +: 4], 2'(p)};
        automatic logic [47:0] seen = {15'd0, dut.obs_restart[p], dut.obs_i[16*p +: 16], dut.obs_q[16*p +: 16]};
        observations_seen++;
        if (expected_observations[channel].size() == 0) begin
          fail($sformatf("unexpected observation on channel %0d: %h", channel, seen));
        end else begin
          automatic logic [47:0] expected = expected_observations[channel].pop_front();
          if (seen !== expected) begin
            fail($sformatf("channel %0d observation %h, expected %h", channel, seen, expected));
          end
        end
      end
    end
  end

  // check decided words and the hold rule
  logic        last_bits_valid = 1'b0;
  logic        last_bits_ready = 1'b0;
  logic [21:0] last_bits_word = '0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (last_bits_valid && !last_bits_ready && (!bits_valid || {bits_channel, bits_data} !== last_bits_word)) begin
        fail("bits_valid or data changed before the word was taken");
      end
      if (bits_valid && bits_ready) begin
        words_seen++;
        if (expected_words[bits_channel].size() == 0) begin
          fail($sformatf("unexpected word on channel %0d: %h", bits_channel, bits_data));
        end else begin
          automatic logic [15:0] expected = expected_words[bits_channel].pop_front();
          if (bits_data !== expected) begin
            fail($sformatf("channel %0d word %h, expected %h", bits_channel, bits_data, expected));
          end
        end
      end
      if (!sample_ready) begin
        ready_low_cycles++;
      end
    end else if (sample_ready) begin
      fail("sample_ready high during rst_n");
    end
    last_bits_valid <= bits_valid && rst_n;
    last_bits_ready <= bits_ready;
    last_bits_word <= {bits_channel, bits_data};
  end

  // measure the history rate while samples wait
  int waiting_cycles = 0;
  int waiting_observations = 0;

  always @(posedge clk) begin
    if (rst_n && dut.sample_head_valid) begin
      waiting_cycles++;
      if (dut.u_history.start_observation) begin
        waiting_observations++;
      end
    end
  end

  // drive bits_ready
  always @(negedge clk) begin
    bits_ready <= ($urandom_range(99) < ready_probability);
  end

  // register access
  task automatic csr_access(input logic write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] read_value);
    int cycles;

    @(negedge reg_clk);
    csr_write = write;
    csr_addr = address;
    csr_wdata = data;
    csr_req = 1'b1;
    cycles = 0;
    while (!csr_ack) begin
      @(negedge reg_clk);
      cycles++;
      if (cycles > 100) begin
        fail($sformatf("no acknowledge for address %h", address));
        break;
      end
    end
    read_value = csr_rdata;
    csr_req = 1'b0;
    cycles = 0;
    while (csr_ack) begin
      @(negedge reg_clk);
      cycles++;
      if (cycles > 100) begin
        fail("acknowledge stuck high");
        break;
      end
    end
  endtask

  task automatic csr_read_check(input logic [7:0] address, input logic [31:0] expected);
    logic [31:0] value;

    csr_access(1'b0, address, 32'd0, value);
    if (value !== expected) begin
      fail($sformatf("register %h reads %h, expected %h", address, value, expected));
    end
  endtask

  // samples
  task automatic send_sample(input logic [31:0] word);
    @(negedge clk);
    while ($urandom_range(99) < gap_probability) begin
      sample_valid = 1'b0;
      @(negedge clk);
    end
    sample_valid = 1'b1;
    sample_data = word;
    @(posedge clk);
    while (!sample_ready) begin
      @(posedge clk);
    end
    #1;
    sample_valid = 1'b0;
  endtask

  task automatic wait_counts(input int observations, input int words);
    int cycles;

    cycles = 0;
    while ((observations_seen < observations) || (words_seen < words)) begin
      @(posedge clk);
      cycles++;
      if (cycles > 200000) begin
        fail($sformatf("drain timed out at %0d of %0d observations, %0d of %0d words",
                       observations_seen, observations, words_seen, words));
        break;
      end
    end
  endtask

  task automatic core_reset();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) begin
      @(posedge clk);
      if (sample_ready) begin
        fail("sample_ready high in the first cycle after rst_n");
      end
    end
  endtask

  // Start a write, reset the front end after a chosen number of reg_clk cycles, and
  // check that the register holds the old or the new value.
  task automatic register_reset_in_write(input int delay);
    logic [31:0] value;
    logic [31:0] old_value;
    logic [31:0] new_value;

    old_value = 32'h00001000 + 32'(delay);
    new_value = 32'h00002000 + 32'(delay);
    csr_access(1'b1, 8'h04, old_value, value);
    @(negedge reg_clk);
    csr_write = 1'b1;
    csr_addr = 8'h04;
    csr_wdata = new_value;
    csr_req = 1'b1;
    repeat (delay) @(negedge reg_clk);
    reg_rst_n = 1'b0;
    if (csr_ack) begin
      @(negedge reg_clk);
    end
    csr_req = 1'b0;
    @(negedge reg_clk);
    if (csr_ack) begin
      fail("csr_ack high during reg_rst_n");
    end
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    csr_access(1'b0, 8'h04, 32'd0, value);
    if (value !== old_value && value !== new_value) begin
      fail($sformatf("reset after %0d cycles left %h, expected %h or %h", delay, value, old_value, new_value));
    end
    $display("reg_rst_n after %0d reg_clk cycles of a write: register holds %s value", delay,
             (value === new_value) ? "the new" : "the old");
  endtask

  // run the command file
  task automatic run_commands(input string directory);
    int file;
    string command;
    int address;
    int data;
    int count;
    int observations;
    int words;
    logic [31:0] value;

    file = $fopen({directory, "/commands.txt"}, "r");
    if (file == 0) begin
      $display("FAIL: cannot open %s/commands.txt", directory);
      $finish;
    end
    count = 0;
    while ($fscanf(file, "%s", command) == 1) begin
      count++;
      if (count % 1000 == 0) begin
        $display("%0d commands, %0d observations and %0d words checked", count, observations_seen, words_seen);
      end
      case (command)
        "S": begin
          void'($fscanf(file, "%h", data));
          send_sample(data);
        end
        "W": begin
          void'($fscanf(file, "%h %h", address, data));
          csr_access(1'b1, address[7:0], data, value);
        end
        "R": begin
          void'($fscanf(file, "%h %h", address, data));
          csr_read_check(address[7:0], data);
        end
        "N": begin
          void'($fscanf(file, "%d %d", observations, words));
          wait_counts(observations, words);
        end
        "D": begin
          void'($fscanf(file, "%d", data));
          repeat (data) @(posedge clk);
        end
        "X": begin
          $display("pulsing rst_n");
          core_reset();
        end
        "P": begin
          value = 32'h80000000;
          for (int poll = 0; poll < 100 && value[31]; poll++) begin
            csr_access(1'b0, 8'h10, 32'd0, value);
          end
          if (value[31]) begin
            fail("readback still busy");
          end
        end
        "E": begin
          break;
        end
        default: begin
          fail({"unknown command ", command});
        end
      endcase
    end
    $fclose(file);
  endtask

  initial begin
    string directory;
    int drain_errors;

    if (!$value$plusargs("vectors=%s", directory)) begin
      $display("FAIL: no +vectors=DIRECTORY");
      $finish;
    end
    load_expectations(directory);

    // reset both domains
    repeat (4) @(negedge clk);
    reg_rst_n = 1'b1;
    core_reset();

    $display("checking reg_rst_n in mid-write");
    for (int delay = 0; delay < 8; delay++) begin
      register_reset_in_write(delay);
    end
    csr_read_check(8'h00, 32'h4D4C5344);
    begin
      logic [31:0] value;
      csr_access(1'b1, 8'h04, 32'd2, value);
    end

    gap_probability = 20;
    ready_probability = 60;
    void'($value$plusargs("gap=%d", gap_probability));
    void'($value$plusargs("ready=%d", ready_probability));
    $display("running commands, %0d%% input gaps, bits_ready high %0d%%", gap_probability, ready_probability);
    run_commands(directory);

    // every expected observation and word must have been seen
    drain_errors = 0;
    for (int channel = 0; channel < 64; channel++) begin
      if (expected_observations[channel].size() != 0) begin
        fail($sformatf("channel %0d: %0d observations missing", channel, expected_observations[channel].size()));
      end
      if (expected_words[channel].size() != 0) begin
        fail($sformatf("channel %0d: %0d words missing", channel, expected_words[channel].size()));
      end
    end
    if (ready_low_cycles == 0) begin
      fail("sample_ready never fell");
    end
    $display("%0d observations and %0d words checked, sample_ready low in %0d cycles",
             observations_seen, words_seen, ready_low_cycles);
    $display("history started %0d observations in %0d cycles with samples waiting",
             waiting_observations, waiting_cycles);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
