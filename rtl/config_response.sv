// Response queue and output register of the configuration stream.
module config_response #(
  parameter int DEPTH = 10,                     // words
  parameter int SPACE_BITS = $clog2(DEPTH + 1)
) (
  input  logic                  core_clk,
  input  logic                  core_reset_n,
  input  logic                  gate_reset,       // core reset one cycle late, for gate enables
  input  logic                  scan_en,
  input  logic [1:0]            push_words,
  input  logic [31:0]           push_first,
  input  logic [31:0]           push_second,
  input  logic                  push_reserved,
  input  logic                  reserve,
  output logic [SPACE_BITS-1:0] space,
  output logic                  reads_pending,
  output logic                  cfg_out_valid,
  output logic [31:0]           cfg_out_data,
  input  logic                  cfg_out_ready
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  // SIGNALS
  logic [31:0]             queue_data [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] second_pointer;
  logic [POINTER_BITS:0]   write_sum;
  logic [POINTER_BITS-1:0] write_pointer_next;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] read_pointer_next;
  logic [SPACE_BITS-1:0]   queued;
  logic [SPACE_BITS-1:0]   used;
  logic                    pop;

  // POINTERS
  assign second_pointer = (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + POINTER_BITS'(1);
  assign write_sum = {1'b0, write_pointer} + (POINTER_BITS + 1)'(push_words);
  assign write_pointer_next = (write_sum >= (POINTER_BITS + 1)'(DEPTH))
                            ? POINTER_BITS'(write_sum - (POINTER_BITS + 1)'(DEPTH))
                            : POINTER_BITS'(write_sum);

  logic [POINTER_BITS-1:0] read_pointer_step;

  assign read_pointer_step = (read_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer + POINTER_BITS'(1);
  assign read_pointer_next = pop ? read_pointer_step : read_pointer;

  // QUEUE ENTRIES
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_queue
    logic        entry_first;
    logic        entry_second;
    logic        entry_clock;
    logic [31:0] entry_word;

    assign entry_first = (push_words != 2'd0) & (write_pointer == POINTER_BITS'(entry));
    assign entry_second = (push_words == 2'd2) & (second_pointer == POINTER_BITS'(entry));

    clock_gate u_entry_gate (
      .clock       (core_clk),
      .enable      (entry_first | entry_second),
      .test_enable (scan_en),
      .gated_clock (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_word <= entry_first ? push_first : push_second;
    end

    assign queue_data[entry] = entry_word;
  end

  // OCCUPANCY
  // Used counts the queued words and the words promised to reads in flight,
  // so a read is issued only when its data will find room. Both are kept as
  // differences of running totals, so the late pop from cfg_out_ready only
  // steps the pop total and never passes through an adder.
  logic [SPACE_BITS-1:0] pushed;
  logic [SPACE_BITS-1:0] promised;
  logic [SPACE_BITS-1:0] popped;

  logic [SPACE_BITS-1:0] popped_next;
  logic [SPACE_BITS-1:0] popped_ready;
  logic [SPACE_BITS-1:0] popped_waiting;

  assign queued = pushed - popped;
  assign used = promised - popped;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      read_pointer <= '0;
      pushed <= '0;
      popped <= '0;
    end
    else begin
      read_pointer <= read_pointer_next;
      pushed <= pushed + SPACE_BITS'(push_words);
      popped <= popped_next;
    end
  end

  // The write pointer changes only in a cycle that pushes, and the promised
  // total only in one that reserves or pushes unreserved words. The pushed
  // total stays on the clock, because its gate would take the reset one edge
  // late and let the output register load in the first reset cycle.
  logic push;
  logic promise;
  logic push_clock;
  logic promise_clock;

  assign push = push_words != 2'd0;
  assign promise = reserve | (push & ~push_reserved);

  clock_gate u_push_gate (
    .clock       (core_clk),
    .enable      (gate_reset | push),
    .test_enable (scan_en),
    .gated_clock (push_clock)
  );

  always_ff @(posedge push_clock) begin
    if (!core_reset_n) begin
      write_pointer <= '0;
    end
    else begin
      write_pointer <= write_pointer_next;
    end
  end

  clock_gate u_promise_gate (
    .clock       (core_clk),
    .enable      (gate_reset | promise),
    .test_enable (scan_en),
    .gated_clock (promise_clock)
  );

  always_ff @(posedge promise_clock) begin
    if (!core_reset_n) begin
      promised <= '0;
    end
    else begin
      promised <= promised
                + (reserve ? SPACE_BITS'(2) : '0)
                + (push_reserved ? '0 : SPACE_BITS'(push_words));
    end
  end

  assign space = SPACE_BITS'(DEPTH) - used;
  assign reads_pending = used != queued;

  // OUTPUT REGISTER
  // cfg_out_ready drives the load enable directly, because a registered
  // ready would lose or repeat a word. It only selects between values formed
  // from registers, so it passes one multiplexer level to each register.
  logic output_valid;
  logic output_valid_next;
  logic output_clock;
  logic has_words;
  logic pop_waiting;

  assign has_words = queued != '0;
  assign pop_waiting = ~output_valid & has_words;
  assign pop = cfg_out_ready ? has_words : pop_waiting;
  assign popped_ready = has_words ? popped + SPACE_BITS'(1) : popped;
  assign popped_waiting = pop_waiting ? popped + SPACE_BITS'(1) : popped;
  assign popped_next = cfg_out_ready ? popped_ready : popped_waiting;
  assign output_valid_next = cfg_out_ready ? has_words : (output_valid | has_words);

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      output_valid <= 1'b0;
    end
    else begin
      output_valid <= output_valid_next;
    end
  end

  clock_gate u_output_gate (
    .clock       (core_clk),
    .enable      (pop),
    .test_enable (scan_en),
    .gated_clock (output_clock)
  );

  logic [31:0] queue_head;

  always_comb begin
    queue_head = queue_data[0];
    for (int entry = 1; entry < DEPTH; entry++) begin
      if (read_pointer == POINTER_BITS'(entry)) begin
        queue_head = queue_data[entry];
      end
    end
  end

  always_ff @(posedge output_clock) begin
    cfg_out_data <= queue_head;
  end

  port_gate u_valid_gate (
    .value   (output_valid),
    .reset_n (core_reset_n),
    .gated   (cfg_out_valid)
  );

  // CHECKS
  assert property (@(posedge core_clk) disable iff (core_reset_n !== 1'b1)
    queued + SPACE_BITS'(push_words) <= SPACE_BITS'(DEPTH) + SPACE_BITS'(pop));
  assert property (@(posedge core_clk) disable iff (core_reset_n !== 1'b1)
    push_reserved |-> reads_pending);

endmodule
