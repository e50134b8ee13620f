module bank_invariants (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         req_valid,
  input  logic [34:0]  req_tag,
  input  logic [4:0]   req_set,
  input  logic         req_half,
  input  logic [1:0]   req_client,
  input  logic [15:0]  req_wave,
  input  logic         ret_pop,
  input  logic         miss_ready,
  input  logic         fill_valid,
  input  logic [1:0]   fill_entry,
  input  logic         fill_last,
  input  logic [255:0] fill_data,
  input  logic         cmd_valid,
  input  logic         cmd_op,
  input  logic [34:0]  cmd_tag,
  input  logic [4:0]   cmd_set,
  input  logic         inject_tag,
  input  logic         inject_data
);

  logic cmd_done;
  logic init_done;
  logic req_credit;
  logic ret_head_valid;

  icache_bank u_bank (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .scan_in     (4'h0),
    .scan_out    (),
    .req_valid   (req_valid),
    .req_tag     (req_tag),
    .req_set     (req_set),
    .req_half    (req_half),
    .req_client  (req_client),
    .req_wave    (req_wave),
    .req_credit  (req_credit),
    .ret_head_valid  (ret_head_valid),
    .ret_head_client (),
    .ret_next_valid  (),
    .ret_next_client (),
    .ret_data    (),
    .ret_wave    (),
    .ret_tag     (),
    .ret_set     (),
    .ret_half    (),
    .ret_pop     (ret_pop),
    .miss_valid  (),
    .miss_ready  (miss_ready),
    .miss_tag    (),
    .miss_set    (),
    .miss_entry  (),
    .miss_client (),
    .miss_wave   (),
    .fill_valid  (fill_valid),
    .fill_entry  (fill_entry),
    .fill_last   (fill_last),
    .fill_data   (fill_data),
    .cmd_valid   (cmd_valid),
    .cmd_op      (cmd_op),
    .cmd_tag     (cmd_tag),
    .cmd_set     (cmd_set),
    .cmd_done    (cmd_done),
    .bank_idle   (),
    .init_done   (init_done),
    .inject_tag  (inject_tag),
    .inject_data (inject_data),
    .err_tag     (),
    .err_data    ()
  );

  // the top's side of the bank contract: one command at a time, after init done, until its cmd_done; a request
  // only with one of its four credits; a pop only of a valid head; a fill beat only for an entry that waits for
  // one, which the bank also asserts. Without the command rule (OPEN_CONTRACT) an invalidate line can arrive
  // during the tag walk, and the line-read property must fail.
  logic       started = 1'b0;
  logic       command_open;
  logic [2:0] credits;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    if (!rst_n) begin
      command_open <= 1'b0;
      credits <= 3'd4;
    end else begin
      if (cmd_valid) begin
        command_open <= 1'b1;
      end else if (cmd_done) begin
        command_open <= 1'b0;
      end
      credits <= credits - 3'(req_valid) + 3'(req_credit);
    end
  end

  always_comb begin
    assume (started || !rst_n);
`ifndef OPEN_CONTRACT
    if (cmd_valid) begin
      assume (rst_n && init_done && !command_open);
    end
`endif
    if (req_valid) begin
      assume (rst_n && init_done && credits != 3'd0 && !command_open);
    end
    if (ret_pop) begin
      assume (ret_head_valid);
    end
    if (rst_n && u_bank.beat_in_valid) begin
      assume (u_bank.u_tracker.beat_entry_waiting);
    end
    if (started) begin
`ifdef LINE_READ
      // an invalidate line never reads the tags during the walk, so the walk need not gate its read
      assert (!(u_bank.line_read_pending && u_bank.walk_active));
`endif
`ifdef WRITE_STEP
      // the write step is zero whenever no write sequence runs, so a new sequence need not clear it
      assert (u_bank.u_tracker.write_valid || u_bank.u_tracker.write_step == 2'd0);
`endif
    end
  end

endmodule
