// Register file

module mlsd_register_file (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         request,
  input  logic         held_write,
  input  logic [7:0]   held_address,
  input  logic [31:0]  held_write_data,
  output logic         acknowledge,
  output logic [31:0]  read_data,
  output logic [63:0]  channel_enable,
  output logic [95:0]  coefficients,
  output logic [15:0]  noise_variance,
  output logic [15:0]  process_noise,
  output logic [14:0]  initial_variance,
  output logic [15:0]  initial_tap_i,
  output logic [15:0]  initial_tap_q,
  output logic [3:0]   readback_valid,
  input  logic [3:0]   readback_ready,
  output logic [3:0]   readback_channel,
  input  logic [3:0]   readback_done,
  input  logic [383:0] readback_taps
);

  localparam logic [31:0] IDENTIFICATION = 32'h4D4C5344;
  localparam logic [95:0] DEFAULT_COEFFICIENTS = {
    12'd1973, 12'd1468, 12'd812, 12'd334, 12'd102, 12'd23, 12'd4, 12'd0
  };

  // request from the reg_clk side
  logic request_synced;
  logic request_previous;
  logic start;
  logic access;

  mlsd_synchronizer #(
    .RESET_VALUE(1'b1)
  ) u_request_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (request),
    .q    (request_synced)
  );

  // A request still high after a reset does not count until it has fallen and
  // risen again, because the synchronizer and the previous value both reset to 1.
  // The front end lowers such a request only at its next reg_clk edge, which at a
  // slow reg_clk comes after a short reset has ended. It raises the request afresh
  // for an access that the reset cut off.
  assign start = request_synced && !request_previous && !access && !acknowledge;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_previous <= 1'b1;
      access <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      request_previous <= request_synced;
      access <= start;
      if (access) begin
        acknowledge <= 1'b1;
      end else if (!request_synced) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // The front end holds these stable from before the request rises until it falls.
  logic        access_write;
  logic [7:0]  access_address;
  logic [31:0] access_data;

  always_ff @(posedge clk) begin
    if (start) begin
      access_write <= held_write;
      access_address <= held_address;
      access_data <= held_write_data;
    end
  end

  // decode
  logic write;
  logic read;

  assign write = access && access_write;
  assign read = access && !access_write;

  // configuration registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      channel_enable <= {64{1'b1}};
      noise_variance <= 16'd2048;
      process_noise <= 16'd2;
      initial_variance <= 15'd64;
      initial_tap_i <= 16'h0400;
      initial_tap_q <= 16'h0000;
      coefficients <= DEFAULT_COEFFICIENTS;
    end else if (write) begin
      case (access_address)
        8'h01: channel_enable[31:0] <= access_data;
        8'h02: channel_enable[63:32] <= access_data;
        8'h03: noise_variance <= access_data[15:0];
        8'h04: process_noise <= access_data[15:0];
        8'h05: initial_variance <= access_data[14:0];
        8'h06: begin
          initial_tap_i <= access_data[15:0];
          initial_tap_q <= access_data[31:16];
        end
        8'h08: coefficients[11:0] <= access_data[11:0];
        8'h09: coefficients[23:12] <= access_data[11:0];
        8'h0A: coefficients[35:24] <= access_data[11:0];
        8'h0B: coefficients[47:36] <= access_data[11:0];
        8'h0C: coefficients[59:48] <= access_data[11:0];
        8'h0D: coefficients[71:60] <= access_data[11:0];
        8'h0E: coefficients[83:72] <= access_data[11:0];
        8'h0F: coefficients[95:84] <= access_data[11:0];
        default: ;
      endcase
    end
  end

  // readback control
  logic        readback_busy;
  logic [5:0]  readback_target;
  logic [95:0] readback_result;
  logic [95:0] selected_taps;
  logic        readback_start;
  logic        readback_finish;

  assign readback_start = write && (access_address == 8'h10) && !readback_busy;
  assign readback_finish = readback_busy && readback_done[readback_target[1:0]];
  assign selected_taps = readback_taps[96*readback_target[1:0] +: 96];
  assign readback_channel = readback_target[5:2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      readback_busy <= 1'b0;
      readback_target <= 6'd0;
      readback_valid <= 4'd0;
    end else if (readback_start) begin
      readback_busy <= 1'b1;
      readback_target <= access_data[5:0];
      readback_valid <= 4'd1 << access_data[1:0];
    end else begin
      readback_valid <= readback_valid & ~readback_ready;
      if (readback_finish) begin
        readback_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (readback_finish) begin
      readback_result <= selected_taps;
    end
  end

  // Read data changes only at an access, so it is stable while acknowledged.
  logic [31:0] read_value;

  always_comb begin
    case (access_address)
      8'h00: read_value = IDENTIFICATION;
      8'h01: read_value = channel_enable[31:0];
      8'h02: read_value = channel_enable[63:32];
      8'h03: read_value = {16'd0, noise_variance};
      8'h04: read_value = {16'd0, process_noise};
      8'h05: read_value = {17'd0, initial_variance};
      8'h06: read_value = {initial_tap_q, initial_tap_i};
      8'h08: read_value = {20'd0, coefficients[11:0]};
      8'h09: read_value = {20'd0, coefficients[23:12]};
      8'h0A: read_value = {20'd0, coefficients[35:24]};
      8'h0B: read_value = {20'd0, coefficients[47:36]};
      8'h0C: read_value = {20'd0, coefficients[59:48]};
      8'h0D: read_value = {20'd0, coefficients[71:60]};
      8'h0E: read_value = {20'd0, coefficients[83:72]};
      8'h0F: read_value = {20'd0, coefficients[95:84]};
      8'h10: read_value = {readback_busy, 25'd0, readback_target};
      8'h11: read_value = readback_result[31:0];
      8'h12: read_value = readback_result[63:32];
      8'h13: read_value = readback_result[95:64];
      default: read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (read) begin
      read_data <= read_value;
    end
  end

endmodule
