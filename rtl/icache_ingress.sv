module icache_ingress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        port_open_next,
  input  logic        issue_open,
  input  logic        req_valid,
  output logic        req_ready,
  input  logic [47:5] req_addr,
  input  logic [15:0] req_wave,
  input  logic        ret_credit,
  input  logic        take,
  output logic        issue,
  output logic [47:5] head_addr,
  output logic [15:0] head_wave
);

  logic        main_valid;
  logic [58:0] main_data;
  logic        skid_valid;
  logic [58:0] skid_data;
  logic        accept;
  logic        main_load;
  logic        skid_load;
  logic        main_valid_next;
  logic        skid_valid_next;
  logic        main_clk;
  logic        skid_clk;
  logic        credit_open;
  logic        credit_pulse;
  logic [4:0]  credits;
  logic [4:0]  credits_next;
  logic        has_credit;

  // skid buffer
  assign accept = req_valid & req_ready;
  assign issue = main_valid & has_credit & issue_open & take;
  assign main_load = (issue | !main_valid) & (skid_valid | accept);
  assign skid_load = accept & main_valid & !issue;
  assign main_valid_next = skid_valid | accept | (main_valid & !issue);
  assign skid_valid_next = skid_valid ? !issue : skid_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
      req_ready <= 1'b0;
    end else begin
      main_valid <= main_valid_next;
      skid_valid <= skid_valid_next;
      req_ready <= port_open_next & !skid_valid_next;
    end
  end

  clock_gate u_main_gate (
    .clk       (clk),
    .enable    (main_load),
    .scan_en   (scan_en),
    .gated_clk (main_clk)
  );

  clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (skid_load),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge main_clk) begin
    main_data <= skid_valid ? skid_data : {req_addr, req_wave};
  end

  always_ff @(posedge skid_clk) begin
    skid_data <= {req_addr, req_wave};
  end

  assign head_addr = main_data[58:16];
  assign head_wave = main_data[15:0];

  // credit counter
  // credits count from the first edge with ready high, since a client grants them only after it has seen ready
  assign credits_next = credits + {4'd0, credit_pulse} - {4'd0, issue};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_open <= 1'b0;
      credit_pulse <= 1'b0;
      credits <= 5'd0;
      has_credit <= 1'b0;
    end else begin
      credit_open <= credit_open | req_ready;
      credit_pulse <= ret_credit & (credit_open | req_ready);
      credits <= credits_next;
      has_credit <= credits_next != 5'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (credits <= 5'd16);
    end
  end

endmodule
