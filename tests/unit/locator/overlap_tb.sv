// Sends syndromes to a busy error locator, which must stop on its overlap assertion.
module overlap_tb;

  logic core_clk = 1'b0;
  logic core_reset_n = 1'b0;
  logic syndrome_valid = 1'b0;
  logic [299:0] syndromes = '0;
  logic locator_valid;
  logic [3:0] locator_errors;
  logic locator_uncorrectable;
  logic locator_trial_last;

  always #0.5ns core_clk = ~core_clk;

  error_locator #(
    .P (8)
  ) u_locator (
    .core_clk              (core_clk),
    .core_reset_n          (core_reset_n),
    .scan_en               (1'b0),
    .syndrome_valid        (syndrome_valid),
    .syndromes             (syndromes),
    .syndrome_trial_last   (1'b0),
    .locator_valid         (locator_valid),
    .locator_errors        (locator_errors),
    .locator_uncorrectable (locator_uncorrectable),
    .locator_trial_last    (locator_trial_last)
  );

  initial begin
    repeat (4) @(posedge core_clk);
    core_reset_n <= 1'b1;
    repeat (2) @(posedge core_clk);
    syndromes[9:0] <= 10'h155;
    syndrome_valid <= 1'b1;
    @(posedge core_clk);
    syndrome_valid <= 1'b0;
    repeat (100) @(posedge core_clk);
    syndrome_valid <= 1'b1;
    @(posedge core_clk);
    syndrome_valid <= 1'b0;
    repeat (400) @(posedge core_clk);
    $display("overlap_tb: end of stimulus");
    $finish;
  end

endmodule
