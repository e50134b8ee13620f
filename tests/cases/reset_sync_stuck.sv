// deliberately bad input for the reset simulation: the synchronizer never passes the reset on
module reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  output logic rst_n
);

  assign rst_n = 1'b1;

endmodule
