module icache_bank_plru (
  input  logic       clk,
  input  logic       clear,
  input  logic [4:0] clear_set,
  input  logic       touch,
  input  logic [4:0] touch_set,
  input  logic [1:0] touch_way,
  input  logic [4:0] read_set,
  output logic [1:0] victim_way
);

  // per set: bit 0 picks the pair, bit 1 the way in pair 0, bit 2 the way in pair 1
  logic [2:0] tree [32];
  logic       touch_pending;
  logic [4:0] pending_set;
  logic [1:0] pending_way;
  logic [2:0] state;

  // the touch lands one edge late and the read is taken one stage early, both to keep the tree
  // off the victim path. A victim chosen from a slightly old tree is still never a claimed way.
  always_ff @(posedge clk) begin
    touch_pending <= touch && !clear;
    pending_set <= touch_set;
    pending_way <= touch_way;
    state <= tree[read_set];
  end

  // the reset walk clears every set, so the bits need no reset of their own
  for (genvar s = 0; s < 32; s++) begin : g_set
    always_ff @(posedge clk) begin
      if (clear && clear_set == 5'(s)) begin
        tree[s] <= 3'b000;
      end else if (touch_pending && pending_set == 5'(s)) begin
        tree[s][0] <= !pending_way[1];
        if (!pending_way[1]) begin
          tree[s][1] <= !pending_way[0];
        end else begin
          tree[s][2] <= !pending_way[0];
        end
      end
    end
  end

  assign victim_way = state[0] ? {1'b1, state[2]} : {1'b0, state[1]};

endmodule
