// Core-side read path from the capture banks to the shared read data bus.
module bank_crossbar
  import porphyry_pkg::*;
(
  input  logic                               core_clk,
  input  logic                               core_reset_n,
  input  logic                               scan_en,
  input  logic                               replica_read_valid,
  input  logic [SLICE_INDEX_BITS-1:0]        replica_read_slice,
  input  logic                               host_read_valid,
  input  logic [SLICE_INDEX_BITS-1:0]        host_read_slice,
  output logic                               host_read_ready,
  output logic [BANKS-1:0]                   bank_read_enable,
  output logic [PAIRS*BANK_ADDRESS_BITS-1:0] bank_read_address,
  input  logic [BANKS*SLICE_BITS-1:0]        bank_read_data,
  output logic                               read_data_valid,
  output logic                               read_data_host,
  output logic [SLICE_BITS-1:0]              read_data
);

  // SLICE FIELDS
  localparam int PAIR_BITS = 3;
  localparam int GROUP_BIT = PAIR_BITS;
  localparam int ADDRESS_LOW = PAIR_BITS + 1;

  // REQUEST REGISTER
  logic                        request_valid;
  logic                        request_host;
  logic [SLICE_INDEX_BITS-1:0] request_slice;

  assign host_read_ready = !replica_read_valid;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= replica_read_valid || host_read_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (replica_read_valid) begin
      request_host <= 1'b0;
      request_slice <= replica_read_slice;
    end else if (host_read_valid) begin
      request_host <= 1'b1;
      request_slice <= host_read_slice;
    end
  end

  // TAG PIPELINE
  logic                 address_valid;
  logic                 address_host;
  logic [PAIR_BITS-1:0] address_pair;
  logic                 access_valid;
  logic                 access_host;
  logic [PAIR_BITS-1:0] access_pair;
  logic                 select_valid;
  logic                 select_host;
  logic [PAIR_BITS-1:0] select_pair;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      address_valid <= 1'b0;
      access_valid <= 1'b0;
      select_valid <= 1'b0;
    end else begin
      address_valid <= request_valid;
      access_valid <= address_valid;
      select_valid <= access_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    address_host <= request_host;
    address_pair <= request_slice[PAIR_BITS-1:0];
    access_host <= address_host;
    access_pair <= address_pair;
    select_host <= access_host;
    select_pair <= access_pair;
  end

  // PAIR REGISTERS
  logic [SLICE_BITS-1:0] pair_data [PAIRS];

  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair
    logic                         hit;
    logic [1:0]                   read_enable;   // low bank, high bank
    logic                         address_clock;
    logic [BANK_ADDRESS_BITS-1:0] read_address;
    logic                         load;
    logic                         high_bank;
    logic                         data_clock;
    logic [SLICE_BITS-1:0]        data;

    assign hit = request_valid && request_slice[PAIR_BITS-1:0] == pair;

    // address register, edge n+1
    always_ff @(posedge core_clk) begin
      if (!core_reset_n) begin
        read_enable <= 2'b00;
      end else begin
        read_enable[0] <= hit && !request_slice[GROUP_BIT];
        read_enable[1] <= hit && request_slice[GROUP_BIT];
      end
    end

    clock_gate u_address_gate (
      .clock       (core_clk),
      .enable      (hit),
      .test_enable (scan_en),
      .gated_clock (address_clock)
    );

    always_ff @(posedge address_clock) begin
      read_address <= request_slice[SLICE_INDEX_BITS-1:ADDRESS_LOW];
    end

    // bank read at edge n+2
    always_ff @(posedge core_clk) begin
      if (!core_reset_n) begin
        load <= 1'b0;
      end else begin
        load <= read_enable[0] || read_enable[1];
      end
    end

    always_ff @(posedge core_clk) begin
      high_bank <= read_enable[1];
    end

    // data register, edge n+3
    clock_gate u_data_gate (
      .clock       (core_clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clock (data_clock)
    );

    always_ff @(posedge data_clock) begin
      if (high_bank) begin
        data <= bank_read_data[(PAIRS+pair)*SLICE_BITS +: SLICE_BITS];
      end else begin
        data <= bank_read_data[pair*SLICE_BITS +: SLICE_BITS];
      end
    end

    assign bank_read_enable[pair] = read_enable[0];
    assign bank_read_enable[PAIRS+pair] = read_enable[1];
    assign bank_read_address[pair*BANK_ADDRESS_BITS +: BANK_ADDRESS_BITS] = read_address;
    assign pair_data[pair] = data;
  end

  // OUTPUT REGISTER
  // The pair data registers sit in the pair channels, up to 200 um away, so
  // this edge holds nothing but the 8:1 select.
  logic output_clock;

  clock_gate u_output_gate (
    .clock       (core_clk),
    .enable      (select_valid),
    .test_enable (scan_en),
    .gated_clock (output_clock)
  );

  always_ff @(posedge output_clock) begin
    read_data <= pair_data[select_pair];
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      read_data_valid <= 1'b0;
      read_data_host <= 1'b0;
    end else begin
      read_data_valid <= select_valid;
      read_data_host <= select_valid && select_host;
    end
  end

  // LATENCY CHECKS
  latency_limit : assert final (READ_LATENCY <= 7);

  // The checks use $past rather than a delayed sequence after the
  // implication, which Verilator does not take.
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_latency
    bank_latency : assert property (
      @(posedge core_clk) disable iff (core_reset_n !== 1'b1)
      $past(core_reset_n && request_valid && request_slice[GROUP_BIT:0] == bank, READ_LATENCY - 1)
      |-> $past(bank_read_enable[bank], READ_LATENCY - 2) && read_data_valid && read_data_host == $past(request_host, READ_LATENCY - 1)
    );
  end

  return_latency : assert property (
    @(posedge core_clk) disable iff (core_reset_n !== 1'b1)
    read_data_valid |-> $past(request_valid, READ_LATENCY - 1)
  );

endmodule
