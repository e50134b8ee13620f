module icache_classify #(
  parameter logic [1:0] CLIENT = 2'd0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             issue,
  input  logic [47:5]      head_addr,
  input  logic [15:0]      head_wave,
  input  logic [47:12]     overlay_base,
  input  logic             overlay_enable,
  input  logic [15:0]      patch_valid,
  input  logic [15:0][1:0] patch_client,
  input  logic [15:0][41:0] patch_line,
  input  logic [15:0][15:0] patch_wave,
  input  logic [15:0][15:0] patch_mask,
  input  logic [15:0]      patch_slot,
  input  logic             granted,
  output logic             take,
  output logic             classify_valid,
  output logic [4:0]       classify_dest,
  output logic [47:5]      classify_addr,
  output logic [15:0]      classify_wave,
  output logic [1:0]       classify_sram,
  output logic [5:0]       classify_word
);

  logic [15:0] patch_hit;
  logic [15:0] first_hit;
  logic [3:0]  entry;
  logic        slot;
  logic        overlay_hit;
  logic [4:0]  dest;
  logic [1:0]  sram;
  logic [5:0]  word;
  logic        data_clk;

  // patch CAM on the active copies
  always_comb begin
    for (int e = 0; e < 16; e++) begin
      patch_hit[e] = patch_valid[e]
                   & (patch_client[e] == CLIENT)
                   & (patch_line[e] == head_addr[47:6])
                   & (((head_wave ^ patch_wave[e]) & patch_mask[e]) == 16'd0);
    end
  end

  assign first_hit = patch_hit & (~patch_hit + 16'd1);

  always_comb begin
    entry = 4'd0;
    for (int e = 0; e < 16; e++) begin
      entry = entry | (first_hit[e] ? 4'(e) : 4'd0);
    end
  end

  assign slot = (first_hit & patch_slot) != 16'd0;

  // overlay window and bank decode
  assign overlay_hit = overlay_enable & (head_addr[47:12] == overlay_base);

  always_comb begin
    if (patch_hit != 16'd0) begin
      dest = 5'b10000;
      sram = 2'd2;
      word = {entry, slot, head_addr[5]};
    end else if (overlay_hit) begin
      dest = 5'b10000;
      sram = {1'b0, head_addr[11]};
      word = head_addr[10:5];
    end else begin
      dest = 5'b00001 << head_addr[7:6];
      sram = {1'b0, head_addr[11]};
      word = head_addr[10:5];
    end
  end

  // classify register
  assign take = !classify_valid | granted;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      classify_valid <= 1'b0;
    end else begin
      classify_valid <= issue | (classify_valid & !granted);
    end
  end

  clock_gate u_data_gate (
    .clk       (clk),
    .enable    (issue),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    classify_dest <= dest;
    classify_addr <= head_addr;
    classify_wave <= head_wave;
    classify_sram <= sram;
    classify_word <= word;
  end

endmodule
