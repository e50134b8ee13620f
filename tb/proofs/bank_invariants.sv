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
  input  logic         inject_data,
  input  logic [2:0]   any_bits
);

  logic cmd_done;
  logic bank_idle;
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
    .bank_idle   (bank_idle),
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

`ifdef DRAINED
  // the top launches a command only when every fetch it sent has returned and the bank reports idle. The
  // bank is then empty inside, so a command's walk never meets a lookup or a tracker entry.
  logic [5:0] outstanding;
  logic [5:0] held;

  // the count stops at its top so that it never wraps, which the bank's 34 places never reach
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else if (outstanding != '1 || ret_pop) begin
      outstanding <= outstanding + 6'(req_valid) - 6'(ret_pop);
    end
  end

  // fetches the bank holds: queued, at E3 or E4, waiting in an entry, or in the return queue
  always_comb begin
    held = 6'(u_bank.u_req_queue.count) + 6'(u_bank.s3_lookup) + 6'(u_bank.s4_lookup) + 6'(u_bank.s3_answer)
           + 6'(u_bank.s4_answer) + 6'(u_bank.occupancy);
    for (int e = 0; e < 4; e++) begin
      for (int k = 0; k < 4; k++) begin
        held = held + 6'(u_bank.u_tracker.waiting[e][k]);
      end
    end
  end

  always_comb begin
    if (cmd_valid) begin
      assume (outstanding == 6'd0 && bank_idle);
    end
    if (started) begin
      assert (4'(credits) + 4'(u_bank.u_req_queue.count) + 4'(u_bank.req_credit) == 4'd4);
      assert (u_bank.u_req_queue.count <= 3'd4);
      assert (u_bank.u_req_queue.valid == 4'((5'd1 << u_bank.u_req_queue.count) - 5'd1));
      assert (held <= outstanding);
      if (cmd_valid) begin
        assert (u_bank.u_tracker.valid == 4'd0 && !u_bank.head_valid && !u_bank.s3_lookup && !u_bank.s4_lookup);
      end
    end
  end
`endif

`ifdef QUIET
  // what the drained task proves of the port rule
  always_comb begin
    if (cmd_valid) begin
      assume (u_bank.u_tracker.valid == 4'd0 && !u_bank.head_valid && !u_bank.s3_lookup && !u_bank.s4_lookup);
    end
  end
`endif

`ifdef PLRU_CLEAR
  // one set, chosen by the start state and then held, is followed: the tree bits that a touch has written since
  // the walk last cleared them, and the ways whose last tag write was valid. A tag read of another set, or after
  // a cycle without access, returns any word.
  logic [4:0] focus;
  logic       focus_cleared = 1'b0;
  logic [2:0] written = 3'b000;
  logic [2:0] state_written = 3'b000;
  logic [3:0] stored_valid;
  logic [3:0] read_valid;

  always_ff @(posedge clk) begin
    focus <= focus;
    if (!rst_n) begin
      focus_cleared <= 1'b0;
    end else if (u_bank.u_plru.clear && u_bank.u_plru.clear_set == focus) begin
      focus_cleared <= 1'b1;
    end
    if (u_bank.u_plru.clear && u_bank.u_plru.clear_set == focus) begin
      written <= 3'b000;
    end else if (u_bank.u_plru.touch_pending && u_bank.u_plru.pending_set == focus) begin
      written[0] <= 1'b1;
      if (!u_bank.u_plru.pending_way[1]) begin
        written[1] <= 1'b1;
      end else begin
        written[2] <= 1'b1;
      end
    end
    state_written <= u_bank.u_plru.read_set == focus ? written : 3'b000;
  end

  for (genvar w = 0; w < 4; w++) begin : g_way
    always_ff @(posedge clk) begin
      if (u_bank.g_tag_ram[w].tag_we && u_bank.tag_addr == focus) begin
        stored_valid[w] <= u_bank.tag_wdata[35];
      end
      read_valid[w] <= !u_bank.g_tag_ram[w].tag_ce || u_bank.tag_addr != focus || stored_valid[w];
    end

    always_comb begin
      if (u_bank.tag_rdata[w][35] && !(^u_bank.tag_rdata[w][36:0])) begin
        assume (read_valid[w]);
      end
    end
  end

`ifdef QUIET
  // steps of the proof: a valid way of the set was claimed by an entry whose touch came after the walk, every
  // entry of the set has touched its way or the touch is about to land, and no walk runs beside a lookup or an
  // entry
  for (genvar w = 0; w < 4; w++) begin : g_valid_way
    always_comb begin
      if (started && focus_cleared && stored_valid[w]) begin
        assert (written[0] && written[1 + w / 2]);
      end
    end
  end

  for (genvar e = 0; e < 4; e++) begin : g_entry
    always_comb begin
      if (started && focus_cleared && u_bank.u_tracker.valid[e] && u_bank.u_tracker.set[e] == focus) begin
        assert ((written[0] && written[1 + u_bank.u_tracker.way[e][1]])
                || (u_bank.u_plru.touch_pending && u_bank.u_plru.pending_set == focus
                    && u_bank.u_plru.pending_way[1] == u_bank.u_tracker.way[e][1]));
      end
    end
  end

  always_comb begin
    if (started) begin
      assert (!u_bank.init_done || focus_cleared);
      if (u_bank.head_valid || u_bank.s3_lookup || u_bank.s4_lookup || u_bank.u_tracker.valid != 4'd0) begin
        assert (u_bank.init_done);
      end
      if (u_bank.walk_active) begin
        assert (u_bank.u_tracker.valid == 4'd0 && !u_bank.s3_lookup && !u_bank.s4_lookup);
      end
      if (u_bank.u_tracker.write_valid) begin
        assert (u_bank.u_tracker.valid[u_bank.u_tracker.write_entry]);
      end
    end
  end
`endif

`ifdef FOUR_VALID
  // a miss of the set that reads four clean valid ways with none claimed, so the tree alone picks its victim
  always_comb begin
    if (started) begin
      cover (focus_cleared && u_bank.s4_lookup && !u_bank.s4_hit && !u_bank.s4_match && u_bank.s4_set == focus
             && u_bank.s4_invalid == 4'd0 && u_bank.s4_tag_error == 4'd0 && u_bank.claimed == 4'd0);
    end
  end
`endif

  // the victim again, with every unwritten tree bit replaced by any value
  function automatic logic [1:0] lowest_way(input logic [2:0] ways);
    if (ways[0]) begin
      return 2'd0;
    end else if (ways[1]) begin
      return 2'd1;
    end else if (ways[2]) begin
      return 2'd2;
    end else begin
      return 2'd3;
    end
  endfunction

  logic [2:0] mixed_state;
  logic [1:0] mixed_way;
  logic [1:0] mixed_victim;

  assign mixed_state = (u_bank.u_plru.state & state_written) | (any_bits & ~state_written);
  assign mixed_way = mixed_state[0] ? {1'b1, mixed_state[2]} : {1'b0, mixed_state[1]};

  always_comb begin
    if (|u_bank.errored_free) begin
      mixed_victim = lowest_way(u_bank.errored_free[2:0]);
    end else if (|u_bank.invalid_free) begin
      mixed_victim = lowest_way(u_bank.invalid_free[2:0]);
    end else if (u_bank.unclaimed[mixed_way]) begin
      mixed_victim = mixed_way;
    end else begin
      mixed_victim = lowest_way(u_bank.unclaimed[2:0]);
    end
  end

  // a miss of the set picks the same victim whatever the walk left in the tree, and outside the walk its set
  // counter rests at zero, so the clear addresses no set then
  always_comb begin
    if (started) begin
      assert (u_bank.walk_active || u_bank.walk_set == 5'd0);
      if (u_bank.s4_lookup && !u_bank.s4_hit && !u_bank.s4_match && u_bank.s4_set == focus) begin
        assert (mixed_victim == u_bank.miss_victim);
      end
    end
  end
`endif

endmodule
