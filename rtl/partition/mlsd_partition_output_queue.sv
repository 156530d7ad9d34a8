// Decided-word queue and port registers

module mlsd_partition_output_queue #(
  parameter int DEPTH = 4
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        push,
  input  logic [3:0]  push_channel,
  input  logic [15:0] push_bits,
  input  logic        ready_registered,
  output logic        taken,
  output logic        dec_valid,
  output logic [3:0]  dec_channel,
  output logic [15:0] dec_bits
);

  localparam int POINTER_WIDTH = $clog2(DEPTH);

  logic [DEPTH-1:0][19:0] entries;
  logic [POINTER_WIDTH-1:0] head;
  logic [POINTER_WIDTH-1:0] tail;
  logic [POINTER_WIDTH:0] count;
  logic checking;
  logic [POINTER_WIDTH:0] remaining;
  logic [POINTER_WIDTH-1:0] next_head;

  // A word is offered for one cycle and its ready is seen registered in the next, so
  // valid is dropped while that ready is checked and no word can be taken twice.
  assign taken = checking && ready_registered;
  assign remaining = count - (POINTER_WIDTH + 1)'(taken);
  assign next_head = taken ? head + 1'b1 : head;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      head <= '0;
      tail <= '0;
      count <= '0;
      checking <= 1'b0;
      dec_valid <= 1'b0;
    end else begin
      if (push) tail <= tail + 1'b1;
      head <= next_head;
      count <= remaining + (POINTER_WIDTH + 1)'(push);
      checking <= dec_valid;
      dec_valid <= !dec_valid && remaining != '0;
    end
  end

  always_ff @(posedge clk) begin
    if (push) entries[tail] <= {push_channel, push_bits};
    if (!dec_valid && remaining != '0) {dec_channel, dec_bits} <= entries[next_head];
  end

  // Check only once a reset has been seen, since a simulation may start in any state.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n) reset_seen <= 1'b1;
  end

  // Never push into a full queue
  always_ff @(posedge clk) begin
    if (reset_seen && push) begin
      queue_space: assert (count != (POINTER_WIDTH + 1)'(DEPTH) || taken);
    end
  end

endmodule
