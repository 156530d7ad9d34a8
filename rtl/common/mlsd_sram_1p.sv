// Single-port history SRAM

module mlsd_sram_1p (
  input  logic        clk,
  input  logic        enable,
  input  logic        write_enable,
  input  logic [7:0]  address,
  input  logic [47:0] write_data,
  input  logic [47:0] write_mask,
  output logic [47:0] read_data
);

  // Read on every access, so a write returns the merged word (write-through).
  RM_IHPSG13_1P_256x48_c2_bm_bist u_sram (
    .A_CLK      (clk),
    .A_MEN      (enable),
    .A_WEN      (write_enable),
    .A_REN      (enable),
    .A_ADDR     (address),
    .A_DIN      (write_data),
    .A_DLY      (1'b1),
    .A_DOUT     (read_data),
    .A_BM       (write_mask),
    .A_BIST_CLK (1'b0),
    .A_BIST_EN  (1'b0),
    .A_BIST_MEN (1'b0),
    .A_BIST_WEN (1'b0),
    .A_BIST_REN (1'b0),
    .A_BIST_ADDR(8'd0),
    .A_BIST_DIN (48'd0),
    .A_BIST_BM  (48'd0)
  );

endmodule
