// Partition sequencer

module mlsd_partition_sequencer
  import mlsd_partition_pkg::*;
#(
  parameter int LANE_MULTIPLIERS = 2,
  parameter int OUTPUT_DEPTH = 4
) (
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  head_valid,
  input  logic [3:0]            head_channel,
  input  logic                  head_restart,
  input  logic [15:0]           head_i,
  input  logic [15:0]           head_q,
  output logic                  head_pop,
  input  logic                  word_taken,
  output logic [5:0]            slot_cycle,
  output logic [5:0]            upcoming_cycle,
  output logic                  upcoming_busy,
  output logic                  upcoming_busy_previous,
  output logic                  busy,
  output logic                  busy_previous,
  output logic                  next_busy,
  output logic [15:0]           observation_i,
  output logic [15:0]           observation_q,
  output logic [3:0]            channel,
  output logic [6:0]            symbol_index,
  output logic                  release_word,
  output logic                  load_initial,
  output logic [1:0]            load_word,
  output logic                  symbol_start,
  output logic                  next_parity,
  output logic [LANES-1:0][3:0] load_write_early,
  output logic                  move_taps_early,
  output logic                  move_covariance_early,
  output logic                  capture_taps_early,
  output logic                  capture_covariance_early,
  output logic [1:0]            store_lane,
  output logic [1:0]            store_word_early,
  output logic                  state_write_enable,
  output logic [7:0]            state_write_address,
  output logic                  state_read_enable,
  output logic [7:0]            state_read_address
);

  localparam int SYMBOL_CYCLES = symbol_cycles(LANE_MULTIPLIERS);
  localparam int CREDIT_WIDTH = $clog2(OUTPUT_DEPTH + 1);

  logic last_cycle;

  // Free-running slot counter
  assign last_cycle = slot_cycle == 6'(SYMBOL_CYCLES - 1);
  assign upcoming_cycle = last_cycle ? 6'd0 : slot_cycle + 6'd1;
  assign upcoming_busy = last_cycle ? next_busy : busy;
  assign upcoming_busy_previous = last_cycle ? busy : busy_previous;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) slot_cycle <= '0;
    else slot_cycle <= upcoming_cycle;
  end

  // Per-channel symbol count and primed flag (count of at least 16)
  logic [LOCAL_CHANNELS-1:0][6:0] counts;
  logic [LOCAL_CHANNELS-1:0] primed;
  logic [CREDIT_WIDTH-1:0] credits;
  logic [3:0] last_channel;
  logic last_valid;
  logic [3:0] store_channel;
  logic store_valid;

  // Decide the next symbol at cycle 7
  logic decision_point;
  logic [6:0] head_index;
  logic head_primed;
  logic head_releases;
  logic take;
  logic [1:0] head_source;

  assign decision_point = slot_cycle == 6'(DECISION_CYCLE);
  assign head_index = head_restart ? 7'd0 : counts[head_channel];
  assign head_primed = !head_restart && primed[head_channel];
  assign head_releases = head_index[3:0] == 4'hf && head_primed;
  assign take = decision_point && head_valid && (!head_releases || credits != '0);
  assign head_pop = take;

  always_comb begin
    if (head_restart)
      head_source = SOURCE_INITIAL;
    else if (last_valid && head_channel == last_channel)
      head_source = SOURCE_LOOP;
    else if (store_valid && head_channel == store_channel)
      head_source = SOURCE_COPY;
    else
      head_source = SOURCE_LOAD;
  end

  // Next symbol, then the symbol in the lanes
  logic [3:0] next_channel;
  logic [6:0] next_index;
  logic next_release;
  logic [1:0] next_source;
  logic [15:0] next_i;
  logic [15:0] next_q;
  logic [1:0] source;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      counts <= '0;
      primed <= '0;
      credits <= CREDIT_WIDTH'(OUTPUT_DEPTH);
      last_channel <= '0;
      last_valid <= 1'b0;
      store_channel <= '0;
      store_valid <= 1'b0;
      next_busy <= 1'b0;
      next_channel <= '0;
      next_index <= '0;
      next_release <= 1'b0;
      next_source <= SOURCE_LOAD;
      busy <= 1'b0;
      busy_previous <= 1'b0;
      channel <= '0;
      symbol_index <= '0;
      release_word <= 1'b0;
      source <= SOURCE_LOAD;
    end else begin
      credits <= credits - CREDIT_WIDTH'(take && head_releases) + CREDIT_WIDTH'(word_taken);
      if (decision_point) next_busy <= take;
      if (take) begin
        counts[head_channel] <= head_index + 7'd1;
        primed[head_channel] <= head_primed || head_index == 7'd15;
        last_channel <= head_channel;
        last_valid <= 1'b1;
        next_channel <= head_channel;
        next_index <= head_index;
        next_release <= head_releases;
        next_source <= head_source;
      end
      if (last_cycle) begin
        next_busy <= 1'b0;
        busy <= next_busy;
        busy_previous <= busy;
        // The transfer buffer keeps the stored symbol only until a load overwrites it
        if (busy) begin
          store_channel <= channel;
          store_valid <= 1'b1;
        end else if (next_busy && (next_source == SOURCE_LOAD || next_source == SOURCE_INITIAL)) begin
          store_valid <= 1'b0;
        end
        if (next_busy) begin
          channel <= next_channel;
          symbol_index <= next_index;
          release_word <= next_release;
          source <= next_source;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      next_i <= head_i;
      next_q <= head_q;
    end
    if (last_cycle && next_busy) begin
      observation_i <= next_i;
      observation_q <= next_q;
    end
  end

  // Loads of the next symbol in cycles 8 to 23, with initial values in the same write slots
  logic [3:0] load_index;
  logic load_active;
  logic [1:0] load_pending;
  logic [1:0] initial_pending;
  logic [1:0][3:0] load_pending_index;

  assign load_index = 4'(slot_cycle - 6'(LOAD_FIRST_CYCLE));
  assign load_active = next_busy && slot_cycle >= 6'(LOAD_FIRST_CYCLE) && slot_cycle < 6'(LOAD_FIRST_CYCLE + 16);
  assign state_read_enable = load_active && next_source == SOURCE_LOAD;
  assign state_read_address = {next_channel, load_index};
  assign load_initial = initial_pending[1];
  assign load_word = load_pending_index[1][1:0];
  assign next_parity = next_index[0];

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      load_pending <= '0;
      initial_pending <= '0;
    end else begin
      load_pending <= {load_pending[0], state_read_enable || (load_active && next_source == SOURCE_INITIAL)};
      initial_pending <= {initial_pending[0], load_active && next_source == SOURCE_INITIAL};
    end
  end

  always_ff @(posedge clk) begin
    load_pending_index <= {load_pending_index[0], load_index};
  end

  // Lane controls leave here a cycle early, and every lane registers its own copy
  always_comb begin
    for (int lane = 0; lane < LANES; lane++)
      for (int word = 0; word < 4; word++)
        load_write_early[lane][word] = load_pending[0] && load_pending_index[0] == 4'(4 * lane + word);
  end

  // Stores of the finished symbol in cycles 6 to 21
  logic [3:0] store_index;

  assign store_lane = store_index[3:2];
  assign store_word_early = 2'(upcoming_cycle - 6'(STORE_FIRST_CYCLE));
  assign state_write_address = {store_channel, store_index};

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      state_write_enable <= 1'b0;
      store_index <= '0;
      symbol_start <= 1'b0;
      move_taps_early <= 1'b0;
      move_covariance_early <= 1'b0;
      capture_taps_early <= 1'b0;
      capture_covariance_early <= 1'b0;
    end else begin
      state_write_enable <= upcoming_busy_previous && upcoming_cycle >= 6'(STORE_FIRST_CYCLE)
                            && upcoming_cycle < 6'(STORE_FIRST_CYCLE + 16);
      store_index <= 4'(upcoming_cycle - 6'(STORE_FIRST_CYCLE));
      symbol_start <= upcoming_cycle == 6'(SYMBOL_CYCLES - 1) && next_busy;
      move_taps_early <= upcoming_cycle == 6'(SYMBOL_CYCLES - 2) && next_busy && next_source != SOURCE_LOOP;
      capture_taps_early <= upcoming_cycle == 6'(SYMBOL_CYCLES - 2) && busy;
      move_covariance_early <= upcoming_cycle == 6'(COVARIANCE_MOVE_CYCLE - 1) && busy && source != SOURCE_LOOP;
      capture_covariance_early <= upcoming_cycle == 6'(COVARIANCE_MOVE_CYCLE - 1) && busy_previous;
    end
  end

endmodule
