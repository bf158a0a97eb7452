// Trial sequencer, table memory arbiter and setting output of the adaptation controller.
module search_controller
  import porphyry_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_reset_n,
  input  logic        scan_en,

  // SEARCH CONTROL
  input  logic        search_start,
  input  logic [8:0]  search_trial_count,
  input  logic [2:0]  search_lane,
  output logic        search_busy,
  output logic        search_done,
  output logic        search_no_clean,
  output logic [7:0]  search_trial_index,
  output logic [7:0]  search_best_index,
  output logic [23:0] search_cycles,

  // REPLICA
  output logic        trial_valid,
  output logic [63:0] trial_word,
  input  logic        trial_ready,

  // LOCATOR
  input  logic        locator_valid,
  input  logic [3:0]  locator_errors,
  input  logic        locator_uncorrectable,
  input  logic        locator_trial_last,

  // TRIAL TABLE
  output logic        trial_ram_enable,
  output logic        trial_ram_write,
  output logic [7:0]  trial_ram_address,
  output logic [63:0] trial_ram_write_data,
  input  logic [63:0] trial_ram_read_data,

  // RESULT TABLE
  output logic        result_ram_enable,
  output logic        result_ram_write,
  output logic [7:0]  result_ram_address,
  output logic [63:0] result_ram_write_data,
  input  logic [63:0] result_ram_read_data,

  // HOST TABLE PORT
  input  logic        host_table_valid,
  input  logic        host_table_result,
  input  logic        host_table_write,
  input  logic [7:0]  host_table_address,
  input  logic [63:0] host_table_write_data,
  output logic        host_table_ready,
  output logic        host_table_read_valid,
  output logic [63:0] host_table_read_data,

  // SETTING OUTPUT
  output logic        set_valid,
  output logic [63:0] set_data,
  output logic [2:0]  set_lane,
  input  logic        set_ready
);

  localparam int FLIGHT = 3;                    // trials taken by the replica and not yet ranked

  // SIGNALS
  logic        busy;
  logic        done;
  logic        no_clean;
  logic [7:0]  last_index;
  logic [2:0]  lane;
  logic [23:0] cycles;
  logic        start;

  logic        fetch_plan;
  logic        write_plan;
  logic        fetch_plan_next;
  logic        write_plan_next;
  logic        access_planned;
  logic        host_ready;
  logic        host_take;
  logic        host_trial_take;
  logic        host_result_take;

  logic [7:0]  fetch_next;
  logic [7:0]  fetch_index;
  logic        fetch_all;
  logic        fetch_read;
  logic        fetch_data;
  logic        need_fetch;
  logic        trial_held;
  logic [63:0] trial_held_word;
  logic        trial_take;

  logic [63:0] flight_word [FLIGHT];
  logic [1:0]  flight_write;
  logic [1:0]  flight_read;
  logic [1:0]  flight_count;
  logic [63:0] flight_head;

  logic [2:0]  codeword;
  logic [4:0]  worst;
  logic [6:0]  total;
  logic [2:0]  uncorrectable;
  logic [29:0] counts;
  logic [7:0]  result_index;
  logic        result_accept;
  logic        result_complete;
  logic [4:0]  count_value;
  logic [4:0]  worst_next;
  logic [6:0]  total_next;
  logic [2:0]  uncorrectable_next;
  logic [29:0] counts_next;
  logic        result_pending;
  logic        rank_pending;
  logic [63:0] result_word;
  logic        final_write;

  logic [14:0] best_key;                       // uncorrectable, worst, total
  logic [14:0] candidate_key;
  logic [7:0]  best_index;
  logic [63:0] best_word;
  logic        better;

  logic        host_read_pins;
  logic        host_read_pins_result;
  logic        host_read_out;
  logic        host_read_out_result;

  logic        set_valid_reg;
  logic        clean_found;                    // best trial so far has no uncorrectable codeword

  // GATE RESET
  // Gates take the reset from this register, because the synchronizer output
  // reaches every flop of the block and comes too late for a gate enable. The
  // groups behind them reset at the second edge of a reset, which lasts at
  // least four cycles.
  logic gate_reset;

  always_ff @(posedge core_clk) begin
    gate_reset <= ~core_reset_n;
  end

  // SEARCH SEQUENCE
  assign start = search_start & ~busy;
  assign clean_found = best_key[14:12] == 3'd0;

  logic state_clock;

  clock_gate u_state_gate (
    .clock       (core_clk),
    .enable      (gate_reset | start | (busy & final_write)),
    .test_enable (scan_en),
    .gated_clock (state_clock)
  );

  always_ff @(posedge state_clock) begin
    if (!core_reset_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      no_clean <= 1'b0;
    end
    else if (start) begin
      busy <= 1'b1;
      done <= 1'b0;
      no_clean <= 1'b0;
    end
    else if (busy && final_write) begin
      busy <= 1'b0;
      done <= 1'b1;
      no_clean <= ~clean_found;
    end
  end

  logic setup_clock;

  clock_gate u_setup_gate (
    .clock       (core_clk),
    .enable      (gate_reset | start),
    .test_enable (scan_en),
    .gated_clock (setup_clock)
  );

  always_ff @(posedge setup_clock) begin
    if (!core_reset_n) begin
      last_index <= 8'd0;
      lane <= 3'd0;
    end
    else if (start) begin
      last_index <= 8'(search_trial_count - 9'd1);
      lane <= search_lane;
    end
  end

  // CYCLE COUNT
  // The upper 20 bits change only on a carry out of the lower four, so they
  // have a gate of their own and the lower bits stay on the clock.
  logic [3:0]  cycles_low;
  logic [19:0] cycles_high;
  logic        cycles_carry;
  logic        cycles_high_clock;

  assign cycles_carry = cycles_low == 4'hf;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      cycles_low <= 4'd0;
    end
    else if (start) begin
      cycles_low <= 4'd1;
    end
    else if (busy) begin
      cycles_low <= cycles_low + 4'd1;
    end
  end

  clock_gate u_cycles_gate (
    .clock       (core_clk),
    .enable      (gate_reset | start | (busy & cycles_carry)),
    .test_enable (scan_en),
    .gated_clock (cycles_high_clock)
  );

  always_ff @(posedge cycles_high_clock) begin
    if (!core_reset_n) begin
      cycles_high <= 20'd0;
    end
    else if (start) begin
      cycles_high <= 20'd0;
    end
    else if (busy && cycles_carry) begin
      cycles_high <= cycles_high + 20'd1;
    end
  end

  assign cycles = {cycles_high, cycles_low};

  // ACCESS PLAN
  // The search claims the tables one cycle ahead and never in two cycles in a
  // row, so a waiting host request is served at the latest in the next cycle.
  assign need_fetch = busy
                    & ~fetch_all
                    & ~fetch_plan
                    & ~fetch_read
                    & ~fetch_data
                    & ~trial_held
                    & (flight_count < 2'(FLIGHT));

  assign access_planned = fetch_plan | write_plan;
  assign fetch_plan_next = need_fetch & ~access_planned;
  assign write_plan_next = result_pending & ~access_planned;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      fetch_plan <= 1'b0;
      write_plan <= 1'b0;
      host_ready <= 1'b1;
    end
    else begin
      fetch_plan <= fetch_plan_next;
      write_plan <= write_plan_next;
      host_ready <= ~(fetch_plan_next | write_plan_next);
    end
  end

  assign host_table_ready = host_ready;
  assign host_take = host_table_valid & host_ready;
  assign host_trial_take = host_take & ~host_table_result;
  assign host_result_take = host_take & host_table_result;

  // TRIAL FETCH
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      fetch_read <= 1'b0;
      fetch_data <= 1'b0;
    end
    else begin
      fetch_read <= fetch_plan;
      fetch_data <= fetch_read;
    end
  end

  logic fetch_clock;

  clock_gate u_fetch_gate (
    .clock       (core_clk),
    .enable      (gate_reset | start | fetch_plan_next),
    .test_enable (scan_en),
    .gated_clock (fetch_clock)
  );

  always_ff @(posedge fetch_clock) begin
    if (!core_reset_n) begin
      fetch_next <= 8'd0;
      fetch_index <= 8'd0;
      fetch_all <= 1'b0;
    end
    else if (start) begin
      fetch_next <= 8'd0;
      fetch_index <= 8'd0;
      fetch_all <= 1'b0;
    end
    else if (fetch_plan_next) begin
      fetch_next <= fetch_next + 8'd1;
      fetch_index <= fetch_next;
      fetch_all <= fetch_next == last_index;
    end
  end

  // TRIAL OUTPUT
  assign trial_take = trial_held & trial_ready;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      trial_held <= 1'b0;
    end
    else if (fetch_data) begin
      trial_held <= 1'b1;
    end
    else if (trial_take) begin
      trial_held <= 1'b0;
    end
  end

  logic trial_word_clock;

  clock_gate u_trial_word_gate (
    .clock       (core_clk),
    .enable      (fetch_data),
    .test_enable (scan_en),
    .gated_clock (trial_word_clock)
  );

  always_ff @(posedge trial_word_clock) begin
    trial_held_word <= trial_ram_read_data;
  end

  assign trial_valid = trial_held;
  assign trial_word = trial_held_word;

  // FLIGHT QUEUE
  for (genvar entry = 0; entry < FLIGHT; entry++) begin : g_flight
    logic        flight_clock;
    logic [63:0] flight_entry;

    clock_gate u_flight_gate (
      .clock       (core_clk),
      .enable      (trial_take & (flight_write == 2'(entry))),
      .test_enable (scan_en),
      .gated_clock (flight_clock)
    );

    always_ff @(posedge flight_clock) begin
      flight_entry <= trial_held_word;
    end

    assign flight_word[entry] = flight_entry;
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      flight_write <= 2'd0;
      flight_read <= 2'd0;
      flight_count <= 2'd0;
    end
    else begin
      if (trial_take) begin
        flight_write <= (flight_write == 2'(FLIGHT - 1)) ? 2'd0 : flight_write + 2'd1;
      end
      if (rank_pending) begin
        flight_read <= (flight_read == 2'(FLIGHT - 1)) ? 2'd0 : flight_read + 2'd1;
      end
      flight_count <= flight_count + 2'(trial_take) - 2'(rank_pending);
    end
  end

  // RESULT COLLECTION
  assign result_accept = locator_valid & busy;
  assign result_complete = result_accept & locator_trial_last;
  assign count_value = locator_uncorrectable ? 5'(UNCORRECTABLE_WEIGHT) : {1'b0, locator_errors};

  always_comb begin
    if (codeword == 3'd0) begin
      worst_next = count_value;
      total_next = 7'(count_value);
      uncorrectable_next = 3'(locator_uncorrectable);
    end
    else begin
      worst_next = (count_value > worst) ? count_value : worst;
      total_next = total + 7'(count_value);
      uncorrectable_next = uncorrectable + 3'(locator_uncorrectable);
    end
    counts_next = counts;
    for (int field = 0; field < CODEWORDS_PER_TRIAL; field++) begin
      if (codeword == 3'(field)) begin
        counts_next[5*field +: 5] = count_value;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      result_pending <= 1'b0;
      rank_pending <= 1'b0;
    end
    else if (start) begin
      result_pending <= 1'b0;
      rank_pending <= 1'b0;
    end
    else begin
      rank_pending <= result_complete;
      if (result_complete) begin
        result_pending <= 1'b1;
      end
      else if (write_plan_next) begin
        result_pending <= 1'b0;
      end
    end
  end

  logic codeword_clock;

  clock_gate u_codeword_gate (
    .clock       (core_clk),
    .enable      (gate_reset | start | result_accept),
    .test_enable (scan_en),
    .gated_clock (codeword_clock)
  );

  always_ff @(posedge codeword_clock) begin
    if (!core_reset_n) begin
      codeword <= 3'd0;
    end
    else if (start) begin
      codeword <= 3'd0;
    end
    else if (result_complete) begin
      codeword <= 3'd0;
    end
    else if (result_accept) begin
      codeword <= codeword + 3'd1;
    end
  end

  logic result_index_clock;

  clock_gate u_result_index_gate (
    .clock       (core_clk),
    .enable      (gate_reset | start | result_complete),
    .test_enable (scan_en),
    .gated_clock (result_index_clock)
  );

  always_ff @(posedge result_index_clock) begin
    if (!core_reset_n) begin
      result_index <= 8'd0;
    end
    else if (start) begin
      result_index <= 8'd0;
    end
    else if (result_complete) begin
      result_index <= result_index + 8'd1;
    end
  end

  logic tally_clock;

  clock_gate u_tally_gate (
    .clock       (core_clk),
    .enable      (result_accept),
    .test_enable (scan_en),
    .gated_clock (tally_clock)
  );

  always_ff @(posedge tally_clock) begin
    worst <= worst_next;
    total <= total_next;
    uncorrectable <= uncorrectable_next;
    counts <= counts_next;
  end

  logic result_clock;

  clock_gate u_result_gate (
    .clock       (core_clk),
    .enable      (result_complete),
    .test_enable (scan_en),
    .gated_clock (result_clock)
  );

  always_ff @(posedge result_clock) begin
    result_word <= {2'b00,
                    counts_next,
                    result_index,
                    5'b00000,
                    uncorrectable_next,
                    1'b0,
                    total_next,
                    3'b000,
                    worst_next};
  end

  // RANKING
  assign candidate_key = {result_word[18:16], result_word[4:0], result_word[14:8]};
  assign better = candidate_key < best_key;

  logic best_key_clock;

  clock_gate u_best_key_gate (
    .clock       (core_clk),
    .enable      (gate_reset | start | (rank_pending & better)),
    .test_enable (scan_en),
    .gated_clock (best_key_clock)
  );

  always_ff @(posedge best_key_clock) begin
    if (!core_reset_n) begin
      best_key <= '1;
      best_index <= 8'd0;
    end
    else if (start) begin
      best_key <= '1;
      best_index <= 8'd0;
    end
    else if (rank_pending & better) begin
      best_key <= candidate_key;
      best_index <= result_word[31:24];
    end
  end

  logic best_clock;

  clock_gate u_best_gate (
    .clock       (core_clk),
    .enable      (rank_pending & better),
    .test_enable (scan_en),
    .gated_clock (best_clock)
  );

  always_comb begin
    flight_head = flight_word[0];
    for (int entry = 1; entry < FLIGHT; entry++) begin
      if (flight_read == 2'(entry)) begin
        flight_head = flight_word[entry];
      end
    end
  end

  always_ff @(posedge best_clock) begin
    best_word <= flight_head;
  end

  // TRIAL TABLE PINS
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      trial_ram_enable <= 1'b0;
      trial_ram_write <= 1'b0;
    end
    else begin
      trial_ram_enable <= fetch_plan | host_trial_take;
      trial_ram_write <= host_trial_take & host_table_write;
    end
  end

  logic trial_address_clock;

  clock_gate u_trial_address_gate (
    .clock       (core_clk),
    .enable      (fetch_plan | host_trial_take),
    .test_enable (scan_en),
    .gated_clock (trial_address_clock)
  );

  always_ff @(posedge trial_address_clock) begin
    if (fetch_plan) begin
      trial_ram_address <= fetch_index;
    end
    else begin
      trial_ram_address <= host_table_address;
    end
  end

  logic trial_data_clock;

  clock_gate u_trial_data_gate (
    .clock       (core_clk),
    .enable      (host_trial_take & host_table_write),
    .test_enable (scan_en),
    .gated_clock (trial_data_clock)
  );

  always_ff @(posedge trial_data_clock) begin
    trial_ram_write_data <= host_table_write_data;
  end

  // RESULT TABLE PINS
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      result_ram_enable <= 1'b0;
      result_ram_write <= 1'b0;
      final_write <= 1'b0;
    end
    else begin
      result_ram_enable <= write_plan | host_result_take;
      result_ram_write <= write_plan | (host_result_take & host_table_write);
      final_write <= write_plan & (result_word[31:24] == last_index);
    end
  end

  logic result_address_clock;

  clock_gate u_result_address_gate (
    .clock       (core_clk),
    .enable      (write_plan | host_result_take),
    .test_enable (scan_en),
    .gated_clock (result_address_clock)
  );

  always_ff @(posedge result_address_clock) begin
    if (write_plan) begin
      result_ram_address <= result_word[31:24];
    end
    else begin
      result_ram_address <= host_table_address;
    end
  end

  logic result_data_clock;

  clock_gate u_result_data_gate (
    .clock       (core_clk),
    .enable      (write_plan | (host_result_take & host_table_write)),
    .test_enable (scan_en),
    .gated_clock (result_data_clock)
  );

  always_ff @(posedge result_data_clock) begin
    result_ram_write_data <= write_plan ? result_word : host_table_write_data;
  end

  // HOST READ RETURN
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      host_read_pins <= 1'b0;
      host_read_out <= 1'b0;
      host_table_read_valid <= 1'b0;
    end
    else begin
      host_read_pins <= host_take & ~host_table_write;
      host_read_out <= host_read_pins;
      host_table_read_valid <= host_read_out;
    end
  end

  always_ff @(posedge core_clk) begin
    host_read_pins_result <= host_table_result;
    host_read_out_result <= host_read_pins_result;
  end

  logic host_data_clock;

  clock_gate u_host_data_gate (
    .clock       (core_clk),
    .enable      (host_read_out),
    .test_enable (scan_en),
    .gated_clock (host_data_clock)
  );

  always_ff @(posedge host_data_clock) begin
    host_table_read_data <= host_read_out_result ? result_ram_read_data : trial_ram_read_data;
  end

  // SETTING OUTPUT
  // set_ready drives the load enable of the valid register directly, so the
  // setting leaves in the cycle after the host takes it. A search without a
  // clean trial ends with the valid register at 0, so it sends no setting.
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      set_valid_reg <= 1'b0;
    end
    else if (final_write | set_ready) begin
      set_valid_reg <= final_write & clean_found;
    end
  end

  logic set_clock;

  clock_gate u_set_gate (
    .clock       (core_clk),
    .enable      (final_write),
    .test_enable (scan_en),
    .gated_clock (set_clock)
  );

  always_ff @(posedge set_clock) begin
    set_data <= best_word;
    set_lane <= lane;
  end

  port_gate u_valid_gate (
    .value   (set_valid_reg),
    .reset_n (core_reset_n),
    .gated   (set_valid)
  );

  // STATUS OUTPUTS
  assign search_busy = busy;
  assign search_done = done;
  assign search_no_clean = no_clean;
  assign search_trial_index = fetch_index;
  assign search_best_index = best_index;
  assign search_cycles = cycles;

  // CHECKS
  assert property (@(posedge core_clk) disable iff (core_reset_n !== 1'b1)
    trial_take |-> (flight_count < 2'(FLIGHT)) || rank_pending);
  assert property (@(posedge core_clk) disable iff (core_reset_n !== 1'b1)
    locator_valid |-> busy && (flight_count != 2'd0));
  assert property (@(posedge core_clk) disable iff (core_reset_n !== 1'b1)
    result_accept |-> locator_trial_last == (codeword == 3'(CODEWORDS_PER_TRIAL - 1)));
  assert property (@(posedge core_clk) disable iff (core_reset_n !== 1'b1)
    result_complete |-> !result_pending && !rank_pending);
  assert property (@(posedge core_clk) disable iff (core_reset_n !== 1'b1)
    search_start |-> !busy);

endmodule
