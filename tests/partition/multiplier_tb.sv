// Multiplier wrapper bench

`timescale 1ns / 1ps

module multiplier_tb;

  localparam int RUNS = 200000;

  logic clk = 1'b0;

  always #1 clk = ~clk;

  // Widths used by the lanes, the reciprocal unit and the matched filter
  logic signed [15:0] lane_a;
  logic signed [15:0] lane_b;
  logic signed [31:0] lane_product;
  logic signed [16:0] estimate_a;
  logic signed [15:0] estimate_b;
  logic signed [32:0] estimate_product;
  logic signed [15:0] refine_a;
  logic signed [17:0] refine_b;
  logic signed [33:0] refine_product;
  logic signed [12:0] filter_a;
  logic signed [11:0] filter_b;
  logic signed [24:0] filter_product;

  mlsd_multiplier u_lane (
    .clk    (clk),
    .a      (lane_a),
    .b      (lane_b),
    .product(lane_product)
  );

  mlsd_multiplier #(
    .A_WIDTH(17),
    .B_WIDTH(16)
  ) u_estimate (
    .clk    (clk),
    .a      (estimate_a),
    .b      (estimate_b),
    .product(estimate_product)
  );

  mlsd_multiplier #(
    .A_WIDTH(16),
    .B_WIDTH(18)
  ) u_refine (
    .clk    (clk),
    .a      (refine_a),
    .b      (refine_b),
    .product(refine_product)
  );

  mlsd_multiplier #(
    .A_WIDTH(13),
    .B_WIDTH(12)
  ) u_filter (
    .clk    (clk),
    .a      (filter_a),
    .b      (filter_b),
    .product(filter_product)
  );

  logic signed [31:0] lane_expected [4];
  logic signed [32:0] estimate_expected [4];
  logic signed [33:0] refine_expected [4];
  logic signed [24:0] filter_expected [4];
  int errors = 0;

  initial begin
    $display("multiplier bench: %0d random operand sets with the extremes, product checked 3 cycles later", RUNS);
    for (int run = 0; run < RUNS; run++) begin
      @(negedge clk);
      lane_a = 16'($urandom);
      lane_b = 16'($urandom);
      estimate_a = 17'($urandom);
      estimate_b = 16'($urandom);
      refine_a = 16'($urandom);
      refine_b = 18'($urandom);
      filter_a = 13'($urandom);
      filter_b = 12'($urandom);

      // Apply the most negative and most positive operands now and then
      if (run % 97 == 0) begin
        lane_a = 16'h8000;
        lane_b = 16'h8000;
        estimate_a = 17'h10000;
        estimate_b = 16'h8000;
        refine_a = 16'h8000;
        refine_b = 18'h20000;
        filter_a = 13'h1000;
        filter_b = 12'h800;
      end else if (run % 89 == 0) begin
        lane_a = 16'h7fff;
        lane_b = 16'h8000;
        estimate_a = 17'h0ffff;
        estimate_b = 16'h7fff;
        refine_a = 16'h7fff;
        refine_b = 18'h1ffff;
        filter_a = 13'h0fff;
        filter_b = 12'h7ff;
      end

      lane_expected[run % 4] = lane_a * lane_b;
      estimate_expected[run % 4] = estimate_a * estimate_b;
      refine_expected[run % 4] = refine_a * refine_b;
      filter_expected[run % 4] = filter_a * filter_b;
      if (run >= 3) begin
        if (lane_product !== lane_expected[(run - 3) % 4]) errors++;
        if (estimate_product !== estimate_expected[(run - 3) % 4]) errors++;
        if (refine_product !== refine_expected[(run - 3) % 4]) errors++;
        if (filter_product !== filter_expected[(run - 3) % 4]) errors++;
      end
      if (run % 50000 == 0) $display("progress: %0d operand sets, %0d errors", run, errors);
    end
    if (errors == 0) $display("PASS multiplier: 16x16, 17x16, 16x18 and 13x12 exact");
    else $display("FAIL multiplier: %0d wrong products", errors);
    $finish;
  end

endmodule
