// the SRAMs' read data takes any value. The clock gate is an AND of clock and enable, which ungate.py turns into
// an enable on the registers behind it.
module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);
  (* anyseq *) logic [127:0] value;
  assign rd_out = value;
endmodule

module fakeram_32x46 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [4:0]  addr_in,
  input  logic [45:0] wd_in,
  output logic [45:0] rd_out
);
  (* anyseq *) logic [45:0] value;
  assign rd_out = value;
endmodule

module ICGx1_ASAP7_75t_L (
  output logic GCLK,
  input  logic CLK,
  input  logic ENA,
  input  logic SE
);
  assign GCLK = CLK & ENA;
endmodule
