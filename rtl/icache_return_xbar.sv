module icache_return_xbar (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [4:0]        src_head_valid,
  input  logic [4:0][1:0]   src_head_client,
  input  logic [4:0]        src_next_valid,
  input  logic [4:0][1:0]   src_next_client,
  input  logic [4:0][255:0] src_data,
  input  logic [4:0][15:0]  src_wave,
  input  logic [4:0][42:0]  src_addr,
  output logic [4:0]        src_pop,
  output logic [3:0]        ret_valid,
  output logic [3:0][255:0] ret_data,
  output logic [3:0][15:0]  ret_wave,
  output logic [3:0][42:0]  ret_addr
);

  logic [3:0][4:0] candidate;
  logic [3:0][4:0] grant_next;
  logic [3:0][4:0] grant;
  logic [4:0]      pop_next;
  logic [3:0]      spine_pop;
  logic [3:0]      egress_clk;

  // a source being popped offers its next entry instead of its head
  for (genvar c = 0; c < 4; c++) begin : g_candidate
    for (genvar s = 0; s < 4; s++) begin : g_bank
      assign candidate[c][s] = spine_pop[s] ? src_next_valid[s] & (src_next_client[s] == 2'(c))
                                            : src_head_valid[s] & (src_head_client[s] == 2'(c));
    end

    assign candidate[c][4] = src_pop[4] ? src_next_valid[4] & (src_next_client[4] == 2'(c))
                                        : src_head_valid[4] & (src_head_client[4] == 2'(c));
  end

  for (genvar c = 0; c < 4; c++) begin : g_client
    icache_arbiter #(
      .WIDTH (5)
    ) u_arbiter (
      .clk     (clk),
      .rst_n   (rst_n),
      .request (candidate[c]),
      .grant   (grant_next[c])
    );
  end

  assign pop_next = grant_next[0] | grant_next[1] | grant_next[2] | grant_next[3];

  // pop registers
  // Each bank pop is held twice, in src_pop for the bank port and in spine_pop for the arbiters,
  // so that neither copy has to cross the strip both ways. keep stops synthesis from merging them.
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      src_pop <= '0;
    end else begin
      src_pop <= pop_next;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spine_pop <= '0;
    end else begin
      spine_pop <= pop_next[3:0];
    end
  end

  // grant register (E6)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant <= '0;
      ret_valid <= '0;
    end else begin
      grant <= grant_next;
      for (int c = 0; c < 4; c++) begin
        ret_valid[c] <= grant[c] != 5'd0;
      end
    end
  end

  // egress register (E7)
  for (genvar c = 0; c < 4; c++) begin : g_egress
    clock_gate u_egress_gate (
      .clk       (clk),
      .enable    (grant[c] != 5'd0),
      .scan_en   (scan_en),
      .gated_clk (egress_clk[c])
    );

    logic [314:0] selected;
    logic [314:0] payload;

    always_comb begin
      selected = '0;
      for (int s = 0; s < 5; s++) begin
        selected = selected | ({315{grant[c][s]}} & {src_data[s], src_wave[s], src_addr[s]});
      end
    end

    always_ff @(posedge egress_clk[c]) begin
      payload <= selected;
    end

    assign ret_data[c] = payload[314:59];
    assign ret_wave[c] = payload[58:43];
    assign ret_addr[c] = payload[42:0];
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int s = 0; s < 5; s++) begin
        assert (!src_pop[s] || src_head_valid[s]);
      end
      assert (spine_pop == src_pop[3:0]);
    end
  end

endmodule
