module icache_bank_fill_buffer (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         beat_valid,
  input  logic         beat_line,
  input  logic         beat_last,
  input  logic [255:0] beat_data,
  input  logic         write_line,
  input  logic         write_half,
  output logic [255:0] write_data,
  output logic [3:0][255:0] half_lines,
  input  logic         parity_line,
  output logic [7:0]   parity
);

  wire [3:0][255:0] data;
  wire [3:0][3:0]   word_parity;
  logic [3:0]   beat_parity;

  // even parity of each 64-bit word, taken as the beat arrives
  for (genvar w = 0; w < 4; w++) begin : g_word
    assign beat_parity[w] = ^beat_data[64*w +: 64];
  end

  for (genvar l = 0; l < 2; l++) begin : g_line
    for (genvar h = 0; h < 2; h++) begin : g_half
      logic load;
      logic half_clk;

      assign load = beat_valid && beat_line == 1'(l) && beat_last == 1'(h);

      clock_gate u_gate (
        .clk       (clk),
        .enable    (load),
        .scan_en   (scan_en),
        .gated_clk (half_clk)
      );

      logic [255:0] stored;
      logic [3:0]   stored_parity;

      always_ff @(posedge half_clk) begin
        stored <= beat_data;
        stored_parity <= beat_parity;
      end

      assign data[2*l+h] = stored;
      assign word_parity[2*l+h] = stored_parity;
    end
  end

  assign write_data = data[{write_line, write_half}];
  assign half_lines = data;
  assign parity = {word_parity[{parity_line, 1'b1}], word_parity[{parity_line, 1'b0}]};

endmodule
