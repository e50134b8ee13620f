module icache_fill_stage #(
  parameter int BANKS = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [BANKS-1:0] in_valid,
  input  logic [1:0]       in_entry,
  input  logic             in_last,
  input  logic [255:0]     in_data,
  output logic [BANKS-1:0] out_valid,
  output logic [1:0]       out_entry,
  output logic             out_last,
  output logic [255:0]     out_data
);

  logic stage_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= '0;
    end else begin
      out_valid <= in_valid;
    end
  end

  clock_gate u_gate (
    .clk       (clk),
    .enable    (|in_valid),
    .scan_en   (scan_en),
    .gated_clk (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    out_entry <= in_entry;
    out_last <= in_last;
    out_data <= in_data;
  end

endmodule
