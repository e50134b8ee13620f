module icache_error_probe (
  input logic clk,
  input logic rst_n,
  input logic hclk,
  input logic access_ack,
  input logic access_error,
  input logic ack_seen
);

  import icache_ref_pkg::*;

  logic ack_first = 0;
  bit   window = 0;
  logic held_error;
  int   high_cycles = 0;

  initial begin
    error_probe_bound = 1;
  end

  // the synchronizer's first stage, copied so that a pulse it caught is still followed
  always @(posedge hclk) begin
    ack_first <= access_ack;
  end

  // the error bit must hold from the rise of the acknowledge until the fabric side has seen it low
  always @(posedge access_ack) begin
    window = 1;
    held_error = access_error;
    high_cycles = 0;
  end

  always @(negedge hclk) begin
    if (window && !access_ack && !ack_first && !ack_seen) begin
      window = 0;
    end
  end

  always @(access_error) begin
    if (window && access_error !== held_error) begin
      if (model != null) begin
        model.fail($sformatf("access_error changed from %b to %b while the acknowledge was up (fabric side %b)",
                             held_error, access_error, ack_seen));
      end
      held_error = access_error;
    end
  end

  // acknowledge cycles in which a cache reset began, and the shortest acknowledge without one
  always @(posedge clk) begin
    if (access_ack) begin
      if (!rst_n) begin
        acknowledge_cuts[high_cycles] = acknowledge_cuts.exists(high_cycles) ? acknowledge_cuts[high_cycles] + 1 : 1;
      end else begin
        high_cycles++;
      end
    end
  end

  always @(negedge access_ack) begin
    if (rst_n && (acknowledge_shortest == 0 || high_cycles < acknowledge_shortest)) begin
      acknowledge_shortest = high_cycles;
    end
  end

endmodule

// built into make bench alone, since the sign-off bench must not reach inside the design
bind icache icache_error_probe u_error_hold (
  .clk          (clk),
  .rst_n        (cache_rst_n),
  .hclk         (ahb_hclk),
  .access_ack   (access_ack),
  .access_error (access_error),
  .ack_seen     (u_ahb.ack_seen)
);
