// Reset synchronizer

module mlsd_reset_synchronizer (
  input  logic clk,
  input  logic test_mode,
  input  logic rst_n,
  output logic synced_rst_n
);

  logic first_stage;
  logic second_stage;

  // assert at once, release on the second clock edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // Hand the reset pin straight through in test mode so that scan controls every register.
  assign synced_rst_n = test_mode ? rst_n : second_stage;

endmodule
