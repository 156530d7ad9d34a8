// Scan shift testbench

`timescale 1ns/1ps

module scan_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 20;
`else
  localparam int CHAINS = 4;
`endif
  localparam real SHIFT_PERIOD = 20.0;
  localparam int RESET_CYCLES = 3;

  int cycles = 0;
  int random_cycles = 0;
  int seed = 1;
  int trace;
  string trace_file = "scan_trace.txt";

  // Both clocks run in phase at the shift rate, as a tester drives them.
  logic clk = 1'b0;
  logic reg_clk = 1'b0;

  always #(SHIFT_PERIOD / 2) begin
    clk = ~clk;
    reg_clk = ~reg_clk;
  end

  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

`ifdef SCAN_TOP
  wire sample_ready;
  wire bits_valid;
  wire [15:0] bits_data;
  wire [5:0] bits_channel;
  wire csr_ack;
  wire [31:0] csr_rdata;

  mlsd dut (
    .clk(clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .sample_valid(1'b0),
    .sample_ready(sample_ready),
    .sample_data(32'd0),
    .bits_valid(bits_valid),
    .bits_ready(1'b0),
    .bits_data(bits_data),
    .bits_channel(bits_channel),
    .csr_req(1'b0),
    .csr_ack(csr_ack),
    .csr_write(1'b0),
    .csr_addr(8'd0),
    .csr_wdata(32'd0),
    .csr_rdata(csr_rdata),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  wire obs_ready;
  wire dec_valid;
  wire [3:0] dec_channel;
  wire [15:0] dec_bits;
  wire readback_ready;
  wire readback_done;
  wire [95:0] readback_taps;

  mlsd_partition dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .obs_valid(1'b0),
    .obs_ready(obs_ready),
    .obs_channel(4'd0),
    .obs_restart(1'b0),
    .obs_i(16'd0),
    .obs_q(16'd0),
    .dec_valid(dec_valid),
    .dec_ready(1'b0),
    .dec_channel(dec_channel),
    .dec_bits(dec_bits),
    .cfg_noise_variance(16'd0),
    .cfg_process_noise(16'd0),
    .cfg_initial_variance(15'd0),
    .cfg_initial_tap_i(16'd0),
    .cfg_initial_tap_q(16'd0),
    .readback_valid(1'b0),
    .readback_ready(readback_ready),
    .readback_channel(4'd0),
    .readback_done(readback_done),
    .readback_taps(readback_taps)
  );
`endif

  // Each chain gets its own random stream, so a swapped pair shows.
  logic [CHAINS-1:0] next_bits;
  logic [31:0] state;

  task automatic draw_bits;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      next_bits[chain] = state[0];
    end
  endtask

  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || cycles <= 0) begin
      $display("FAIL scan: no +cycles=N given");
      $finish;
    end
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("random=%d", random_cycles)) random_cycles = cycles;
    void'($value$plusargs("trace=%s", trace_file));
    state = 32'h9e3779b9 ^ seed;
    if (state == 0) state = 32'd1;
    trace = $fopen(trace_file, "w");
    if (trace == 0) begin
      $display("FAIL scan: cannot write %s", trace_file);
      $finish;
    end
    $display("scan: %0d chains, %0d shift cycles, %0d of them random, seed %0d",
             CHAINS, cycles, random_cycles, seed);

    // Hold both resets in test mode, then release them at a falling edge.
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;

    // Sample scan_out and drive scan_in at every falling edge. Line k holds the
    // input driven at edge k and the output seen there after k shift edges.
    // Random bits go in first and zeros after them, because only the first bits
    // reach scan_out in the run and zeros keep the simulation quiet.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      if (cycle < random_cycles) draw_bits();
      else next_bits = '0;
      $fdisplay(trace, "%b %b", next_bits, scan_out);
      scan_in = next_bits;
      if (cycle % 500 == 0) begin
        $display("scan: cycle %0d of %0d at %0t", cycle, cycles, $time);
      end
      @(negedge clk);
    end

    $fclose(trace);
    $display("scan: trace written to %s", trace_file);
    $finish;
  end

endmodule
