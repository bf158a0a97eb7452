// Replica and locator stand-in: takes trial words and returns six counts a trial.
module control_replica_model
  import control_tb_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_reset_n,
  input  int          seed,
  input  int          run_cycles,
  input  int          result_delay,
  input  int          result_gap,
  input  logic        hold,
  input  logic        search_start,
  input  logic        trial_valid,
  input  logic [63:0] trial_word,
  output logic        trial_ready,
  output logic        locator_valid,
  output logic [3:0]  locator_errors,
  output logic        locator_uncorrectable,
  output logic        locator_trial_last,
  output int          trials_taken,
  output int          trials_run
);

  typedef struct packed {
    logic [31:0] due;
    logic [4:0]  value;
    logic        last;
  } result_event_t;

  logic [63:0]   state;
  int            now;
  logic          staged;
  int            staged_index;
  logic          running;
  int            running_index;
  int            run_left;
  int            idle_left;
  int            last_due;
  result_event_t pending [$];

  initial begin
    #1;
    state = random_seed(seed, 23);
    now = 0;
  end

  always @(posedge core_clk) begin
    now = now + 1;
    state = random_step(state);
    if (!core_reset_n) begin
      staged = 1'b0;
      running = 1'b0;
      idle_left = 0;
      last_due = 0;
      pending.delete();
      trials_taken <= 0;
      trials_run <= 0;
      trial_ready <= 1'b0;
      locator_valid <= 1'b0;
    end
    else begin
      if (search_start) begin
        trials_taken <= 0;
        trials_run <= 0;
      end

      // TAKE
      if (trial_valid && trial_ready) begin
        staged = 1'b1;
        staged_index = search_start ? 0 : trials_taken;
        trials_taken <= staged_index + 1;
        received_words[staged_index] = trial_word;
        if (fetched_words.size() == 0) begin
          $display("ERROR %0t: replica took trial %0d that was never fetched", $time, staged_index);
          fetch_errors++;
        end
        else begin
          if (fetched_words[0] !== trial_word) begin
            $display("ERROR %0t: trial %0d word %h, fetched %h", $time, staged_index, trial_word, fetched_words[0]);
            fetch_errors++;
          end
          void'(fetched_words.pop_front());
        end
      end

      // RUN
      if (running) begin
        if (run_left > 0) begin
          run_left--;
        end
        else begin
          running = 1'b0;
          idle_left = int'(state[1:0] % 3);
          trials_run <= running_index + 1;
          for (int codeword = 0; codeword < 6; codeword++) begin
            result_event_t result;
            result.due = now + result_delay + codeword * result_gap;
            if (int'(result.due) <= last_due) begin
              result.due = last_due + 1;
            end
            last_due = result.due;
            result.value = 5'(program_counts[running_index][codeword]);
            result.last = codeword == 5;
            pending.push_back(result);
          end
        end
      end
      if (!running && staged) begin
        if (idle_left > 0) begin
          idle_left--;
        end
        else begin
          running = 1'b1;
          running_index = staged_index;
          run_left = run_cycles;
          staged = 1'b0;
        end
      end
      trial_ready <= !staged;

      // LOCATOR RESULTS
      if (!hold && pending.size() > 0 && int'(pending[0].due) <= now) begin
        locator_valid <= 1'b1;
        locator_uncorrectable <= pending[0].value == 5'd16;
        locator_errors <= (pending[0].value == 5'd16) ? 4'd0 : pending[0].value[3:0];
        locator_trial_last <= pending[0].last;
        void'(pending.pop_front());
      end
      else begin
        locator_valid <= 1'b0;
        locator_errors <= 4'(state[35:32]);
        locator_uncorrectable <= state[36];
        locator_trial_last <= state[37];
      end
    end
  end

endmodule
