module icache_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic ahb_hclk,
  input  logic ahb_hresetn,
  input  logic test_mode,
  output logic cache_rst_n,
  output logic bank_rst_n,
  output logic fabric_rst_n,
  output logic cache_up
);

  logic bank_stage;

  reset_sync u_cache_sync (
    .clk       (clk),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .rst_n     (cache_rst_n)
  );

  reset_sync u_fabric_sync (
    .clk       (ahb_hclk),
    .arst_n    (ahb_hresetn),
    .test_mode (test_mode),
    .rst_n     (fabric_rst_n)
  );

  // two registered stages carry the cache reset along the strip to the banks
  always_ff @(posedge clk) begin
    bank_stage <= cache_rst_n;
    bank_rst_n <= bank_stage;
  end

  // the fabric side answers ERROR while the cache domain is in reset
  sync_bit u_cache_up_sync (
    .clk (ahb_hclk),
    .d   (cache_rst_n),
    .q   (cache_up)
  );

endmodule
