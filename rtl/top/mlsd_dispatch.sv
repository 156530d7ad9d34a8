// Observation dispatch

module mlsd_dispatch (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  observation_issue,
  output logic [3:0]  partition_space,
  input  logic        observation_valid,
  input  logic [5:0]  observation_channel,
  input  logic        observation_restart,
  input  logic [15:0] observation_i,
  input  logic [15:0] observation_q,
  output logic [3:0]  obs_valid,
  input  logic [3:0]  obs_ready,
  output logic [15:0] obs_channel,
  output logic [3:0]  obs_restart,
  output logic [63:0] obs_i,
  output logic [63:0] obs_q
);

  for (genvar p = 0; p < 4; p++) begin : g_partition
    logic        push;
    logic        pop;
    logic [36:0] head;
    logic [3:0]  credit;

    // The credit counts queue entries and observations still in the filter, so an
    // observation is started only when its queue entry is certain. The space flag
    // is registered from the next credit, so that the sample pop, which reads all
    // four flags beside the history memories, starts from a flop.
    logic [3:0] credit_next;

    assign credit_next = credit + 4'(observation_issue[p]) - 4'(pop);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        credit <= 4'd0;
        partition_space[p] <= 1'b1;
      end else begin
        credit <= credit_next;
        partition_space[p] <= credit_next < 4'd8;
      end
    end

    // queue
    assign push = observation_valid && (observation_channel[1:0] == 2'(p));
    assign pop = obs_valid[p] && obs_ready[p];

    mlsd_queue #(
      .WIDTH(37),
      .DEPTH(8)
    ) u_queue (
      .clk       (clk),
      .rst_n     (rst_n),
      .push      (push),
      .push_data ({observation_channel[5:2], observation_restart, observation_q, observation_i}),
      .pop       (pop),
      .head_valid(obs_valid[p]),
      .head_data (head),
      .count     ()
    );

    assign obs_channel[4*p +: 4] = head[36:33];
    assign obs_restart[p] = head[32];
    assign obs_q[16*p +: 16] = head[31:16];
    assign obs_i[16*p +: 16] = head[15:0];
  end

endmodule
