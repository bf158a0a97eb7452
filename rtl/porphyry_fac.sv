// FEC-aware adaptation controller of an eight-lane PAM4 receiver cluster.
module porphyry_fac #(
  parameter int P = 8                           // equalizer outputs a cycle, 4 or 8
) (
  // CLOCKS AND RESETS
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         lane_clk,
  input  logic         lane_rst_n,

  // CAPTURE
  input  logic         cap_valid,
  input  logic         cap_start,
  input  logic [511:0] cap_data,

  // SETTING OUTPUT
  output logic         set_valid,
  output logic [63:0]  set_data,
  output logic [2:0]   set_lane,
  input  logic         set_ready,

  // CONFIGURATION IN
  input  logic         cfg_in_valid,
  input  logic [31:0]  cfg_in_data,
  output logic         cfg_in_ready,

  // CONFIGURATION OUT
  output logic         cfg_out_valid,
  output logic [31:0]  cfg_out_data,
  input  logic         cfg_out_ready,

  // SCAN
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // RESETS
  logic core_reset_n;
  logic lane_reset_n;

  reset_synchronizer u_core_reset (
    .clock       (core_clk),
    .reset_in_n  (core_rst_n),
    .reset_out_n (core_reset_n)
  );

  reset_synchronizer u_lane_reset (
    .clock       (lane_clk),
    .reset_in_n  (lane_rst_n),
    .reset_out_n (lane_reset_n)
  );

  // CAPTURE WRITER
  logic           arm_request;
  logic           capture_done;
  logic [15:0]    bank_write_enable;
  logic [8*7-1:0] bank_write_address;
  logic [511:0]   bank_write_data;

  capture_writer u_capture (
    .lane_clk           (lane_clk),
    .lane_reset_n       (lane_reset_n),
    .scan_en            (scan_en),
    .cap_valid          (cap_valid),
    .cap_start          (cap_start),
    .cap_data           (cap_data),
    .arm_request        (arm_request),
    .capture_done       (capture_done),
    .bank_write_enable  (bank_write_enable),
    .bank_write_address (bank_write_address),
    .bank_write_data    (bank_write_data)
  );

  // CAPTURE BANKS
  logic [15:0]     bank_read_enable;
  logic [8*7-1:0]  bank_read_address;
  logic [16*64-1:0] bank_read_data;

  for (genvar bank = 0; bank < 16; bank++) begin : g_bank
    capture_bank u_bank (
      .lane_clk      (lane_clk),
      .core_clk      (core_clk),
      .scan_en       (scan_en),
      .write_enable  (bank_write_enable[bank]),
      .write_address (bank_write_address[(bank % 8)*7 +: 7]),
      .write_data    (bank_write_data[(bank % 8)*64 +: 64]),
      .read_enable   (bank_read_enable[bank]),
      .read_address  (bank_read_address[(bank % 8)*7 +: 7]),
      .read_data     (bank_read_data[bank*64 +: 64])
    );
  end

  // BANK CROSSBAR
  logic        replica_read_valid;
  logic [10:0] replica_read_slice;
  logic        host_read_valid;
  logic [10:0] host_read_slice;
  logic        host_read_ready;
  logic        read_data_valid;
  logic        read_data_host;
  logic [63:0] read_data;

  bank_crossbar u_crossbar (
    .core_clk           (core_clk),
    .core_reset_n       (core_reset_n),
    .scan_en            (scan_en),
    .replica_read_valid (replica_read_valid),
    .replica_read_slice (replica_read_slice),
    .host_read_valid    (host_read_valid),
    .host_read_slice    (host_read_slice),
    .host_read_ready    (host_read_ready),
    .bank_read_enable   (bank_read_enable),
    .bank_read_address  (bank_read_address),
    .bank_read_data     (bank_read_data),
    .read_data_valid    (read_data_valid),
    .read_data_host     (read_data_host),
    .read_data          (read_data)
  );

  // REPLICA EQUALIZER
  logic           trial_valid;
  logic [63:0]    trial_word;
  logic           trial_ready;
  logic           demap_valid;
  logic [2*P-1:0] demap_bits;
  logic           demap_codeword_last;
  logic           demap_trial_last;

  replica_equalizer #(
    .P (P)
  ) u_replica (
    .core_clk            (core_clk),
    .core_reset_n        (core_reset_n),
    .scan_en             (scan_en),
    .trial_valid         (trial_valid),
    .trial_word          (trial_word),
    .trial_ready         (trial_ready),
    .replica_read_valid  (replica_read_valid),
    .replica_read_slice  (replica_read_slice),
    .read_data_valid     (read_data_valid),
    .read_data_host      (read_data_host),
    .read_data           (read_data),
    .demap_valid         (demap_valid),
    .demap_bits          (demap_bits),
    .demap_codeword_last (demap_codeword_last),
    .demap_trial_last    (demap_trial_last)
  );

  // SYNDROME UNIT
  logic         syndrome_valid;
  logic [299:0] syndromes;
  logic         syndrome_trial_last;

  syndrome_unit #(
    .P (P)
  ) u_syndrome (
    .core_clk            (core_clk),
    .core_reset_n        (core_reset_n),
    .scan_en             (scan_en),
    .demap_valid         (demap_valid),
    .demap_bits          (demap_bits),
    .demap_codeword_last (demap_codeword_last),
    .demap_trial_last    (demap_trial_last),
    .syndrome_valid      (syndrome_valid),
    .syndromes           (syndromes),
    .syndrome_trial_last (syndrome_trial_last)
  );

  // ERROR LOCATOR
  logic       locator_valid;
  logic [3:0] locator_errors;
  logic       locator_uncorrectable;
  logic       locator_trial_last;

  error_locator #(
    .P (P)
  ) u_locator (
    .core_clk              (core_clk),
    .core_reset_n          (core_reset_n),
    .scan_en               (scan_en),
    .syndrome_valid        (syndrome_valid),
    .syndromes             (syndromes),
    .syndrome_trial_last   (syndrome_trial_last),
    .locator_valid         (locator_valid),
    .locator_errors        (locator_errors),
    .locator_uncorrectable (locator_uncorrectable),
    .locator_trial_last    (locator_trial_last)
  );

  // TABLE MEMORIES
  logic        trial_ram_enable;
  logic        trial_ram_write;
  logic [7:0]  trial_ram_address;
  logic [63:0] trial_ram_write_data;
  logic [63:0] trial_ram_read_data;
  logic        result_ram_enable;
  logic        result_ram_write;
  logic [7:0]  result_ram_address;
  logic [63:0] result_ram_write_data;
  logic [63:0] result_ram_read_data;

  table_sram u_trial_ram (
    .clk        (core_clk),
    .enable     (trial_ram_enable),
    .write      (trial_ram_write),
    .address    (trial_ram_address),
    .write_data (trial_ram_write_data),
    .read_data  (trial_ram_read_data)
  );

  table_sram u_result_ram (
    .clk        (core_clk),
    .enable     (result_ram_enable),
    .write      (result_ram_write),
    .address    (result_ram_address),
    .write_data (result_ram_write_data),
    .read_data  (result_ram_read_data)
  );

  // SEARCH CONTROLLER
  logic        search_start;
  logic [8:0]  search_trial_count;
  logic [2:0]  search_lane;
  logic        search_busy;
  logic        search_done;
  logic        search_no_clean;
  logic [7:0]  search_trial_index;
  logic [7:0]  search_best_index;
  logic [23:0] search_cycles;
  logic        host_table_valid;
  logic        host_table_result;
  logic        host_table_write;
  logic [7:0]  host_table_address;
  logic [63:0] host_table_write_data;
  logic        host_table_ready;
  logic        host_table_read_valid;
  logic [63:0] host_table_read_data;

  search_controller u_search (
    .core_clk              (core_clk),
    .core_reset_n          (core_reset_n),
    .scan_en               (scan_en),
    .search_start          (search_start),
    .search_trial_count    (search_trial_count),
    .search_lane           (search_lane),
    .search_busy           (search_busy),
    .search_done           (search_done),
    .search_no_clean       (search_no_clean),
    .search_trial_index    (search_trial_index),
    .search_best_index     (search_best_index),
    .search_cycles         (search_cycles),
    .trial_valid           (trial_valid),
    .trial_word            (trial_word),
    .trial_ready           (trial_ready),
    .locator_valid         (locator_valid),
    .locator_errors        (locator_errors),
    .locator_uncorrectable (locator_uncorrectable),
    .locator_trial_last    (locator_trial_last),
    .trial_ram_enable      (trial_ram_enable),
    .trial_ram_write       (trial_ram_write),
    .trial_ram_address     (trial_ram_address),
    .trial_ram_write_data  (trial_ram_write_data),
    .trial_ram_read_data   (trial_ram_read_data),
    .result_ram_enable     (result_ram_enable),
    .result_ram_write      (result_ram_write),
    .result_ram_address    (result_ram_address),
    .result_ram_write_data (result_ram_write_data),
    .result_ram_read_data  (result_ram_read_data),
    .host_table_valid      (host_table_valid),
    .host_table_result     (host_table_result),
    .host_table_write      (host_table_write),
    .host_table_address    (host_table_address),
    .host_table_write_data (host_table_write_data),
    .host_table_ready      (host_table_ready),
    .host_table_read_valid (host_table_read_valid),
    .host_table_read_data  (host_table_read_data),
    .set_valid             (set_valid),
    .set_data              (set_data),
    .set_lane              (set_lane),
    .set_ready             (set_ready)
  );

  // CONFIGURATION ENGINE
  config_engine #(
    .P (P)
  ) u_config (
    .core_clk              (core_clk),
    .core_reset_n          (core_reset_n),
    .scan_en               (scan_en),
    .cfg_in_valid          (cfg_in_valid),
    .cfg_in_data           (cfg_in_data),
    .cfg_in_ready          (cfg_in_ready),
    .cfg_out_valid         (cfg_out_valid),
    .cfg_out_data          (cfg_out_data),
    .cfg_out_ready         (cfg_out_ready),
    .arm_request           (arm_request),
    .capture_done          (capture_done),
    .search_start          (search_start),
    .search_trial_count    (search_trial_count),
    .search_lane           (search_lane),
    .search_busy           (search_busy),
    .search_done           (search_done),
    .search_no_clean       (search_no_clean),
    .search_trial_index    (search_trial_index),
    .search_best_index     (search_best_index),
    .search_cycles         (search_cycles),
    .setting_pending       (set_valid),
    .host_table_valid      (host_table_valid),
    .host_table_result     (host_table_result),
    .host_table_write      (host_table_write),
    .host_table_address    (host_table_address),
    .host_table_write_data (host_table_write_data),
    .host_table_ready      (host_table_ready),
    .host_table_read_valid (host_table_read_valid),
    .host_table_read_data  (host_table_read_data),
    .host_read_valid       (host_read_valid),
    .host_read_slice       (host_read_slice),
    .host_read_ready       (host_read_ready),
    .read_data_valid       (read_data_valid),
    .read_data_host        (read_data_host),
    .read_data             (read_data)
  );

  // SCAN
  // The chains are stitched after placement. Until then the outputs are tied
  // low, so the ports of the RTL and of the layout agree.
  assign scan_out = '0;

endmodule
