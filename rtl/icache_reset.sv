module icache_reset (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       ahb_hclk,
  input  logic       ahb_hresetn,
  input  logic       test_mode,
  output logic       cache_rst_n,
  output logic [3:0] bank_rst_n,
  output logic       fabric_rst_n,
  output logic       cache_up
);

  logic       bank_stage1;
  logic [3:0] bank_stage2;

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

  // two registered stages carry the cache reset along the strip to the banks. They are cleared
  // straight from the reset port as well, so a bank is never clocked while the top is held in reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_stage1 <= 1'b0;
    end else begin
      bank_stage1 <= cache_rst_n;
    end
  end

  // The last stage is repeated per bank so that each copy can be placed beside its bank.
  // keep stops synthesis from merging the four.
  for (genvar b = 0; b < 4; b++) begin : g_bank
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        bank_stage2[b] <= 1'b0;
      end else begin
        bank_stage2[b] <= bank_stage1;
      end
    end

    assign bank_rst_n[b] = test_mode ? rst_n : bank_stage2[b];
  end

  // the fabric side answers ERROR while the cache domain is in reset
  sync_bit u_cache_up_sync (
    .clk (ahb_hclk),
    .d   (cache_rst_n),
    .q   (cache_up)
  );

endmodule
