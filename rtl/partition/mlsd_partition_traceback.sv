// Traceback

module mlsd_partition_traceback
  import mlsd_partition_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   start,
  input  logic [3:0]             channel,
  input  logic [3:0]             newest_word,
  input  logic [LANES-1:0][15:0] metrics,
  output logic                   read_enable,
  output logic [7:0]             read_address,
  input  logic [31:0]            read_word,
  output logic                   done,
  output logic [3:0]             done_channel,
  output logic [15:0]            bits
);

  // Walk back four symbols from the newest nibble of a half word
  function automatic logic [5:0] walk(input logic [1:0] state, input logic [15:0] nibbles);
    logic [1:0] current;
    logic [3:0] decided;
    current = state;
    for (int position = 3; position >= 0; position--) begin
      decided[position] = current[1];
      current = {current[0], nibbles[4*position + int'(current)]};
    end
    return {current, decided};
  endfunction

  logic active;
  logic [3:0] step;
  logic [1:0] state;
  logic [3:0] word;
  logic [15:0] lower_half;
  logic [5:0] walked;

  // Read the newest word at the start, then one word every two steps
  assign read_enable = start || (active && (step == 4'd2 || step == 4'd4 || step == 4'd6));
  assign read_address = start ? {channel, newest_word} : {done_channel, word - {1'b0, step[3:1]}};

  assign walked = walk(state, step[0] ? lower_half : read_word[31:16]);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      active <= 1'b0;
      step <= '0;
      done <= 1'b0;
    end else begin
      done <= active && step == 4'd9;
      if (start) begin
        active <= 1'b1;
        step <= 4'd1;
      end else if (active) begin
        step <= step + 4'd1;
        if (step == 4'd9) active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      state <= tournament(metrics);
      word <= newest_word;
      done_channel <= channel;
    end else if (active && step >= 4'd2) begin
      state <= walked[5:4];
      if (!step[0]) lower_half <= read_word[15:0];
      if (step >= 4'd6) bits <= {bits[11:0], walked[3:0]};
    end
  end

endmodule
