module icache_bank_req_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        req_valid,
  input  logic [34:0] req_tag,
  input  logic [4:0]  req_set,
  input  logic        req_half,
  input  logic [1:0]  req_client,
  input  logic [15:0] req_wave,
  input  logic        pop,
  output logic        head_valid,
  output logic [34:0] head_tag,
  output logic [4:0]  head_set,
  output logic        head_half,
  output logic [1:0]  head_client,
  output logic [15:0] head_wave,
  output logic        req_credit
);

  localparam int DEPTH = 4;
  localparam int WIDTH = 59;

  wire  [DEPTH-1:0][WIDTH-1:0] entry;
  logic [DEPTH-1:0]            valid;
  logic [2:0]                  count;
  logic [2:0]                  kept;
  logic [WIDTH-1:0]            request;

  // entry 0 is the head, so the tag address and the line compares start from flops
  assign kept = count - {2'b0, pop};
  assign request = {req_tag, req_set, req_half, req_client, req_wave};

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic load_new;
    logic load_shift;
    logic load;
    logic entry_clk;
    logic [WIDTH-1:0] stored;

    assign load_new = req_valid && kept == 3'(i);
    assign load = load_new || load_shift;

    if (i < DEPTH - 1) begin : g_shift
      assign load_shift = pop && valid[i+1];
    end else begin : g_last
      assign load_shift = 1'b0;
    end

    clock_gate u_gate (
      .clk       (clk),
      .enable    (load),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    if (i < DEPTH - 1) begin : g_shift_data
      logic take_request;

      // the data select ignores the pop, which only reaches the gate enable
      assign take_request = req_valid && (count == 3'(i) || count == 3'(i + 1));

      always_ff @(posedge entry_clk) begin
        stored <= take_request ? request : entry[i+1];
      end
    end else begin : g_last_data
      always_ff @(posedge entry_clk) begin
        stored <= request;
      end
    end

    assign entry[i] = stored;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid[i] <= 1'b0;
      end else begin
        valid[i] <= 3'(i) < kept + {2'b0, req_valid};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      req_credit <= 1'b0;
    end else begin
      count <= kept + {2'b0, req_valid};
      req_credit <= pop;
    end
  end

  assign head_valid = valid[0];
  assign head_tag = entry[0][58:24];
  assign head_set = entry[0][23:19];
  assign head_half = entry[0][18];
  assign head_client = entry[0][17:16];
  assign head_wave = entry[0][15:0];

  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(req_valid && count == 3'(DEPTH)));
      assert (!(pop && !head_valid));
    end
  end

endmodule
