module icache_tracker_probe (
  input logic       clk,
  input logic       rst_n,
  input logic [3:0] valid,
  input logic [2:0] state [4],
  input logic       miss_valid,
  input logic       miss_ready,
  input logic [1:0] miss_entry
);

  import icache_ref_pkg::*;

  localparam logic [2:0] REQUEST = 3'd0;

  // an entry waiting to ask the l2 sees at most three requests of the other entries: one chosen before it began
  // to wait, and then those that lie between the entry last asked and it in turn
  localparam int PASSED_LIMIT = 3;

  int passed [4] = '{default: 0};
  string where;

  initial begin
    where = $sformatf("%m");
  end

  always @(posedge clk) begin
    for (int entry = 0; entry < 4; entry++) begin
      if (!rst_n || !valid[entry] || state[entry] != REQUEST) begin
        passed[entry] = 0;
      end else if (miss_valid && miss_ready && miss_entry != 2'(entry)) begin
        passed[entry]++;
        if (passed[entry] == PASSED_LIMIT + 1 && model != null) begin
          model.fail($sformatf("%s: tracker entry %0d passed over by %0d miss requests of other entries", where,
                               entry, passed[entry]));
        end
      end
    end
  end

endmodule

// built into make bench alone, since the sign-off bench must not reach inside the design
bind icache_bank_tracker icache_tracker_probe u_turns (
  .clk        (clk),
  .rst_n      (rst_n),
  .valid      (valid),
  .state      (state),
  .miss_valid (miss_valid),
  .miss_ready (miss_ready),
  .miss_entry (miss_entry)
);
