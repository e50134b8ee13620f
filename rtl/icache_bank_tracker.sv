module icache_bank_tracker (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [34:0] head_tag,
  input  logic [4:0]  head_set,
  output logic        head_ok,

  input  logic        s3_lookup,
  input  logic [34:0] s3_tag,
  input  logic [4:0]  s3_set,
  input  logic        s3_answer,
  input  logic [1:0]  s3_entry,

  input  logic        s4_lookup,
  input  logic [34:0] s4_tag,
  input  logic [4:0]  s4_set,
  input  logic [1:0]  s4_client,
  input  logic [15:0] s4_wave,
  input  logic        s4_half,
  input  logic        s4_answer,
  input  logic        s4_tag_written,
  input  logic [1:0]  s4_entry,
  output logic        s4_match,
  output logic [3:0]  claimed,
  input  logic        alloc_clean,
  input  logic        alloc_checked,
  input  logic        data_error,
  input  logic [1:0]  alloc_way,

  output logic        answer_valid,
  output logic [1:0]  answer_entry,
  output logic [34:0] answer_tag,
  output logic [4:0]  answer_set,
  output logic        answer_half,
  output logic [1:0]  answer_client,
  output logic [15:0] answer_wave,
  output logic        answer_line,
  input  logic        answer_grant,

  output logic        write_valid,
  output logic [1:0]  write_step,
  output logic [1:0]  write_entry,
  output logic [34:0] write_tag,
  output logic [4:0]  write_set,
  output logic [1:0]  write_way,
  output logic        write_line,
  output logic        write_parity,
  input  logic        write_grant,

  output logic        miss_valid,
  input  logic        miss_ready,
  output logic [34:0] miss_tag,
  output logic [4:0]  miss_set,
  output logic [1:0]  miss_entry,
  output logic [1:0]  miss_client,
  output logic [15:0] miss_wave,

  input  logic        fill_valid,
  input  logic [1:0]  fill_entry,
  input  logic        fill_last,
  output logic        beat_valid,
  output logic        beat_line,

  output logic        idle
);

  localparam int ENTRIES = 4;
  localparam int WAITERS = 4;

  typedef enum logic [2:0] {
    REQUEST,
    WAIT_FILL,
    FILLED,
    WRITING,
    WRITTEN
  } entry_state_t;

  logic [ENTRIES-1:0]     valid;
  entry_state_t           state [ENTRIES];
  logic [ENTRIES-1:0]     tag_written;
  logic [ENTRIES-1:0]     line;
  wire  [ENTRIES-1:0][34:0] tag;
  wire  [ENTRIES-1:0][4:0]  set;
  wire  [ENTRIES-1:0][1:0]  way;
  wire  [ENTRIES-1:0]       parity;
  logic [WAITERS-1:0]     waiting [ENTRIES];
  wire  [ENTRIES*WAITERS-1:0][1:0]  waiter_client;
  wire  [ENTRIES*WAITERS-1:0][15:0] waiter_wave;
  wire  [ENTRIES*WAITERS-1:0]       waiter_half;

  logic [ENTRIES-1:0]     match_head;
  logic [ENTRIES-1:0]     match_s3;
  logic [ENTRIES-1:0]     match_s4;
  logic [ENTRIES-1:0]     early_s3;
  logic [ENTRIES-1:0]     early_s4;
  logic [ENTRIES-1:0]     join_room;
  logic [ENTRIES-1:0]     answerable;
  logic [ENTRIES-1:0]     retire;
  logic [2:0]             free_count;
  logic [1:0]             new_entries;
  logic [1:0]             free_entry;
  logic                   alloc;
  logic                   joining;
  logic                   creating;
  logic                   join_clean;
  logic                   join_checked;
  logic                   join_ready;
  logic                   create_ready;
  logic [1:0]             join_entry;
  logic [1:0]             join_slot;
  logic [1:0]             answer_slot;
  logic [1:0]             line_busy;
  logic                   request_pending;
  logic [1:0]             request_entry;
  logic [1:0]             last_asked;
  logic                   miss_accept;
  logic                   filled_pending;
  logic [1:0]             filled_entry;
  logic                   beat_entry_waiting;

  // line compares against the queue head and the lookups ahead of it
  for (genvar e = 0; e < ENTRIES; e++) begin : g_match
    assign match_head[e] = valid[e] && tag[e] == head_tag && set[e] == head_set;
    assign match_s3[e] = valid[e] && tag[e] == s3_tag && set[e] == s3_set;
    assign match_s4[e] = valid[e] && tag[e] == s4_tag && set[e] == s4_set;
  end

  assign s4_match = |match_s4;

  // the replay rule takes each lookup ahead from the compare made one stage before it. An entry
  // created at that edge is missed, which only counts one entry too many and two waiters too few
  // on an entry that has a single waiter. A retired entry's slot is already counted free.
  always_ff @(posedge clk) begin
    early_s3 <= match_head;
    early_s4 <= match_s3;
  end

  // replay rule: count every lookup in flight as needing its own entry unless its line is tracked
  always_comb begin
    free_count = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      free_count = free_count + {2'b0, !valid[e]};
    end
  end

  assign new_entries = {1'b0, s4_lookup && !(|(early_s4 & valid))} + {1'b0, s3_lookup && !(|(early_s3 & valid))};

  for (genvar e = 0; e < ENTRIES; e++) begin : g_room
    logic [2:0] taken;

    always_comb begin
      taken = {2'b0, s4_lookup && early_s4[e]} + {2'b0, s3_lookup && early_s3[e]};
      for (int k = 0; k < WAITERS; k++) begin
        taken = taken + {2'b0, waiting[e][k]};
      end
    end

    assign join_room[e] = taken < 3'(WAITERS);
  end

  always_comb begin
    if (|match_head) begin
      head_ok = {1'b0, new_entries} <= free_count && (join_room & match_head) == match_head;
    end else begin
      head_ok = {1'b0, new_entries} < free_count;
    end
  end

  // allocation or joining at the end of the data read stage
  always_comb begin
    free_entry = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (!valid[e]) begin
        free_entry = 2'(e);
      end
    end
  end

  always_comb begin
    join_entry = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (match_s4[e]) begin
        join_entry = 2'(e);
      end
    end
  end

  always_comb begin
    join_slot = '0;
    for (int k = WAITERS - 1; k >= 0; k--) begin
      if (!waiting[join_entry][k]) begin
        join_slot = 2'(k);
      end
    end
  end

  // the data parity check settles last, so the valid and waiter bits are prepared both ways
  // (a miss, or a hit that may fail the check) and data_error is the final select
  assign join_clean = alloc_clean && s4_match;
  assign join_checked = alloc_checked && s4_match;
  assign alloc = alloc_clean || (alloc_checked && data_error);
  assign joining = alloc && s4_match;
  assign creating = alloc && !s4_match;

  // entry and waiter fields are written for every lookup that could allocate, and only the
  // valid bits wait for the data parity check, which arrives late in the cycle
  assign join_ready = s4_lookup && s4_match && waiting[join_entry] != '1;
  assign create_ready = s4_lookup && !s4_match && valid != '1;

  always_comb begin
    claimed = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (valid[e] && set[e] == s4_set) begin
        claimed[way[e]] = 1'b1;
      end
    end
  end

  // waiter answers, lowest entry and slot first
  for (genvar e = 0; e < ENTRIES; e++) begin : g_answerable
    assign answerable[e] = valid[e] && (state[e] == FILLED || state[e] == WRITING || state[e] == WRITTEN) && |waiting[e];
  end

  always_comb begin
    answer_entry = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (answerable[e]) begin
        answer_entry = 2'(e);
      end
    end
  end

  always_comb begin
    answer_slot = '0;
    for (int k = WAITERS - 1; k >= 0; k--) begin
      if (waiting[answer_entry][k]) begin
        answer_slot = 2'(k);
      end
    end
  end

  assign answer_valid = |answerable;
  assign answer_tag = tag[answer_entry];
  assign answer_set = set[answer_entry];
  assign answer_line = line[answer_entry];
  assign answer_half = waiter_half[{answer_entry, answer_slot}];
  assign answer_client = waiter_client[{answer_entry, answer_slot}];
  assign answer_wave = waiter_wave[{answer_entry, answer_slot}];

  // fill buffer lines held from the miss request to retirement
  always_comb begin
    line_busy = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (valid[e] && state[e] != REQUEST) begin
        line_busy[line[e]] = 1'b1;
      end
    end
  end

  // miss requests in turn: the first entry waiting to ask after the one last asked, so an entry waits
  // at most three requests of the others however many new misses arrive
  always_comb begin
    request_pending = 1'b0;
    request_entry = '0;
    for (int k = ENTRIES; k >= 1; k--) begin
      if (valid[2'(last_asked + 2'(k))] && state[2'(last_asked + 2'(k))] == REQUEST) begin
        request_pending = 1'b1;
        request_entry = 2'(last_asked + 2'(k));
      end
    end
  end

  assign miss_accept = miss_valid && miss_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_asked <= 2'(ENTRIES - 1);
    end else if (miss_accept) begin
      last_asked <= miss_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      miss_valid <= 1'b0;
    end else if (miss_accept) begin
      miss_valid <= 1'b0;
    end else if (!miss_valid && request_pending && line_busy != 2'b11) begin
      miss_valid <= 1'b1;
    end
  end

  logic miss_clk;

  clock_gate u_miss_gate (
    .clk       (clk),
    .enable    (!miss_valid && request_pending),
    .scan_en   (scan_en),
    .gated_clk (miss_clk)
  );

  always_ff @(posedge miss_clk) begin
    miss_entry <= request_entry;
    miss_tag <= tag[request_entry];
    miss_set <= set[request_entry];
    miss_client <= waiter_client[{request_entry, 2'd0}];
    miss_wave <= waiter_wave[{request_entry, 2'd0}];
  end

  // fill beats
  assign beat_entry_waiting = valid[fill_entry] && state[fill_entry] == WAIT_FILL;
  assign beat_valid = fill_valid && beat_entry_waiting;
  assign beat_line = line[fill_entry];

  // tag and data writes after a fill, one entry at a time
  always_comb begin
    filled_pending = 1'b0;
    filled_entry = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (valid[e] && state[e] == FILLED) begin
        filled_pending = 1'b1;
        filled_entry = 2'(e);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_step <= '0;
      write_entry <= '0;
    end else if (write_valid) begin
      if (write_grant) begin
        write_step <= write_step + 2'd1;
        if (write_step == 2'd3) begin
          write_valid <= 1'b0;
        end
      end
    end else if (filled_pending) begin
      write_valid <= 1'b1;
      write_step <= '0;
      write_entry <= filled_entry;
    end
  end

  assign write_tag = tag[write_entry];
  assign write_set = set[write_entry];
  assign write_way = way[write_entry];
  assign write_line = line[write_entry];
  assign write_parity = parity[write_entry];

  // entry state
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic create_clean;
    logic create_checked;
    logic create_load;
    logic entry_clk;
    entry_state_t state_kept;

    assign create_clean = alloc_clean && !s4_match && free_entry == 2'(e);
    assign create_checked = alloc_checked && !s4_match && free_entry == 2'(e);
    assign create_load = create_ready && free_entry == 2'(e);

    // a lookup that hits the new line with a data parity error can still join in the last cycle
    assign retire[e] = valid[e] && state[e] == WRITTEN && tag_written[e] && !(|waiting[e])
                       && !(s3_answer && s3_entry == 2'(e)) && !(s4_answer && s4_entry == 2'(e))
                       && !(s4_lookup && early_s4[e]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid[e] <= 1'b0;
      end else begin
        valid[e] <= create_clean || (valid[e] && !retire[e]) || (create_checked && data_error);
      end
    end

    always_comb begin
      if (miss_accept && miss_entry == 2'(e)) begin
        state_kept = WAIT_FILL;
      end else if (beat_valid && fill_entry == 2'(e) && fill_last) begin
        state_kept = FILLED;
      end else if (!write_valid && filled_pending && filled_entry == 2'(e)) begin
        state_kept = WRITING;
      end else if (write_grant && write_entry == 2'(e) && write_step == 2'd3) begin
        state_kept = WRITTEN;
      end else begin
        state_kept = state[e];
      end
    end

    // a free entry's state is never read, so it is set for every lookup that could allocate here,
    // before the data parity check has decided
    always_ff @(posedge clk) begin
      state[e] <= entry_state_t'(create_load ? REQUEST : state_kept);
    end

    always_ff @(posedge clk) begin
      if (create_load) begin
        tag_written[e] <= 1'b0;
      end else if (s4_tag_written && s4_entry == 2'(e)) begin
        tag_written[e] <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (miss_accept && miss_entry == 2'(e)) begin
        line[e] <= line_busy[0];
      end
    end

    clock_gate u_gate (
      .clk       (clk),
      .enable    (create_load),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    logic [34:0] stored_tag;
    logic [4:0]  stored_set;
    logic [1:0]  stored_way;
    logic        stored_parity;

    always_ff @(posedge entry_clk) begin
      stored_tag <= s4_tag;
      stored_set <= s4_set;
      stored_way <= alloc_way;
      stored_parity <= !(^s4_tag);
    end

    assign tag[e] = stored_tag;
    assign set[e] = stored_set;
    assign way[e] = stored_way;
    assign parity[e] = stored_parity;

    for (genvar k = 0; k < WAITERS; k++) begin : g_waiter
      logic load_clean;
      logic load_checked;
      logic early_load;
      logic waiter_clk;

      if (k == 0) begin : g_first
        assign load_clean = create_clean || (join_clean && join_entry == 2'(e) && join_slot == 2'(k));
        assign load_checked = create_checked || (join_checked && join_entry == 2'(e) && join_slot == 2'(k));
        assign early_load = create_load || (join_ready && join_entry == 2'(e) && join_slot == 2'(k));
      end else begin : g_rest
        assign load_clean = join_clean && join_entry == 2'(e) && join_slot == 2'(k);
        assign load_checked = join_checked && join_entry == 2'(e) && join_slot == 2'(k);
        assign early_load = join_ready && join_entry == 2'(e) && join_slot == 2'(k);
      end

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          waiting[e][k] <= 1'b0;
        end else begin
          waiting[e][k] <= load_clean
                           || (waiting[e][k] && !(answer_grant && answer_entry == 2'(e) && answer_slot == 2'(k)))
                           || (load_checked && data_error);
        end
      end

      clock_gate u_gate (
        .clk       (clk),
        .enable    (early_load),
        .scan_en   (scan_en),
        .gated_clk (waiter_clk)
      );

      logic [1:0]  stored_client;
      logic [15:0] stored_wave;
      logic        stored_half;

      always_ff @(posedge waiter_clk) begin
        stored_client <= s4_client;
        stored_wave <= s4_wave;
        stored_half <= s4_half;
      end

      assign waiter_client[WAITERS*e+k] = stored_client;
      assign waiter_wave[WAITERS*e+k] = stored_wave;
      assign waiter_half[WAITERS*e+k] = stored_half;
    end
  end

  assign idle = !(|valid);

  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(creating && valid == '1));
      assert (!(joining && waiting[join_entry] == '1));
      assert ((match_s4 & (match_s4 - 4'd1)) == '0);
      assert (!(fill_valid && !beat_entry_waiting));
      assert (!(miss_accept && line_busy == 2'b11));
      assert (!(answer_grant && !answer_valid));
      assert (!(write_grant && !write_valid));
    end
  end

endmodule
