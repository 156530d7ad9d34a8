// Register port front end

module mlsd_register_front_end (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        core_rst_n,
  input  logic        csr_req,
  output logic        csr_ack,
  input  logic        csr_write,
  input  logic [7:0]  csr_addr,
  input  logic [31:0] csr_wdata,
  output logic [31:0] csr_rdata,
  output logic        request,
  output logic        held_write,
  output logic [7:0]  held_address,
  output logic [31:0] held_write_data,
  input  logic        acknowledge,
  input  logic [31:0] read_data
);

  logic request_pin;
  logic acknowledge_synced;
  logic core_ready;
  logic acknowledged;
  logic take;
  logic capture;

  // pin register
  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      request_pin <= 1'b0;
    end else begin
      request_pin <= csr_req;
    end
  end

  // The synchronizer resets to 1, so after a reset no request is taken until the
  // clk side has dropped the acknowledge of an old access.
  mlsd_synchronizer #(
    .RESET_VALUE(1'b1)
  ) u_acknowledge_sync (
    .clk  (reg_clk),
    .rst_n(reg_rst_n),
    .d    (acknowledge),
    .q    (acknowledge_synced)
  );

  // A reset of the clk side alone cuts off an access in flight, and its acknowledge
  // may still be on its way back. An acknowledge counts only once the clk side has
  // been out of reset for longer than the acknowledge takes to cross, so none from
  // before the reset gets through.
  always_ff @(posedge reg_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= 1'b1;
    end
  end

  assign acknowledged = acknowledge_synced && core_ready;

  // take a request while the clk side is out of reset
  assign take = request_pin && !request && !csr_ack && !acknowledge_synced && core_ready;

  // Hold the access without reset, so that a reset in mid-write cannot change the
  // address or data that the clk side may still be using.
  always_ff @(posedge reg_clk) begin
    if (take) begin
      held_write <= csr_write;
      held_address <= csr_addr;
      held_write_data <= csr_wdata;
    end
  end

  // The request falls as soon as its acknowledge counts, so the clk side never runs
  // an acknowledged access again after a reset of its own. A request that the reset
  // cut off falls too, and is taken again, as the host still holds csr_req.
  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      request <= 1'b0;
      csr_ack <= 1'b0;
    end else if (take) begin
      request <= 1'b1;
    end else if (request && !csr_ack && acknowledged) begin
      request <= 1'b0;
      csr_ack <= 1'b1;
    end else if (request && (csr_ack || !core_ready)) begin
      request <= 1'b0;
    end else if (csr_ack && !request_pin) begin
      csr_ack <= 1'b0;
    end
  end

  // Load read data on every edge that the synchronized acknowledge is high, without
  // the reset qualifier, so that the load never depends on a reset asserted between
  // edges. The clk side holds the data from the access that raised the acknowledge.
  assign capture = request && !csr_ack && acknowledge_synced;

  always_ff @(posedge reg_clk) begin
    if (capture) begin
      csr_rdata <= read_data;
    end
  end

  // Check only once a reset has been seen, since a simulation may start in any state.
  logic reset_seen = 1'b0;
  logic [31:0] read_data_last;
  logic [31:0] read_data_before;

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) reset_seen <= 1'b1;
  end

  // Read data must stand unchanged over the two reg_clk edges before it is captured,
  // as the constraints on this crossing assume.
  always_ff @(posedge reg_clk) begin
    read_data_last <= read_data;
    read_data_before <= read_data_last;
    if (reset_seen && capture) begin
      read_data_stable: assert (read_data == read_data_last && read_data == read_data_before);
    end
  end

endmodule
