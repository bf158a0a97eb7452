// Bank crossbar stand-in: replica reads first, five registers to the data.
module control_crossbar_model
  import control_tb_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_reset_n,
  input  int          seed,
  input  int          replica_percent,
  input  logic        host_read_valid,
  input  logic [10:0] host_read_slice,
  output logic        host_read_ready,
  output logic        read_data_valid,
  output logic        read_data_host,
  output logic [63:0] read_data,
  output int          host_reads
);

  localparam int STAGES = 4;                    // registers ahead of the output register

  logic [63:0] state;
  logic        replica_read_valid;
  logic        stage_valid [STAGES];
  logic        stage_host [STAGES];
  logic [10:0] stage_slice [STAGES];

  assign host_read_ready = ~replica_read_valid;

  initial begin
    #1;
    state = random_seed(seed, 11);
  end

  // REPLICA TRAFFIC AND PIPELINE
  always @(posedge core_clk) begin
    if (!core_reset_n) begin
      replica_read_valid <= 1'b0;
      for (int stage = 0; stage < STAGES; stage++) begin
        stage_valid[stage] <= 1'b0;
      end
      read_data_valid <= 1'b0;
      read_data_host <= 1'b0;
      host_reads <= 0;
    end
    else begin
      state = random_step(state);
      replica_read_valid <= (state[6:0] % 100) < 7'(replica_percent);

      stage_valid[0] <= replica_read_valid | host_read_valid;
      stage_host[0] <= ~replica_read_valid;
      stage_slice[0] <= replica_read_valid ? 11'(state[40:30]) : host_read_slice;
      if (!replica_read_valid && host_read_valid) begin
        host_reads <= host_reads + 1;
      end

      for (int stage = 1; stage < STAGES; stage++) begin
        stage_valid[stage] <= stage_valid[stage - 1];
        stage_host[stage] <= stage_host[stage - 1];
        stage_slice[stage] <= stage_slice[stage - 1];
      end

      read_data_valid <= stage_valid[STAGES - 1];
      read_data_host <= stage_valid[STAGES - 1] & stage_host[STAGES - 1];
      if (stage_valid[STAGES - 1] && stage_host[STAGES - 1]) begin
        read_data <= slice_value(int'(stage_slice[STAGES - 1]));
      end
      else begin
        read_data <= ~slice_value(int'(stage_slice[STAGES - 1]));
      end
    end
  end

endmodule
