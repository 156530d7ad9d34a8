// Observation queue

module mlsd_partition_observation_queue #(
  parameter int DEPTH = 4,
  parameter int WIDTH = 37
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             valid_registered,
  input  logic [WIDTH-1:0] data_registered,
  output logic             ready,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head
);

  localparam int POINTER_WIDTH = $clog2(DEPTH);

  logic [DEPTH-1:0][WIDTH-1:0] entries;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH:0] count;
  logic [POINTER_WIDTH:0] count_next;
  logic ready_delayed;
  logic push;

  // The input register delays every transfer by one cycle, so ready also leaves room
  // for a transfer in the cycle that has not been seen yet.
  assign push = valid_registered && ready_delayed;
  assign count_next = count + (POINTER_WIDTH + 1)'(push) - (POINTER_WIDTH + 1)'(pop);
  assign head_valid = count != '0;
  assign head = entries[read_pointer];

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
      ready <= 1'b0;
      ready_delayed <= 1'b0;
    end else begin
      if (push) write_pointer <= write_pointer + 1'b1;
      if (pop) read_pointer <= read_pointer + 1'b1;
      count <= count_next;
      ready_delayed <= ready;
      ready <= 32'(count_next) + 32'(ready) <= DEPTH - 1;
    end
  end

  always_ff @(posedge clk) begin
    if (push) entries[write_pointer] <= data_registered;
  end

  // Check only once a reset has been seen, since a simulation may start in any state.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n) reset_seen <= 1'b1;
  end

  // Never pop an empty queue or push a full one
  always_ff @(posedge clk) begin
    if (reset_seen) begin
      queue_pop: assert (!pop || head_valid);
      queue_push: assert (!push || count != (POINTER_WIDTH + 1)'(DEPTH) || pop);
    end
  end

endmodule
