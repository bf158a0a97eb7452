// Input register and two-entry skid buffer of the configuration stream.
module config_input (
  input  logic        core_clk,
  input  logic        core_reset_n,
  input  logic        scan_en,
  input  logic        cfg_in_valid,
  input  logic [31:0] cfg_in_data,
  output logic        cfg_in_ready,
  output logic        word_valid,
  output logic [31:0] word_data,
  input  logic        word_take
);

  // INPUT REGISTER
  logic        ready;
  logic        input_valid;
  logic        input_valid_next;
  logic [31:0] input_data;

  port_gate u_ready_gate (
    .value   (ready),
    .reset_n (core_reset_n),
    .gated   (cfg_in_ready)
  );

  // The port gate stays at its pin, so the input register forms its own copy.
  assign input_valid_next = cfg_in_valid & ready & core_reset_n;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      input_valid <= 1'b0;
    end
    else begin
      input_valid <= input_valid_next;
    end
  end

  always_ff @(posedge core_clk) begin
    input_data <= cfg_in_data;
  end

  // SKID BUFFER
  // The parser takes the input register directly while the buffer is empty,
  // so words stream at full rate and the buffer fills only when it stalls.
  logic [31:0] skid_data [2];
  logic [1:0]  skid_count;
  logic [1:0]  skid_count_next;
  logic        skid_head;
  logic        skid_tail;
  logic        skid_empty;
  logic        skid_push;
  logic        skid_pop;

  assign skid_empty = skid_count == 2'd0;
  assign skid_push = input_valid & ~(skid_empty & word_take);
  assign skid_pop = word_take & ~skid_empty;

  for (genvar entry = 0; entry < 2; entry++) begin : g_skid
    logic        skid_clock;
    logic [31:0] skid_entry;

    clock_gate u_skid_gate (
      .clock       (core_clk),
      .enable      (skid_push & (skid_tail == 1'(entry))),
      .test_enable (scan_en),
      .gated_clock (skid_clock)
    );

    always_ff @(posedge skid_clock) begin
      skid_entry <= input_data;
    end

    assign skid_data[entry] = skid_entry;
  end

  assign skid_count_next = skid_count + 2'(skid_push) - 2'(skid_pop);

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      skid_count <= 2'd0;
      skid_head <= 1'b0;
      skid_tail <= 1'b0;
    end
    else begin
      skid_count <= skid_count_next;
      if (skid_push) begin
        skid_tail <= ~skid_tail;
      end
      if (skid_pop) begin
        skid_head <= ~skid_head;
      end
    end
  end

  assign word_valid = input_valid | ~skid_empty;
  assign word_data = skid_empty ? input_data : skid_data[skid_head];

  // READY
  // A word taken now waits a cycle in the input register before it enters the
  // buffer, so ready is raised only while the buffer and the input register
  // hold at most one word between them.
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      ready <= 1'b1;
    end
    else begin
      ready <= (3'(skid_count_next) + 3'(input_valid_next)) <= 3'd1;
    end
  end

  // CHECKS
  assert property (@(posedge core_clk) disable iff (core_reset_n !== 1'b1)
    skid_push |-> (skid_count != 2'd2) || skid_pop);
  assert property (@(posedge core_clk) disable iff (core_reset_n !== 1'b1)
    word_take |-> word_valid);

endmodule
