module icache_l2_port (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [3:0]        miss_valid,
  output logic [3:0]        miss_ready,
  input  logic [3:0][34:0]  miss_tag,
  input  logic [3:0][4:0]   miss_set,
  input  logic [3:0][1:0]   miss_entry,
  input  logic [3:0][1:0]   miss_client,
  input  logic [3:0][15:0]  miss_wave,
  output logic              l2_req_valid,
  input  logic              l2_req_ready,
  output logic [41:0]       l2_req_addr,
  output logic [3:0]        l2_req_id,
  output logic [1:0]        l2_req_client,
  output logic [15:0]       l2_req_wave,
  input  logic              l2_fill_valid,
  input  logic [3:0]        l2_fill_id,
  input  logic              l2_fill_last,
  input  logic [255:0]      l2_fill_data,
  output logic [3:0]        fill_valid,
  output logic [1:0]        fill_entry,
  output logic              fill_last,
  output logic [255:0]      fill_data,
  output logic              fill_drop
);

  logic [3:0]       slot_valid;
  logic [3:0]       slot_valid_next;
  logic [3:0]       slot_load;
  logic [3:0]       slot_clk;
  logic [3:0][34:0] slot_tag;
  logic [3:0][4:0]  slot_set;
  logic [3:0][1:0]  slot_entry;
  logic [3:0][1:0]  slot_client;
  logic [3:0][15:0] slot_wave;
  logic [3:0]       request;
  logic [3:0]       grant;
  logic             l2_load;
  logic             l2_clk;
  logic [15:0]      outstanding;
  logic             fill_known;
  logic             fill_take;
  logic             fill_clk;

  // one slot per bank, so miss_ready comes straight from a register
  assign slot_load = miss_valid & miss_ready;
  assign slot_valid_next = (slot_valid & ~grant) | slot_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= 4'd0;
      miss_ready <= 4'd0;
    end else begin
      slot_valid <= slot_valid_next;
      miss_ready <= ~slot_valid_next;
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_slot
    clock_gate u_slot_gate (
      .clk       (clk),
      .enable    (slot_load[b]),
      .scan_en   (scan_en),
      .gated_clk (slot_clk[b])
    );

    logic [34:0] tag;
    logic [4:0]  set;
    logic [1:0]  entry;
    logic [1:0]  client;
    logic [15:0] wave;

    always_ff @(posedge slot_clk[b]) begin
      tag <= miss_tag[b];
      set <= miss_set[b];
      entry <= miss_entry[b];
      client <= miss_client[b];
      wave <= miss_wave[b];
    end

    assign slot_tag[b] = tag;
    assign slot_set[b] = set;
    assign slot_entry[b] = entry;
    assign slot_client[b] = client;
    assign slot_wave[b] = wave;
  end

  // L2 request register, loaded only when empty because the fill bus takes two cycles a line anyway
  assign request = slot_valid & {4{!l2_req_valid}};

  icache_arbiter #(
    .WIDTH (4)
  ) u_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (request),
    .grant   (grant)
  );

  assign l2_load = grant != 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l2_req_valid <= 1'b0;
    end else if (l2_req_valid) begin
      l2_req_valid <= !l2_req_ready;
    end else begin
      l2_req_valid <= l2_load;
    end
  end

  clock_gate u_l2_gate (
    .clk       (clk),
    .enable    (l2_load),
    .scan_en   (scan_en),
    .gated_clk (l2_clk)
  );

  always_ff @(posedge l2_clk) begin
    l2_req_addr <= '0;
    l2_req_id <= '0;
    l2_req_client <= '0;
    l2_req_wave <= '0;
    for (int b = 0; b < 4; b++) begin
      if (grant[b]) begin
        l2_req_addr <= {slot_tag[b], slot_set[b], 2'(b)};
        l2_req_id <= {2'(b), slot_entry[b]};
        l2_req_client <= slot_client[b];
        l2_req_wave <= slot_wave[b];
      end
    end
  end

  // outstanding misses, by id
  assign fill_known = outstanding[l2_fill_id];
  assign fill_take = l2_fill_valid & fill_known;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= 16'd0;
    end else begin
      for (int i = 0; i < 16; i++) begin
        if (l2_req_valid && l2_req_ready && l2_req_id == 4'(i)) begin
          outstanding[i] <= 1'b1;
        end else if (l2_fill_valid && l2_fill_last && l2_fill_id == 4'(i)) begin
          outstanding[i] <= 1'b0;
        end
      end
    end
  end

  // fill register and router
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid <= 4'd0;
      fill_drop <= 1'b0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        fill_valid[b] <= fill_take & (l2_fill_id[3:2] == 2'(b));
      end
      fill_drop <= l2_fill_valid & !fill_known;
    end
  end

  // dropped beats load the data too, which keeps the outstanding lookup off the gate enable
  clock_gate u_fill_gate (
    .clk       (clk),
    .enable    (l2_fill_valid),
    .scan_en   (scan_en),
    .gated_clk (fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    fill_entry <= l2_fill_id[1:0];
    fill_last <= l2_fill_last;
    fill_data <= l2_fill_data;
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(l2_req_valid && l2_req_ready && outstanding[l2_req_id]));
    end
  end

endmodule
