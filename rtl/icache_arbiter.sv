module icache_arbiter #(
  parameter int WIDTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] request,
  output logic [WIDTH-1:0] grant
);

  logic [WIDTH-1:0] above_last;
  logic [WIDTH-1:0] masked;
  logic [WIDTH-1:0] masked_grant;
  logic [WIDTH-1:0] plain_grant;

  // lowest requester above the last grant, else the lowest requester
  assign masked = request & above_last;
  assign masked_grant = masked & (~masked + WIDTH'(1));
  assign plain_grant = request & (~request + WIDTH'(1));
  assign grant = (masked != '0) ? masked_grant : plain_grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      above_last <= '0;
    end else if (grant != '0) begin
      above_last <= ~(grant | (grant - WIDTH'(1)));
    end
  end

endmodule
